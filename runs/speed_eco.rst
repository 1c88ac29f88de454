Speed ECO of release 1.4
========================

Runs speed-tile-1, speed-tile-2, speed-top-1 to speed-top-4, trim-top-1,
trim-top-2, spare14-1, flat-1 and flat-2, between commits e605d12 and the release. The
stages are ``flow/common/speed_eco.tcl`` and the 1.2 recovery
``flow/common/power_eco.tcl`` with the grade's floors (``mk/speed.mk``:
``make trim-tile``, ``make metal14-top``). Floors and their reasons are in
``flow/tile/config.mk`` and ``flow/top/config.mk``. Figures below are the
stage's own timing at SS with the grade's constraints (0.800 ns), unless a
line names sign-off.

Starting point
--------------

The 1.3 layouts were rebuilt from ``rtl/`` and matched the release-4 DEFs
(``eco/release4.md5``). At 0.800 ns the tile's worst setup path read
-28.0 ps in the stage, with 357 endpoints under the 5 ps floor, all
register-to-register paths of the lanes' multipliers:

.. code-block:: text

   -28.0  clk  u_coef.coef_v[14]$_DFF_P_ -> u_lane0.v_product_q[39]$_DFF_P_
   -27.9  clk  u_coef.coef_v[40]$_DFF_P_ -> u_lane0.v_product_q[109]$_DFF_P_
   -27.4  clk  u_coef.coef_h[20]$_DFF_P_ -> u_lane0.h_product_q[78]$_DFF_P_
   -27.3  clk  u_lane0.taps_q[3]$_DFF_P_ -> u_lane0.h_product_q[13]$_DFF_P_

The top read -15.8 ps in func, with 514 endpoints under its 10 ps floor,
spread over the collector's output words, the banks' ECC and the register
unit. Capture and shift each held paths that func does not time:

.. code-block:: text

   func     -15.8  u_coll.count[2]$_DFF_P_ -> u_coll.out_data[181]$_DFFE_PP_
   func     -15.7  u_bank6.sec_flag$_DFF_P_ -> u_regs.u_core.sec_count[9]$_DFF_P_
   capture  -27.9  u_bank10.write_word_q[1]$_SDFFE_PP0P_ -> u_bank10.capture_q[54]$_DFF_P_
   shift     -1.1  in_valid -> u_dist.pin_data_q[110]$_DFFE_PP_ (shift_clk_spine)

The tile's worst path runs through 14 gates of a multiplier's adder tree
with loads of at most 11.8 fF and slews under 90 ps, and the top's capture
path through 13 cells with at most 10.3 fF, so both are set by their
cells, not by a wire. Each cell on the failing paths was RVT or LVT with a
faster twin of the same footprint, so Vt swaps came first, and they closed
every mode without sizing, buffering or new placement.

Threshold swaps
---------------

Each round takes the worst path of every endpoint under the floor. A path
that still holds RVT cells has those moved to LVT, and only a path without
RVT cells has its LVT cells moved to SLVT. A swapped cell on a path short of
hold at SS or FF goes back one class.

.. list-table::
   :header-rows: 1

   * - run, level, mode
     - start setup (ps)
     - rounds
     - RVT to LVT
     - to SLVT
     - end setup (ps)
     - hold SS / FF (ps)
   * - speed-tile-2, tile, capture
     - -28.0
     - 14
     - 2,448
     - 414
     - +5.3
     - 24.4 / 8.0
   * - speed-top-2, top, func
     - -15.8
     - 2
     - 2,249
     - 44
     - +10.4
     - 26.6 / 8.0
   * - speed-top-2, top, capture
     - -27.9
     - 1
     - 88
     - 0
     - +10.4
     - 26.6 / 8.0
   * - speed-top-2, top, shift
     - -1.1
     - 1
     - 293
     - 0
     - +10.1
     - 26.6 / 8.1

The tile's capture SDC times func paths as well, so one pass serves it.
Three flops of the tile went back to LVT for hold at FF
(``u_lane0.h_product_q[73]``, ``[78]`` and ``u_coef.coef_v[12]``). The
tile's shift mode has 1,205 ps of setup slack at 4.800 ns.

The first top run (speed-top-1) timed func alone and closed it, but the
trim then read -27.9 ps in capture and -1.1 ps in shift. The capture path
runs from a bank's write word to its capture register, which only test mode
selects, and the shift paths run from ``in_valid`` through four hold
buffers into flops on ``shift_clk_spine``. The stage now runs one pass per
mode, each on the last one's database.

Recovery at the grade's floors
------------------------------

The 1.2 recovery then takes every LVT and SLVT cell one class down where the
grade's floors still hold, and guards cells within 100 ps of a limit in the
modes it does not load.

