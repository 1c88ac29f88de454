Top back end
============

The top was taken from placement through scan stitching, the clock tree,
routing and GDS, and signed off three times (top-route-3 is the last).

The SRAM clock pins were taken off before the tree was built and each
SRAM hangs on its own leaf buffer of the register tree, and the tiles are
balanced against the insertion delay of their views. The tiles sit on a
0.432 um step, without which the router could not reach 1,308 tile pins.
All SRAMs face west at one offset from the M5 tracks, which took the
router from 2,418 violations to none.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - change
     - slack
     - IR drop VDD / VSS (limit 2%)
     - electrical
   * - 1
     - none
     - shift output hold -58.9 ps at ``scan_out[37]``
     - 4.20% / 3.30%
     - 142 ports without buffers
   * - 2
     - port buffers, shift-mode hold repair, paired M8 and M9 straps
     - all 63 items pass (worst +0.4 ps)
     - 3.73% / 2.61%
     - pass
   * - 3
     - M5 straps every 2.7 um, M7 every 5.4 um
     - shift setup -27.2 ps, ``scan_in[4]`` to ``u_tile1/scan_in[0]``
     - 2.34% / pass
     - ``in_data[93]`` without a buffer

LVS, DRC, routing, equivalence and power passed in every run. The
forwarded ``scan_clk`` is balanced like a register, so it arrives about
150 ps after the spine registers, which causes both the shift hold miss
of run 1 and the shift setup miss of run 3. Of the 133 mW, 97 mW is in
the macros (2.5 mW for each SRAM and the tiles' own power), and the worst
drop lies at the west SRAMs.

The spine's 11,986 scan flops made 14 chains of 857 flops, over the
800-flop limit, so the spine now has 17 chains (8bcd5a2). The runs also
showed configuration misses: unused ``reg_wdata`` bits without an
``[[allow]]``, the internal scan enable missing from ``[[inserted]]``, no
output delay on ``scan_clk`` outside shift, and crossing entries that
did not match the design's reset distribution and scan muxes.
