Shift power on the gated shift clocks
=====================================

Run shiftpower-1, on a copy of the release-3 build of commit df28db3
(release 1.2: its layouts, sign-off runs and the shift VCD of
``check-shift-top``), with the scripts of commit e7b9343.

Two scripts gave the shift power of the top. ``scripts/shift_power.tcl``
(``make shift-power``, whose result feeds the hand-off IR solves) kept the
generated shift clocks of ``constraints/hxe_top_shift.sdc``, and
``scripts/power_report.tcl`` (``make power-report``) removed them. The
spine's own shift power was 12.90 mW in the first and 10.92 mW in the
second. The run compared the activity and the power that each method gives
the gated shift clock trees with what the VCD gives them.

Comparison
----------

One session of the layout tool read the inputs of ``make shift-power`` for
the top (sign-off DEF and TT parasitics, the shift constraints and
``build/shift/activity_top.tcl``), set the activity as the script does, and
read back the timer's density on the driver of every net in each clock
tree, from the gate's output through buffers and inverters to the sinks.
Each tree's power is the sum over its cells, the gate included. The session
ran five times: with the clocks of the shift SDC as they are (the old
``shift_power.tcl``, ideal clocks), with them kept and propagated (the old
IR solve), with the generated clocks removed, ideal and propagated (the
power report), and with every clock removed, so that every pin takes the
VCD's activity as the reference. The session script was written for this
run and is not kept. The check it led to is in ``make shift-power``.

.. list-table::
   :header-rows: 1

   * - clock net group
     - nets, sinks
     - VCD (toggles/ns)
     - clocks kept
     - generated clocks removed
   * - spine gate (``u_gate_spine``)
     - 406, 12,020 flop clock pins
     - 0.3959
     - 0.5939 (1.500x), derived at the gate
     - 0.3959 (1.000x), simulated
   * - pair gates 0 to 3
     - 3 each, 2 tile clock pins each
     - 0.3959
     - 0.5939 (1.500x), derived at the gate
     - 0.3959 (1.000x), simulated
   * - ``scan_clk`` gate to the port
     - 5, the port
     - 0.3959
     - 0.3959 (1.000x), simulated
     - 0.3959 (1.000x), simulated
   * - core clock root to the gates
     - 28, 23
     - 2.3753
     - 2.3760, the clock's
     - 2.3760, the clock's

The duty cycle is 0.083 in every case. The timer derives a gate's output
from its clock and enable as ``clock density x enable duty + enable density
x clock duty``. The enable is high one core cycle in six, so this gives
2.376/6 + 0.396 x 0.5 = 0.594 toggles/ns, 1.5 times the 0.396 that the gate
passes. Where a generated clock sits on the gate's output, that derivation
replaces the simulated activity on every pin below it. The ``scan_clk``
clock sits on the port, not on its gate, so it changes nothing.

.. list-table::
   :header-rows: 1

   * - power (mW)
     - kept, ideal
     - kept, propagated
     - removed, ideal
     - removed, propagated
     - VCD on every pin
   * - spine gate's tree, 406 cells
     - 1.9463
     - 1.9217
     - 1.2976
     - 1.2812
     - 1.2812
   * - pair gates' trees, 12 cells
     - 0.0353
     - 0.0347
     - 0.0244
     - 0.0240
     - 0.0240
   * - ``scan_clk`` path, 5 cells
     - 0.0048
     - 0.0047
     - 0.0048
     - 0.0047
     - 0.0047
   * - top, clock network group
     - 2.1025
     - 2.0753
     - 1.4429
     - 1.4241
     - (no clocks)
   * - top, registers group
     - 6.6920
     - 6.5110
     - 5.3488
     - 5.2176
     - 5.2236
   * - top, total (spine cells and SRAM views)
     - 15.0888
     - 14.8807
     - 13.0861
     - 12.9361
     - 12.9360
   * - spine's own cells
     - 12.9030
     - 12.6949
     - 10.9003
     - 10.7502
     - 10.7502

With the generated clocks removed and the clocks propagated, the top
agrees with the VCD's own activity to 0.001%, in the gated trees and in
total. Without clocks the timer sorts a few cells into other groups, which
moves 6 uW into the registers group and leaves the total as it is. The old
``shift_power.tcl`` put the spine at 12.903 mW, 2.153 mW (20.0%) above the
VCD's figure. Of this, 1.945 mW came from the derived activity (0.651 mW in
the clock network and 1.293 mW in the flops, whose clock pins toggled 1.5
times too often) and 0.208 mW from ideal clocks. The old IR solve
propagated its clocks and carried the derived activity alone, 18.1% on the
spine.

