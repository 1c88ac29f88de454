Nagaswaram-HXE integration
==========================

The engine is delivered as one hard macro, ``hxe_top``. It contains the
spine, the 16 bank SRAMs and eight instances of the hardened tile
``hxe_tile``, whose layout is merged into the top's GDS. The chip places
``hxe_top`` only, but the tile's views are handed off as well, because the
top's netlist instantiates ``hxe_tile`` and flat timing of the engine reads
both levels. Ports and registers are given in :doc:`interface`, and the
constraints of both levels in :doc:`constraints`.

Every figure below names the file that it is read from. Figures of the
top must be read again from the hand-off of the layout that is taped out.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal layers
     - power pins
     - source
   * - ``hxe_top``
     - 313.416 x 162.81
     - M1 to M7
     - ``VDD``, ``VSS`` on M9
     - ``build/top/final.def``
   * - ``hxe_tile``
     - 73.656 x 52.65
     - M1 to M6
     - ``VDD``, ``VSS`` on M6
     - ``build/tile/final.def``

The input link enters at the west edge and the output link leaves at the
east edge. The register and test ports sit at the middle of the north and
south edges, next to the sequencer, the registers and the test clock
control. The table lists the ports of each edge in pin order, from west to
east or from south to north, and the bits of a bus rise in the same
direction (``in_data[0]`` is the southernmost data pin).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span (um)
   * - west
     - M4
     - ``in_valid``, ``in_data``, ``in_ready``
     - y = 54.97 to 107.87
   * - east
     - M4
     - ``out_valid``, ``out_data``, ``out_ready``
     - y = 54.97 to 107.87
   * - north
     - M5
     - the nine ``reg_`` ports, ``reg_clk`` and ``reg_rst_n`` included
     - x = 151.93 to 161.53
   * - south
     - M3
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - x = 151.89 to 161.54

Every tile pin is on the tile's south edge on M5. In the top, tiles 0 to 3
are placed mirrored (MX) in the lower row and tiles 4 to 7 unmirrored in the
upper row, so every tile's pins face the spine. The tile's pin groups,
from west to east in the tile's own frame, are:

.. list-table::
   :header-rows: 1

   * - ports
     - x (um)
   * - ``xch_left0``, ``xch_right0``
     - 0.06 to 7.31
   * - ``win_data0``, ``res_data0``
     - 7.55 to 30.78
   * - ``clk``, ``rst_n``, the ``cfg_``, ``seq_`` and ``scan_`` ports,
       ``sync_done``, ``res_valid``, ``xch_valid`` and the ``win_`` control
       ports
     - 31.07 to 42.59
   * - ``win_data1``, ``res_data1``
     - 42.88 to 66.16
   * - ``xch_left1``, ``xch_right1``
     - 66.35 to 73.60

Power grid
----------

The top is fed from bumps on M9 and has no power ring. M8 and M9 carry
nothing but the two supplies. On each layer a rail runs as bundles of four
straps, 2 um wide and 4.5 um apart, one bundle every 45 um, and the
``VDD`` bundles lie halfway between the ``VSS`` bundles. M8 straps run
east to west and M9 straps north to south. A bump (a 16 um pad) sits over
every other crossing of its own rail's M8 and M9 bundles, so each rail has
one bump for every 4,050 um2 and the ``VDD`` and ``VSS`` bumps interleave at
the 45 um pitch. In the table, ``m`` and ``n`` count bundles from the
south-west corner, and a bump sits where ``m + n`` is even.

.. list-table::
   :header-rows: 1

   * - rail
     - M9 strap centres, x (um)
     - M8 strap centres, y (um)
     - bump centres (um)
     - bumps
   * - ``VSS``
     - 6.71 to 20.21, + 45 ``m``
     - 10.11 to 23.61, + 45 ``n``
     - (13.46 + 45 ``m``, 16.86 + 45 ``n``)
     - 14
   * - ``VDD``
     - 29.21 to 42.71, + 45 ``m``
     - 32.61 to 46.11, + 45 ``n``
     - (35.96 + 45 ``m``, 39.36 + 45 ``n``)
     - 11

The strap positions come from ``build/top/final.def``. The bump centres
are those of the power sources of sign-off, in the ``[power]`` table of
``signoff/hxe_top.toml``. The east ``VDD`` bundles hold three straps only,
because a fourth would lie past the core, so their bumps are centred
2.25 um further west. The chip's bump map must place
its ``VDD`` and ``VSS`` bumps at these centres, or the static drop of the
sign-off run no longer applies.

Below M8, M7 straps at a 5.4 um pitch join the spine's grid and drop onto
the tiles. The tile's own grid ends in horizontal M6 straps of 0.288 um at a
5.4 um pitch, which are its ``VDD`` and ``VSS`` pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``core_clk``
     - input pin
     - 841.75 ps (1.188 GHz)
     - asynchronous to ``reg_clk``
   * - ``reg_clk``
     - input pin
     - 5 ns (200 MHz)
     - asynchronous to ``core_clk``
   * - ``shift_clk_spine``, ``shift_clk_p0`` to ``shift_clk_p3``
     - clock gates in ``u_test_clock``, from ``core_clk``
     - 5050.5 ps (six core periods)
     - shift mode only, see `Scan`_
   * - ``scan_clk``
     - output pin, a copy of ``shift_clk_spine``
     - 5050.5 ps
     - shift mode only, low otherwise

The register port crosses between ``core_clk`` and ``reg_clk`` through
two-flop synchronizers inside the block, so the chip may drive the two
clocks from unrelated sources. In functional mode every
clock gate passes ``core_clk`` unchanged. The shift clocks exist only in
test mode, where each gate passes one ``core_clk`` pulse in six.

The clock insertion delay inside the block is given in each Liberty view
(``max_clock_tree_path`` and ``min_clock_tree_path``). The chip's clock
tree should be balanced to these figures. They are read at a 20 ps
transition on the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
     - source
   * - ``core_clk`` of ``hxe_top``
     - 343.86 / 409.89
     - 244.72 / 294.63
     - 186.67 / 227.57
     - ``build/handoff/hxe_top/hxe_top_*.lib``
   * - ``reg_clk`` of ``hxe_top``
     - 82.14 / 88.17
     - 61.56 / 65.83
     - 48.62 / 52.02
     - ``build/handoff/hxe_top/hxe_top_*.lib``
   * - ``clk`` of ``hxe_tile``
     - 148.28 / 164.65
     - 105.56 / 118.59
     - 80.84 / 92.04
     - ``build/tile/hxe_tile_*.lib``

Resets
------

Both resets are active low and are asserted asynchronously. Each is
released through a two-flop synchronizer in its own domain, so its release
needs no timing relation to either clock. Both must be asserted from
power-up until both clocks run. A reset must last at least as long as
below, or a register transfer that it interrupts may be left half done.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 24 ``core_clk`` and 4 ``reg_clk`` periods (20.2 ns)
     - clears the engine and restarts the 128-cycle bank fill after the
       release, and coefficients are kept. ``in_ready`` and ``out_valid``
       fall in the cycle in which the reset is asserted
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 24 ``core_clk`` periods (20.2 ns)
     - clears the register port. ``reg_ack`` falls at once, and the engine
       keeps running

``in_ready`` stays low after the core reset until the bank fill has ended
(``STATUS.INIT_DONE``). The effect of each reset on a transfer under way is
given in :doc:`interface`. In test mode the synchronizers are bypassed and
the reset pins act directly (see `Scan`_).

Port timing
-----------

The port budgets below are what the chip must meet outside the block. Each
is an external delay, counted from the mean arrival of the port's clock at
the spine's own registers, with a minimum of 0. These are the registers of
the top outside the tiles, which sign-off's top run times with the tiles as
blocks. A chip that times the engine flat counts from the same arrival,
because the ports file leaves the tiles' registers out of the mean when it
finds them (``spine_reference`` in ``constraints/hxe_top_ports.tcl``). The
reference is the spine register nearest that mean at the corner, for
instance a ``u_coll.store`` flop for ``core_clk`` at SS and FF in release-6.
With the same reference the top alone and the flat engine agree within
1.0 ps at every port (``runs/timing_gap.rst``). The remainder of the period is
taken inside the block and is met by sign-off. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with 10 fF of load. Every clock
carries 25 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share of the period
     - external delay (ps)
   * - ``in_valid``, ``in_data``, ``in_ready``
     - ``core_clk``
     - 45%
     - 378.79
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 40%
     - 336.70
   * - the seven ``reg_`` data and handshake ports
     - ``reg_clk``
     - 50%
     - 2500
   * - ``scan_in``, ``scan_out`` 0 to 48
     - ``scan_clk`` (shift), ``core_clk`` (func, capture)
     - 40% of ``core_clk``
     - 336.70
   * - ``scan_in``, ``scan_out`` 49
     - ``reg_clk``
     - 50%
     - 2500
   * - ``core_rst_n``
     - none, asynchronous
     - bound from the pin, no hold check
     - 841.75
   * - ``reg_rst_n``
     - none, asynchronous
     - bound from the pin, no hold check
     - 5000

