Design review
=============

The architecture was reviewed against the requirements and the locked
limits before the RTL was written, for ordinary operation, for limits,
errors and mode changes, and for the budgets. Each finding below names
the case that fails, the change adopted in :doc:`specification` or the
reason for keeping the design, and the run that covers it. Bench runs are
the tests of ``tb/hxe_tb.sv``. ``make model`` runs the protocol models,
and sign-off items are those of ``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With 124 columns a lane, a 30,720-column camera line needs 16
       bands of 1,984 columns with 3% of the lanes idle, and 147 cycles a
       phase gives 40.6 M cycles a frame against 39.6 M at 30 fps. A
       throughput goal on full bands still passed.
     - serious
     - A lane owns 120 columns, so 16 bands of 1,920 columns cover the
       line exactly, and words 120 to 127 hold the halo slots. The frame
       allows 143 cycles a phase on average, and the bench's sustained
       phase length is held to that.
     - workload (``FIGURE phase_cycles`` of 143 or less), with the frame
       sum in the specification
   * - R2
     - The request was synchronized straight from the pin. With
       ``reg_req`` 0.05 ns and ``reg_addr`` 2.45 ns after one ``reg_clk``
       edge, the core took the request at about 1.78 ns, before the
       address was stable.
     - serious
     - Every register input is captured in a ``reg_clk`` flop first. The
       registered request is synchronized, and the address and data
       crossing is bounded by ``set_max_delay`` below one core period.
     - reg_timing (inputs at the edges of their budget, request early,
       data late, random clock phase), and the sdc item of ``signoff run --early``
   * - R3
     - A requester that samples on the first edge of ``reg_ack`` could
       read the data of the previous read, because the read data
       register loaded one edge after the acknowledge. A counter that
       changed during the crossing could be read torn.
     - serious
     - ``reg_ack`` and ``reg_rdata`` are loaded on the same ``reg_clk``
       edge, and the core holds the read value from the cycle it takes
       the request.
     - reg_timing (data checked on the first edge with ``reg_ack``, read
       of a changing counter)
   * - R4
     - A five-tap horizontal filter over interleaved 4:2:2 columns mixes
       luma and chroma.
     - minor
     - A band holds one plane of one camera, and the input link carries
       planar rows.
     - reference model tests and workload on bands of every plane
   * - R5
     - The banks were read before they were ever written. A random word
       decodes as a double error with a probability of 72 in 128, so the
       error interrupt fired after every reset, and a four-state
       simulation lost the syndrome and counters to X.
     - serious
     - After the core reset every word of every bank is written with the
       codeword of zero, with ``in_ready`` low, before the first phase.
     - four-state reset simulation (``make check-reset-x``), with core_reset and ecc reading the
       error counters after reset, which must be zero
   * - R6
     - Edge outputs that leave one phase late were computed with the
       next pass's coefficients, and those of a frame's last phase were
       never sent.
     - serious
     - State that crosses a phase carries its pass index, and every band
       and pass ends with a drain phase, so the output count is exact.
     - two_pass, eight_pass (every output compared and counted) and
       ``make model``
   * - R7
     - With a purely synchronous reset, ``in_ready`` could stay high in
       the first cycle of a reset and a beat was counted while the logic
       behind it was being reset.
     - minor
     - ``in_ready`` and ``out_valid`` are gated by the asynchronously
       asserted reset.
     - core_reset, both_resets (reset at every cycle offset of a
       transfer)
   * - R8
     - With the core clock running freely in capture, the number of
       capture pulses depended on how long ``scan_en`` stayed low (about
       59 in 50 ns), and a change near an edge could cut a pulse.
     - minor
     - The test clock control passes exactly two core pulses through
       every gate after the synchronized ``scan_en`` falls.
     - capture-pulse simulation of the final netlist (``make check-capture``) and
       capture-mode timing in the sdc item
   * - R9
     - Average power over the whole sustained run includes exchange and
       barrier cycles and can be up to 16% below streaming power, which
       lets the IR check accept more drop at the peak than the
       requirements allow.
     - minor
     - The power window is the steady streaming part of the sustained
       run, named by figures that the bench prints.
     - power and ir items with the window set from the workload run
   * - R10
     - The ``fakeregfile_128x64`` Liberty holds 1.345 pJ per edge on each
       clock (about 6.4 mW at 1.188 GHz), and sign-off adds ``macro_mw``
       to it, so each SRAM counted about 8.9 mW instead of 2.5 mW.
     - serious
     - The flow writes a run-time copy of the Liberty without internal
       power, sign-off reads that copy, and the locked 2.5 mW is counted
       alone.
     - power item, which must show 2.5 mW for each SRAM instance
   * - R11
     - Each rail has one bump for every 4,050 um2. Scaled from the
       platform's measured 1.3% at 2,500 um2 a bump and 1.6 W/mm2, the
       top alone drops about 2.1%, above its old 1.8% share, while the
       tile's old 0.6% share was three times a measured block's drop.
     - serious
     - The budget is split as 0.4% for the tile and 2.0% for the top. The
       bump areas are the feed points, and the M8 and M9 straps are wide.
     - ir item at both levels, also at 1.25 times the worse workload
   * - R12
     - The cell limits of 48,000 and 34,000 are twice the estimates, so a
       netlist of 1.5 times the estimate still passes the size check.
     - serious as reported
     - Kept. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned size
       is held by the outline at 62% utilization and, from RTL freeze, by
       a die-area goal, and the cell count is reported against the
       estimate.
     - first synthesis count and the sizing set from it, recorded in
       ``runs/``
   * - R13
     - The pattern ``reg_*`` also matched ``reg_clk`` and ``reg_rst_n``,
       which would have held an asynchronous reset to a 50% input delay.
     - minor
     - The limits list the seven register-port signals by name.
     - sdc item of ``signoff run --early`` on the top
   * - S1
     - The scan enable switched at the flops while shift pulses were
       still running, and its delay was not timed.
     - serious
     - The test clock control drives the internal scan enable. It lets
       the shift round finish and waits 6 core cycles before the launch
       pulse. The signal is timed as a six-cycle path, and an assertion
       checks that no gate pulses within 6 cycles of a change.
     - capture-pulse simulation (``make check-capture``), the test-mode
       sequence of the both_resets run, and the six-cycle path in the sdc
       item
   * - S2
     - Passes 2 to 8 had no defined source of input.
     - serious
     - The system stores each pass's results and sends them back on
       ``in_`` in input order, pass by pass. The receiver tells the final
       results by count.
     - two_pass, eight_pass
   * - S3
     - The scan ports were timed to an internal divided clock that the
       tester cannot see.
     - serious
     - The ``scan_clk`` output forwards the spine's shift clock, and the
       chains are constrained against it.
     - sdc item of ``signoff run --early``
   * - S4
     - Input rows sent in raster order cannot feed 16 strips at one beat
       a cycle.
     - serious
     - Input is strided, so beat ``c`` carries band column ``120 L + c``
       for every lane ``L``.
     - workload, borders
   * - S5
     - A core reset during a register transfer returned false read data
       or performed a write twice.
     - serious
     - The read value is held in a register that no reset clears,
       ``reg_ack`` stays high until ``reg_req`` falls, the request to the
       core is withdrawn when ``reg_ack`` rises, and both resets last at
       least 24 core and 4 register cycles.
     - core_reset, reg_reset, both_resets
