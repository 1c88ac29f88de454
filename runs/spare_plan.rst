Spare-cell plan of release 1.3
==============================

Run spare-plan-1, on commit de1231d, read the layouts, final netlists and
sign-off reports of release-3 (release 1.2) in that run's build folder,
with ``RELEASE_TILE``, ``RELEASE_TOP``, ``TILE_SIGNOFF``, ``TOP_SIGNOFF``
and ``SPARE_BLOCK_LEF`` pointed there, and wrote only to its own build
folder. The plan and its reasoning are in ``doc/specification.rst`` (Spare
cells). The spare stage's own layouts did not exist yet, so every figure
with spares comes from the plan's model of that stage: groups at a pitch
of 12 um, each cell in the nearest fill that fits, written into a copy of
the 1.2 DEF by ``scripts/spare_plan.py --layout``.

Derivation
----------

``make spare-plan-tile`` and ``make spare-plan-top``:

::

   worst setup slack at SS: 19.5 ps (setup_slack_func_SS_ns)
   x1 drive at SS: 6.55 kohm (AO22x1_ASAP7_75t_R, worst arc and edge, 1.44 to 11.52 fF at 40 ps), input up to 1.415 fF
   detour cost: 2.49 ps at 1 um, 25.4 ps at 10 um
   budget: 0.750 x 19.5 = 14.6 ps, reach 5.8 um
   worst-slack reach: no grid, the spread alone is 7.11 um
   ...
   worst setup slack at SS: 29.1 ps (setup_slack_shift_SS_ns)
   budget: 0.750 x 29.1 = 21.9 ps, reach 8.6 um
   worst-slack reach: no grid, the spread alone is 8.88 um
   pitch 12.0 um: 172 groups of 364 grid points (74 off the macros), whole group within 6.62 um (95th percentile), nearest cell of each kind within 6.62 um (sdff), largest 7.99 um

The settings in ``flow/tile/config.mk`` and ``flow/top/config.mk`` hold a
pitch of 14 um and a reach of 16 um in the tile, and 20 and 24 um at the
top. At those reaches the detour costs 41.2 ps and 62.9 ps, about twice
each level's worst setup slack. The plan takes 12 um and 15.1 um in the
tile, and 12 um and 18.7 um at the top.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - layout
     - result
   * - ``check-spare-reach-tile``
     - 1.2 tile
     - ``SPARE-REACH FAIL``, every kind without spares, as it must
   * - ``check-spare-reach-top``
     - 1.2 top
     - ``SPARE-REACH FAIL``, every kind without spares, as it must
   * - ``check-spare-reach-wrong``
     - 1.2 tile
     - passes: the check failed with ``kind sdff has no spare cells``
   * - ``check-spare-reach-wrong``
     - modelled tile with spares
     - fails, because the check passed there
   * - ``check-spare-reach-tile``, reach 15.1 um
     - modelled tile, 30 groups
     - ``SPARE-REACH PASS``, farthest 13.34 um (``sdff``)
   * - ``check-spare-reach-top``, reach 18.7 um
     - modelled top, 172 groups
     - ``SPARE-REACH PASS``, farthest 13.55 um (``sdff``)
   * - ``check-spare-reach-tile``, reach 16 um
     - modelled tile at a pitch of 14 um
     - ``SPARE-REACH PASS``, farthest 14.39 um
   * - ``check-spare-reach-top``, reach 24 um
     - modelled top at a pitch of 20 um
     - ``SPARE-REACH FAIL``, 4 cells beyond 24 um from a spare flop,
       farthest 24.17 um
   * - ``spare-report-tile``
     - 1.2 tile
     - fails, no spare cells
   * - ``spare-report-tile``, ``spare-report-top``
     - modelled layouts
     - 390 and 2,236 cells, every input on its group's tie net

