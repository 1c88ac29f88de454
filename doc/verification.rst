Nagaswaram-HXE verification
===========================

The top-level testbench ``tb/hxe_tb.sv`` drives ``hxe_top`` through its
ports alone and compares every output beat with a reference case. The cases
in ``tests/cases`` are written by ``tests/gen_cases.py`` from the reference
model (``model/hxe_model.py``). Each case has a ``.cfg.hex`` file with
``GEOMETRY``, ``ECC_INJECT``, the beat counts and the coefficients, an
``.in.hex`` file with the input beats in link order and an ``.out.hex`` file
with the expected output beats. The upset cases add an ``.upsets.hex`` file
that lists the SRAM upsets and the phase after which each is placed (Reference
model, "File format").

The twelve runs are listed in ``designs/hxe_top.json``. A run is selected by
``+test=NAME`` and ``+seed=N``, and ``+case=NAME`` replaces its case.
``+period_ns`` sets the core clock period, and ``reg_clk`` runs at 5 ns
with a random phase. All twelve runs take about 4 s in Verilator.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - rows
     - bands
     - passes
     - content
   * - ``workload``
     - 16
     - 16
     - 1
     - luma and chroma bands of four cameras
   * - ``two_pass``
     - 6
     - 2
     - 2
     - noise, with coefficients at the ends of their range in pass 1
   * - ``eight_pass``
     - 5
     - 1
     - 8
     - noise, with a different filter in each pass; pass 6 has a
       horizontal tap 4 of 115, which sets bit 6
   * - ``borders``
     - 7
     - 4
     - 1
     - samples of 0 and 4095 on every border and lane seam, horizontal
       taps of -512 and 511
   * - ``ecc_single``
     - 6
     - 1
     - 1
     - single error armed in bank 3, word 57
   * - ``ecc_double``
     - 6
     - 1
     - 1
     - double error armed in bank 9, word 120
   * - ``small``
     - 3
     - 1
     - 1
     - noise over the full sample range
   * - ``upsets_single``
     - 6
     - 1
     - 3
     - 5,664 single upsets: each of the 55 code bits of own words in all 16
       banks, and one bit of each halo slot of every bank at every
       exchange
   * - ``upsets_double``
     - 6
     - 1
     - 2
     - 512 uncorrectable upsets in own words and halo slots of all 16
       banks: bit pairs of six kinds, and three bits with odd parity and
       a syndrome of 55 to 63

Checks in every run
-------------------

Monitors on both links, on the register port and on ``scan_clk`` are
active from the first reset to the end of every run. A run fails at the
first violation.

.. list-table::
   :header-rows: 1

   * - output
     - rule
   * - ``in_ready``, ``out_valid``
     - 0 while ``core_rst_n`` is low and known otherwise. High only while a
       frame runs, and ``in_ready`` never after the frame's last input beat.
   * - ``out_data``
     - equal to the case's beat when taken. Known and stable while a beat
       waits, and ``out_valid`` never falls before the beat is taken.
   * - input rows
     - a row starts at least 120 cycles after the row before (122 with
       halo slots), and a band at least 246 cycles after the last beat of
       the band before
   * - band starts
     - when ``out_ready`` has stayed high since the band's last own output
       beat was taken, the next band's first input beat is taken only after
       the band's last edge beat
   * - ``reg_ack``
     - rises only on a request and never falls while ``reg_req`` is high.
       It never rises from the second ``reg_clk`` edge of a register reset,
       and ``reg_ack``, ``reg_irq`` and ``reg_rdata`` read 0 at the first
       edge after it.
   * - ``reg_rdata``
     - known and stable while ``reg_ack`` is high after a read
   * - ``scan_clk``
     - low in functional mode. In test mode it pulses only in the windows
       given in `Test mode`_.
   * - progress
     - a transfer on a link or the register port at least every 5 us, and
       the run within 80 us (``workload``, ``ecc``), 250 us
       (``core_reset``) or 40 us (the others)

