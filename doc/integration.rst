Nagaswaram-HXE integration
==========================

The engine is delivered as one hard macro, ``hxe_top``. It contains the
spine, the 16 bank SRAMs and eight instances of the hardened tile
``hxe_tile``, whose layout is merged into the top's GDS. The chip places
``hxe_top`` only, but the tile's views are handed off as well, because the
top's netlist instantiates ``hxe_tile`` and flat timing of the engine reads
both levels. Ports and registers are given in :doc:`interface`, and the
constraints of both levels in :doc:`constraints`.

This document describes release 2.1, whose ``ID`` reads 0x48584505 as in
2.0. Both levels are signed off at both speed grades, 1.188 GHz and
1.25 GHz, under the release bars in run release-9, which also made the
hand-off that this document lists (``runs/release.rst``). The files and
checksums of the earlier releases are in :doc:`releases`. Every figure
below names the file or the run that it is read from; a section that still
gives a figure of an earlier release says so.

Release 2.1 against 2.0
-----------------------

Release 2.1 keeps the 2.0 layouts but for the top's M9. For a chip that
uses 2.0:

* Changed: the bump map. The ``VDD`` and ``VSS`` bumps now alternate at
  45 um along both axes (`Power grid`_), and the top's M9 straps and its
  cuts onto M8 are drawn anew to match. Every cell, signal wire, signal
  pin and port, and every strap of M8 and below, is that of 2.0
  (sign-off's ``[frozen]`` table and ``make check-bump-change``).
* New: the top's timing models for shift and capture
  (``hxe_top_shift_CORNER.lib``, ``hxe_top_capture_CORNER.lib``), and tile
  models that keep their arcs on ``scan_en``, on which the top's sign-off
  times the tiles in every mode.
* Unchanged: the netlists of both levels, the tile's layout, the outlines,
  the mode SDC files, the clocks, resets, modes and scan protocol, and the
  register behaviour. The RTL differs from 2.0 only in its assertions,
  which are held off while ``test_mode`` is 1, and the testbench has the
  case ``test_from_frame`` (:doc:`checks`).

Release 2.0 against 1.5
-----------------------

Release 2.0 gates the clocks of the registers that hold (Nagaswaram-HXE
specification, section Clock gating), and both levels are laid out anew in
the 1.5 outlines. For a chip that uses 1.5:

* Unchanged: the outline of both levels (tile 73.656 x 52.65 um, top
  313.416 x 162.81 um), every port, pin shape, pin layer and pin order
  (sign-off's ``[frozen]`` table against the 1.5 DEFs keeps ports, pins,
  pin order and outline at both levels and grades), the port budgets and the SDC files of both grades, the clocks, resets,
  modes and scan protocol.
* Changed: every view and report of the hand-off (GDS, LEF, Liberty at
  each corner, netlist, SPEF, timing, IR, power and model reports, the
  shift simulation, the spare cell tables). The manifest of run release-8
  (``runs/excerpts/release8_manifest.txt``) gives each file's checksum.
* ``ID`` reads 0x48584505. Registers behave as in 1.5 at every port on
  every bench case (``make check-gating-ports``), so software is unchanged.
* Power: the top with eight tiles and 16 SRAMs draws 100.88 mW in func
  at 1.188 GHz (1.5: 132.49 mW) and 105.98 mW at 1.25 GHz (1.5:
  139.25 mW), from sign-off's power check in run release-8. The chip's
  supply budget and the combined IR use the new figures (`Speed grades`_).
* The clock insertion delays of the top's models change with its new clock
  tree (`Clocks`_); the chip's tree must be balanced to the 2.0 figures.

Views and reports
-----------------

``make handoff`` collects the views and reports of both levels into
``build/handoff/``, one folder for each design. It runs after
``make signoff`` and reads its results, the sign-off runs of both grades
included (``build/signoff/NAME`` and ``build/signoff/NAME_1.25ghz`` of the
release), and it fails when a file is missing or when an input is older
than the layout that it describes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.odb``
     - the routed and filled database from which the GDS, the netlist and
       the DEF that sign-off judged were written
   * - ``NAME.gds``
     - layout, the tile merged into the top
   * - ``NAME.lef``
     - abstract, with every layer up to the level's top metal (M6 in the
       tile, M9 in the top) blocked over the outline
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing model at each corner
   * - ``hxe_top_shift_CORNER.lib``, ``hxe_top_capture_CORNER.lib`` (top
       only)
     - timing model of the top in shift and in capture at each corner
   * - ``hxe_tile_scan_CORNER.lib`` (tile only)
     - timing model of the tile with arcs on ``scan_en``, which the top's
       sign-off reads in every mode
   * - ``NAME.v``
     - final netlist
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - sign-off's extraction
   * - ``NAME_scan_chains.rpt``
     - chain lengths and order
   * - ``sdc/``
     - the mode files (``func``, ``shift``, ``capture``) and the clock,
       port and grade files (``hxe_grade.tcl``) that they source
   * - ``sdc/NAME_MODE_1.188ghz.sdc``, ``sdc/NAME_MODE_1.25ghz.sdc``
     - the wrapper of each mode at each grade, which needs no environment
       (see `Speed grades`_)
   * - ``timing/NAME_MODE_CORNER.rpt``
     - timing of the level alone in one mode at 1.188 GHz, setup and hold at
       SS and hold at FF: the clocks and their periods, worst and total
       slack of each path group, then the five worst paths of each group.
       The top is timed with the tile's models
   * - ``timing/NAME_MODE_CORNER_1.25ghz.rpt``
     - the same at 1.25 GHz
   * - ``timing/NAME_models_CORNER.rpt``
     - each timing model against the level's own timing at the ports:
       every arc with the model's and the level's figure and their
       difference, and the ports without an arc
   * - ``timing/hxe_top_flat_MODE_CORNER.rpt``,
       ``timing/hxe_top_flat_MODE_CORNER_1.25ghz.rpt`` (top only)
     - the same for the top with the tile's netlist and extraction under
       all eight instances
   * - ``ir/NAME_MODE_ir.rpt``, ``ir/NAME_MODE_ir.png``
     - static drop on ``VDD`` and ``VSS`` in one mode at 1.188 GHz, the 20
       worst instances of each rail, and a map of the worst drop in each
       1.2 um bin (``VDD`` left, ``VSS`` right)
   * - ``ir/NAME_MODE_ir_1.25ghz.rpt``, ``ir/NAME_MODE_ir_1.25ghz.png``
     - the same at 1.25 GHz
   * - ``ir/combined_ir.rpt``, ``ir/combined_ir_1.25ghz.rpt`` (top only)
     - the drops of both levels added, at 1.25 times the worse mode of each
       level, against 3% of the supply, at each grade
   * - ``scan/shift_tile.log``, ``scan/shift_top.log``,
       ``scan/shift_capture.log`` (top only)
     - the shift simulation of every chain of the final netlists, the tile
       alone and the top, and the capture simulation
   * - ``scan/shift_summary.rpt`` (top only)
     - each chain with its level, flops, shift phase, bits compared and
       wrong bits
   * - ``power/power_report.rpt``, ``power/power_report.json`` (top only)
     - power of the tile, the spine, the SRAMs and the engine in every mode
       at 1.188 GHz, leakage at each corner and the Vt mix of the released
       layouts (see `Power`_)
   * - ``power/power_report_1.25ghz.rpt``, ``power/power_report_1.25ghz.json``
       (top only)
     - the same at 1.25 GHz
   * - ``power/power_compare.rpt``, ``power/power_compare_1.25ghz.rpt`` (top
       only)
     - the same figures before and after, against the release before, at
       each grade
   * - ``MANIFEST.txt`` (in ``build/handoff/``)
     - every file with its SHA-256, the commit and the command that made it

