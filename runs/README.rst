Runs
====

Each run is named by its level, its stage and a number. The commit is the
one whose files the run was made from. Figures are at the SS corner with
ideal clocks before the clock tree, 5% derates and 25 ps of setup
uncertainty. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - tile-synth-1
     - 74aaeda
     - synthesis (tile RTL alone)
     - -60 (raw)
     -
     -
     -
     -
     - 13,576
     - 1,790
   * - tile-place-1
     - d513a8d
     - placement
     - +17.6
     - 0
     - -7.4
     - not run
     - not run
     - 15,036
     - 2,285
   * - top-place-1
     - d513a8d
     - placement
     - -343.6
     - -203,943
     - +15.6
     - not run
     - not run
     - 54,228
     - 8,844
   * - top-place-2
     - 057a5a0
     - placement
     - -8.2
     - -15.5
     - +15.6
     - not run
     - not run
     - 37,051 (synthesis)
     -
   * - tile-route-1
     - 4b0d4ec
     - GDS, sign-off
     - +23.7 (sign-off)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 15,988
     - 2,382
   * - top-route-3
     - 714aa5c
     - GDS, sign-off
     - -27.2 (shift, sign-off)
     - 
     - +10.8 (FF, flow)
     - 0
     - 0
     - 58,777
     - 8,927
   * - tile-signoff-3
     - 68c96ff
     - sign-off, PASS
     - +23.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 15,988
     - 2,382
   * - top-signoff-4
     - df86bc4
     - sign-off, PASS
     - +29.2
     - 0
     - +10.1 (FF)
     - 3 tracks at global route, 0 routed
     - 0
     - 56,216
     - 8,909
   * - clean-1
     - e652962
     - make signoff, both levels PASS
     - +23.3 (flat)
     - 0
     - +10.1 (flat, FF)
     - 0
     - 0
     - 15,988 and 56,216
     - 2,382 and 8,909
   * - clean-2
     - 51c7f4c
     - make signoff, exit 0, both levels PASS
     - +23.3 (flat)
     - 0
     - +10.1 (flat, FF)
     - 0
     - 0
     - 15,988 and 56,216
     - 2,382 and 8,909
   * - flow-cleanup-1
     - 4a28932
     - GDS of both levels, DEF and GDS unchanged
     - +14.7 and +37.4 (flow)
     - 0
     - +8.2 and +10.4 (FF, flow)
     - unchanged
     - 0
     - unchanged
     - unchanged
   * - release-1
     - 30d53f7
     - make signoff and make handoff, exit 0, both levels PASS under the release bars
     - +23.3 (flat)
     - 0
     - +10.1 (flat, FF)
     - 0
     - 0
     - 15,988 and 56,216
     - 2,382 and 8,909
   * - eco-1
     - 56a5a2d
     - tile ECO (two hold buffers, one cell removed), tile PASS, top frozen PASS
     - +23.7 (tile)
     - 0
     - +9.8 (tile, FF)
     - 0
     - 0
     - 15,989 and 56,216
     - 2,382 and 8,909
   * - release-2
     - aa1c3f8
     - make signoff and make handoff of release 1.1, exit 0, both levels PASS under the release bars with [frozen]
     - +23.3 (flat)
     - 0
     - +10.1 (flat, FF)
     - 0
     - 0
     - 15,989 and 56,216
     - 2,382 and 8,909

   * - signoff-1.1-1
     - e12b2a7
     - make signoff-top of release 1.1 again, both levels PASS under the release bars
     - +23.7 (tile), +29.2 (top)
     - 0
     - +9.8, +10.1
     - 0
     - 0
     - 15,989 and 56,216
     - 2,382 and 8,909
   * - recovery-tile-1
     - 18a511b
     - power recovery of the tile, sign-off PASS
     - +19.5
     - 0
     - +7.8
     - 0
     - 0
     - 15,989
     - 2,376
   * - recovery-top-1
     - dc3a7f3
     - power recovery of the top with resizes, stopped after routing (setup 17.7 ps under a floor of 23 ps)
     - +17.7 (stage)
     - 0
     - +8.5 (stage, FF)
     - 0
     - 0
     - 56,216
     - not measured
   * - recovery-top-2
     - 7a8b790
     - power recovery of the top, swaps only, sign-off PASS
     - +29.2
     - 0
     - +10.5
     - 0
     - 0
     - 56,216
     - 8,909
   * - prerelease-1
     - 18a511b
     - make signoff in a clean clone, both levels PASS, flat timing failed func and capture at SS
     - -1.93 (flat)
     - -1.93 (flat)
     - +9.2 (flat, FF)
     - 0
     - 0
     - 15,989 and 56,216
     - 2,376 and 8,909
   * - recovery-top-3
     - df28db3
     - power recovery of the top with the output margin, flat timing on the earlier extraction
     - +18.9 (flat)
     - 0
     - +9.2 (flat, FF)
     - 0
     - 0
     - 56,216
     - 8,909
   * - release-3
     - df28db3
     - make signoff and make handoff of release 1.2, exit 0, both levels PASS under the release bars with [frozen]
     - +18.9 (flat)
     - 0
     - +9.2 (flat, FF)
     - 0
     - 0
     - 15,989 and 56,216
     - 2,376 and 8,909
   * - spare-top-1
     - 1f66145
     - spare groups at a 20 um pitch and the revision pairs on the routed 1.2 top, stage timing
     - +6.0 (stage, func)
     - 0
     - +10.5 (stage, FF)
     - 0
     - 0
     - 57,181
     - 9,013
   * - top13-a
     - 1f66145
     - top after the metal change, sign-off without the release bars: record failed on synth_cells
     - +29.1
     - 0
     - +10.5
     - 0
     - 0
     - 57,181
     - 9,013
   * - top13-b
     - a1419d0
     - top at a 14 um pitch after the metal change, sign-off: levels and record read a replaced tile report
     - +29.1
     - 0
     - +10.5
     - 0
     - 0
     - 57,597
     - 9,059
   * - release-4
     - e927f20
     - make signoff and make handoff of release 1.3, exit 0, both levels PASS under the release bars with [frozen]
     - +18.8 (flat)
     - 0
     - +8.5 (flat, FF)
     - 0
     - 0
     - 16,379 and 57,597
     - 2,418 and 9,059
   * - signoff-1.2-1
     - eaaa0f1
     - make signoff-1.2 in the working build: tile PASS, top failed only the record's synth_cells
     - +29.2
     - 0
     - +10.5
     - 0
     - 0
     - 15,989 and 56,216
     - 2,376 and 8,909
   * - pitch-1
     - 0cffd59
     - 19 spare groups added to the 1.3 top for the reach of a 12 um grid, stage timing
     - +26.0 (stage, func)
     - 0
     - +10.5 (stage, FF)
     - 0
     - 0
     - 57,844
     - 9,086
   * - bumps21-1
     - 6d71b18
     - the 2.0 top's M9 drawn anew for the 45 um bump checkerboard; quick sign-off ``--only power,ir`` (bumps21-ir-1)
     - not timed
     -
     -
     - 0 (routing unchanged)
     - not run
     - 59,047
     - 8,711
   * - release-9
     - acab374
     - make signoff steps and make handoff of release 2.1, both levels at both grades ``SIGNOFF PASS``
     - +34.4 (top, 1.188 GHz; +9.4 at 1.25 GHz)
     - 0
     - +8.8
     - 0
     - 0
     - 16,152 and 59,047
     - 2,463 and 8,711

