Nagaswaram-HXE checks
=====================

Two properties of ``hxe_top`` are not measured by the sign-off testbench.
Every control output must be known once the resets have acted, and the bank
read path and the phase barrier must stay within the pipeline budgets of
the specification (:doc:`specification`, "Pipeline budgets"). Each is
checked by an RTL simulation of its own in ``tests/sim``, in four states,
with the SRAM model ``tb/models/fakeregfile_128x64.sv`` and the clock gate
cell of the ASAP7 platform in ``$FLOW_HOME``. The make rules, which name the
simulator and its options, are in ``tools/checks.mk``. Logs are written to
``build/checks``.

Reset from unknown state
------------------------

``hxe_reset_x_tb`` starts with every flop and memory word unknown. The
static pins (``test_mode``, ``scan_en``) and the idle controls
(``in_valid``, ``reg_req``) are driven from time 0, while data inputs stay
unknown outside a transfer. Both resets are asserted at time 0 for exactly
their minimum length, 24 ``core_clk`` periods (20.2 ns), which also covers 4
``reg_clk`` periods. The register clock lags the core clock by 1.3 ns.

From the release on, the testbench runs the bank fill, reads ``STATUS`` and
``ID``, loads the ``small`` case and streams its frame. It fails at once
when any of the following is seen:

.. list-table::
   :header-rows: 1

   * - output
     - sampled
     - must be
   * - ``in_ready``, ``out_valid``
     - every ``core_clk`` edge
     - 0 while the core reset is asserted, known after it
   * - ``out_data``
     - every ``core_clk`` edge with ``out_valid`` high
     - known, and equal to the case's beat when taken
   * - ``scan_clk``
     - both edges of ``core_clk``
     - 0 after the reset
   * - ``reg_ack``
     - every ``reg_clk`` edge
     - 0 while the register reset is asserted, known after it
   * - ``reg_irq``
     - every ``reg_clk`` edge
     - known after the reset
   * - ``reg_rdata``
     - every ``reg_clk`` edge with ``reg_ack`` high
     - known

The resets cannot be left unknown before they are asserted. A reset pin at
X reads as released in the two-flop synchronizers, and the design then runs
on unknown state, where the tile's ``edge_center_apart`` assertion fails.

``check-reset-x-broken`` shows that the check catches a lost reset. It
deletes the reset of ``out_valid_q`` in a copy of ``rtl/hxe_coll.sv`` in
``build/checks/broken`` and passes only when the testbench then fails on
``out_valid``.

Pipeline budgets
----------------

``hxe_budget_tb`` runs the ``small`` and ``two_pass`` cases in one
simulation. Input beats are withheld in 25% of the cycles, ``out_ready`` is
low in 20% of the cycles, and bursts of 5 to 40 cycles of backpressure start
with a chance of 2% a cycle. Every output beat is compared with the case.
The design's flops are read by hierarchical reference in the middle of each
core cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - starts at
     - ends at
     - budget (cycles)
   * - ``read_window_cycles``
     - ``read_addr_q`` of ``u_bankL`` loads an own address (0 to 119)
     - ``win_q`` of the lane's tile holds that column
     - 5
   * - ``barrier_cycles``
     - the last ``u_ctrl.sync_done`` of the eight tiles rises
     - ``u_ctrl.release_load`` is set in every tile
     - 8

Reads and windows are paired per lane in order. A window must carry the
column of the oldest outstanding read, and its rows ``X[0..3]`` must equal
the bank word that was read. Own beats of a top phase carry no read and are
left out. After each frame the testbench requires ``16 x passes x bands x
(rows + 1) x 120`` measured reads and one barrier for every phase but the
last, which ends the frame without a release. The maximum over the
run is printed as ``FIGURE read_window_cycles N`` and ``FIGURE
barrier_cycles N``, and the run fails when a figure exceeds its budget.
The budgets can be set with ``+read_window_budget=N`` and
``+barrier_budget=N``, and the stall pattern with ``+seed=N``.

In a phase with an exchange the barrier takes 7 cycles rather than the five
edges of the flop chain. The aggregation waits until every bank has written
word 124, which is two cycles after the last done flag, so one spare cycle
remains.

``check-budgets-tight`` reruns the check with each budget one below the
figure just measured and passes only when the testbench fails on it.

Tile latency
------------

``TILE_LATENCY`` in ``hxe_top`` sizes the output buffer and follows the
tile's pipeline by hand (:doc:`specification`, "Depth"). Sign-off's
testbench must not reach inside the design, so ``check-tile-latency`` builds
the top-level testbench with ``tb/hxe_latency_check.sv`` added. In the
``workload`` run the check times every own window with an output in all
eight tiles, from the edge at which the tile takes it to the edge at which
the collector takes its result, and stops with ``TILE-LATENCY FAIL`` unless
that count plus the spine's edge flop and the collector flop equals
``TILE_LATENCY``. ``check-tile-latency-wrong`` sets ``TILE_LATENCY`` one
higher in a copy of ``rtl/hxe_top.sv`` and passes only when the run stops on
the check.

COEF write at a core reset
--------------------------

``hxe_coef_reset_tb`` writes coefficient 0 of pass 0 (address 0x80) with
a new value in each step and asserts the core reset for 30 ns across the
write. Once the handshake has ended it compares the store of tile 0 with
the written value, and coefficient 1 of pass 0, written once at the start,
with its own value. The check fails when any acknowledged write is lost or
the neighbouring word changes.