A chip times the block with ``hxe_top_CORNER.lib`` in func, with
``hxe_top_shift_CORNER.lib`` in shift and with ``hxe_top_capture_CORNER.lib``
in capture, each written after the mode file of that name in ``sdc/``.

Every report begins with the command, the commit, the layouts (with a
SHA-256 prefix of each DEF) and the sign-off runs that it was made from.

Files of release 2.1
~~~~~~~~~~~~~~~~~~~~

The hand-off of run release-9 holds the files below, each with the first
16 digits of its SHA-256 (the whole digest, the commit and the command that
made each are in ``MANIFEST.txt``, kept as
``runs/excerpts/release9_manifest.txt``). Against the hand-off of 2.0 (run
release-8, ``runs/excerpts/release8_manifest.txt``), 82 files are
replaced, 10 are new and 43 unchanged. The new ones are the tile's views
with ``scan_en`` free, the top's views in shift and capture and the view
SDC of the tile. The tile's netlist, database, abstract and functional
views are unchanged. Its SPEF files differ from those of the 2.0 tile's
sign-off in the same build in the date line alone, and its GDS, merged
again from the same DEF, was not compared with that of release-8. Every file of the top that reads its layout or its
extraction is replaced. The table is written by ``make handoff-changes``
(``scripts/handoff_changes.py``).