The budgets are set in ``constraints/hxe_top_ports.tcl`` and the reset
bounds in the mode files of ``constraints/``. A chip path gets the whole
external delay when the chip clocks its flop at the same time as the
block's registers, which is the arrival at the block's clock pin plus the
insertion delay above. Each picosecond by which the chip's flop is clocked
later is taken from the external delay.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks that run
   * - func
     - 0
     - 0
     - ``core_clk``, ``reg_clk``
   * - shift
     - 1
     - 1
     - ``core_clk`` (divider and control), the shift clocks, ``reg_clk``
   * - capture
     - 1
     - 0
     - ``core_clk`` through every gate, ``reg_clk``

Outside test the chip must hold ``test_mode`` and ``scan_en`` at 0.
``scan_clk`` then stays low, ``scan_in`` may be tied to 0 and ``scan_out``
may be left open. The top's abstract blocks M1 to M9 over the whole
outline, so no chip wiring may cross the block.

Scan
----

The block holds 50 scan chains (``build/top/reports/3_scan_chains.rpt``).
Every chain stays in one clock domain, and
every scan flop passes its state on from QN, so a chain of odd length
inverts. The chain order, flop by flop from ``scan_in``, is in each level's
chain report, which is handed off with the views.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
     - shifts on
     - source
   * - ``4 t + j`` (chain ``j`` of tile ``t``, 0 to 31)
     - 623 (``j`` = 0), 624 (``j`` = 1 to 3)
     - gate of pair ``t mod 4``
     - the core edge ``t mod 4`` cycles after the rising edge of
       ``scan_clk``
     - ``build/tile/reports/3_scan_chains.rpt``
   * - 32 to 48 (spine)
     - 705 (32 to 47), 706 (48)
     - spine gate
     - the rising edge of ``scan_clk``
     - ``build/top/reports/3_scan_chains.rpt``
   * - 49 (register port)
     - 72
     - ``reg_clk``
     - every rising edge of ``reg_clk``
     - ``build/top/reports/3_scan_chains.rpt``

Tile pair ``k`` is tiles ``k`` and ``k + 4``. The pairs shift one core cycle
apart, so that at most two tiles and the spine shift on any core edge. A
round is the six core cycles from one rising edge of ``scan_clk`` to the
next, and every chain except the register chain moves one bit per round.
The longest chain therefore sets the load length at 706 rounds.

The tester must proceed as follows:

#. Set ``test_mode`` to 1 and keep it there for the whole test. Assert both
   resets for their minimum lengths (see `Resets`_) with ``core_clk`` and
   ``reg_clk`` running, then release them and hold them high. While
   ``core_rst_n`` is low in test mode every gate is stopped.
#. Raise ``scan_en``. The control raises the internal scan enable, waits 6
   core cycles and starts shifting. Each round is marked by a rising edge
   on ``scan_clk``.
#. Drive ``scan_in`` 0 to 48 from 0 to 336.70 ps after each rising edge of
   ``scan_clk`` at the pin, and strobe ``scan_out`` 0 to 48 in the 336.70 ps
   before the next rising edge. The register chain is driven and strobed on
   ``reg_clk`` with the 2500 ps budget.
#. Lower ``scan_en`` to capture. The round under way ends with its shift
   pulses, and ``scan_clk`` then stays low. From the sixth core cycle after
   that round edge, every gate passes exactly two consecutive ``core_clk``
   pulses (launch and capture) and then stops.
#. Raise ``scan_en`` again to unload. Shifting resumed 10 core cycles after
   the rise in ``make check-capture`` (``build/shift/capture.log``), which
   kept ``scan_en`` low for 48 core cycles after the first round edge
   without a ``scan_clk`` pulse. A shorter wait has not been simulated.

``scan_en`` is synchronized into ``core_clk`` inside, so it may change on
any edge. ``test_mode`` must not change during a test. The divide-by-six
counter, the capture control and the reset synchronizers are not scanned.

Speed grades
------------

From release 1.4 one layout of each level is signed off at two speed
grades, 1.188 GHz and 1.25 GHz. Both grades share the GDS, the netlists,
the abstracts, the timing models and the extraction. They differ in the
core period, which the constraints take as a parameter, and in every
figure that follows from it. The other sections give the 1.188 GHz grade.
At 1.25 GHz the chip must give the block the clocks and external delays
below.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.188 GHz
     - 1.25 GHz
   * - ``core_clk``
     - 841.75 ps
     - 800 ps
   * - ``shift_clk_spine``, ``shift_clk_p0`` to ``shift_clk_p3``, ``scan_clk``
     - 5050.5 ps (198 MHz)
     - 4800 ps (208.3 MHz)
   * - ``reg_clk``
     - 5 ns
     - 5 ns

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay at 1.25 GHz (ps)
     - share of the period
   * - ``in_valid``, ``in_data``, ``in_ready``
     - ``core_clk``
     - 379
     - 47.375%
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 337
     - 42.125%
   * - the seven ``reg_`` data and handshake ports
     - ``reg_clk``
     - 2500
     - 50%
   * - ``scan_in``, ``scan_out`` 0 to 48
     - ``scan_clk`` (shift), ``core_clk`` (func, capture)
     - 320
     - 40% of ``core_clk``
   * - ``scan_in``, ``scan_out`` 49
     - ``reg_clk``
     - 2500
     - 50%
   * - ``core_rst_n``
     - none, asynchronous
     - 800, bound from the pin
     -
   * - ``reg_rst_n``
     - none, asynchronous
     - 5000, bound from the pin
     -

The camera and output links keep their external delays in picoseconds at
both grades (378.79 and 336.70 ps at 1.188 GHz, rounded up to 379 and
337 ps), because the chip's wires to them do not get faster with the core.
The block absorbs the 41.75 ps by which the period shrinks. The scan
budgets stay 40% of the core period, so the tester drives ``scan_in`` 0 to
48 from 0 to 320 ps after each rising edge of ``scan_clk`` at the pin and
strobes ``scan_out`` in the 320 ps before the next. Uncertainty, drivers,
loads and the clock insertion delays of `Clocks`_ are those of the
1.188 GHz grade. A reset must still last 24 ``core_clk`` and 4 ``reg_clk``
periods, which is 20 ns at 1.25 GHz.

The mode files read the grade from the environment variables
``CORE_PERIOD_PS``, ``LINK_IN_PS`` and ``LINK_OUT_PS``
(``constraints/hxe_grade.tcl``), and give 1.188 GHz when none is set. The
integrator reads instead the wrapper of the grade, ``sdc/NAME_MODE_1.25ghz.sdc``
or ``sdc/NAME_MODE_1.188ghz.sdc``, which sets the grade's values while it
sources the mode file beside it and then restores the environment, so that
nothing needs to be set. The 1.188 GHz wrappers clear the three variables,
so that values left from the other grade cannot change them. The wrappers
are written by ``scripts/grade_sdc.py`` from the grade's sign-off modes
(``signoff/NAME.grade125.modes.toml``), and their first line says so.

The power is drawn from ``VDD`` and returned on ``VSS``, so both rails carry
the same current. The SRAMs count at 2.63 mW each at 1.25 GHz (2.5 mW at
1.188 GHz), from ``power.macro_mw`` of ``signoff/hxe_top.grade125.limits.toml``.
The figures of release 1.4 below come from runs release-5 (tile) and
release-5b (top, power report and combined drop).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.188 GHz
     - 1.25 GHz
     - made by
   * - power of the top with eight tiles and 16 SRAMs, func at TT, on
       ``VDD`` and ``VSS`` alike
     - 132.55 mW
     - 139.30 mW
     - sign-off's power check of ``hxe_top`` and ``hxe_top_1.25ghz``
   * - engine power, func, shift and capture at TT
     - 133.6, 73.3, 104.4 mW (1.3: 133.2, 73.2, 104.1)
     - 140.4, 77.1, 109.7 mW (1.3: 140.1, 76.9, 109.4)
     - ``make power-report``, ``hxe_top/power/power_report.rpt`` and
       ``power_report_1.25ghz.rpt``
   * - static drop of the top, func, ``VDD`` / ``VSS`` (limit 2.0%)
     - 1.678% / 1.098%
     - 1.764% / 1.154%
     - ir check of ``hxe_top`` and ``hxe_top_1.25ghz``
   * - static drop of the tile, func, ``VDD`` / ``VSS`` (limit 0.4%)
     - 0.282% / 0.311%
     - 0.296% / 0.327%
     - ir check of ``hxe_tile`` and ``hxe_tile_1.25ghz``
   * - combined drop, ``VDD`` / ``VSS`` (limit 3%)
     - 2.450% / 1.763%
     - 2.575% / 1.850%
     - ``make check-combined-ir`` and ``make check-combined-ir-1.25ghz``,
       ``ir/combined_ir.rpt`` and ``ir/combined_ir_1.25ghz.rpt``

At 1.25 GHz the combined drop is judged at 1.25 times the worse of
function at 1.25 GHz, on sign-off's solve of the sustained run at that
clock, and shift and capture at 208.3 MHz, solved on the activity of the
final-netlist shift simulation run again at an 800 ps core period with
random fill.

Views and reports
-----------------

