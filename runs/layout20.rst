Release 2.0 layouts
===================

Release 2.0 is laid out anew from the 2.0 RTL through the stages of 1.0
(``mk/flow20.mk``), at the 1.25 GHz grade's constraints and in the tile
outline that the chip holds since 1.0 (187 rows of 1,324 sites,
71.496 x 50.490 um of core). The top's outline follows from the tile's
abstract and did not change. The spare groups, the speed passes and the 1.5
recovery then build on each level (``mk/stages20.mk``). The runs below
decided the settings. Quick sign-off runs (``--only slack`` or
``--only slack,power``) judged the layouts on the way, from configurations
kept in the build folder only.

base20-1: the 1.5 RTL through the 1.0 flow at 1.25 GHz
------------------------------------------------------

The ungated 1.5 RTL went through the same stages first
(``make flow20-base-tile flow20-base-top``), to see where the flow stands at
0.800 ns before any gate is added. The tile ran from synthesis to its views
in under a minute and the top in about three.

.. list-table::
   :header-rows: 1

   * - level
     - flow, final setup / hold FF (ps)
     - sign-off ``--only slack`` at 1.25 GHz (ps)
   * - tile
     - +21.5 / +8.2
     - setup +27.5, hold +9.0
   * - top
     - func +6.0, shift -6.7 / +11.0
     - setup -39.4 (capture, ``u_bank12.write_word_q[23]`` through the SRAM
       to ``capture_q[52]``), shift -3.1 (``in_valid`` to
       ``u_dist.pin_data_q[28]`` behind three hold buffers)

The top's misses lie in the modes that the flow does not repair after the
tree, which is why 2.0 keeps the 1.4 speed passes, one a mode.

joint-1: cells with one net on two inputs
-----------------------------------------

``scripts/shared_inputs.py`` counts the cells whose input pins share a net.
The 1.5 tile's final netlist holds 2,863 of them, 2,585 in its synthesized
netlist at 1.25 GHz. Nearly all are larger and-or cells that synthesis uses
for a smaller term by putting one literal on two inputs (AO32 with A2 and A3
joined: 1,531 in the 1.5 tile, OA332 and AO332 with A2+A3 or B2+B3: 637).
The 30 spare groups add one of each spare kind with all inputs on the tie
net. The layout tool reads such inputs as switching together where both
move, sign-off reads them one at a time, and that reading moved the 1.4
sequencer's paths by 21 ps (setup) and 60 ps (hold) (``runs/timing_gap.rst``).

No setting of synthesis names this choice. Barring the cells that it fills
that way (AO32, AO33, AO331 to AO333, OA33, OA331 to OA333) left 62 such
cells in the tile's synthesis, for 1.0% more cell area (2,117.9 against
2,096.6 um2). Release 2.0 synthesizes and lays out without those cells
(``REL20_JOINED_CELLS``). The 2.0 tile's synthesized netlist holds 126 such cells. Its final
netlist holds 366 and the top's 1,449: the spare groups' cells with their
inputs on the tie net (240 in the tile, 1,211 in the top), the SRAMs' two
clock pins on one net (16), and logic cells that the bar does not cover,
AO221, OA222 and AO222 with two inputs joined (about 126 in the tile and
50 in the top).

layout20-1: the first 2.0 layouts
---------------------------------

The tile met the grade in the flow's own timing (final setup +21.9 ps, hold
+31.0 ps at SS and +9.9 ps at FF, 68% of the core) and in sign-off's slack at
1.188 GHz (+48.1 ps setup, +5.8 ps hold), with 4.036 mW in func against the
1.5 tile's 6.7925 mW.

