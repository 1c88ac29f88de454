Spare cells and the metal-only revision
=======================================

These runs built release 1.3 on the release-3 build of release 1.2
(commit df28db3), whose final DEFs equal ``eco/release3.md5``. The stages
are ``flow/common/spares.tcl`` (with ``flow/top/revision.tcl`` at the top)
and ``flow/common/metal_eco.tcl``. Each ran at 8 threads.

spare-tile-1 and spare-top-1
----------------------------

Commit 1f66145, pitches 14 um (tile) and 20 um (top). The tile took 24
groups (312 cells), the top 72 groups (936 cells) and the 29 cells of the
revision pairs and their read logic. Every new net routed with no
violation, and no antenna violation was found. The stage's own timing of
the tile was unchanged (13.9 ps setup in capture, as after the power
recovery). The top lost 20 ps of setup::

   u_coll.credit_return$_DFF_P_/D   1163.47  1157.50   5.97 (MET)

The path starts at ``spine_rst_n``, whose ``QN`` drives a chain of repair
buffers to the collection logic. The revision's select gate was joined to
that ``QN`` net directly, which added a wire across the spine to the
register port and 110 ps on the flop's output. The stage now takes each
register output that the select reads from its buffered copy nearest to
the new gates (``nearest_copy``), and the rerun ended at 25.0 ps against
26.1 ps after the power recovery.

A trial sign-off of the tile (``signoff run signoff/spare/hxe_tile.toml``)
first failed ``structure``, because the flops' clock pins, of use
``CLOCK`` in the LEF, had not been tied, and ``frozen`` on ``logic`` and
``clock_tree``, because each spare flop is a new register. The stage now
ties clock pins too, and both ``[frozen]`` tables list
``spare_g*_sdff_*`` under ``except`` with that reason. The tile then
passed (tile_b, 29 checks).

top13-a
-------

Sign-off of the top after the metal change (commit 1f66145 with the
revision patch) passed every check but the record::

   FAIL  record       18 of 19 items passed
           fail synth_cells: 37953, recorded as 34397 (within 688)

``equiv`` proved the layout after the metal change equal to the patched
RTL synthesized again, and ``rtl`` matched it with the patched RTL, so the
revision's multiplexers and the two rewired pairs read 0x02. The synthesis
of the patched RTL maps to 37,953 cells against 34,397 for the 1.0 top,
for 1.5% more area. Builds of variants of the revision wrapper, each of a
few seconds, gave:

.. list-table::
   :header-rows: 1

   * - wrapper
     - cells
   * - as patched, tie cells kept, the field's wire kept
     - 37,953
   * - as patched, field's wire not kept
     - 37,793
   * - tie cells kept but unread, constant field
     - 37,153
   * - tie cells without the keep attribute
     - 37,486
   * - no tie cells, constant field
     - 34,377
   * - as patched, built with the 1.0 top's choices (``-like``)
     - 38,381
   * - tie pairs at the top level, field as a port of ``hxe_regs``
     - 38,381