``make handoff`` collects the views and reports of both levels into
``build/handoff/``, one folder for each design. It runs after
``make signoff`` and reads its results, the sign-off runs of both grades
included (``build/signoff/NAME`` and ``build/signoff/NAME_1.25ghz`` of the
release), and it fails when a file is missing or when an input is older
than the layout that it describes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.odb``
     - the routed and filled database from which the GDS, the netlist and
       the DEF that sign-off judged were written
   * - ``NAME.gds``
     - layout, the tile merged into the top
   * - ``NAME.lef``
     - abstract, with every layer up to the level's top metal (M6 in the
       tile, M9 in the top) blocked over the outline
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing model at each corner
   * - ``NAME.v``
     - final netlist
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - sign-off's extraction
   * - ``NAME_scan_chains.rpt``
     - chain lengths and order
   * - ``sdc/``
     - the mode files (``func``, ``shift``, ``capture``) and the clock,
       port and grade files (``hxe_grade.tcl``) that they source
   * - ``sdc/NAME_MODE_1.188ghz.sdc``, ``sdc/NAME_MODE_1.25ghz.sdc``
     - the wrapper of each mode at each grade, which needs no environment
       (see `Speed grades`_)
   * - ``timing/NAME_MODE_CORNER.rpt``
     - timing of the level alone in one mode at 1.188 GHz, setup and hold at
       SS and hold at FF: the clocks and their periods, worst and total
       slack of each path group, then the five worst paths of each group.
       The top is timed with the tile's models
   * - ``timing/NAME_MODE_CORNER_1.25ghz.rpt``
     - the same at 1.25 GHz
   * - ``timing/NAME_models_CORNER.rpt``
     - each timing model against the level's own timing at the ports:
       every arc with the model's and the level's figure and their
       difference, and the ports without an arc
   * - ``timing/hxe_top_flat_MODE_CORNER.rpt``,
       ``timing/hxe_top_flat_MODE_CORNER_1.25ghz.rpt`` (top only)
     - the same for the top with the tile's netlist and extraction under
       all eight instances
   * - ``ir/NAME_MODE_ir.rpt``, ``ir/NAME_MODE_ir.png``
     - static drop on ``VDD`` and ``VSS`` in one mode at 1.188 GHz, the 20
       worst instances of each rail, and a map of the worst drop in each
       1.2 um bin (``VDD`` left, ``VSS`` right)
   * - ``ir/NAME_MODE_ir_1.25ghz.rpt``, ``ir/NAME_MODE_ir_1.25ghz.png``
     - the same at 1.25 GHz
   * - ``ir/combined_ir.rpt``, ``ir/combined_ir_1.25ghz.rpt`` (top only)
     - the drops of both levels added, at 1.25 times the worse mode of each
       level, against 3% of the supply, at each grade
   * - ``scan/shift_tile.log``, ``scan/shift_top.log``,
       ``scan/shift_capture.log`` (top only)
     - the shift simulation of every chain of the final netlists, the tile
       alone and the top, and the capture simulation
   * - ``scan/shift_summary.rpt`` (top only)
     - each chain with its level, flops, shift phase, bits compared and
       wrong bits
   * - ``power/power_report.rpt``, ``power/power_report.json`` (top only)
     - power of the tile, the spine, the SRAMs and the engine in every mode
       at 1.188 GHz, leakage at each corner and the Vt mix of the released
       layouts (see `Power`_)
   * - ``power/power_report_1.25ghz.rpt``, ``power/power_report_1.25ghz.json``
       (top only)
     - the same at 1.25 GHz
   * - ``power/power_compare.rpt``, ``power/power_compare_1.25ghz.rpt`` (top
       only)
     - the same figures before and after, against the release before, at
       each grade
   * - ``MANIFEST.txt`` (in ``build/handoff/``)
     - every file with its SHA-256, the commit and the command that made it

Every report begins with the command, the commit, the layouts (with a
SHA-256 prefix of each DEF) and the sign-off runs that it was made from.

The timing reports are written by ``scripts/flat_timing.tcl`` from the
final netlists and sign-off's extraction, in sessions of one corner each,
with the grade's wrapper of ``sdc/`` as constraints. Both grades read the
same extraction, since one layout signs off at both. Their slack limit is
left open, since they describe the layout, and the flat timing check of
``make signoff`` judges the same paths. ``make check-grade-timing`` fails
unless every report holds exactly the clocks of its grade's limits at their
periods, and ``make check-grade-timing-wrong`` shows it failing on the
1.188 GHz reports against the 1.25 GHz limits.

The functional IR report is sign-off's own solve on the sustained run
(``build/signoff/NAME/ir``, and ``build/signoff/NAME_1.25ghz/ir`` at
1.25 GHz). Shift and capture are solved by
``scripts/ir_solve.tcl`` on the same layouts and extraction, with the
per-net activity of the final-netlist shift simulation (random fill, shift
clock of 198 MHz, or 208.3 MHz from the simulation at an 800 ps core
period) and the same supply sources. Capture takes that activity
and the tile's clock at twice the rate, since the worst shift round of six
core cycles holds both capture pulses. The top's generated shift clocks are
deleted in both modes, as in the power report (see `Power`_), so that the
gated clock trees take the simulated activity. Each tile counts at the
power of the busiest tile in the mode, and each SRAM at 2.5 mW in every
mode. Given the
functional powers of sign-off (``make ir-calibration``, run
ir-calibration-1), this solver read 0.32% on the tile's ``VDD`` and 1.87% on
the top's, where sign-off read 0.26% and 1.68%, so its shift and capture
figures lean to the pessimistic side.

The shift reports in the release-3 hand-off of release 1.2 were solved with
the generated clocks kept, which put the spine's gated trees at 1.5 times
the shift rate. Solved again with them deleted (run shiftpower-1), the top's
shift drop of release 1.2 is 1.02% on ``VDD`` and 0.88% on ``VSS``, where
the hand-off reports read 1.04% and 0.89%. The tile's shift drop, both
capture drops and the combined drop (2.450% on ``VDD``, 1.763% on ``VSS``,
set by function) are unchanged. Every mode's figures are in
:doc:`checks` (Shift power and IR drop).

Each timing model is written in a session of its own with that corner's
libraries alone, because with several corners loaded the fast model gets
the slow clock-to-output, which hides hold misses in the chip. The models are written
from the functional SDC without driving cells, after the clock tree is
propagated, on the level's sign-off extraction of the same corner and with
the timer settings that sign-off's timing uses (``tools/``). The top's models
are written by ``flow/handoff/top_views.tcl`` from the release top with the
release's cells and the tile's models of the same corner, and the tile's by
``flow/tile/views.tcl`` into ``signoff_views/`` of the release tile, whose
abstract must equal the one that the top's layout read. Both targets need
the level's sign-off report and fail when its extraction is older than the
level's final DEF. The 1.5 top's recovery, its metal stage and its
sign-off read the tile's views of ``signoff_views/`` too. The layouts of
releases 1.0 to 1.4 were built and signed off on views written on the
router's own extraction, which put the 1.5 tile's clock-to-output up to
6.6 ps late and its minimum period 9.9 ps long (``runs/timing_gap.rst``).
The hand-off models of release 1.4 were written from the 1.0 top's
database with the 1.0 tile's slow model, because the rule read the database
of the first top stage, and they are replaced in 1.5.

``make check-models`` compares each of these models with the timing of its
own level at the ports (``mk/models.mk``): the tile's with the tile's
netlist and sign-off extraction, and the top's with the flat engine, the
tile's netlist and extraction under every instance. Both sessions of a
comparison hold the same clocks, no uncertainty, the mode's derates, input
delays and output delays of 0 against the port's clock, a 40 ps input
transition and each output's load moved to the nearest point of its tables.
The check fails when a setup or hold arc of an input, or the clock-to-output
of an output, differs by more than 5 ps, or when an arc is timed on one side
only. The reset inputs ``core_rst_n`` and ``reg_rst_n`` are listed apart:
the mode bounds them with ``set_max_delay -ignore_clock_latency`` from the
pin, which a clocked setup arc cannot carry, so the chip must take that
bound from ``sdc/``. ``make check-models-wrong`` moves one arc by 20 ps and
shows the check failing on it. The reports are in ``timing/``.

The SPEF files are copied from the level's sign-off run
(``build/signoff/NAME/parasitics``). The kit has one set of extraction
rules, so the three files are the same extraction under three names. The
target fails when a sign-off extraction is older than the level's final
DEF, because it would then describe an earlier layout. The level's
sign-off (``make signoff-tile`` or ``make signoff-top``) must therefore run
after every layout change and before ``make handoff``.

The port files of ``sdc/`` take ``at_mean_arrival`` from the sign-off
setup (``/opt/signoff/sdc.tcl``), which measures the mean register arrival
of the loaded layout. They must be read with that file in place and with
the clocks propagated, as sign-off reads them.

Power
-----

``make power-report`` reports the power of each release named in
``POWER_RELEASES`` (``mk/power.mk``), 1.3 before and 1.4 after the speed
grade ECO, at each grade of ``POWER_GRADES``, in
``build/power/RELEASE/power_report.rpt`` at 1.188 GHz and
``build/power/RELEASE_1.25ghz/power_report.rpt`` at 1.25 GHz, with every
figure in ``power_report.json``. It compares the two releases at each grade
in ``build/power/power_compare.rpt`` and ``power_compare_1.25ghz.rpt``.
``make handoff`` copies the reports of the last release and the
comparisons into ``hxe_top/power``. Each release has its own tile and top
folders, sign-off folder and activity files in ``mk/power.mk``. The figures
below are those of releases 1.1 and 1.2, from before the grades.