The sweep has two dimensions. The ``reg_clk`` edge that registers the
request is placed at 8 phases after a core edge C, one within 35 ps of
the middle of each eighth of the core period. The clocks are unrelated and drift by
about 50 ps in a ``reg_clk`` period, so the testbench waits for an edge
with the wanted phase. At each phase the reset falls in the middle of
every eighth of a core cycle from 5 cycles before C to 14 cycles after it,
which gives 152 resets a phase and 1,216 writes in all. Without cell
delays a step can change only where the fall of the reset, its rise 30 ns
later or the request's edge crosses a core edge, and the shortest span
between two such crossings is about 0.30 ns, so steps of 105 ps take
every span. In the RTL the core performs the write in cycle 8 after C (in
cycle 7 when the request's edge lies within about 50 ps of C), and the
store takes it two edges later, so the sweep holds resets that keep the
request waiting, resets in the cycles before, of and after the write, and
resets after the store has taken it.

The check runs on release 1.1, the copy of the RTL and tests with the
patches of ``eco/`` applied (``make eco-src``, ``build/eco/src``). Two
more targets run it on netlists, in four states without cell delays, with
the kit's cell models, the LVT copies of the scan checks and the SRAM
model:

.. list-table::
   :header-rows: 1

   * - target
     - design
     - store read from
   * - ``check-coef-reset``
     - ``build/eco/src/rtl``
     - ``u_tile0.u_coef.store_q``
   * - ``check-coef-reset-tile``
     - ``build/eco/src/rtl`` with every tile replaced by
       ``ECO_TILE_NETLIST`` (default ``build/eco/tile/final.v``)
     - QN of the flops ``u_coef.store_q[0]$_DFFE_PP_`` to
       ``[19]`` of ``u_tile0``
   * - ``check-coef-reset-top``
     - ``ECO_TOP_NETLIST`` (default ``build/eco/top/final.v``) with
       ``ECO_TILE_NETLIST``
     - the same flops

The netlist store is flattened by bit, so bit ``b`` of word ``w`` is flop
``10 w + b``. The testbench reads these names only with
``COEF_RESET_NETLIST`` defined, and a name that the netlist lacks stops
the elaboration, which fails the check. ``make signoff`` runs
``check-coef-reset``. The netlist targets wait for the netlists of the
ECO.

Running
-------

.. code-block:: sh

   make check-reset-x check-reset-x-broken
   make check-budgets check-budgets-tight
   make check-tile-latency check-tile-latency-wrong
   make checks
   make check-coef-reset
   make check-coef-reset-tile check-coef-reset-top
   make check-coef-reset-top ECO_TILE_NETLIST=TILE.v ECO_TOP_NETLIST=TOP.v

``make checks`` runs all six in about six seconds. ``check-coef-reset``
takes about 3 s, ``check-coef-reset-tile`` about 15 s and
``check-coef-reset-top`` about 40 s.

Latest results
--------------

From ``make signoff`` in run release-2, unless a row names another run.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-reset-x``
     - pass, 6,150 core and 1,035 register cycles with known outputs,
       ``INIT_DONE`` read back at core cycle 480, 360 of 360 beats of ``small``
   * - ``make check-reset-x-broken``
     - testbench fails as required, ``out_valid is unknown`` at 23.2 ns
   * - ``make check-budgets``
     - pass, ``read_window_cycles`` 5, ``barrier_cycles`` 7, over 61,440
       reads and 40 barriers
   * - ``make check-budgets-tight``
     - testbench fails as required at budgets 4 and 6
   * - ``make check-tile-latency``
     - pass, ``tile_latency_cycles`` 6 over 237,568 windows (29,696 in
       each tile), so ``TILE_LATENCY`` is 8
   * - ``make check-tile-latency-wrong``
     - testbench fails as required, ``TILE_LATENCY`` must be 8, not 9
   * - ``make check-coef-reset``
     - pass, 0 of 1,216 acknowledged writes lost (run coef-reset-2)
   * - ``make check-coef-reset-tile``, ``check-coef-reset-top`` on the
       1.0 netlists
     - fail as required, 65 of 1,216 lost, the same steps as the 1.0 RTL
       (run coef-reset-2)
   * - ``make check-coef-reset``, ``check-coef-reset-tile``,
       ``check-coef-reset-top`` on release 1.1
     - pass, 0 of 1,216 lost on the patched RTL and on both final
       netlists (run release-2)

The budget figures were the same with ``+seed=2``, ``3`` and ``7``.

Scan shift and capture
----------------------

``hxe_shift_tb`` drives the routed netlists through the scan ports alone,
in four states and without cell delays. The kit models only the RVT cells,
so renamed LVT copies are written to ``build/shift/models`` at run time.
With ``SHIFT_TILE`` defined the testbench wraps ``build/tile/final.v`` and
shifts its four chains on a plain clock. Without it the testbench wraps
``build/top/final.v`` with the tile netlist linked and checks all chains (47 when that result was taken, 50 since the spine has 17).
The top runs with ``test_mode`` and ``scan_en`` at 1, ``core_clk`` at
842 ps and ``reg_clk`` at 5 ns. Both resets are asserted for 24 core cycles
and then held high. Every ``scan_in`` gets its own pseudo-random sequence
(``+seed=N``).

The chain lengths come from the chain reports of the layout
(``reports/3_scan_chains.rpt`` of each level). Chain ``t * 4 + j`` of the top
is chain ``j`` of tile ``t`` and takes the tile's length. Each scan flop
passes its state on from QN and the stitching adds only buffers, so a chain
of odd length inverts. A chain that is longer or shorter than its report,
or that holds an inverter, fails.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - shifts on
   * - 0 to 31 (tile ``t``)
     - gate of pair ``t mod 4``
     - the core edge ``t mod 4`` cycles after the rising edge of ``scan_clk``
   * - 32 to 48 (spine)
     - spine gate
     - the rising edge of ``scan_clk``
   * - 49 (register port)
     - ``reg_clk``
     - every rising edge of ``reg_clk``

A round of the top is the six core cycles from one rising edge of
``scan_clk`` to the next. Every ``scan_out`` is sampled a quarter core
period after every core edge. Before the chain's phase edge it must still
hold the bit of the previous round, and after it the bit of this round.
New ``scan_in`` bits are applied a quarter period before the next round.
``scan_clk`` must be high in the first sample of each round and low in the
other five. Each chain must also change at its own phase edge at least
once (``phase_edges`` in the log), which shows that a pair shifts one core
cycle after the pair before it and not on any other edge.

With ``+capture`` the testbench shifts 12 rounds and lowers ``scan_en`` a
quarter period after a rising edge of ``scan_clk``. The outputs of the six
clock gates are read by hierarchical reference to their ICG instances. The
round under way still ends with its shift pulses, so capture is counted
from the first round edge at which ``scan_clk`` stays low. From there the
spine gate and the four pair gates must each pass exactly two pulses, on
two consecutive core cycles and on the same cycles, and no earlier than 6
core cycles after that edge. The ``scan_clk`` gate must stay closed. When
``scan_en`` rises again, ``scan_clk`` must pulse within 48 core cycles.

``check-shift-tile-flip`` inverts one expected bit of tile chain 1 and
passes only when the testbench fails on it. ``check-capture-three`` asks
for three capture pulses and passes only when every gate fails.

Shift power
-----------

``check-shift-top`` writes a VCD of the last 100 rounds (505.2 ns), after
the longest chain has filled with random bits. It holds the nets of the top
and of each tile instance. ``scripts/shift_power.py activity`` turns each
net's toggles and time at 1 into a density and a duty cycle, and
``scripts/shift_power.tcl`` sets them on every pin of the net. The power is
reported at TT on the sign-off layout (``layout/final.def``) with its TT
parasitics, with ``constraints/hxe_top_shift.sdc`` for the top and
``constraints/hxe_tile_shift.sdc`` for each of the eight tiles, and with the
clocks propagated.

The top's generated shift clocks (``shift_clk_spine``, ``shift_clk_p0`` to
``shift_clk_p3`` and ``scan_clk``) are deleted before the activity is set.
Where such a clock sits on a clock gate's output, the timer derives the
gated tree's activity from the gate's clock and enable, and ignores the
simulated one. With the enable high one core cycle in six, that is 1.5
times the shift rate. The core clock still reaches the trees through the
gates, and the simulated activity then holds on every pin of the gated
trees (``runs/shift_power_method.rst``). The power report and the IR solves
below delete the same clocks.

The check fails when less than 95% of the pins of a level are annotated,
or when the timer replaces the simulated density of any annotated pin by
more than 1%. Clock pins take their clock's rate, which lies within 0.03%
of the simulated one for the core clock and the tile's clock.
``shift-power-wrong`` runs the top again with the generated clocks kept and
passes only when the report then fails on the gated trees.

At the 1.25 GHz grade, ``check-shift-top-1.25ghz`` runs the top's
simulation again with ``+core_period=0.8``, so that the nets of the core
clock toggle at 208.3 MHz per shift round while ``reg_clk`` keeps its
5 ns. ``shift-power-1.25ghz`` reports that activity with the grade's values
in the constraints (``build/shift/1.25ghz``) against the grade's sign-off
runs and SRAM budget, and ``shift-power-1.25ghz-wrong`` must fail as
``shift-power-wrong`` does. Scaling the 198 MHz activity instead would
carry the ``reg_clk`` domain to a rate that its clock does not have, and the
check would count its pins as replaced.

The SRAM Liberty carries no power. As in sign-off, each of the 16 SRAMs is
counted with ``power.macro_mw`` of ``signoff/hxe_top.limits.toml`` (2.5 mW),
although the banks are clocked at one sixth of the rate in shift. Every
figure that includes the SRAMs is therefore an estimate. The functional
figures are the ``power_mw`` of the two sign-off reports. Where sign-off
counts each tile instance in the top's figure, that share is taken out
before the top is compared.

Combined IR drop
----------------

A tile cell sees the drop of both grids, so the drops of the two levels
add. Sign-off solves each level's drop at the functional workload, the
tile with ideal supplies at its pins and the top from its bumps.
``scripts/ir_solve.tcl`` solves shift and capture on the same layouts,
extraction and sources, with the per-net activity of ``check-shift-top``.
Shift takes that activity as simulated (198 MHz, random fill). A static
solve averages over one shift round of six core cycles, and the worst round
of capture holds both capture pulses of every flop, so capture takes the
same activity at twice the rate, and the tile's clock with it. Both modes
delete the top's generated shift clocks as the shift power does, so the
gated trees take the simulated activity, and the core clock keeps its
rate. Each tile counts at the power of the busiest tile of the simulation,
and each SRAM at the 2.5 mW of ``power.macro_mw``, although its enables are
held off in shift.

For each rail, the worse of the three modes is taken at each level, and the
check fails when 1.25 times their sum exceeds 3% of the supply:

``combined = 1.25 x (worst tile drop + worst top drop)``