A tile raises its done flag only after its last edge result of the drain
phase (specification, "Cycle order of a phase"). That result is three edges
from ``out_data``, while the release takes four edges from the done flag
and ``in_ready`` one more, so the band-start rule holds with a margin of
two cycles. In RTL simulation the first beat of the next band followed the
last edge beat by 2 or 3 cycles. The rule is checked only where
``out_ready`` stays high from the band's last own beat on and ``out_valid``
has been low after that beat, because edge beats that an earlier stall
left queued in the output buffer may still wait there when the next band
starts.

After every frame the testbench checks that ``STATUS.BUSY`` is low and
``FRAME_DONE`` set, and that ``PHASE_COUNT`` has grown by
``P x B x (H + 3)``. ``SEC_COUNT`` and ``DED_COUNT`` must be 0 when the case
arms no error and places no upset. ``reg_irq`` must follow ``FRAME_DONE``
with ``IRQ_EN_DONE`` and fall when ``STATUS`` is cleared. The design's own
assertions are held off until both resets have acted once.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it covers
   * - ``workload``
     - ``workload``
     - Steady links with no stall. The mean phase is measured between the
       first beats of successive rows 3 to ``H - 2`` of every band, printed
       as ``FIGURE phase_cycles`` and held to 143 cycles.
   * - ``two_pass``
     - ``two_pass``
     - Random links (20% input gaps, ``out_ready`` low 25% of the time and
       bursts of 8 to 40 cycles). The last output beat is held for 20
       cycles, and ``BUSY`` must stay high until it is taken.
   * - ``eight_pass``
     - ``eight_pass``
     - The same over eight passes.
   * - ``stalls``
     - ``two_pass``
     - An input gap and an output stall at each of 40 column positions in
       turn, and stalls of 3 or 30 cycles after the last own slot of a row,
       so that barriers and drain phases meet backpressure. Frames repeat
       until 80 rows and 80 output phases have been swept.
   * - ``core_reset``
     - ``two_pass``
     - A core reset at each of 160 cycle offsets from the first beat of row
       2, at a random point in the cycle. Beat 0 is offered through the
       reset and a register read follows in the first cycle after it. A
       frame shows that the coefficients are kept. Then 16 words of
       ``eight_pass`` each take a decoy and then their value in a write
       with a core reset across it (`Coefficient writes across a core
       reset`_), and a frame of ``eight_pass`` must be exact.
   * - ``reg_reset``
     - ``eight_pass``
     - A register reset in each ``reg_clk`` cycle of a transfer while a
       frame runs. An acknowledged write is never repeated, a request held
       through the reset is performed once, and the frame is undisturbed.
   * - ``both_resets``
     - ``small``
     - Random pins from an unknown state, both resets at their minimum
       length, and a core reset in each cycle of a register transfer. Then
       a frame and the test-mode sequence.
   * - ``reg_timing``
     - ``two_pass``
     - Register inputs that change just after a ``reg_clk`` edge (request)
       and just before the middle of the period (address and data).
       ``GEOMETRY``, ``COEF`` and ``START`` written while busy are ignored.
       ``PHASE_COUNT`` never goes back and stays within what the input link
       allows.
   * - ``ecc``
     - ``ecc_single``, ``ecc_double``, ``upsets_single``,
       ``upsets_double``
     - ``SEC_COUNT`` after the single error, and ``STATUS.DED``,
       ``DED_COUNT`` and ``reg_irq`` after the double error. Then an
       eight-pass frame of one-tap shifts, with a single error armed in each
       of the 16 banks during the frame (own words and both halo slots).
       Outputs must stay exact. Then the two upset frames, with the checks
       given in `SRAM upsets`_. The run takes about 30 us.
   * - ``lockstep``
     - ``two_pass``
     - ``LOCKSTEP_TEST.INJECT`` sets ``STATUS.LOCKSTEP`` and ``reg_irq``
       during a frame. Once cleared, neither returns without injection.
   * - ``borders``
     - ``borders``
     - Clamped borders on four bands. Writes to taps 5 to 7 of every pass
       are ignored.
   * - ``model_cex``
     - ``two_pass``
     - The stall pattern of the pipeline model's counterexample: input gaps
       at column 0, and ``out_ready`` low from the last own slot of a row
       across the barrier. The band-start rule must have been checked at
       least once.

