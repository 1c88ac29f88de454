Rehearsal of a metal-only fix
=============================

Release 1.3 placed spare-cell groups in the routed layouts, but its
metal-only stage had mapped no gate onto a spare of a signed-off layout.
These runs map one fix of each of the four kinds onto the spares of both
levels of release 1.3 and judge the result with sign-off. No release
carries the fix (``tests/cases/rehearsal_rtl.patch``). The starts were the
1.3 layouts of this build, ``build/spare/tile/final.def`` (MD5
``cc36f569d099cddb86246b580969f61f``) and ``build/metal/top/final.def``
(``13eb74bb505de212f684d5cc18be9e9a``). Layout steps ran at 4 threads and
sign-off at ``-j 4``.

The fixes
---------

The change lists are ``tests/cases/rehearsal_tile.changes`` and
``rehearsal_top.changes``. Each gate names the cell that it joins
(``at=``), and its distance is from that cell's centre to the spare's,
Manhattan. The tile's fixes lie in the control block at the middle of its
south edge, under group 15, and in the two lanes. The top's lie in the
register core in the middle column, under groups 51 and 52.

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - RTL change
     - spares
     - distance (um)
   * - tile
     - decode
     - ``center_load`` also needs ``!last_p``
     - ``spare_g015_nand2_0``, ``spare_g015_nor2_0``
     - 3.7, 3.9
   * - tile
     - polarity
     - ``emit_q <= !win_emit``
     - ``spare_g015_inv_0``
     - 4.6
   * - tile
     - state bit
     - ``res_last_d``, one cycle after ``res_last_q``, sets ``sync_done``
     - ``spare_g015_inv_1``, ``spare_g015_sdff_0``
     - 5.1, 9.6
   * - tile
     - multiplexer
     - bit 0 of ``prev_low_q[0]`` from ``history_q[1]`` while ``keep_load``,
       in each lane
     - ``spare_g001_mux2_0``, ``spare_g025_mux2_0``
     - 8.2, 3.9
   * - top
     - decode
     - ``start`` also needs ``!lockstep_flag``
     - ``spare_g051_nor2_0``
     - 2.9
   * - top
     - polarity
     - ``STATUS`` bit 0 reads ``!busy``
     - ``spare_g051_inv_0``
     - 1.0
   * - top
     - state bit
     - ``irq_pending`` between the flags and ``core_irq``
     - ``spare_g052_sdff_0``, ``spare_g052_inv_0``
     - 1.2, 2.2
   * - top
     - multiplexer
     - a write returns ``port_wdata[0]`` in ``core_rdata[0]``
     - ``spare_g052_mux2_0``
     - 2.1

Every spare came from the group nearest its logic, and the farthest, the
tile's flop, lies 9.6 um from ``res_last_q`` against a reach of 15.1 um.
The flops are held to their true state: an inverter gives the spare flop
its ``D`` in the tile and ``core_irq`` its ``D`` at the top, so that each
spare's ``QN`` reads as the inverse of its register, as on every other flop
of the netlists. The tile's polarity fix could have used the flop's own
``QN`` beside it, and the inverter was taken to exercise the kind.

rehearsal-1: make check-rehearsal
---------------------------------

``make check-rehearsal`` ran on commit f3077ad. The top's stage ran after
157f0f5 had changed the stage, and ``make build/rehearsal/tile/final.def``
on 157f0f5 then gave the same tile DEF. The stage wrote the same DEFs as a
first pass with the starts copied elsewhere: ``build/rehearsal/tile``
``86aa1eb8766a2376aef413e54bc53de3`` and ``build/rehearsal/top``
``2706573df452b213a19d91841abcee81``. ``make metal-top`` on 157f0f5 gave
the 1.3 top's ``13eb74bb505de212f684d5cc18be9e9a`` again.

::

   tile: metal_eco: 12 changes, rerouting 25 nets
   tile: 6_metal_eco: worst slack max 12.1, worst slack min ss 27.0, worst slack min ff 7.1
   top:  metal_eco: 9 changes, rerouting 17 nets
   top:  6_metal_eco: worst slack max 26.0, worst slack min ss 29.2, worst slack min ff 10.5

