Nagaswaram-HXE interface
========================

All functional ports of ``hxe_top`` are synchronous to ``core_clk``
except the register port, which is synchronous to ``reg_clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.188 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - input beat present
   * - ``in_data``
     - in
     - 192
     - core
     - 16 samples, lane ``L`` in ``[12L+11:12L]``
   * - ``in_ready``
     - out
     - 1
     - core
     - engine takes a beat in this cycle
   * - ``out_valid``
     - out
     - 1
     - core
     - output beat present
   * - ``out_data``
     - out
     - 192
     - core
     - 16 results, lane ``L`` in ``[12L+11:12L]``
   * - ``out_ready``
     - in
     - 1
     - core
     - receiver takes the beat in this cycle
   * - ``reg_req``
     - in
     - 1
     - reg
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high after a read; 0 after
       a write
   * - ``reg_irq``
     - out
     - 1
     - reg
     - interrupt, level
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture modes
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 to shift, 0 to capture
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - shift
     - chain outputs
   * - ``scan_clk``
     - out
     - 1
     - shift
     - forwarded spine shift clock, low in functional mode

Chain ``t * TILE_CHAINS + j`` is chain ``j`` of tile ``t``. The spine's
chains follow, and the register-clock chain is the last. With
``TILE_CHAINS = 4`` and ``SPINE_CHAINS = 17`` that is 50 chains: tiles 0 to
31, spine 32 to 48, register clock 49.

Streaming links
---------------

A beat moves on ``in_`` or ``out_`` at a rising edge of ``core_clk`` where
valid and ready are both high. ``in_valid`` may fall without a transfer.
``out_valid`` stays high and ``out_data`` stays stable until the beat is
taken. ``in_ready`` is high only in the own slots of an input phase, once
the banks are initialized and while the output buffer has room. The beat
order on both links is given in :doc:`specification`.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds them stable until ``reg_ack`` is high.
#. The engine raises ``reg_ack``. For a read, ``reg_rdata`` holds the
   register's value from the same edge on.
#. The master lowers ``reg_req``.
#. The engine lowers ``reg_ack``. The master may raise ``reg_req`` again
   once it has seen ``reg_ack`` low.

Every input is registered by ``reg_clk`` flops at the port. The
registered request crosses into ``core_clk`` through a synchronizer, and
the registered address and data cross as held data. The core performs the
access and takes the read value in the same cycle, and keeps it in a
register that no reset clears. The core's acknowledge crosses back, and
``reg_ack`` and ``reg_rdata`` are loaded on the same ``reg_clk`` edge.
The register side withdraws its request to the core when ``reg_ack``
rises, and holds ``reg_ack`` until ``reg_req`` falls.
Outside a core reset, a ``reg_req`` that rises after the third ``reg_clk``
edge following the rise of ``reg_rst_n`` is acknowledged within six
``reg_clk`` cycles, and ``reg_ack`` falls at the second ``reg_clk`` edge
after ``reg_req`` falls.
A request that a core reset meets, raised during the reset or raised
before it and not yet acknowledged, is acknowledged by the sixth
``reg_clk`` edge after ``core_rst_n`` rises. A request that rises before
the third ``reg_clk`` edge following the rise of ``reg_rst_n``, or is
held through that reset, is acknowledged at the eighth ``reg_clk`` edge
after ``reg_rst_n`` rises, or at the ninth when the acknowledge
synchronizer resolves late. Where both resets meet a request, the later
of the two bounds holds. The first edge following the rise of
``reg_rst_n`` is the first at which the port's reset synchronizer takes
the high level.

Register map
------------