.. list-table::
   :header-rows: 1

   * - file
     - 2.1
     - SHA-256 in acab374 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``f8bf04fa9423e40f``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - unchanged
     - ``6f22b68954c93350``
   * - ``hxe_tile/hxe_tile.v``
     - unchanged
     - ``55da16ee8b0b7002``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - unchanged
     - ``dc76e774957cc042``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``bb8d659c18c1cd2b``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``99c19fcc5c6927df``
   * - ``hxe_tile/hxe_tile_scan_ff.lib``
     - new
     - ``917500dd886e139a``
   * - ``hxe_tile/hxe_tile_scan_ss.lib``
     - new
     - ``7b7c3e87cee65806``
   * - ``hxe_tile/hxe_tile_scan_tt.lib``
     - new
     - ``a9f0ad2a61176f7b``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - unchanged
     - ``a240220e4a6a94e7``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - unchanged
     - ``4ab79eefc2685681``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``bb8d659c18c1cd2b``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - unchanged
     - ``e23f8cf6a95ccafc``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``bb8d659c18c1cd2b``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - unchanged
     - ``1d94e2ccf8569ef2``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``dc000accb138d599``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.png``
     - unchanged
     - ``17198b938d207058``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.rpt``
     - replaced
     - ``f440927a0663c9ef``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - unchanged
     - ``ee046376a26ddf47``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``30d2a4c3f454cb1a``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.png``
     - unchanged
     - ``40aad5fbb357be14``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.rpt``
     - replaced
     - ``91afdd1d05943551``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - unchanged
     - ``f222eb8023c68b46``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``c759143ccc78d111``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.png``
     - unchanged
     - ``aef8b210bc8fbcd4``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.rpt``
     - replaced
     - ``9b26a6ceb6bb20a7``
   * - ``hxe_tile/sdc/hxe_grade.tcl``
     - unchanged
     - ``08da26c8ef9ca1a5``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - unchanged
     - ``152c7705a4401476``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.188ghz.sdc``
     - unchanged
     - ``7a21c22d60aea29c``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.25ghz.sdc``
     - unchanged
     - ``dcac60dba922d732``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - unchanged
     - ``834ad63c5abb83a1``
   * - ``hxe_tile/sdc/hxe_tile_func_1.188ghz.sdc``
     - unchanged
     - ``dcfe5d2297d5d428``
   * - ``hxe_tile/sdc/hxe_tile_func_1.25ghz.sdc``
     - unchanged
     - ``ea289aa124fc157f``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - unchanged
     - ``73142d103c4d3ca3``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.188ghz.sdc``
     - unchanged
     - ``e3eba072bd96e6e8``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.25ghz.sdc``
     - unchanged
     - ``9f506654e9c18e1d``
   * - ``hxe_tile/sdc/hxe_tile_views.sdc``
     - new
     - ``4a50b4f08e58fec3``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``68ed7dcb38435b29``
   * - ``hxe_tile/timing/hxe_tile_capture_FF_1.25ghz.rpt``
     - replaced
     - ``11a22f7c024b86c6``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``57abac8c01dde9ef``
   * - ``hxe_tile/timing/hxe_tile_capture_SS_1.25ghz.rpt``
     - replaced
     - ``3e66759518181751``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``1f40301db15076d2``
   * - ``hxe_tile/timing/hxe_tile_func_FF_1.25ghz.rpt``
     - replaced
     - ``0f0dd1c668bc6016``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``de13bf122d726602``
   * - ``hxe_tile/timing/hxe_tile_func_SS_1.25ghz.rpt``
     - replaced
     - ``b1f1f673bcd6d36f``
   * - ``hxe_tile/timing/hxe_tile_models_ff.rpt``
     - replaced
     - ``9e7106ee62dd5fdd``
   * - ``hxe_tile/timing/hxe_tile_models_ss.rpt``
     - replaced
     - ``d724225b05a459ff``
   * - ``hxe_tile/timing/hxe_tile_models_tt.rpt``
     - replaced
     - ``64234db0b31d7869``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``74f8b1994d52860c``
   * - ``hxe_tile/timing/hxe_tile_shift_FF_1.25ghz.rpt``
     - replaced
     - ``6533be7ba71919c3``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``3210dcbb8a1f9ebc``
   * - ``hxe_tile/timing/hxe_tile_shift_SS_1.25ghz.rpt``
     - replaced
     - ``d404c4e206542698``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``e043110aa13e8f4e``
   * - ``hxe_top/hxe_top.lef``
     - replaced
     - ``b96eb1f6777444cf``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``62c21444580da130``
   * - ``hxe_top/hxe_top.v``
     - unchanged
     - ``48e1166cb3f0ec1b``
   * - ``hxe_top/hxe_top_capture_ff.lib``
     - new
     - ``c02c9b013e590beb``
   * - ``hxe_top/hxe_top_capture_ss.lib``
     - new
     - ``58d60b8f99e9a510``
   * - ``hxe_top/hxe_top_capture_tt.lib``
     - new
     - ``d234868e47062f6e``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``19c4d3544c46cd35``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``ad405a5941278c45``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``5f9d7532fc8b003d``
   * - ``hxe_top/hxe_top_shift_ff.lib``
     - new
     - ``4c6e71929e87e994``
   * - ``hxe_top/hxe_top_shift_ss.lib``
     - new
     - ``9f2de0ac3588931f``
   * - ``hxe_top/hxe_top_shift_tt.lib``
     - new
     - ``8069231cc54c40b8``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - unchanged
     - ``b220684d7e14dedb``
   * - ``hxe_top/hxe_top_ss.lib``
     - replaced
     - ``922f02f8b5ff732d``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``ad405a5941278c45``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``75f0001d6281ce03``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``ad405a5941278c45``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``6b27fd9a9ab7158c``
   * - ``hxe_top/ir/combined_ir_1.25ghz.rpt``
     - replaced
     - ``c541c5200769febd``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``aedbffc9724d5423``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``748c1d3a0fbddaf7``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.png``
     - replaced
     - ``d59bf1d981a63b58``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.rpt``
     - replaced
     - ``08be9b5c3580f913``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``ce705be8d11e809f``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``d86bea0da6816a26``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.png``
     - replaced
     - ``e6cff11b0c818934``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.rpt``
     - replaced
     - ``e6b685bda1739363``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``47697bcfaa136421``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``4eeb78971d832ddb``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.png``
     - replaced
     - ``37925678d97c6868``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.rpt``
     - replaced
     - ``c3a55857b9f0febc``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``f83da2e0e78b6314``
   * - ``hxe_top/power/power_compare_1.25ghz.rpt``
     - replaced
     - ``61c50df9add08460``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``a05693cdf78a3040``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``59e2f7c780c7ce07``
   * - ``hxe_top/power/power_report_1.25ghz.json``
     - replaced
     - ``b8354efda970dc77``
   * - ``hxe_top/power/power_report_1.25ghz.rpt``
     - replaced
     - ``b0add89f4aca5b67``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``ae138ec5188e018d``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``8c720df1ca6cf6bd``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``9084387a2347143d``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``33e96166629a0763``
   * - ``hxe_top/sdc/hxe_grade.tcl``
     - unchanged
     - ``08da26c8ef9ca1a5``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_capture_1.188ghz.sdc``
     - unchanged
     - ``5b6970dda80f4b2a``
   * - ``hxe_top/sdc/hxe_top_capture_1.25ghz.sdc``
     - unchanged
     - ``1d3f961bf479f3df``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - unchanged
     - ``dc9c0cbc486abe65``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_func_1.188ghz.sdc``
     - unchanged
     - ``4150caf33322e5eb``
   * - ``hxe_top/sdc/hxe_top_func_1.25ghz.sdc``
     - unchanged
     - ``e99799b4e63b419d``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - unchanged
     - ``2cdb9ecb4fddd11c``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/sdc/hxe_top_shift_1.188ghz.sdc``
     - unchanged
     - ``4c69902916aa0560``
   * - ``hxe_top/sdc/hxe_top_shift_1.25ghz.sdc``
     - unchanged
     - ``92078669378b245c``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``95e270b0f3477ffe``
   * - ``hxe_top/timing/hxe_top_capture_FF_1.25ghz.rpt``
     - replaced
     - ``d0fb4fa166320754``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``554f10cf773e5275``
   * - ``hxe_top/timing/hxe_top_capture_SS_1.25ghz.rpt``
     - replaced
     - ``73fccbfb647bd56d``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``a4557ce7b9206023``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF_1.25ghz.rpt``
     - replaced
     - ``ce64e9c5f7f96537``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``a46161060c6119f7``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS_1.25ghz.rpt``
     - replaced
     - ``08f16d74c560c072``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``2a93552f280ac222``
   * - ``hxe_top/timing/hxe_top_flat_func_FF_1.25ghz.rpt``
     - replaced
     - ``9f04653bae46243f``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``5431634f184c6ceb``
   * - ``hxe_top/timing/hxe_top_flat_func_SS_1.25ghz.rpt``
     - replaced
     - ``4978954be423e3a5``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``b6e4fac340c15f19``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF_1.25ghz.rpt``
     - replaced
     - ``206007a4af0f797d``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``b3d8993dc8052d12``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS_1.25ghz.rpt``
     - replaced
     - ``4ac2bfca52cbe830``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``5f5d73b14cbbb51b``
   * - ``hxe_top/timing/hxe_top_func_FF_1.25ghz.rpt``
     - replaced
     - ``72b80c832b4ce2f5``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``b37bf71ef0e889c6``
   * - ``hxe_top/timing/hxe_top_func_SS_1.25ghz.rpt``
     - replaced
     - ``a7a1ee8f4c0a46c7``
   * - ``hxe_top/timing/hxe_top_models_ff.rpt``
     - replaced
     - ``c1afe38bcb7c9ee3``
   * - ``hxe_top/timing/hxe_top_models_ss.rpt``
     - replaced
     - ``858443f17f0f1099``
   * - ``hxe_top/timing/hxe_top_models_tt.rpt``
     - replaced
     - ``6e3c742478de4f44``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``374964323caa4808``
   * - ``hxe_top/timing/hxe_top_shift_FF_1.25ghz.rpt``
     - replaced
     - ``83552c666f02c597``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``b780c7f5df5d4ae7``
   * - ``hxe_top/timing/hxe_top_shift_SS_1.25ghz.rpt``
     - replaced
     - ``5a03f9e3f9241280``

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal layers
     - power pins
     - source
   * - ``hxe_top``
     - 313.416 x 162.81
     - M1 to M7
     - ``VDD``, ``VSS`` on M9
     - ``build/top/final.def``
   * - ``hxe_tile``
     - 73.656 x 52.65
     - M1 to M6
     - ``VDD``, ``VSS`` on M6
     - ``build/tile/final.def``

