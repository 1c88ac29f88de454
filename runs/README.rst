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

Records
-------

* :doc:`sizing` chooses ``TAPS`` from the first synthesis.
* :doc:`first_placement` covers tile-place-1 and top-place-1.