In capture the old IR solve redefined the shift clocks as clocks at twice
the rate on the gate outputs. The timer again derives the gated trees, but
with the enable's density doubled the formula gives 0.7919 toggles/ns
against the simulated 0.7918, and the top's total is 23.6 mW either way.
Capture was therefore right by coincidence.

Fix
---

The power report's method agrees, so the shift power and the IR solves now
use it. ``scripts/shift_power.tcl`` deletes the generated clocks named by
the make rule (``IR_TOP_SHIFT_CLOCKS`` at the top, none at the tile) and
propagates the clocks. ``scripts/ir_solve.tcl`` deletes the same clocks in
both modes, so that the top's capture takes its doubled rate from the
activity, as the power report's capture does. The shift power now counts
the annotated pins whose density the timer replaces by more than 1% and
fails on any, and ``make shift-power-wrong`` runs the top with the clocks
kept and must see that failure::

   shift-power PASS: chip shift 72.9 mW against 132.2 mW functional (estimate)
   shift-power FAIL: chip shift 74.8 mW against 132.2 mW functional (estimate), simulated activity replaced on hxe_shift_tb/dut (12859 pins)

The session's power table now has four digits, since at two the top's
figure moved in steps of 0.1 mW.

Figures
-------

All figures are of release 1.2. Shift power is at TT on sign-off's
parasitics, and every figure of the top counts the 16 SRAMs at their 2.5 mW
budget, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release-3
     - shiftpower-1
   * - shift power, tile, worst of 8 (``u_tile0``)
     - 2.54 mW
     - 2.51 mW
   * - shift power, top without the tiles
     - 55.1 mW
     - 52.94 mW
   * - shift power, chip
     - 75.27 mW
     - 72.89 mW
   * - shift drop, tile, ``VDD`` / ``VSS``
     - 0.07% / 0.07%
     - 0.07% / 0.07%
   * - shift drop, top, ``VDD`` / ``VSS``
     - 1.04% / 0.89% (7.29 / 6.23 mV)
     - 1.02% / 0.88% (7.12 / 6.16 mV)
   * - capture drop, tile, ``VDD`` / ``VSS``
     - 0.14% / 0.15%
     - 0.14% / 0.15%
   * - capture drop, top, ``VDD`` / ``VSS``
     - 1.17% / 0.97%
     - 1.17% / 0.97%
   * - combined drop, ``VDD``
     - 2.450%
     - 2.450%
   * - combined drop, ``VSS``
     - 1.763%
     - 1.763%

The tile has no generated clock, and its figure moved by 1.1% (2.5399 to
2.5125 mW) from the propagated clock alone. Its IR solve already propagated
its clock and read 2.51 mW before and after. The top's shift solve fell from
72.8 to 70.8 mW. Function is the worse mode at both levels, so the combined
drop stays where it was::

   VDD   shift          0.070     1.020     1.090
   PASS VDD: 1.25 x (0.280 + 1.680) = 2.450% (limit 3.0%)
   VSS   shift          0.070     0.880     0.950
   PASS VSS: 1.25 x (0.310 + 1.100) = 1.763% (limit 3.0%)
   FAIL VDD: 1.25 x (0.280 + 1.680) = 2.450% (limit 2.44%)

``make power-report`` kept its figures, since none of its inputs changed.
Its spine reads 10.920 mW in shift on the session's own extraction, 1.6%
above the 10.750 mW of ``make shift-power`` on sign-off's parasitics, the
offset that the integration guide gives for the extraction.

What was run
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make shift-power``
     - pass, with the activity files written again from the VCD
     - 22 s, then 10 s with four digits
   * - ``make shift-power-wrong``
     - the report fails as required, 12,859 pins
     - 4 s
   * - ``make check-combined-ir-tight`` (with ``check-combined-ir`` and
       the four shift and capture solves)
     - pass, and fails as required at 2.44%
     - 22 s
   * - ``make power-report``
     - pass, collectors only, figures unchanged
     - 4 s

The IR targets ran with the release layouts marked old (``make -o``), so
that no stage of the flow could start. The scan simulations, the hand-off
itself and ``make ir-calibration`` were not run, and the VCD is release-3's.
The hand-off of release 1.2 still holds the shift reports of release-3.
The comparison covers one window of 100 shift rounds, and shift alone,
since capture has no simulation of its own.
