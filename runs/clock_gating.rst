Clock gating of release 1.5
===========================

Run gating-1 ran ``make gating-table`` and ``make gating-table-wrong`` on
commit 602c7d3, with the two release netlists marked old (``make -o``) so
that no stage of the flow could start. The build folder read the 1.5
sources, netlists and sign-off runs of run release-7 (``rel15/src``,
``recover15/tile``, ``metal15/top`` and ``signoff/rel15``) and wrote only
``build/gating``. Both targets passed, and the rebuilt table was equal to
``runs/clock_gating_table.rst``, which holds every register family of both
levels. ``make gating-table`` took 10 s. ``make gating-table-wrong`` saw
each bad input fail with its own message:

::

   FAIL gating table: build/gating/wrong/tile.v: flop u_coef.cfg_spare_q[0]$_DFF_P_ maps to no register of the RTL (u_coef.cfg_spare_q)
   FAIL gating table: missing input build/gating/wrong/absent/report.json
   FAIL gating table: build/gating/wrong/counts.txt: no count for top - u_coll.store[3]

Both targets are run by ``make signoff-1.5``, after the 1.5 sign-off runs
that the table reads (``mk/signoff.mk``). Run release-8 on 90f2757, where
``make signoff`` ran them, stopped because a clean build holds no 1.5 top
sign-off and no 1.25 GHz tile sign-off of 1.5 (``runs/release.rst``).

Method
------

A group is one RTL register, or one entry of a register array, with one
load condition. ``scripts/gating_table.py`` maps each flop of the final
netlists to its group by name, checks the register against the RTL of 1.5
and fails on a flop that it cannot map. The 30 spare flops of the tile and
the 123 of the top have their clocks tied off and are left out. The tile
has 2,495 flops in 133 groups and the spine 12,079 in 561.

The load share of a group is the share of func cycles in which at least
one of its flops changes value. A generated probe, bound into the top
bench, sampled every group on each edge of its root clock while the
simulator ran the 1.5 RTL with ``+test=workload +seed=1``. That run counted
41,439 core cycles and 6,978 register cycles with ``BENCH PASS``, one core
cycle fewer than sign-off's activity run, whose stream started one cycle
later. Tile groups are averaged over the eight tiles, which differ by at
most 0.003 (``u_lane1.res_data``). A gate opens in at least these cycles, so the share is the best
that an enable can reach.

In shift every scanned flop toggles with the chain, so a gate's test
enable (``SE`` held by ``scan_en``) passes every shift edge. Gating
changes nothing in shift except for the gates' own clock pins.

The power of a group is the sum over its flops in sign-off's
``power/instances.tsv`` (TT, func mode), in which a flop's internal power
holds that of its clock pin. The clock-pin part is taken from the flop's
Liberty at TT for a flop that holds its value, at the run's clock slew,
with both supply pins summed as sign-off's timer sums them. For the 800
coefficient-store flops, which load in almost no cycle, this gives
1.1484 mW against 1.1489 mW of internal power in sign-off. The clock tree
share of a group is an estimate: the power of each clock buffer is split
over its sinks in equal parts, and a group takes the parts of its flops.

A gate costs the ``ICGx1_ASAP7_75t_R`` at TT with its enable high in the
load share of cycles, its leakage, and the load of its clock pin on the
tree above it. Where the RTL has no load condition (``new enable`` in the
table), the enable adds the median power of an ``AND2x2_ASAP7_75t_R`` of
the same run. A gate over one entry removes the entry's hold multiplexers
(the cells of the D cone that read the flop's own output), while one gate
over several entries keeps them. The estimated saving is
(1 - load share) x (clock-pin internal + tree share) + removed
multiplexers - gate cost. The 1.25 GHz figures use sign-off's 1.25 GHz
power tables and that period for the Liberty terms, with the same shares.

A group stays ungated where it loads in more than half the cycles, where
the saving is below the gate's own cost (the cost leaves out the enable's
wiring and timing), and in the synchronizers, the reset synchronizers and
the test clock controller, which must see every edge. Of several gate
layouts for one array, the one with the largest saving is chosen.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - gating-1
   * - tile func power at 1.188 GHz, sum of the instance table
     - 6.7925 mW, as in the report
   * - tile coefficient store, 800 flops (``u_coef.store_q``)
     - 1.1491 mW
   * - tile coefficient outputs, 100 flops (``u_coef.coef_v``, ``coef_h``)
     - 0.1856 mW
   * - tile clock tree, 92 buffers
     - 1.5441 mW
   * - spine func power at 1.188 GHz without macros
     - 35.9188 mW, as in the report
   * - spine clock tree, 454 buffers
     - 7.9159 mW

