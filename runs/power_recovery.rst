Power recovery of release 1.2
=============================

Runs power-1, gap-1, recovery-tile-1, recovery-top-1, recovery-top-2,
signoff-1.1-1, prerelease-1 and recovery-top-3, between commits e12b2a7
and df28db3.
The stage is ``flow/common/power_eco.tcl`` (``make recovery-tile``,
``make recovery-top``), and its reasoning and floors are in
``doc/specification.rst`` (Power recovery).

Starting point
--------------

Run signoff-1.1-1 signed off the rebuilt 1.1 layouts again with their 1.1
configurations under the release bars (``make signoff-top`` on e12b2a7):
``SIGNOFF PASS`` at both levels. Their databases and netlists have the
SHA-256 of release-2's hand-off, so the 1.1 DEFs of this build are those of
release-2, and their MD5s went into ``eco/release2.md5``. Run power-1
(``make power-report`` on the same layouts) gave the breakdown that set the
targets: at the typical corner the tile's LVT cells carry 87% of its
9.7 uW of leakage and the spine's half of its 15.3 uW, while the SRAM
model adds 2.06 mW at the top.

Gap between the stage and sign-off
----------------------------------

Run gap-1 timed the 1.1 layouts with the stage's own extraction and
compared every endpoint with sign-off's ``timing/MODE/CORNER/sta.tsv`` of
signoff-1.1-1. The stage reads most paths more slowly than sign-off (the
tile's worst setup path 14.7 ps against 23.7 ps), and at no endpoint more
than 1.6 ps faster in the tile or 7.3 ps faster in the top below 150 ps of
slack. Those two figures set the stage's floors. The top's comparison
leaves out the register-clock crossings under ``set_max_delay``, whose
worst path sits in another path group in the two listings.

.. list-table::
   :header-rows: 1

   * - level, check
     - endpoints
     - stage minus sign-off (ps), sign-off slack under 40 ps
     - the same, under 150 ps
   * - tile setup, SS
     - 7,485
     - -12.6 to -0.4
     - -20.1 to +1.6
   * - tile hold, FF
     - 7,485
     - -2.6 to +1.9
     - -10.1 to +7.6
   * - top setup, SS
     - 38,770
     - -1.7
     - -52.6 to +7.3
   * - top hold, FF
     - 38,518
     - -7.6 to +5.0
     - -14.9 to +8.9

Tile
----

Run recovery-tile-1 swapped 3,783 of the tile's 7,106 LVT cells and gave
369 cells a smaller drive (470 before the hold check at FF took 101 back). The
resized cells' 575 nets were routed again with 0 router and 0 antenna
violations. The stage read a worst setup slack of 14.7 ps before, 14.8 ps
after its choices and 13.9 ps after routing, against a floor of 12 ps.

::

   power_eco: start setup 14.7 hold ss 30.1 ff 9.7
   power_eco: 3793 cells swapped to RVT
   power_eco: 470 cells resized
   power_eco: leakage at ss 0.0777 to 0.0514 mW, at ff 0.0043 to 0.0029 mW
   power_eco: rerouted 575 nets
   power_eco: routed setup 13.9 hold ss 27.8 ff 8.1

Sign-off of the tile's 1.2 configuration (without the release bars) gave
``SIGNOFF PASS`` with its ``[frozen]`` table against 1.1 (cells_added 0,
cells_removed 0, cells_resized 4,150, cells_moved 0, nets_rerouted 599),
its leakage goal and the record of ``runs/signoff.csv``.

The 3,323 cells that stay LVT all lie on timed paths of the tile's
datapath: 3,235 on register-to-register paths of the multiply-accumulate
trees and 88 on register-to-output paths. For 3,313 of them the swap
itself would have put a path under the floor (2,110 of these had 40 ps or
more before, mostly full adders, which lose up to 80 ps at SS as RVT); 10
were taken back when the final check found their paths under the floor.

Top
---

Run recovery-top-1 also resized the spine. It gave 8,553 cells a smaller
drive, mostly repair buffers on long spine wires, and routed 14,209 nets
again. The worst setup slack read 26.1 ps before routing and 17.7 ps
after, under the floor of 23 ps, and the stage stopped. The worst path,
from ``spine_rst_n`` through a chain of ten repair buffers to
``u_coll.credit_return``, had kept at least 60 ps while its buffers were
resized, so the new routes of those long nets cost over 40 ps. The top
therefore keeps its drives (``TOP_POWER_RESIZE = 0``). An earlier attempt
had stopped at the layout checks, because a database read from DEF holds
no supply connection rules; the stage now sets them before
``global_connect``.

Run recovery-top-2 swapped 5,104 of the spine's 6,535 LVT cells and
changed no wire (run recovery-top-3 below took 208 of them back). The 1,431 that stay are 1,213 cells within 100 ps of a
setup limit in shift or capture, which the stage does not time itself, and
218 whose swap would have put a functional path under the floor of 26 ps.
By the class of their worst path, 931 lie on register-to-register paths,
199 on input-to-register paths and 301 on register-to-output paths.
Sign-off of the top's 1.2 configuration, on the tile of recovery-tile-1,
gave ``SIGNOFF PASS`` with ``[frozen]`` (cells_resized 5,104, everything
else 0), the leakage goal and the record.

Flat timing of the engine
-------------------------

Run prerelease-1 ran ``make signoff`` in a clean checkout of 18a511b. Both
levels passed sign-off under the release bars, but the flat timing of the
engine failed func and capture at SS by 1.93 ps:

::

   FAIL flat timing hxe_top func SS setup: WNS -1.93 ps, TNS -1.93 ps (limit 0 ps)
   Startpoint: u_coll.store[16][90]$_DFFE_PP_
   Endpoint: scan_out[48] (output port clocked by core_clk)
                           356.53 1198.28   clock network delay (propagated)
                                  1182.39 ^ u_tile5/u_lane1.prev_high_q[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The top's port budgets count from the mean clock arrival of its registers
(``at_mean_arrival``). In the top alone that is ``u_coll.store[14][2]`` at
394.8 ps, and across the flat engine a register inside ``u_tile5`` at
356.5 ps, so every output path of the top has 38.3 ps less slack flat than
in sign-off's view of the top and in the stage. The stage had taken that
path's swaps down to its floor of 26 ps. It now takes back any change on a
path to a top output under the floor plus 40 ps (``TOP_POWER_OUTPUT_MARGIN``).
Run recovery-top-3 kept 208 more spine cells LVT for it, and the flat
timing of its netlist on the same extraction read +18.9 ps in func and
capture. The same run's power report failed, as it should, because the
release build had not made the 1.1 tile's TT and FF views; ``make signoff``
now builds them before the report.

Results
-------

Sign-off's figures, func at TT, release 1.1 from signoff-1.1-1 and 1.2
from the release run release-3 on df28db3 (``runs/release.rst``), whose
layouts are those of recovery-tile-1 and recovery-top-3.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - power_mw
     - 6.829
     - 6.761
     - 132.786
     - 132.201
   * - leakage_power_mw (goal)
     - 0.0097
     - 0.0060 (0.0065)
     - 2.0777
     - 2.0732 (2.0740)
   * - internal and switching power (mW)
     - 4.913, 1.906
     - 4.864, 1.891
     - 24.899, 11.179
     - 24.868, 11.171
   * - cells swapped, resized, kept LVT
     - 
     - 3,783, 369, 3,323
     - 
     - 4,896, 0, 1,639
   * - worst setup and hold slack (ps)
     - +23.7, +9.8
     - +19.5, +7.8
     - +29.2, +10.1
     - +29.2, +10.5
   * - endpoints within 10 ps of the worst setup, hold
     - 6, 491
     - 186, 246
     - 51, 1,054
     - 116, 1,031

The tile's power falls by 1.0%, most of it from the smaller drives, and
its leakage by 38%. The top's figure falls by 0.59 mW, of which 0.54 mW is
eight tiles' worth, and its leakage by 4.5 uW, 29% of the spine's own. At
the slow corner (0.63 V, 100 C) the power report reads the tile's leakage
34% lower (98 to 64 uW) and the spine's 23% lower (180 to 139 uW). Both
slack moves lie within 2% of the period (16.8 ps) of 1.1, and the record
of ``runs/signoff.csv`` passed without ``--record``, because ``power_mw``
moved by 1.0% and 0.4% and the record holds no leakage figure. The
endpoint lists are in ``runs/excerpts/near_worst_1.1.txt`` (signoff-1.1-1)
and ``near_worst_1.2.txt`` (release-3), written by ``scripts/near_worst.py``.

The tile's 1.2 setup endpoints near the worst are the vertical and
horizontal product registers of both lanes, whose adder trees gave up
their slack to RVT. Its worst hold endpoints are the window registers
behind the input ports, at 7.8 ps at FF, 2.0 ps under 1.1's worst; the
stage's own hold check took 101 smaller drives back at FF. The top's worst setup endpoint is
unchanged (``u_dist.pin_data_q[175]`` in shift), and the spine cells on its
paths stay LVT under the other-mode guard.

Not done: a resize of the spine's cells with short nets only, which could
keep the wires of long nets; the stage's hold check covers SS and FF of the
main mode, and the other modes' hold is left to sign-off.
