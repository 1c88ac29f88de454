Nagaswaram-HXE releases
=======================

Release 1.0 is built from ``rtl/``. Releases 1.1 to 1.5 are ECOs on the
routed layouts of the release before, so their targets rebuild the 1.0
layouts and then each release in turn, and check the final DEFs of each
against the MD5s of its release before the next stage starts from them.
Release 2.0 is a new layout of new RTL in the 1.5 outline and pins.
Release 2.1 is an ECO on the 2.0 layouts, and ``make signoff`` builds it
(and the 1.5 and 2.0 DEFs that its stages and ``[frozen]`` tables read),
while ``make signoff-2.0`` judges 2.0. Each release's sign-off configurations have a folder and names of
their own, and read their release's rows of ``runs/signoff.csv``
(``scripts/release_records.py``), so ``make signoff-1.0`` to ``make
signoff-2.0`` judge each release as it was released. ``make
release-inputs`` lists, for each of these targets, the files that it reads
that changed since the commit where it last passed. The runs are recorded
in ``runs/release.rst``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - ``ID``
     - ``COEF`` erratum
     - grades
     - configurations
     - layout MD5s
     - signed off by
   * - 1.0
     - 30d53f7
     - 0x48584501
     - yes
     - 1.188 GHz
     - ``signoff/``
     - ``eco/start.md5``
     - release-1
   * - 1.1
     - aa1c3f8
     - 0x48584501
     - no
     - 1.188 GHz
     - ``signoff/eco``
     - ``eco/release2.md5``
     - release-2
   * - 1.2
     - df28db3
     - 0x48584501
     - no
     - 1.188 GHz
     - ``signoff/recovery``
     - ``eco/release3.md5``
     - release-3
   * - 1.3
     - e927f20
     - 0x48584502
     - no
     - 1.188 GHz
     - ``signoff/spare``, ``signoff/metal``
     - ``eco/release4.md5``
     - release-4
   * - 1.4
     - b4cac4a
     - 0x48584503
     - no
     - 1.188 GHz and 1.25 GHz
     - ``signoff/speed``
     - ``eco/release5.md5``
     - release-5, release-5b
   * - 1.5
     - cbfbb0d
     - 0x48584504
     - no
     - 1.188 GHz and 1.25 GHz
     - ``signoff/rel15``
     - ``eco/release6.md5``
     - release-6, release-6b, release-7
   * - 2.0
     - 81cb74c
     - 0x48584505
     - no
     - 1.188 GHz and 1.25 GHz
     - ``signoff/rel20``
     - ``eco/release7.md5``
     - release-8
   * - 2.1
     - f99ece7
     - 0x48584505
     - no
     - 1.188 GHz and 1.25 GHz
     - ``signoff/rel21``
     - ``eco/release8.md5``
     - release-9 (on acab374)

Release 1.0
-----------

Release 1.0 is the flow from ``rtl/`` to GDS at both levels. Its tile
loses a ``COEF`` write that the core has acknowledged when a core reset
follows at once (the erratum in :doc:`interface`). Run release-1 signed it
off under the release bars with ``signoff/hxe_tile.toml`` and
``signoff/hxe_top.toml`` and made a hand-off of 66 files. Run signoff-1.0-2
passed ``make signoff-1.0`` again on 3248680.

Release 1.1
-----------

Release 1.1 is commit aa1c3f8, signed off by run release-2. The ECO stages
(``mk/eco.mk``) apply the patches of ``eco/`` to a copy of the sources,
bring the changed registers' cones into the routed 1.0 tile and read the
1.0 top on the new tile (``runs/eco_tile.rst``). It is judged with
``signoff/eco``.

The release changes the tile alone. Its coefficient store keeps a
``COEF`` write that the core has performed when a core reset follows at
once (Nagaswaram-HXE interface, "Erratum of release 1.0"). The change is
a functional ECO on the routed 1.0 tile: the write-valid flop's data pin
is rewired past the reset gate, one AND cell is removed and two hold
buffers are added. The tile's ports, pin shapes, outline, clock tree and
every other cell's place are those of 1.0, and its LEF is byte for byte
the 1.0 LEF. The top's own layout is unchanged. It is read again on the
tile's new abstract, so its DEF differs from 1.0 only in the order of
group members, and its netlist only in wire declarations of module
boundaries that the database read from DEF no longer holds.

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``scripts/handoff_changes.py`` from the
hand-off manifests of release-1 (``runs/excerpts/release1_manifest.txt``)
and release-2 (``runs/release.rst``), and gives the first 16 digits of
each file's SHA-256 in release 1.1 (commit aa1c3f8). Every timing and IR report names its
commit, so all of them are replaced. The top's SPEF files differ from
1.0 only in their date line, and its TT and FF timing models in the
tile's arcs and area that they take in.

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

Release 1.2
-----------

Release 1.2 is commit df28db3, signed off by run release-3 with
``signoff/recovery``. Its stages are those of ``mk/recovery.mk``.

The release lowers the leakage of 1.1 on its routed layouts. The logic,
ports, pin shapes, outlines, floorplans, placement of every cell, clock
trees and scan chains are those of 1.1. In the tile 3,783 LVT cells take
their RVT twins, which keep every wire, and 369 cells take a smaller
drive, whose 575 nets are routed again (sign-off counts 599 rerouted
nets). In the spine 4,896 LVT cells take their RVT twins, and no wire
changes. The tile's LEF is byte for byte that of 1.0 and 1.1, and so is
the top's. The stage and its limits are described in Nagaswaram-HXE
specification, section Power recovery.

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.1 (signoff-1.1-1)
     - tile 1.2 (release-3)
     - top 1.1 (signoff-1.1-1)
     - top 1.2 (release-3)
   * - ``power_mw``
     - 6.829
     - 6.761
     - 132.786
     - 132.201
   * - ``leakage_power_mw``
     - 0.0097
     - 0.0060
     - 2.0777
     - 2.0732
   * - ``internal_power_mw``, ``switching_power_mw``
     - 4.913, 1.906
     - 4.864, 1.891
     - 24.899, 11.179
     - 24.868, 11.171
   * - ``clock_``, ``sequential_``, ``combinational_power_mw``
     - 1.544, 4.032, 1.253
     - 1.542, 4.006, 1.213
     - 7.925, 19.835, 8.161
     - 7.924, 19.823, 8.131
   * - ``macro_power_mw``
     - 0
     - 0
     - 96.864
     - 96.322

The top's ``leakage_power_mw`` holds the SRAM model's 2.06 mW, and its
``macro_power_mw`` eight tiles at their own run's power and the 16 SRAMs
at their budget.

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``scripts/handoff_changes.py`` from the
table of release 1.1 above (``runs/excerpts/release2_handoff.rst``) and
the hand-off manifest of release-3 (``runs/excerpts/release3_manifest.txt``),
and gives the first 16 digits of each file's SHA-256 in release 1.2.
The three power reports are new. The top's SS timing model came out byte
for byte the same as in 1.1.

