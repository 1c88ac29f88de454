Release 2.1 layout
==================

Release 2.1 keeps the 2.0 layouts and draws the top's bump grid anew
(``flow/top/bumps.tcl``, ``make bumps21-top``). The 2.0 grid placed each
rail's M8 and M9 bundles every 45 um and shifted the ``VDD`` bundles by
half that pitch in both layers, so every ``VDD`` bump stood 22.5 um east
and 22.5 um north of a ``VSS`` bump, 31.8 um away (30.3 um at the east
edge, where the ``VDD`` bundles keep three straps). The requirements ask
for bumps that alternate at a 45 um pitch.

bumps21-1: M9 drawn anew on the 2.0 top
---------------------------------------

The stage reads the routed 2.0 top, whose DEF must first equal that of
release 2.0 (``eco/release7.md5``). M8 stays as it is: ``VSS`` bundles at
16.86 + 45 ``n`` um and ``VDD`` bundles halfway between. The bump rows lie
over the ``VSS`` bundles and the columns over the 2.0 ``VSS`` M9 bundles,
so the ``VSS`` bumps of 2.0 stay where they were and the ``VDD`` bumps
move onto the other crossings of that lattice. M9 was the only layer that
could not stay, because a column of bumps now alternates rails. Under each
bump, M9 becomes a pad of four straps in the bump's rail: a ``VSS`` pad
covers 18 um and lands on the ``VSS`` bundle below it, and a ``VDD`` pad
covers 63 um and lands on the ``VDD`` bundles half a pitch to either side.
The 2.0 ``VDD`` bundles between the columns stay as full-length straps, now
``VDD`` and ``VSS`` in turn, so that each rail keeps M9 straps that run the
height of the top. Cuts join each M9 strap to the M8 straps of its own rail
that it crosses.

The stage ran in about a second, and the GDS merge in about 40 s. From its
log and ``make check-bump-change``:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - bumps, ``VDD`` / ``VSS``
     - 11 / 14
     - 14 / 14
   * - closest ``VDD`` and ``VSS`` bumps
     - 30.27 um (``make check-bump-grid-wrong``)
     - 45.00 um (``make check-bump-grid``)
   * - M9 wires, ``VDD`` / ``VSS``
     - 27 / 28
     - 70 / 69
   * - M8 to M9 cuts, ``VDD`` / ``VSS``
     - 324 / 448
     - 504 / 432
   * - cuts of the pad under a bump, ``VSS`` / ``VDD``
     - no pads
     - 16 / 32 (16 on the bottom and top rows, which have one ``VDD``
       bundle beside them)

Every other line of the DEF, every cell and every wire below M9 stayed
(``make check-bump-change``; sign-off's ``[frozen]`` table holds the
netlist, placement, clock tree, pins and every layer below M8).
``runs/img/top21_bumps.png`` shows the bumps, ``VDD`` red and ``VSS``
blue, over the M8 and M9 straps.

The static drop of the top rose with the shorter M9, from a quick sign-off
run ``--only power,ir`` on the 2.1 top (run bumps21-ir-1, a folder of its
own in the build), against the 2.0 sign-off of run release-8:

.. list-table::
   :header-rows: 1

   * - rail
     - 2.0 (release-8)
     - 2.1 (bumps21-ir-1)
     - limit
   * - ``VDD``
     - 1.65%
     - 1.85%, 12.9 mV at ``clkbuf_leaf_31__14183_`` (22.36, 85.05)
     - 2%
   * - ``VSS``
     - 1.07%
     - 1.25%, 8.8 mV at ``clkbuf_leaf_30__14183_`` (22.36, 79.92)
     - 2%

The worst drop lies at the west edge between the rows of bumps, where the
2.0 grid had a full-length ``VSS`` M9 bundle and a ``VDD`` bundle 22.5 um
east of it. The power of the top in func at 1.188 GHz is unchanged at
100.88 mW.
