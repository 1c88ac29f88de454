Shift and capture IR solves
===========================

The combined drop was first an estimate that scaled sign-off's functional
drops by the ratio of shift to functional power. The hand-off needs a drop
for each mode with its worst instances and map, so ``scripts/ir_solve.tcl``
solves shift and capture on the sign-off layouts, extraction and supply
sources, with the activity of the final-netlist shift simulation.

Run ir-calibration-1 (``make ir-calibration``) gave the solver sign-off's
own functional instance powers, to compare the two solvers on the same
load. The project's solver feeds the tile over its whole top layer and
reads a little more drop than sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - sign-off (%)
     - ir-calibration-1 (%)
   * - tile
     - VDD
     - 0.26
     - 0.32
   * - tile
     - VSS
     - 0.31
     - 0.37
   * - top
     - VDD
     - 1.68
     - 1.87
   * - top
     - VSS
     - 1.10
     - 1.26

The capture workload took four tries, all on the layouts of clean-2 in the
working tree of commit 5d3878c with the changes that followed it:

.. list-table::
   :header-rows: 1

   * - try
     - capture workload
     - tile / top VDD (%)
     - combined VDD (%)
   * - 1
     - shift activity at six times the rate, capture constraints
     - 0.43 / 2.60
     - 3.79, fails
   * - 2
     - shift activity at twice the rate, capture constraints
     - 0.33 / 1.38
     - 2.51
   * - 3
     - shift activity at twice the rate, shift constraints
     - 0.11 / 1.16
     - 2.425 (function sets it)
   * - 4
     - as 3, with the shift clocks also at twice the rate
     - 0.14 / 1.18
     - 2.425 (function sets it)

Try 1 treated every core cycle as a capture pulse, a load that the design
never runs for longer than two cycles, and failed the 3% limit. A static
solve averages over a window, and over one shift round of six core cycles
the worst capture round holds two pulses of every flop, twice the shift
rate (try 2). With the capture constraints the clock tree then ran at the
core rate for the whole round, which overstates it, and with the shift
constraints alone (try 3) the gated clocks kept the shift rate, which
understates it. Try 4 redefines the shift clocks at twice their rate and
was the rule that ``make handoff`` and ``check-combined-ir`` used. Run
shiftpower-1 later deleted the top's shift clocks in both modes instead,
which keeps the capture figures and corrects the shift figures of the top
(``runs/shift_power_method.rst``).

The freshness rule of ``make handoff`` failed as required in the same
working tree, whose sign-off results and shift logs were older than a
rebuilt layout::

   provenance FAIL: build/shift/tile.log is older than the layout that it describes
   provenance FAIL: build/signoff/hxe_tile/report.json is older than the layout, so sign-off must run again
