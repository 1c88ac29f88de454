.. list-table::
   :header-rows: 1

   * - file
     - 1.1
     - SHA-256 in aa1c3f8 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``f779e084574dffd2``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``8403842b46ff4065``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``fcc5b79146f15258``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``d1def757a9fa4654``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``8a991e4338082f9a``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``5f130407bc90c57d``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``8a991e4338082f9a``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``138e323b68c33435``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``8a991e4338082f9a``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``be01216a9e5ac967``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``2b13b4c581157ce8``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``30156a828fa18bf3``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``9906911d63b3c694``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``4260cd7ab1b64887``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``716274131b7f8906``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - unchanged
     - ``b4b07570b517d8ff``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - unchanged
     - ``b2b5a8c4eb017dee``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - unchanged
     - ``710d85c54fd1ca87``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``a9c60c0c07546229``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``99434431243984ad``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``0e542d4b66cbecc3``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``c54da8af6fafa37b``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``b6ce6e6c97ac6c8f``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``d784066378b81f25``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``28506921d3fed43a``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``86eb2d1413af5bc4``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``21cee531198e9a34``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``29630c262e766407``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``bb8daf2b5c3f3771``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``bb8daf2b5c3f3771``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``d60f32349057f0cd``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``bb8daf2b5c3f3771``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``87f4be9fb7ee8674``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``e2729f12800e0a6b``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``3435adf6585364c8``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``80afd0ae1063f241``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``ee7393966a2136de``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``41f291cff8326840``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``1072a3e7c4d3fb11``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``4dd62902fb0bdcb6``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``f8fff0ede5334b26``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``2a6689e87a7f911c``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - unchanged
     - ``17161d05ec05b0c7``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - unchanged
     - ``c478b231d1c01cd3``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``300bde403774eb57``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``ea5e63d4d8a113d8``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``edd673a6f498d52d``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``4f9e42e0df36972f``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``724e09d37ad9bbc7``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``ed182fd848416e3d``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``8605ee3a6b99c337``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``bf73e52edf4bca2b``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``d10e8c9827ddae7e``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``8cdb3d3b15f75b61``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``8ff519d81921718d``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``a5c40094aaaa8c61``

49 files replaced, 0 new and 17 unchanged against 30d53f7.