The spine's output buffer store ``u_coll.store`` has 17 entries of 192
flops (3,264). The other two of the 19 output buffer entries are the
output and spare registers (``out_data``, ``spare_data``).

Groups
------

The larger families at 1.188 GHz, in uW per copy of the level:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - flops
     - load share
     - clock pins
     - tree share
     - saving
     - decision
   * - tile
     - ``u_coef.store_q[p][a][k]``
     - 800
     - 0.0000
     - 1,148.4
     - 501.4
     - 1,647.7
     - one gate over the store
   * - tile
     - ``u_lane*.keep_q``, ``prev_high_q``, ``prev_low_q``
     - 408
     - 0.0070
     - 551.3
     - 249.5
     - 785.4
     - one gate per register
   * - tile
     - ``u_lane*.halo_left_q``, ``halo_right_q``
     - 136
     - 0.0062
     - 183.4
     - 82.9
     - 258.1
     - one gate per register
   * - tile
     - ``u_coef.coef_v``, ``coef_h``
     - 100
     - 0.0001
     - 184.7
     - 62.8
     - 244.2
     - one gate each, new enable
   * - tile
     - ``u_lane*.h_product_q``, ``v_product_q``, ``taps_q``,
       ``history_q``, ``win_q``
     - 926
     - 0.83 to 0.85
     - 1,366.8
     - 570.1
     -
     - ungated, loads in most cycles
   * - spine
     - ``u_coll.store[i]``
     - 3,264
     - 0.0000
     - 4,686.6
     - 1,937.5
     - 6,622.2
     - one gate over the store
   * - spine
     - ``u_bank*.left_hold``, ``right_hold``
     - 1,088
     - 0.0062
     - 1,476.9
     - 637.3
     - 2,047.1
     - one gate per register
   * - spine
     - ``xch_left_q[i]``
     - 527
     - 0.0070
     - 711.9
     - 309.8
     - 1,012.9
     - one gate over the array, new enable
   * - spine
     - ``u_bank*.win_data``, ``capture_q``, ``corrected_q``,
       ``write_word_q``, ``u_dist.stage_q[i]``, ``xch_right_q[i]``
     - 4,671
     - 0.74 to 0.85
     - 6,735.5
     - 2,775.9
     -
     - ungated, loads in most cycles
   * - spine
     - 16 one-flop groups of each bank (``u_bank*.sec_flag`` and others)
     - 160
     - 0 to 0.026
     - 234.5
     - 95.8
     -
     - ungated, each would save 0.2 to 0.7 uW against a gate cost of 1.7 uW

The remaining groups are small registers of the controller, sequencers
and register file, each family saving from 2.3 to 122 uW. The table in
``runs/clock_gating_table.rst`` lists them all.

Flops under one gate
--------------------

A gate per entry removes the entry's write multiplexers, because the entry
then loads in every cycle that its clock passes. One gate over a whole
store keeps them, since each entry still needs its own load condition
below the gate, and its enable is the store's write strobe. Both stores
load so rarely that their multiplexers draw almost nothing, so the larger
gate wins by the cost of the gates it saves.

