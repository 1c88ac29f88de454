Clock gate checks of release 2.0
================================

Run gating-checks-1 ran ``make check-gating-ports``,
``check-gating-ports-wrong``, ``check-gated-clock``,
``check-gated-clock-wrong`` and ``gating-mutants`` on the 2.0 copy of
``eco/release20`` at merge 14f6ee0, against the 1.5 copy of
``eco/release15``. The final netlists of 2.0 did not exist yet, so the
gated-clock check ran on the RTL. The netlist branch of the check was not
run.

Port comparison
---------------

Every case differs from 1.5 at ``reg_rdata`` alone, in the first
``reg_clk`` cycle of the register reset:

::

   reg_rdata differs in 6 core samples, cycles 6 to 11, first xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx / 00000000000000000000000000000000
   reg_rdata differs in 1 reg samples, cycles 1 to 1, first xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx / 00000000000000000000000000000000
   FAIL ports workload: 1.5 and 2.0 differ at reg_rdata in 41439 core_clk and 6978 reg_clk cycles, 125 samples of reg_rdata at an allowed pair, bench PASS
   ports: 12 cases, 12 failed, 329183 core_clk cycles compared

The read data register of 2.0 (``u_regs.u_port``) takes an edge while its
enable ``!reset_n || done`` is still unknown, and loads 0 through
``reset_n ? core_rdata : '0``. The 1.5 register holds X until the
registered reset arrives one edge later. ``both_resets``, which starts
from random pins, shows the same for five register cycles. All other
ports were equal in every cycle. The ``reg_reset`` case fails its
band-start rule at 12,072 ns in this simulator on both releases, so its
ports were compared up to there. The self-test failed all 12 cases on the
delayed halo hold, 11 of them with the 2.0 bench reporting ``beat 116 has
unknown bits``.

Gated clock and mutants
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - gating-checks-1
   * - gated groups (gate instances)
     - 135
   * - most clocked share of held cycles
     - 0.80%, ``u_tile0.u_coef.u_gate_coef`` (332 of 41,428)
   * - tied-high self-test
     - 16 groups of ``u_gate_left_hold`` at 100%, no other group failed
   * - mutants
     - 69, 67 killed, 2 survived
   * - mutants killed by ports, gated clock, group states
     - 44, 9, 14
   * - ``gating-mutants`` time, four at a time
     - 5 min 8 s

The first mutant run, with ports and the gated clock alone, left 16
survivors: late or missing loads whose value was already held or was read
later. Comparing every gated group's state with 2.0 on five cases killed
all but the two that drop ``!ack_q`` or ``!ack_sync`` from the port's
``issue``, which the bench's master cannot tell apart.

Register port test
------------------

Run gating-checks-2 ran ``make ci-gating`` (``check-reg-port``,
``check-reg-port-wrong`` and ``gating-mutants``) on commit 1d884c2 with an
empty ``build/gated`` and fresh 1.5 and 2.0 copies. For the comparison it
also ran ``make gating-mutants`` on commit d67c42d, where the mutants do
not run the register port test yet. Both ran on a shared machine with four
mutants at a time, at load averages of 11 to 17 and 12 to 21.

The test passed on both releases with the same figures:

::

   2.0 sweep 4: core period 20.00000 ns, 2490 transfers so far
   2.0 FIGURE reads 1316
   2.0 FIGURE writes 1174
   2.0 FIGURE irq_checks 155, 32 of them high
   2.0 FIGURE lockstep_reads 87
   2.0 FIGURE reg_cycles 40689

Without ``!ack_q`` the port issued a transfer a second time whenever the
master held ``reg_req`` for two edges past ``reg_ack``, and the self-test
failed on the first such read::

   FAIL register port: read of 00 returns 00000000, expected 48584505 under mask ffffffff (core period 0.84175 ns, release 2, request 0)

Without ``!ack_sync`` the mutant changes nothing at either grade. It was
run by hand on a copy with the mutant, with ``+core_periods`` of 3, 4, 5,
5.5, 6 and 7 ns and seeds 1 to 6. At 3 ns it never issued early. At 4 and
5 ns it issued early in some runs and the design's assertion
``port_req_rise`` failed, but each transfer still completed correctly,
because ``ack_sync`` fell at the same edge. At 5.5 ns the test failed in 4
of 6 seeds, and at 6 and 7 ns in all 6. In the mutant run the sweep at
7.5 ns killed it::

   mutant hxe_regs_port.sv:u_gate_hold:drop4: killed by the register port test, reg_rdata is 00000d90 after the write of 15 (core period 7.50000 ns, release 0, request 0)
   mutants: 69 of the gate enables, 69 killed, 0 survived

.. list-table::
   :header-rows: 1

   * - figure
     - gating-checks-1
     - d67c42d, without the test
     - gating-checks-2
   * - mutants killed
     - 67 of 69
     - 67 of 69
     - 69 of 69
   * - by the register port test
     -
     -
     - 19
   * - by the ports, gated clock, group states
     - 44, 9, 14
     - 43, 10, 14
     - 26, 10, 14
   * - ``gating-mutants`` time
     - 5 min 8 s
     - 8 min 47 s
     - 9 min 36 s
   * - ``make ci-gating`` time
     -
     -
     - 9 min 46 s

The 17 mutants that the test killed beside the two survivors were all
killed by the ports on d67c42d. The counts of gating-checks-1 and of the
run on d67c42d differ by one mutant between the ports and the gated clock.
The verdicts of gating-checks-1 were not kept, so the mutant is not known.

The test takes about 3 s a run. The unchanged 2.0 copy, put through every
check of a mutant by hand, took 76 s, of which the group states took 46 s.
Over 69 mutants four at a time the test adds about 1 min, and the rest of
the difference against gating-checks-1 is the machine's load. From the
5 min 8 s of gating-checks-1 and that minute, ``ci-gating`` should add
about 6 min to ``make ci`` on an idle machine. At the load of this run it
took 9 min 46 s. The rest of ``make ci`` was not run or timed.