The nets rerouted, as the stage lists them::

   tile: _02481_ _02482_ _02491_ _05843_ _10561_ _13312_ _15567_ clknet_leaf_48_clk net1562 net507 net510
         net812 net846 spare_g001_tie_lo spare_g015_tie_lo spare_g025_tie_lo, and the new nets
         rehearsal_centre_last rehearsal_centre_load rehearsal_emit_n rehearsal_lane0_prev_low
         rehearsal_lane1_prev_low rehearsal_res_last rehearsal_res_last_d_n spare_g001_mux2_0_select_n
         spare_g025_mux2_0_select_n
   top:  _15833_ _18156_ _25065_ _25462_ _36243_ clknet_leaf_64__14183_ net3883 net5279 spare_g051_tie_lo
         spare_g052_tie_lo u_regs.u_core.rev_read[0], and the new nets rehearsal_irq_pending
         rehearsal_irq_pending_n rehearsal_read_0 rehearsal_start_ctrl rehearsal_status_idle
         spare_g052_mux2_0_select_n

Each group that gave a spare had its tie net rerouted, because the spare's
pins left it, and each multiplexer brought the net of its select inverter.
The tile's 25 are the 16 that the lists touch and 9 new ones. At the top
the detailed router cleared one M2 spacing violation beside the decode's
NOR2 by moving ``_34983_``, so sign-off counts 18 nets rerouted against
the stage's 17. Neither level had a DRC or antenna violation after the
change.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``tile_frozen``
     - ``PASS  frozen       5 of 5 items passed``
     - 0 cells added, removed, resized or moved, 25 nets rerouted
   * - ``tile_equiv``
     - ``PASS  equiv        5 of 5 items passed``
     - 2,496 registers, with ``scan_en = 0``
   * - ``tile_timing``
     - ``SIGNOFF PARTIAL hxe_tile-rehearsal (not signed off): 8 passed``
     - setup 19.1 ps, hold 7.2 ps
   * - ``tile_timing125``
     - ``SIGNOFF FAIL hxe_tile-rehearsal-1.25ghz (not signed off): 7 passed; failed: slack``
     - setup -22.6 ps, hold 7.2 ps
   * - ``top_frozen``
     - ``PASS  frozen       5 of 5 items passed``
     - 0 cells added, removed, resized or moved, 18 nets rerouted
   * - ``top_equiv``
     - ``PASS  equiv        6 of 6 items passed``
     - with ``scan_en = 0`` and ``scan_enable_driver/A = 1``
   * - ``top_timing``
     - ``SIGNOFF PARTIAL hxe_top-rehearsal (not signed off): 8 passed``
     - setup 29.1 ps, hold 10.5 ps
   * - ``top_timing125``
     - ``SIGNOFF FAIL hxe_top-rehearsal-1.25ghz (not signed off): 7 passed; failed: slack``
     - setup -12.8 ps, hold 10.5 ps

Both levels are equal to the patched RTL, synthesized again, and keep
their base layers, placement, ports, pins and outline. Both meet timing at
1.188 GHz. At 1.25 GHz the tile misses by 22.6 ps on a multiplier path,
``u_lane1.win_q[14]`` to ``u_lane1.v_product_q[42]``, with 287 endpoints
failing. The top misses by 11.9 ps in ``func`` and ``capture``
(``spine_rst_n`` to ``u_coll.credit_return``), by 12.8 ps in ``shift``
(``in_valid`` to ``u_dist.pin_data_q[175]``) and by 28.2 ps on the tiles'
minimum period at ``u_tile0/clk``. Every touched path keeps positive slack
at that grade (below). The starts were not timed at 1.25 GHz. The target
therefore fails today, and can pass only once the layouts of release 1.4
stand in for the starts.

Touched paths
-------------

``make rehearsal-start-timing`` timed both starts at 1.188 GHz on the
rehearsal's terms (run rehearsal-3, tile setup 19.4 ps and hold 8.0 ps,
top 29.1 ps and 10.5 ps), and ``make rehearsal-paths`` gave the worst
slack at each endpoint that a touched cell reaches, setup at SS and hold at
SS and FF over the three modes, in ps. The spare flops were untimed in the
starts, because their clocks were tied.