``check-combined-ir-tight`` sets the limit 0.01% below the measured figure
and must fail. ``check-combined-ir-1.25ghz`` and
``check-combined-ir-1.25ghz-tight`` do the same at the 1.25 GHz grade, with
sign-off's function solve of that grade, the shift simulation at 208.3 MHz,
the SRAMs at 2.63 mW and the constraints at the grade's values, into
``ir/combined_ir_1.25ghz.rpt``. The solver reads a little more drop than sign-off on the same
powers (``make ir-calibration``), and every figure of the top is an
estimate because of the SRAM power. The reports, maps and worst instances
are handed off (:doc:`integration`, section Views and reports).

Running the scan checks
-----------------------

The make rules, which name the simulator and the layout tool, are in
``tools/shift.mk``. Logs and activity files are written to
``build/shift``.

.. code-block:: sh

   make check-shift-tile check-shift-tile-flip
   make check-shift-top check-capture check-capture-three
   make shift-power shift-power-wrong check-combined-ir check-combined-ir-tight
   make check-shift-top-1.25ghz shift-power-1.25ghz shift-power-1.25ghz-wrong
   make check-combined-ir-1.25ghz check-combined-ir-1.25ghz-tight

``shift-power`` runs the simulation of ``check-shift-top`` first when its
VCD is missing or older than the netlists, and needs the finished sign-off
runs of both levels. The tile and top simulations take about 1 s
and 1 minute, the power of both levels about 20 s and the four IR solves
about 20 s.

Latest scan results
-------------------

The simulations are from ``make signoff`` in run release-2.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-shift-tile``
     - pass, 4 chains of 623 and 624 flops, 49 or 50 bits compared each
   * - ``make check-shift-tile-flip``
     - testbench fails as required, 1 error on chain 1
   * - ``make check-shift-top``
     - pass, 50 chains over 854 rounds: tile chains of 623 and 624 flops
       with 1,383 to 1,392 bits compared each, spine chains of 705 and 706
       flops with 900 or 894, register chain (72 flops) 49
   * - ``make check-capture``
     - pass, one closing shift pulse at pairs 1 to 3, then 2 capture
       pulses at every gate from core cycle 6, shifting resumed after 10
       core cycles
   * - ``make check-capture-three``
     - testbench fails as required at all five gates

Shift power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The figures below are of release 1.2, from run shiftpower-1: ``make
shift-power``, ``shift-power-wrong``, ``check-combined-ir`` and
``check-combined-ir-tight`` on the layouts, sign-off runs and shift VCD of
the release-3 build (commit df28db3). They depend on the layouts, so each
release run restates them.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make shift-power``
     - pass, 201,724 of the top's 204,901 pins and all 66,311 of each
       tile's annotated, no density replaced
   * - ``make shift-power-wrong``
     - report fails as required, 12,859 pins of the top at a density of
       the timer's own
   * - ``make check-combined-ir``
     - pass on both rails
   * - ``make check-combined-ir-tight``
     - fails as required on ``VDD`` at a limit of 2.44%

.. list-table::
   :header-rows: 1

   * - level
     - shift (mW)
     - functional (mW)
   * - tile, worst of 8 (``u_tile0``)
     - 2.51
     - 6.76
   * - top without the tiles (estimate)
     - 52.94
     - 78.11
   * - chip (estimate)
     - 72.89
     - 132.20

The top's shift figure holds 12.94 mW of its own cells and SRAM views and
the 40 mW of the SRAM budget.

.. list-table::
   :header-rows: 1

   * - rail
     - mode
     - tile drop (%)
     - top drop (%)
   * - VDD
     - func
     - 0.28
     - 1.68
   * - VDD
     - shift
     - 0.07
     - 1.02
   * - VDD
     - capture
     - 0.14
     - 1.17
   * - VSS
     - func
     - 0.31
     - 1.10
   * - VSS
     - shift
     - 0.07
     - 0.88
   * - VSS
     - capture
     - 0.15
     - 0.97

Function is the worse mode at both levels, so the combined drop is
1.25 x (0.28 + 1.68) = 2.450% on ``VDD`` and 1.25 x (0.31 + 1.10) = 1.763%
on ``VSS``, both under the 3% limit. The function rows are sign-off's own
solves of release 1.2. The figures are estimates because of the SRAM power.

ECO start and equivalence
-------------------------

Release 1.1 is an ECO on the 1.0 layouts, so ``make signoff`` must start
from exactly those. ``make check-start-tile`` and ``make check-start-top``
compare the final DEFs that the flow rebuilds from ``rtl/`` with the MD5s
of release 1.0 in ``eco/start.md5``, and the ECO stages do not run when
either differs. ``make eq-eco-tile`` proves the ECO tile's final netlist
equal to the patched RTL with ``scan_en`` held at 0. Given the 1.0 tile's
netlist against the same RTL, the equivalence checker answers not
equivalent, as it must. Sign-off's own ``equiv`` and ``rtl`` checks
compare the same netlist with the new synthesis and the patched RTL.

Power-recovery start, twins and equivalence
-------------------------------------------

Release 1.2 is a power-recovery ECO on the 1.1 layouts. ``make
check-start-eco-tile`` and ``make check-start-eco-top`` compare the final
DEFs that the 1.1 ECO rebuilds with the MD5s of release-2 in
``eco/release2.md5``, and the recovery stages do not run when either
differs. Before a stage swaps any cell, ``scripts/vt_pairs.py`` pairs each
LVT master of the level's start netlist with its RVT twin and fails unless
both LEF macros have the same class, size, site and symmetry, the same
pins with the same direction, use and shapes, and the same obstructions on
the routing layers. Only the implant layers may differ. ``make
check-vt-pairs-wrong`` adds the pair ``BUFx2`` (LVT) and ``BUFx3`` (RVT)
and passes only when the script then fails on that pair's pin shapes and
writes no pair file. ``make eq-recovery-tile`` proves the recovered tile's
final netlist equal to the patched RTL of 1.1 with ``scan_en`` held at 0.

Speed ECO start, ladder and name lookup
---------------------------------------

Release 1.4 closes the 1.3 layouts at 1.25 GHz. ``make
check-start-spare-tile`` and ``make check-start-metal-top`` compare the 1.3
DEFs that the flow rebuilds with the MD5s of release-4 in
``eco/release4.md5``, and the speed stages do not run when either differs.
With ``--slvt-lef``, ``scripts/vt_pairs.py`` checks the whole ladder of
every master of the start netlist, RVT to LVT and LVT to SLVT, by the same
LEF comparison as for 1.2, and the stage swaps a cell only to a twin in
that table. The speed stage stops when a slew, capacitance or fanout limit
has more violations than at its start, when hold at SS or FF ends under
its floor, or when an endpoint is left under the setup floor. The 1.2
recovery, run again with the grade's floors, looks a path's cells up in the
database's names (``POWER_NAME_LOOKUP`` 1); the 1.2 stage keeps the lookup
off, so that its DEFs still match ``eco/release3.md5``, which
``check-start-recovery-tile`` and ``-top`` check on every build. The flat
timing of both grades (``make check-flat-timing`` and ``make
check-flat-timing-1.25ghz``) and sign-off at both grades judge the result.

Power report
------------

``make power-report`` writes the power of 1.3 and 1.4 at both grades by
level, mode and library corner (``doc/integration.rst``, Power). It fails on
a missing activity file or corner library, on an activity file that reaches
fewer than 95% of the pins, on any line of a session's results that it does
not know, on sessions whose fastest func clock is not the grade's core
period, and on a comparison of two reports of different grades. ``make
power-report-missing`` gives it each of these inputs and passes only when
every one fails with its message.

Speed grades of the hand-off
----------------------------

``make check-grade-timing`` reads the clocks that every hand-off timing
report lists and fails unless each matches a clock of its grade's limits
and modes (``signoff/NAME.limits.toml`` and ``NAME.modes.toml``, or the
``grade125`` files) at its period, and every clock of those files is in the
report. ``make check-grade-timing-wrong`` checks the top's 1.188 GHz reports
against the 1.25 GHz limits and passes only when the func reports fail on
``core_clk``. ``make handoff-changes`` writes the table of files that the
hand-off replaces, adds or keeps against the manifest of release-4
(``runs/excerpts/release4_manifest.txt``), and ``make
handoff-changes-wrong`` drops the top's LEF from a copy of the manifest and
passes only when the table then stops on it.