The first top trim (trim-top-1) stopped with an output path 18 ps under its
floor: ``u_coll.out_data[44]`` went back to RVT and the take-back never
found it, because the database escapes brackets in names and the timer
does not. The same mismatch had kept the other modes' guards off every
such cell in 1.2. The lookup is now made in the database's names
(``POWER_NAME_LOOKUP``), for 1.4 only, because the 1.2 rebuild with it gave
other DEFs (tile 930d5eb7..., top 67d1874a...).

.. list-table::
   :header-rows: 1

   * - run, level
     - candidates
     - kept by other modes
     - swapped down
     - end setup (ps)
     - leakage at SS (mW)
   * - trim-tile-2, tile
     - 5,808
     - 0
     - 2,060
     - +5.0
     - 0.0968 to 0.0710
   * - trim-top-2, top
     - 4,269
     - 3,386
     - 851
     - +11.2
     - 2.2536 to 2.2434

At the top most candidates sit on paths that capture times as func does,
so the 100 ps guard keeps them. Against 1.3 the net changes are:

.. list-table::
   :header-rows: 1

   * - level
     - now RVT
     - now LVT
     - now SLVT
     - added spare cells
   * - tile
     - 360
     - 1,036
     - 183
     - 0
   * - top
     - 16
     - 1,862
     - 44
     - 247

The 360 tile cells now RVT were LVT in 1.3 and have slack at 0.800 ns
after the swaps elsewhere. ``runs/img/tile_speed.png`` and
``runs/img/top_speed.png`` mark them (green to RVT, yellow to LVT, cyan to
SLVT, magenta the added spare groups; ``make speed-pictures``).

Passes after the trim
---------------------

The recovery holds each cell against the other modes' slack as it stood
before the recovery, so many cells of one path can each pass the 100 ps
guard and together break it. Sign-off's 1.25 GHz timing of the first
complete top (speed-top-2) failed one capture endpoint by 38.5 ps,
``u_bank12.write_word_q[38]`` to ``u_bank12.capture_q[53]``: the capture
pass had moved its 15 cells to LVT (+4.6 to +158.8 ps in the stage) and the
trim took every one back. The three passes now run again on the trimmed top
(speed-top-3). Only capture found work, the same 15 cells, and the stage
read +11.2 ps again.

Run flat-1 (``make check-flat-timing-1.25ghz`` on that top) then failed
func and capture by 3.47 ps at ``u_seq/state[0]`` to ``u_seq/pointer[1]``,
where the top's own sign-off read +19.78 ps. The flat run clocks the
sequencer with the tiles' real clock pins on the spine's tree, and its
launch leaf arrived 59.6 ps after the capture leaf. The passes after the
trim therefore keep 30 ps more at the sequencer's 246 register inputs
(``TOP_SPEED_FLAT_MARGINS``). In speed-top-4 the func pass moved 52 cells on
eight sequencer paths, and capture again the 15 bank cells.

.. code-block:: text

   flat-1  FAIL flat timing hxe_top func SS setup: WNS -3.46 ps, TNS -3.46 ps (limit 0 ps)
   flat-1  PASS flat timing hxe_top func SS setup: WNS 38.29 ps  (1.188 GHz)

Clock tree
----------

The clock tree is kept. The stage holds every cell that drives a clock net,
so insertion delay and skew are those of 1.3, and sign-off's clock_tree
check of ``[frozen]`` passes at both grades.

Record runs
-----------

Run record-1.4-1 signed off the tile and the top of speed-top-3 with
``--record`` at both grades (the 1.25 GHz runs in a second checkout of the
same commit on the same build folder, their rows then copied into
``runs/signoff.csv``). The tile passed at both grades: setup +39.0 ps and
hold +7.8 ps at 1.188 GHz, +8.5 ps and +7.8 ps at 1.25 GHz. The top failed
only ``frozen``, on the 19 added spare flops and on ``core_rdata[0]``, whose
function the revision change moves; the configurations now except them
with that reason, and ``--only frozen`` then passed. Its setup and hold
were +43.9 ps and +7.3 ps at 1.188 GHz and +12.3 ps and +7.3 ps at
1.25 GHz. The top of speed-top-4 differs only in the 52 sequencer cells,
so its figures lie within the record's 2%.

Spare cells
-----------

Run spare14-1 added the 19 groups of the 12 um grid's reach to the trimmed
top (``spare_g104`` to ``spare_g122``, 247 cells, 311 fill cells removed),
with no change of setup slack (11.2 ps before and after). The reasons are
in ``runs/spare_plan.rst`` (pitch-1).
