Hand-off at two speed grades on the 1.3 layouts
===============================================

Run grade-handoff-1 built the hand-off, the power report and the IR checks
of both speed grades on the layouts of release 1.3, which stand in for
those of 1.4 until the ECO of the 1.25 GHz grade lands. ``RELEASE_TILE``,
``RELEASE_TOP``, ``RELEASE_SIGNOFF`` and ``RELEASE_SRC`` kept their 1.3
values, so releases 1.3 and 1.4 of the power report read the same layouts.
The layouts came from ``make spare-tile metal-top`` on commit e605d12. The
reports, the hand-off and its manifest were written on commit 56a4d77,
which every report header names.

Setup
-----

No whole sign-off ran. Four runs with ``--only`` gave the hand-off the
results that it reads, each in the folder that the rules read:

.. list-table::
   :header-rows: 1

   * - folder in ``build/signoff/spare``
     - configuration
     - checks
     - ``power_mw``
   * - ``hxe_tile``
     - ``signoff/spare/hxe_tile.toml``
     - parasitics, power, ir
     - 6.7615
   * - ``hxe_top``
     - ``signoff/metal/hxe_top.toml``
     - parasitics, power, ir
     - 78.117
   * - ``hxe_tile_1.25ghz``
     - a configuration of the 1.3 tile with the ``grade125`` limits and modes
     - power, ir
     - 7.1116
   * - ``hxe_top_1.25ghz``
     - the same for the 1.3 top, with the tile's 1.25 GHz run as its report
     - power, ir
     - 82.057

The two 1.25 GHz configurations were written for this run and are not
kept. Sign-off's power check of the grade first failed with
``the workload test=workload,seed=1 runs clk at 0.842 ns, and the mode func
signs it off at 0.8 ns``, because the bench takes its period from
``design.json``. It passed with ``[power] workload = "test=workload,seed=1
+period_ns=0.8"``, which the grade's configurations of 1.4 need as well.

A run with ``--only`` does not count the tiles' power in the top's figure
(78.117 mW here, 132.209 mW in release-4), nor in its IR solve. The top's
func drop of this run is therefore 1.62% on ``VDD`` at 1.188 GHz, where
release-4 read 1.68%, and every top func figure below is low by the tiles'
share. The shift and capture solves add the tiles themselves and are not
affected.

The shift simulations ran with ``make check-shift-tile check-shift-top
check-capture`` and ``make check-shift-top-1.25ghz``, then ``make
shift-power shift-power-wrong shift-power-1.25ghz
shift-power-1.25ghz-wrong``, ``make check-combined-ir-tight
check-combined-ir-1.25ghz-tight``, ``make -j6 power-report
power-report-missing``, ``make -j4 handoff``, ``make check-grade-timing
check-grade-timing-wrong`` and ``make handoff-changes
handoff-changes-wrong``. Every target passed, and every wrong or tight case
failed as it must.

Timing
------

The 1.188 GHz reports agree with release-4 (flat func setup +18.83 ps,
hold +8.47 ps). At 1.25 GHz every setup path of the tile loses the
41.75 ps by which the period shrinks, which is what the ECO must recover.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - SS setup WNS / TNS (ps), 1.188 GHz
     - SS setup WNS / TNS (ps), 1.25 GHz
     - FF hold WNS (ps), both grades
   * - tile
     - func, capture
     - +18.83 / 0
     - -22.92 / -4,157.78
     - +7.94
   * - tile
     - shift
     - +1,282.17 / 0
     - +1,207.02 / 0
     - +7.94
   * - top with the tile's models
     - func
     - +30.13 / 0
     - -11.62 / -557.35
     - +10.46
   * - top with the tile's models
     - shift
     - +28.90 / 0
     - -13.06 / -415.63
     - +10.46
   * - top with the tile's models
     - capture
     - +27.12 / 0
     - -14.63 / -571.98
     - +10.46
   * - top, flat
     - func
     - +18.83 / 0
     - -22.92 / -33,794.44
     - +8.47
   * - top, flat
     - shift
     - +28.90 / 0
     - -13.06 / -415.63
     - +8.47
   * - top, flat
     - capture
     - +18.83 / 0
     - -22.92 / -33,809.07
     - +8.47