The top missed by 119 ps after the tree and 31 ps after routing, on the
camera inputs (``in_data[103]`` to ``u_dist.pin_data_q[103]``, -42.5 ps in
sign-off). The port budgets count from the spine register nearest the mean
clock arrival (sign-off's ``at_mean_arrival`` in the top alone), and that
register was a gated one (``u_coll.g_store[14].entry_q[53]``) whose clock
path leaves the port registers' branch right below the test clock's gate,
so little of the two branches' derate was credited back. The next RTL
(the hold selects kept under the register port's gates) gave a layout in
which the nearest register is ungated (``u_bank1.sample_q[9]``): the flow
closed at +9.8 ps in func and +8.1 ps in shift after routing, and sign-off's
slack at 1.25 GHz passed in every mode.

A change of the flat sessions' reference to ungated registers was tried
and taken out again: sign-off's top alone keeps ``at_mean_arrival``, which
the constraints cannot steer, and the flat sessions must count from the
same register, or the gap check compares two budgets. The hazard stays
open: a later layout whose nearest register is gated would pay some 40 ps
at the ports.

layout20-2: the spine's gates at the centre of their registers
--------------------------------------------------------------

The placer had left the output buffer's gates 7 to 26 um from the centre of
their 192 registers in the routed top. A step before the tree moved each of
the spine's 55 functional gates to the centre of its registers (38.6 um on
average, 88.3 um at most, counted on the placed database) and legalized the
rest. The top then missed by 35.6 ps at the tiles' scan outputs
(``u_tile7`` to ``scan_out[28]``) after routing, and the func speed pass
swapped 64 cells to SLVT and still ended at -0.8 ps, under its 10 ps floor.
The step was taken out again, and 2.0 keeps the gates where the placer puts
them. Their distance to their registers is in the release record.

signoff-2.0-record-1 to -4: the first sign-off of the 2.0 layouts
-----------------------------------------------------------------

The tile was judged at both grades under ``--release`` first. Every check
passed but ``record``, which had no rows of the 2.0 configurations yet.
Sign-off then ran each configuration once with ``--record`` (the two top
runs and the tile's 1.25 GHz run in worktrees of their own, so that no two
runs wrote ``runs/signoff.csv`` at once, and their rows merged afterwards).
The tile's runs passed. Both top runs passed every check but ``levels``,
which read the tile's ``--release`` run and its missing record.

The first top run at 1.25 GHz missed by 14.3 ps in capture (the bank's
``write_word_q[21]`` through the ECC encoder to ``capture_q[49]``): the
recovery's rounds had timed the top on the 1.5 tile's views, which put
capture at -43.5 ps from the start and let the rounds keep slow cells on
that path. With the 2.0 tile's views (``RECOVER_TILE_VIEWS_DIR``) the
rounds ended at +8.2 ps or more in every mode, and sign-off passed.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.188 GHz
     - tile 1.25 GHz
     - top 1.188 GHz
     - top 1.25 GHz
   * - setup, hold (ps)
     - +40.3, +5.8
     - +8.1, +5.8
     - +36.8, +8.5
     - +11.2, +8.5
   * - ``power_mw`` (1.5)
     - 3.963 (6.792)
     - 4.166 (7.144)
     - 102.518 (132.493)
     - 107.700 (139.25)
   * - ``leakage_power_mw`` (1.5)
     - 0.0068 (0.0093)
     - 0.0068
     - 2.0732 (2.0746)
     - 2.0732
   * - mutants, all and control
     - 100%, 95%
     -
     - 90%, 85%
     -

checks20-1: the project's checks on the 2.0 layouts
---------------------------------------------------

``make -k -j 3 signoff-scripts`` ran in the working build on these layouts
(commit e472cee and its neighbours). Flat timing passed at both grades
(1.188 GHz setup +28.73 ps, hold +8.60 ps; 1.25 GHz +3.68 ps and
+8.60 ps), and so did the gap between the top alone and the flat engine,
the clock-gate check (run clock-gates-1), the port comparison with 1.5 on
all 12 bench cases, the gated-clock check on the final netlists (135
groups, at most 0.80% of held cycles clocked), the stagger and chain
checks (longest chain 706 flops) and the spare reach of the tile. Three
checks missed, and stand in ``signoff/pending``:

* ``check-final-floorplan``: the tile fills 68.9% of its core, against
  68.2% (util20-1 to -3 below).
* ``check-vt-hold``: hold buffers are 9.28% of the spine's cell area,
  against 8% (tile 2.18%, engine 4.41%; layout20-3 below).
* ``check-spare-reach-top``: 760 logic cells lie beyond 13.6 um of a spare
  flop, the farthest 36.1 um, and 2 and 1 beyond it of ``xor2`` and
  ``mux2`` (13.96 and 13.72 um). The stage places a group in every 12 um
  square that holds logic, but in the spine at 91% utilization a flop's
  group finds its free run far from the square's centre. Release 1.4
  completed the grid with a stage of its own (``mk/spare14.mk``), which
  has not yet run on 2.0.

``check-rehearsal`` failed here because the 1.5 change lists do not fit
the 2.0 netlists. New lists and patch for 2.0 passed all eight sign-off
runs and the wrong lists in run rehearsal-6 (``runs/rehearsal.rst``).

The top's port constraints were set back after sign-off, in a part that
only flat sessions read, so make rebuilt the top's stages in this build and
wrote a DEF and GDS with the same SHA-256 as sign-off's inputs
(``report.json``), dated later than sign-off's files. The checks that compare dates were run again after those
files were dated anew.

The flat engine timed with the layout tool's joint reading
(``make flat-timing-joint``, a record) passes at 1.188 GHz and misses at
1.25 GHz by 6.28 ps on ``u_seq/state[0]`` to ``u_seq/row[12]`` and by
3.08 ps on ``u_seq/row[1]`` to ``u_seq/pointer[1]``, both through the
sequencer's full-adder chains, which sign-off reads at +3.68 ps. Those
chains hold no cell with one net on two inputs, so the joint reading there
comes from inputs that one start point reaches along two paths.

util20-1 to -3: the tile's utilization
--------------------------------------

The 2.0 tile fills 67.7% of the core after routing and 68.9% with the 390
cells of its 30 spare groups; the 1.0 tile filled 66.7%, and the ungated
1.5 RTL through the same stages at 1.25 GHz fills 68.8% before any spare.
The repairs at 0.800 ns are what the outline pays. Three variants of the
tile's stages, each through its spare groups: synthesis without the bar on
the joined and-or cells 68.6%, no setup margin in the repairs 69.2%, and
synthesis at high effort 68.6%. None reaches 68.2%.

layout20-3: hold buffers of the spine
-------------------------------------

The spine's hold repair inserted 10,022 buffers, 9.5% of its cell area,
against 7,114 (6.4%) for the ungated 1.5 RTL through the same stages. Of
them 4,856 sit on the output buffer's store: the gates took the entries'
hold selects away, so each ``entry_q`` D pin is one wire from
``beat_data_q``. A hold margin of 5 ps instead of 10 left 9,316 buffers
(8.74%) and cost the top 3.5 ps of setup. Freeing the kit's hold buffers
(``HB1xp67`` to ``HB4xp67``, barred with the other small cells) for the
spine's repair gave 7.83%, with the flow's own slack at +13.0 ps in func
and +4.6 ps in shift. That layout was not taken further in this round,
and there the check counts one more repair-named cell than the repair
logs report.

layout20-4: the top with hold buffers and a completed spare grid
----------------------------------------------------------------

Commit e50bded takes layout20-3's change into the flow: the top's stages
bar every small drive but the kit's hold buffers (``REL20_TOP_PNR_DONT_USE``
in ``mk/flow20.mk``, named in the top's stage stamps only where it differs
from the common list), and the 1.4 stage that completes a spare grid
(``flow/common/spares_add.tcl``) runs on the top's spare groups before the
speed passes (``mk/stages20.mk``). The tile is not rebuilt: its DEF keeps
MD5 ``ed7b4cc8a9727953afaadcf6f0329d5b``.

