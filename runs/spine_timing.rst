Spine re-pipelining
===================

Run top-place-2 placed the top after the spine RTL was changed for the
three causes that top-place-1 showed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - WNS (ps)
     - -343.6
     - -8.2
   * - TNS (ps)
     - -203,942.6
     - -15.5
   * - failing endpoints
     - 659
     - 2
   * - spine cells after synthesis
     - 41,446
     - 37,051
   * - spine flops
     - 12,960
     - 12,079

The output buffer now has a two-entry output stage, so ``out_ready`` only
selects between registered entries, and its depth came down from 24 to
19 entries. The workload run gives 136 cycles a phase at 19 and at 24
entries, 142 at 18 and 157 at 16, so 19 is the least depth at full rate.
Each bank registers its own copy of the slot control and encodes the
write word after a register. Each link's port is gated by a local copy of
the asynchronously asserted reset.

The two endpoints left are the single- and double-error report flags of
banks 8 and 6, about seven XOR levels behind the capture register, which
the clock tree and repair absorbed in the next stage.
