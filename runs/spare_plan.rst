Spare-cell plan of release 1.3
==============================

Run spare-plan-1, on commit de1231d, read the layouts, final netlists and
sign-off reports of release-3 (release 1.2) in that run's build folder,
with ``RELEASE_TILE``, ``RELEASE_TOP``, ``TILE_SIGNOFF``, ``TOP_SIGNOFF``
and ``SPARE_BLOCK_LEF`` pointed there, and wrote only to its own build
folder. The plan and its reasoning are in ``doc/specification.rst`` (Spare
cells). The spare stage's own layouts did not exist yet, so every figure
with spares comes from the plan's model of that stage: groups at a pitch
of 12 um, each cell in the nearest fill that fits, written into a copy of
the 1.2 DEF by ``scripts/spare_plan.py --layout``.

Derivation
----------

``make spare-plan-tile`` and ``make spare-plan-top``:

::

   worst setup slack at SS: 19.5 ps (setup_slack_func_SS_ns)
   x1 drive at SS: 6.55 kohm (AO22x1_ASAP7_75t_R, worst arc and edge, 1.44 to 11.52 fF at 40 ps), input up to 1.415 fF
   detour cost: 2.49 ps at 1 um, 25.4 ps at 10 um
   budget: 0.750 x 19.5 = 14.6 ps, reach 5.8 um
   worst-slack reach: no grid, the spread alone is 7.11 um
   ...
   worst setup slack at SS: 29.1 ps (setup_slack_shift_SS_ns)
   budget: 0.750 x 29.1 = 21.9 ps, reach 8.6 um
   worst-slack reach: no grid, the spread alone is 8.88 um
   pitch 12.0 um: 172 groups of 364 grid points (74 off the macros), whole group within 6.62 um (95th percentile), nearest cell of each kind within 6.62 um (sdff), largest 7.99 um

The settings in ``flow/tile/config.mk`` and ``flow/top/config.mk`` hold a
pitch of 14 um and a reach of 16 um in the tile, and 20 and 24 um at the
top. At those reaches the detour costs 41.2 ps and 62.9 ps, about twice
each level's worst setup slack. The plan takes 12 um and 15.1 um in the
tile, and 12 um and 18.7 um at the top.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - layout
     - result
   * - ``check-spare-reach-tile``
     - 1.2 tile
     - ``SPARE-REACH FAIL``, every kind without spares, as it must
   * - ``check-spare-reach-top``
     - 1.2 top
     - ``SPARE-REACH FAIL``, every kind without spares, as it must
   * - ``check-spare-reach-wrong``
     - 1.2 tile
     - passes: the check failed with ``kind sdff has no spare cells``
   * - ``check-spare-reach-wrong``
     - modelled tile with spares
     - fails, because the check passed there
   * - ``check-spare-reach-tile``, reach 15.1 um
     - modelled tile, 30 groups
     - ``SPARE-REACH PASS``, farthest 13.34 um (``sdff``)
   * - ``check-spare-reach-top``, reach 18.7 um
     - modelled top, 172 groups
     - ``SPARE-REACH PASS``, farthest 13.55 um (``sdff``)
   * - ``check-spare-reach-tile``, reach 16 um
     - modelled tile at a pitch of 14 um
     - ``SPARE-REACH PASS``, farthest 14.39 um
   * - ``check-spare-reach-top``, reach 24 um
     - modelled top at a pitch of 20 um
     - ``SPARE-REACH FAIL``, 4 cells beyond 24 um from a spare flop,
       farthest 24.17 um
   * - ``spare-report-tile``
     - 1.2 tile
     - fails, no spare cells
   * - ``spare-report-tile``, ``spare-report-top``
     - modelled layouts
     - 390 and 2,236 cells, every input on its group's tie net

Before the model existed, the check ran on a copy of the 1.2 tile DEF in
which 26 placed cells were renamed into two groups, one in each half (an
``INVx1`` became the tie cell). With a reach of 16 um every kind failed,
farthest 72.4 um from a spare flop. With 70 um the buffer, NAND, NOR, AOI,
OAI and multiplexer kinds passed and the flop, inverter and XOR kinds
failed, and with the XOR spares renamed back the check also reported
``kind xor2 has no spare cells``. The distances of the flop and XOR kinds
matched a search over every spare at 3,000 cells of each layout.

The plan's model first dropped every grid point on a tile (commit
3176ef5). At 12 um the top then had 104 groups, and the cells in the middle
column past the tile rows lay up to 70.6 um from a spare, so the model, and
the rule of the specification, move such points into the nearest fill.

Figures
-------

``make spare-figures-tile`` and ``make spare-figures-top`` on the 1.2
layouts give the figures without spares, and on the modelled layouts those
with spares. On 1.2 they agree with sign-off's utilization and with the
shares of ``check-vt-hold`` of release-3, which ``scripts/vt_hold_share.py``
still gives unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - with modelled spares
   * - tile utilization
     - 66.49%
     - 67.67%
   * - top utilization
     - 91.16%
     - 91.66%
   * - tile cells, cell area
     - 15,989, 2,375.5 um2
     - 16,379, 2,417.9 um2
   * - spine cells, cell area
     - 56,216, 8,909.3 um2
     - 58,452, 9,152.5 um2
   * - hold-buffer share, tile, spine, engine
     - 1.28%, 4.95%, 2.45%
     - 1.26%, 4.82%, 2.40%
   * - SLVT share
     - 0%
     - 0%
   * - spare leakage at TT, tile and spine
     - none
     - 43.1 nW, 246.9 nW

Not checked
-----------

The spare stage's layouts were not available, so neither reach check nor
the hand-off table ran on them. The model spreads the grid evenly over the
core and places a group's cells in the order of the kinds table, and the
stage may do either differently. No fix was timed with a spare, so the
detour model was not compared with an extraction. Sign-off, the flat
timing and the scan checks were not run on layouts with spares.