The input link enters at the west edge and the output link leaves at the
east edge. The register and test ports sit at the middle of the north and
south edges, next to the sequencer, the registers and the test clock
control. The table lists the ports of each edge in pin order, from west to
east or from south to north, and the bits of a bus rise in the same
direction (``in_data[0]`` is the southernmost data pin).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span (um)
   * - west
     - M4
     - ``in_valid``, ``in_data``, ``in_ready``
     - y = 54.97 to 107.87
   * - east
     - M4
     - ``out_valid``, ``out_data``, ``out_ready``
     - y = 54.97 to 107.87
   * - north
     - M5
     - the nine ``reg_`` ports, ``reg_clk`` and ``reg_rst_n`` included
     - x = 151.93 to 161.53
   * - south
     - M3
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - x = 151.89 to 161.54

Every tile pin is on the tile's south edge on M5. In the top, tiles 0 to 3
are placed mirrored (MX) in the lower row and tiles 4 to 7 unmirrored in the
upper row, so every tile's pins face the spine. The tile's pin groups,
from west to east in the tile's own frame, are:

.. list-table::
   :header-rows: 1

   * - ports
     - x (um)
   * - ``xch_left0``, ``xch_right0``
     - 0.06 to 7.31
   * - ``win_data0``, ``res_data0``
     - 7.55 to 30.78
   * - ``clk``, ``rst_n``, the ``cfg_``, ``seq_`` and ``scan_`` ports,
       ``sync_done``, ``res_valid``, ``xch_valid`` and the ``win_`` control
       ports
     - 31.07 to 42.59
   * - ``win_data1``, ``res_data1``
     - 42.88 to 66.16
   * - ``xch_left1``, ``xch_right1``
     - 66.35 to 73.60

Power grid
----------

The top is fed from bumps on M9 and has no power ring. M8 and M9 carry
nothing but the two supplies. The bumps (16 um pads) stand on a 45 um
grid, ``VDD`` and ``VSS`` alternating along both axes like a checkerboard,
so each rail has one bump for every 4,050 um2 and every bump's four
nearest neighbours are of the other rail.

M8 straps run east to west as bundles of four, 2 um wide and 4.5 um
apart, one bundle of each rail every 45 um, with the ``VDD`` bundles
halfway between the ``VSS`` bundles. The rows of bumps lie over the
``VSS`` bundles. M9 straps run north to south. Under each column of bumps,
M9 is cut into one pad of four straps for each bump, in that bump's rail.
A ``VSS`` pad reaches 9 um north and south of its bump and lands on the
``VSS`` bundle below it. A ``VDD`` pad reaches 31.5 um north and south
and lands on the ``VDD`` bundles half a pitch away on either side, where
they lie inside the core. Halfway between the columns, bundles of
full-length M9 straps carry ``VDD`` and ``VSS`` on alternate straps, from
the west. Cuts join each M9 strap to the M8 straps of its own rail that it
crosses. In the table, ``m`` counts columns and ``n`` rows from the
south-west corner.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps
     - M9 pad strap centres, x (um)
     - M8 strap centres, y (um)
   * - ``VSS``
     - (13.46 + 45 ``m``, 16.86 + 45 ``n``), ``m + n`` even
     - 14
     - 6.71 to 20.21, + 45 ``m``
     - 10.11 to 23.61, + 45 ``n``
   * - ``VDD``
     - (13.46 + 45 ``m``, 16.86 + 45 ``n``), ``m + n`` odd
     - 14
     - 6.71 to 20.21, + 45 ``m``
     - 32.61 to 46.11, + 45 ``n``

The full-length M9 straps stand at 29.21, 33.71, 38.21 and 42.71 um,
+ 45 ``m`` (``VDD``, ``VSS``, ``VDD``, ``VSS``), and the easternmost bundle
keeps three straps, because a fourth would lie past the core. The strap
positions come from ``build/bumps21/top/final.def``, which
``flow/top/bumps.tcl`` draws on the 2.0 top. The bump centres are those of
the power sources of sign-off in ``signoff/hxe_top.power21.toml``, which
``make bump-sources`` writes from the stage's bump table and
``make check-bump-grid`` holds to the checkerboard. The chip's bump map
must place its ``VDD`` and ``VSS`` bumps at these centres, or the static
drop of the sign-off run no longer applies.

Below M8, M7 straps at a 5.4 um pitch join the spine's grid and drop onto
the tiles. The tile's own grid ends in horizontal M6 straps of 0.288 um at a
5.4 um pitch, which are its ``VDD`` and ``VSS`` pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``core_clk``
     - input pin
     - 841.75 ps (1.188 GHz)
     - asynchronous to ``reg_clk``
   * - ``reg_clk``
     - input pin
     - 5 ns (200 MHz)
     - asynchronous to ``core_clk``
   * - ``shift_clk_spine``, ``shift_clk_p0`` to ``shift_clk_p3``
     - clock gates in ``u_test_clock``, from ``core_clk``
     - 5050.5 ps (six core periods)
     - shift mode only, see `Scan`_
   * - ``scan_clk``
     - output pin, a copy of ``shift_clk_spine``
     - 5050.5 ps
     - shift mode only, low otherwise

The register port crosses between ``core_clk`` and ``reg_clk`` through
two-flop synchronizers inside the block, so the chip may drive the two
clocks from unrelated sources. In functional mode every
clock gate passes ``core_clk`` unchanged. The shift clocks exist only in
test mode, where each gate passes one ``core_clk`` pulse in six.