Addresses are word addresses. Reads of other addresses return 0, and
writes to them are ignored. Bits outside the listed fields read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x48584505
     - [31:8] engine identifier (0x485845), [7:0] ``REVISION`` (see
       `Revision field`_)
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``START`` (write 1 to start a frame, reads 0), [8]
       ``IRQ_EN_DONE``, [9] ``IRQ_EN_DED``, [10] ``IRQ_EN_LOCKSTEP``
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY``, [1] ``INIT_DONE``, [8] ``FRAME_DONE`` (W1C), [9]
       ``DED`` (W1C), [10] ``LOCKSTEP`` (W1C)
   * - 0x03
     - ``GEOMETRY``
     - RW
     - 0x000F086F
     - [11:0] ``ROWS_M1`` (rows - 1), [19:16] ``BANDS_M1``, [26:24]
       ``PASSES_M1``
   * - 0x04
     - ``SEC_COUNT``
     - RO, write clears
     - 0
     - [15:0] corrected single errors, saturating
   * - 0x05
     - ``DED_COUNT``
     - RO, write clears
     - 0
     - [15:0] uncorrectable errors, saturating
   * - 0x06
     - ``ECC_INJECT``
     - RW
     - 0
     - [1:0] ``KIND`` (0 off, 1 single, 2 double, 3 off), [7:4]
       ``BANK``, [14:8] ``ADDR``
   * - 0x07
     - ``LOCKSTEP_TEST``
     - RW
     - 0
     - [0] ``INJECT``
   * - 0x08
     - ``PHASE_COUNT``
     - RO
     - 0
     - [31:0] phases completed since the core reset, drain phases
       included, wrapping; a frame adds ``P x B x (H + HALO_R + 1)``.
       A phase is counted when every tile has finished it, so all phases
       of a frame are counted by the time ``BUSY`` falls.
   * - 0x80 to 0xFF
     - ``COEF``
     - WO
     - kept
     - address ``0x80 + 16 p + 8 a + k``: pass ``p``, axis ``a`` (0
       vertical, 1 horizontal), tap ``k``; [9:0] coefficient. Taps
       ``k >= TAPS`` are ignored. Reads return 0.

