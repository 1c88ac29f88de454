Flow clean-up
=============

The tile and the top share the layout scripts in ``flow/common``, but the
top had kept its own copies of three of them, which had grown apart from
the common ones: ``report_corners.tcl``, ``gds.py`` and
``scan_stitch.tcl``. Each pair is now one script in ``flow/common``, and
the top's copies are removed. Run flow-cleanup-1 rebuilt both levels from
an empty build folder at commit 4a28932 and gave the same final DEF and
the same GDS at both levels as the reference build of the flow as it
stood before the change (commit 6612dfe).

Merged scripts
--------------

``report_corners.tcl`` takes the worst hold slack over every path group,
as the top's copy did. The tile has one group, so its figure is the same
and no setting is needed.

``gds.py`` places hardened blocks from their own GDS and lets named cells
stay empty only when ``block_files`` and ``allow_empty`` are given, which
the top's rule alone does.

``scan_stitch.tcl`` holds the top's stitching, and the tile leaves its
extra settings unset. With no clock named, every scan flop is chained by
location from chain 0, as before. The number of chains by location now
follows the scan ports at both levels, so ``TILE_SCAN_CHAINS`` is gone
(the tile has four ports and four chains). The input buffer is clamped
into the core on every side, which for the tile's south-edge ports gives
the same place as before.

.. list-table::
   :header-rows: 1

   * - setting
     - tile
     - top
     - effect
   * - ``SCAN_FIRST_CHAIN``
     - unset (0)
     - 32
     - chains below it are wired in the RTL
   * - ``SCAN_SPINE_CLOCK``, ``SCAN_REGISTER_CLOCK``
     - unset
     - ``u_test_clock.u_gate_spine.u_icg/GCLK``, ``reg_clk``
     - flops split by clock, the last port pair for the register clock,
       and a clock column in the chain report
   * - ``SCAN_SYNC_FIRST``
     - unset
     - ``*_sync.stage1*``
     - first stages moved beside their second stages, and a column with
       each chain's last flop
   * - ``SCAN_RESET_SYNC``, ``SCAN_TEST_CLOCK``
     - unset
     - ``u_*_reset_sync.*``, ``u_test_clock.*``
     - reasons in the list of cells left off
   * - ``SCAN_WIRE_FROM``
     - ``buffer``
     - unset (port)
     - start and end of the wire estimate in the chain report
   * - ``block_files``, ``allow_empty`` (GDS script)
     - unset
     - ``build/tile/final.gds``, ``fakeregfile_.*``
     - the tile's own GDS is placed, and the SRAM may stay empty

No pair was left unmerged.

Comparison
----------

The GDS writer stamps the time into the library record and every cell
record, so two writes of the tile's reference DEF gave GDS files that
differ in bytes. GDS files are therefore compared by
``scripts/compare_gds.py``, which zeroes those dates before an md5 digest
and also compares both layouts cell by cell with KLayout's ``LayoutDiff``
(names, instances, shapes and layers). A single changed coordinate fails
both.

The run was ``make final-top`` and then ``make views-tile`` in a fresh
clone with an empty build folder and ``THREADS = 8``. They took 165 s and
4 s.

.. list-table::
   :header-rows: 1

   * - file
     - reference (before)
     - flow-cleanup-1 (after)
   * - ``build/tile/final.def``
     - ``850491ccd4c89abbf28e162675f82097``
     - ``850491ccd4c89abbf28e162675f82097``
   * - ``build/top/final.def``
     - ``1f38bb7ea7c99b4402b95309e124a2c2``
     - ``1f38bb7ea7c99b4402b95309e124a2c2``
   * - ``build/tile/final.gds``
     - ``4da2fd31c8350dd3b54ca4c468cc103a``
     - ``756b0fa2e371e0d12b09abdb2418b777``
   * - ``build/top/final.gds``
     - ``34cab0c528d3ffbe7a06a2ee889f5392``
     - ``ce2969089c8f1bd9fdae8837ca375f0e``
   * - tile GDS, dates zeroed
     - ``3999282679b94a4e6465bc5a929be6d0``
     - ``3999282679b94a4e6465bc5a929be6d0``
   * - top GDS, dates zeroed
     - ``6191bb80fac1e973416d8f3839d36ee8``
     - ``6191bb80fac1e973416d8f3839d36ee8``

The cell-by-cell comparison found both GDS files the same (152 cells in
the tile, 213 in the top). The plain md5 of a GDS differs only through
the dates. The reference GDS files were written again during the run, by
a build of the main checkout from the same DEFs. Their plain md5 changed
(tile ``f357574f``, top ``ef3bb80d``), and their dates-zeroed digest did not.

These outputs are also the same as the reference, byte for byte:

* the chain reports ``build/tile/reports/3_scan_chains.rpt`` (md5
  ``862733c2``) and ``build/top/reports/3_scan_chains.rpt`` (``23bfb935``),
* the tile views ``hxe_tile.lef`` (``2346f5db``), ``hxe_tile_ss.lib``
  (``11256fb1``), ``hxe_tile_tt.lib`` (``cc499d3d``) and ``hxe_tile_ff.lib``
  (``d53f53ab``),
* the final netlists, the scan-stage DEFs and every stage report in
  ``build/*/reports`` that the reference also holds.

::

   6_final:
   worst slack max 37.4
   wns max 0.0
   tns max 0.0
   worst slack min ss 29.1
   worst slack min ff 10.4
   instances 104664

Not run
-------

Sign-off, equivalence and the project's checks were not run again,
because their inputs are unchanged. The hand-off manifest still names the
top's former ``flow/top/gds.py`` as the script of ``hxe_top.gds``. That
text lies in the hand-off make include, which this change leaves alone.
