Top closure
===========

Run top-signoff-4 is the first whole sign-off run of the top that passes
(``SIGNOFF PASS hxe_top: 29 passed``). It was made after the spine went
from 14 to 17 scan chains and after three causes found in the earlier
runs were fixed.

The forwarded ``scan_clk`` left its port 146 to 178 ps after the spine
registers' mean clock arrival, because the tree builder balanced its gate
like a register. The clock tree stage now moves that gate's clock onto
the core tree net that brings ``scan_clk`` nearest the mean, which the
log shows as ``port 178.2 ps after the mean`` becoming ``-18.3 ps``. A
shift setup repair at the clock tree stage was tried and dropped, because
it rebuffered functional nets and cost 560 ps of functional slack.

Each bump now feeds four M8 and M9 straps 4.5 um apart on the same
centres, so the bumps did not move. Widening M7 to 0.816 um gave 20 M6
spacing faults beside tile 2 and was taken back. A port buffer pass after
the routing-stage repair restores the buffer that repair had removed from
``in_data[93]``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - top-signoff-4
   * - shift setup, ``scan_in`` to a tile (ps)
     - -27.2
     - +125.6
   * - shift output hold at ``scan_out`` (ps)
     - -58.9 (run 1)
     - +110 (SS), +66 (FF)
   * - worst setup, any mode (ps)
     - -27.2
     - +29.2
   * - worst hold (ps)
     - +10.8
     - +10.1
   * - VDD / VSS drop (limit 2%)
     - 2.34% / under 2%
     - 1.68% / 1.10%
   * - longest chain (flops)
     - 857
     - 706

::

   PASS  slack        63 of 63 items passed
   PASS  crossings    15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS hxe_top: 29 passed

The project's checks on the same layout: flat timing of the top with all
eight tile netlists and their extraction gives +23.3 ps setup (func and
capture, SS), +28.9 ps shift setup and +10.1 ps hold (FF). All 50 chains
shift through the final netlist at their staggered edges with no wrong
bit. Shift power is 75.6 mW against 132.8 mW functional, so the combined
drop is (top + tile) x 1.25 = 2.42% on VDD, an estimate because the SRAMs
count at their 2.5 mW budget.

The rtl check rests on random runs for 1,058 of 40,096 compare points
(the bank 9 SRAM's write data bits). The crossing entries of scheme
``other`` and ``static`` and the six-cycle paths on the scan enable are
taken on their reasons, and are checked only by the bench's test-mode
sequence and the capture simulation.