The clock insertion delay inside the block is given in each Liberty view
(``max_clock_tree_path`` and ``min_clock_tree_path``). The chip's clock
tree should be balanced to these figures. They are read at a 20 ps
transition on the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
     - source
   * - ``core_clk`` of ``hxe_top``
     - 443.44 / 521.83 (1.5: 343.86 / 409.89)
     - 315.97 / 372.32 (1.5: 244.72 / 294.63)
     - 239.46 / 286.81 (1.5: 186.67 / 227.57)
     - ``hxe_top/hxe_top_*.lib``
   * - ``reg_clk`` of ``hxe_top``
     - 196.56 / 208.32 (1.5: 82.14 / 88.17)
     - 141.79 / 149.60 (1.5: 61.56 / 65.83)
     - 108.76 / 114.45 (1.5: 48.62 / 52.02)
     - ``hxe_top/hxe_top_*.lib``
   * - ``clk`` of ``hxe_tile``
     - 201.82 / 235.25 (1.5: 148.28 / 164.65)
     - 142.95 / 169.80 (1.5: 105.56 / 118.59)
     - 108.48 / 131.21 (1.5: 80.84 / 92.04)
     - ``hxe_tile/hxe_tile_*.lib``

The figures are the rise arcs of the hand-off views of run release-8. The
2.0 trees are new and are built through the functional clock gates, and
their insertion delays at SS are longer than those of 1.5 by 100 to 112 ps
on ``core_clk``, 114 to 120 ps on ``reg_clk`` and 54 to 71 ps on the tile's
``clk``. The chip's tree must be balanced to the 2.0 figures.

Resets
------

Both resets are active low and are asserted asynchronously. Each is
released through a two-flop synchronizer in its own domain, so its release
needs no timing relation to either clock. Both must be asserted from
power-up until both clocks run. A reset must last at least as long as
below, or a register transfer that it interrupts may be left half done.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 24 ``core_clk`` and 4 ``reg_clk`` periods (20.2 ns)
     - clears the engine and restarts the 128-cycle bank fill after the
       release, and coefficients are kept. ``in_ready`` and ``out_valid``
       fall in the cycle in which the reset is asserted
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 24 ``core_clk`` periods (20.2 ns)
     - clears the register port. ``reg_ack`` falls at once, and the engine
       keeps running

``in_ready`` stays low after the core reset until the bank fill has ended
(``STATUS.INIT_DONE``). The effect of each reset on a transfer under way is
given in :doc:`interface`. In test mode the synchronizers are bypassed and
the reset pins act directly (see `Scan`_).

Port timing
-----------

The port budgets below are what the chip must meet outside the block. Each
is an external delay, counted from the mean arrival of the port's clock at
the spine's own registers, with a minimum of 0. These are the registers of
the top outside the tiles, which sign-off's top run times with the tiles as
blocks. A chip that times the engine flat counts from the same arrival,
because the ports file leaves the tiles' registers out of the mean when it
finds them (``spine_reference`` in ``constraints/hxe_top_ports.tcl``). The
reference is the spine register nearest that mean at the corner, for
instance a ``u_coll.store`` flop for ``core_clk`` at SS and FF in release-6.
With the same reference the top alone and the flat engine agree within
1.0 ps at every port (``runs/timing_gap.rst``). The remainder of the period is
taken inside the block and is met by sign-off. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with 10 fF of load. Every clock
carries 25 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share of the period
     - external delay (ps)
   * - ``in_valid``, ``in_data``, ``in_ready``
     - ``core_clk``
     - 45%
     - 378.79
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 40%
     - 336.70
   * - the seven ``reg_`` data and handshake ports
     - ``reg_clk``
     - 50%
     - 2500
   * - ``scan_in``, ``scan_out`` 0 to 48
     - ``scan_clk`` (shift), ``core_clk`` (func, capture)
     - 40% of ``core_clk``
     - 336.70
   * - ``scan_in``, ``scan_out`` 49
     - ``reg_clk``
     - 50%
     - 2500
   * - ``core_rst_n``
     - none, asynchronous
     - bound from the pin, no hold check
     - 841.75
   * - ``reg_rst_n``
     - none, asynchronous
     - bound from the pin, no hold check
     - 5000

The budgets are set in ``constraints/hxe_top_ports.tcl`` and the reset
bounds in the mode files of ``constraints/``. A chip path gets the whole
external delay when the chip clocks its flop at the same time as the
block's registers, which is the arrival at the block's clock pin plus the
insertion delay above. Each picosecond by which the chip's flop is clocked
later is taken from the external delay.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks that run
   * - func
     - 0
     - 0
     - ``core_clk``, ``reg_clk``
   * - shift
     - 1
     - 1
     - ``core_clk`` (divider and control), the shift clocks, ``reg_clk``
   * - capture
     - 1
     - 0
     - ``core_clk`` through every gate, ``reg_clk``

Outside test the chip must hold ``test_mode`` and ``scan_en`` at 0.
``scan_clk`` then stays low, ``scan_in`` may be tied to 0 and ``scan_out``
may be left open. The top's abstract blocks M1 to M9 over the whole
outline, so no chip wiring may cross the block.

Scan
----

The block holds 50 scan chains (``build/top/reports/3_scan_chains.rpt``).
Every chain stays in one clock domain, and
every scan flop passes its state on from QN, so a chain of odd length
inverts. The chain order, flop by flop from ``scan_in``, is in each level's
chain report, which is handed off with the views.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
     - shifts on
     - source
   * - ``4 t + j`` (chain ``j`` of tile ``t``, 0 to 31)
     - 623 (``j`` = 0), 624 (``j`` = 1 to 3)
     - gate of pair ``t mod 4``
     - the core edge ``t mod 4`` cycles after the rising edge of
       ``scan_clk``
     - ``build/tile/reports/3_scan_chains.rpt``
   * - 32 to 48 (spine)
     - 705 (32 to 47), 706 (48)
     - spine gate
     - the rising edge of ``scan_clk``
     - ``build/top/reports/3_scan_chains.rpt``
   * - 49 (register port)
     - 72
     - ``reg_clk``
     - every rising edge of ``reg_clk``
     - ``build/top/reports/3_scan_chains.rpt``

Tile pair ``k`` is tiles ``k`` and ``k + 4``. The pairs shift one core cycle
apart, so that at most two tiles and the spine shift on any core edge. A
round is the six core cycles from one rising edge of ``scan_clk`` to the
next, and every chain except the register chain moves one bit per round.
The longest chain therefore sets the load length at 706 rounds.

The tester must proceed as follows:

#. Set ``test_mode`` to 1 and keep it there for the whole test. Assert both
   resets for their minimum lengths (see `Resets`_) with ``core_clk`` and
   ``reg_clk`` running, then release them and hold them high. In test mode
   every gate is stopped from the second ``core_clk`` edge of the core
   reset on.
