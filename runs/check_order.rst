Order of the project's checks
=============================

``make signoff`` runs the project's checks with ``$(MAKE) -k -j
$(SIGNOFF_SCRIPT_JOBS) signoff-scripts``. In run release-5b, at ``-j 3``,
the shift power and the power report read files that other checks write
before those were written: ``build/shift/top_shift.vcd``, which the phony
``check-shift-top`` wrote and no rule made, ``shift_power.json``, which the
phony ``shift-power`` wrote while its own rule only failed, and the shift
activity files. The checks then ran one at a time. Each check now names
the files that another target writes as its prerequisites, and a file that
several checks read is made by one rule of its own, so any order that make
may choose gives the serial result. ``SIGNOFF_SCRIPT_JOBS`` is 3 again.

Cause and fix
-------------

Every recipe of ``signoff-scripts`` and of the targets it calls was listed
with the build files that it names, from ``make -n -B --trace
signoff-scripts``, and each file was matched with the rule or recipe that
writes it, from make's database (``make -p``). A file counts as ordered when
its writer is a prerequisite of the reader, directly or not, or when the
writer lies in the closure of ``signoff-top``, which ``make signoff`` has
finished before the checks start. Run check-order-1 is this comparison,
with the release-5 build folder described below, on 1cf23ea (release 1.4)
and on d108b69 (release 1.5, whose checks add those of the 1.5 revision,
the timing gap and the Liberty models), each without and with this change:

.. list-table::
   :header-rows: 1

   * - graph
     - recipes
     - build files named
     - reads without their writer before them
   * - 1cf23ea
     - 321
     - 879
     - 243: the VCD (1), ``shift_power.json`` at both grades (2), the
       activity files at both grades (228) and the 1.3 tile's views (12)
   * - 1cf23ea with the change
     - 321
     - 882
     - 0
   * - d108b69
     - 390
     - 1,108
     - 235: the VCD (1), ``shift_power.json`` (2), the activity files
       (228) and the 1.4 tile's TT view (4)
   * - d108b69 with the change
     - 390
     - 1,113
     - 0

The 228 activity reads are the 24 power sessions' stamps and results, the
IR solves and ``power-report-missing``. The top's power sessions read the
tile's views, which a sibling of the sessions under ``power-report`` builds
(``spare-tile`` for 1.3, ``trim-tile`` for 1.4), so at ``-j`` a session
could start before its view was written. The checks that read layout outputs, the release's
sources or the SRAM's Liberty, all made before the checks start, now name
them too, as ``check-spare-reach-tile`` already did.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - written by
     - prerequisite now
   * - ``build/shift/activity.done``
     - ``build/shift/top_shift.vcd``
     - ``check-shift-top``, no rule
     - the VCD is made by its own rule, as at 1.25 GHz, and
       ``check-shift-top`` depends on it
   * - IR solves of shift and capture, both grades
     - ``shift_power.json``
     - ``shift-power``, and a rule that only failed
     - the JSON and ``shift_power.txt`` come from one rule, and
       ``shift-power`` judges the verdict line of the text
   * - IR solves, 24 power sessions, ``power-report-missing``
     - ``activity_top.tcl``, ``activity_tile0.tcl`` to ``activity_tile7.tcl``
     - ``activity.done`` of the grade
     - ``activity.done`` before each solve and each session's stamp
   * - power sessions of the top, each release
     - ``hxe_tile_ss.lib``, ``_tt.lib``, ``_ff.lib`` of the release's tile
     - the tile's view rules
     - the corner's view before the stamp
   * - ``power_top.log``, ``shift-power-wrong``, both grades; top IR solves
     - the release tile's LEF and TT view, the SRAM Liberty
     - layout and platform rules
     - those files
   * - flat timing, ``check-flat-timing-missing``
     - ``build/platform/fakeregfile_128x64_nopower.lib``
     - ``scripts/strip_power.py``
     - the Liberty
   * - ``check-vt-hold``, ``check-stagger``
     - release netlists, chain reports, repair logs, ``build/rel14/src``
     - layout stages, ``rel14-src``
     - the netlists, the reports, the stages' databases and
       ``build/rel14/src/.done``
   * - ``check-coef-reset``, ``-tile``, ``-top``
     - ``build/rel14/src`` and the release netlists
     - ``rel14-src``, layout stages
     - ``build/rel14/src/.done`` (``eco-src`` is the 1.1 copy) and the
       netlists
   * - ``check-shift-tile``, ``-flip``, ``check-capture``, ``-three``
     - the release netlists
     - layout stages
     - the netlists
   * - revision checks of 1.3 and 1.4 on netlists, ``check-rev-synth-wrong``,
       ``check-final-floorplan``
     - the netlists that they simulate, the 1.0 top's synthesis, the
       release tile's DEF
     - layout stages, synthesis
     - those files
   * - IR reports of every mode
     - the release DEFs, read by the provenance header
     - layout stages
     - the DEFs