Revision field of release 1.3
-----------------------------

Release 1.3 sets ``ID.REVISION`` to 0x02 (:doc:`interface`, Revision
field). Its RTL and tests are the patches in ``eco/revision/``, applied in
order by ``make rev-src`` to a copy of the 1.1 sources in
``build/rev/src``, which also writes both design descriptions to
``build/rev/designs`` with ``scripts/rev_design.py``. The copy adds
``rtl/hxe_rev_bit.sv``, the testbench ``tests/sim/hxe_revision_tb.sv`` and
models of the two tie cells for RTL simulation
(``tests/sim/models/hxe_tie_cells.sv``). The netlist runs take the kit's
cell models in their place.

Bit ``N`` of the field is the net ``u_regs.u_core.revision[N]``, driven by
``u_regs.u_core.g_rev[N].u_bit.u_hi`` (tie-high) for a 1 and by
``.u_lo`` (tie-low) for a 0. The metal change of the layout refers to these
names, so the field's wire carries the ``keep`` attribute and both cells of
each pair carry it on their instances.

.. list-table::
   :header-rows: 1

   * - target
     - checks
   * - ``synth-rev-top``
     - synthesis of the patched top into ``build/rev/top/1_synth.v`` and
       ``synth.v``, with the settings of the 1.0 top and the 1.0 tile's
       view
   * - ``check-rev-synth``
     - ``scripts/check_revision.py``: the 16 tie cells are in the netlist
       under their names, and each revision net is driven by the cell that
       ``REVISION`` of the RTL selects, is read, and is joined to no other
       net. The other cell's output is open
   * - ``check-rev-synth-wrong``
     - passes only when the script fails on the 1.0 top's netlist
       (``build/top/synth.v``, 16 cells missing) and on the 1.3 netlist held
       against revision 0x01 (bits 0 and 1 on the wrong cell)
   * - ``check-revision``
     - ``hxe_revision_tb`` on the RTL of the copy. It reads ``ID`` after both
       resets, after a core reset alone and after a register reset alone,
       and compares bits 31:8 with 0x485845 and bits 7:0 with 0x02
       (``+revision=HH`` or the define ``EXPECTED_REVISION`` give another
       value)
   * - ``check-revision-wrong``
     - passes only when the RTL run, told to expect 0x01, fails on all
       three reads
   * - ``check-revision-top``
     - the same testbench on ``REV_TOP_NETLIST`` (default
       ``build/metal/top/final.v``) with ``REV_TILE_NETLIST`` (default
       ``build/spare/tile/final.v``). It fails while either is missing
   * - ``check-revision-top-wrong``
     - passes only when the testbench fails on all three reads of the 1.2
       netlists (``build/recovery/top/final.v`` and ``tile/final.v``) with
       revision 0x01 and an intact engine identifier

``check-revision-top`` waits for the layouts of release 1.3, which add the
tie pairs to the routed 1.2 top and set the field by metal.

Spare-cell and metal-only stages
--------------------------------

``make signoff`` checks each start of release 1.3 against the DEFs of
release 1.2 (``eco/release3.md5``, from run release-3) before the
spare-cell stages run, as it does for 1.1 and 1.2. The top's spare-cell
layout is judged against 1.2 by two runs of sign-off of their own:
``signoff run signoff/spare/hxe_top.toml --only frozen`` keeps placement,
clock tree, pins and outline, and ``--only equiv`` proves the layout's
netlist equal to 1.2's final netlist while the revision pairs read 0x01.
Both must pass before the top's 1.3 run starts. The metal-only stage
checks its own result: it stops when a touched net has other than one
driver, or when any cell, master, place or orientation of its start has
changed.

``make check-metal-eco-wrong`` runs the metal-only stage on the top's
spare-cell layout with two bad change lists in ``tests/metal/``: a gate of
a kind that no spare provides (``maj3``), and ten XOR2 gates at one place,
more than the groups within reach hold. It passes only when each run stops
with its message naming the gate, before writing a database. On the
layout of release 1.3 the second list stops at its seventh gate, whose
nearest free XOR2 lies 21.6 um away.

``make check-rehearsal`` rehearses a metal-only fix that no release
carries. An RTL patch with one fix of each kind of the spare-cell plan at
each level is applied to a copy of the release's sources
(``REHEARSAL_SRC_BASE``, by default ``RELEASE_SRC``) in
``build/rehearsal/src``. The patched RTL is synthesized again at both levels
as the reference of equivalence, the top with the start tile's slow view as
the tile's cell. The metal-only stage then maps the tile's and the top's
change lists onto copies of the starts (``REHEARSAL_TILE_START`` and
``REHEARSAL_TOP_START``, by default ``RELEASE_TILE`` and ``RELEASE_TOP``),
and the top reads the rehearsal tile's views. Sign-off runs ``--only
frozen``, ``equiv`` and ``timing`` with ``signoff/rehearsal/hxe_<level>.toml``
and ``timing`` with ``hxe_<level>.grade125.toml``, each into its own folder
under ``build/signoff/rehearsal``. Each run's ``report.json`` is a target of
its own on the files that the run reads, so a run is made again only when
one of them is newer, and ``make -j 4`` runs the four of a level side by
side. A run that fails keeps its report, and ``scripts/signoff_verdicts.py``
then reads each run's ``report.json``. The target fails when a run left no
report, did not end in ``PASS`` or ``PARTIAL``, or holds a check that did
not pass.

The patch and the change lists name nets and cells of one release's
netlists, so each release has its own, and ``REHEARSAL_RELEASE`` chooses
the set. The 2.0 patch holds the fixes of 1.5 made again on the 2.0
sources. Its two multiplexers feed registers behind functional clock gates
(``prev_low_q`` and ``core_rdata``) and change only the value that each
loads while its gate is enabled, so the gates' enables are unchanged.

.. list-table::
   :header-rows: 1

   * - ``REHEARSAL_RELEASE``
     - files in ``tests/cases/``
     - starts
     - sources and designs
     - tile RTL beyond the tile's own
   * - ``2.0``, the default
     - ``rehearsal20_rtl.patch``, ``rehearsal20_tile.changes``,
       ``rehearsal20_top.changes``
     - ``RELEASE_TILE``, ``RELEASE_TOP``
     - ``build/rel20``
     - ``hxe_clock_gate.sv``
   * - ``1.5``
     - ``rehearsal_rtl.patch``, ``rehearsal_tile.changes``,
       ``rehearsal_top.changes``
     - ``build/recover15/tile``, ``build/metal15/top``
     - ``build/rel15``
     - none

A list can resolve on another release's netlist and still be wrong,
because a net may keep its name and change its function. ``_02491_`` is
the QN of ``res_last_q`` in the 1.5 tile and that of ``own_last_q`` in the
2.0 tile, so only ``equiv`` tells such a list from a right one.

``make check-rehearsal-wrong`` passes only when the tile's list with the
decode's NOR2 (``centre_load``) mapped to a NAND2 fails ``equiv`` on
``u_ctrl.tap_valid_q``, and when a state bit clocked from ``rst_n`` and an
input named to a net that the layout lacks each stop the stage before it
writes a database. ``make rehearsal-start-timing`` times the starts on the
same terms, and ``make rehearsal-paths`` (``scripts/rehearsal_paths.py``)
then prints the worst slack at the endpoints of the touched paths and the
clock arrival at the spare flops' leaves, before and after.

Spare-cell reach
----------------

Release 1.3 places spare-cell groups in the fill of the 1.2 layouts
(:doc:`specification`, Spare cells). ``scripts/spare_reach.py`` reads a
level's DEF, the cell LEFs and ``flow/common/spare_kinds.tsv``. A logic
cell is every placed standard cell that is not fill, decap, a tap, a tie
cell or a spare, and a spare is a cell named ``spare_g<NNN>_<kind>_<k>``.
For each kind of the table but ``tie`` and ``mux2_select``, the script
finds the Manhattan distance from the centre of every logic cell to the
centre of the nearest spare of that kind, and prints the count of spares,
the largest distance with its cell, the 95th percentile and the verdict.
The last line is ``SPARE-REACH PASS`` or ``SPARE-REACH FAIL``.