The tile's func wrapper of 1.25 GHz, read by the same timing session with
``CORE_PERIOD_PS=900`` in the environment, still gave ``clk`` 800 ps, and
the 1.188 GHz wrapper with ``CORE_PERIOD_PS=800`` gave 841.75 ps. Sourced
in a plain Tcl shell beside a stand-in mode file, the 1.25 GHz wrapper
left ``CORE_PERIOD_PS`` at 900 and ``LINK_OUT_PS`` unset after it.
``check-grade-timing`` found every report at its grade's periods (core
800 ps, shift and ``scan_clk`` 4800 ps, ``reg_clk`` 5000 ps at 1.25 GHz),
and the wrong case failed on ``func clock core_clk at 841.75 ps, the limits
give 800.00 ps``.

Shift power and IR drop
-----------------------

``shift-power-1.25ghz`` passed with every tile pin and 98.4% of the top's
annotated and no density replaced, so the simulation at an 800 ps core
period agrees with the clocks of the grade's constraints.

.. list-table::
   :header-rows: 1

   * - level
     - shift, 198 MHz (mW)
     - shift, 208.3 MHz (mW)
   * - tile, worst of 8 (``u_tile0``)
     - 2.51
     - 2.64
   * - top without the tiles (SRAMs at 2.5 and 2.63 mW)
     - 52.94
     - 55.59
   * - chip
     - 72.89
     - 76.59

.. list-table::
   :header-rows: 1

   * - rail
     - mode
     - tile / top drop (%), 1.188 GHz
     - tile / top drop (%), 1.25 GHz
   * - VDD
     - func
     - 0.28 / 1.62
     - 0.30 / 1.70
   * - VDD
     - shift
     - 0.07 / 1.02
     - 0.07 / 1.07
   * - VDD
     - capture
     - 0.14 / 1.17
     - 0.15 / 1.24
   * - VSS
     - func
     - 0.31 / 1.05
     - 0.33 / 1.10
   * - VSS
     - shift
     - 0.07 / 0.88
     - 0.08 / 0.93
   * - VSS
     - capture
     - 0.15 / 0.97
     - 0.16 / 1.02

Function is the worse mode at both levels and grades. The combined drop is
2.375% on ``VDD`` and 1.700% on ``VSS`` at 1.188 GHz, and 2.500% and 1.788%
at 1.25 GHz, all under 3%. With the tiles counted in the top's func solve,
as a whole sign-off counts them, the top's drop at 1.25 GHz would rise by
about the 0.06% seen at 1.188 GHz, to about 2.58% combined on ``VDD``. That
figure is an estimate and waits for release-5.

Power
-----

Releases 1.3 and 1.4 read the same layouts here, so the comparisons show no
change. At 1.25 GHz the tile's func power of the report, 7.186 mW from the
1.188 GHz activity scaled by 1.052188, lies 1.04% above sign-off's 7.112 mW
of the grade's own workload run, the same offset as at 1.188 GHz (6.830
against 6.762 mW), which comes from the session's extraction.

.. list-table::
   :header-rows: 1

   * - engine at TT (mW)
     - func
     - shift
     - capture
   * - 1.188 GHz
     - 133.233
     - 73.186
     - 104.098
   * - 1.25 GHz
     - 140.066
     - 76.893
     - 109.426

The SRAMs count 42.24 and 44.33 mW of these, with their budgets of 2.5 and
2.63 mW each.

Hand-off changes
----------------

``make handoff-changes`` against release-4's manifest gave 45 files
replaced, 48 new and 26 unchanged. The new files are the 12 wrappers, the
two copies of ``hxe_grade.tcl``, the 18 timing reports, 12 IR reports and
maps and the combined report of 1.25 GHz, and the three power files of
1.25 GHz. The mode files of both levels, the top's clock and port files,
the GDS of both levels and the SPEF files are replaced, as are the top's
func IR report and map, which this run solved without the tiles' power.
The top's shift and capture logs differ in one line each, the activity line
that now names the core period and the line number of a warning. Before
its fix, the table stopped with ``unread line`` on a manifest written with
uncommitted changes, whose commit ends in ``+``. It now says so.

Open
----

* The grade's sign-off configurations of 1.4 (``signoff/speed``) did not
  exist yet. They need the workload at ``+period_ns=0.8`` and, at the top,
  the tile's 1.25 GHz run as the macro's report, or the hand-off reads the
  tile at 1.188 GHz power.
* The grade checks are not yet part of ``make signoff-scripts``, because
  they need those sign-off runs.