The timer computes the power in ``scripts/power_report.tcl``, in one
session of the layout tool for each level and library corner, on the
release's final database. Both releases are extracted in the session with
the kit's rule set, so that the comparison rests on one extraction. The
release build has no sign-off run of 1.1, so 1.1 takes the workload
activity of 1.2's sign-off, whose instance and net names are the same.
A release that names a sign-off folder for its parasitics
(``POWER_SPEF_SIGNOFF``) reads that run's ``parasitics/TT.spef`` instead.
The figures come from the timer's power groups (clock network, registers,
combinational logic and macros) with internal, switching and leakage
power, for four levels: the tile (one copy), the spine (the top's own
cells), the 16 SRAMs and the engine, which is the spine, eight tiles and
16 SRAMs.

.. list-table::
   :header-rows: 1

   * - mode
     - activity
     - constraints
   * - func
     - the workload run of each level's sign-off (``activity/activity.tcl``),
       core clock at 1.188 GHz. At 1.25 GHz the same activity is scaled by
       841.75 / 800 = 1.052188, and the clocks take the grade's period. The
       tile counts eight times
     - ``NAME_func.sdc``
   * - shift
     - the final-netlist shift simulation at 198 MHz with random fill
       (``build/shift``), or at 208.3 MHz from the same simulation at an
       800 ps core period (``build/shift/1.25ghz``). Each tile copy has a
       file of its own, because the pairs shift in staggered phases, and the
       engine adds the eight copies' own powers
     - ``NAME_shift.sdc``
   * - capture
     - the shift activity at twice its rate on every net, and the tile's
       clock with it, because the worst round of six core cycles holds both
       capture pulses. This is the assumption of the hand-off IR, not a
       simulation. The top's core clock keeps its rate
     - ``NAME_shift.sdc``

The top's generated shift clocks are removed in shift and capture. Where
such a clock sits on a clock gate, the timer takes the activity of the
gated tree from the gate's clock and enable instead of the simulation's,
which put the spine's shift trees at 1.5 times their rate. Without them
every pin of the gated trees keeps the simulated activity, and the spine's
clock network and registers draw the power that the simulation's own
activity gives them (run shiftpower-1, ``runs/shift_power_method.rst``).
``make shift-power`` and the hand-off IR solves remove the same clocks.

Leakage is reported at SS, TT and FF, each in a session with that corner's
libraries alone, at the signal states of the func workload. Each corner is
named by the ``nom_voltage`` and ``nom_temperature`` of its libraries. The
Vt mix counts logic cells only, and fill, decap and tap cells are left
out.

Some figures are estimates:

* Each SRAM counts at its budget of 2.5 mW in every mode
  (``power.macro_mw`` of ``signoff/hxe_top.limits.toml``), on top of the
  leakage and pin switching that its view states. The view is typical only
  and carries no internal power, so the SRAM figures and every engine total
  are estimates, and the typical view stands in at SS and FF.
* The activity comes from simulations without cell delays, so glitch power
  is left out, as in sign-off.
* The kit has one set of extraction rules. On the same 1.1 layouts the
  extraction of the session reads 1.0% higher at the tile and 1.3% higher
  at the spine than sign-off's parasitics, so a comparison between a
  release with a sign-off run and one without carries that offset. The
  top's database holds no layer resistances, and the extraction estimates
  them from the layer sizes.

The report fails when an activity file or a corner's library is missing,
when an activity file reaches fewer than 95% of the pins (pins that the
clocks or the case analysis set count as reached), and on any line of a
session's results that it does not know. ``make power-report-missing``
shows each of these failures.

The figures below come from run release-3 (``make signoff`` on commit
df28db3), which ran ``make power-report`` on the 1.1 and 1.2 layouts of the
release build, both extracted in the session, with the workload activity
of 1.2's sign-off and the shift activity of ``build/shift``. They are in
mW at TT (0.70 V, 25 C) unless a corner is named, and the SRAM figures and
engine totals are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - func 1.1 / 1.2
     - shift 1.1 / 1.2
     - capture 1.1 / 1.2
     - leakage SS (0.63 V, 100 C)
     - leakage TT
     - leakage FF (0.77 V, 0 C)
   * - tile, one copy
     - 6.897 / 6.829
     - 2.582 / 2.543 (busiest copy)
     - 5.157 / 5.082
     - 0.098 / 0.064
     - 0.010 / 0.006
     - 0.005 / 0.004
   * - spine
     - 36.385 / 36.348
     - 10.942 / 10.920
     - 21.707 / 21.669
     - 0.180 / 0.139
     - 0.015 / 0.011
     - 0.009 / 0.007
   * - 16 SRAMs (budget and view)
     - 42.244 / 42.244
     - 42.062 / 42.062
     - 42.062 / 42.062
     - 2.062 / 2.062
     - 2.062 / 2.062
     - 2.062 / 2.062
   * - engine
     - 133.808 / 133.224
     - 73.512 / 73.180
     - 104.726 / 104.087
     - 3.024 / 2.715
     - 2.155 / 2.121
     - 2.115 / 2.098

In func the engine of 1.2 splits into 20.821 mW of clock network,
52.007 mW of registers, 18.152 mW of combinational logic, 2.244 mW of
SRAM views and 40 mW of SRAM budget. The session's extraction reads
higher than sign-off's, so this report's func figures lie above
sign-off's own (``power_mw``: tile 6.829 against 6.761 mW, engine 133.224
against 132.201 mW), by up to 4.3% in the switching power. Each
difference is listed in the report. Leakage agrees with sign-off's to
0.01%. Sign-off's own figures of both releases are in Release 1.2 below.

.. list-table::
   :header-rows: 1

   * - level
     - Vt
     - cells 1.1 / 1.2
     - area 1.1 / 1.2 (um2)
     - leakage 1.1, SS / TT / FF (uW)
     - leakage 1.2, SS / TT / FF (uW)
   * - tile
     - RVT
     - 8,883 / 12,666
     - 1,380.6 / 1,842.7
     - 16.3 / 1.2 / 0.8
     - 21.7 / 1.6 / 1.1
   * - tile
     - LVT
     - 7,106 / 3,323
     - 1,001.1 / 532.8
     - 81.5 / 8.5 / 4.6
     - 42.6 / 4.4 / 2.4
   * - spine
     - RVT
     - 49,681 / 54,577
     - 8,265.6 / 8,721.3
     - 105.0 / 7.6 / 5.1
     - 112.1 / 8.1 / 5.5
   * - spine
     - LVT
     - 6,535 / 1,639
     - 643.7 / 188.0
     - 75.1 / 7.8 / 4.2
     - 26.6 / 2.7 / 1.5

Neither level has SLVT cells. Fill, decap and tap cells are left out
(15,771 in the tile of 1.2 and 48,424 in the spine).

Release 1.1
-----------

Release 1.1 changes the tile alone. Its coefficient store keeps a
``COEF`` write that the core has performed when a core reset follows at
once (Nagaswaram-HXE interface, "Erratum of release 1.0"). The change is
a functional ECO on the routed 1.0 tile: the write-valid flop's data pin
is rewired past the reset gate, one AND cell is removed and two hold
buffers are added. The tile's ports, pin shapes, outline, clock tree and
every other cell's place are those of 1.0, and its LEF is byte for byte
the 1.0 LEF. The top's own layout is unchanged. It is read again on the
tile's new abstract, so its DEF differs from 1.0 only in the order of
group members, and its netlist only in wire declarations of module
boundaries that the database read from DEF no longer holds.

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``scripts/handoff_changes.py`` from the
hand-off manifests of release-1 (``runs/excerpts/release1_manifest.txt``)
and release-2 (``runs/release.rst``), and gives the first 16 digits of
each file's SHA-256 in release 1.1 (commit aa1c3f8). Every timing and IR report names its
commit, so all of them are replaced. The top's SPEF files differ from
1.0 only in their date line, and its TT and FF timing models in the
tile's arcs and area that they take in.

.. list-table::
   :header-rows: 1

   * - file
     - 1.1
     - SHA-256 in aa1c3f8 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``f779e084574dffd2``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``8403842b46ff4065``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``fcc5b79146f15258``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``d1def757a9fa4654``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``8a991e4338082f9a``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``5f130407bc90c57d``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``8a991e4338082f9a``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``138e323b68c33435``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``8a991e4338082f9a``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``be01216a9e5ac967``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``2b13b4c581157ce8``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``30156a828fa18bf3``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``9906911d63b3c694``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``4260cd7ab1b64887``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``716274131b7f8906``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - unchanged
     - ``b4b07570b517d8ff``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - unchanged
     - ``b2b5a8c4eb017dee``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - unchanged
     - ``710d85c54fd1ca87``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``a9c60c0c07546229``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``99434431243984ad``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``0e542d4b66cbecc3``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``c54da8af6fafa37b``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``b6ce6e6c97ac6c8f``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``d784066378b81f25``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``28506921d3fed43a``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``86eb2d1413af5bc4``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``21cee531198e9a34``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``29630c262e766407``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``bb8daf2b5c3f3771``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``bb8daf2b5c3f3771``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``d60f32349057f0cd``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``bb8daf2b5c3f3771``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``87f4be9fb7ee8674``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``e2729f12800e0a6b``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``3435adf6585364c8``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``80afd0ae1063f241``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``ee7393966a2136de``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``41f291cff8326840``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``1072a3e7c4d3fb11``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``4dd62902fb0bdcb6``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``f8fff0ede5334b26``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``2a6689e87a7f911c``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - unchanged
     - ``17161d05ec05b0c7``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - unchanged
     - ``c478b231d1c01cd3``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``300bde403774eb57``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``ea5e63d4d8a113d8``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``edd673a6f498d52d``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``4f9e42e0df36972f``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``724e09d37ad9bbc7``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``ed182fd848416e3d``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``8605ee3a6b99c337``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``bf73e52edf4bca2b``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``d10e8c9827ddae7e``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``8cdb3d3b15f75b61``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``8ff519d81921718d``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``a5c40094aaaa8c61``