.. list-table::
   :header-rows: 1

   * - endpoint
     - start, setup and hold
     - 1.188 GHz
     - 1.25 GHz
   * - tile ``spare_g015_sdff_0/D``
     -
     - 642.0, 32.0
     - 600.3, 32.0
   * - tile ``u_ctrl.emit_q/D``
     - 69.1, 17.8
     - 38.6, 20.9
     - 26.1, 20.9
   * - tile ``u_ctrl.sync_done/D``
     - 159.4, 40.0
     - 160.7, 38.4
     - 139.8, 38.4
   * - tile ``u_ctrl.tap_valid_q/D``
     - 162.8, 36.3
     - 162.3, 36.4
     - 141.4, 36.4
   * - tile ``u_lane0.prev_low_q[0]/D``
     - 273.3, 50.5
     - 133.4, 50.5
     - 91.6, 50.5
   * - tile ``u_lane1.prev_low_q[0]/D``
     - 377.9, 43.8
     - 105.2, 54.0
     - 63.4, 54.0
   * - top ``spare_g052_sdff_0/D``
     -
     - 394.9, 63.3
     - 353.2, 63.3
   * - top ``u_regs.u_core.core_irq/D``
     - 389.7, 65.1
     - 677.2, 27.1
     - 635.5, 27.1
   * - top ``u_regs.u_core.core_rdata[0]/D``
     - 116.2, 57.5
     - 74.4, 72.1
     - 41.0, 72.1
   * - top ``u_regs.u_core.start/D``
     - 225.8, 80.7
     - 219.3, 73.8
     - 185.9, 73.8

The least setup slack on a touched path is 38.6 ps at 1.188 GHz and
26.1 ps at 1.25 GHz in the tile, at ``emit_q``, whose input from
``win_emit`` takes the inverter, and 74.4 and 41.0 ps at the top, at
``core_rdata[0]`` behind the multiplexer. The multiplexers cost 140 and 273 ps on the lanes' release
paths, because ``keep_load`` now selects the bit and comes from the
control block across the tile. The least hold slack on a touched path is
20.9 ps in the tile and 27.1 ps at the top, where ``core_irq`` is now fed
by a flop beside it through one inverter.

Clock of the spare flops
------------------------

The tile's flop took ``clknet_leaf_48_clk`` (31 registers, the nearest
3.8 um away) and the top's ``clknet_leaf_64__14183_`` (33 registers, the
nearest 0.6 um away) of the spine's gated tree, from
``u_test_clock.u_gate_spine.u_icg/GCLK``. The stage's figures are its own
extraction, the latest edge at SS with the late derate, and sign-off's are
the clock arrival at each sink in ``func`` at SS.

.. list-table::
   :header-rows: 1

   * - leaf
     - source
     - latency before (ps)
     - skew before (ps)
     - latency after (ps)
     - skew after (ps)
     - spare flop (ps)
   * - tile ``clknet_leaf_48_clk``
     - stage
     - 178.4 to 179.1
     - 0.7
     - 179.0 to 180.2
     - 1.2
     - 180.2
   * - tile ``clknet_leaf_48_clk``
     - sign-off
     - 163.2 to 163.8
     - 0.6
     - 164.0 to 165.0
     - 1.0
     - 165.0
   * - top ``clknet_leaf_64__14183_``
     - stage
     - 416.4 to 418.0
     - 1.7
     - 416.8 to 418.4
     - 1.6
     - 417.3
   * - top ``clknet_leaf_64__14183_``
     - sign-off
     - 390.4 to 391.8
     - 1.4
     - 390.7 to 392.0
     - 1.3
     - 391.1

The new sink and the leaf's rerouted wire delay the tile's leaf by 0.8 to
1.2 ps and widen its spread by 0.4 ps, with the spare flop last. At the top
the leaf is a little later and no wider. Sign-off's skew of each level is
unchanged (7.1 ps in the tile, 25.1 ps at the top), and the mean clock
latency rises by 0.03 ps in the tile. The leaf's later clock moves the
tile's worst hold from ``u_lane1.win_q[32]`` (8.0 ps) to
``u_lane1.win_q[1]`` on that leaf, whose input hold from ``win_data1[1]``
falls from 8.5 to 7.2 ps. The tile's worst setup falls by 1.0 ps on
``u_lane1.v_product_q[42]``, whose clocks moved by at most 0.1 ps, so the
change there comes from the rerouted nets beside the path.