The rules for the VCD and the shift power now run again only when an
input changes, as the 1.25 GHz simulation already did, and a failing
shift power report still leaves its JSON for the IR solves, as before.
Nothing that a check checks has changed.

Runs
----

Runs check-order-2 to -4 were made on the change as it stood on 1cf23ea,
before release 1.5. The build folder held the release-5 build: the shift, trim, metal14,
spare, metal, 1.0, ECO, recovery, source and IR source folders and the
sign-off layouts, parasitics, reports, IR and activity of both levels at
both grades as copies, and the rest as empty files with their dates. The
repository's files were dated before the build, and every layout stamp
was given to make as old (``-o``), so that no layout, synthesis or
sign-off step could start. ``make -n`` of the checks then named the
simulator, the timing, power and IR sessions and the scripts alone.

Run check-order-2 removed the outputs of the shift power, IR and power
report and ran ``make -k -j 4`` of the twelve targets that raced. Run
check-order-3 removed them again and ran ``make -k -j 4`` of all 42
targets of ``signoff-scripts`` but ``check-rehearsal`` and
``check-rehearsal-wrong``. Run check-order-4 removed them once more and ran
the same 42 targets with ``-j 1``.

.. list-table::
   :header-rows: 1

   * - run
     - jobs
     - targets
     - result
     - time
     - peak memory of the run
   * - check-order-2
     - 4
     - 12
     - exit 0
     - 157 s
     - 5.8 GB
   * - check-order-3
     - 4
     - 42
     - exit 0
     - 225 s
     - 7.1 GB
   * - check-order-4
     - 1
     - 42
     - exit 0
     - 721 s
     - 3.0 GB

::

   check-shift-top PASS
   shift-power PASS: chip shift 73.1 mW against 132.5 mW functional (estimate)
   shift-power PASS: chip shift 76.8 mW against 139.3 mW functional (estimate)
   PASS VDD: 1.25 x (0.280 + 1.680) = 2.450% (limit 3.0%)
   PASS VDD: 1.25 x (0.300 + 1.760) = 2.575% (limit 3.0%)
   PASS flat timing hxe_top func SS setup: WNS 43.99 ps, TNS 0.00 ps (limit 0 ps)
   PASS flat timing hxe_top func SS setup: WNS 8.54 ps, TNS 0.00 ps (limit 0 ps)

The 185 verdict and figure lines of check-order-3 and check-order-4 are the same,
and so are their 274 output files of the shift, IR, flat timing and power
folders but for dates, commits and the tools' run times. In check-order-2
the activity files, both shift power results, the VCD logs and the
combined IR summaries equal those of release-5b byte for byte, and the
four power reports and 24 power sessions equal them but for the build
folder's path and the header. The flat timing of check-order-3 and -4 is
that of the commit's timer settings and port reference, not release-5's.

Not run
-------

``check-rehearsal`` and ``check-rehearsal-wrong`` run sign-off, and were
left out of the runs. The checks that d108b69 adds (the 1.5 revision,
``check-timing-gap``, ``check-models`` and their bad cases) need the 1.5
layouts and sign-off runs, which the build folder does not hold, and were
not run either. The reads of all of them are ordered in the graphs of
check-order-1. The check-order runs did not measure the memory of their
four sign-off runs beside the other checks, which release-5b ran at
``-j 3``. ``make signoff`` itself was not run, and neither was a layout
stage: ``eco-tile``, ``recovery-tile``, ``check-top`` and
``eq-recovery-tile`` were up to date. The comparison script of
check-order-1 matches paths in the dry run's text and takes a redirect or
an output option as a write, so a file that a command names through a
shell variable escapes it; it stays outside the repository.

Rehearsal sign-off runs
-----------------------