The check fails when any kind of the table has no spare, when any distance
exceeds the level's reach, when a spare's kind is not in the table or its
cell is not the table's, on a DEF or LEF that cannot be read, and on a
``COMPONENTS`` line that it cannot parse or a count that differs from the
section's header.

.. list-table::
   :header-rows: 1

   * - target
     - layout
     - reach
   * - ``check-spare-reach-tile``
     - ``SPARE_TILE_DEF``, by default ``build/spare/tile/final.def``
     - ``TILE_SPARE_REACH``
   * - ``check-spare-reach-top``
     - ``SPARE_TOP_DEF``, by default ``build/spare/top/final.def``
     - ``TOP_SPARE_REACH``
   * - ``check-spare-reach-wrong``
     - ``SPARE_WRONG_DEF``, by default ``build/recovery/tile/final.def``
     - ``TILE_SPARE_REACH``

The 1.2 tile holds no spare, so ``check-spare-reach-wrong`` passes only
when the check fails there with ``FAIL spare reach: kind sdff has no spare
cells``. ``make spare-report-tile`` and ``spare-report-top`` write the
hand-off table ``build/spare/{tile,top}/spare_cells.tsv`` (name, kind,
function, master, placement origin in um, orientation and the net on the
spare's inputs, or on the tie cell's output) and fail on a layout without
spares, on a count of a kind that differs from the table's count per
group, and on a spare that is not on its group's tie net.

Release 1.4 adds spare groups to the top's 1.3 layout
(:doc:`specification`, Spare cells, Release 1.4). ``make
check-spare14-reach-top`` runs the reach check on
``build/spare14/top/final.def`` at ``TOP_SPARE14_REACH``, and
``check-spare14-reach-wrong`` passes only when the check fails at that
reach on the stage's start, whose own spares leave logic beyond it.
``scripts/spare_kept.py`` compares the start's DEF with the stage's: every
cell of the start keeps its master, origin and orientation, only fill may
go, and every pin of a start's spare stays on its net or open.
``check-spare14-kept`` runs it on the two DEFs, and
``check-spare14-kept-wrong`` passes only when it fails on them taken the
other way round, where the new groups are cells of the start that are
gone. The stage itself stops before writing a database when a cell of its
start has moved or a spare pin has left its net, and the start's DEF must
be listed in ``eco/release4.md5``. ``make spare14-report-top`` writes the
hand-off table of the stage's layout as ``spare-report-top`` does.

Release inputs
--------------

``scripts/release_inputs.py`` lists the repository files that a sign-off
target reads and compares their blobs between two commits, such as the
commit where the release last passed and the current one. The files are
those named by the commands of ``make -n -B`` in a worktree of each
commit, the make files and what they include, what the sign-off
configurations name (their includes, ``[files]``, the SDC of each mode and
the design description with its sources), the files that Tcl and SDC files
source, the local modules of the Python scripts, and ``runs/signoff.csv``
for a run under ``--release``. It also counts the command lines that
differ between the two dry runs. A file that a tool opens without its name
appearing in any of these is not seen, and ``--also`` adds it by hand. A
named file that a commit lacks, or a dry run that fails, stops the
comparison with ``release_inputs FAIL``.

``make release-inputs`` compares releases 1.0 to 1.3 (``make
signoff-1.0`` to ``signoff-1.3``) with 3248680 and release 1.4 (``make
signoff-1.4``, which was ``make signoff-tile signoff-top`` there) with
b4cac4a. ``make
check-release-inputs-wrong`` must find ``constraints/hxe_top_ports.tcl``
changed between 3248680 and 1cf23ea, which the 1.0 top reads, and must
fail on a file that the repository does not hold.

Final netlist checks
--------------------