49 files replaced, 0 new and 17 unchanged against 30d53f7.

Release 1.2
-----------

Release 1.2 lowers the leakage of 1.1 on its routed layouts. The logic,
ports, pin shapes, outlines, floorplans, placement of every cell, clock
trees and scan chains are those of 1.1. In the tile 3,783 LVT cells take
their RVT twins, which keep every wire, and 369 cells take a smaller
drive, whose 575 nets are routed again (sign-off counts 599 rerouted
nets). In the spine 4,896 LVT cells take their RVT twins, and no wire
changes. The tile's LEF is byte for byte that of 1.0 and 1.1, and so is
the top's. The stage and its limits are described in Nagaswaram-HXE
specification, section Power recovery.

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.1 (signoff-1.1-1)
     - tile 1.2 (release-3)
     - top 1.1 (signoff-1.1-1)
     - top 1.2 (release-3)
   * - ``power_mw``
     - 6.829
     - 6.761
     - 132.786
     - 132.201
   * - ``leakage_power_mw``
     - 0.0097
     - 0.0060
     - 2.0777
     - 2.0732
   * - ``internal_power_mw``, ``switching_power_mw``
     - 4.913, 1.906
     - 4.864, 1.891
     - 24.899, 11.179
     - 24.868, 11.171
   * - ``clock_``, ``sequential_``, ``combinational_power_mw``
     - 1.544, 4.032, 1.253
     - 1.542, 4.006, 1.213
     - 7.925, 19.835, 8.161
     - 7.924, 19.823, 8.131
   * - ``macro_power_mw``
     - 0
     - 0
     - 96.864
     - 96.322

The top's ``leakage_power_mw`` holds the SRAM model's 2.06 mW, and its
``macro_power_mw`` eight tiles at their own run's power and the 16 SRAMs
at their budget.

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``scripts/handoff_changes.py`` from the
table of release 1.1 above (``runs/excerpts/release2_handoff.rst``) and
the hand-off manifest of release-3 (``runs/excerpts/release3_manifest.txt``),
and gives the first 16 digits of each file's SHA-256 in release 1.2.
The three power reports are new. The top's SS timing model came out byte
for byte the same as in 1.1.

.. list-table::
   :header-rows: 1

   * - file
     - 1.2
     - SHA-256 in df28db3 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``5a222abe9baf2b99``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``416567a6f6d00c41``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``c2dca4c1a0a0f449``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``fd6fe6d980dde37d``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``f3b8e0477b224704``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``cb3541687932029c``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``f3b8e0477b224704``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``5155d5e170d4b134``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``f3b8e0477b224704``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``3bcb5632b4cf2f5b``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``26e5047f864d49a6``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``43f7726297f7c107``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``078d1952d2aa4c0f``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``bac86e5c62f04202``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``8b12d00256b4cd57``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - unchanged
     - ``b4b07570b517d8ff``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - unchanged
     - ``b2b5a8c4eb017dee``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - unchanged
     - ``710d85c54fd1ca87``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``79bb2554473de29f``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``f9e98da5e3a9bd86``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``3996baa23ed42809``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``3163f6c19a2f75fa``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``11437cf24cbe569b``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``9fe958b845d5a697``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``2e68c4cce8574594``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``d1e515234e96df5b``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``9a1008d40ff2a6a8``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``649d4f88e49974de``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``33ddc401386d9f3d``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``33ddc401386d9f3d``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``cd80831197b29310``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``33ddc401386d9f3d``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``ef7083608f3a135e``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``4528a90038d4e96e``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``13897e3358556d30``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``bc325ba80bceaee3``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``47bce42317b07438``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``9f6183736cb769ea``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``3d49fa615f56a769``
   * - ``hxe_top/power/power_compare.rpt``
     - new
     - ``ddd26fd0d7ab2980``
   * - ``hxe_top/power/power_report.json``
     - new
     - ``1718eb73500bcefb``
   * - ``hxe_top/power/power_report.rpt``
     - new
     - ``9c0b2872119bdb3a``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``4dd62902fb0bdcb6``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``4b9a33a86b185a86``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``2a6689e87a7f911c``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - unchanged
     - ``17161d05ec05b0c7``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - unchanged
     - ``c478b231d1c01cd3``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``1713bdd054e575f7``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``e543a5e110bcf75a``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``a1029b0ca6db2fbd``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``4bdf4fd16e964fdb``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``b19c069f1352e1f9``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``17fb3ade0df021b0``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``1a82481cc072a5ad``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``0e0ae7c2e5e9f8a7``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``7e3301c2a3d7fddd``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``31ad2fa916fc9efb``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``2cd0250e9ee84e85``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``8e8e990faece1eba``

49 files replaced, 3 new and 17 unchanged against aa1c3f8.

Release 1.3
-----------

Release 1.3 adds spare cells to the routed layouts of 1.2 and sets the
top's revision field in metal (`Spare cells and metal-only changes`_).
Ports, pin shapes, outlines, floorplans, the place of every 1.2 cell, the
clock trees and the scan chains are those of 1.2. The tile's logic is that
of 1.2, and so is the top's but for the revision field, which reads 0x02
(Nagaswaram-HXE interface, section Revision field). The tile's LEF is byte
for byte that of 1.0 to 1.2, and so is the top's. Its figures below come
from run release-4.

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.2 (release-3)
     - tile 1.3 (release-4)
     - top 1.2 (release-3)
     - top 1.3 (release-4)
   * - ``power_mw``
     - 6.761
     - 6.762
     - 132.201
     - 132.209
   * - ``leakage_power_mw``
     - 0.0060
     - 0.0061
     - 2.0732
     - 2.0733
   * - ``cell_area_um2``
     - 2,375.5
     - 2,417.9
     - 8,909.3
     - 9,058.6
   * - setup and hold slack
     - +19.5 ps, +7.8 ps
     - +19.4 ps, +8.0 ps
     - +29.2 ps, +10.5 ps
     - +29.1 ps, +10.5 ps

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``scripts/handoff_changes.py`` from the
hand-off manifests of release-3 and release-4
(``runs/excerpts/release3_manifest.txt``,
``runs/excerpts/release4_manifest.txt``), and gives the first 16 digits of
each file's SHA-256 in release 1.3. The two spare-cell tables are new. The
scan simulation logs came out byte for byte as in 1.2, because the spares
take no place in the chains.

.. list-table::
   :header-rows: 1

   * - file
     - 1.3
     - SHA-256 in e927f20 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``73abdfa9263c811e``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``b38c8f8f35d756a8``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``97b8cb6fababd9cd``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``9fcf32f248870d7a``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``315af9ee2d6c711d``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - new
     - ``461fbd7a868703c9``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``50cabbc80befb56f``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``315af9ee2d6c711d``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``e1a1d5612f952105``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``315af9ee2d6c711d``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``b217f5bb0b54f3b3``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``527df687a3d6f79f``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``edbe0e2c12b9fec3``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``de52fa4b59f6bba7``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``ba3f119b5c2ed1bf``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``98e884b9a85793ad``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - unchanged
     - ``b4b07570b517d8ff``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - unchanged
     - ``b2b5a8c4eb017dee``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - unchanged
     - ``710d85c54fd1ca87``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``41376433fd3415bb``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``2f64ea21abc0e52d``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``30f2873de3480329``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``574e86acc7cd35d3``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``c155c52e68137a3f``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``63de1b12b73589dc``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``a4106ddabe322d51``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``1ff4bc9fe2d632e0``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``9787e91ed6b8f612``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``9643123af0d27e76``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``facb094611288612``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - new
     - ``61fce2efcc2cbca2``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``facb094611288612``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``118dd10c9a6ac7c0``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``facb094611288612``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``f962f196f50235e5``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``08fe25dd6239cf67``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``f71d39917b2d0e0f``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``fbb7dac7b235df21``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``91107a6f9f888bcb``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``7523d868e5dffb7f``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``6fb30115afd63077``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``5f8e38ff7435af14``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``54cee437103883e5``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``56eef9e2a25b1107``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``4dd62902fb0bdcb6``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``e52ca34fc4db5397``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``2a6689e87a7f911c``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - unchanged
     - ``17161d05ec05b0c7``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - unchanged
     - ``c478b231d1c01cd3``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``2024435846d236ee``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``9d164dd65b1aa8f9``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``5be73c46dbdcb2b9``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``890bb71be55450b5``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``e79f2bb8bfb4d19b``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``1e0eec396ee624bb``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``292e0db5a4e73b2e``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``d87557a308b954fd``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``c2bfaacbde2d049d``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``1e74af79908b4baa``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``2e8579266884d514``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``e8f4603b7f1a5f1b``

52 files replaced, 2 new and 17 unchanged against df28db3.

Release 1.4
-----------

