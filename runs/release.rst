Release 1.0
===========

Run release-1 cloned commit 30d53f7, release 1.0, into a fresh
folder with an empty build folder, and ran::

   make signoff
   make handoff

``make signoff`` rebuilt both levels from the RTL to GDS, ran sign-off on
each under the release bars (``signoff run --release``, without
``--record``) and then every project check. It ended with exit code 0 after
35 minutes on 8 threads. ``make handoff`` ended with exit code 0 two
minutes later, with 66 files in its manifest, every one of commit
30d53f745334 with no uncommitted change. The lines below are from
``runs/excerpts/release_signoff.txt``.

::

   SIGNOFF PASS hxe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   hxe_tile: PASS  goals        1 of 1 items passed, 0 s
   hxe_tile: PASS  record       18 of 18 items passed, 0 s
   hxe_top: PASS  goals        2 of 2 items passed, 0 s
   hxe_top: PASS  record       19 of 19 items passed, 0 s
   PASS VDD: 1.25 x (0.260 + 1.680) = 2.425% (limit 3.0%)
   shift summary: 54 chains (4 of the tile alone, 50 of the top), 59892 bits compared, 0 wrong

The outline goals hold at 3,878 um2 for the tile and 51,027 um2 for the
top. Every figure of the record check lay within 2% of
``runs/signoff.csv``, and the final DEFs have the MD5 of the layouts before
the flow clean-up (``runs/flow_cleanup.rst``), so the layouts of release-1
are those of clean-2.

The table compares release-1 with clean-2, the last sign-off before this
release.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2 (51c7f4c)
     - release-1 (30d53f7)
   * - sign-off
     - ``PASS`` at both levels
     - ``PASS`` at both levels, release bars, outline goals
   * - flat setup and hold slack
     - +23.3 ps, +10.1 ps
     - +23.3 ps, +10.1 ps
   * - combined static IR drop on ``VDD``
     - 2.42%, functional drops scaled by the power ratio
     - 2.425%, the worse of func, shift and capture solved at each level
   * - mutants caught, tile
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - mutants caught, top
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - hand-off
     - views, SPEF, SDC, netlists, GDS
     - also databases, timing and IR reports of every mode, scan summary

Between the two runs the ``ecc`` run gained SRAM upsets
(``runs/ecc_faults.rst``), the tile's bench caught two more mutants
(``runs/tile_mutants.rst``), the top's copies of common flow scripts were
merged without a layout change, and ``make signoff`` moved to the release
bars and to the solved combined drop.

``make check-coef-reset``, which is not part of ``make signoff``, fails on
the frozen RTL (``runs/coef_reset.rst``) and stands in ``signoff/pending``.
The SRAM's figures remain estimates. ``runs/img/ir_top_func.png`` and
``runs/img/ir_tile_func.png`` are the functional drop maps of the hand-off.
