Output buffer depth
===================

Run top-buffer-1 ran ``make output-buffer-depth`` in a fresh clone of
commit f440417. The target writes a copy of ``rtl/hxe_top.sv`` into
``build/output_buffer/`` for each depth, with ``OUT_DEPTH`` set to the
depth in place of ``TILE_LATENCY + 11`` (19 entries), and runs the bench's
workload run (``+test=workload +seed=1``) on the copy in the simulator on
two threads. The workload keeps both links steady, with ``out_ready``
always high. The committed RTL was not changed.

The two depths follow from the credit loop of the output buffer
(Nagaswaram-HXE specification, Output buffer). The loop is 19 cycles long,
so 19 entries are the least at which the link runs at one beat a cycle,
and each entry fewer should cost about six cycles a phase. 18 entries is
the one step down, and 17 the first depth expected to miss the frame
budget of 143 cycles.

.. list-table::
   :header-rows: 1

   * - entries
     - phase (cycles)
     - bench
     - run
   * - 19 (committed)
     - 136
     - pass
     - clean-2
   * - 18
     - 142
     - pass
     - top-buffer-1
   * - 17
     - 148
     - budget failure
     - top-buffer-1

::

   output buffer depth 18: phase_cycles 142.00, within the budget
   output buffer depth 17: phase_cycles 148.00, over the budget
   BENCH FAIL workload at 37110.380 ns: mean phase of 148.00 cycles is over the budget of 143

Each entry fewer cost six cycles a phase, as derived. The bench checks
every output beat of the frame before it judges the phase length, so at
both depths all 30,720 beats of the workload matched the reference, and
the run at 17 entries failed on the budget alone. 18 entries is therefore
the smallest depth that meets the budget, with one cycle to spare.

Only the workload run was made, with one seed. The other eleven bench
runs, which stall the output link and reset the engine, were not run at
the smaller depths, and neither were synthesis, the layout or sign-off.
The saving of one entry (192 flops and their share of the read select) is
counted from the RTL and was not measured.
