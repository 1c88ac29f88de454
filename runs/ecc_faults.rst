SRAM upsets in the ecc run
==========================

``ECC_INJECT`` inverts only bit 0, or bits 0 and 1, of the word it hits,
and the SRAM model had no faults of its own. The decoder's correction of
every other data bit was therefore never used, and run ecc-base-1 left
mutant 0 alive, which holds the correction of one data bit of bank 6 off.
The testbench document listed that correction as unreachable.

The SRAM model now takes upsets from the testbench: chosen bits of a chosen
word of a chosen bank are inverted in the cells, either at the next clock
edge or on the next write to the word. Each model finds its bank from its
own instance path, which the RTL and the flattened netlists both keep. The
reference model places the same upsets at the end of a phase and gives the
exact outputs. The ``ecc`` run replays two new cases, ``upsets_single``
(each of the 55 code bits in own words of all 16 banks, and single bits in
both halo slots) and ``upsets_double`` (512 double and triple errors). It
holds the next input row while it places own-word upsets, checks the
counters, ``STATUS.DED`` and ``reg_irq`` at every hold, and at the end
requires every upset to have been read exactly once. The placement rules
are given in the testbench document (Nagaswaram-HXE verification, "SRAM
upsets").

Run ecc-faults-1 catches mutant 0 in the ``ecc`` run. The other six
survivors remain, with the reasons listed in the testbench document. The
bench figures did not move, and the run passes on both netlists
(ecc-gates-1). The lines below are from ``runs/excerpts/ecc_faults_signoff.txt``.

::

   ecc-base-1    mutants  all: 90 % (at least 85), 27 of 30 caught
                          control: 80 % (at least 70), 16 of 20 caught
   ecc-faults-1  mutants  all: 93.333 % (at least 85), 28 of 30 caught
                          control: 80 % (at least 70), 16 of 20 caught
   upsets upsets_single: 5664 corrected, 0 uncorrectable, each read once
   upsets upsets_double: 0 corrected, 512 uncorrectable, each read once
   ecc-gates-1   PASS  gatesim      24 of 24 items passed, 206 s

.. list-table::
   :header-rows: 1

   * - figure
     - ecc-base-1 (6612dfe)
     - ecc-faults-1 (20b3ca0)
   * - mutants caught, all
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20
   * - survivors
     - 0, 8, 11, 95, 102, 103, 109
     - 8, 11, 95, 102, 103, 109
   * - ``bench_phase_cycles``
     - 136
     - 136
   * - ``bench_stream_start_ns``
     - 1601.905
     - 1601.905
   * - ``bench_stream_end_ns``
     - 34083.739
     - 34083.739
   * - lines, branches covered
     - 99.4%, 98.9%
     - 99.4%, 98.9%
   * - ``ecc`` run
     - 17 us, 0.25 s
     - 30 us, 0.40 s
   * - ``rtl_simulation_s`` (twelve runs)
     - 4.4
     - 4.0

Run ecc-gates-1 ran the gate-level check on the synthesized netlist and
on the final netlist exported from the DEF of the current build of both
levels, which were copied in and not rebuilt. Every run passed from three
random starts and from all ones, the ``ecc`` run included. Run
ecc-other-1 passed lock, design and macros at the top, the tile's bench,
and the reset and budget checks of the project, all on commit 20b3ca0.

Nothing failed. Not run: the rest of sign-off at either level, the tile's
coverage, mutants and gate-level check with the new bench, and the shift
and capture checks of the project.