Before the model existed, the check ran on a copy of the 1.2 tile DEF in
which 26 placed cells were renamed into two groups, one in each half (an
``INVx1`` became the tie cell). With a reach of 16 um every kind failed,
farthest 72.4 um from a spare flop. With 70 um the buffer, NAND, NOR, AOI,
OAI and multiplexer kinds passed and the flop, inverter and XOR kinds
failed, and with the XOR spares renamed back the check also reported
``kind xor2 has no spare cells``. The distances of the flop and XOR kinds
matched a search over every spare at 3,000 cells of each layout.

The plan's model first dropped every grid point on a tile (commit
3176ef5). At 12 um the top then had 104 groups, and the cells in the middle
column past the tile rows lay up to 70.6 um from a spare, so the model, and
the rule of the specification, move such points into the nearest fill.

Figures
-------

``make spare-figures-tile`` and ``make spare-figures-top`` on the 1.2
layouts give the figures without spares, and on the modelled layouts those
with spares. On 1.2 they agree with sign-off's utilization and with the
shares of ``check-vt-hold`` of release-3, which ``scripts/vt_hold_share.py``
still gives unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - with modelled spares
   * - tile utilization
     - 66.49%
     - 67.67%
   * - top utilization
     - 91.16%
     - 91.66%
   * - tile cells, cell area
     - 15,989, 2,375.5 um2
     - 16,379, 2,417.9 um2
   * - spine cells, cell area
     - 56,216, 8,909.3 um2
     - 58,452, 9,152.5 um2
   * - hold-buffer share, tile, spine, engine
     - 1.28%, 4.95%, 2.45%
     - 1.26%, 4.82%, 2.40%
   * - SLVT share
     - 0%
     - 0%
   * - spare leakage at TT, tile and spine
     - none
     - 43.1 nW, 246.9 nW

Not checked
-----------

The spare stage's layouts were not available, so neither reach check nor
the hand-off table ran on them. The model spreads the grid evenly over the
core and places a group's cells in the order of the kinds table, and the
stage may do either differently. No fix was timed with a spare, so the
detour model was not compared with an extraction. Sign-off, the flat
timing and the scan checks were not run on layouts with spares.

Pitch of release 1.4
--------------------

Release 1.4 is a 1.25 GHz grade made by an ECO on the 1.3 layouts, mostly
threshold swaps of the same footprint, with some resizing or buffering
that needs fill. The top's pitch of 14 um in 1.3 was held to sign-off's
record of 1.2's cell area, which is renewed after a planned change, so
1.4 takes the pitch from the layout. Run pitch-1, on commit 0cffd59, read
the 1.3 top (``build/metal/top/final.def``, equal to
``eco/release4.md5``) and ran, in the working build at 4 threads,
``make spare14-full-grid``, ``spare14-top``, ``check-spare14-reach-top``,
``check-spare14-reach-wrong``, ``check-spare14-kept``,
``check-spare14-kept-wrong``, ``spare14-report-top``,
``spare14-figures-top``, ``spare14-eco-room`` and
``spare14-fill-squares``. The stage ran twice on the same start and wrote
the same DEF (MD5 49809f34...).

Fill and reach
~~~~~~~~~~~~~~

The 12 um grid divides the core into 26 by 14 squares of 11.89 by
11.32 um (134.6 um2), 172 of which hold logic. The 1.3 groups stand in 140
of them. ``scripts/fill_squares.py`` gives the free fill (filler and decap
cells) of the squares with logic::

   build/metal/top/final.def: 26 x 14 squares of 11.89 x 11.32 um (134.6 um2), 172 with logic, 140 of them with spare cells
   fill per square with logic (um2): least 1.40, 5th percentile 4.45, median 13.40, most 32.12
   squares with less fill than a group (1.414 um2): 1, than two groups: 4
   fill: 2551.1 um2 in squares with logic, 2747.0 um2 in all