.. list-table::
   :header-rows: 1

   * - store
     - layout
     - gates
     - flops under one gate
     - gate cost (uW)
     - saving at 1.188 GHz (uW)
   * - ``u_coef.store_q``
     - per entry
     - 80
     - 10
     - 134.4
     - 1,515.5
   * - ``u_coef.store_q``
     - per pass
     - 8
     - 100
     - 13.4
     - 1,636.3
   * - ``u_coef.store_q``
     - whole store
     - 1
     - 800
     - 1.7
     - 1,647.7
   * - ``u_coll.store``
     - per entry
     - 17
     - 192
     - 28.8
     - 6,595.6
   * - ``u_coll.store``
     - whole store
     - 1
     - 3,264
     - 1.7
     - 6,622.2

The per-entry layout would instead remove 1,136 multiplexer and inverter
cells of the coefficient store and 3,110 of the output buffer store, which
is area, not power. The router builds the tree below each gate, as it does
below the spine gate today.

Saving
------

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - gates
     - flops under gates
     - saving (mW)
     - of the level's power
     - all copies (mW)
   * - tile
     - 1.188 GHz
     - 18
     - 1,469
     - 2.979
     - 43.9%
     - 23.83 (8 tiles)
   * - tile
     - 1.25 GHz
     - 18
     - 1,469
     - 3.135
     - 43.9%
     - 25.08 (8 tiles)
   * - spine
     - 1.188 GHz
     - 101
     - 5,431
     - 10.602
     - 29.5%
     - 10.60
   * - spine
     - 1.25 GHz
     - 101
     - 5,431
     - 11.155
     - 29.5%
     - 11.16

Estimates and what was not checked
----------------------------------

The tree share, the gate cost and the enable cost are estimates. The tree
share assumes that a group's part of every buffer above it goes with its
clock, which overstates the saving in the upper levels of the tree. The
hold multiplexers are found by their feedback from the flop's output, so a
multiplexer that synthesis merged into other logic is missed.

The workload keeps ``out_ready`` high, so the output buffer store never
fills. Under back-pressure it loads, its gate opens and that part of the
saving falls. The groups marked ``new enable`` need an enable in the RTL
that covers every change, which is not written.

No gate was inserted, so nothing was synthesized, timed, proven equal or
signed off with gates, and the figures are those of the ungated 1.5
netlists.

Saving reached by release 2.0
-----------------------------

The 2.0 RTL gates 10 groups in each tile (1,444 flops) and 55 in the spine
(4,574 flops), against the 18 and 101 gates (1,469 and 5,431 flops) that
the table recommends. Sign-off's func power at TT of the first 2.0
layouts (runs signoff-2.0-record-1 and -3) against release 1.5 (run
release-7), in mW:

.. list-table::
   :header-rows: 1

   * - level, 1.188 GHz
     - 1.5
     - 2.0
     - saving
     - estimate
     - share of the estimate
   * - tile
     - 6.792
     - 3.963
     - 2.830
     - 2.979
     - 95%
   * - spine (top less its macros)
     - 35.919
     - 28.568
     - 7.351
     - 10.602
     - 69%
   * - top with 8 tiles and 16 SRAMs
     - 132.493
     - 102.518
     - 29.975
     - 34.43
     - 87%

By group, the tile's clock network fell from 1.544 to 0.786 mW, its
registers from 4.025 to 1.990 mW and its combinational logic from 1.223 to
1.187 mW. The spine's clock network fell from 7.927 to 6.370 mW, its
registers from 19.848 to 13.726 mW, and its combinational logic rose from
8.143 to 8.473 mW.

The tile met its estimate within 5%. The spine reached 69%, for three
reasons. The RTL leaves ungated the groups whose enable the table marks as
new (``xch_left_q``, 527 flops, 1.01 mW estimated) and the counters and
pointers of the register block, sequencer and collector, which the table
counted at 0.2 to 0.7 uW each. The gates took the hold selects off the
output buffer's entries, and the 4,856 hold buffers that the layout put on
those one-wire paths switch with every beat (run layout20-3), which is the
rise in combinational power. And the tree share assumed that a gated
group's part of every buffer above it goes with its clock, while the gates
still need the tree up to their clock pins.