* Top flow: func setup +13.0 ps and shift +4.6 ps at the flow's last
  stage, hold +21.8 ps at SS and +10.4 ps at FF (layout20-3's figures, the
  same layout).
* Spare groups: 172 on the 12 um grid, 2,236 cells, leaving 42 logic cells
  beyond 13.6 um of a spare flop (farthest 15.82 um). The completion stage
  found 171 of 172 squares served and added one group of 13 cells
  (``spare_g172``); every kind then lies within 13.50 um (``sdff``) of
  every logic cell.
* Speed passes: func 5 cells to SLVT, capture 207 RVT cells to LVT, shift
  25 cells; each pass ended with no endpoint under its floor.
* Recovery: round 8 of the eight that ``RECOVER15_ROUNDS`` allowed still
  changed one cell on three shift paths under the floor, after 10, 1 and 2
  in the rounds before, so the stage stopped. Each round only keeps more
  cells, and the top's recovery now may take 12 (a private value, so that
  the tile keeps 8); it ended at round 10 with 1,787 cells kept by other
  modes, 7,038 cells swapped to slower twins and leakage at FF 2.0720 to
  2.0689 mW.
* Hold buffers (``make check-vt-hold``): spine 7.61% of cell area (10,454
  cells named ``hold<N>``, 662.6 of 8,711.4 um2), tile 2.18%, engine
  3.84%; SLVT spine 0.01%, tile 0.00%.