The reach of a 12 um grid is measured, not taken from the rule of 1.3
(pitch plus spread). That rule gives 18.7 um at 12 um, and the 1.3 top
already keeps every logic cell within 16.25 um of a spare of each kind, so
it would add no group. ``make spare14-full-grid`` runs the 1.3 stage at
12 um on the 1.2 top, which places the whole grid of 172 groups, and the
farthest logic cell from a spare then lies 13.55 um away (``sdff``). The
1.4 reach is therefore 13.6 um (``TOP_SPARE14_REACH``). At that reach the
1.3 top fails::

   FAIL spare reach: kind sdff: 131 logic cells beyond 13.6 um, farthest 16.25 um
   FAIL spare reach: kind nor2: 13 logic cells beyond 13.6 um, farthest 14.26 um
   FAIL spare reach: kind xor2: 30 logic cells beyond 13.6 um, farthest 14.66 um

and the aoi21, oai21 and mux2 kinds fail by 0.1 to 0.4 um. The detour of
the reach model (specification, Spare cells, Reach) costs 41.8 ps at 16.25 um
and 34.7 ps at 13.55 um.

Added groups
~~~~~~~~~~~~

The 1.3 groups must keep their places and ties, so the whole grid cannot
be had. The stage (``flow/common/spares_add.tcl``) takes the 12 um squares
in order. A square in which every logic cell has a spare of each kind
within 13.6 um is served. Otherwise a group is aimed at the centre of the
cells that are not, and it counts for the squares after it. The cells out of
reach lie at a square's edge, so a group aimed at the centre of all the
square's logic, as in 1.3, would stand away from them. ``make spare14-top``::

   spares: worst setup slack 26.0 ps at the start
   spares: 24597 runs of fill, 55049 logic cells, 1352 spare cells in 104 groups
   spares: grid of 26 x 14 squares, 11.89 x 11.32 um, reach 13.6 um
   spares: 172 squares with logic, 153 already served
   spares: 19 groups added, spare_g104 to spare_g122, 247 cells
   spares: added 247 cells, removed 311 fill cells
   spares: routing 19 new nets
   spares: worst setup slack 26.0 ps at the start, 26.0 ps after

Each new group serves from 1 to 23 cells of its square. The router ended
with no violation, and no antenna violation was found.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 top, 14 um
     - 1.4 stage, 12 um reach
     - whole 12 um grid on 1.2
   * - groups
     - 104
     - 123
     - 172
   * - spare cells, area
     - 1,352, 147.1 um2
     - 1,599, 174.0 um2
     - 2,236, 243.3 um2
   * - spine cell area with spares
     - 9,058.6 um2
     - 9,085.5 um2
     - 9,152.5 um2
   * - utilization, cells and macros over the core
     - 91.46%
     - 91.52%
     - 91.66%
   * - spare leakage at TT (0.70 V, 25 C)
     - 149.3 nW
     - 176.6 nW
     - 246.9 nW
   * - spare leakage at SS (0.63 V, 100 C)
     - 2.02 uW
     - 2.39 uW
     - not run
   * - farthest logic cell from a spare, any kind
     - 16.25 um (``sdff``)
     - 13.55 um (``mux2``)
     - 13.55 um (``sdff``)
   * - 95th percentile, by kind
     - 9.21 to 10.45 um
     - 8.83 to 9.72 um
     - 7.67 to 8.69 um
   * - free fill of the spine
     - 2,747.0 um2
     - 2,720.2 um2
     - 2,653.1 um2
   * - least fill of a 12 um square with logic
     - 1.40 um2
     - 1.17 um2
     - 1.22 um2
   * - stage setup slack, func at SS
     - 26.0 ps
     - 26.0 ps
     - 24.4 ps
   * - stage hold slack at SS and FF
     - 29.2 ps, 10.5 ps
     - 29.2 ps, 10.5 ps
     - 29.2 ps, 10.5 ps

The whole grid is given for comparison only: it replaces the 1.3 groups,
and the stage's timing ended at 24.4 ps against the 26.1 ps of the 1.2
top. A group leaks 1.435 nW at
TT and 19.4 nW at SS. The top's sign-off leakage of 1.3 was 2.0733 mW
against the goal of 2.0740 mW (release-4), and the new groups add 0.03 uW
of the 0.7 uW left.