The tile's window-to-result latency shows at no port, and sign-off's
testbench must not reach inside the design. ``make check-tile-latency``
therefore builds the testbench with ``tb/hxe_latency_check.sv``, which is
bound into the collector and times the own windows of all eight tiles at
their ports against ``TILE_LATENCY`` (:doc:`checks`, "Tile latency").

Coefficient writes across a core reset
--------------------------------------

The ``core_reset`` run ends with 16 ``COEF`` writes, each with a core reset
across it. Write ``k`` (0 to 15) goes to tap ``k mod 5`` of axis
``k mod 2`` of pass ``k / 2`` of ``eight_pass``. The word is first written
normally with a decoy, its value XOR 0x2AA, and then with its value. For
that write the register agent waits for a ``reg_clk`` edge that registers
the request between 0.3 and 0.7 of a core period after a core edge C, and
asserts ``core_rst_n`` in the middle of core cycle ``k`` after C. In the
RTL the core performs the write in cycle 8, so the resets of writes 7, 8
and 9 fall in the cycle before, the cycle of and the cycle after it.
Writes 0 to 6 wait through their reset and are performed after it, and
writes 10 to 15 reach the store before their reset does. After the last
reset ``GEOMETRY`` is written again and the frame of ``eight_pass`` is
compared with the reference model's beats, so a write that the store
dropped leaves its decoy in a pass and changes that pass's outputs. The
run reads ports alone and needs nothing inside the design, so it judges
the netlists of gate-level simulation too.

The RTL of release 1.0 fails the run at output beat 2400, the first beat
of pass 4, with seeds 1 to 18, and the RTL of release 1.1 passes with the
same seeds.

SRAM upsets
-----------

The SRAM model of the testbench (``tb/models/fakeregfile_128x64.sv``) can
invert chosen bits of a chosen word of a chosen bank in its cells, as a
cell upset would. The RTL and ``ECC_INJECT`` are not involved. The package
``sram_upsets`` beside the model takes the requests and keeps the results:

.. list-table::
   :header-rows: 1

   * - entry
     - meaning
   * - ``invert(bank, word, bits)``
     - the bits are inverted at the model's next clock edge, or at the edge
       after it when that edge writes the word
   * - ``invert_after_write(bank, word, bits)``
     - the bits are inverted in the data of the next write to the word
   * - ``reads[bank][word]``
     - reads that returned upset data
   * - ``lost[bank]``
     - upsets written over before any read
   * - ``instances[bank]``
     - models that took the bank
   * - ``clear()``
     - drops every request and result

Each model takes its bank from its own instance path, as the number after
the last ``bank`` in it. The RTL names the macro ``u_bank3.u_ram.u_macro``
and the flattened netlists of gate-level simulation
``u_u_bank3.u_ram.u_macro``, so the same testbench places upsets in the
RTL and in both netlists without a hierarchical reference into the design.
The ``ecc`` run fails unless every bank has exactly one model.

An upset must land after its word is written and before it is read. The
cycle order of a phase (specification, "Cycle order of a phase") fixes
both, and the cycle counts below were read from the SRAM model's ports in
RTL simulation:

.. list-table::
   :header-rows: 1

   * - word
     - written
     - read next
     - how the upset is placed
   * - own column ``c``
     - write-back, 7 cycles after input beat ``c`` of row ``r`` is taken
     - 3 cycles after beat ``c`` of row ``r + 1`` is taken
     - the testbench holds ``in_valid`` low at beat 0 of row ``r + 1``,
       waits 16 cycles and the edge beats of phase ``r + 1``, calls
       ``invert`` and releases the row. An own slot waits for
       ``in_valid``, so no own word is read while the row is held.
   * - halo slot 120 or 124
     - exchange after phase ``r``, 13 (word 120) and 14 (word 124) cycles
       after the last input beat of row ``r`` is taken
     - the first two read slots of phase ``r + 1``, 5 cycles after the
       write, once the barrier has released the phase
     - ``invert_after_write`` once phase ``r`` has taken its first input
       beat. The release of phase ``r`` waited for the exchange of phase
       ``r - 1``, so the upset lands on the exchange of phase ``r``.