The check counted one more cell named ``hold<N>`` than the repair logs
report (10,454 against 10,453). In the layout20-3 database the clock tree
stage holds 4,833 such cells where its log reports 4,827: the setup repair
that runs between the two hold repairs rebuilds cones of logic, and the
rebuilt cones hold such buffers. Every one of those cells is a buffer or
hold buffer of the kit, so the check now fails on a hold-named cell that
is not a buffer (with a case that shows it, ``check-final-cases``) and
prints the logs' count beside the netlist's (commit d78caa6).

A first try of the 12 rounds set the value for the top's targets, and make
passed it to the tile's recovery, which the top's stamp names as a
prerequisite. The tile's recovery ran again and wrote a DEF, GDS and
netlist with the SHA-256 of the tile's sign-off inputs, dated after its
extraction, so the views' date check stopped. The tile's sign-off runs
were dated anew after the SHA-256 of every input was compared with their
``report.json``.

signoff-2.0-release-1 and -2, signoff-2.0-record-5 to -8: sign-off of layout20-4
--------------------------------------------------------------------------------

The tile was judged again at both grades under ``--release`` (runs
signoff-2.0-release-1, 19:59 UTC), now that its rows were in
``runs/signoff.csv``: ``SIGNOFF PASS`` at both grades, 29 checks passed.
The top's two ``--record`` runs (signoff-2.0-record-5 and -6) then passed
every check but ``levels``: "no run of its own has judged this GDS". The
tile's recovery had run again in between (layout20-4 above) and the GDS
writer put a new date into the tile's GDS, whose SHA-256 then differed
from the one that the tile's run judged, so the top's run counted no
tile power (69.18 mW). Their rows were not kept. The tile was judged again
(signoff-2.0-release-2, ``SIGNOFF PASS`` at both grades, 29 checks), and
the top's ``--record`` runs were repeated into folders of their own
(``build/signoff/rec20``, the 1.25 GHz run in a worktree of the same
commit so that no two runs wrote ``runs/signoff.csv`` at once):

::

   SIGNOFF PASS hxe_top-2.0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hxe_top-2.0-1.25ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Top setup +34.4 ps at 1.188 GHz and +9.4 ps at 1.25 GHz, hold +8.8 ps;
power 100.88 mW at 1.188 GHz (102.52 mW in signoff-2.0-record-3) and
105.98 mW at 1.25 GHz; leakage 2.07217 mW at TT, which sets the top's
leakage goal to 2.0722 mW in both configurations (rounded up to 0.1 uW);
cell area 8,711.4 um2 (9,013.4 before), wire 440,802 um. The rows of both
runs are in ``runs/signoff.csv`` (commit 498584b).

Checks run in the working build on these runs: flat timing passes at both
grades (1.188 GHz setup +29.74 ps, 1.25 GHz +4.69 ps, hold +8.80 ps), the
timing gap and the model check pass (models within 1.66 ps at the tile and
3.23 ps at the top).