#. Raise ``scan_en``. The control raises the internal scan enable, waits 6
   core cycles and starts shifting. Each round is marked by a rising edge
   on ``scan_clk``.
#. Drive ``scan_in`` 0 to 48 from 0 to 336.70 ps after each rising edge of
   ``scan_clk`` at the pin, and strobe ``scan_out`` 0 to 48 in the 336.70 ps
   before the next rising edge. The register chain is driven and strobed on
   ``reg_clk`` with the 2500 ps budget.
#. Hold ``reg_clk`` as given below and lower ``scan_en`` to capture. The
   round under way ends with its shift
   pulses, and ``scan_clk`` then stays low. From the sixth core cycle after
   that round edge, every gate passes exactly two consecutive ``core_clk``
   pulses (launch and capture) and then stops.
#. Hold ``reg_clk`` as given below and raise ``scan_en`` again to unload.
   Shifting resumed 10 core cycles after
   the rise in ``make check-capture`` (``build/shift/capture.log``), which
   kept ``scan_en`` low for 48 core cycles after the first round edge
   without a ``scan_clk`` pulse. A shorter wait has not been simulated.

``scan_en`` is synchronized into ``core_clk`` inside, so it may change on
any ``core_clk`` edge. ``reg_clk`` must be held from before each change of
``scan_en`` until 10 ``core_clk`` cycles after it, because the internal
scan enable (``scan_en_int``) follows ``scan_en`` within 9 core cycles and
drives the register chain and the register port's two clock gates without
a synchronizer. ``test_mode`` must not change during a test. The divide-by-six
counter, the capture control and the reset synchronizers are not scanned.

Speed grades
------------

From release 1.4 one layout of each level is signed off at two speed
grades, 1.188 GHz and 1.25 GHz. Both grades share the GDS, the netlists,
the abstracts, the timing models and the extraction. They differ in the
core period, which the constraints take as a parameter, and in every
figure that follows from it. The other sections give the 1.188 GHz grade.
At 1.25 GHz the chip must give the block the clocks and external delays
below.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.188 GHz
     - 1.25 GHz
   * - ``core_clk``
     - 841.75 ps
     - 800 ps
   * - ``shift_clk_spine``, ``shift_clk_p0`` to ``shift_clk_p3``, ``scan_clk``
     - 5050.5 ps (198 MHz)
     - 4800 ps (208.3 MHz)
   * - ``reg_clk``
     - 5 ns
     - 5 ns

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay at 1.25 GHz (ps)
     - share of the period
   * - ``in_valid``, ``in_data``, ``in_ready``
     - ``core_clk``
     - 379
     - 47.375%
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 337
     - 42.125%
   * - the seven ``reg_`` data and handshake ports
     - ``reg_clk``
     - 2500
     - 50%
   * - ``scan_in``, ``scan_out`` 0 to 48
     - ``scan_clk`` (shift), ``core_clk`` (func, capture)
     - 320
     - 40% of ``core_clk``
   * - ``scan_in``, ``scan_out`` 49
     - ``reg_clk``
     - 2500
     - 50%
   * - ``core_rst_n``
     - none, asynchronous
     - 800, bound from the pin
     -
   * - ``reg_rst_n``
     - none, asynchronous
     - 5000, bound from the pin
     -

The camera and output links keep their external delays in picoseconds at
both grades (378.79 and 336.70 ps at 1.188 GHz, rounded up to 379 and
337 ps), because the chip's wires to them do not get faster with the core.
The block absorbs the 41.75 ps by which the period shrinks. The scan
budgets stay 40% of the core period, so the tester drives ``scan_in`` 0 to
48 from 0 to 320 ps after each rising edge of ``scan_clk`` at the pin and
strobes ``scan_out`` in the 320 ps before the next. Uncertainty, drivers,
loads and the clock insertion delays of `Clocks`_ are those of the
1.188 GHz grade. A reset must still last 24 ``core_clk`` and 4 ``reg_clk``
periods, which is 20 ns at 1.25 GHz.

The mode files read the grade from the environment variables
``CORE_PERIOD_PS``, ``LINK_IN_PS`` and ``LINK_OUT_PS``
(``constraints/hxe_grade.tcl``), and give 1.188 GHz when none is set. The
integrator reads instead the wrapper of the grade, ``sdc/NAME_MODE_1.25ghz.sdc``
or ``sdc/NAME_MODE_1.188ghz.sdc``, which sets the grade's values while it
sources the mode file beside it and then restores the environment, so that
nothing needs to be set. The 1.188 GHz wrappers clear the three variables,
so that values left from the other grade cannot change them. The wrappers
are written by ``scripts/grade_sdc.py`` from the grade's sign-off modes
(``signoff/NAME.grade125.modes.toml``), and their first line says so.

The power is drawn from ``VDD`` and returned on ``VSS``, so both rails carry
the same current. The SRAMs count at 2.63 mW each at 1.25 GHz (2.5 mW at
1.188 GHz), from ``power.macro_mw`` of ``signoff/hxe_top.grade125.limits.toml``.
The figures of 2.1 below come from run release-9, those of 1.5 from run
release-7. The power figures of 2.1 equal those of 2.0 (run release-8),
whose layout 2.1 keeps but for the top's M9.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.188 GHz
     - 1.25 GHz
     - made by
   * - power of the top with eight tiles and 16 SRAMs, func at TT, on
       ``VDD`` and ``VSS`` alike
     - 100.88 mW (1.5: 132.49 mW)
     - 105.98 mW (1.5: 139.25 mW)
     - sign-off's power check of ``hxe_top`` and ``hxe_top_1.25ghz``
   * - engine power, func, shift and capture at TT
     - 101.6, 73.4, 104.5 mW (1.5: 133.5, 73.3, 104.3 mW)
     - 106.8, 77.1, 109.9 mW (1.5: 140.4, 77.0, 109.7 mW)
     - ``make power-report``, ``hxe_top/power/power_report.rpt`` and
       ``power_report_1.25ghz.rpt``
   * - static drop of the top, func, ``VDD`` / ``VSS`` (limit 2.0%)
     - 1.85% / 1.25%
     - 1.94% / 1.32%
     - ir solve of ``hxe_top`` and ``hxe_top_1.25ghz`` in sign-off
   * - static drop of the tile, func, ``VDD`` / ``VSS`` (limit 0.4%)
     - 0.21% / 0.23%
     - 0.22% / 0.24%
     - ir solve of ``hxe_tile`` and ``hxe_tile_1.25ghz`` in sign-off
   * - combined drop, ``VDD`` / ``VSS`` (limit 3%)
     - 2.575% / 1.850%
     - 2.700% / 1.950%
     - ``make check-combined-ir`` and ``make check-combined-ir-1.25ghz``,
       ``ir/combined_ir.rpt`` and ``ir/combined_ir_1.25ghz.rpt``