The window of a halo slot lies inside the barrier, and no port shows it,
so its upsets are placed on the write. Own-word upsets are placed in band
phases 0 to ``H - 2`` and halo upsets after the exchanges of phases 2 to
``H - 1``, where the testbench can see an input row. The cases place them in phases 1 and 3 (own words) and 2 to 5 (halo
slots) of every pass.

The testbench checks that every upset was seen:

* While a row is held, ``SEC_COUNT`` and ``DED_COUNT`` must equal the
  counts of the upsets read so far, each classed by the decoder's table
  of the specification ("SEC-DED code") from its inverted bits. When the
  count of uncorrectable words has grown, ``STATUS.DED`` and ``reg_irq``
  must be high (``IRQ_EN_DED`` is set and ``FRAME_DONE`` is clear), and
  both must fall when ``STATUS.DED`` is cleared. Otherwise both must be
  low.
* After the frame the counters must hold the totals, every upset must
  have been read exactly once (``reads``) and none lost (``lost``).
* Every output beat must equal the case. The single upsets leave the
  outputs of a clean run, and the uncorrectable ones are used as stored,
  as the reference model computes them.

All 16 banks read the same column in the same cycle, so every own-word
batch also checks that simultaneous reports from several banks each count.

Run ecc-gates-1 (commit 20b3ca0) passed the ``ecc`` run, upsets included,
on the synthesized and the final netlist, from three random starts and
from all ones.

Test mode
---------

The ``both_resets`` run ends with a sequence on ``test_mode``, ``scan_en``
and ``core_rst_n``. The spine's gate passes no pulse in test mode unless
the controller shifts or captures, and the core side of the register port
runs on the spine's clock. The RTL has no scan chains, so the sequence is
judged on ``scan_clk`` and the register port.

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - rule
   * - gates stopped
     - ``test_mode`` 1, ``scan_en`` 0
     - A read of ``ID`` posted in test mode is not acknowledged within 24
       ``reg_clk`` cycles. It completes with the right value after
       ``test_mode`` returns to 0.
   * - shift
     - ``scan_en`` rises
     - The first ``scan_clk`` pulse falls on the 9th or 10th core edge from
       the first edge that samples ``scan_en`` high. Pulses follow exactly
       every 6 core cycles for 12 rounds.
   * - core reset in shift
     - ``core_rst_n`` low for about 26 core cycles
     - No pulse from the second edge of the reset on. After the release the
       first pulse comes exactly 2 edges sooner than after the rise of
       ``scan_en``, then every 6 core cycles for 12 rounds.
   * - capture
     - ``scan_en`` falls
     - At most one more pulse, on one of the first 3 edges. None in the
       next 48 cycles.
   * - end
     - ``test_mode`` 0
     - ``scan_clk`` stays low. Both resets, bring-up and a frame of
       ``small`` follow, and the frame must be exact.

The first pulse after the rise of ``scan_en`` is made up of the two
synchronizer stages, the 6 cycles with the internal scan enable raised, the
enable flop and the edge that the gate passes. In test mode the reset pin
acts directly while ``scan_en`` still passes its synchronizer, so after a
core reset with ``scan_en`` high the controller starts as it does on a rise
of the synchronized ``scan_en``.

Once the chains are stitched, shifting replaces the state of every scanned
flop, the coefficients included. The link and register checks are
therefore off from the first shift until both resets have acted again, and
the coefficients are written again before the last frame.

Mutants
-------