Sign-off times the top against the tile's Liberty view and does not
measure the scan stagger, the chain lengths, the SLVT share or the hold
buffer share. Three scripts check these on the final netlists. The make
rules are in ``mk/checks.mk``, and ``make signoff`` runs them together with
their own tests on bad inputs. Logs are written to ``build/final_checks``.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` links the top's final netlist with the tile's
final netlist, which is the one module ``hxe_tile`` under the eight
instances ``u_tile0`` to ``u_tile7``. The top's SPEF is read first, and then
the tile's SPEF once for each instance with ``read_spef -path``, so every
copy of the tile has its own extraction and the top's extraction joins
them at the tile pins. The netlists and SPEF files are those of the
release's sign-off runs (``hxe_top`` and ``hxe_tile`` under
``build/signoff/rel15``, folders ``layout`` and ``parasitics``). At
1.25 GHz (``check-flat-1.25ghz-MODE-CORNER``) the same sessions read the
grade's own runs (``hxe_top_1.25ghz``, ``hxe_tile_1.25ghz``) with the
grade's constraint variables set. The SRAM is timed by its typical
view at both corners, with the 10% derate that the constraints give it.

Each mode is timed with the top's own constraints, which also set the 5%
derates, with clocks propagated. The port delays count from the mean clock
arrival over the spine's own registers, as in sign-off's top run, because
the ports file leaves the tiles' registers out when a session holds them.
The session sources ``TIMER_SETTINGS`` (``tools/timer.tcl``), so that the
layout tool's timer reads the inputs of a gate one at a time, as sign-off's
does. One session times one mode at one corner:

.. list-table::
   :header-rows: 1

   * - corner
     - libraries
     - checks
   * - SS
     - ``asap7sc7p5t_*_{RVT,LVT}_SS``
     - setup and hold
   * - FF
     - ``asap7sc7p5t_*_{RVT,LVT}_FF``
     - hold

The script uses OpenSTA commands only and takes its inputs from the
environment:

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``DESIGN``, ``MODE``, ``CORNER``
     - top module and the names printed with the results
   * - ``LIB_FILES``, ``NETLIST``, ``SPEF``, ``SDC_FILE``
     - the corner's Liberty files, the top's netlist, SPEF and constraints
   * - ``BLOCK_NETLIST``, ``BLOCK_SPEF``, ``BLOCK_INSTANCES``
     - the tile's netlist and SPEF and the instances that take them; left
       empty, a single level is timed
   * - ``CHECKS``
     - ``setup hold`` (default) or ``hold``
   * - ``SLACK_LIMIT``
     - least slack that passes, in the library's time unit (default 0)
   * - ``REPORT_FILE``
     - optional report of the worst paths of each check
   * - ``THREADS``
     - timer threads (default 2)

It prints the worst slack and the total negative slack of each check as a
``PASS`` or ``FAIL`` line and exits with 1 when a slack is below the limit.
It also fails on a missing input, on a netlist that does not link, on a
check with no timed path and on any driver with loads that has no
parasitics. Outputs that drive nothing, such as the unused carry of an
adder, have no extraction and are left out of that count. A session of the
whole engine (187,000 cells) takes about 12 s and 1.1 GB in the layout
tool, and about 2.5 minutes and 3 GB in ``sta``.

Top alone against the flat engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-timing-gap`` (``mk/gap.mk``) times every endpoint of the top
twice on sign-off's extraction of the release: with the tile's views
(``signoff_views/`` of the release tile), as sign-off's top run does, and
flat, as above. ``scripts/timing_gap.tcl`` writes the slack and start point
of the worst path at every endpoint, the worst path through every input pin
of every tile instance in the flat session, and the late and early clock
arrival at every register clock pin. It runs in func, capture and shift,
setup and hold at SS and hold at FF, at both grades. ``scripts/timing_gap.py``
tables the difference by unit (each spine unit, the spine's top level, the
tiles' interface through their pins, the ports) with the largest clock
arrival difference at the spine's leaves, and lists the largest differences
with both start points. It fails when a register endpoint differs by more
than 5 ps and is not listed in ``tests/timing_gap_listed.tsv`` (which
lists none), on an unreadable line, and when half of the top's endpoints
are missing from the flat session. ``make check-timing-gap-wrong`` moves the
flat slack of one sequencer endpoint by 20 ps and must fail on exactly that
endpoint.

Timing models
~~~~~~~~~~~~~

``make check-models`` (``mk/models.mk``, ``scripts/model_timing.tcl``,
``scripts/model_ports.py``) compares each Liberty model of the hand-off with
its level's own timing at the ports, the tile's with the tile alone and the
top's with the flat engine, at SS, TT and FF. Both sessions hold the same
clocks, no uncertainty, the mode's derates, port delays of 0 against the
port's clock, a 40 ps input transition and each output's load at the
nearest index of its tables. The model runs in a wrapper netlist that holds
it as one cell. The check fails when an input's setup or hold or an
output's clock-to-output differs by more than 5 ps, when an arc is timed on
one side only, and on a missing file or an unparsed line. The top's reset
inputs are listed apart (Nagaswaram-HXE integration, section Views and
reports). ``make check-models-wrong`` moves one arc of a copy of the tile's
slow model by 20 ps and must fail on that arc alone, and
``check-models-listed`` must fail without the reset list and with a listed
name that is not a port.

SLVT and hold buffer shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/vt_hold_share.py`` reads the final netlists of the flow
(``build/tile/final.v`` and ``build/top/final.v``) and the SS Liberty files
of the RVT, LVT and SLVT cells. Every instance of a standard cell counts as
one cell with its Liberty area. The final netlists hold no fill, decap or
tap cells. The SRAMs and the tile instances are left out of the top's
count. A cell's threshold voltage is taken from the name of the library
that holds it, and a cell found in no library fails the check.

Hold repair names every buffer that it inserts ``hold<N>`` (for example
``hold1757``, a ``BUFx4_ASAP7_75t_R``) at the top of the level. A hold
buffer counts whatever cell a later repair sized it to, and one that a
later repair removed no longer counts. Clock tree buffers (``clkbuf_*``),
setup repair buffers (``rebuffer<N>``), slew and length buffers and port
buffers (``input<N>``, ``output<N>``) are not hold buffers. The script adds
up the hold buffers inserted according to the clock tree and routing logs
of each level and prints the sum beside the count from the netlist. The
setup repair that runs between the clock tree stage's hold repairs rebuilds
cones of logic, and the cones that it rebuilds keep such buffers, so the
netlist can hold a few more than the logs report (one more in the 2.0
spine, ``runs/layout20.rst``, layout20-4); the share counts them all. The
check fails when a cell named ``hold<N>`` is not one of the kit's buffers
(``BUF*`` or ``HB*``), since the name would then mark no hold buffer;
``tests/cases/final_share_named.v`` is such a case, and
``check-final-cases`` requires the failure. The 2.0 top's stages may use
the kit's hold buffers ``HB1xp67`` to ``HB4xp67``.

Each figure is checked at three levels: the tile, the top's spine and the
engine, which counts the spine and eight copies of the tile.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - SLVT cells in all cells
     - at most 32%
   * - hold buffer area in cell area
     - below 8%

Scan stagger and chains
~~~~~~~~~~~~~~~~~~~~~~~

At most two tiles may shift on any core edge. ``scripts/check_stagger.py``
traces the ``clk`` pin of every ``hxe_tile`` instance in the top's final
netlist back through buffers and inverters to the clock gate that drives
it, which must be one of ``u_test_clock.u_gate_pair0.u_icg`` to
``u_gate_pair3.u_icg``. The count of the divide-by-six counter at which each
gate passes a pulse is read from ``rtl/hxe_test_clock.sv``: the enable of
pair ``k`` is set at count ``k``, the spine's at count 0, and the counter
wraps after ``LAST_COUNT``. The script then counts the tiles that shift at
each of the six counts. A clock net driven by any other cell fails the
check.

Every scan chain must hold at most 800 flops. The lengths are read from the
chain reports of the flow. ``build/tile/reports/3_scan_chains.rpt`` gives
the four chains of the tile, which are chains 0 to 31 in the eight tiles,
and ``build/top/reports/3_scan_chains.rpt`` gives the spine's chains 32 to
48 and the register chain 49. A report without its chain table, or with a
line that cannot be read, fails the check.

Tests on bad inputs
~~~~~~~~~~~~~~~~~~~

``tests/cases/make_final_cases.py`` writes a good and a bad version of a
small top netlist, a chain report and a netlist for the shares.
``check-final-cases`` requires each good input to pass and each bad input
to fail on exactly the faults that the generator plants:

.. list-table::
   :header-rows: 1

   * - input
     - fault
     - check fails with
   * - ``final_stagger_bad.v``
     - ``u_tile1`` clocked by pair 0
     - 3 tiles at count 0
   * - ``final_chains_bad.rpt``
     - chain 1 holds 801 flops
     - chain 1 over 800
   * - ``final_share_bad.v``
     - 33 of 100 cells on SLVT, 5 hold buffers among 100 cells
     - SLVT share 33.00%, hold buffer share 8.06%

The good netlist for the shares sits at the limits, with 32 SLVT cells and
4 hold buffers (6.49% of the area). ``check-flat-timing-tight`` times
``func`` at SS again with ``SLACK_LIMIT`` 1 ps above the setup slack just
measured and passes only when the script then fails, and
``check-flat-timing-missing`` passes only when a session given an absent
netlist fails.

Running the final netlist checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make check-flat-timing        # six sessions, or check-flat-shift-SS alone
   make check-vt-hold check-stagger
   make final-checks-selftest
   make signoff

The flat timing needs the outputs of both sign-off runs, and the other
checks need the final netlists, logs and chain reports of the flow. None
of these is rebuilt by the checks. ``make signoff`` takes about one and a
half minutes.

Final netlist results
~~~~~~~~~~~~~~~~~~~~~

The results below were measured on the sign-off outputs of the routed tile
and top and on the flow's final netlists and chain reports of the same
layouts.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - flat timing, ``func`` and ``capture`` at SS
     - setup WNS 1.43 ps, hold WNS 29.96 ps
     - pass
   * - flat timing, ``shift`` at SS
     - setup WNS -29.25 ps (TNS -38.23 ps), hold WNS 29.96 ps
     - fail
   * - flat timing, every mode at FF
     - hold WNS 10.42 ps
     - pass
   * - SLVT share
     - 0.00% in the tile, the spine and the engine (186,681 cells)
     - pass
   * - hold buffer share
     - tile 1.31% (340 buffers), spine 5.04% (5,489), engine 2.50%
     - pass
   * - stagger
     - two tiles at each of counts 0 to 3, none at counts 4 and 5
     - pass
   * - chains
     - tile chains at most 624 flops, spine chains 32 to 45 at 856 and
       857 flops, register chain 72 flops
     - fail
   * - ``make final-checks-selftest``
     - every bad case fails as required, the limit of 2.4 ps fails at
       1.43 ps, and the absent netlist fails
     - pass

The shift failure is in the paths from the scan inputs of pair 1's tiles.
The worst one starts at ``scan_in[4]`` on ``scan_clk``, passes four spine
buffers, the scan input buffer of ``u_tile1`` and two of the tile's hold
buffers, and ends one core cycle later at the first flop of the chain on
``shift_clk_p1``. The same session in ``sta`` gives -29.25 ps as well. On the
tile alone the two timers differ by up to 0.4 ps.

The spine's 11,986 scan flops are stitched into 14 chains, which leaves
856 or 857 flops in each, over the limit of 800. At least 15 spine chains
are needed.

Targets that stand open
-----------------------

``signoff/pending`` lists a project check whose target three attempts
missed, with its best figure and what limits it. ``make signoff`` runs the
other checks first (``signoff-scripts``), then ``make signoff-pending``,
which runs each listed check on its own and prints its ``FAIL`` lines under
the list's name (``PENDING check-final-floorplan (signoff/pending): ...``).
It stops make signoff when a listed check passes, since the list is then
wrong, and when a listed check ends without a ``FAIL`` line of its own,
since it then did not reach its verdict. ``make signoff-pending-wrong``
shows both stops, with a check that passes and one that does not exist.
In release 2.0 the list holds ``check-final-floorplan`` (the tile's
utilization).

Clock gates of release 2.0
--------------------------

Release 2.0 places functional clock gates (``hxe_clock_gate``) on register
groups that hold their value. Three checks hold the gates to the function
of release 1.5 and to the loads of their groups. They read the 1.5 copy
(``build/rel15/src``) and the 2.0 copy (``build/rel20/src``, or another
copy through ``GATED_SRC``) and write to ``build/gated``. The rules are in
``mk/gating_checks.mk``.

The table of 1.5's register groups from which the gates were chosen
(``make gating-table``, ``runs/clock_gating.rst``) reads the 1.5 sign-off
runs of both levels at both grades. ``make signoff-1.5`` makes those runs,
so it runs the table and ``make gating-table-wrong`` after them;
``make signoff``, which signs off 1.5's tile at 1.188 GHz only, does not.

Port comparison
~~~~~~~~~~~~~~~

``make check-gating-ports`` runs every case of ``designs/hxe_top.json`` on
both copies, each with its own bench, and binds
``tests/gating/hxe_port_probe.sv`` into ``hxe_top``. The probe samples all
22 ports at every rising edge of ``core_clk`` and of ``reg_clk``, before
the edge (``#1step``), and writes a line wherever a sample differs from the
one before it in its domain. ``scripts/compare_ports.py`` then compares the
two runs in every cycle of both domains, X and Z included, and lists each
port that differs with its count of samples and its first and last cycle.

The revision differs by design, so ``reg_rdata`` may show 0x48584504 in the
1.5 run where the 2.0 run shows 0x48584505. The pair is read from each
copy's ``hxe_regs_core.sv``. Both benches must give the same verdict. The
check fails on a probe that does not sample the ports of ``hxe_top.sv``, on
a dump without its end line and on a run without a bench verdict.

``make check-gating-ports-wrong`` applies ``tests/gating/delay_enable.patch``
to a copy of the 2.0 RTL. The patch delays the enable of the left halo
hold of every bank by a cycle, so the hold takes the beat after the halo
write. The target passes only when every failing case fails on a port
difference or a bench verdict, and at least one on ``out_data`` or on the
2.0 bench.

Gated clock
~~~~~~~~~~~

``make check-gated-clock`` finds every ICG outside ``u_test_clock`` and
the flops that its output reaches, on the release's final netlists
(``GATED_CLOCK_TOP_NETLIST``, ``GATED_CLOCK_TILE_NETLIST``, by default
``$(RELEASE_TOP)/final.v`` and ``$(RELEASE_TILE)/final.v``), where the
clock is followed through buffers and inverters, and runs the workload on
them at gate level. ``make check-gated-clock-rtl`` does the same on the RTL
copy, elaborated and flattened by Yosys (``read_slang``), which needs no
layout. A load that is
no flop fails the check. ``scripts/gated_clock.py`` writes a probe that
counts, for each gate, the rising edges at its output and the cycles in
which none of its flops changes, and the workload (``+test=workload
+seed=1``) runs with it.

An ICG whose enable equals its group's load condition clocks the group in
a held cycle only when a load writes the value already held. The workload
loads no group more than twice in a phase of 136 cycles, which is 1.5% of
its cycles. A group therefore fails when it is clocked in more than 2% of
the cycles in which it holds (``GATED_CLOCK_SHARE``). An enable tied high
clocks every held cycle.

``make check-gated-clock-wrong`` ties high the enable of the first gate of
the 2.0 RTL in file order (``u_gate_left_hold`` of ``hxe_bank``) in a copy
of the RTL, and passes only when the RTL check fails on that gate's 16
groups and on no other. The self-test runs on the RTL, not on a netlist
with the gate's pin tied.

Enable timing and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock-gates`` (``mk/clock_gates.mk``) times every gate's
enable on sign-off's extraction of the release in func, at SS and FF and
at both grades, with the top alone on the tile's views, and takes the late
clock arrival at every register clock pin (``scripts/clock_gates.tcl``).
``scripts/clock_gates.py`` tables the worst enable setup and hold slack
and the insertion delay of the gated registers and of the other registers
by clock, and fails when a functional gate drives no register or when its
enable is untimed or misses. ``make check-clock-gates-wrong`` reads one
gate's enable as untimed and must fail.

Flat timing with the joint reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing-joint`` times the flat engine at both grades again with
the layout tool's joint reading of the inputs of a gate that carry one
signal (``TIMER_LAYOUT_SETTINGS``), which the 2.0 layout stages use and
sign-off leaves out. It is a record, not a check: its limit lies at
-1000 ps, and a run fails only when it cannot read its inputs. The paths
under 0 are listed in the release record with their figures.

Register port test
~~~~~~~~~~~~~~~~~~

``tests/sim/hxe_reg_port_tb.sv`` drives the register port of ``hxe_top``
with the streaming links idle and checks every transfer against a model of
the register map. Its master holds ``reg_req`` for a release delay after it
has seen ``reg_ack`` high, and waits a request delay after it has seen
``reg_ack`` low before it raises the next request. Both are counted in
``reg_clk`` edges. At a delay of 0 the master moves ``reg_req`` 50 ps after
the edge that changed ``reg_ack``, which is the tightest spacing that the
handshake allows, because the port registers every input. Once ``reg_ack``
is high the master drives random values on ``reg_write``, ``reg_addr`` and
``reg_wdata``, as the handshake permits.

A sweep reads every register, runs 16 random transfers for each of the 30
pairs of a release delay (0, 1, 2, 3, 4 or 6) and a request delay (0, 1, 2,
3 or 5), and reads every register again, 498 transfers in all. After each
pair the port stays idle for 16 edges and ``reg_irq`` is compared with the
model. ``reg_clk`` runs at 5 ns with a random phase. The core clock runs one
sweep at each period of ``REG_PORT_PLUSARGS``: 0.84175 and 0.8 ns (the two
grades), then 5, 7.5 and 20 ns. The clocks may come from unrelated sources
(:doc:`integration`, Clocks), and only a core clock slower than ``reg_clk``
keeps the core's acknowledge of a transfer in the synchronizer while the
port could already issue the next one.

.. list-table::
   :header-rows: 1

   * - address
     - writes
     - a read must return
   * - ``ID``
     - none
     - the release's ``ID`` (``+id``)
   * - ``CTRL``
     - random, ``START`` 0
     - the enables written last
   * - ``STATUS``
     - random
     - ``BUSY`` 0, ``INIT_DONE`` 1 once it has read 1, ``LOCKSTEP`` as
       below, the other flags 0
   * - ``GEOMETRY``
     - random
     - the last write under the register's mask
   * - ``ECC_INJECT``
     - random, ``KIND`` 0 or 3
     - the last write under the register's mask
   * - ``LOCKSTEP_TEST``
     - random, ``INJECT`` 1 in a quarter of the writes
     - ``INJECT`` as written last
   * - ``SEC_COUNT``, ``DED_COUNT``, ``PHASE_COUNT``, ``COEF``, unused
     - random
     - 0

``INJECT`` sets ``STATUS.LOCKSTEP`` within a few core cycles, and the flag
stays set while ``INJECT`` is 1, so a write of 1 to the flag clears it only
when ``INJECT`` is 0. ``reg_irq`` must equal ``LOCKSTEP`` and
``IRQ_EN_LOCKSTEP``. The test also fails when ``reg_ack`` or ``reg_irq`` is
unknown, when ``reg_ack`` does not rise within 200 edges of a request or
fall within 200 edges of its release, falls while ``reg_req`` is high or
rises with no request, when ``reg_rdata`` moves while ``reg_ack`` is high,
and when ``reg_rdata`` is not 0 after a write.

``make check-reg-port`` runs the test on the 1.5 and the 2.0 copy, each
with the ``ID`` of its release (:doc:`interface`, Revision field), and
passes only when both print
``REG-PORT PASS`` and the simulator ends without an error.
``make check-reg-port-wrong`` drops ``!ack_q`` from ``issue`` in
``hxe_regs_port.sv`` of a copy of the 2.0 RTL (mutant
``hxe_regs_port.sv:u_gate_hold:drop3``) and passes only when the test fails
on it by one of its own checks.

Enable mutants
~~~~~~~~~~~~~~

``make gating-mutants`` writes, for each gate instance of the 2.0 RTL,
mutants with its enable tied high, tied low, delayed by a cycle of its
clock, and with each term of its expression dropped
(``scripts/gate_mutants.py``). An enable that is one signal is followed to
its ``assign`` or to the single load of its flop. Each mutant is judged
against the unchanged 2.0 RTL, whose runs are made once:

#. the register port test on the mutant's own RTL, which fails on a check
   of its own or on an error of the simulator after its pass;
#. the ports on ``two_pass``, ``reg_timing``, ``lockstep`` and
   ``model_cex``;
#. the gated-clock check on the mutant's own RTL;
#. the state of every gated group, written by the gated-clock probe, on
   ``workload``, ``ecc``, ``core_reset``, ``both_resets`` and
   ``reg_reset``.

A mutant is killed by the first of these that fails on a difference. A
run that fails for any other reason stops the target. The target fails
when any mutant survives. It runs four mutants at a time with one
simulator thread each, and ``make ci`` runs it after ``check-reg-port`` and
``check-reg-port-wrong`` (``ci-gating``).

Results
~~~~~~~

The first four rows are from run gating-checks-1 on the 2.0 RTL of
``eco/release20`` (merge 14f6ee0), before the hold selects of ``reg_rdata``
and the held request were kept, and the rows after them from run
gating-checks-2 (commit 1d884c2, ``make ci-gating``). The final netlists of
2.0 did not exist then, so the gated-clock check ran on the RTL. Run
checks20-1 (``runs/layout20.rst``) ran them again on the RTL with the
selects and on the first 2.0 layouts: ``check-gating-ports`` passed, all
12 cases equal at every port in 329,183 ``core_clk`` cycles;
``check-gated-clock`` passed on the final netlists, 135 groups, at most
0.80% of held cycles clocked; ``check-clock-gates`` passed, worst enable
setup +19.2 ps (top, SS, 1.25 GHz) and hold +93.0 ps.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-gating-ports``
     - fail, 12 of 12 cases differ at ``reg_rdata`` alone, X in 1.5 and 0
       in 2.0 from the first ``reg_clk`` edge of the register reset to the
       second (one register cycle, five in ``both_resets``), all other
       ports equal in 329,183 ``core_clk`` cycles, about 45 s
   * - ``make check-gating-ports-wrong``
     - passes, 12 of 12 cases fail, 11 with the 2.0 bench failing on
       ``beat 116 has unknown bits``
   * - ``make check-gated-clock``
     - pass, 135 groups, at most 0.80% of held cycles clocked
       (``u_coef.u_gate_coef`` of each tile, 332 of 41,428), about 17 s
   * - ``make check-gated-clock-wrong``
     - passes, the 16 groups of ``u_gate_left_hold`` clocked in 100% of
       their held cycles
   * - ``make check-reg-port``
     - pass on 1.5 and 2.0, 2,490 transfers each (1,316 reads, 1,174
       writes) in 40,689 ``reg_clk`` cycles, 155 checks of ``reg_irq``
       (32 high), about 3 s a run
   * - ``make check-reg-port-wrong``
     - passes, the test fails at ``read of 00 returns 00000000, expected
       48584505`` (0.84175 ns, release delay 2, request delay 0)
   * - ``make gating-mutants``
     - pass, 69 mutants of the 15 gates in the RTL text, 69 killed (19 by
       the register port test, 26 by the ports, 10 by the gated clock, 14
       by the group states), 9 min 36 s on a shared machine

In 1.5 the read data register of the port is cleared by the registered
reset and holds its value otherwise, so it stays X until ``reset_n`` is
known. In 2.0 its gate passes the first edge with an unknown enable, and
``reset_n ? core_rdata : '0`` gives 0 because ``core_rdata`` is already 0.
The function after the reset is the same, but the port differs in X.

``u_coef.u_gate_coef`` opens after every phase release, and with one pass
every such load rewrites the held coefficients. It stays within the bound
because releases come once a phase.

Two mutants survived run gating-checks-1. They drop ``!ack_q`` and
``!ack_sync`` from ``issue``, which both raises ``port_req`` and enables
the port's held data (``u_regs.u_port.u_gate_hold``). Without ``!ack_q``
the port issues the same transfer again once ``ack_sync`` has fallen, two
edges after ``reg_ack`` rose, if ``reg_req`` is still high. The bench's
master lowers ``reg_req`` one edge after it sees ``reg_ack``, so the
repeat never happens there. The register port test holds ``reg_req`` for
two or more edges, and the repeated transfer takes the address and data
that its master drives after the acknowledge.

Without ``!ack_sync`` the port can issue while the core's acknowledge of the
previous transfer is still in the synchronizer. At either grade the core
lowers its acknowledge within three core cycles of the request falling,
and ``ack_sync`` falls two ``reg_clk`` edges later, before ``ack_q`` can
fall. At these clocks the term therefore changes nothing for any master,
and the mutant is equivalent there. With the core clock at 6 ns or slower
the acknowledge is still crossing when a master at request delay 0 raises
its next request. The port then takes the old acknowledge for the new
request and returns the read data of the transfer before it. The test kills this mutant in its sweep at 7.5 ns. The
mutant that drops ``req_sync`` from the core's ``access``
(``hxe_regs_core.sv:u_gate_read:drop0``) passes every check of the test,
and the design's own assertion ``held_data_settled`` fails the run.

Checks of release 2.1
---------------------

Release 2.1 adds a testbench case, draws the top's bump grid anew and
writes the tile views that the top's sign-off reads with ``scan_en`` free.
Each of the following has a ``-wrong`` target that must fail on the input
named, and ``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - target
     - passes when
     - wrong input
   * - ``make check-rel21-frame``
     - the case ``test_from_frame`` prints ``BENCH PASS`` on the RTL of the
       2.1 copy and the simulator exits 0, so that no assertion failed
     - the same case on the 2.0 RTL, where ``results_in_lockstep`` fails
   * - ``make check-bump-grid``
     - the bumps of the top's sign-off sources alternate rails at 45 um
       (within 0.5 um) along both axes, no two stand closer than 44.5 um,
       and the grid has no hole
     - the 2.0 sources, whose closest pair stands 30.27 um apart
   * - ``make check-bump-sources``
     - ``signoff/hxe_top.power21.toml`` equals the sources that
       ``scripts/bump_sources.py`` writes from the bump table of the built
       top
     - the 2.0 sources
   * - ``make check-bump-change``
     - the 2.1 top's DEF differs from the 2.0 top's only in M9 wires, the
       M8 to M9 cuts and the supply pins
     - a copy with one M8 strap moved by 10 nm
   * - ``make check-scan-arcs``
     - every corner's tile view that the top's sign-off configuration
       reads has setup and hold arcs on ``scan_en`` against ``clk``
     - the 2.0 configuration, whose views have none
   * - ``make check-scan-views``
     - every arc of those views that neither starts nor ends on a scan pin
       equals that of the functional view of the same corner, which the
       top's layout read
     - a copy of the slow view with one value of ``res_valid`` moved by 1 ps

``test_from_frame`` follows the tester procedure from a running frame: a
frame of 10 rows, one band and one pass of the identity filter streams at
full rate with ``out_ready`` high, ``test_mode`` rises once input beat 400
is taken, both resets are asserted for 30 ns five core cycles later,
``scan_en`` rises twenty core cycles after their release, and every chain
shifts 707 rounds, captures and unloads. In test mode the case fails on an
unknown value of ``in_ready``, ``out_valid``, ``out_data`` while valid,
``reg_ack``, ``reg_irq``, ``scan_clk`` or ``scan_out``, and on a round of
other than six core cycles. It then leaves test mode with both resets and
runs a whole frame, whose beats are compared as in every case. The other
cases hold the assertions off in test mode themselves, and this case alone
keeps them on. Sign-off's bench holds twelve runs, so the case is an
``[[extra_bench]]`` of the 2.1 top, which coverage and mutants run in
Verilator outside a release run.

``scripts/check_bump_grid.py`` groups a rail's source points into bumps by
chains of points at most 16 um apart along x and along y, and takes a
bump's centre as the mean of its points.

In run release-9 every target above passed and each wrong case failed on
its input (``runs/excerpts/release9_signoff.txt``): the case
``test_from_frame`` ran 21,669 core cycles and compared 1,200 output
beats, and on the 2.0 RTL ``results_in_lockstep`` failed
(``hxe_coll.sv:163``).