``BUSY`` is high from an accepted ``START`` until the frame's last output
beat has been taken. ``STATUS.DED`` is set in every cycle in which any
bank reports an uncorrectable word. ``ECC_INJECT.KIND`` 3 is stored and
read back, and arms nothing. ``FRAME_DONE`` is set one ``core_clk`` cycle
after ``BUSY`` falls. It stays set until a write of 1 or a core reset clears it,
and ``START`` does not clear it. ``reg_irq`` is
``FRAME_DONE & IRQ_EN_DONE | DED & IRQ_EN_DED | LOCKSTEP & IRQ_EN_LOCKSTEP``,
synchronized into ``reg_clk``. ``reg_irq`` follows the level within one
``core_clk`` cycle and four ``reg_clk`` cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` while ``BUSY`` or before ``INIT_DONE``
     - ignored
   * - ``GEOMETRY`` or ``COEF`` write while ``BUSY``
     - ignored, acknowledged as usual
   * - ``CTRL`` enables, ``ECC_INJECT``, ``LOCKSTEP_TEST`` while ``BUSY``
     - take effect at once
   * - write of 1 to a ``STATUS`` bit in the cycle that sets it
     - the bit stays set
   * - write to a counter in the cycle that it counts
     - the counter reads 0 afterwards, and the event is lost
   * - exchange write and write-back on one bank
     - never in the same cycle; the exchange follows the phase's last
       write-back
   * - two exchange writes on one bank
     - word 120 first, word 124 one cycle later
   * - ``out_ready`` low during any phase, the drain phase included
     - the output buffer holds the beats; the sequencer stops issuing
       output-producing slots until it has room, and ``in_ready`` falls
       with it
   * - ``core_rst_n`` during a frame
     - the frame is abandoned, the output buffer is emptied, beats in
       flight are lost; after the reset the banks are filled again
   * - ``core_rst_n`` during a register transfer
     - the request waits; the core performs it after the reset, on the
       reset state, and acknowledges it. A read value already taken is
       kept and returned correctly. A ``COEF`` write that the core
       performed before the reset is kept. Release 1.0 breaks this rule
       for one case, given in `Erratum of release 1.0`_
   * - ``reg_rst_n`` during a register transfer
     - the transfer is abandoned; a write that the core has already
       performed stays. A request that reaches the port in the
       ``reg_clk`` cycle in which the reset begins may still be performed,
       but is never acknowledged. After the reset a high ``reg_req`` is a
       new request, which is taken once the core has finished the old one
   * - access in the first cycle after either reset ends
     - performed normally

Erratum of release 1.0
----------------------

This erratum applies to release 1.0 only. Release 1.1 corrects it.

In release 1.0 a ``COEF`` write can be lost although it is acknowledged,
when ``core_rst_n`` is asserted in the core cycle in which the core
performs the write. The tile's reset clears its write-valid flop
(``cfg_valid_q`` in ``hxe_coef``) while the address and data flops, which
have no reset, take the write, and the core does not perform the write
again. Every other register and every other reset case behaves as the
table above states. A sweep of the reset in 0.1 ns steps across a write
showed the loss for a window of about 1 ns (run coef-reset-1). Software
that runs on release 1.0 and asserts ``core_rst_n`` while a ``COEF`` write
may be outstanding must write the coefficients again after the reset.

In release 1.1 the write-valid flop has no reset, so a write that the core
has performed reaches the store whatever reset follows, and the workaround
is not needed. The timing of the write against the reset is given in the
specification (:doc:`specification`, Coefficient writes across a core
reset).

Software cannot tell release 1.0 from 1.1 or 1.2 by ``ID``, and applies the
workaround whenever ``REVISION`` reads 0x01 (`Revision field`_).

Revision field
--------------

``REVISION`` (``ID[7:0]``) names the revision of the layout. Each of its bits
is driven by one cell of its own pair of tie cells in ``hxe_regs_core``, a
tie-high and a tie-low cell, and the output of the other cell is left open.
A later revision that changes only metal layers can set any value of the
field by moving bits to the other cell of their pairs. The engine identifier
in bits 31:8 stays the same.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - ``REVISION``
     - COEF erratum
   * - 1.0
     - 0x48584501
     - 0x01
     - yes
   * - 1.1, 1.2
     - 0x48584501
     - 0x01
     - no
   * - 1.3
     - 0x48584502
     - 0x02
     - no
   * - 1.4
     - 0x48584503
     - 0x03
     - no
   * - 1.5
     - 0x48584504
     - 0x04
     - no
   * - 2.0
     - 0x48584505
     - 0x05
     - no

Releases 1.0 to 1.2 have no tie pairs. Their ``ID`` is a constant whose low
byte reads as revision 0x01, so 0x01 does not tell a layout with the
erratum of release 1.0 from one without it. Software must apply the
erratum's workaround when ``REVISION`` is 0x01. Revision 0x02 and every later
revision have no erratum.

Releases 1.4 and 1.5 are each one layout signed off at two speed grades,
1.188 GHz and 1.25 GHz. The grade does not show in ``ID``: both grades of
1.5 read 0x48584504, because the grade is the result of the chip's sort,
not of the layout, so the chip must record it elsewhere. Release 1.5 moves
bits 0 and 1 to their tie-low cells and bit 2 to its tie-high cell in metal
(``eco/release15/revision_top.changes``).

Release 2.0 changes the RTL and is laid out again, so its revision 0x05 is
set in ``hxe_regs_core`` (``eco/release20/revision_05_rtl.patch``) and its
tie pairs start from that value.

Tile ports
----------

Every tile port is on the south (spine-facing) edge. All are synchronous
to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - tile clock from its pair's gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``win_valid``
     - in
     - 1
     - a window beat for both lanes
   * - ``win_kind``
     - in
     - 2
     - 1 left halo, 2 right halo, 3 own column
   * - ``win_col``
     - in
     - 7
     - own column, 0 to 119
   * - ``win_emit``
     - in
     - 1
     - the phase outputs a row (own beats)
   * - ``win_last``
     - in
     - 1
     - the last beat of the phase
   * - ``win_data0``, ``win_data1``
     - in
     - 60
     - lane 0 and lane 1: five-row column ``X[4..0]`` in ``[12k+11:12k]``
       for own beats, or the halo slot's 48 data bits in ``[47:0]``
   * - ``res_valid``
     - out
     - 1
     - a result for both lanes
   * - ``res_data0``, ``res_data1``
     - out
     - 12
     - results of lane 0 and lane 1
   * - ``xch_valid``
     - out
     - 1
     - exchange words of both lanes
   * - ``xch_left0``, ``xch_left1``
     - out
     - ``17 HALO_R``
     - ``V[0..HALO_R-1]`` of each lane, ``V[k]`` in ``[17k+16:17k]``
   * - ``xch_right0``, ``xch_right1``
     - out
     - ``17 HALO``
     - ``V[W-HALO..W-1]`` of each lane, ``V[W-HALO+k]`` in
       ``[17k+16:17k]``
   * - ``cfg_valid``
     - in
     - 1
     - coefficient write
   * - ``cfg_addr``
     - in
     - 7
     - pass [6:4], axis [3], tap [2:0]
   * - ``cfg_data``
     - in
     - 10
     - coefficient
   * - ``seq_release``
     - in
     - 1
     - one-cycle release of the next phase
   * - ``seq_pass``
     - in
     - 3
     - pass of the next phase, valid with ``seq_release``
   * - ``sync_done``
     - out
     - 1
     - the tile has finished its phase (4 cycles after its last own beat,
       or 9 cycles after the right halo beat of a drain phase); cleared by
       ``seq_release``
   * - ``scan_en``
     - in
     - 1
     - scan enable from the test clock control
   * - ``scan_in``
     - in
     - ``TILE_CHAINS``
     - chain inputs
   * - ``scan_out``
     - out
     - ``TILE_CHAINS``
     - chain outputs, tied low until the chains are stitched