Sign-off draws its mutants from the text of the RTL with a fixed seed, so
both runs below judged the same mutants, change for change. Each ran
``signoff run signoff/hxe_top.toml --only bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all (bar 85%)
     - control (bar 70%)
     - survivors
   * - ecc-base-1
     - 6612dfe
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 0, 8, 11, 95, 102, 103, 109
   * - ecc-faults-1
     - 20b3ca0
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 8, 11, 95, 102, 103, 109

Mutant 0 holds the correction of one data bit of bank 6 off
(``syndrome == data_position(i)`` stuck at 0 in ``rtl/hxe_secded_dec.sv``).
In ecc-faults-1 the ``ecc`` run catches it on an output beat of
``upsets_single``. The survivors that remain keep their reasons:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason (`Known limits of the bench`_)
   * - 8
     - ``!scan_en`` stuck at 1 in the macro write enable of bank 3
     - SRAM enables in test mode
   * - 11
     - ``state_d == RAISE`` inverted in the internal scan enable
     - SRAM enables in test mode
   * - 103
     - the value of the ``if (!test_mode)`` chain stuck at 0 in the
       internal scan enable
     - SRAM enables in test mode
   * - 95
     - the load condition of the pass register of tile 0 inverted
     - Pass register of a tile
   * - 102
     - ``write_left`` of bank 15 stuck at 1
     - Exchange holds of a bank
   * - 109
     - the load condition of the right hold register of bank 9 inverted
     - Exchange holds of a bank

The bench figures of ecc-faults-1 equal those of ecc-base-1 and the
recorded sign-off run: ``bench_phase_cycles`` 136,
``bench_stream_start_ns`` 1601.905 and ``bench_stream_end_ns`` 34083.739.
Coverage stayed at 99.4% of lines and 98.9% of branches, and the twelve
runs took 4.0 s together in Verilator.

Tile mutants
~~~~~~~~~~~~

The tile's sign-off draws its mutants from the tile's RTL and mutates every
tile instance alike, then runs the same twelve runs through the top. Each
run below ran ``signoff run signoff/hxe_tile.toml --only
bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all (bar 85%)
     - control (bar 70%)
     - survivors
   * - tile-mutants-0
     - 2afedeb
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 13, 20, 101, 109
   * - tile-mutants-1
     - 0f8477a
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 101, 109

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - tile-mutants-0
     - tile-mutants-1
   * - 13
     - ``store_q[696]`` stuck at 0 in ``rtl/hxe_coef.sv``, which is bit 6
       of horizontal tap 4 of pass 6
     - survived
     - caught by ``eight_pass``
   * - 20
     - ``kind_q == KIND_OWN`` stuck at 1 in the vertical product stage of
       ``rtl/hxe_tile_ctrl.sv``
     - survived
     - caught by ``model_cex``
   * - 101, 109
     - ``cfg_valid_q`` stuck at 1 in two comparators of the coefficient
       store's write decode
     - survived
     - survived (`Known limits of the bench`_)

The store is packed as pass, axis, tap and bit, so bit 696 is word 69
(pass 6, axis 1, tap 4) and bit 6 of it. In ``eight_pass`` every tap of
pass 6 had bit 6 clear, so the stuck bit changed no coefficient. Pass 6 now
uses horizontal taps -13, 51, 52, 51 and 115, and the stuck bit changes
1,200 of the 4,800 output beats of the case.

Mutant 20 loads the vertical history on halo beats as well, and raises the
tile's done flag after the right halo beat of a drain phase, before its
edge results. The extra history loads are overwritten by own columns 0 to
3 before anything reads them. The early done flag releases the next band
five cycles early, which shortened the ``workload`` frame from 41,440 to
41,363 cycles and changed no output beat. The band-start rule of `Checks
in every run`_ now catches it in ten of the twelve runs.