Any tie cell that the source places draws the netlist anew, and the
timing-driven synthesis lands about 3,500 cells higher, mostly inverters
(+3,269) and ``AO32`` cells. The layout does not use this netlist: it is
the reference of equivalence only. The top's recorded ``synth_cells`` was
therefore renewed with ``signoff run signoff/metal/hxe_top.toml --only size
--record`` (commit 5898312). ``make signoff-1.0``, ``-1.1`` and ``-1.2``
now meet the record in every figure but this one at the top. Run
signoff-1.2-1 ran ``make signoff-1.2`` on eaaa0f1 in the working build::

   SIGNOFF PASS hxe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail synth_cells: 34397, recorded as 37953 (within 759)
   SIGNOFF FAIL hxe_top (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Size of the reference synthesis
-------------------------------

Runs refsyn-1 to refsyn-5 traced the 3,556 cells by which the 1.3 reference
synthesis (``build/rev/top/1_synth.v``) exceeds the 1.0 top
(``build/top/1_synth.v``), whose synthesis 1.1 and 1.2 reuse because they
change the tile only. The log excerpts are in
``tools/logs/reference_synthesis.txt``.

The two builds agree stage by stage up to the adders, where the 1.3 one
holds 26 more gates, those of the revision field. They part in the step
before mapping that copies the cone of a late signal so that this signal
selects last. That step makes 1,920 copies in the 1.0 top and 6,901 in the
1.3 reference, for the same 450 outputs, which leaves 5,477 two-way selects
for mapping instead of 1,832. These map to AO32 cells and inverters, hence
2,563 more AO32 and 3,341 more RVT inverters. How many copies the step makes
follows the order in which synthesis meets the gates, not what the revision
field computes. One kept buffer, inverter or tie cell with its output open,
added to the 1.0 RTL, gives 37,663 to 37,924 cells, while a renamed signal
gives the same netlist. Seeds 0 to 7 give 34,397 to 37,655 cells for the 1.0
top and 35,833 to 37,953 for the 1.3 reference, and even the unchanged
sequencer comes out at 479 cells in one build and 489 in the other. The
recorded 34,397 is the lowest of eight draws of the 1.0 top, and 37,953 the
highest of eight of the 1.3 reference. The copies are small cells, so cell
area differs by 1.4% only.

The cause is therefore the late copies, a default of synthesis, and not the
tie cells themselves. With the copies left out, four seeds give 34,656 to
35,299 cells for the 1.0 top and 34,571 to 35,633 for the 1.3 reference, and
the estimated clock miss stays at 9 to 10 ps. The reference netlist serves
equivalence and the recorded cell count alone, so the 1.4 reference
synthesis leaves the copies out (``SYNTH_LATE_COPIES=0`` in
``mk/release14.mk``). The 1.0 to 1.3 netlists keep the default, and their
rebuilds on the changed synthesis script are byte-identical.

.. list-table::
   :header-rows: 1

   * - netlist (seed 0)
     - late copies
     - cells
     - cell area
   * - 1.0 top
     - on
     - 34,397
     - 6,044.5 um2
   * - 1.0 top
     - off
     - 34,656
     - 6,039.2 um2
   * - 1.3 reference
     - on
     - 37,953
     - 6,131.9 um2
   * - 1.3 reference
     - off
     - 34,571
     - 6,043.0 um2
   * - 1.4 reference (revision 03)
     - on
     - 37,712
     - 6,133.6 um2
   * - 1.4 reference (revision 03)
     - off
     - 34,728
     - 6,034.8 um2

The 1.4 reference is 331 cells (1.0%) above the 34,397 recorded for the
1.0 top. It was synthesized at the 1.188 GHz constraints, as the 1.3
reference is. Neither its equivalence with a 1.4 layout nor a sign-off
record of 1.4 was run.

Pitch and reach
---------------

With the plan's reach (``runs/spare_plan.rst``), the first layouts failed
the reach check at the top: 19 logic cells lay up to 25.6 um from a spare
flop against a reach of 24 um. The plan's pitch of 12 um would place 172
groups in the spine, 243 um2, which takes the spine's cell area 2.7% past
the record of 1.2 (8,909.3 um2, 2% allowed). The top therefore takes a
pitch of 14 um (104 groups, 147 um2, 1.7%) and the reach of 14 um plus
the spine's spread, 20.7 um. The tile takes the plan's 12 um and 15.1 um.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 14 um
     - tile, 12 um
     - top, 20 um
     - top, 14 um
   * - groups
     - 24
     - 30
     - 72
     - 104
   * - farthest logic cell from a spare flop
     - 13.3 um
     - 13.3 um
     - 25.6 um (FAIL at 24)
     - 16.3 um (reach 20.7)
   * - stage setup slack (tile capture, top func)
     - 13.9 ps
     - 13.7 ps
     - 25.0 ps
     - 26.0 ps
   * - cell area
     - 2,409.5 um2
     - 2,417.9 um2
     - 9,013.3 um2
     - 9,058.6 um2

Trial sign-offs at these pitches (tile_c on commit a1419d0, top13-b) gave
``SIGNOFF PASS`` at the tile (setup 19.43 ps, hold 7.97 ps) and every
check at the top but ``levels`` and ``record``, both because the tile's
report was replaced while the top's run read it (the tiles' power then
counted as zero, 78.1 mW). The spare-cell layout of the top passed
``frozen`` and ``equiv`` against 1.2. ``make check-metal-eco-wrong``
stopped on the seventh XOR2 of its list, whose nearest free spare lay
21.6 um away.