Records
-------

* :doc:`sizing` chooses ``TAPS`` from the first synthesis.
* :doc:`first_placement` covers tile-place-1 and top-place-1.
* :doc:`spine_timing` covers top-place-2.
* :doc:`tile_backend` covers tile-route-1 and its sign-off runs.
* :doc:`top_backend` covers the top's first three sign-off runs.
* :doc:`top_closure` covers top-signoff-4 and the project's checks on it.
* :doc:`clean_signoff` covers clean-1 and clean-2, make signoff from a clean checkout.
* :doc:`flow_cleanup` covers flow-cleanup-1, the merge of the top's copies of common scripts.
* :doc:`check_order` covers check-order-1 to -4, the prerequisites of the project's checks and their
  runs at ``-j 4`` and ``-j 1``, and check-order-5 and -6, the dry runs of the rehearsal's sign-off runs as
  file targets.
* :doc:`output_buffer_depth` covers top-buffer-1, the phase length at 18 and 17 output buffer entries.
* :doc:`ecc_faults` covers ecc-base-1, ecc-faults-1, ecc-gates-1 and ecc-other-1, the SRAM
  upsets of the ``ecc`` run.
* :doc:`tile_mutants` covers tile-mutants-0, tile-mutants-1 and top-mutants-1, better tests for the tile's survivors.
* :doc:`coef_reset` covers coef-reset-1, the COEF write lost at a core reset.
* :doc:`coef_reset_eco` covers coef-reset-2, eco-bench-1 and the mutant runs of release 1.1, the tests of the COEF
  reset correction.
* :doc:`ir_solver` covers ir-calibration-1 and the choice of the capture workload.
* :doc:`release` covers release-1 to release-9, make signoff and make handoff of releases 1.0 to 2.1,
  signoff-1.0-1, and signoff-1.0-2 to signoff-1.3-1, the earlier releases signed off on the 1.4 commit.
* :doc:`eco_tile` covers eco-1, the tile ECO of release 1.1.
* :doc:`power_recovery` covers power-1, gap-1, signoff-1.1-1, recovery-tile-1, recovery-top-1 to -3 and
  prerelease-1, the power recovery of release 1.2.
* :doc:`spare_plan` covers spare-plan-1, the spare-cell plan on the 1.2 layouts, and pitch-1, the top's
  pitch of release 1.4.
* :doc:`spare_metal` covers spare-tile-1, spare-top-1, top13-a, top13-b and signoff-1.2-1, the spare-cell and metal-only
  stages of release 1.3.
* :doc:`rehearsal` covers rehearsal-1 to rehearsal-6, a metal-only fix of each kind mapped onto the spares of
  releases 1.3, 1.4, 1.5 and 2.0 and judged by sign-off.
* :doc:`shift_power_method` covers shiftpower-1, the shift power of the gated shift clock trees and the
  shift power and IR drop of release 1.2 restated with it.
* :doc:`speed_eco` covers speed-tile-1 and -2, speed-top-1 to -4, trim-top-1 and -2, spare14-1, flat-1 and
  flat-2, the 1.25 GHz closure of release 1.4, and record-1.4-1, the sign-off runs that recorded its rows of
  ``signoff.csv``.
* :doc:`grade_handoff` covers grade-handoff-1, the hand-off, power report and IR checks of both grades on the
  1.3 layouts before the speed ECO.
* :doc:`clock_gating` covers gating-1, the register groups of release 1.5 and what clock gates on
  them would save.
* :doc:`gating_checks` covers gating-checks-1, the port comparison, gated-clock check and enable
  mutants on the 2.0 RTL, and gating-checks-2, the register port test that kills their two survivors.
* :doc:`layout20` covers base20-1, joint-1, layout20-1 and layout20-2, the first layouts of release 2.0
  and the settings they decided.
* :doc:`layout21` covers bumps21-1 and bumps21-ir-1, the bump grid of release 2.1.
