Tile back end
=============

Run tile-route-1 took the tile from its placement through scan stitching,
the clock tree, routing, fill and GDS, and wrote the views that the top
reads.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - placement, ideal clocks
     - +17.6
     - -7.4 / -
     -
     -
     - 2,310
   * - scan stitched
     - +15.6
     - +10.5 / -
     -
     -
     - 2,331
   * - tree built, before repair
     - -7.7
     - -26.0 / -19.1
     -
     -
     - 2,353
   * - after the tree
     - +28.3
     - +29.8 / +10.1
     -
     -
     - 2,402
   * - global route, repaired
     - +11.5
     - +29.9 / +10.2
     - 0
     -
     - 2,406
   * - routed, extracted
     - +14.7
     - +27.9 / +8.2
     - 0
     - 0
     - 2,406
   * - sign-off
     - +23.7
     - +27.9 / +8.3
     -
     - 0
     - 2,382

The 2,495 flops form four inverting chains of 623 and 624 flops. Port
buffers were added, because sign-off requires a buffer at every switching
port. From the scan stage on the flow reads the capture constraints, so
that the scan enable tree and the chains' hold are repaired.

The first sign-off run failed the tile's 0.4% drop on VSS at 0.419%, at a
clock leaf buffer on the row at the coefficient region's edge, where
about 24 leaf buffers were stacked. Halving the strap spacing to 4.32 um
left VDD at 0.404%, so it was taken back. Buffers that drive only cells
of the coefficient region now join that region and move to the middle of
their loads, which leaves at most five clock buffers a row:

::

   PASS  ir           2 of 2 items passed
   ir_drop_pct 0.3136   (VDD 0.26%, VSS 0.31%)

The same run caught 19 of 30 mutants at the tile's level, because the
tile's bench configuration ran the workload alone. With all twelve runs
it catches the bar, with four survivors in the coefficient store's write
decode that no specified input reaches (``doc/verification.rst``).
Gate-level runs failed on design assertions that fired before the first
reset and, later, in test mode, where shifting scrambles a netlist's flops
but not the RTL around it. The bench now holds assertions off in both
cases.

::

   setup_slack_ns 0.023709   hold_slack_ns 0.00833
   clock_skew_ns 0.00706     clock_slew_ps 25.9
   power_mw 6.829            utilisation_pct 66.7
   drc_violations 0          router_violations 0
