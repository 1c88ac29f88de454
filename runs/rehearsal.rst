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

rehearsal-6: the 2.0 layouts
----------------------------

Release 2.0 is a new layout of new RTL, so neither the 1.5 patch nor the
1.5 change lists fit it. ``tests/cases/rehearsal20_rtl.patch`` makes the
same eight fixes on the 2.0 sources, and ``rehearsal20_tile.changes`` and
``rehearsal20_top.changes`` were written from the 2.0 netlists. The 1.5
files stay as the record of 1.5. The starts were ``build/recover20/tile``
(``final.def`` MD5 ``ed7b4cc8a9727953afaadcf6f0329d5b``) and
``build/recover20/top`` (``0be5b2c4803e77224bb6cc75596f4762``, the top
of 16:38 UTC that the 2.0 sign-off read), with ``build/rel20/src`` and
``build/rel20/designs``. The make runs took ``-o`` for every file of the
2.0 stages that they read, ``THREADS=4`` and ``-j 2``.

Two fixes feed registers that 2.0 holds behind functional clock gates.
The tile's multiplexer feeds ``prev_low_q[0][0]``, which loads on the
release gate, and the top's feeds ``core_rdata[0]``, which loads on the
read gate. Each selects only within a load that its gate already enables
(a keep load during ``release_load``, a write during an access), so the
RTL leaves both gates' enables as they are and the change lists touch no
gate. In the netlists these flops have no select left, and the
multiplexer drives their ``D`` pins directly.

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - netlist change
     - spares
     - distance (um)
   * - tile
     - decode
     - NOR2 of ``emit_p``'s QN and ``last_p`` replaces ``emit_p`` in the
       centre load's AND3 (``_15604_``)
     - ``spare_g015_nor2_0``
     - 3.8
   * - tile
     - polarity
     - inverter before ``emit_q/D``
     - ``spare_g015_inv_0``
     - 3.2
   * - tile
     - state bit
     - ``res_last_d`` from ``res_last_q``'s QN (``_02492_``), its QN into
       ``sync_done``'s set term (``_26631_/A1``)
     - ``spare_g016_inv_1``, ``spare_g016_sdff_0``
     - 4.0, 5.0
   * - tile
     - multiplexer
     - ``keep_load ? history_q[1][0] : keep_q[0][0]`` into
       ``prev_low_q[0][0]/D``, in each lane
     - ``spare_g001_mux2_0``, ``spare_g028_mux2_0``
     - 4.6, 9.9
   * - top
     - decode
     - NOR2 of the CTRL address term's inverse and ``lockstep_flag``
       (through an inverter) into ``start``'s AND5 (``_50956_/E``)
     - ``spare_g078_inv_0``, ``spare_g078_nor2_0``
     - 5.9, 4.4
   * - top
     - polarity
     - ``busy`` in place of its inverse in the STATUS term
       (``_42823_/B2``)
     - ``spare_g092_inv_1``
     - 7.4
   * - top
     - state bit
     - ``irq_pending`` on a spare flop of the spine's gated clock,
       ``core_irq`` from its QN through an inverter
     - ``spare_g079_sdff_0``, ``spare_g079_inv_1``
     - 5.1, 8.3
   * - top
     - multiplexer
     - ``port_write ? port_wdata[0] : D`` into ``core_rdata[0]/D``
     - ``spare_g081_mux2_0``
     - 3.0

The 2.0 netlists differ from 1.5 in ways that changed the lists. The
tile's decode needs one NOR2 in place of two gates, because ``last_p``'s
true value exists and the centre load is one AND3 with ``own_p``. The top
holds only the inverse of ``lockstep_flag``, so its decode takes an
inverter beside the NOR2. The tile's ``_02491_``, which 1.5 named as
``res_last_q``'s QN, is ``own_last_q``'s in 2.0: a list carried over from
1.5 would have resolved there and failed only ``equiv``. The tile's
mux2 in the second lane came from group 28, 9.9 um away, against a reach
of 15.1 um.