.. list-table::
   :header-rows: 1

   * - file
     - 1.2
     - SHA-256 in df28db3 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``5a222abe9baf2b99``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``416567a6f6d00c41``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``c2dca4c1a0a0f449``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``fd6fe6d980dde37d``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``f3b8e0477b224704``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``cb3541687932029c``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``f3b8e0477b224704``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``5155d5e170d4b134``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``f3b8e0477b224704``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``3bcb5632b4cf2f5b``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``26e5047f864d49a6``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``43f7726297f7c107``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``078d1952d2aa4c0f``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``bac86e5c62f04202``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``8b12d00256b4cd57``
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
     - ``79bb2554473de29f``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``f9e98da5e3a9bd86``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``3996baa23ed42809``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``3163f6c19a2f75fa``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``11437cf24cbe569b``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``9fe958b845d5a697``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``2e68c4cce8574594``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``d1e515234e96df5b``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``9a1008d40ff2a6a8``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``649d4f88e49974de``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``33ddc401386d9f3d``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``33ddc401386d9f3d``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``cd80831197b29310``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``33ddc401386d9f3d``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``ef7083608f3a135e``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``4528a90038d4e96e``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``13897e3358556d30``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``bc325ba80bceaee3``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``47bce42317b07438``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``9f6183736cb769ea``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``3d49fa615f56a769``
   * - ``hxe_top/power/power_compare.rpt``
     - new
     - ``ddd26fd0d7ab2980``
   * - ``hxe_top/power/power_report.json``
     - new
     - ``1718eb73500bcefb``
   * - ``hxe_top/power/power_report.rpt``
     - new
     - ``9c0b2872119bdb3a``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``4dd62902fb0bdcb6``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``4b9a33a86b185a86``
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
     - ``1713bdd054e575f7``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``e543a5e110bcf75a``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``a1029b0ca6db2fbd``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``4bdf4fd16e964fdb``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``b19c069f1352e1f9``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``17fb3ade0df021b0``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``1a82481cc072a5ad``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``0e0ae7c2e5e9f8a7``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``7e3301c2a3d7fddd``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``31ad2fa916fc9efb``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``2cd0250e9ee84e85``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``8e8e990faece1eba``

49 files replaced, 3 new and 17 unchanged against aa1c3f8.

Power report
~~~~~~~~~~~~

The release build has no sign-off run of 1.1, so in this report 1.1 takes
the workload activity of 1.2's sign-off, whose instance and net names are
the same.

The figures below come from run release-3 (``make signoff`` on commit
df28db3), which ran ``make power-report`` on the 1.1 and 1.2 layouts of the
release build, both extracted in the session, with the workload activity
of 1.2's sign-off and the shift activity of ``build/shift``. They are in
mW at TT (0.70 V, 25 C) unless a corner is named, and the SRAM figures and
engine totals are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - func 1.1 / 1.2
     - shift 1.1 / 1.2
     - capture 1.1 / 1.2
     - leakage SS (0.63 V, 100 C)
     - leakage TT
     - leakage FF (0.77 V, 0 C)
   * - tile, one copy
     - 6.897 / 6.829
     - 2.582 / 2.543 (busiest copy)
     - 5.157 / 5.082
     - 0.098 / 0.064
     - 0.010 / 0.006
     - 0.005 / 0.004
   * - spine
     - 36.385 / 36.348
     - 10.942 / 10.920
     - 21.707 / 21.669
     - 0.180 / 0.139
     - 0.015 / 0.011
     - 0.009 / 0.007
   * - 16 SRAMs (budget and view)
     - 42.244 / 42.244
     - 42.062 / 42.062
     - 42.062 / 42.062
     - 2.062 / 2.062
     - 2.062 / 2.062
     - 2.062 / 2.062
   * - engine
     - 133.808 / 133.224
     - 73.512 / 73.180
     - 104.726 / 104.087
     - 3.024 / 2.715
     - 2.155 / 2.121
     - 2.115 / 2.098

In func the engine of 1.2 splits into 20.821 mW of clock network,
52.007 mW of registers, 18.152 mW of combinational logic, 2.244 mW of
SRAM views and 40 mW of SRAM budget. The session's extraction reads
higher than sign-off's, so this report's func figures lie above
sign-off's own (``power_mw``: tile 6.829 against 6.761 mW, engine 133.224
against 132.201 mW), by up to 4.3% in the switching power. Each
difference is listed in the report. Leakage agrees with sign-off's to
0.01%. Sign-off's own figures of both releases are in the table above.

.. list-table::
   :header-rows: 1

   * - level
     - Vt
     - cells 1.1 / 1.2
     - area 1.1 / 1.2 (um2)
     - leakage 1.1, SS / TT / FF (uW)
     - leakage 1.2, SS / TT / FF (uW)
   * - tile
     - RVT
     - 8,883 / 12,666
     - 1,380.6 / 1,842.7
     - 16.3 / 1.2 / 0.8
     - 21.7 / 1.6 / 1.1
   * - tile
     - LVT
     - 7,106 / 3,323
     - 1,001.1 / 532.8
     - 81.5 / 8.5 / 4.6
     - 42.6 / 4.4 / 2.4
   * - spine
     - RVT
     - 49,681 / 54,577
     - 8,265.6 / 8,721.3
     - 105.0 / 7.6 / 5.1
     - 112.1 / 8.1 / 5.5
   * - spine
     - LVT
     - 6,535 / 1,639
     - 643.7 / 188.0
     - 75.1 / 7.8 / 4.2
     - 26.6 / 2.7 / 1.5

Neither level has SLVT cells. Fill, decap and tap cells are left out
(15,771 in the tile of 1.2 and 48,424 in the spine).

The shift reports in the release-3 hand-off of release 1.2 were solved with
the generated clocks kept, which put the spine's gated trees at 1.5 times
the shift rate. Solved again with them deleted (run shiftpower-1), the top's
shift drop of release 1.2 is 1.02% on ``VDD`` and 0.88% on ``VSS``, where
the hand-off reports read 1.04% and 0.89%. The tile's shift drop, both
capture drops and the combined drop (2.450% on ``VDD``, 1.763% on ``VSS``,
set by function) are unchanged. Every mode's figures are in
:doc:`checks` (Shift power and IR drop).

Release 1.3
-----------

Release 1.3 is commit e927f20, signed off by run release-4. Its stages
are those of ``mk/spare.mk``, ``mk/metal.mk`` and ``mk/revision.mk``. The
tile is judged with
``signoff/spare/hxe_tile.toml``, the top's spare-cell layout against 1.2
by the frozen and equivalence checks of ``signoff/spare/hxe_top.toml``, and
the top after the metal change with ``signoff/metal/hxe_top.toml``. The
tile held 30 spare groups (390 cells) and the top 104 (1,352 cells), so
the engine held 344, within reaches of 15.1 um and 20.7 um.

The release adds spare cells to the routed layouts of 1.2 and sets the
top's revision field in metal (:doc:`integration`, Spare cells and metal-only changes).
Ports, pin shapes, outlines, floorplans, the place of every 1.2 cell, the
clock trees and the scan chains are those of 1.2. The tile's logic is that
of 1.2, and so is the top's but for the revision field, which reads 0x02
(Nagaswaram-HXE interface, section Revision field). The tile's LEF is byte
for byte that of 1.0 to 1.2, and so is the top's. Its figures below come
from run release-4.

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.2 (release-3)
     - tile 1.3 (release-4)
     - top 1.2 (release-3)
     - top 1.3 (release-4)
   * - ``power_mw``
     - 6.761
     - 6.762
     - 132.201
     - 132.209
   * - ``leakage_power_mw``
     - 0.0060
     - 0.0061
     - 2.0732
     - 2.0733
   * - ``cell_area_um2``
     - 2,375.5
     - 2,417.9
     - 8,909.3
     - 9,058.6
   * - setup and hold slack
     - +19.5 ps, +7.8 ps
     - +19.4 ps, +8.0 ps
     - +29.2 ps, +10.5 ps
     - +29.1 ps, +10.5 ps

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``scripts/handoff_changes.py`` from the
hand-off manifests of release-3 and release-4
(``runs/excerpts/release3_manifest.txt``,
``runs/excerpts/release4_manifest.txt``), and gives the first 16 digits of
each file's SHA-256 in release 1.3. The two spare-cell tables are new. The
scan simulation logs came out byte for byte as in 1.2, because the spares
take no place in the chains.