``check-rehearsal`` depended on two phony targets, ``rehearsal-signoff-tile``
and ``rehearsal-signoff-top``, whose recipes started all four sign-off runs
of a level on every call. The rehearsal tile's views named
``rehearsal-signoff-tile`` as an order-only prerequisite, so every target that asked for those views
(``rehearsal-start-timing``, the rehearsal top, ``check-rehearsal``) ran the
tile's four runs again. In the working build of release 1.5 the tile's
runs are dated 09:29 to 09:33 and its views 09:33, after the rehearsal top
(08:50) and its four runs (08:51 to 09:21), which is what a later request
for the views left behind.

Each run is now a rule of its own whose target is the run's
``report.json``. Its prerequisites are the files that the run reads: the
rehearsal configuration and the limits, modes and common files that it
includes, the level's constraints, the design description and the patched
sources, the synthesized reference, the final and start DEFs and the GDS,
and at the top the rehearsal tile's views and GDS and the SRAM's views and
model. The rule clears the run's folder first and ignores the run's exit
code, so that a failing run keeps its report and the other runs still go.
It fails only when no report was written. ``check-rehearsal`` names the
eight reports and judges them with ``scripts/signoff_verdicts.py`` as
before. The views' stamp depends on the tile timing run's report and still
hashes the parasitics themselves, so the views are written again only when
the extraction changes. The four runs of a level go side by side under
``make -j 4``, and within ``make signoff`` they take slots of
``SIGNOFF_SCRIPT_JOBS`` like any other check.

Dry runs
~~~~~~~~

Runs check-order-5 and check-order-6 were dry runs in a clone of the
repository whose files were all dated 2026-12-23 00:00, before the working
build. ``BUILD`` pointed at a copy of that build's rehearsal folder, the
reports, logs and tile parasitics of its eight rehearsal runs, the SRAM's
stripped Liberty and the 1.5 sources' marker and design descriptions, every
copy keeping its date. The rehearsal stamps and ``build/rel15/src/.done`` were
given to make as old (``-o``), because a stamp with ``FORCE`` counts as new
under ``-n``. Of the rehearsal stamps, ``src``, ``tile_start``,
``tile_synth`` and ``top_synth`` hash to the same value in the copy. The
stamp of the tile stage does not, because its values name the checkout's
folder. Run check-order-5 is commit 1602d6e, run check-order-6 the same
commit with this change.

.. list-table::
   :header-rows: 1

   * - command, on the copy of the working build
     - check-order-5 (before)
     - check-order-6 (after)
   * - ``make -n check-rehearsal``
     - 8 sign-off runs
     - the top's GDS and its 4 runs, no tile run
   * - ``make -n rehearsal/tile/hxe_tile_ss.lib``
     - the views' stamp, 4 tile sign-off runs, the view sessions
     - the views' stamp and the view sessions, no sign-off run
   * - ``make -q`` of the tile's four reports
     - no rule, the runs were phony
     - exit 0
   * - ``make -q`` of the top's four reports
     - no rule
     - exit 1, the views are newer than the reports

The views' stamp was not given as old in the second row, so its view
sessions are printed after it at both commits. The top's runs are redone
because the copy holds them older than the views
they read. With the top's GDS and reports dated after the views in the copy,
``make -q`` of all eight reports exits 0 and ``make -n check-rehearsal``
prints the verdict command alone. Each input below was then touched in the
repository or the copy, and set back before the next:

.. list-table::
   :header-rows: 1

   * - touched
     - sign-off runs in ``make -n check-rehearsal``
   * - ``signoff/rehearsal/hxe_top.grade125.toml``
     - ``top_timing125``
   * - ``signoff/hxe_tile.grade125.limits.toml``
     - ``tile_timing125``
   * - ``constraints/hxe_top_ports.tcl``
     - the top's four runs
   * - ``rehearsal/tile/final.def`` of the build
     - the tile's GDS and four runs, then the top's GDS and four runs

::

   $ make -n -o ... check-rehearsal          (check-order-6, top dated after the views)
   python3 scripts/signoff_verdicts.py ../b1/signoff/rehearsal/tile_frozen ...
   $ make -q -o ... <the eight report.json files>; echo $?
   0

The sign-off runs themselves were not started, in the copy or elsewhere,
and neither ``make check-rehearsal`` nor ``make signoff`` was run on the
change. The memory of the eight runs at ``-j 3`` beside the other checks is
not measured. A stage stamp whose values name the checkout's folder
(``.stamp/tile``, ``.stamp/top``) is rewritten when the same build is read
from another folder, and the stage and its runs are then redone.