The per-level drops are those that the combined check reads, to the
precision of its report.

At 1.25 GHz the combined drop is judged at 1.25 times the worse of
function at 1.25 GHz, on sign-off's solve of the sustained run at that
clock, and shift and capture at 208.3 MHz, solved on the activity of the
final-netlist shift simulation run again at an 800 ps core period with
random fill.

Power
-----

``make power-report`` reports the power of each release named in
``POWER_RELEASES`` (``mk/power.mk``), 2.0 in this release, against 1.5,
whose report is kept from run release-7 (``runs/power/release15*.json``),
at each grade of ``POWER_GRADES``, in
``build/power/RELEASE/power_report.rpt`` at 1.188 GHz and
``build/power/RELEASE_1.25ghz/power_report.rpt`` at 1.25 GHz, with every
figure in ``power_report.json``. It compares the two releases at each grade
in ``build/power/power_compare.rpt`` and ``power_compare_1.25ghz.rpt``.
``make handoff`` copies the reports of the last release and the
comparisons into ``hxe_top/power``. Each release has its own tile and top
folders, sign-off folder and activity files in ``mk/power.mk``. The figures
of 2.0 at both grades are in `Speed grades`_, and those of earlier releases
in :doc:`releases`.

The timer computes the power in ``scripts/power_report.tcl``, in one
session of the layout tool for each level and library corner, on the
release's final database. Both releases are extracted in the session with
the kit's rule set, so that the comparison rests on one extraction. Each
release takes the workload activity of the release's sign-off at
1.188 GHz, whose bench and instance and net names are the same at both.
A release that names a sign-off folder for its parasitics
(``POWER_SPEF_SIGNOFF``) reads that run's ``parasitics/TT.spef`` instead.
The figures come from the timer's power groups (clock network, registers,
combinational logic and macros) with internal, switching and leakage
power, for four levels: the tile (one copy), the spine (the top's own
cells), the 16 SRAMs and the engine, which is the spine, eight tiles and
16 SRAMs.

.. list-table::
   :header-rows: 1

   * - mode
     - activity
     - constraints
   * - func
     - the workload run of each level's sign-off (``activity/activity.tcl``),
       core clock at 1.188 GHz. At 1.25 GHz the same activity is scaled by
       841.75 / 800 = 1.052188, and the clocks take the grade's period. The
       tile counts eight times
     - ``NAME_func.sdc``
   * - shift
     - the final-netlist shift simulation at 198 MHz with random fill
       (``build/shift``), or at 208.3 MHz from the same simulation at an
       800 ps core period (``build/shift/1.25ghz``). Each tile copy has a
       file of its own, because the pairs shift in staggered phases, and the
       engine adds the eight copies' own powers
     - ``NAME_shift.sdc``
   * - capture
     - the shift activity at twice its rate on every net, and the tile's
       clock with it, because the worst round of six core cycles holds both
       capture pulses. This is the assumption of the hand-off IR, not a
       simulation. The top's core clock keeps its rate
     - ``NAME_shift.sdc``

The top's generated shift clocks are removed in shift and capture. Where
such a clock sits on a clock gate, the timer takes the activity of the
gated tree from the gate's clock and enable instead of the simulation's,
which put the spine's shift trees at 1.5 times their rate. Without them
every pin of the gated trees keeps the simulated activity, and the spine's
clock network and registers draw the power that the simulation's own
activity gives them (run shiftpower-1, ``runs/shift_power_method.rst``).
``make shift-power`` and the hand-off IR solves remove the same clocks.

Leakage is reported at SS, TT and FF, each in a session with that corner's
libraries alone, at the signal states of the func workload. Each corner is
named by the ``nom_voltage`` and ``nom_temperature`` of its libraries. The
Vt mix counts logic cells only, and fill, decap and tap cells are left
out.

Some figures are estimates:

* Each SRAM counts at its budget of 2.5 mW in every mode
  (``power.macro_mw`` of ``signoff/hxe_top.limits.toml``), on top of the
  leakage and pin switching that its view states. The view is typical only
  and carries no internal power, so the SRAM figures and every engine total
  are estimates, and the typical view stands in at SS and FF.
* The activity comes from simulations without cell delays, so glitch power
  is left out, as in sign-off.
* The kit has one set of extraction rules. On the same 1.1 layouts the
  extraction of the session reads 1.0% higher at the tile and 1.3% higher
  at the spine than sign-off's parasitics, so a comparison between a
  release with a sign-off run and one without carries that offset. The
  top's database holds no layer resistances, and the extraction estimates
  them from the layer sizes.

The report fails when an activity file or a corner's library is missing,
when an activity file reaches fewer than 95% of the pins (pins that the
clocks or the case analysis set count as reached), and on any line of a
session's results that it does not know. ``make power-report-missing``
shows each of these failures.

Spare cells and metal-only changes
----------------------------------

From release 1.3 both levels hold spare cells, so that a fix found after
the base layers are made can be made in metal and vias. Each group holds
one scan flop, two inverters, a buffer, two NAND2, a NOR2, an AOI21, an
OAI21, an XOR2 and a 2-to-1 multiplexer (an ``AO22x1`` with its select
inverter), all RVT, with a tie-low cell that holds every input of the
group. Outputs are open. In release 2.0 the tile holds 30 groups (390
cells) and the top 173 (2,249 cells), so the engine holds 413. Every logic cell lies within
15.1 um of a spare of each kind in the tile, the reach that
Nagaswaram-HXE specification, section Spare cells, derives from the wire
delay that a fix can afford, and within 13.6 um at the top, the reach of
the 12 um grid of release 1.4. The hand-off lists
every spare of a level in ``hxe_tile/hxe_tile_spare_cells.tsv`` and
``hxe_top/hxe_top_spare_cells.tsv`` (name, kind, function, master,
place, orientation and tie net). The spare flops' clocks are tied low, so
they are no sinks of the clock trees and take no place in the scan chains.

