Tile mutants
============

The tile's sign-off mutates every tile instance alike and runs the twelve
runs of the top-level testbench. Run tile-mutants-0 left four survivors.

Mutant 13 holds bit 6 of horizontal tap 4 of pass 6 at 0 in the
coefficient store. Only ``eight_pass`` uses pass 6, and all five of its
horizontal taps (51, 51, 52, 51, 51) had bit 6 clear. The case generator
now gives pass 6 the taps -13, 51, 52, 51 and 115, and the case was written
again by ``tests/gen_cases.py``. The stuck bit then changes 1,200 of the
4,800 output beats.

Mutant 20 takes every window beat as an own beat in the tile's vertical
product stage. Its only effect at the ports is timing: in a drain phase the
tile raises its done flag on the right halo beat instead of after its last
edge result, and the next band is released five cycles early (41,363
instead of 41,440 cycles for the ``workload`` frame). The link monitor now
checks that, while ``out_ready`` stays high after a band's last own output
beat, the next band's first input beat is taken only after the band's last
edge beat. The rule follows from the done flag and the release latency in
the specification, and held with 2 or 3 cycles to spare at every band start
it armed on. ``model_cex`` fails if the rule never arms.

Mutants 101 and 109 remove ``cfg_valid_q`` from two comparators of the
store's write decode. They remain. The reason is given in the testbench
document (Nagaswaram-HXE verification, "Coefficient write at a core
reset").

Each tile run ran ``signoff run signoff/hxe_tile.toml --only
bench,coverage,mutants -j 4``, and top-mutants-1 ran the same on
``signoff/hxe_top.toml``. The lines below are from their report.json files::

   tile-mutants-0  mutants  all: 93.333 % (at least 85), 28 of 30 caught
                            control: 90 % (at least 70), 18 of 20 caught
   tile-mutants-1  mutants  all: 100 % (at least 85), 30 of 30 caught
                            control: 90 % (at least 70), 18 of 20 caught
   top-mutants-1   mutants  all: 93.333 % (at least 85), 28 of 30 caught
                            control: 80 % (at least 70), 16 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - tile-mutants-0 (2afedeb)
     - tile-mutants-1 (0f8477a)
     - top-mutants-1 (0f8477a)
   * - mutants caught, all
     - 28 of 30
     - 30 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
     - 16 of 20
   * - survivors
     - 13, 20, 101, 109
     - 101, 109
     - 8, 11, 95, 102, 103, 109
   * - ``bench_phase_cycles``
     - 136
     - 136
     - 136
   * - ``bench_stream_start_ns``
     - 1601.905
     - 1601.905
     - 1601.905
   * - ``bench_stream_end_ns``
     - 34083.739
     - 34083.739
     - 34083.739
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.4%, 98.9%
   * - ``rtl_simulation_s`` (twelve runs)
     - 3.4
     - 3.7
     - 4.4

The top's survivors are those of ecc-faults-1, with the reasons given in
the testbench document. All three runs passed bench, coverage and mutants.
Not run: gate-level simulation with the new testbench at either level, and
the rest of sign-off.