rehearsal-2: make check-rehearsal-wrong
---------------------------------------

On commit 157f0f5 each wrong list failed as required::

   metal_eco: gate res_last_delay: clock root rst_n reaches no register
   metal_eco: spare_g015_inv_1/A is an input, and no net _02491_old exists
   metal_eco: gate centre_load on spare_g015_nand2_1, 4.1 um from _27492_
   SIGNOFF FAIL hxe_tile-rehearsal (not signed off): 0 passed; failed: equiv
     fail registers: 1 of 2496 registers' next states differ from the synthesised netlist: u_ctrl.tap_valid_q
   check-rehearsal-wrong PASS

rehearsal-4: the 1.4 layouts
----------------------------

``make check-rehearsal`` ran again in the working tree on commit 387875f
with the starts pointed at the 1.4 layouts (``build/trim/tile`` and the
top after its speed ECO, trim and added spare groups, before the
sequencer margin of the last top), the 1.4 sources and designs and the
13.6 um reach of 1.4. Every change list resolved on the 1.4 netlists, the
same spares took the same gates at the same distances, and all eight runs
passed: ``8 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - level
     - frozen
     - nets rerouted
     - setup / hold, 1.188 GHz (ps)
     - setup / hold, 1.25 GHz (ps)
   * - tile
     - PASS, no cell added or moved
     - 25
     - +37.9 / +7.2
     - +8.5 / +7.2
   * - top
     - PASS, no cell added or moved
     - 18
     - +43.9 / +7.3
     - +12.2 / +7.3

Against the 1.4 starts (tile +39.0 / +7.8 and +8.5 / +7.8 ps, top
+43.9 / +7.3 and +12.3 / +7.3 ps in sign-off's record runs) the fix costs
the tile 0.6 ps of hold, at the same ``u_lane1.win_q[1]`` input as on
1.3, and leaves both levels' worst setup paths, which it does not touch.
The spare flops' leaves:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks
     - latency before (ps)
     - latency after (ps)
     - skew before, after (ps)
     - spare flop (ps)
   * - tile ``clknet_leaf_48_clk``
     - 31, 32
     - 178.4 to 179.1
     - 179.0 to 180.2
     - 0.7, 1.2
     - 180.2
   * - top ``clknet_leaf_64__14183_``
     - 33, 34
     - 416.4 to 418.1
     - 416.8 to 418.4
     - 1.7, 1.6
     - 417.3

These are the stage's own figures (``reports/metal_eco_leaves.tsv``). The
touched paths' own slack on 1.4 (``make rehearsal-paths``) was not run, and
release-5 runs the check again on the final 1.4 top.

Open
----

The change lists name nets of the netlists (for example ``_10561_``),
which resolved on both 1.3 and 1.4. The stage stops on an input named to a missing net, but a net that keeps
its name and changes its function would pass the stage and fail ``equiv``.
The patched RTL was not simulated, and sign-off's ``rtl``, ``gatesim``,
``crossings``, ``drc`` and ``lvs`` checks were not run on the rehearsal.
The spare flops hold no scan position, and ``irq_pending`` and
``res_last_d`` are therefore not scanned.

On the 1.5 layouts
------------------

Run rehearsal-5 made the same rehearsal on the 1.5 layouts (``make
check-rehearsal``, then ``make rehearsal-start-timing rehearsal-paths`` on
commit 11cc535), with the rehearsal tile's views written on the extraction
of its own timing run. All eight sign-off runs passed, and every touched
path meets both grades. The tightest is the tile's ``u_ctrl.emit_q`` at
26.5 ps of setup at 1.25 GHz (69.1 ps before the change), and at the top
``u_regs.u_core.core_rdata[0]`` at 65.0 ps (140.2 ps before). The spare
flops' clock leaves spread by 1.0 ps (tile) and 1.3 ps (top), as on 1.3.
The tables are in ``runs/excerpts/rehearsal15_paths.txt``.

The first try of the same run, with the rehearsal tile's views written on
the router's extraction as before, failed the top's 1.25 GHz timing on the
tile's minimum period (-1.57 ps at ``u_tile0/clk``), which those views put
at 801.6 ps; views on the rehearsal tile's sign-off extraction put it at
791.6 ps.