Fill for the speed ECO
~~~~~~~~~~~~~~~~~~~~~~

``make spare14-eco-room`` times the 1.3 top in func at the 1.25 GHz
grade (the variables of ``signoff/hxe_top.grade125.modes.toml``) and
lists the worst path to every endpoint with negative slack::

   setup paths: 282 endpoints under 0 ps, worst -15.8 ps

The stage's timing reads 26.0 ps at 1.188 GHz against sign-off's 29.1 ps,
so sign-off will read about -13 ps. ``scripts/eco_room.py`` then upsizes
each cell of those paths one drive of its function and threshold voltage
into the fill that touches it, alone and all together in order of slack,
and looks for a run of fill that holds a ``BUFx4f`` within 2 um of each
cell. It gives the same figures on the 1.3 top and on the stage's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 top
     - with the 19 groups
   * - cells on the failing paths
     - 1,625
     - 1,625
   * - RVT cells with an LVT twin (same footprint, no fill)
     - 1,289
     - 1,289
   * - cells with a larger drive
     - 1,362
     - 1,362
   * - upsizes with room, each alone
     - 761
     - 761
   * - upsizes with room, all together
     - 755
     - 755
   * - cells with room for a ``BUFx4f`` within 2 um
     - 1,510
     - 1,510

None of the fill that the new groups took touches a cell of these paths,
and the fill that a speed ECO can use is that of the 1.3 top less 1.0%.

Decision
~~~~~~~~

The top of release 1.4 takes the reach of a 12 um grid, 13.6 um, and the
19 groups that its 1.3 spares lack for it. The layout holds them: they
take 26.8 um2 of the spine's 2,747 um2 of fill and none beside the paths
that the speed ECO must mend, add 0.06 points of utilization and 27 nW of
leakage at TT, and leave the stage's timing at 26.0 ps. They bring the
farthest cell from 16.25 to 13.55 um of a spare, which cuts the longest
detour by 7.1 ps at a grade that takes 41.75 ps from every path. The tile
keeps its 12 um grid.

Checks of the stage
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - layout
     - result
   * - ``check-spare14-reach-top``
     - stage's layout
     - ``SPARE-REACH PASS``, farthest 13.55 um (``mux2``)
   * - ``check-spare14-reach-wrong``
     - 1.3 top
     - passes: the check failed, ``sdff`` first
   * - ``check-spare14-reach-wrong``
     - a copy of the stage's DEF as the start
     - fails, because the check passed there
   * - ``check-spare14-kept``
     - 1.3 top and the stage's layout
     - ``SPARE-KEPT PASS``: 105,183 cells kept, 311 fill cells removed,
       420 cells added (247 spares and 173 fill), 2,808 spare pins on
       their nets
   * - ``check-spare14-kept-wrong``
     - the same, the other way round
     - passes: ``spare_g104_sdff_0 (SDFHx1_ASAP7_75t_R) is gone``
   * - ``spare14-report-top``
     - stage's layout
     - 1,599 cells in 123 groups, every input on its group's tie net

``make spare-tile metal-top`` afterwards rebuilt nothing, and the final
DEFs of 1.3 kept their MD5s (cc36f569..., f2a4cfdc..., 13eb74bb...).

Not checked in pitch-1
~~~~~~~~~~~~~~~~~~~~~~

Sign-off did not run on the stage's layout, so ``frozen`` against 1.3,
``equiv`` and the shift and capture modes are open. The stage times func
only. The upsize count takes only fill that touches a cell, where the ECO
may also move a neighbour, and no speed ECO was run. The endpoints whose
slack at 1.25 GHz covers the detour to their nearest spare were not
counted. The stage has not run on the 1.4 top after its speed ECO, which
needs ``SPARE14_TOP_START``, ``SPARE14_START_MD5`` and ``SPARE14_GRADE``
set for it.