The bench figures of tile-mutants-1 equal those of the recorded sign-off
run: ``bench_phase_cycles`` 136, ``bench_stream_start_ns`` 1601.905 and
``bench_stream_end_ns`` 34083.739. The tile's coverage stayed at 100% of
lines and branches, and the twelve runs took 3.7 s in Verilator.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The configurations in ``signoff/eco`` judge the copy of the RTL and tests
with the patches of ``eco/`` applied (``make eco-src``). The correction
changes the text of ``hxe_coef.sv``, so the draw differs from that of
release 1.0 in that module and its mutants carry other numbers. Each run
below ran ``signoff run signoff/eco/hxe_*.toml --only
design,bench,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all (bar 85%)
     - control (bar 70%)
     - survivors
   * - eco-tile-mutants-1
     - 945d855
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 91, 102
   * - eco-tile-mutants-2
     - 40fc85c
     - 30 of 30 (100%)
     - 20 of 20 (100%), 18 of 20 by ``hxe_tb`` alone
     - none
   * - eco-top-mutants-1
     - 945d855
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 8, 11, 22, 95, 102, 103, 109

Tile mutants 91 (``cfg_valid_q`` inverted) and 102 (``cfg_valid_q`` stuck
at 1 in the write decode) and top mutant 22 (``cfg_valid_q`` of tile 4
inverted) are the faults of "Coefficient write decode" in `Known limits of the
bench`_. The tile's
configuration therefore has an extra bench, ``tests/sim/hxe_tile_coef_tb.sv``,
which drives ``hxe_tile`` at its own ports. It writes a unity tap on each
axis of all 8 passes and checks a row of 16 own columns in each pass, whose
12 centre results must equal the sample of their column. It then writes
the unity tap of each pass again, after a decoy, with the tile's reset
arriving with the write or one cycle after it, and finally drives 512
cycles of address and data that differ from every named word without
``cfg_valid``, half of them in reset. Each stage is followed by the same
check of all passes. An extra bench does not count at a release, so the
release bar still sees 18 of 20 control mutants of the tile. The top's
configuration has no such bench, and the other top survivors keep the
reasons of ecc-faults-1.

The bench figures of all three runs equal those of the recorded sign-off
run: ``bench_phase_cycles`` 136, ``bench_stream_start_ns`` 1601.9 and
``bench_stream_end_ns`` 34084. With the coefficient writes across a core
reset the ``core_reset`` run takes 1.7 s in Verilator and the twelve runs
5.1 s together.

Clock gates of release 2.0
--------------------------

The clock gates of 2.0 must change power and not function. The bench
itself cannot show that, because it judges the outputs that it checks and
not the cycle in which a held register takes its value. Three project
checks close the gap (:doc:`checks`, "Clock gates of release 2.0"):

* ``check-gating-ports`` runs all twelve cases on the 1.5 and 2.0 RTL and
  compares every port of ``hxe_top`` at every ``core_clk`` and ``reg_clk``
  edge, X included.
* ``check-gated-clock`` counts, in the workload run, the edges that reach
  each gated group against the cycles in which the group holds.
* ``check-reg-port`` drives the register port alone at every pairing of
  the master's release and request delays, from the tightest spacing that
  the handshake allows, with the core clock at both grades and slower than
  ``reg_clk``, and checks each read and write against a model of the
  register map on 1.5 and 2.0.
* ``gating-mutants`` ties, delays and cuts each gate's enable and requires
  the register port test, a port difference, the gated-clock bound or a
  difference in the state of a gated group against 2.0 to kill every
  mutant.

Each of the first three has a self-test that must fail on a planted fault
(``check-gating-ports-wrong``, ``check-gated-clock-wrong``,
``check-reg-port-wrong``). The register port test and the mutants run in
``make ci``.

The bench's register master lowers ``reg_req`` one edge after it sees
``reg_ack`` high, and every case of the bench runs the core clock at its
specified period, so two terms of the port's ``issue`` (``!ack_q`` and ``!ack_sync``) cover each
other in every case of the bench. The register port test tells them apart
by holding ``reg_req`` for two or more edges past ``reg_ack`` and by slowing
the core clock to 7.5 and 20 ns (:doc:`checks`, "Register port test").

Known limits of the bench
-------------------------

The faults below change no output port under any stimulus that the
specification allows, so no test of the testbench can show them.

