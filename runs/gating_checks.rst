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
