Nagaswaram-HXE verification
===========================

The top-level testbench ``tb/hxe_tb.sv`` drives ``hxe_top`` through its
ports alone and compares every output beat with a reference case. The cases
in ``tests/cases`` are written by ``tests/gen_cases.py`` from the reference
model (``model/hxe_model.py``). Each case has a ``.cfg.hex`` file with
``GEOMETRY``, ``ECC_INJECT``, the beat counts and the coefficients, an
``.in.hex`` file with the input beats in link order and an ``.out.hex`` file
with the expected output beats.

The twelve runs are listed in ``designs/hxe_top.json``. A run is selected by
``+test=NAME`` and ``+seed=N``, and ``+case=NAME`` replaces its case.
``+period_ns`` sets the core clock period, and ``reg_clk`` runs at 5 ns
with a random phase. All twelve runs take about 3 s in Verilator.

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
     - noise, with a different filter in each pass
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
       the run within 80 us (``workload``), 250 us (``core_reset``) or
       40 us (the others)

After every frame the testbench checks that ``STATUS.BUSY`` is low and
``FRAME_DONE`` set, and that ``PHASE_COUNT`` has grown by
``P x B x (H + 3)``. ``SEC_COUNT`` and ``DED_COUNT`` must be 0 when the case
arms no error. ``reg_irq`` must follow ``FRAME_DONE`` with ``IRQ_EN_DONE``
and fall when ``STATUS`` is cleared. The design's own assertions are held
off until both resets have acted once.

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
       reset and a register read follows in the first cycle after it. A last
       frame shows that the coefficients are kept.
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
     - ``ecc_single``, ``ecc_double``
     - ``SEC_COUNT`` after the single error, and ``STATUS.DED``,
       ``DED_COUNT`` and ``reg_irq`` after the double error. Then an
       eight-pass frame of one-tap shifts, with a single error armed in each
       of the 16 banks during the frame (own words and both halo slots).
       Outputs must stay exact.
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
       across the barrier.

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

Known limits of the bench
-------------------------

The faults below change no output port under any stimulus that the
specification allows, so no test of the testbench can show them.

Correction of data bits other than bit 0
   ``ECC_INJECT`` inverts stored bit 0, or bits 0 and 1, and the SRAM model
   has no faults of its own. In test mode the bank read path returns the
   code of the last write instead of the SRAM. A single error is therefore always in data bit 0
   (syndrome 3), and the correction of any other data bit, such as bit 43
   (syndrome 50) in ``rtl/hxe_secded_dec.sv``, is never used. A test would
   need a fault model of the SRAM.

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