.. list-table::
   :header-rows: 1

   * - file
     - 1.3
     - SHA-256 in e927f20 (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``73abdfa9263c811e``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``d6075582a8bdcaa9``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``b38c8f8f35d756a8``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``97b8cb6fababd9cd``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``9fcf32f248870d7a``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``315af9ee2d6c711d``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - new
     - ``461fbd7a868703c9``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``50cabbc80befb56f``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``315af9ee2d6c711d``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``e1a1d5612f952105``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``315af9ee2d6c711d``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``b217f5bb0b54f3b3``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``527df687a3d6f79f``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``edbe0e2c12b9fec3``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``de52fa4b59f6bba7``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``ba3f119b5c2ed1bf``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``98e884b9a85793ad``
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
     - ``41376433fd3415bb``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``2f64ea21abc0e52d``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``30f2873de3480329``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``574e86acc7cd35d3``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``c155c52e68137a3f``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``63de1b12b73589dc``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``a4106ddabe322d51``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``1ff4bc9fe2d632e0``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``9787e91ed6b8f612``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``9643123af0d27e76``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``facb094611288612``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - new
     - ``61fce2efcc2cbca2``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``facb094611288612``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``118dd10c9a6ac7c0``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``facb094611288612``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``f962f196f50235e5``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``08fe25dd6239cf67``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``f71d39917b2d0e0f``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``fbb7dac7b235df21``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``91107a6f9f888bcb``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``7523d868e5dffb7f``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``6fb30115afd63077``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``5f8e38ff7435af14``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``54cee437103883e5``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``56eef9e2a25b1107``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``4dd62902fb0bdcb6``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``e52ca34fc4db5397``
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
     - ``2024435846d236ee``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``9d164dd65b1aa8f9``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``5be73c46dbdcb2b9``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``890bb71be55450b5``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``e79f2bb8bfb4d19b``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``1e0eec396ee624bb``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``292e0db5a4e73b2e``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``d87557a308b954fd``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``c2bfaacbde2d049d``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``1e74af79908b4baa``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``2e8579266884d514``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``e8f4603b7f1a5f1b``

52 files replaced, 2 new and 17 unchanged against df28db3.

Release 1.4
-----------

Release 1.4 is commit b4cac4a, signed off by runs release-5 and release-5b.
The stages of ``mk/speed.mk`` run the speed ECO and the 1.2 recovery with
the 1.25 GHz grade's floors and then take the top's passes again after that
recovery, and ``mk/spare14.mk`` adds the spare groups for the reach of a
12 um grid. The patches of ``eco/release14/`` are applied to a copy of the 1.3 sources, and
the top is synthesized again from it as the reference of equivalence
(``mk/release14.mk``). In release-5 the flow and sign-off took 4,770 s up
to the top's sign-off, which stopped on a leakage goal that was later
corrected, and in release-5b the top's two sign-off runs took 1,981 s.
``make signoff-1.0`` to ``signoff-1.3`` passed under the release bars on
3248680 (runs signoff-1.0-2, signoff-1.1-2, signoff-1.2-3 and
signoff-1.3-1).

Each level is the 1.3 layout closed at a second speed grade,
1.25 GHz, and signed off at both (:doc:`integration`, Speed grades). Cells on the paths that
missed 0.800 ns took faster twins of the same footprint and pins, and the
recovery of 1.2 then took back those that the grade does not need. Ports,
pin shapes, outlines, floorplans, the place of every 1.3 cell, the clock
trees and the scan chains are those of 1.3, and so is the logic but for
the revision field, which reads 0x03 (Nagaswaram-HXE interface, section
Revision field). The top holds 19 more spare groups
(``spare_g104`` to ``spare_g122``, :doc:`integration`, Spare cells and
metal-only changes).
Its figures below come from runs release-5 (tile) and release-5b (top).

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.3
     - tile 1.4
     - top 1.3
     - top 1.4
   * - ``power_mw`` at 1.188 GHz
     - 6.762
     - 6.795
     - 132.209
     - 132.548
   * - ``power_mw`` at 1.25 GHz
     -
     - 7.146
     -
     - 139.30
   * - ``leakage_power_mw``
     - 0.0061
     - 0.0096
     - 2.0733
     - 2.0777
   * - ``cell_area_um2``
     - 2,417.9
     - 2,417.9
     - 9,058.6
     - 9,085.5
   * - setup and hold slack at 1.188 GHz
     - +19.4 ps, +8.0 ps
     - +39.0 ps, +7.8 ps
     - +29.1 ps, +10.5 ps
     - +43.9 ps, +7.3 ps
   * - setup and hold slack at 1.25 GHz
     -
     - +8.5 ps, +7.8 ps
     -
     - +12.2 ps, +7.3 ps

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``make handoff-changes``
(``scripts/handoff_changes.py``) from the hand-off manifests of release-4
and release-5 (``runs/excerpts/release4_manifest.txt``,
``runs/excerpts/release5_manifest.txt``), and gives the first 16 digits of
each file's SHA-256 in release 1.4. The grade's SDC wrappers, timing and IR
reports and power reports are new. The tile's LEF is replaced because its
obstructions now name the SLVT implant layers too; its pins and outline are
those of 1.0.

.. list-table::
   :header-rows: 1

   * - file
     - 1.4
     - SHA-256 in b4cac4a (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``7da4d0cd0b0af850``
   * - ``hxe_tile/hxe_tile.lef``
     - replaced
     - ``6feb8b30ac57c27c``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``f5700de89f8da722``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``7bc1aafef32ca4a8``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``d812f79d5f9ba312``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``279a2ef1ddda0207``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - unchanged
     - ``461fbd7a868703c9``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``6327b1e17f0f1aba``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``279a2ef1ddda0207``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``e74064789ab46a0f``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``279a2ef1ddda0207``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``95a71763c7e6027c``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``a8c608a25c9a41bf``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.png``
     - new
     - ``95bbcd41d7d27638``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.rpt``
     - new
     - ``c8c65aa19f44bb26``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``537a00bc215bf3ad``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``e19754a56e4fda00``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.png``
     - new
     - ``175638c5a7b797a2``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.rpt``
     - new
     - ``39dc1a098b0e0463``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``12bfdf1e446652ca``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``e857c724601e4283``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.png``
     - new
     - ``4f8d43d556aef1dd``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.rpt``
     - new
     - ``0fcfdc042ad83bba``
   * - ``hxe_tile/sdc/hxe_grade.tcl``
     - new
     - ``08da26c8ef9ca1a5``
   * - ``hxe_tile/sdc/hxe_tile_capture.sdc``
     - replaced
     - ``152c7705a4401476``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.188ghz.sdc``
     - new
     - ``7a21c22d60aea29c``
   * - ``hxe_tile/sdc/hxe_tile_capture_1.25ghz.sdc``
     - new
     - ``dcac60dba922d732``
   * - ``hxe_tile/sdc/hxe_tile_func.sdc``
     - replaced
     - ``834ad63c5abb83a1``
   * - ``hxe_tile/sdc/hxe_tile_func_1.188ghz.sdc``
     - new
     - ``dcfe5d2297d5d428``
   * - ``hxe_tile/sdc/hxe_tile_func_1.25ghz.sdc``
     - new
     - ``ea289aa124fc157f``
   * - ``hxe_tile/sdc/hxe_tile_ports.tcl``
     - unchanged
     - ``50a991e49b18069d``
   * - ``hxe_tile/sdc/hxe_tile_shift.sdc``
     - replaced
     - ``73142d103c4d3ca3``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.188ghz.sdc``
     - new
     - ``e3eba072bd96e6e8``
   * - ``hxe_tile/sdc/hxe_tile_shift_1.25ghz.sdc``
     - new
     - ``9f506654e9c18e1d``
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``86252cd09b5072e0``
   * - ``hxe_tile/timing/hxe_tile_capture_FF_1.25ghz.rpt``
     - new
     - ``776e55bcf10ea77b``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``c8e68be715696a40``
   * - ``hxe_tile/timing/hxe_tile_capture_SS_1.25ghz.rpt``
     - new
     - ``ae4fea411acf4614``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``0bfe9545aa94e5ea``
   * - ``hxe_tile/timing/hxe_tile_func_FF_1.25ghz.rpt``
     - new
     - ``f8fc0e260b8825e3``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``9bd96f3e7a7342ab``
   * - ``hxe_tile/timing/hxe_tile_func_SS_1.25ghz.rpt``
     - new
     - ``5d23fc2a35bc7e9c``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``043b4bd21fe1d0b2``
   * - ``hxe_tile/timing/hxe_tile_shift_FF_1.25ghz.rpt``
     - new
     - ``661062e12d3333c1``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``410bfbcff2a019f5``
   * - ``hxe_tile/timing/hxe_tile_shift_SS_1.25ghz.rpt``
     - new
     - ``954989c5a32829d9``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``3132ba0c0c15a642``
   * - ``hxe_top/hxe_top.lef``
     - unchanged
     - ``1d2b741424fdb0db``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``77af6634fbb694c0``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``835ec0f30bf1190a``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``46dbf8501d8473b5``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``0226681554248ee8``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - replaced
     - ``e6d17129cfde7be5``
   * - ``hxe_top/hxe_top_ss.lib``
     - unchanged
     - ``2d9f639c81a9b501``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``0226681554248ee8``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``b2633103ab2e53b0``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``0226681554248ee8``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``756ac2695b2dbf46``
   * - ``hxe_top/ir/combined_ir_1.25ghz.rpt``
     - new
     - ``e95eabe1c8e8bac8``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``064007450381f048``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``d228f98cb4ff330b``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.png``
     - new
     - ``a1fa3a9cee83f9f2``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.rpt``
     - new
     - ``c11199c141c374bc``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``7a4d378c52be76db``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``a807d596d31b7c25``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.png``
     - new
     - ``7accef0c86d4d746``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.rpt``
     - new
     - ``c8fc4fb00d0cc098``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``6cb70d1bd698111f``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``8236ac2dad3b6be3``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.png``
     - new
     - ``174c61770b04b5a2``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.rpt``
     - new
     - ``38a607a386152463``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``e89fd7be6bcea100``
   * - ``hxe_top/power/power_compare_1.25ghz.rpt``
     - new
     - ``c8c1d42bd72d5cf0``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``30bb5a2410c112e1``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``f0d7c03119273483``
   * - ``hxe_top/power/power_report_1.25ghz.json``
     - new
     - ``05970170388e70da``
   * - ``hxe_top/power/power_report_1.25ghz.rpt``
     - new
     - ``eaaa20aa40559a21``
   * - ``hxe_top/scan/shift_capture.log``
     - replaced
     - ``6d965659cfc7a4a9``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``a89a335864a9a109``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - replaced
     - ``f1d0f8fcc0c4665b``
   * - ``hxe_top/sdc/hxe_grade.tcl``
     - new
     - ``08da26c8ef9ca1a5``
   * - ``hxe_top/sdc/hxe_top_capture.sdc``
     - unchanged
     - ``4452f2eab865e6c0``
   * - ``hxe_top/sdc/hxe_top_capture_1.188ghz.sdc``
     - new
     - ``5b6970dda80f4b2a``
   * - ``hxe_top/sdc/hxe_top_capture_1.25ghz.sdc``
     - new
     - ``1d3f961bf479f3df``
   * - ``hxe_top/sdc/hxe_top_clocks.tcl``
     - replaced
     - ``dc9c0cbc486abe65``
   * - ``hxe_top/sdc/hxe_top_func.sdc``
     - unchanged
     - ``78c1769c8dfa7058``
   * - ``hxe_top/sdc/hxe_top_func_1.188ghz.sdc``
     - new
     - ``4150caf33322e5eb``
   * - ``hxe_top/sdc/hxe_top_func_1.25ghz.sdc``
     - new
     - ``e99799b4e63b419d``
   * - ``hxe_top/sdc/hxe_top_ports.tcl``
     - replaced
     - ``4ae410e2e336d9ac``
   * - ``hxe_top/sdc/hxe_top_shift.sdc``
     - unchanged
     - ``96f8d112cb9d97dd``
   * - ``hxe_top/sdc/hxe_top_shift_1.188ghz.sdc``
     - new
     - ``4c69902916aa0560``
   * - ``hxe_top/sdc/hxe_top_shift_1.25ghz.sdc``
     - new
     - ``92078669378b245c``
   * - ``hxe_top/timing/hxe_top_capture_FF.rpt``
     - replaced
     - ``5c72acf7270d4c42``
   * - ``hxe_top/timing/hxe_top_capture_FF_1.25ghz.rpt``
     - new
     - ``7a8d025b2f0ca0a9``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``fed47e6ea0801b2a``
   * - ``hxe_top/timing/hxe_top_capture_SS_1.25ghz.rpt``
     - new
     - ``2b4707b81be19f8d``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``251b9e0e5498a23b``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF_1.25ghz.rpt``
     - new
     - ``9480edb29a869698``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``5aa1d35595cba344``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS_1.25ghz.rpt``
     - new
     - ``977dbd85bca1caa7``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``8fff10725945f13e``
   * - ``hxe_top/timing/hxe_top_flat_func_FF_1.25ghz.rpt``
     - new
     - ``dc4506ae5980cd29``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``49fb0a73403f8d73``
   * - ``hxe_top/timing/hxe_top_flat_func_SS_1.25ghz.rpt``
     - new
     - ``7125f0102fb67a5c``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``7433da797b08f66a``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF_1.25ghz.rpt``
     - new
     - ``a190706114d91a5c``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``1d19e9f3c5b8c820``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS_1.25ghz.rpt``
     - new
     - ``334c91e7dca91151``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``7d6ab7b313982cd0``
   * - ``hxe_top/timing/hxe_top_func_FF_1.25ghz.rpt``
     - new
     - ``d682606d5280a999``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``abd6603c437fbc72``
   * - ``hxe_top/timing/hxe_top_func_SS_1.25ghz.rpt``
     - new
     - ``a8703e75eb1d55fb``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``89ae522fa8d6bb68``
   * - ``hxe_top/timing/hxe_top_shift_FF_1.25ghz.rpt``
     - new
     - ``cdcfdc03a158fd60``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``98f6a9f2f14c25d2``
   * - ``hxe_top/timing/hxe_top_shift_SS_1.25ghz.rpt``
     - new
     - ``5f9a8d9881a0c7c5``

61 files replaced, 48 new and 10 unchanged against e927f20.

The power and IR drop of 1.4 at both grades come from runs release-5 (tile)
and release-5b (top, power report and combined drop).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.188 GHz
     - 1.25 GHz
     - made by
   * - power of the top with eight tiles and 16 SRAMs, func at TT, on
       ``VDD`` and ``VSS`` alike
     - 132.55 mW
     - 139.30 mW
     - sign-off's power check of ``hxe_top`` and ``hxe_top_1.25ghz``
   * - engine power, func, shift and capture at TT
     - 133.6, 73.3, 104.4 mW (1.3: 133.2, 73.2, 104.1)
     - 140.4, 77.1, 109.7 mW (1.3: 140.1, 76.9, 109.4)
     - ``make power-report``, ``hxe_top/power/power_report.rpt`` and
       ``power_report_1.25ghz.rpt``
   * - static drop of the top, func, ``VDD`` / ``VSS`` (limit 2.0%)
     - 1.678% / 1.098%
     - 1.764% / 1.154%
     - ir check of ``hxe_top`` and ``hxe_top_1.25ghz``
   * - static drop of the tile, func, ``VDD`` / ``VSS`` (limit 0.4%)
     - 0.282% / 0.311%
     - 0.296% / 0.327%
     - ir check of ``hxe_tile`` and ``hxe_tile_1.25ghz``
   * - combined drop, ``VDD`` / ``VSS`` (limit 3%)
     - 2.450% / 1.763%
     - 2.575% / 1.850%
     - ``make check-combined-ir`` and ``make check-combined-ir-1.25ghz``,
       ``ir/combined_ir.rpt`` and ``ir/combined_ir_1.25ghz.rpt``

Release 1.5
-----------

Release 1.5 is commit cbfbb0d, signed off by runs release-6 and release-7.
Its stages are those of ``mk/recover15.mk``, and ``mk/release15.mk``
applies the patches of ``eco/release15/`` to a copy of the 1.4 sources and
synthesizes the top again from it as the reference of equivalence.

Each level is the 1.4 layout with the power recovery of 1.2
run again, judged in every mode, and the revision field set to 0x04 in
metal (Nagaswaram-HXE interface, section Revision field). Cells took slower
twins of the same footprint and pins: 117 in the tile and 1,676 in the
spine. Ports, pin shapes, outlines, floorplans, the place of every cell,
the clock trees, the scan chains and the spare groups are those of 1.4, and
so is the logic but for the revision field. The margins that 1.4 kept for
the difference between the top alone and the flat engine are gone, because
that difference is gone (:doc:`integration`, Port timing, and
``runs/timing_gap.rst``). The
figures below come from run release-6.

.. list-table::
   :header-rows: 1

   * - sign-off figure, func at TT
     - tile 1.4
     - tile 1.5
     - top 1.4
     - top 1.5
   * - ``power_mw`` at 1.188 GHz
     - 6.795
     - 6.792
     - 132.548
     - 132.493
   * - ``power_mw`` at 1.25 GHz
     - 7.146
     - 7.144
     - 139.30
     - 139.25
   * - ``leakage_power_mw``
     - 0.0096
     - 0.0093
     - 2.0777
     - 2.0746
   * - setup and hold slack at 1.188 GHz
     - +39.0 ps, +7.8 ps
     - +39.0 ps, +8.0 ps
     - +43.9 ps, +7.3 ps
     - +28.4 ps, +7.3 ps
   * - setup and hold slack at 1.25 GHz
     - +8.5 ps, +7.8 ps
     - +8.5 ps, +8.0 ps
     - +12.2 ps, +7.3 ps
     - +3.3 ps, +7.3 ps

The integrator replaces the files marked replaced below and keeps the
rest. The table is written by ``make handoff-changes``
(``scripts/handoff_changes.py``) from the hand-off manifests of release-5b
and release-6b (``runs/excerpts/release5_manifest.txt``,
``runs/excerpts/release6_manifest.txt``), and gives the first 16 digits of
each file's SHA-256 in release 1.5: 89 files replaced, 6 new and 30
unchanged. The new files are the model reports. The tile's abstract is
that of 1.4. The top's abstract is replaced because 1.4's was written from
the 1.0 top's database (below); its outline and pins are
those of 1.0.

.. list-table::
   :header-rows: 1

   * - file
     - 1.5
     - SHA-256 in cbfbb0d (first 16 digits)
   * - ``hxe_tile/hxe_tile.gds``
     - replaced
     - ``b73cceb4ac017eb8``
   * - ``hxe_tile/hxe_tile.lef``
     - unchanged
     - ``6feb8b30ac57c27c``
   * - ``hxe_tile/hxe_tile.odb``
     - replaced
     - ``4b006db0a3261db7``
   * - ``hxe_tile/hxe_tile.v``
     - replaced
     - ``63cf467e79ec744b``
   * - ``hxe_tile/hxe_tile_ff.lib``
     - replaced
     - ``35eb54948717e99c``
   * - ``hxe_tile/hxe_tile_ff.spef``
     - replaced
     - ``81559bb4f391a27d``
   * - ``hxe_tile/hxe_tile_scan_chains.rpt``
     - unchanged
     - ``f6f9ec76cd5ff303``
   * - ``hxe_tile/hxe_tile_spare_cells.tsv``
     - unchanged
     - ``461fbd7a868703c9``
   * - ``hxe_tile/hxe_tile_ss.lib``
     - replaced
     - ``e1b31e16412c1376``
   * - ``hxe_tile/hxe_tile_ss.spef``
     - replaced
     - ``81559bb4f391a27d``
   * - ``hxe_tile/hxe_tile_tt.lib``
     - replaced
     - ``cdaaa88351cbfdf4``
   * - ``hxe_tile/hxe_tile_tt.spef``
     - replaced
     - ``81559bb4f391a27d``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.png``
     - replaced
     - ``b6d140abad4625e8``
   * - ``hxe_tile/ir/hxe_tile_capture_ir.rpt``
     - replaced
     - ``188ef23cccd261d6``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.png``
     - replaced
     - ``692496ce4493ead4``
   * - ``hxe_tile/ir/hxe_tile_capture_ir_1.25ghz.rpt``
     - replaced
     - ``ea221a2b83fb7c9e``
   * - ``hxe_tile/ir/hxe_tile_func_ir.png``
     - replaced
     - ``003cf3ea6b4c17f2``
   * - ``hxe_tile/ir/hxe_tile_func_ir.rpt``
     - replaced
     - ``e17626465c597ceb``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.png``
     - replaced
     - ``1c29a89fab49277d``
   * - ``hxe_tile/ir/hxe_tile_func_ir_1.25ghz.rpt``
     - replaced
     - ``531790b33a64fa67``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.png``
     - replaced
     - ``f9ef30ffa97e6931``
   * - ``hxe_tile/ir/hxe_tile_shift_ir.rpt``
     - replaced
     - ``50b6796adbc50022``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.png``
     - replaced
     - ``94a07656bf2a268f``
   * - ``hxe_tile/ir/hxe_tile_shift_ir_1.25ghz.rpt``
     - replaced
     - ``68f3201cfc8565c1``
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
   * - ``hxe_tile/timing/hxe_tile_capture_FF.rpt``
     - replaced
     - ``e4b7add68b7c09be``
   * - ``hxe_tile/timing/hxe_tile_capture_FF_1.25ghz.rpt``
     - replaced
     - ``6113a90ba51e87e5``
   * - ``hxe_tile/timing/hxe_tile_capture_SS.rpt``
     - replaced
     - ``60ccddb191f09aca``
   * - ``hxe_tile/timing/hxe_tile_capture_SS_1.25ghz.rpt``
     - replaced
     - ``12d24520af29a10c``
   * - ``hxe_tile/timing/hxe_tile_func_FF.rpt``
     - replaced
     - ``69e6c6ae489041cd``
   * - ``hxe_tile/timing/hxe_tile_func_FF_1.25ghz.rpt``
     - replaced
     - ``49bca64a9386ac7e``
   * - ``hxe_tile/timing/hxe_tile_func_SS.rpt``
     - replaced
     - ``a34062d4d3a0c94d``
   * - ``hxe_tile/timing/hxe_tile_func_SS_1.25ghz.rpt``
     - replaced
     - ``4f63bf7ca26a023c``
   * - ``hxe_tile/timing/hxe_tile_models_ff.rpt``
     - new
     - ``77264ab1330d1541``
   * - ``hxe_tile/timing/hxe_tile_models_ss.rpt``
     - new
     - ``1a3f62e12f754caf``
   * - ``hxe_tile/timing/hxe_tile_models_tt.rpt``
     - new
     - ``417dbb8bdfe040a1``
   * - ``hxe_tile/timing/hxe_tile_shift_FF.rpt``
     - replaced
     - ``76fd99328a6b3e52``
   * - ``hxe_tile/timing/hxe_tile_shift_FF_1.25ghz.rpt``
     - replaced
     - ``39df92469e45d513``
   * - ``hxe_tile/timing/hxe_tile_shift_SS.rpt``
     - replaced
     - ``dd213121f00ef00c``
   * - ``hxe_tile/timing/hxe_tile_shift_SS_1.25ghz.rpt``
     - replaced
     - ``5112277d76e521f6``
   * - ``hxe_top/hxe_top.gds``
     - replaced
     - ``d7501aba5e6240d1``
   * - ``hxe_top/hxe_top.lef``
     - replaced
     - ``969c6f9c74358b37``
   * - ``hxe_top/hxe_top.odb``
     - replaced
     - ``f3add08d43af2b94``
   * - ``hxe_top/hxe_top.v``
     - replaced
     - ``a1d39a28668c0682``
   * - ``hxe_top/hxe_top_ff.lib``
     - replaced
     - ``6d68a8ee8bde042d``
   * - ``hxe_top/hxe_top_ff.spef``
     - replaced
     - ``735cdb7b511ec323``
   * - ``hxe_top/hxe_top_scan_chains.rpt``
     - unchanged
     - ``7c20e8c013d1add3``
   * - ``hxe_top/hxe_top_spare_cells.tsv``
     - unchanged
     - ``e6d17129cfde7be5``
   * - ``hxe_top/hxe_top_ss.lib``
     - replaced
     - ``22007e880306be43``
   * - ``hxe_top/hxe_top_ss.spef``
     - replaced
     - ``735cdb7b511ec323``
   * - ``hxe_top/hxe_top_tt.lib``
     - replaced
     - ``dc9345fd6705347a``
   * - ``hxe_top/hxe_top_tt.spef``
     - replaced
     - ``735cdb7b511ec323``
   * - ``hxe_top/ir/combined_ir.rpt``
     - replaced
     - ``74b4051869a88295``
   * - ``hxe_top/ir/combined_ir_1.25ghz.rpt``
     - replaced
     - ``6889b74ca1284305``
   * - ``hxe_top/ir/hxe_top_capture_ir.png``
     - replaced
     - ``ced3209a6189e2bb``
   * - ``hxe_top/ir/hxe_top_capture_ir.rpt``
     - replaced
     - ``16c6fa6c3cf50222``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.png``
     - replaced
     - ``f4f50a965692c7a1``
   * - ``hxe_top/ir/hxe_top_capture_ir_1.25ghz.rpt``
     - replaced
     - ``3c31abdd1c99e671``
   * - ``hxe_top/ir/hxe_top_func_ir.png``
     - replaced
     - ``84cc98f6f341831d``
   * - ``hxe_top/ir/hxe_top_func_ir.rpt``
     - replaced
     - ``a34952e9b7640ea8``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.png``
     - replaced
     - ``21b4986f676f7cb9``
   * - ``hxe_top/ir/hxe_top_func_ir_1.25ghz.rpt``
     - replaced
     - ``6f9283c5b2dc764d``
   * - ``hxe_top/ir/hxe_top_shift_ir.png``
     - replaced
     - ``5b51fa07f4f8c2b1``
   * - ``hxe_top/ir/hxe_top_shift_ir.rpt``
     - replaced
     - ``e171cdaa82eaae43``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.png``
     - replaced
     - ``b74e5868b5478e0e``
   * - ``hxe_top/ir/hxe_top_shift_ir_1.25ghz.rpt``
     - replaced
     - ``b9e440bfa1f5ae7e``
   * - ``hxe_top/power/power_compare.rpt``
     - replaced
     - ``03f9b5cdaa6c54fc``
   * - ``hxe_top/power/power_compare_1.25ghz.rpt``
     - replaced
     - ``bbe7b7b94cb1c144``
   * - ``hxe_top/power/power_report.json``
     - replaced
     - ``d2f48e3d149ce8e0``
   * - ``hxe_top/power/power_report.rpt``
     - replaced
     - ``062bc1a7a16d0334``
   * - ``hxe_top/power/power_report_1.25ghz.json``
     - replaced
     - ``fb7d31d6e99bf5d3``
   * - ``hxe_top/power/power_report_1.25ghz.rpt``
     - replaced
     - ``3db2a929ff4a5fd4``
   * - ``hxe_top/scan/shift_capture.log``
     - unchanged
     - ``6d965659cfc7a4a9``
   * - ``hxe_top/scan/shift_summary.rpt``
     - replaced
     - ``8fca891d918dc3c0``
   * - ``hxe_top/scan/shift_tile.log``
     - unchanged
     - ``bea8aa73c178b5a1``
   * - ``hxe_top/scan/shift_top.log``
     - unchanged
     - ``f1d0f8fcc0c4665b``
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
     - replaced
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
     - ``603796f2cb66d717``
   * - ``hxe_top/timing/hxe_top_capture_FF_1.25ghz.rpt``
     - replaced
     - ``f957e16bff475025``
   * - ``hxe_top/timing/hxe_top_capture_SS.rpt``
     - replaced
     - ``6e320b0fb1eb9a5f``
   * - ``hxe_top/timing/hxe_top_capture_SS_1.25ghz.rpt``
     - replaced
     - ``44690eb4a81392bf``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF.rpt``
     - replaced
     - ``bb8abe4609b95001``
   * - ``hxe_top/timing/hxe_top_flat_capture_FF_1.25ghz.rpt``
     - replaced
     - ``e32320389d041f9e``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS.rpt``
     - replaced
     - ``24c526ec715f630a``
   * - ``hxe_top/timing/hxe_top_flat_capture_SS_1.25ghz.rpt``
     - replaced
     - ``bc27ff4260dd6b86``
   * - ``hxe_top/timing/hxe_top_flat_func_FF.rpt``
     - replaced
     - ``7e0103187f521154``
   * - ``hxe_top/timing/hxe_top_flat_func_FF_1.25ghz.rpt``
     - replaced
     - ``fe71555e35fbf14b``
   * - ``hxe_top/timing/hxe_top_flat_func_SS.rpt``
     - replaced
     - ``62cf37c11d235bae``
   * - ``hxe_top/timing/hxe_top_flat_func_SS_1.25ghz.rpt``
     - replaced
     - ``245afc64ad0c7922``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF.rpt``
     - replaced
     - ``77a7c1557a0e5eb6``
   * - ``hxe_top/timing/hxe_top_flat_shift_FF_1.25ghz.rpt``
     - replaced
     - ``ac8c697d91417699``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS.rpt``
     - replaced
     - ``bf445b9859c59b57``
   * - ``hxe_top/timing/hxe_top_flat_shift_SS_1.25ghz.rpt``
     - replaced
     - ``1608bcd86d7cb7e8``
   * - ``hxe_top/timing/hxe_top_func_FF.rpt``
     - replaced
     - ``3037f5ed3bbbff98``
   * - ``hxe_top/timing/hxe_top_func_FF_1.25ghz.rpt``
     - replaced
     - ``7a00824c82f8b425``
   * - ``hxe_top/timing/hxe_top_func_SS.rpt``
     - replaced
     - ``e8aa0499bc3da04a``
   * - ``hxe_top/timing/hxe_top_func_SS_1.25ghz.rpt``
     - replaced
     - ``b264adfa0721f04b``
   * - ``hxe_top/timing/hxe_top_models_ff.rpt``
     - new
     - ``0a046fb6686413e8``
   * - ``hxe_top/timing/hxe_top_models_ss.rpt``
     - new
     - ``89faac8c230337ef``
   * - ``hxe_top/timing/hxe_top_models_tt.rpt``
     - new
     - ``2d86b508e3a8a441``
   * - ``hxe_top/timing/hxe_top_shift_FF.rpt``
     - replaced
     - ``4e1ac63c95d70dbf``
   * - ``hxe_top/timing/hxe_top_shift_FF_1.25ghz.rpt``
     - replaced
     - ``f10fc20344eb02a3``
   * - ``hxe_top/timing/hxe_top_shift_SS.rpt``
     - replaced
     - ``81dea24d5e2b07d9``
   * - ``hxe_top/timing/hxe_top_shift_SS_1.25ghz.rpt``
     - replaced
     - ``8262af1f8be8c43c``

Differences from 1.4
~~~~~~~~~~~~~~~~~~~~

The 1.4 flat timing read the sequencer 23 ps tighter than the top alone,
and 1.4 kept 30 ps more there and 40 ps more at every top output. The gap
had three causes, each fixed where it lies (``runs/timing_gap.rst``). The
layout tool's timer read inputs of a gate that carry one signal as
switching together, and ``tools/timer.tcl`` now turns that off in the
sessions compared with sign-off. A flat session counted the port budgets
from a mean over the tiles' registers too, and the ports file now leaves
them out. The tile's views were written on the router's extraction, and
they are now written on the tile's sign-off extraction, which sign-off's
top run reads. The layouts of releases 1.0 to 1.4 were built and signed off
on views written on the router's own extraction, which put the 1.5 tile's
clock-to-output up to 6.6 ps late and its minimum period 9.9 ps long. The
top alone and the flat engine now agree within 3.0 ps at every register
endpoint in every mode at both corners and grades, and within 1.0 ps at
every port. The margins went, and the 1.2 recovery ran again in rounds,
each timed in every mode (``runs/recovery15.rst``). No cell moved and no
signal wire changed.

The hand-off models of 1.4 were written from the 1.0 top's database with
the 1.0 tile's slow model, because the rule read the database of the first
top stage. They are replaced in 1.5, and ``make check-models`` now
compares every model with its level's own timing at the ports
(:doc:`integration`, Views and reports).

The figures below are from the power report (``make power-report``) at
TT (0.70 V, 25 C) unless a corner is named, flat timing and the threshold
mix of the final netlists (physical cells aside, spares included). Those of
sign-off are in the table above.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (release-5, release-5b)
     - 1.5 (release-6)
   * - leakage at TT, tile and top (sign-off, 4 digits)
     - 9.56 uW, 2.0777 mW
     - 9.33 uW, 2.07455 mW
   * - spine leakage at TT and SS (power report)
     - 0.015 mW, 0.175 mW
     - 0.012 mW, 0.148 mW
   * - engine power, func, shift and capture, 1.188 GHz (power report)
     - 133.6, 73.3, 104.4 mW
     - 133.5, 73.3, 104.3 mW
   * - engine power, func, shift and capture, 1.25 GHz (power report)
     - 140.4, 77.1, 109.7 mW
     - 140.4, 77.0, 109.7 mW
   * - LVT and SLVT share of cells, tile
     - 23.3%, 1.1%
     - 22.7%, 1.05%
   * - LVT and SLVT share of cells, spine
     - 6.0%, 0.1%
     - 3.2%, 0.07%
   * - top alone against flat engine, register endpoints
     - 23 ps at the sequencer (flat-1, 1.25 GHz)
     - within 3.0 ps (gap-4)
   * - margins for the gap
     - 30 ps at ``u_seq``, 40 ps at top outputs
     - none
   * - flat timing, setup and hold, 1.188 GHz and 1.25 GHz
     - +49.7 and +7.3 ps, +8.0 and +7.3 ps
     - +28.1 and +7.3 ps, +3.1 and +7.3 ps

Runs
~~~~

A first run on cd89458 (release-6a) signed off both levels at both grades
and was stopped in its checks when the working build's rehearsal failed
its 1.25 GHz top timing on the tile's minimum period. Commit 11cc535 writes
the rehearsal tile's views on the extraction of its own timing run, as the
release's are. Run release-6 ran ``make signoff`` in a clean checkout of
11cc535 with an empty build folder (5,349 s). The flow rebuilt the 1.0 to
1.4 layouts, each byte for byte as released, the recovery with every mode
timed built 1.5 on the 1.4 layouts, and sign-off gave ``SIGNOFF PASS``
under the release bars at both levels and both grades, each configuration
with its record in ``runs/signoff.csv``, its leakage goal and a
``[frozen]`` table against 1.4 (ports, logic, clock tree, placement, pins,
pin order, outline). Every check of ``make signoff`` passed, the flat
timing at both grades, the comparison of the top alone with the flat
engine, the check of the hand-off models and the rehearsal of a metal-only
fix among them. Its ``make handoff`` then stopped on the manifest's shell
quoting, which an apostrophe in two entries ended. Commit cbfbb0d fixes
the entries and changes no layout, configuration or check. Run release-6b
ran ``make handoff`` on it in the same folder, which passed (125 files in
33 s), and ``make handoff-changes``. Run release-7 then ran ``make
signoff`` and ``make handoff`` uninterrupted in a clean checkout of
cbfbb0d with an empty build folder. Both ended with exit code 0 (5,437 s
and 229 s, 125 files), with the same verdicts and DEFs.

``make signoff-1.0`` to ``signoff-1.4`` were not run on the 1.5 commit.
They were shown to read only files that cannot change their result. ``make
release-inputs`` lists every file that they read that changed since the
commit where each last passed (3248680 for 1.0 to 1.3, b4cac4a for 1.4).
The one changed file that their sign-off reads and a layout does not, the
top's port constraints, was read by sign-off's timing in every mode and
corner of each of the six top configurations with the constraints of the
1.5 commit. The constraints as read (``effective.sdc``) equal those of the
runs that passed, 9 of 9 for each (runs sdc-check-1.0 to sdc-check-1.4).
``make signoff-1.5`` runs the same sign-off as ``make signoff``, and its
files equal those of cbfbb0d but for ``mk/signoff.mk``, whose commands for
it are the same (``make release-inputs``).

Release 2.0
-----------

Release 2.0 is commit 81cb74c, released by run release-8
(``runs/release.rst``): in a clean clone with an empty build folder,
``make signoff`` and then ``make handoff`` passed, with ``SIGNOFF PASS``
for both levels at both grades under the release bars. It is an RTL change
after the freeze, for power (Nagaswaram-HXE specification, section Clock
gating): ``eco/release20/`` patches the 1.5 copy with functional clock
gates on the register groups that hold (10 in each tile on 1,444 of its
2,496 flops, 55 in the spine) and sets the revision field to 0x05 (``ID``
0x48584505). ``mk/release20.mk`` builds the copy (``build/rel20/src``) and
its design descriptions. ``runs/clock_gating.rst`` gives the table from
which the groups were chosen.

The layouts are new. ``mk/flow20.mk`` runs the stages of 1.0 in a make of
their own on the 2.0 copy, at the 1.25 GHz grade's constraints and in the
tile outline of 1.0 to 1.5 (187 rows of 1,324 sites), so the top's outline
and every pin stay those of 1.5. The top's stages may use the kit's hold
buffers. ``mk/stages20.mk`` adds the spare groups (the tile's 12 um grid
with 30 groups, and the top's 12 um grid with 172 groups and one more from
1.4's completion stage), a speed pass a mode at the grade, and the recovery
of 1.5 with every swap timed in every mode and the layout tool's joint
reading. The configurations in ``signoff/rel20`` keep ports, pins, pin
order and outline against the 1.5 DEFs (``[frozen]``), and set the power
goals (tile 6.0 mW, top 124.0 mW at 1.188 GHz) and the leakage goals of the
released layouts (tile 0.0069 mW from 6.82 uW in run signoff-2.0-record-1,
top 2.0722 mW from 2.07217 mW in run signoff-2.0-record-7, each rounded up
to 0.1 uW; release-8 reads the same 6.82 uW and 2.07217 mW). The DEFs' MD5s
are in ``eco/release7.md5``, and release-8 rebuilt them byte for byte. The
layouts, their sign-off runs and checks are recorded in
``runs/layout20.rst``, and the release run in ``runs/release.rst``.

For a chip that uses 1.5, the outline, the pins and their order, the port
budgets and the SDC files are unchanged, and every view, extraction,
netlist, timing model and power figure is new. Nagaswaram-HXE integration,
section Release 2.0 against 1.5, lists the hand-off's files with their
checksums and what is replaced.

The tile's utilization in the 1.5 outline, 68.9% against the plan's 68.2%,
stands open in ``signoff/pending`` after three attempts
(``runs/layout20.rst``, util20-1 to -3), and the release is made from the
layout that meets every other target.

Earlier releases on the 2.0 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier releases' sign-offs ran on the 2.0 commits in the working
build (``build/`` of the main checkout, where every DEF of
``eco/start.md5`` to ``eco/release7.md5`` checks equal, as in release-8),
each under the release bars of its own configurations, and all passed:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - commands
     - duration
     - verdicts
   * - 1.0
     - 90f2757
     - ``make signoff-1.0``, exit 0
     - 3,968 s
     - ``SIGNOFF PASS hxe_tile-1.0``, ``SIGNOFF PASS hxe_top-1.0``
   * - 1.1
     - fdd83d6
     - ``make signoff-1.1``
     - 3,377 s
     - ``SIGNOFF PASS hxe_tile-1.1``, ``SIGNOFF PASS hxe_top-1.1``
   * - 1.2
     - 81cb74c
     - ``make signoff-tile-1.2``, exit 0, then ``make -o signoff-tile-1.2
       signoff-top-1.2``, exit 0
     - 1,137 s and 3,111 s
     - ``SIGNOFF PASS hxe_tile-1.2``, ``SIGNOFF PASS hxe_top-1.2``
   * - 1.3
     - fdd83d6
     - ``make signoff-1.3``, exit 0
     - 3,470 s
     - ``SIGNOFF PASS hxe_tile-1.3``, ``SIGNOFF PASS hxe_top-1.3`` (and
       the spare layout's ``frozen`` and ``equiv`` runs)
   * - 1.4
     - 81cb74c
     - ``make signoff-tile-1.4``, exit 0, then ``make -o signoff-tile-1.4
       signoff-1.4``, exit 0
     - 1,511 s and 2,058 s
     - ``SIGNOFF PASS`` for ``hxe_tile-1.4``, ``hxe_tile-1.4-1.25ghz``,
       ``hxe_top-1.4`` and ``hxe_top-1.4-1.25ghz``
   * - 1.5
     - 81cb74c
     - ``make signoff-tile-1.5``, exit 0, then ``make -o signoff-tile-1.5
       signoff-1.5``, exit 0
     - 1,425 s and 2,268 s
     - ``SIGNOFF PASS`` for ``hxe_tile-1.5``, ``hxe_tile-1.5-1.25ghz``,
       ``hxe_top-1.5`` and ``hxe_top-1.5-1.25ghz``, and the checks of
       ``signoff-scripts-1.x`` with the 1.5 gating table, which was equal
       to ``runs/clock_gating_table.rst``

Each make first merged its release's GDS files again from the DEFs, whose
MD5s the flow checks, because the GDS rules go by file dates and make found a prerequisite
newer than each GDS file; the sign-off runs judged those merges. The files that these targets read are
the same at the three commits but
for ``mk/signoff.mk``, whose change in 81cb74c moved the gating table
from ``make signoff`` to ``make signoff-1.5`` and left the recipes of
``signoff-1.0`` to ``signoff-1.4`` as they were (``git diff 90f2757
81cb74c`` changes only that file and the two worst-path scripts). The
exit status of ``make signoff-1.1`` was not kept, since the script that
ran it was stopped while it ran to keep the next runs apart; its log ends
with the top's ``SIGNOFF PASS``, the last command of the target, and holds
no make error. Where a release's tiles and top are signed off by two makes
(``-o`` marks the tile target, which is phony, as made), the same recipes
ran as in one make, split so that no more than two top sign-offs ran at
once beside release-8: the 1.4 and 1.5 tops each sign off two grades side
by side, and release-8 signed off its two tops from about 05:45 to
06:10 UTC.

The runs are recorded in ``runs/release.rst``, section Earlier releases on the 2.0 commit.

Release 2.1
-----------

Release 2.1 is commit f99ece7, signed off by run release-9 on acab374,
whose build inputs differ from f99ece7 only in the prerequisites of the
rule of the 2.0 tile's sign-off (``runs/release.rst``). It keeps the 2.0
tile and the 2.0 top but for the top's M9, and mends three faults of 2.0:

* The bumps stood 31.8 um apart, not on the 45 um checkerboard of the
  requirements. ``flow/top/bumps.tcl`` draws M9 anew on the routed 2.0 top
  (``mk/bumps21.mk``, ``runs/layout21.rst``), and the sign-off sources
  follow the new bumps (``signoff/hxe_top.power21.toml``).
* The functional assertions failed in a test started from a running frame
  or from power-up. The patches of ``eco/release21/`` hold them off while
  ``test_mode`` is 1 and add the testbench case ``test_from_frame``. The
  synthesized netlists are those of 2.0.
* The tile views that the top's sign-off read had no arcs on ``scan_en``,
  and the hand-off had top views for func only. The top's sign-off now
  reads tile views with ``scan_en`` free in every mode, and the hand-off
  holds top views for shift and capture.

Each level has its own ``[frozen]`` table: the tile's against the 1.5 tile
as in 2.0, and the top's against the 2.0 top, holding its netlist,
placement, clock tree, pins and every layer below M8
(``make check-bump-change`` holds M8 too). The hand-off's files against 2.0
are listed in Nagaswaram-HXE integration, Files of release 2.1.