The top also holds the revision field of ``ID`` (Nagaswaram-HXE
interface, section Revision field) as eight pairs of tie cells
(``u_regs.u_core.g_rev[N].u_bit.u_hi`` and ``.u_lo``) beside the read
register ``u_regs.u_core.core_rdata``. A multiplexer in front of bits 7:0
of that register takes the field's nets while an ``ID`` read loads it, so
that a metal change of a pair changes what the register reads.

A fix is made by ``flow/common/metal_eco.tcl`` on the routed database of
the release. Its input is a list of changes, as in
``eco/revision/revision_top.changes``:

.. list-table::
   :header-rows: 1

   * - line
     - effect
   * - ``gate NAME KIND PIN=NET ..``
     - the nearest free spare of ``KIND`` to the pins that the gate joins
       takes the gate, its named pins leave the tie net for the given nets
       (a new net where the name is new), and the rest stay tied. For
       ``mux2`` the pins are ``A``, ``B``, ``S`` and ``Y`` (``Y = S ? B :
       A``). With ``at=CELL`` the spare nearest that cell takes the gate.
       For ``sdff`` the pins are ``D``, ``QN`` and ``CLK=leaf:ROOT``, which
       joins the clock pin to the leaf of the tree from ``ROOT`` (a clock
       net, or the ``INSTANCE/PIN`` that drives one) whose nearest register
       lies closest to the spare. Only an output may name a new net
   * - ``connect CELL PIN NET``
     - the pin leaves its net and joins ``NET``
   * - ``disconnect CELL PIN``
     - the pin is left open

The stage stops, naming the gate, when no spare of the kind is free within
the level's reach, or when the kind is not a spare kind (``make
check-metal-eco-wrong`` shows both). It then checks that every touched net
has one driver, routes only the touched nets again, and stops if any cell,
master or place of the base layers has changed. A fix is judged by
sign-off with a ``[frozen]`` table that keeps ``base_layers``, ports,
pins, pin order, outline, clock tree and placement against the start, and
by equivalence with the RTL of the fix, synthesized again. Release 1.3
set ``REVISION`` to 0x02 this way, with bits 0 and 1 moved to the other
cells of their pairs and two nets routed again, and releases 1.4 and 1.5
set 0x03 and 0x04 the same way.

A metal-only fix cannot add a function that no spare provides (an adder, a
wider gate than the kinds above, a flop with a reset), use more spares of
a kind than lie within reach of the change, or change a cell's threshold
voltage or drive. A spare flop must be connected to a leaf of the clock
tree of its domain and timed with that leaf's insertion delay, and a state
bit added so is not scanned. A fix at an endpoint with less setup slack
than the detour to its spare costs (4.4% of the tile's endpoints, by
Nagaswaram-HXE specification, section Spare cells) must be timed before
its spare is chosen. The
SRAM macros are outside the scope of such a fix.

Known limits
------------

Both levels of release 2.1 (commit f99ece7, DEFs of
``eco/release8.md5``) end in ``SIGNOFF PASS`` at both grades under the
release bars in run release-9. The limits below refer to that commit. Its RTL is ``build/rel21/src``: the 1.5 RTL (commit
8bcd5a2 with ``eco/coef_reset_rtl.patch``,
``eco/revision/revision_rtl.patch``, ``eco/release14/revision_03_rtl.patch``
and ``eco/release15/revision_04_rtl.patch``) with the patches of
``eco/release20/`` and ``eco/release21/``.

The outline goals of the limits, 3,900 um2 for the tile and 51,100 um2 for
the top, pass at 3,878 um2 and 51,027 um2, the outlines of release 1.0.
The tile fills 68.9% of its core, above the plan's 68.2%
(``signoff/pending``), which leaves less room than 1.5 for a later change
that adds cells.

The top's setup slack at 1.25 GHz is 9.4 ps alone and 5.4 ps flat (run
release-9), after a recovery that took back every cell that no path needs
faster, so paths near the worst have little room for a later fix at that
grade. Timed with the layout tool's joint reading of inputs that switch
together, which sign-off leaves out, the flat engine misses at 1.25 GHz on
the sequencer's full-adder paths (``make flat-timing-joint``, a record).

``fakeregfile_128x64`` has a typical view only, which stands in at every
corner and is derated by 10% instead of 5%. Timing through the bank SRAMs
is therefore an estimate at every corner, and so are the top's models. The
view's internal power is removed, and sign-off counts each of the 16 SRAMs
at a budget of 2.5 mW, so the top's power, its static IR drop, the shift
power and the combined drop are estimates as well. The top's static drop
on ``VDD`` at 1.25 GHz, 1.94%, leaves 0.06% of its limit. The SRAM also has no
layout, so its 16 cells are empty in the top's GDS and must be replaced by
the memory's own layout before tape-out.

The timing model omits exceptions with ``-to`` or ``-through``. In the
functional SDC these are the bounds between ``reg_clk`` and ``core_clk``,
which concern paths between registers inside the block, not port paths.

The top's resets (``core_rst_n`` and ``reg_rst_n``) are bounded in every
mode by ``set_max_delay -ignore_clock_latency`` from the pin, which a setup
arc against the clock cannot carry, so their arcs in the top's models are
not a bound. The mode files of ``sdc/`` carry the bound, and the model
reports list these arcs apart, without judging them.

Some checks pass on evidence short of a proof:

* The mutant checks of both levels meet their bars with survivors. In the
  2.0 draw the tile's survivor is 91 (``cfg_valid_q`` inverted, the fault
  of "Coefficient write decode" that only the tile's extra bench catches)
  and the top's are 6, 9, 12, 95, 102 and 103 (runs signoff-2.0-record-7, release-8 and release-9). The reasons in
  Nagaswaram-HXE verification, section Known limits of the bench, were
  written for the 1.x draws; the 2.0 top survivors were matched to them by
  their text only (a coefficient write decode, a write enable under
  ``scan_en``, the test clock's shift enable, a release condition and a
  bank's write side), not by a new analysis of each.
* The rtl check proves most compare points and rests on 20,000 random
  cycles for the rest: at the top 1,058 of 40,096 (the write data bits of
  bank 9's SRAM; 1,057 of 40,096 in 2.0), at the tile 564 of 7,648 (bits
  of the lanes' horizontal products; 564 of 7,651 in 2.0), in release-2 to
  release-7 and in runs signoff-2.0-release-2, signoff-2.0-record-7, release-8 and release-9.
* The top's four crossing entries of scheme ``other`` and two of scheme
  ``static`` are taken on their written reasons, and so are the six-cycle
  paths on the internal scan enable. They are checked only by the bench's
  test-mode sequence and the capture simulation.