Release 1.4 is the 1.3 layout of each level closed at a second speed grade,
1.25 GHz, and signed off at both (`Speed grades`_). Cells on the paths that
missed 0.800 ns took faster twins of the same footprint and pins, and the
recovery of 1.2 then took back those that the grade does not need. Ports,
pin shapes, outlines, floorplans, the place of every 1.3 cell, the clock
trees and the scan chains are those of 1.3, and so is the logic but for
the revision field, which reads 0x03 (Nagaswaram-HXE interface, section
Revision field). The top holds 19 more spare groups
(``spare_g104`` to ``spare_g122``, `Spare cells and metal-only changes`_).
Its figures below come from runs release-5 (tile) and release-5b (top).

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.3
     - tile 1.4
     - top 1.3
     - top 1.4
   * - ``power_mw`` at 1.188 GHz
     - 6.762
     - 6.795
     - 132.209
     - 132.548
   * - ``power_mw`` at 1.25 GHz
     -
     - 7.146
     -
     - 139.30
   * - ``leakage_power_mw``
     - 0.0061
     - 0.0096
     - 2.0733
     - 2.0777
   * - ``cell_area_um2``
     - 2,417.9
     - 2,417.9
     - 9,058.6
     - 9,085.5
   * - setup and hold slack at 1.188 GHz
     - +19.4 ps, +8.0 ps
     - +39.0 ps, +7.8 ps
     - +29.1 ps, +10.5 ps
     - +43.9 ps, +7.3 ps
   * - setup and hold slack at 1.25 GHz
     -
     - +8.5 ps, +7.8 ps
     -
     - +12.2 ps, +7.3 ps

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``make handoff-changes``
(``scripts/handoff_changes.py``) from the hand-off manifests of release-4
and release-5 (``runs/excerpts/release4_manifest.txt``,
``runs/excerpts/release5_manifest.txt``), and gives the first 16 digits of
each file's SHA-256 in release 1.4. The grade's SDC wrappers, timing and IR
reports and power reports are new. The tile's LEF is replaced because its
obstructions now name the SLVT implant layers too; its pins and outline are
those of 1.0.

