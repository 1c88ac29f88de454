Power recovery of release 1.5
=============================

Runs recover15-tile-1, recover15-top-1 and recover15-top-2, between commits
bd6e5a2 and 5b0ba7d, on the routed 1.4 layouts rebuilt byte for byte
(``eco/release5.md5``). The stage is the 1.2 recovery
(``flow/common/power_eco.tcl``) in rounds, with a timing run of every mode
after each (``flow/common/power_verify.tcl``, ``mk/recover15.mk``: ``make
recover15-tile``, ``make recover15-top``).

The 1.4 recovery guarded each cell by the slack that the other modes had
before it began, with a 100 ps guard at the top, and kept 3,386 of the
spine's LVT cells for that alone. The speed passes then ran again after it.
Its floors also carried the margins that stood in for the gap to the flat
engine (``runs/timing_gap.rst``): 40 ps more at every top output in the
recovery, and 30 ps more at the sequencer's inputs in the passes.

Method
------

Every round starts from the 1.4 layout. The level's main mode (capture in
the tile, func at the top) swaps each LVT or SLVT cell to its slower twin of
the same footprint and pins, most slack first, and a cell that keeps its
floor as LVT tries RVT as well. Each swap is timed at once in that mode.
The round's layout is then timed in func, capture and shift, setup at SS and
hold at SS and FF, one corner a session, at 0.800 ns. A swapped cell on a
path under its limit in any of them is kept as it was in the next round.
The limits are the grade's floors (tile 3 ps setup, top 8 ps setup, 8 ps
hold), or the start's worst slack where that is lower. A round that finds
no such cell ends the stage, so no pass runs after it. All sessions time
gate inputs one at a time, as sign-off does, and the top reads the tile's
views written on the tile's sign-off extraction. There is no output margin
and no other-mode guard.

Rounds at the top (recover15-top-2):

.. list-table::
   :header-rows: 1

   * - round
     - cells swapped
     - swapped cells on a path under a limit
     - by mode
   * - 1
     - 2,355
     - 673
     - shift 580, capture 59, func 34
   * - 2
     - 1,824
     - 67
     - shift 67
   * - 3
     - 1,773
     - 35
     - shift 35
   * - 4
     - 1,743
     - 47
     - shift 47
   * - 5
     - 1,701
     - 15
     - shift 15
   * - 6
     - 1,687
     - 1
     - shift 1
   * - 7
     - 1,686
     - 0
     -

All the misses were setup, and none was hold. Shift's setup paths are the
links into shift-clocked flops, which func does not time. Each round's
swaps freed slack in func for cells on other shift paths, so the misses
fell off slowly. In the last round 2,728 of the spine's LVT and SLVT cells
were candidates. 838 were kept for another mode, 1,050 on func setup and 2
on hold. Of 1,686 swaps, the stage's own check took 10 back, so 1,676 cells
changed class: 1,673 to RVT and 3 from SLVT to LVT. The tile's single round
had 4,007 candidates and 118 swaps, of which 1 was taken back, so 117
changed (109 to RVT, 8 from SLVT to LVT), and no other mode found a miss. The tile keeps 3,890 LVT cells on setup, 3,799 of them on
register-to-register paths of its lanes.

The stage's own figures, on the layout tool's extraction at SS (top
recover15-top-2, tile recover15-tile-1):

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.4
     - tile 1.5
     - top 1.4
     - top 1.5
   * - worst setup, main mode
     - 5.0 ps
     - 5.0 ps
     - 11.2 ps
     - 10.1 ps
   * - worst output setup
     - 5.3 ps
     - 5.3 ps
     - 50.4 ps
     - 10.1 ps
   * - worst hold, SS and FF
     - 24.3, 8.0 ps
     - 24.3, 8.0 ps
     - 26.4, 8.1 ps
     - 26.4, 8.1 ps
   * - leakage at SS, level with its macros
     - 0.0711 mW
     - 0.0697 mW
     - 2.2455 mW
     - 2.2183 mW

No cell moved and no wire changed: every swap keeps its footprint and pins.
The first top run (recover15-top-1) read the tile's views on the layout
tool's extraction and ended the same way in 7 rounds with 1,675 swaps; its
layout failed the top's 1.25 GHz sign-off on the tile's minimum period
(``runs/timing_gap.rst``), and it was not kept.