SRAM enables in test mode
   ``rtl/hxe_ram_128x64.sv`` holds the macro's read and write enables off
   while the internal scan enable is high, and that enable comes from
   ``rtl/hxe_test_clock.sv``. In test mode the bank read path returns the
   write register's code and not the SRAM. Leaving test mode needs both
   resets, and the core reset fills every word with zero. Within a frame
   every word is written before it is read, an own word in the phase before
   and a halo slot by the exchange after the phase before. A write that is
   let through or held off in shift or capture therefore never reaches a
   port. The internal scan enable also drives the scan flops, which are
   swapped in during layout.

Capture pulses and the shift stagger
   The two capture pulses and the stagger of the tile-pair gates are not
   seen at the ports, because the RTL ties ``scan_out`` low. The design's
   assertions ``scan_enable_quiet`` and ``shift_stagger`` check the
   internal scan enable against the gate pulses and the stagger during the
   test-mode sequence, and the count of capture pulses is not checked.

Pass register of a tile
   The pass changes only with the release of phase 0 of a band, whose first
   window beat is an own beat. In the runs that change pass, that beat
   reached the tile 7 or more cycles after ``seq_release``, and ``rtl/hxe_coef.sv`` loads the new
   pass's coefficients 2 cycles after it. A pass register that loads one
   cycle late changes no result.

Exchange holds of a bank
   In ``rtl/hxe_bank.sv``, ``write_left`` differs from ``left_hold_valid``
   only when a left halo write meets a write-back or a fill write in the
   same cycle, which the sequencer never allows (specification, "Cycle
   order of a phase"). The right hold register would take the same value
   one cycle after ``halo_right_valid``, because a lane's left exchange
   word is a register loaded at own column 3 and held until column 3 of
   the next phase.

Coefficient write decode
   A store whose write decode ignores ``cfg_valid_q``, or takes it
   inverted, in ``hxe_coef.sv`` writes the word that ``cfg_addr_q`` names
   in every cycle without a write, one cycle late after a write. The
   register core changes ``cfg_addr`` and ``cfg_data`` only together with
   ``cfg_valid``, in release 1.1 the tile keeps ``cfg_valid_q`` through a
   core reset, and no write is taken while ``BUSY`` is high, so the word
   is only written again with the value it holds. At power-up such a store
   writes one word with the unknown address and data, but every word is
   unknown until software writes it. In release 1.0 the tile's reset
   cleared ``cfg_valid_q`` while the address and data flops took the
   write, and these faults kept the write that the RTL lost (Nagaswaram-HXE
   interface, "Erratum of release 1.0"). The tile's own ports can move the
   address and data without ``cfg_valid``, and ``hxe_tile_coef_tb``
   catches the faults there (`Mutants of release 1.1`_).

Limits of the upset frames
--------------------------

The upset frames leave the following untested.

Upsets near the end of a band
   Own-word upsets are placed only in band phases 0 to ``H - 2`` and halo
   upsets only after the exchanges of phases 2 to ``H - 1``. In phases
   ``H`` and ``H + 1`` the next read of a word follows the barrier within a
   few cycles and no input row shows it, so the bottom-border path, where
   ``X[4]`` repeats the word's newest row, never meets an upset word.

Time between an upset and the read
   A halo upset lands on the exchange write itself, and an own-word upset
   9 or more cycles after its write-back. The stored value is the same
   at any moment in the window, so only a fault that depends on when the
   cell flips would be missed. An upset in the cycle of a read of the same
   word is not modelled.

Unused bits of a halo slot
   Bits 34 to 47 of a halo slot are zero and no tile uses them, so a wrong
   correction of those bits changes no output on a halo read. The own-word
   upsets cover the same data bits in every bank.

Bank number from the instance path
   A netlist that renamed the bank instances, or a model instance whose
   path holds another ``bank`` number, makes the ``ecc`` run fail at the
   start of its upset frames rather than pass.

Counter saturation
   The ``ecc`` run takes ``SEC_COUNT`` to 5,664 and ``DED_COUNT`` to 512.
   Neither counter is driven to 0xFFFF, so saturation is not checked.