.. list-table::
   :header-rows: 1

   * - file
     - 1.4
     - SHA-256 in b4cac4a (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``7da4d0cd0b0af850``
   * - ``hxe_tile/hxe_tile.lef``
     - replaced
     - ``6feb8b30ac57c27c``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``f5700de89f8da722``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``7bc1aafef32ca4a8``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``d812f79d5f9ba312``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``279a2ef1ddda0207``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - unchanged
     - ``461fbd7a868703c9``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``6327b1e17f0f1aba``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``279a2ef1ddda0207``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``e74064789ab46a0f``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``279a2ef1ddda0207``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``95a71763c7e6027c``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``a8c608a25c9a41bf``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.png``
     - new
     - ``95bbcd41d7d27638``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.rpt``
     - new
     - ``c8c65aa19f44bb26``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``537a00bc215bf3ad``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``e19754a56e4fda00``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.png``
     - new
     - ``175638c5a7b797a2``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.rpt``
     - new
     - ``39dc1a098b0e0463``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``12bfdf1e446652ca``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``e857c724601e4283``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.png``
     - new
     - ``4f8d43d556aef1dd``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.rpt``
     - new
     - ``0fcfdc042ad83bba``
   * - ``hxe_tile/sdc/hxe_grade.tcl``
     - new
     - ``08da26c8ef9ca1a5``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - replaced
     - ``152c7705a4401476``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.188ghz.sdc``
     - new
     - ``7a21c22d60aea29c``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.25ghz.sdc``
     - new
     - ``dcac60dba922d732``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - replaced
     - ``834ad63c5abb83a1``
   * - ``hxe_tile/sdc/hxe_tile_func_1.188ghz.sdc``
     - new
     - ``dcfe5d2297d5d428``
   * - ``hxe_tile/sdc/hxe_tile_func_1.25ghz.sdc``
     - new
     - ``ea289aa124fc157f``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - replaced
     - ``73142d103c4d3ca3``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.188ghz.sdc``
     - new
     - ``e3eba072bd96e6e8``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.25ghz.sdc``
     - new
     - ``9f506654e9c18e1d``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``86252cd09b5072e0``
   * - ``hxe_tile/timing/hxe_tile_capture_FF_1.25ghz.rpt``
     - new
     - ``776e55bcf10ea77b``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``c8e68be715696a40``
   * - ``hxe_tile/timing/hxe_tile_capture_SS_1.25ghz.rpt``
     - new
     - ``ae4fea411acf4614``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``0bfe9545aa94e5ea``
   * - ``hxe_tile/timing/hxe_tile_func_FF_1.25ghz.rpt``
     - new
     - ``f8fc0e260b8825e3``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``9bd96f3e7a7342ab``
   * - ``hxe_tile/timing/hxe_tile_func_SS_1.25ghz.rpt``
     - new
     - ``5d23fc2a35bc7e9c``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``043b4bd21fe1d0b2``
   * - ``hxe_tile/timing/hxe_tile_shift_FF_1.25ghz.rpt``
     - new
     - ``661062e12d3333c1``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``410bfbcff2a019f5``
   * - ``hxe_tile/timing/hxe_tile_shift_SS_1.25ghz.rpt``
     - new
     - ``954989c5a32829d9``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``3132ba0c0c15a642``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``77af6634fbb694c0``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``835ec0f30bf1190a``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``46dbf8501d8473b5``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``0226681554248ee8``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - replaced
     - ``e6d17129cfde7be5``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``0226681554248ee8``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``b2633103ab2e53b0``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``0226681554248ee8``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``756ac2695b2dbf46``
   * - ``hxe_top/ir/combined_ir_1.25ghz.rpt``
     - new
     - ``e95eabe1c8e8bac8``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``064007450381f048``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``d228f98cb4ff330b``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.png``
     - new
     - ``a1fa3a9cee83f9f2``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.rpt``
     - new
     - ``c11199c141c374bc``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``7a4d378c52be76db``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``a807d596d31b7c25``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.png``
     - new
     - ``7accef0c86d4d746``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.rpt``
     - new
     - ``c8fc4fb00d0cc098``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``6cb70d1bd698111f``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``8236ac2dad3b6be3``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.png``
     - new
     - ``174c61770b04b5a2``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.rpt``
     - new
     - ``38a607a386152463``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``e89fd7be6bcea100``
   * - ``hxe_top/power/power_compare_1.25ghz.rpt``
     - new
     - ``c8c1d42bd72d5cf0``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``30bb5a2410c112e1``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``f0d7c03119273483``
   * - ``hxe_top/power/power_report_1.25ghz.json``
     - new
     - ``05970170388e70da``
   * - ``hxe_top/power/power_report_1.25ghz.rpt``
     - new
     - ``eaaa20aa40559a21``
   * - ``hxe_top/scan/shift_capture.log``
     - replaced
     - ``6d965659cfc7a4a9``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``a89a335864a9a109``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - replaced
     - ``f1d0f8fcc0c4665b``
   * - ``hxe_top/sdc/hxe_grade.tcl``
     - new
     - ``08da26c8ef9ca1a5``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_capture_1.188ghz.sdc``
     - new
     - ``5b6970dda80f4b2a``
   * - ``hxe_top/sdc/hxe_top_capture_1.25ghz.sdc``
     - new
     - ``1d3f961bf479f3df``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - replaced
     - ``dc9c0cbc486abe65``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_func_1.188ghz.sdc``
     - new
     - ``4150caf33322e5eb``
   * - ``hxe_top/sdc/hxe_top_func_1.25ghz.sdc``
     - new
     - ``e99799b4e63b419d``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - replaced
     - ``4ae410e2e336d9ac``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/sdc/hxe_top_shift_1.188ghz.sdc``
     - new
     - ``4c69902916aa0560``
   * - ``hxe_top/sdc/hxe_top_shift_1.25ghz.sdc``
     - new
     - ``92078669378b245c``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``5c72acf7270d4c42``
   * - ``hxe_top/timing/hxe_top_capture_FF_1.25ghz.rpt``
     - new
     - ``7a8d025b2f0ca0a9``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``fed47e6ea0801b2a``
   * - ``hxe_top/timing/hxe_top_capture_SS_1.25ghz.rpt``
     - new
     - ``2b4707b81be19f8d``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``251b9e0e5498a23b``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF_1.25ghz.rpt``
     - new
     - ``9480edb29a869698``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``5aa1d35595cba344``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS_1.25ghz.rpt``
     - new
     - ``977dbd85bca1caa7``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``8fff10725945f13e``
   * - ``hxe_top/timing/hxe_top_flat_func_FF_1.25ghz.rpt``
     - new
     - ``dc4506ae5980cd29``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``49fb0a73403f8d73``
   * - ``hxe_top/timing/hxe_top_flat_func_SS_1.25ghz.rpt``
     - new
     - ``7125f0102fb67a5c``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``7433da797b08f66a``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF_1.25ghz.rpt``
     - new
     - ``a190706114d91a5c``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``1d19e9f3c5b8c820``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS_1.25ghz.rpt``
     - new
     - ``334c91e7dca91151``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``7d6ab7b313982cd0``
   * - ``hxe_top/timing/hxe_top_func_FF_1.25ghz.rpt``
     - new
     - ``d682606d5280a999``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``abd6603c437fbc72``
   * - ``hxe_top/timing/hxe_top_func_SS_1.25ghz.rpt``
     - new
     - ``a8703e75eb1d55fb``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``89ae522fa8d6bb68``
   * - ``hxe_top/timing/hxe_top_shift_FF_1.25ghz.rpt``
     - new
     - ``cdcfdc03a158fd60``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``98f6a9f2f14c25d2``
   * - ``hxe_top/timing/hxe_top_shift_SS_1.25ghz.rpt``
     - new
     - ``5f9a8d9881a0c7c5``

61 files replaced, 48 new and 10 unchanged against e927f20.

Release 1.5
-----------

Release 1.5 is the 1.4 layout of each level with the power recovery of 1.2
run again, judged in every mode, and the revision field set to 0x04 in
metal (Nagaswaram-HXE interface, section Revision field). Cells took slower
twins of the same footprint and pins: 117 in the tile and 1,676 in the
spine. Ports, pin shapes, outlines, floorplans, the place of every cell,
the clock trees, the scan chains and the spare groups are those of 1.4, and
so is the logic but for the revision field. The margins that 1.4 kept for
the difference between the top alone and the flat engine are gone, because
that difference is gone (`Port timing`_ and ``runs/timing_gap.rst``). The
figures below come from run release-6.

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.4
     - tile 1.5
     - top 1.4
     - top 1.5
   * - ``power_mw`` at 1.188 GHz
     - 6.795
     - 6.792
     - 132.548
     - 132.493
   * - ``power_mw`` at 1.25 GHz
     - 7.146
     - 7.144
     - 139.30
     - 139.25
   * - ``leakage_power_mw``
     - 0.0096
     - 0.0093
     - 2.0777
     - 2.0746
   * - setup and hold slack at 1.188 GHz
     - +39.0 ps, +7.8 ps
     - +39.0 ps, +8.0 ps
     - +43.9 ps, +7.3 ps
     - +28.4 ps, +7.3 ps
   * - setup and hold slack at 1.25 GHz
     - +8.5 ps, +7.8 ps
     - +8.5 ps, +8.0 ps
     - +12.2 ps, +7.3 ps
     - +3.3 ps, +7.3 ps

The chip reads new timing models of both levels, written on sign-off's
extraction (`Views and reports`_). Those of 1.4 came from the 1.0 top and
must not be used with the 1.5 layouts. The port budgets and the SDC files
are unchanged in value; the top's ports file now names the same reference
register whether the engine is read with the tiles as blocks or flat.

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``make handoff-changes``
(``scripts/handoff_changes.py``) from the hand-off manifests of release-5b
and release-6b (``runs/excerpts/release5_manifest.txt``,
``runs/excerpts/release6_manifest.txt``), and gives the first 16 digits of
each file's SHA-256 in release 1.5: 89 files replaced, 6 new and 30
unchanged. The new files are the model reports. The tile's abstract is
that of 1.4. The top's abstract is replaced because 1.4's was written from
the 1.0 top's database (`Views and reports`_); its outline and pins are
those of 1.0.

.. list-table::
   :header-rows: 1

   * - file
     - 1.5
     - SHA-256 in cbfbb0d (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``b73cceb4ac017eb8``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``6feb8b30ac57c27c``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``4b006db0a3261db7``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``63cf467e79ec744b``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``35eb54948717e99c``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``81559bb4f391a27d``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - unchanged
     - ``461fbd7a868703c9``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``e1b31e16412c1376``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``81559bb4f391a27d``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``cdaaa88351cbfdf4``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``81559bb4f391a27d``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``b6d140abad4625e8``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``188ef23cccd261d6``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.png``
     - replaced
     - ``692496ce4493ead4``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.rpt``
     - replaced
     - ``ea221a2b83fb7c9e``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``003cf3ea6b4c17f2``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``e17626465c597ceb``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.png``
     - replaced
     - ``1c29a89fab49277d``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.rpt``
     - replaced
     - ``531790b33a64fa67``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``f9ef30ffa97e6931``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``50b6796adbc50022``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.png``
     - replaced
     - ``94a07656bf2a268f``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.rpt``
     - replaced
     - ``68f3201cfc8565c1``
   * - ``hxe_tile/sdc/hxe_grade.tcl``
     - unchanged
     - ``08da26c8ef9ca1a5``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - unchanged
     - ``152c7705a4401476``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.188ghz.sdc``
     - unchanged
     - ``7a21c22d60aea29c``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.25ghz.sdc``
     - unchanged
     - ``dcac60dba922d732``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - unchanged
     - ``834ad63c5abb83a1``
   * - ``hxe_tile/sdc/hxe_tile_func_1.188ghz.sdc``
     - unchanged
     - ``dcfe5d2297d5d428``
   * - ``hxe_tile/sdc/hxe_tile_func_1.25ghz.sdc``
     - unchanged
     - ``ea289aa124fc157f``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - unchanged
     - ``73142d103c4d3ca3``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.188ghz.sdc``
     - unchanged
     - ``e3eba072bd96e6e8``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.25ghz.sdc``
     - unchanged
     - ``9f506654e9c18e1d``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``e4b7add68b7c09be``
   * - ``hxe_tile/timing/hxe_tile_capture_FF_1.25ghz.rpt``
     - replaced
     - ``6113a90ba51e87e5``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``60ccddb191f09aca``
   * - ``hxe_tile/timing/hxe_tile_capture_SS_1.25ghz.rpt``
     - replaced
     - ``12d24520af29a10c``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``69e6c6ae489041cd``
   * - ``hxe_tile/timing/hxe_tile_func_FF_1.25ghz.rpt``
     - replaced
     - ``49bca64a9386ac7e``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``a34062d4d3a0c94d``
   * - ``hxe_tile/timing/hxe_tile_func_SS_1.25ghz.rpt``
     - replaced
     - ``4f63bf7ca26a023c``
   * - ``hxe_tile/timing/hxe_tile_models_ff.rpt``
     - new
     - ``77264ab1330d1541``
   * - ``hxe_tile/timing/hxe_tile_models_ss.rpt``
     - new
     - ``1a3f62e12f754caf``
   * - ``hxe_tile/timing/hxe_tile_models_tt.rpt``
     - new
     - ``417dbb8bdfe040a1``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``76fd99328a6b3e52``
   * - ``hxe_tile/timing/hxe_tile_shift_FF_1.25ghz.rpt``
     - replaced
     - ``39df92469e45d513``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``dd213121f00ef00c``
   * - ``hxe_tile/timing/hxe_tile_shift_SS_1.25ghz.rpt``
     - replaced
     - ``5112277d76e521f6``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``d7501aba5e6240d1``
   * - ``hxe_top/hxe_top.lef``
     - replaced
     - ``969c6f9c74358b37``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``f3add08d43af2b94``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``a1d39a28668c0682``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``6d68a8ee8bde042d``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``735cdb7b511ec323``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - unchanged
     - ``e6d17129cfde7be5``
   * - ``hxe_top/hxe_top_ss.lib``
     - replaced
     - ``22007e880306be43``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``735cdb7b511ec323``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``dc9345fd6705347a``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``735cdb7b511ec323``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``74b4051869a88295``
   * - ``hxe_top/ir/combined_ir_1.25ghz.rpt``
     - replaced
     - ``6889b74ca1284305``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``ced3209a6189e2bb``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``16c6fa6c3cf50222``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.png``
     - replaced
     - ``f4f50a965692c7a1``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.rpt``
     - replaced
     - ``3c31abdd1c99e671``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``84cc98f6f341831d``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``a34952e9b7640ea8``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.png``
     - replaced
     - ``21b4986f676f7cb9``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.rpt``
     - replaced
     - ``6f9283c5b2dc764d``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``5b51fa07f4f8c2b1``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``e171cdaa82eaae43``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.png``
     - replaced
     - ``b74e5868b5478e0e``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.rpt``
     - replaced
     - ``b9e440bfa1f5ae7e``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``03f9b5cdaa6c54fc``
   * - ``hxe_top/power/power_compare_1.25ghz.rpt``
     - replaced
     - ``bbe7b7b94cb1c144``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``d2f48e3d149ce8e0``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``062bc1a7a16d0334``
   * - ``hxe_top/power/power_report_1.25ghz.json``
     - replaced
     - ``fb7d31d6e99bf5d3``
   * - ``hxe_top/power/power_report_1.25ghz.rpt``
     - replaced
     - ``3db2a929ff4a5fd4``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``6d965659cfc7a4a9``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``8fca891d918dc3c0``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``f1d0f8fcc0c4665b``
   * - ``hxe_top/sdc/hxe_grade.tcl``
     - unchanged
     - ``08da26c8ef9ca1a5``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_capture_1.188ghz.sdc``
     - unchanged
     - ``5b6970dda80f4b2a``
   * - ``hxe_top/sdc/hxe_top_capture_1.25ghz.sdc``
     - unchanged
     - ``1d3f961bf479f3df``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - unchanged
     - ``dc9c0cbc486abe65``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_func_1.188ghz.sdc``
     - unchanged
     - ``4150caf33322e5eb``
   * - ``hxe_top/sdc/hxe_top_func_1.25ghz.sdc``
     - unchanged
     - ``e99799b4e63b419d``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - replaced
     - ``2cdb9ecb4fddd11c``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/sdc/hxe_top_shift_1.188ghz.sdc``
     - unchanged
     - ``4c69902916aa0560``
   * - ``hxe_top/sdc/hxe_top_shift_1.25ghz.sdc``
     - unchanged
     - ``92078669378b245c``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``603796f2cb66d717``
   * - ``hxe_top/timing/hxe_top_capture_FF_1.25ghz.rpt``
     - replaced
     - ``f957e16bff475025``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``6e320b0fb1eb9a5f``
   * - ``hxe_top/timing/hxe_top_capture_SS_1.25ghz.rpt``
     - replaced
     - ``44690eb4a81392bf``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``bb8abe4609b95001``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF_1.25ghz.rpt``
     - replaced
     - ``e32320389d041f9e``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``24c526ec715f630a``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS_1.25ghz.rpt``
     - replaced
     - ``bc27ff4260dd6b86``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``7e0103187f521154``
   * - ``hxe_top/timing/hxe_top_flat_func_FF_1.25ghz.rpt``
     - replaced
     - ``fe71555e35fbf14b``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``62cf37c11d235bae``
   * - ``hxe_top/timing/hxe_top_flat_func_SS_1.25ghz.rpt``
     - replaced
     - ``245afc64ad0c7922``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``77a7c1557a0e5eb6``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF_1.25ghz.rpt``
     - replaced
     - ``ac8c697d91417699``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``bf445b9859c59b57``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS_1.25ghz.rpt``
     - replaced
     - ``1608bcd86d7cb7e8``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``3037f5ed3bbbff98``
   * - ``hxe_top/timing/hxe_top_func_FF_1.25ghz.rpt``
     - replaced
     - ``7a00824c82f8b425``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``e8aa0499bc3da04a``
   * - ``hxe_top/timing/hxe_top_func_SS_1.25ghz.rpt``
     - replaced
     - ``b264adfa0721f04b``
   * - ``hxe_top/timing/hxe_top_models_ff.rpt``
     - new
     - ``0a046fb6686413e8``
   * - ``hxe_top/timing/hxe_top_models_ss.rpt``
     - new
     - ``89faac8c230337ef``
   * - ``hxe_top/timing/hxe_top_models_tt.rpt``
     - new
     - ``2d86b508e3a8a441``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``4e1ac63c95d70dbf``
   * - ``hxe_top/timing/hxe_top_shift_FF_1.25ghz.rpt``
     - replaced
     - ``f10fc20344eb02a3``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``81dea24d5e2b07d9``
   * - ``hxe_top/timing/hxe_top_shift_SS_1.25ghz.rpt``
     - replaced
     - ``8262af1f8be8c43c``

Spare cells and metal-only changes
----------------------------------

From release 1.3 both levels hold spare cells, so that a fix found after
the base layers are made can be made in metal and vias. Each group holds
one scan flop, two inverters, a buffer, two NAND2, a NOR2, an AOI21, an
OAI21, an XOR2 and a 2-to-1 multiplexer (an ``AO22x1`` with its select
inverter), all RVT, with a tie-low cell that holds every input of the
group. Outputs are open. The tile holds 30 groups (390 cells) and the top
104 (1,352 cells), so the engine holds 344. Every logic cell lies within
15.1 um of a spare of each kind in the tile and within 20.7 um at the top,
the reaches that Nagaswaram-HXE specification, section Spare cells,
derives from the wire delay that a fix can afford. The hand-off lists
every spare of a level in ``hxe_tile/hxe_tile_spare_cells.tsv`` and
``hxe_top/hxe_top_spare_cells.tsv`` (name, kind, function, master,
place, orientation and tie net). The spare flops' clocks are tied low, so
they are no sinks of the clock trees and take no place in the scan chains.

The top also holds the revision field of ``ID`` (Nagaswaram-HXE
interface, section Revision field) as eight pairs of tie cells
(``u_regs.u_core.g_rev[N].u_bit.u_hi`` and ``.u_lo``) beside the read
register ``u_regs.u_core.core_rdata``. A multiplexer in front of bits 7:0
of that register takes the field's nets while an ``ID`` read loads it, so
that a metal change of a pair changes what the register reads.

A fix is made by ``flow/common/metal_eco.tcl`` on the routed database of
the release. Its input is a list of changes, as in
``eco/revision/revision_top.changes``:

.. list-table::
   :header-rows: 1

   * - line
     - effect
   * - ``gate NAME KIND PIN=NET ..``
     - the nearest free spare of ``KIND`` to the pins that the gate joins
       takes the gate, its named pins leave the tie net for the given nets
       (a new net where the name is new), and the rest stay tied. For
       ``mux2`` the pins are ``A``, ``B``, ``S`` and ``Y`` (``Y = S ? B :
       A``). With ``at=CELL`` the spare nearest that cell takes the gate.
       For ``sdff`` the pins are ``D``, ``QN`` and ``CLK=leaf:ROOT``, which
       joins the clock pin to the leaf of the tree from ``ROOT`` (a clock
       net, or the ``INSTANCE/PIN`` that drives one) whose nearest register
       lies closest to the spare. Only an output may name a new net
   * - ``connect CELL PIN NET``
     - the pin leaves its net and joins ``NET``
   * - ``disconnect CELL PIN``
     - the pin is left open

The stage stops, naming the gate, when no spare of the kind is free within
the level's reach, or when the kind is not a spare kind (``make
check-metal-eco-wrong`` shows both). It then checks that every touched net
has one driver, routes only the touched nets again, and stops if any cell,
master or place of the base layers has changed. A fix is judged by
sign-off with a ``[frozen]`` table that keeps ``base_layers``, ports,
pins, pin order, outline, clock tree and placement against the start, and
by equivalence with the RTL of the fix, synthesized again. Release 1.3
sets ``REVISION`` to 0x02 this way: bits 0 and 1 move to the other cells
of their pairs, and two nets are routed again.

A metal-only fix cannot add a function that no spare provides (an adder, a
wider gate than the kinds above, a flop with a reset), use more spares of
a kind than lie within reach of the change, or change a cell's threshold
voltage or drive. A spare flop must be connected to a leaf of the clock
tree of its domain and timed with that leaf's insertion delay, and a state
bit added so is not scanned. A fix at an endpoint with less setup slack
than the detour to its spare costs (4.4% of the tile's endpoints, by
Nagaswaram-HXE specification, section Spare cells) must be timed before
its spare is chosen. The
SRAM macros are outside the scope of such a fix.

Known limits
------------

Both levels of release 1.5 (commit cbfbb0d) are signed off by run
release-6, ``make signoff`` in a clean checkout of commit 11cc535, which
differs from cbfbb0d in the hand-off manifest's quoting alone, with
sign-off under the release bars at both grades. It ended with ``SIGNOFF
PASS`` at both levels and both grades, and every check of ``make signoff``
passed. Run release-6b made the hand-off on cbfbb0d. The limits below
refer to that commit. Its RTL is that of
commit 8bcd5a2 with ``eco/coef_reset_rtl.patch``,
``eco/revision/revision_rtl.patch``,
``eco/release14/revision_03_rtl.patch`` and
``eco/release15/revision_04_rtl.patch`` applied.

The outline goals of the limits, 3,900 um2 for the tile and 51,100 um2 for
the top, pass in release-6 at 3,878 um2 and 51,027 um2, the outlines of
release 1.0.

The top's setup slack at 1.25 GHz is 3.3 ps. The recovery took back every
cell that no path needs faster, to a floor of 8 ps in its own timing, so
paths near the worst have little room for a later fix at that grade.

``fakeregfile_128x64`` has a typical view only, which stands in at every
corner and is derated by 10% instead of 5%. Timing through the bank SRAMs
is therefore an estimate at every corner, and so are the top's models. The
view's internal power is removed, and sign-off counts each of the 16 SRAMs
at a budget of 2.5 mW, so the top's power, its static IR drop, the shift
power and the combined drop are estimates as well. The SRAM also has no
layout, so its 16 cells are empty in the top's GDS and must be replaced by
the memory's own layout before tape-out.

The timing model omits exceptions with ``-to`` or ``-through``. In the
functional SDC these are the bounds between ``reg_clk`` and ``core_clk``,
which concern paths between registers inside the block, not port paths.

The top's resets (``core_rst_n`` and ``reg_rst_n``) are bounded in every
mode by ``set_max_delay -ignore_clock_latency`` from the pin, which a setup
arc against the clock cannot carry, so their arcs in the top's models are
not a bound. The mode files of ``sdc/`` carry the bound, and the model
reports list these arcs apart, without judging them.

Some checks pass on evidence short of a proof:

* The mutant checks of both levels meet their bars with survivors: at the
  tile 91 and 102, which rewrite the last written coefficient into its own
  word and are caught only by the tile's extra bench, which does not count
  at a release, and at the top 8, 11, 22, 95, 102, 103 and 109, which no
  stimulus allowed by the specification shows at a port. Each is listed with its reason in
  Nagaswaram-HXE verification, section Known limits of the bench.
* The rtl check proves most compare points and rests on 20,000 random
  cycles for the rest: at the top 1,058 of 40,096 (the write data bits of
  bank 9's SRAM), at the tile 564 of 7,648 (bits of the lanes' horizontal
  products), in release-2 to release-6.
* The top's four crossing entries of scheme ``other`` and two of scheme
  ``static`` are taken on their written reasons, and so are the six-cycle
  paths on the internal scan enable. They are checked only by the bench's
  test-mode sequence and the capture simulation.