The stage's own lines::

   tile: metal_eco: 11 changes, rerouting 24 nets
   tile: 6_metal_eco: worst slack max 14.1, worst slack min ss 31.0, worst slack min ff 9.9
   top:  metal_eco: 10 changes, rerouting 20 nets
   top:  6_metal_eco: worst slack max 35.3, worst slack min ss 28.8, worst slack min ff 9.2

Neither level had a DRC or antenna violation after the change. The
detailed router cleared the violations of its first pass (5 in the tile,
20 at the top). The result DEFs
were ``83ca27d6456b6297f6690a448f11e360`` (tile) and
``efe5c81b6b5e97f45e16266d59703a29`` (top).

The runs were made in steps between commits c3a4275 and 0a53a95, as the
layouts came in. The top's stage ran a second time when the 2.0 top was
written again at 16:38 UTC with the same netlist connections and 142
cells of other threshold classes, and its four sign-off runs were made on
that start. ``make check-rehearsal`` on commit 9191e99 then found every
report up to date and passed with ``8 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures (ps)
   * - ``tile_frozen``
     - ``PASS  frozen       5 of 5 items passed``
     -
   * - ``tile_equiv``
     - ``PASS  equiv        5 of 5 items passed``
     - 2,497 registers, with ``scan_en = 0``
   * - ``tile_timing``
     - ``SIGNOFF PARTIAL hxe_tile-rehearsal (not signed off): 8 passed``
     - setup 32.9, hold 5.0
   * - ``tile_timing125``
     - ``SIGNOFF PARTIAL hxe_tile-rehearsal-1.25ghz (not signed off): 8 passed``
     - setup 8.1, hold 5.0
   * - ``top_frozen``
     - ``PASS  frozen       5 of 5 items passed``
     -
   * - ``top_equiv``
     - ``PASS  equiv        6 of 6 items passed``
     - with ``scan_en = 0`` and ``scan_enable_driver/A = 1``
   * - ``top_timing``
     - ``SIGNOFF PARTIAL hxe_top-rehearsal (not signed off): 8 passed``
     - setup 36.6, hold 8.5
   * - ``top_timing125``
     - ``SIGNOFF PARTIAL hxe_top-rehearsal-1.25ghz (not signed off): 8 passed``
     - setup 11.2, hold 8.5

Against the 2.0 sign-off runs of the starts, the fix moves the tile's
worst setup at 1.188 GHz from 40.3 ps (``u_coef.pass_q[1]``) to 32.9 ps at
``u_ctrl.emit_q``, whose input from ``win_emit`` now passes the inverter.
The tile's worst hold falls from 5.8 to 5.0 ps at the same endpoint,
``u_lane0.history_q[40]/SI`` from ``scan_in[0]``. At 1.25 GHz the tile's
worst setup stays 8.1 ps on a product register. The top is unchanged
within 0.2 ps at both grades (start 36.8 and 11.2 ps, hold 8.5 ps).

``make check-rehearsal-wrong`` on 9191e99 passed::

   metal_eco: gate res_last_delay: clock root rst_n reaches no register
   metal_eco: spare_g016_inv_1/A is an input, and no net _02492_old exists
   metal_eco: gate centre_load on spare_g015_nand2_0, 5.4 um from _15604_
     fail registers: 1 of 2497 registers' next states differ from the synthesised netlist: u_ctrl.tap_valid_q
   check-rehearsal-wrong PASS

Touched paths on 2.0
~~~~~~~~~~~~~~~~~~~~

``make rehearsal-start-timing rehearsal-paths`` on 9191e99 timed the
starts at 1.188 GHz and gave the worst slack at each touched endpoint
(``runs/excerpts/rehearsal20_paths.txt``), setup at SS and hold at SS and
FF over the three modes, in ps.

