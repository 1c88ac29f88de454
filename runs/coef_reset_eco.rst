COEF write at a core reset, release 1.1
=======================================

Release 1.1 takes the reset off ``cfg_valid_q`` in the tile
(``eco/coef_reset_rtl.patch``). The runs below test the correction on the
copy of the RTL and tests that ``make eco-src`` writes to
``build/eco/src``, with the test changes of
``eco/coef_reset_tests.patch``.

Run coef-reset-2 (commit 736cf54) ran the new sweep of ``make
check-coef-reset``. Run coef-reset-1 had moved the reset in 0.1 ns steps
and left the phase of the request against ``core_clk`` to chance. The
sweep now places the ``reg_clk`` edge that registers the request at 8
phases of the core cycle and, at each phase, the reset in the middle of
every eighth of the core cycles from 5 before the core edge C under that
``reg_clk`` edge to 14 after it, 1,216 writes in all. On the 1.0 RTL it
loses every write whose reset falls in cycle 8 after C, or in cycle 7 when
the request's edge lies within about 50 ps of C. A probe of ``core_ack``
in a copy of the testbench showed that in every lost step the
acknowledge rose at the first core edge after the reset began, so the lost
writes are those whose reset falls in the cycle that ends at the edge of
the acknowledge. The same bench on the 1.0 netlists loses the same 65
steps::

   step 97: request phase 0.047 ns, reset 6.005 ns after the request edge (cycle 7 + 3/16), stored 1e1, written 206, neighbour 2a5
   ...
   step 1175: request phase 0.815 ns, reset 6.710 ns after the request edge (cycle 8 + 15/16), stored 0ac, written 1d4, neighbour 2a5
   sweep: 8 request phases, reset from cycle -5 to 14 in steps of 1/8, core period 0.842 ns, 13496 reg_clk edges spent on phases
   FIGURE coef_writes_lost 65 of 1216
   COEF-RESET FAIL: 65 acknowledged writes lost

On the ECO RTL ``make check-coef-reset`` reads ``FIGURE coef_writes_lost 0
of 1216`` and ``COEF-RESET PASS`` in about 3 s, and it now runs in ``make
signoff``. The netlists of the ECO are not built yet, so
``check-coef-reset-tile`` and ``check-coef-reset-top`` ran on copies of
the 1.0 netlists (``ECO_TILE_NETLIST`` and ``ECO_TOP_NETLIST``) and failed
as required, in about 15 s and 40 s. A copy of the 1.0 tile netlist with
the D pin of ``u_coef.cfg_valid_q`` moved by hand from the AND with the
reset to the buffered ``cfg_valid`` passed both. A copy whose store flops
were renamed stopped the elaboration of ``check-coef-reset-tile``.

Run eco-bench-1 (commit 945d855) ran the ``core_reset`` run of the
sign-off testbench, which now writes 16 coefficient words of
``eight_pass`` across a core reset in the middle of core cycle 0 to 15
after C and runs a frame of that case. The 1.0 RTL fails it with seeds 1
to 18 in the simulator and with seeds 1, 2, 5 and 14 in Verilator::

   BENCH FAIL core_reset at 118037.033 ns: output beat 2400 (pass 4 band 0 phase 2 row 0 strip column 2) lane 0: expected 978, got 000

Sign-off's mutants on the ECO tile left 91 (``cfg_valid_q`` inverted) and
102 (``cfg_valid_q`` stuck at 1 in the store's write decode). The top never
moves ``cfg_addr`` and ``cfg_data`` without ``cfg_valid``, so no run
through the top can show them. ``tests/sim/hxe_tile_coef_tb.sv`` drives
the tile at its own ports and joins the ECO tile's configuration as an
extra bench, which catches both (run eco-tile-mutants-2). It also fails on
the 1.0 RTL and tile netlist at the writes across a reset::

   eco-tile-mutants-1  mutants  all: 100 % (at least 85), 30 of 30 caught
                                control: 90 % (at least 70), 18 of 20 caught
   eco-tile-mutants-2  mutants  all: 100 % (at least 85), 30 of 30 caught
                                control: 100 % (at least 70), 20 of 20 caught
                                note: control: 90.0% by the design's own bench alone, which is what binds at a release
   eco-top-mutants-1   mutants  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                                control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The top's new survivor 22 inverts ``cfg_valid_q`` of tile 4, the change of
the tile's mutant 91, and shows at no port of the top. Its other survivors
are those of top-mutants-1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``check-coef-reset``, RTL
     - 7 of 300 lost (coef-reset-1), 65 of 1,216 with the new sweep
     - 0 of 1,216
   * - ``check-coef-reset-tile``, ``-top``
     - 65 of 1,216 lost on the 1.0 netlists
     - not run, no ECO netlists
   * - ``core_reset`` run, seeds 1 to 18
     - fails at output beat 2400
     - passes
   * - ``hxe_tile_coef_tb``
     - fails at the writes across a reset
     - passes
   * - tile mutants, all
     - 30 of 30 (tile-mutants-1)
     - 30 of 30
   * - tile mutants, control
     - 18 of 20, survivors 101 and 109
     - 20 of 20 with the extra bench, 18 of 20 without (91, 102)
   * - top mutants, all
     - 28 of 30 (top-mutants-1)
     - 27 of 30, survivor 22 added
   * - top mutants, control
     - 16 of 20
     - 16 of 20
   * - ``bench_phase_cycles``, ``bench_stream_start_ns``,
       ``bench_stream_end_ns``
     - 136, 1601.9, 34084
     - 136, 1601.9, 34084

Not run: sign-off's coverage, gate simulation and every later check on the
ECO configurations, because the ECO's netlists and layouts are not built;
``check-coef-reset-tile`` and ``check-coef-reset-top`` on those netlists;
the ``core_reset`` run on any netlist other than the 1.0 tile netlist and
its hand-edited copy inside the top RTL. The first start of
eco-top-mutants-1 ended during its proofs without a report and was run
again. The extra bench does not count at a release, and the top's
configuration has none.

Run release-2 (commit aa1c3f8) then built the ECO's netlists and ran what
this record leaves out: ``check-coef-reset-tile`` and
``check-coef-reset-top`` lost 0 of 1,216 writes on the ECO netlists, and
sign-off's coverage, gate simulation of all twelve runs and mutants passed
at both levels with the survivors above (``runs/release.rst``).