Commit e472cee, which made the joint-reading flat timing a record, had
also deleted the rules of ``check-flat-timing`` and
``check-flat-timing-1.25ghz``, so from that commit to 498584b both targets
ran nothing and make reported nothing to be done. Their prerequisites stayed
phony targets without a recipe. The flat figures of checks20-1 above may
therefore come from logs written before e472cee, on the same layouts or on
earlier ones. The rules are back (commit after 498584b), the figures above
are from them, and the first start of run release-8 on 498584b was stopped
for it after six minutes. The timing gap first failed on 533,876
endpoints, because its flat sessions did not depend on the sign-off files
they read and still held the last layout's engine. Commit 9eb62c2 names
those files as prerequisites, and the gap then passed. The joint-reading
flat record reads 1.25 GHz func and capture setup at -7.96 ps.

ci-20, rebuild20-1 and the earlier releases
-------------------------------------------

CI (``.ci/run`` with an empty ``HOME``, which runs ``make ci`` on the 2.0
databases and ends with ``ci-gating``) passed on 607033f in a clean clone
with an empty build folder, in 1,128 s (run ci-20), over the 20 minutes
that CI aims at.

In a clean clone of 0c186e1 with an empty build folder, ``make
recover15-tile metal14-top`` rebuilt the 1.0 layouts and every ECO stage to
the 1.4 top and the 1.5 tile in 442 s (run rebuild20-1). All eight checks of
a stage's start against its release's MD5s passed, and the 1.4 tile and top
and the 1.5 tile equal ``eco/release5.md5`` and ``eco/release6.md5`` byte
for byte. The 1.5 top needs the 1.5 tile's sign-off and was not rebuilt.

``make signoff-1.0`` to ``signoff-1.5`` were not run on the 2.0 commits.
``make release-inputs`` on b1893e6 finds no constraint file changed since
the commits where each last passed. The commands of 1.0 are the same; those
of 1.1 to 1.5 differ in the stamps of the source copies, which now also name
the new benches of ``tests/sim``, and for 1.5 in the rules of the tile's
sign-off views, which a macro now writes for each release with the same
variables. That macro first named the 1.5 tile's folder before
``mk/recover15.mk`` defined it, which would have left a clean ``make
signoff-1.5`` without a rule for those views; b1893e6 fixes it.

checks20-2: the project's checks on layout20-4
----------------------------------------------

``make -k -j 3 RELEASE_SIGNOFF=build/signoff/rec20`` of every check of
``make signoff`` but the rehearsal (run rehearsal-7 covers it), then
``make signoff-pending``, in the working build at commit 5a147a0, on the
tile's runs signoff-2.0-release-2 and the top's signoff-2.0-record-7 and
-8 (``build/signoff/rec20``, the tile's runs linked into it). Exit 0. Flat
timing +29.74 / +4.69 ps, hold +8.80 ps; joint reading +29.74 / -7.96 ps
(a record); timing gap and models pass (tile 1.66 ps, top 3.23 ps);
combined IR VDD 2.325 / 2.438%, VSS 1.625 / 1.700%; hold buffers 2.18 /
7.61 / 3.84%; SLVT 0.00 / 0.01 / 0.00%; chains 624 and 706 flops, two
tiles per edge; spare reach 14.53 and 13.50 um; ports equal to 1.5 in 12
of 12 cases; gated clock at most 0.80% of held cycles; ID 0x48584505;
power report engine func / shift / capture 101.6 / 73.4 / 104.5 mW at
1.188 GHz and 106.8 / 77.1 / 109.9 mW at 1.25 GHz. ``check-final-floorplan``
printed its miss under ``signoff/pending`` (68.9% against 68.2%).

release-8: the released layouts
-------------------------------

Run release-8 on 81cb74c (``runs/release.rst``) rebuilt both layouts in a
clean clone to the MD5s of ``eco/release7.md5`` and signed them off at
both grades under the release bars, with the sign-off figures of the runs
above (setup +40.3 / +8.1 ps and hold +5.8 ps at the tile, +34.4 / +9.4 ps
and +8.8 ps at the top, power 3.963 / 100.880 mW at 1.188 GHz). Its checks
gave the figures of checks20-2 listed above; the tile's model difference
is +1.64 ps at SS and TT and +1.66 ps at FF.