.. list-table::
   :header-rows: 1

   * - endpoint
     - start, setup and hold
     - 1.188 GHz
     - 1.25 GHz
   * - tile ``spare_g016_sdff_0/D``
     -
     - 639.6, 22.0
     - 597.9, 22.0
   * - tile ``u_ctrl.emit_q/D``
     - 63.6, 12.2
     - 32.8, 15.0
     - 20.3, 15.0
   * - tile ``u_ctrl.sync_done/D``
     - 56.8, 15.2
     - 56.3, 14.5
     - 35.5, 14.5
   * - tile ``u_ctrl.tap_valid_q/D``
     - 204.6, 22.8
     - 204.2, 22.0
     - 183.3, 22.0
   * - tile ``u_lane0.prev_low_q[0]/D``
     - 638.5, 26.9
     - 306.7, 44.7
     - 265.0, 44.7
   * - tile ``u_lane1.prev_low_q[0]/D``
     - 642.3, 27.9
     - 139.7, 51.1
     - 98.0, 51.1
   * - top ``spare_g079_sdff_0/D``
     -
     - 433.3, 37.3
     - 391.6, 37.3
   * - top ``u_regs.u_core.core_irq/D``
     - 426.1, 40.3
     - 649.1, 33.6
     - 607.3, 33.6
   * - top ``u_regs.u_core.core_rdata[0]/D``
     - 147.7, 74.9
     - 103.5, 88.7
     - 70.1, 88.7
   * - top ``u_regs.u_core.start/D``
     - 223.9, 71.5
     - 213.1, 71.5
     - 179.7, 71.5

The least setup slack on a touched path is 32.8 ps at 1.188 GHz and
20.3 ps at 1.25 GHz in the tile, at ``emit_q``, and 103.5 and 70.1 ps at
the top, at ``core_rdata[0]`` behind the multiplexer. The least hold slack
is 14.5 ps in the tile (``sync_done``) and 33.6 ps at the top
(``core_irq``). The ``prev_low_q`` paths lost 332 and 503 ps to
``keep_load`` and keep more slack than on 1.5 (132.0 and 105.0 ps there).

The spare flops took ``clknet_leaf_32_clk`` (29 registers, the nearest
0.6 um away) in the tile and ``clknet_leaf_182__14183_`` (16 registers,
2.7 um) of the spine's gated tree. In sign-off's ``func`` at SS the tile's
leaf moved from 237.4 to 238.4 ps to 237.9 to 238.8 ps and the top's from
468.9 to 470.6 ps to 469.4 to 471.2 ps, with the spare flops at 238.5 and
469.7 ps. Each spread changed by 0.2 ps or less.

The script follows the touched cells forward only, so it misses a path
that a new load slows on an existing net. The tile's output
``xch_left0[0]`` shares ``keep_q[0][0]``'s net with the first lane's
multiplexer and fell from 43.5 to 38.3 ps of setup at 1.188 GHz (25.8 ps at
1.25 GHz), found by reading sign-off's tables. Other nets that took a load
were not searched. The open items of 1.3 hold on 2.0 as well: the patched
RTL was not simulated, sign-off's ``rtl``, ``gatesim``, ``crossings``,
``drc`` and ``lvs`` checks were not run, the spare flops are not scanned,
and the starts were not timed at 1.25 GHz in this run.

rehearsal-7: the 2.0 top of layout20-4
--------------------------------------

The top of layout20-4 (``runs/layout20.rst``) is a new layout of the same
netlist, and the buffer net that the top's change list took for
``port_wdata[0]`` (``net4449``) is named anew in it. Commit dc3d6a7 takes
that signal from synthesis's inverter of the register's ``QN``
(``_18377_``), whose name the layouts keep. ``make -j 2 check-rehearsal``
then ran in the working build on the tile of ``eco/release7.md5`` and the
top of layout20-4 (``d6e28b8b...``): all eight sign-off runs passed (frozen,
equivalence and timing at both grades at both levels), ``8 passed, 0
failed``. The top's spares lay 2.5 to 9.9 um from their cells
(``spare_g078_inv_0``, ``spare_g092_nor2_0``, ``spare_g092_inv_1``,
``spare_g079_sdff_0`` and the others in ``build/rehearsal/top/metal_eco.log``).
The tile's change list and its spares are those of rehearsal-6.
