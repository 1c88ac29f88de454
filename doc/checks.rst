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

Running
-------

.. code-block:: sh

   make check-reset-x check-reset-x-broken
   make check-budgets check-budgets-tight
   make checks

``make checks`` runs all four in about two seconds.

Latest results
--------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-reset-x``
     - pass, 6,150 core and 1,035 register cycles with known outputs,
       ``INIT_DONE`` read back at core cycle 480, 360 of 360 beats of ``small``
   * - ``make check-reset-x-broken``
     - testbench fails as required, ``out_valid is unknown`` at 22.3 ns
   * - ``make check-budgets``
     - pass, ``read_window_cycles`` 5, ``barrier_cycles`` 7, over 61,440
       reads and 40 barriers
   * - ``make check-budgets-tight``
     - testbench fails as required at budgets 4 and 6

The budget figures were the same with ``+seed=2``, ``3`` and ``7``.
