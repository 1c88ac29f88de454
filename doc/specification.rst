Nagaswaram-HXE specification
============================

Nagaswaram-HXE is the halo-exchange stencil engine of the surround-view
processor. It runs a schedule of up to eight separable filter passes of
``TAPS`` x ``TAPS`` taps (``TAPS`` is 5) over the 12-bit samples of four
4K30 cameras. The engine is one hardened tile (``hxe_tile``), placed eight
times, and a top level (``hxe_top``) that holds the spine, the 16 bank
SRAMs and the eight tile instances. The core clock is 1.188 GHz
(841.75 ps), four times the 297 MHz camera raster.

Ports, registers and the link protocols are given in
:doc:`interface`. The plan's review is kept in :doc:`design_review`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TAPS``
     - 5 (3 to 5 allowed)
     - filter taps per axis
   * - ``HALO``
     - ``TAPS / 2`` rounded down (2)
     - columns taken from the left neighbor, rows above the output row
   * - ``HALO_R``
     - ``TAPS - 1 - HALO`` (2)
     - columns taken from the right neighbor, rows below the output row
   * - ``W``
     - 120
     - own columns of a lane
   * - ``LANES``
     - 16
     - lanes, two in each tile
   * - ``H``
     - ``GEOMETRY.ROWS_M1 + 1`` (2160)
     - rows of a band

Data flow
---------

The samples are filtered as planes. A band holds one plane (Y, Cb or Cr)
of one camera and is 1,920 columns wide, split into 16 strips of
``W = 120`` columns. Lane ``L`` owns band columns ``120 L`` to
``120 L + 119``. Two Y bands, one Cb band and one Cr band for each of the
four cameras make 16 bands, which cover one line of all cameras exactly.

A band is processed top to bottom, one band row per compute phase. Each
lane has its own bank SRAM (128 words of 64 bits). Words 0 to 119 hold
the lane's own columns, each with the four rows before the current one.
Word 120 (the left halo slot) and word 124 (the right halo slot) hold
vertical-filter results of the neighbor lanes' edge columns. Words 121 to
123 and 125 to 127 are not used after initialization.

In a compute phase each lane reads the word of each of its columns, joins
it with the column's new sample from the input link into a five-row
column, and runs the vertical filter, which gives one vertical value
``V`` per column. The horizontal filter over ``TAPS`` neighboring
vertical values gives one output sample. The word is written back with
the newest four rows.

Output columns ``0`` to ``HALO - 1`` and ``W - HALO_R`` to ``W - 1`` of
a lane are edge columns. They need vertical values of the neighbor lanes,
which are known only at the end of the phase. After the phase each lane
sends the vertical values of its first ``HALO_R`` and last ``HALO``
columns to the halo slots of its neighbors' banks (the halo exchange),
and the tiles meet at a barrier. In the next phase each lane reads its
two halo slots and produces the edge outputs of the previous row. The
lane keeps its own ``TAPS - 1`` vertical values at each end of the strip
in flops for that purpose. The edge outputs therefore leave one phase
after the row's other outputs.

Exchanging vertical values rather than rows halves the halo traffic, and
the lane needs no second vertical filter for the neighbor's columns.

Lanes and tiles
~~~~~~~~~~~~~~~

Tile ``t`` holds lanes ``2t`` (lane 0 of the tile) and ``2t + 1`` (lane 1
of the tile). The exchange between the two lanes of one tile also goes
through the spine, because the banks are there.

Filter arithmetic
-----------------

Samples are 12-bit unsigned. Coefficients are 10-bit two's complement
with 8 fractional bits (-2.0 to +1.99609375). Each pass ``p`` has
vertical coefficients ``cv[p][0..TAPS-1]`` and horizontal coefficients
``ch[p][0..TAPS-1]``.

The five-row column of column ``c`` in phase ``r`` is ``X[0..4]``, with
``X[0]`` the oldest row (``r - 4``) and ``X[4]`` the new row (``r``).
The vertical filter uses the newest ``TAPS`` rows::

   sv   = sum over k of cv[p][k] * X[5 - TAPS + k]        (25-bit signed)
   V[c] = (sv + 128) >>> 8                                 (17-bit signed)

The horizontal filter gives output column ``c``::

   sh   = sum over k of ch[p][k] * V[c - HALO + k]         (28-bit signed)
   out  = min(max((sh + 128) >>> 8, 0), 4095)

``>>>`` is an arithmetic shift right, so the rounding is half up. The
bounds above are exact for every input and coefficient, so no
intermediate value saturates. The identity filter is
``cv = ch = {0, 0, 256, 0, 0}``.

Output row ``y`` comes from phase ``r = y + HALO_R``, so a row is output
when the ``HALO_R`` rows below it have arrived.

Borders
~~~~~~~

Every border is clamped: a sample beyond an edge takes the value of the
nearest sample inside it.

* Top: in phase 0 of a band the bank word is not read, and the five-row
  column is five copies of the new sample.
* Bottom: phases ``H`` to ``H + HALO_R - 1`` take no input, and the new
  row of each column repeats the newest row of its word.
* Left and right: the band's outer halo is the band's own edge column.
  The spine writes lane 0's left halo slot with lane 0's own ``V[0]``
  repeated, and lane 15's right halo slot with lane 15's own ``V[119]``
  repeated, in the same exchange as the other halo writes.

A luma plane is two bands, which are filtered apart, so each has clamped
edges at the split. A user who needs continuity across the split must
filter the plane by other means. This keeps 16 bands of 1,920 columns an
exact cover of the line.

Phases
------

A band takes ``H + HALO_R + 1`` phases, numbered ``r = 0`` to
``H + HALO_R``. What a phase does follows from ``r``:

.. list-table::
   :header-rows: 1

   * - work in phase ``r``
     - when
   * - input row ``r`` taken (120 beats)
     - ``r <= H - 1``
   * - own columns read, filtered and written back
     - ``r <= H - 1 + HALO_R``
   * - output row ``r - HALO_R``, columns ``HALO`` to ``W - 1 - HALO_R``
     - ``HALO_R <= r <= H - 1 + HALO_R``
   * - halo slots read, edge outputs of row ``r - 1 - HALO_R``
     - ``HALO_R + 1 <= r <= H + HALO_R``
   * - exchange after the phase
     - ``HALO_R <= r <= H - 1 + HALO_R``

The last phase, ``r = H + HALO_R``, is the drain phase. It reads only the
halo slots and gives the edge outputs of the band's last row, so the
output count of every band is exactly ``H x 1920`` samples.

Cycle order of a phase
~~~~~~~~~~~~~~~~~~~~~~

The sequencer issues the same read slots to all 16 banks in the same
cycle:

#. the left halo slot (word 120), then the right halo slot (word 124),
   when the phase has edge outputs;
#. own words 0 to 119 in order, each together with one input beat while
   ``r <= H - 1``.

An own slot of an input phase waits for ``in_valid``. Any slot that
produces an output waits while the output buffer has no free entry
(see `Output buffer`_). No other stall exists, and the pipeline behind the
issue point never stops.

When a tile has filtered its last own column of a phase with an exchange,
it sends both lanes' exchange words in one cycle, three cycles after that
column's window beat. The spine writes the
left-going word of lane ``L`` (its ``V[0..HALO_R-1]``) into word 124 of
bank ``L - 1`` and the right-going word (its ``V[W-HALO..W-1]``) into word
120 of bank ``L + 1``. Each bank writes its word 120 first and its word
124 in the next cycle. A tile raises its done flag after the last work of
its phase: after its exchange words, or after its last beat in a phase
without exchange.

The sequencer releases the next phase when all eight tiles are done and
no exchange write is pending in any bank. An exchange write counts as
pending from the spine's input flop until its bank has written word 124.
Release clears the done flags and gives the tiles the pass of the next
phase. The sequencer ignores the done flags for 8 cycles after a release
(5 is the least that the pipeline model passes),
until the cleared flags have come back through the tile and spine flops.
Without that hold-off a short phase, such as the drain phase, would be
released on the previous phase's done flags (found by the pipeline model,
see ``model/murphi/README.rst``). Because the halo slots of
phase ``r + 1`` are read only after this release, and the exchange of
phase ``r + 1`` is sent only after that phase's last own column, a halo
slot is never written while a read of it is due. A write-back and an
exchange write never fall in the same cycle of one bank, because the
exchange follows the last write-back of the phase.

Output order
~~~~~~~~~~~~

Each output beat holds one sample of each lane, lane ``L`` in
``out_data[12 L + 11 : 12 L]``, all at the same column ``c`` of their
strips. The beats of a phase are, in order:

#. when the phase has edge outputs, ``HALO + HALO_R`` beats of row
   ``r - 1 - HALO_R``: columns ``0`` to ``HALO - 1``, then
   ``W - HALO_R`` to ``W - 1`` (columns 0, 1, 118 and 119);
#. when the phase has a row, ``W - TAPS + 1`` beats of row ``r - HALO_R``:
   columns ``HALO`` to ``W - 1 - HALO_R`` (2 to 117).

Input order
~~~~~~~~~~~

Input beat ``c`` (0 to 119) of a row holds band column ``120 L + c`` for
every lane ``L``, lane ``L`` in ``in_data[12 L + 11 : 12 L]``. The sender
must put the row into this strided order. The band's outer halo is not
sent.

Frame schedule
--------------

A frame runs ``P = GEOMETRY.PASSES_M1 + 1`` passes over
``B = GEOMETRY.BANDS_M1 + 1`` bands, pass by pass::

   for p in 0 .. P-1
     for b in 0 .. B-1
       phases 0 .. H + HALO_R of band b with the coefficients of pass p

Pass 0 takes the camera rows. Pass ``p > 0`` takes the results of pass
``p - 1`` on the same band: the system stores each output sample at the
row and column that its place in the output order gives, and sends band
``b`` again in input order. The engine holds only four rows of each
column, so it cannot keep a pass's results itself. The outputs of the
first ``P - 1`` passes are intermediate, and only those of pass ``P - 1``
are final. Each band of each pass gives exactly ``H x 120`` output beats,
so the receiver tells them apart by count.

Frame budget
~~~~~~~~~~~~

Four cameras at 297 MHz with two samples per pixel give 2.376 G samples/s.
Eight passes make 19.0 G sample-passes/s, which is 16 lanes at
1.188 GHz. A 30 fps frame lasts 39.6 M core cycles. At 2,160 rows a band,
a frame holds ``8 x 16 x (2160 + HALO_R + 1) = 276,864`` phases, so a
phase may take 143.0 cycles on average.

An input phase issues its 122 read slots in consecutive cycles, the two
halo slots and then the 120 own slots, so the last own slot issues 121
cycles after the first. Cycle 0 below is the cycle in which it issues.

.. list-table::
   :header-rows: 1

   * - cycle
     - register that holds the last column's work
   * - 1 to 6
     - issue register, slot pipeline and spine edge flop, as in `Depth`_
   * - 7 to 9
     - tile window flop, vertical product and the exchange flop, which
       drives the exchange words out of the tile
   * - 10
     - spine input flop of the exchange words
   * - 11 and 12
     - hold registers of the banks, with the two halo writes pending
   * - 14
     - aggregation flop, with no write pending since cycle 13
   * - 15
     - release flop, while the next phase's left halo slot issues

The tiles' done flags alone would set the aggregation flop in cycle 12,
so the exchange writes set the barrier. A phase therefore takes
121 + 15 = 136 cycles with the link never stalling, which is the figure of
the workload run of the bench. The phase length does not depend on
``TAPS``. The drain phases are shorter. The
testbench measures the mean phase length over its sustained run as the
interval between the first beats of successive input rows, and prints it
as ``FIGURE phase_cycles``.

Bank
----

Word layout
~~~~~~~~~~~

Each word holds 48 data bits and 7 SEC-DED check bits in bits 54 to 0.
Bits 63 to 55 are masked on every write and never read.

.. list-table::
   :header-rows: 1

   * - word
     - data bits
   * - own column (0 to 119) after phase ``r``
     - ``[12k+11:12k]`` is row ``r - 3 + k`` (``k = 3`` newest), rows
       clamped into ``0 .. H-1``
   * - left halo slot (120)
     - ``[17k+16:17k]`` is ``V`` of neighbor column ``k - HALO`` for
       ``k < HALO``; other bits 0
   * - right halo slot (124)
     - ``[17k+16:17k]`` is ``V`` of neighbor column ``W + k`` for
       ``k < HALO_R``; other bits 0

Write-back of own column ``c`` in phase ``r``: when ``r = 0``,
``X[0..4]`` are all the new sample ``S``. Otherwise ``X[0..3]`` are the
word's rows, oldest first, and ``X[4]`` is ``S`` when ``r <= H - 1`` and
``X[3]`` after that. The word written back holds ``X[1..4]``.

SEC-DED code
~~~~~~~~~~~~

The code is an extended Hamming code. Data bit ``i`` (0 to 47) takes the
``i``-th integer of 3 to 54 that is not a power of two (3, 5, 6, 7, 9, ...)
as its position. Stored bits:

* ``word[47:0]`` data;
* ``word[48 + j]`` (``j`` = 0 to 5): XOR of the data bits whose position
  has bit ``j`` set;
* ``word[54]``: XOR of ``word[53:0]``.

The all-zero word is a codeword. On a read, the syndrome ``s`` is the
stored check bits XOR those recomputed from the data, and ``e`` is the
XOR of ``word[54:0]``.

.. list-table::
   :header-rows: 1

   * - ``e``
     - ``s``
     - outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0, a power of two, or a data position
     - single error; a data bit at position ``s`` is inverted back, counted
       in ``SEC_COUNT``
   * - 1
     - 55 to 63
     - uncorrectable, counted in ``DED_COUNT``
   * - 0
     - not 0
     - double error, counted in ``DED_COUNT``

An uncorrectable word is used as stored. Its own-column write-back
re-encodes that data, so the fault does not repeat. Every read whose data
is used is decoded and counted: own words in phases ``r >= 1`` and halo
slots. When several banks report in one cycle, each report counts.

Initialization
~~~~~~~~~~~~~~

After the core reset ends, the spine writes every word of every bank with
zero, one address per cycle, from word 0 to word 127 (128 cycles).
``in_ready`` stays low and ``START`` is ignored until this is done
(``STATUS.INIT_DONE``). ``INIT_DONE`` is set within 133 ``core_clk``
cycles after ``core_rst_n`` rises. A reset
that arrives during the fill starts it again once it ends.

Error injection
~~~~~~~~~~~~~~~

Writing ``ECC_INJECT`` with ``KIND`` 1 (single) or 2 (double) arms it for
bank ``BANK`` and address ``ADDR``. The next write to that word stores its
codeword with bit 0 (single) or bits 0 and 1 (double) inverted, and
``KIND`` returns to 0, while ``BANK`` and ``ADDR`` keep their values. A
write of ``KIND`` 0 disarms it. The writes of the
zero fill count too, so software arms it after ``INIT_DONE``. The
vertical values in a halo slot are 17-bit two's complement, and an
uncorrectable word is used as stored, inverted bits included.

Sequencer and lockstep
----------------------

The phase sequencer issues the read slots, takes input beats, counts
phases, bands and passes, and aggregates the barrier. It is built twice.
The shadow copy receives the main copy's inputs two cycles late. The
comparator compares the main copy's outputs, delayed by two cycles, with
the shadow's in every cycle. A difference sets ``STATUS.LOCKSTEP``. While
``LOCKSTEP_TEST.INJECT`` is 1, the comparator inverts one bit of the
shadow's outputs, so the check must report an error. ``STATUS.LOCKSTEP``
is set two ``core_clk`` cycles after the write of ``INJECT`` 1 is
performed. Synthesis keeps both
copies, because they are equal only by their timing and would otherwise
be merged or dropped.

Output buffer
-------------

Results from the 16 lanes reach the output buffer at the east end of the
spine a fixed number of cycles after their slot is issued. The pipeline
cannot stop, so the sequencer issues an output-producing slot only while
the buffer has room for every result in flight. The buffer holds
``OUT_DEPTH`` beats of 192 bits: a store of ``OUT_DEPTH - 2`` entries, a
spare register and the output register that drives ``out_data``.
``OUT_DEPTH`` is ``TILE_LATENCY + 11`` in ``hxe_top``, and ``TILE_LATENCY``
is 8, so the buffer has 19 entries. Counted from the RTL, the collector
holds 4,061 flops, of which 3,648 are entries and 384 are the two 192-bit
registers that carry the results to the east end.

``TILE_LATENCY`` only sizes the buffer and must follow the tile's pipeline
by hand. A longer tile pipeline without a larger ``TILE_LATENCY`` costs
link rate but never data, because the credits still bound the results in
flight.

Credit rule
~~~~~~~~~~~

The sequencer keeps a credit counter, which reset sets to ``OUT_DEPTH``.

.. list-table::
   :header-rows: 1

   * - slot
     - credits taken at issue
   * - own column ``c >= TAPS - 1`` of a phase with a row (4 to 119)
     - 1
   * - right halo slot
     - ``HALO + HALO_R`` (4)
   * - left halo slot, own columns 0 to 3, own columns of a phase without
       a row
     - 0

Each beat taken at ``out_data`` returns one credit, which reaches the
counter two cycles after the transfer. A slot issues only while the
counter holds its credits. In an input phase the slot is fixed two cycles
earlier, when ``in_ready`` is raised, so ``in_ready`` rises for the next
cycle only while the counter covers the sum of:

* the credits of the slot issued in this cycle;
* one for the beat that ``in_ready`` may already admit, when it is high;
* one for the beat that the next ``in_ready`` admits;
* four while the left halo slot is the current slot, for the right halo
  slot after it.

A beat of columns 0 to 3 is counted as well, although it takes no
credit. The frame ends only when every credit has come back.

Depth
~~~~~

Cycle 0 below is the cycle in which an own slot issues and takes its
credit. The right halo slot issues at the start of a phase, when the
credits of the previous phase are nearly all back, so the own slots set
the depth.

.. list-table::
   :header-rows: 1

   * - cycle
     - register that holds the slot
   * - -1
     - ``in_ready`` register, raised by the credit rule in cycle -2
   * - 0
     - beat register of the input link
   * - 1
     - sequencer issue register
   * - 2 to 5
     - slot pipeline beside the banks
   * - 6
     - spine edge flop
   * - 7 to 12
     - tile window flop, vertical product, tap, product, sum and result
       flops
   * - 13
     - collector flop beside the tiles
   * - 14
     - collector flop at the east end (the result enters the buffer at
       the end of this cycle)
   * - 15
     - output register, taken while ``out_ready`` is high
   * - 16
     - credit return flop
   * - 17
     - credit counter, which holds the returned credit

The issue-to-buffer latency is therefore 14 cycles, and a credit is
missing from the counter in cycles 1 to 16. At one beat a cycle that keeps
16 credits away, and the rule above needs three more in the counter
(the slot issued now, the beat admitted and the next beat), so
``OUT_DEPTH`` must be at least 19, the length of the loop from the
decision in cycle -2 to the credit's return. ``TILE_LATENCY`` counts
cycles 6 to 13, and the 11 are the other registers of this loop. With
``out_ready`` high every beat passes straight to the output register and
the store stays empty, so the entries cover results in flight. The store
fills only when ``out_ready`` falls. Each cycle taken out of this loop
saves one entry at full rate.

With ``D`` entries below 19, at most ``D`` beats are admitted in any 19
consecutive cycles, so once the credits returned during the barrier are
spent the own slots issue at ``D / 19`` of a beat a cycle. The 116 output
slots of a phase then lose about one cycle in 19 for each missing entry,
about six cycles a phase. The workload run gives:

.. list-table::
   :header-rows: 1

   * - entries
     - phase (cycles)
     - frame budget
     - run
   * - 19
     - 136
     - met
     - clean-2
   * - 18
     - 142
     - met
     - top-buffer-1
   * - 17
     - 148
     - missed
     - top-buffer-1

18 entries is the smallest depth within the frame budget, with one cycle
to spare, and saves one 192-bit entry.

Pipeline budgets
----------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - stages
   * - bank read address to lane window
     - 5 cycles
     - address flop, SRAM read, capture flop at the SRAM, SEC-DED
       correction, spine edge flop, tile window flop
   * - last tile done to all tiles released
     - 8 cycles
     - tile done flop, spine input flop, aggregation flop, release flop,
       spine edge flop, tile flop (five edges); after a phase with an
       exchange the last word 124 write adds two, which leaves one spare

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port
     - 841.75 ps
     - all logic outside the register port's own flops
   * - ``reg_clk``
     - port, asynchronous to ``core_clk``
     - 5 ns
     - register port input flops, synchronizers, read data and
       acknowledge
   * - ``shift_clk_spine``, ``shift_clk_p0`` to ``shift_clk_p3``
     - tile-pair clock gates in ``hxe_test_clock``
     - 5.0505 ns (core / 6)
     - spine, tile pairs 0 to 3 in shift mode

Tile pair ``k`` is tiles ``k`` and ``k + 4``, which face each other
across the spine. In functional mode every gate passes ``core_clk``.

Resets
------

Both resets must be asserted from power-up. ``core_rst_n`` and
``reg_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. The spine
distributes the core reset to its logic and to the tiles as a registered,
synchronous reset. Functional flops use synchronous reset, because the
ASAP7 scan flops have no reset pin. ``in_ready`` and ``out_valid`` are
also gated by the asynchronously asserted reset, so no port accepts or
offers a transfer from the cycle in which a reset begins. In
``test_mode`` the synchronizers are bypassed and the reset pins act
directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 24 ``core_clk`` and 4 ``reg_clk`` periods (20.2 ns)
     - sequencer, frame in progress, output buffer, core-side registers
       and counters, bank initialization restarts; coefficients are kept
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 24 ``core_clk`` periods (20.2 ns)
     - register port flops; ``reg_ack`` falls at once and stays low
       until the reset ends, and ``reg_ack``,
       ``reg_rdata`` and ``reg_irq`` read 0 at the first edge after
       release; the engine keeps running

The lengths cover the synchronizer, the distribution flops and the
longest handshake that the reset must clear: the core's request
synchronizer must see the register side's request fall before the core
leaves reset, so an acknowledged write is never performed again. The
effect of each reset on a register transfer is given in :doc:`interface`.

Coefficient writes across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``COEF`` write passes three core edges. At edge E0 the core's register
unit sees the synchronized request with the distributed reset high,
performs the write and sets its acknowledge; ``cfg_valid``, ``cfg_addr``
and ``cfg_data`` leave the spine as registers. At E1 each tile's
coefficient store takes them into ``cfg_valid_q``, ``cfg_addr_q`` and
``cfg_data_q``, and at E2 the store word takes the data. The store and
the address and data flops have no reset. The distribution flops sample
the asynchronously asserted reset at every core edge and drive
``spine_rst_n`` and every ``tile_rst_n`` together, so a ``core_rst_n``
that falls in the core cycle that ends at E0 (the cycle in which the core
performs the write) is sampled there. The register unit performs the
write at E0 on the old, high value and acknowledges it, and both the unit
and the tiles are in reset at E1. The core never performs the write
again, while in release 1.0 the tile cleared ``cfg_valid_q`` at E1 and the
store missed the write. A reset that falls one cycle earlier holds the
request off at E0, so the core performs it after the reset; one that falls
a cycle later finds ``cfg_valid_q`` set at E1, and the store takes the
word at E2 whatever the reset does.

The correction is in the tile: ``cfg_valid_q`` loses its reset, like the
address and data flops beside it. The core side could instead keep an
unreset copy of a performed write and send it again after the reset, but
that adds state, a replay path and a second source of store writes to
the spine, and leaves a tile that drops a write as soon as its reset
arrives. Without the reset the flop follows ``cfg_valid`` alone: the
spine clears ``cfg_valid`` at the first reset edge and holds it low for
the whole reset, so ``cfg_valid_q`` is 0 from the second reset edge on,
well inside the minimum length of 24 cycles, and no write starts during
a reset. At power-up the flop can hold 1 for the first cycle and write an
unknown word into the store, which holds no defined value before
software writes it. The tile's ports, and the reset of every other
register, are unchanged. ``make check-coef-reset`` sweeps the reset
across a write and reads the store (:doc:`checks`).

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` (divider and control), the five shift clocks,
       ``reg_clk``
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` at full rate through every gate, ``reg_clk``

In test mode a divide-by-six counter runs on ``core_clk``. While shifting,
the spine's gate and pair 0's gate pass the core pulse at count 0, and
pair ``k`` at count ``k``, so at most two tiles and the spine shift on
any core edge. Shifting moves far more logic than function does, hence
the stagger (Logic BIST and scan design survey, on scan power).

The flops' scan enable is driven by ``hxe_test_clock``, not by the pin.
When the synchronized ``scan_en`` falls, the controller lets the current
six-cycle round finish, stops every gate, lowers the internal scan enable,
waits 6 core cycles, passes exactly two consecutive core pulses through
every gate (launch and capture), and stops again. ``scan_en`` must stay
low for at least 48 core cycles, the length that the capture simulation
runs. When ``scan_en``
rises, it raises the internal scan enable, waits 6 core cycles and
resumes shifting at count 0. No gate pulses within 6 core cycles of a
change of the internal scan enable, so that signal is timed as a
six-cycle path. Capture is broadside, so the scan enable never switches
at speed (Design for testability in microprocessors, on scan design).

A core reset in test mode returns the test clock control to its idle
state, with the gates stopped and the internal scan enable low. If
``scan_en`` is still high after the release, the controller starts as on
a rise of the synchronized ``scan_en``.

``scan_clk`` is an output that forwards the spine's shift clock through a
gate of its own, enabled at count 0 only. The spine's chains shift on its
rising edge and pair ``k``'s chains ``k`` core cycles later. It stays low
in functional and capture modes, apart from one pulse that it can pass at
the first ``core_clk`` edge after power-up, before the gate enables are
loaded. The gate enables come from flops on the
free-running ``core_clk``. With ``test_mode`` at 0 they are forced to 1
even in reset, because the spine's synchronous reset needs its clock.
With ``test_mode`` at 1 every gate is stopped from the second
``core_clk`` edge of the core reset on, so a tester holds ``core_rst_n``
high during scan.

Each chain stays inside one clock phase: inside one tile, or inside the
spine. Chains invert, because the ASAP7 scan flop has only QN. The
register-clock domain has its own chain on ``reg_clk``. The divider, the
capture controller and the reset synchronizers are not scanned.

Clock gating
------------

Release 2.0 gates the clock of every register group that holds its value
in most cycles. In 1.5 such a register holds with a select in front of its
D pin and a free-running clock, and the 1.5 power report (``make
power-report``, ``build/power/1.5/power_report.rpt`` on commit cbfbb0d, TT,
func) puts 5.620 of the tile's 6.861 mW and 28.071 of the spine's 36.392 mW
in the clock network and the registers. With eight tiles that is 73.0 of
91.3 mW, or 80% of the logic's power.

Each gate is an instance of ``hxe_clock_gate`` (the kit's ``ICGx1`` cell).
Its enable is computed from flop outputs alone, with at most a decode
between them, and never from a port of ``hxe_tile`` or ``hxe_top`` or from
another gate. Its test enable is the shift enable: the ``scan_en`` port in
the tile, and ``scan_en_int`` of ``hxe_test_clock`` in the spine, in both
clock domains, because the register chain's scan flops take the same net.
The gated flops are ordinary flops, which the scan swap after the
floorplan puts in the chains like any other.

Gates
~~~~~

Each tile has 10 gates on 1,444 of its 2,496 flops. Lane gates are
instantiated once in each lane (``u_lane0``, ``u_lane1``), and the flop
counts below are for one lane.

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - enable
     - high in the cycle
   * - ``u_coef.u_gate_store``
     - ``store_q`` (800)
     - ``cfg_valid_q``
     - in which the store takes a write
   * - ``u_coef.u_gate_coef``
     - ``coef_v``, ``coef_h`` (100)
     - ``coef_load_q``
     - after a store write, a ``seq_release`` or a reset cycle
   * - ``u_lane*.u_gate_keep``
     - ``keep_q`` (68)
     - ``keep_load``
     - in which own column 3 is in the product stage
   * - ``u_lane*.u_gate_release``
     - ``prev_low_q``, ``prev_high_q`` (136)
     - ``release_load``
     - after ``seq_release``
   * - ``u_lane*.u_gate_left``
     - ``halo_left_q`` (34)
     - ``left_load``
     - in which the window flop holds a left halo beat
   * - ``u_lane*.u_gate_right``
     - ``halo_right_q`` (34)
     - ``right_load``
     - in which the window flop holds a right halo beat

The spine has 55 gates on 4,574 flops, 4,501 of them on the core clock and
73 on ``reg_clk``. Bank gates are instantiated once in each of the 16 banks,
and the output buffer has one gate for each of its 17 store entries.

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - enable
     - high in the cycle
   * - ``u_coll.g_store[i].u_gate``
     - ``entry_q`` of entry ``i`` (192)
     - ``store_write && write_ptr == i``
     - in which a beat is written into entry ``i``
   * - ``u_bank*.u_gate_left_hold``
     - ``left_hold`` (34)
     - ``halo_left_valid``
     - in which the left halo word arrives
   * - ``u_bank*.u_gate_right_hold``
     - ``right_hold`` (34)
     - ``halo_right_valid``
     - in which the right halo word arrives
   * - ``u_regs.u_core.u_gate_config``
     - ``irq_enable``, ``rows_m1``, ``bands_m1``, ``passes_m1``,
       ``ecc_inj_kind``, ``ecc_inj_bank``, ``ecc_inj_addr``,
       ``lockstep_test``, ``cfg_addr``, ``cfg_data`` (53)
     - ``!core_rst_n || write_access || ecc_inj_applied``
     - of a reset, a register write or an applied injection
   * - ``u_regs.u_core.u_gate_read``
     - ``core_rdata`` (32)
     - ``access``
     - in which the core performs a register access
   * - ``u_regs.u_core.u_gate_count``
     - ``sec_count``, ``ded_count`` (32)
     - ``!core_rst_n || write_access || sec_flags != 0 || ded_flags != 0``
     - of a reset, a register write or a corrected or uncorrectable error
   * - ``u_regs.u_core.u_gate_phase``
     - ``phase_count`` (32)
     - ``!core_rst_n || phase_done``
     - of a reset or the end of a phase
   * - ``u_regs.u_port.u_gate_hold`` (``reg_clk``)
     - ``port_write``, ``port_addr``, ``port_wdata`` (41)
     - ``issue``
     - in which the port issues a request to the core
   * - ``u_regs.u_port.u_gate_read`` (``reg_clk``)
     - ``reg_rdata`` (32)
     - ``!reset_n || done``
     - of a reset or the end of a transfer

``halo_left_valid`` and ``halo_right_valid`` are flops of the spine edge
(``xch_valid_q``, ``long_left_valid_q``, ``long_right_valid_q``), and
``ecc_inj_applied``, ``sec_flags`` and ``ded_flags`` are flops of the banks.

Each enable is the load condition of its group or a wider one under which
the flops take their own value. Where a gate serves one group with one
load condition, the hold select is removed and the flops take D at every
gated edge. A select stays in five places:

* The configuration gate serves registers with different write addresses,
  so each keeps its own select.
* The coefficient store has one gate for all 80 entries. A gate for each
  entry would put 80 gate clock pins on the tile's clock (2.19 fF each
  against 0.47 fF for a flop, TT library), about 175 fF that toggle in
  every cycle for a store that only configuration writes, where one gate
  leaves the 800 flops still and costs one clock pin.
* ``keep_q`` drives ``xch_left`` directly and has no reset. In an RTL
  simulation the gates pass every shift pulse while the RTL flops have no
  scan path, so a gated flop without a select takes D on each pulse where
  1.5 held. The bench's ``both_resets`` case shifts before its resets and
  would show another ``xch_left`` until the next load.
* ``reg_rdata`` and the held request (``port_write``, ``port_addr``,
  ``port_wdata``) reach ports before the first reset. A gate whose enable
  is unknown passes an unknown edge in a four-state simulation, so without
  the select these flops take known values from the ports where 1.5 kept
  them unknown, and ``reg_rdata`` and the tiles' ``cfg_valid`` would read
  0 where 1.5 reads X.

The coefficient outputs have no reset and follow the store at the current
pass. ``coef_load_q`` is registered from ``cfg_valid_q || seq_release ||
!rst_n``, which covers every edge at which the store or ``pass_q`` can
change, so the outputs take each new value on the edge after it appears,
as they did on the free clock.

Registers that load in most cycles stay on the free clock: the pipeline
and port registers, ``history_q`` (every own column), ``out_data`` and
``spare_data`` (whenever the output is free), the banks' write registers
(every own slot) and the distributor's pin and hop registers. So do groups
whose load condition is a port of the block (the tile's write port flops
and ``pass_q``, the distributor's ``pin_data_q``), because a registered
copy of that condition would come one cycle late, and the sequencer's
``row``, ``band``, ``pass`` and ``release_pass`` (23 flops in each copy),
which share the state machine's process.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - test enable
     - gate
   * - ``func``
     - 0
     - passes the edge that ends a cycle in which its enable is high
   * - ``shift``
     - 1
     - passes every pulse of its clock (spine gate, tile-pair gate or
       ``reg_clk``), so every gated flop shifts with its chain
   * - ``capture``
     - 0
     - passes each of the two capture pulses only where its enable is high,
       so a gated flop captures what its group loads in function and holds
       otherwise

The test enable reaches the gates through the same six-cycle path as the
scan flops' scan enable, because no gate pulse comes within 6 core cycles of
a change of ``scan_en_int``. The gates change no port of ``hxe_tile`` or
``hxe_top``: every port, data ports while their valid is low included, is
the same as in 1.5 in every cycle of every bench case.

Enable timing
~~~~~~~~~~~~~

Each enable is checked at its gate's clock pin, which sits ahead of the
gated flops' clock pins by the insertion delay of the gated tree, so an
enable has less time than a path between the flops. The tree is built
through the gates and balanced against the free branches. The figures
below come from ``make check-clock-gates`` on sign-off's extraction of the
2.0 layouts in func (``scripts/clock_gates.tcl``), run clock-gates-1 in the
working build of commit e472cee. Insertion delays are the late
arrivals at the register clock pins of the core clock, over the gated
registers and over the other registers of the level.

.. list-table::
   :header-rows: 1

   * - level, corner
     - worst enable setup, 1.188 / 1.25 GHz (ps)
     - worst enable hold (ps)
     - gated registers, min / mean / max (ps)
     - other registers, min / mean / max (ps)
   * - tile, SS
     - +269.0 / +227.3
     - +199.0
     - 240.4 / 250.8 / 262.7
     - 252.7 / 256.5 / 260.1
   * - tile, FF
     - +552.6 / +510.8
     - +93.0
     - 122.4 / 129.9 / 140.8
     - 130.1 / 135.4 / 139.8
   * - top, SS
     - +61.0 / +19.2
     - +200.8
     - 493.2 / 507.1 / 520.4
     - 493.2 / 503.6 / 522.9
   * - top, FF
     - +434.5 / +392.7
     - +93.0
     - 253.3 / 266.2 / 277.4
     - 257.4 / 264.4 / 274.5

The ``reg_clk`` gates of the register port drive 63 registers at the top,
330.2 to 332.7 ps at SS against 319.0 to 322.5 ps for the other
``reg_clk`` registers.

Floorplan
---------

The tile is a 1.4:1 rectangle at 62% utilization with every pin on its
south (spine-facing) long edge. Lane 0 sits in the west half and lane 1
in the east half, each with its window and result pins in front of it.
The exchange pins sit at the outer ends of the edge, and the coefficient
store along the north edge. Signals use M1 to M6, and the tile's grid
ends on M6.

The top has tiles 0 to 3 west to east in the lower row, mirrored (MX) so
that their pins face up, and tiles 4 to 7 in the upper row (R0). The
spine runs between the rows with channels of at most 10 um. The 16 SRAMs
stand upright in one row along the middle of the spine. The banks of
lower tile ``t`` and upper tile ``t + 4`` share tile ``t``'s slot. Input
pins sit at the west end and output pins at the east end. The sequencer,
registers and test clock control sit at the middle. The spine routes on
M1 to M7, and M8 and M9 carry power from VDD and VSS bumps on a 45 um
grid, alternating like a checkerboard, so each rail has one bump for every
4,050 um2.

Power recovery
--------------

Release 1.2 lowers the block's leakage on the routed 1.1 layouts without a
new floorplan, placement or clock tree. Synthesis and repair mapped to RVT
and LVT together, so at the typical corner the tile's 7,106 LVT cells
(44% of its logic cells) carry 87% of its leakage, and the spine's 6,535
LVT cells carry half of its own. An LVT cell leaks about ten times as much
as its RVT twin at 25 C and six times as much at 100 C, and the twin has
the same footprint and pin shapes, so a swap leaves every wire. Leakage is
a small part of the functional power (0.14% of the tile's 6.83 mW at the
typical corner), so dynamic power moves only where a cell can also take a
smaller drive.

What the layout allows follows from the slack of each LVT cell on the 1.1
databases (stage timing, every mode). In the tile, LVT cells on paths
with at least 40 ps of setup slack hold 69% of the leakage, and those with
60 ps hold 37%. The swap costs 5 to 25 ps for a simple gate and up to 80 ps
for a full adder, and most adder cells of the multiply-accumulate trees sit
on paths within 40 ps of the clock, so about half of that leakage can go.
The tile's goal is therefore a leakage of at most 0.0065 mW at the typical
corner, a third below 1.1's 0.0097 mW. In the spine, the LVT cells with at
least 100 ps of slack in every mode hold 5.8 of the 7.8 uW of LVT leakage.
The top's leakage figure includes the SRAM model's 2.06 mW, so the goal
there is 2.0740 mW against 1.1's 2.0777 mW, a quarter of the spine's own
leakage. Both goals stand in the 1.2 sign-off configurations.

The stage times each level at SS with the flow's derates and uncertainty
on its own extraction of the routed layout. It reads the other modes'
slack from sessions of their own and leaves LVT any cell within 100 ps of
a setup limit there. Cells are taken in order of slack, and each swap is
timed at once and taken back if a path through the cell falls under the
floor. In the tile, a cell with 60 ps to spare also takes the next
smaller drive of its class that is no wider, if that keeps the same floor,
and its nets are routed again. The spine keeps its drives, because most of
its candidates are repair buffers on long wires, whose new routes cost
more slack than the choice had kept. Hold at SS and FF, slew, capacitance and fanout are then
checked over the whole level, and changes on failing paths are taken back.

The floors allow for the gap between the stage's timing and sign-off's.
On the 1.1 layouts the stage read at most 1.6 ps more setup slack than
sign-off at any endpoint of the tile, and 7.3 ps at any endpoint of the top
under 150 ps. After routing, each level keeps 1.1's worst setup slack less
1.6% of the period (13.5 ps), plus that gap, which is 12 ps in the tile and
23 ps in the top. The choices keep 3 ps more (15 and 26 ps), because the
nets of resized cells are routed again. Hold keeps at least 8 ps at SS and
FF, or 1.1's figure where that is less. Clock tree cells and SLVT are not
touched.

The top's port budgets count from the mean clock arrival of its own
registers (394.8 ps at SS), which lies 38.3 ps after the mean across the
flat engine, where a tile's register is the reference. The top's output
paths therefore have 38.3 ps less slack in the flat timing than in the top
alone, and the stage keeps 40 ps more than its floor on every path to a
top output. The tile's outputs need no such margin, because its budgets
hold in the flat timing.

Speed grade of 1.25 GHz
-----------------------

Release 1.4 signs the 1.3 layouts off at a second grade, 1.25 GHz
(0.800 ns), for parts that the chip's sort finds fast enough. The period
falls by 41.75 ps, which every register-to-register path loses, while the
links' external delays stay in ps (Nagaswaram-HXE constraints, section
Speed grades). At 0.800 ns the 1.3 tile missed by 28 ps in the stage's
timing, with 357 endpoints under its floor, nearly all on the lanes'
multipliers. The top missed by 16 ps in func, and capture and shift held
paths that func does not time, at -28 ps and -1 ps.

Each failing path is set by its cells: the worst runs through 14 gates of
an adder tree with loads under 12 fF. Every cell on such paths has a twin
of the same footprint and pin shapes in the faster threshold classes, so
the ECO swaps classes and keeps every wire, place and clock cell
(``flow/common/speed_eco.tcl``). A path with RVT cells has those moved to
LVT first, and only a path with no RVT cell left has its LVT cells moved to
SLVT. Sizing, buffers and new placement were kept for paths that swaps
cannot close, and none was left. No RTL changed.

The stage's floors cover its distance from sign-off: 5 ps in the tile,
where the stage read up to 1.6 ps more slack than sign-off, and 10 ps at
the top (7.3 ps), with 40 ps more at the top's outputs for the flat
engine and 30 ps more at the sequencer's registers, which the flat timing
read 23 ps below the top alone. The top is closed one mode at a time,
because capture and shift time paths that func does not. The recovery of
1.2 then runs again with the same floors, so that a cell that the new
period does not need returns to its slower twin, and the top's passes run
once more after it, because its guards hold each cell against the other
modes separately. Hold at SS and FF is checked after every swap, and a
swapped cell on a path short of hold goes back one class.

The clock trees are kept, so insertion delay, skew and the shift phases
are those of 1.3. SLVT ends on 1.12% of the tile's cells and 0.08% of the
spine's, far under the 32% allowed, and the hold buffers keep their share
(2.41% of the engine's cell area). The leakage that the recovery leaves is
the goal of 1.4 at both grades: 0.0096 mW in the tile and 2.0780 mW at the
top, against 1.3's 0.0061 and 2.0733 mW. The runs are in
``runs/speed_eco.rst``.

Recovery of release 1.5
-----------------------

Release 1.5 takes back the faster cells that 1.4 kept for margins and for
a guard that the figures do not bear. The 23 ps by which 1.4's flat timing
read the sequencer below the top alone came from the layout tool's timer,
which reads inputs of a gate that carry one signal as switching together
where sign-off's timer reads them one at a time. The 38.3 ps at the top's
outputs came from the port reference, which a flat session measured over
the tiles' registers too. Paths through the tiles' pins differed by up to
9 ps more, because the tile's views were written on the router's own
extraction. With each cause fixed where it lies (Nagaswaram-HXE
integration, section Port timing, and ``runs/timing_gap.rst``), the top
alone and the flat engine agree within 3 ps at every register endpoint, so
the 40 ps at the outputs and the 30 ps at the sequencer are no longer kept.

The recovery of 1.2 runs again on the 1.4 layouts at the grade's floors (5
and 3 ps in the tile, 10 and 8 ps at the top, 8 ps of hold), but it no
longer guards a cell by the slack that another mode had before it began.
It runs in rounds from the 1.4 layout. Each round swaps in the level's main
mode, then times the result in func, capture and shift, setup at SS and
hold at SS and FF, and keeps in the next round every swapped cell that lies
on a path under its limit in any of them. A cell with slack enough as LVT
also tries RVT. The rounds end when one finds no such cell, so no pass has
to run after the recovery, and every cell that stays faster than RVT is
held there by a path that needs it at 0.800 ns.

The leakage of the released layout is the goal of 1.5 at both grades, from
sign-off's report at TT in the 1.188 GHz run (signoff-1.5-record-1), rounded
up to 0.1 uW: 0.0094 mW in the tile (9.328 uW) and 2.0746 mW at the top
(2.07455 mW), against 1.4's 0.0096 and 2.0780 mW. The runs are in
``runs/recovery15.rst``.

Spare cells
-----------

Release 1.3 adds groups of spare cells to the routed 1.2 layouts of the
tile and the top, so that a late fix can be made in the metal layers
alone. The spares are placed in fill sites only, and no 1.2 cell moves.
Each group holds the cells of ``flow/common/spare_kinds.tsv`` and its own
tie-low cell, whose net ``spare_g<NNN>_tie_lo`` holds every input of the
group's cells. Outputs are left open, so a spare adds no timing path, and
its only cost is its area and leakage. Cells are named
``spare_g<NNN>_<kind>_<k>``, for example ``spare_g012_nand2_1``. The
figures below come from run spare-plan-1 on the layouts, netlists and
sign-off reports of release-3, unless another run is named.

Mix
~~~

A late fix is one of four kinds: a gate added to a decode, an inverted
polarity, a state bit, or a multiplexer on a data path. Each group holds
the cells for one fix of each kind. The second inverter and NAND let one
group invert both inputs of a gate or build an AND-OR term from two NANDs.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - fix
   * - ``sdff``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - state bit
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - inverted polarity
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - repeater on a rerouted net
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2, 1
     - gate on a decode
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1, 1
     - AND-OR term on a decode
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - parity, check bits, sign
   * - ``mux2``, ``mux2_select``
     - ``AO22x1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
     - 1, 1
     - multiplexer on a data path
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds the group's inputs

ASAP7 has no 2-to-1 multiplexer cell, so the ``mux2`` spare is an
``AO22x1`` with the select inverter beside it. A group holds 13 cells,
5.238 um of row and 1.414 um2.

The final netlists of 1.2 give the function mix below
(``make function-mix``, ``scripts/function_mix.py``, fill and taps left
out, as are the tiles and SRAMs at the top).

.. list-table::
   :header-rows: 1

   * - class
     - tile
     - spine
   * - flops
     - 2,495 (15.6%)
     - 12,079 (21.5%)
   * - inverters
     - 3,765 (23.5%)
     - 5,917 (10.5%)
   * - buffers
     - 1,186 (7.4%)
     - 20,580 (36.6%)
   * - NAND/NOR
     - 487 (3.0%)
     - 282 (0.5%)
   * - AOI/OAI/AO/OA
     - 5,019 (31.4%)
     - 10,714 (19.1%)
   * - AND/OR
     - 1,121 (7.0%)
     - 2,213 (3.9%)
   * - XOR/XNOR
     - 463 (2.9%)
     - 2,362 (4.2%)
   * - adders/majority
     - 1,453 (9.1%)
     - 883 (1.6%)
   * - others
     - 0
     - 1,186 (2.1%), tie cells and clock gates
   * - total
     - 15,989
     - 56,216

The netlists hold few NAND and NOR cells and many AO and OA cells, a third
of the tile and a fifth of the spine, into which synthesis folds the decode
and select logic. A fix to such a cone either adds one small gate to it or replaces
an AND-OR term, hence the NAND, NOR, AOI and OAI spares. Inverters are the
most common single function in the tile, and a polarity fix needs nothing
else. The data paths select through AO22, AO32 and OAI22 cells, which the
``mux2`` spare matches. Flops are a sixth of the tile and a fifth of the
spine. Each group holds one, because the flop is the largest cell of the
group and the hardest to place (`Grid`_). Buffers are over a third of the
spine, most of them repair and hold buffers on its long nets, and a fix that reroutes such a
net needs a repeater. The XOR spare serves the SEC-DED check bits of the
banks and the sign and parity logic. No adder is kept: a fix to the
multiply-accumulate trees of the tile is beyond a metal change.

Reach
~~~~~

A fix that uses a spare routes its signal to the spare and back. The
detour is two wire segments of length ``d``, the Manhattan distance from
the changed cell to the spare, each driven by an x1 RVT gate at SS. The
spare's own delay belongs to the fix and is timed with it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - signal wire
     - 32.3 ohm/um, 0.1733 fF/um
     - ``set_wire_rc -signal`` in the platform's ``setRC.tcl``
   * - drive of an x1 gate at SS
     - 6.55 kohm
     - ``AO22x1_ASAP7_75t_R``, the weakest x1 gate of the group: the
       largest slope of delay over load of its arcs and edges between 1.44
       and 11.52 fF at a 40 ps input slew, in the RVT SS Liberty
   * - input pin
     - up to 1.415 fF
     - the same Liberty
   * - late derate
     - 1.05 on cell and net delay
     - ``constraints/hxe_*_ports.tcl``

The detour then costs::

   t(d) = 2 x 1.05 x (Rd c d + r d (c d / 2 + Cin))

which is 2.49 ps for every um at short distances and 25.4 ps at 10 um.

The worst setup slack of 1.2 at SS is 19.5 ps in the tile (func and
capture) and 29.1 ps at the top (shift, 0.029147 ns in sign-off's
``report.json``, 30.0 ps in func). Three quarters of it may go to the
detour. The rest stays for the gap between the timing of a layout session
and sign-off's, which was up to 1.6 ps in the tile and 7.3 ps at the top
on the 1.1 layouts (`Power recovery`_), a quarter of the top's slack, and
for a routed detour that runs longer than its Manhattan distance. A fix on
the worst path can then afford 14.6 ps of detour in the tile and 21.9 ps at
the top, which is a reach of 5.8 um and 8.6 um.

Grid
~~~~

The layout stage places one group in each square of a grid of pitch ``P``
over the core, and puts each cell into the nearest fill that fits. A logic
cell lies within about ``P`` of its square's group, so every logic cell
stays within the reach when ``P`` plus the spread of a group stays within
it. The spread is how far a group's nearest cell of each kind lands
from its point. The flop needs 25 free sites in one row, and 1.2's fill
holds few such gaps, so the flop lands farthest. Placed the way the stage
places them, the 95th percentile of the spread is 3.1 to 3.6 um in the
tile and 6.3 to 10.3 um in the spine at pitches of 8 to 12 um.

No grid keeps every logic cell within the worst-slack reach. In the tile
it would need a pitch of 2.7 um, 512 groups, whose flops the fill can no
longer hold near their points (the spread rises to 7.1 um). In the spine
the spread alone exceeds the reach. The pitch is therefore chosen from
what each pitch costs and which endpoints its reach serves. A fix at an
endpoint can use a spare at the grid's reach when three quarters of the
endpoint's setup slack at SS, the worst over the three modes, cover the
detour (``make spare-plan-tile``, ``make spare-plan-top``,
``scripts/spare_plan.py``).

.. list-table::
   :header-rows: 1

   * - level and pitch (um)
     - groups
     - cells (% of level)
     - area (% of level)
     - reach, pitch and spread (um)
     - detour (ps)
     - endpoints with less slack
   * - tile, 8
     - 63
     - 819 (5.1%)
     - 89.1 um2 (3.8%)
     - 11.1
     - 28.3
     - 261 of 7,485 (3.5%)
   * - tile, 12
     - 30
     - 390 (2.4%)
     - 42.4 um2 (1.8%)
     - 15.1
     - 38.8
     - 329 (4.4%)
   * - tile, 16
     - 20
     - 260 (1.6%)
     - 28.3 um2 (1.2%)
     - 19.6
     - 50.9
     - 414 (5.5%)
   * - tile, 20
     - 12
     - 156 (1.0%)
     - 17.0 um2 (0.7%)
     - 22.8
     - 59.6
     - 489 (6.5%)
   * - spine, 8
     - 348
     - 4,524 (8.0%)
     - 492.2 um2 (5.5%)
     - 14.4
     - 36.9
     - 376 of 38,616 (1.0%)
   * - spine, 12
     - 172
     - 2,236 (4.0%)
     - 243.3 um2 (2.7%)
     - 18.7
     - 48.5
     - 629 (1.6%)
   * - spine, 16
     - 128
     - 1,664 (3.0%)
     - 181.0 um2 (2.0%)
     - 24.4
     - 64.0
     - 1,069 (2.8%)
   * - spine, 20
     - 72
     - 936 (1.7%)
     - 101.8 um2 (1.1%)
     - 26.1
     - 68.8
     - 1,261 (3.3%)

The tile takes a pitch of 12 um. A pitch of 8 um would double the spares
and bring only 0.9 more percent of the endpoints within reach, and beyond
12 um the share out of reach grows faster than the area falls. In release
1.3 the top takes 14 um. At 12 um its spares would add 2.7% of the spine's
cell area, more than the 2% by which sign-off's record lets
``cell_area_um2`` move from release 1.2 (8,909.3 um2), while 14 um keeps
the spine within it and costs 0.6 points of endpoints against 12 um.
Release 1.4 sets the top's reach from its layout instead (`Release
1.4`_). The reach that the check holds each level to is the pitch plus
the spread: 15.1 um in the tile and 20.7 um at the top (14 um and the
6.7 um spread of the spine at 12 um). A fix at one of the endpoints with
less slack must be timed with its spare before the spare is chosen, and
where the nearest spare of its kind is too far it can take a nearer cell
of another kind, such as an AOI21 with its single input held low as a
NAND2.

The stage (``flow/common/spares.tcl``) divides the core into
``ceil(W / P)`` by ``ceil(H / P)`` equal squares, 11.9 by 10.1 um in the
tile and 13.6 by 13.6 um at the top. Each square that holds logic cells
gets one group, aimed at the centre of that logic, so a square that lies
half on a tile or an SRAM pulls its group off the macro towards the cells
that it serves, and a square with no logic gets none. In the tile the
logic fills the core, and the groups stand in a regular array over the
lanes and the multiply-accumulate trees. At the top they follow the
spine's logic: the bank columns between the SRAMs, the distribution and
collection rows beside the tiles, and the sequencer and register port in
the middle. Each cell of a group goes to the run of fill nearest to the
group's aim that is wide enough, the flop first. The tile gets 30 groups
and the top 104. In the layouts of release-4, every logic cell lies within
13.3 um of a spare of each kind in the tile and within 16.3 um at the top
(``make check-spare-reach-tile`` and ``-top``).

Count and cost
~~~~~~~~~~~~~~

Cells are counted from the DEFs without fill, decap, taps and macros,
which is the count of the final netlists. The engine counts the spine and
eight tiles. The figures are those of ``make spare-figures-tile`` and
``-top`` on the layouts of release-4, with and without the ``spare_*``
cells. The top's figures include the revision pairs and their read logic
(29 cells) in both columns.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - spine
     - engine
   * - groups
     - 30
     - 104
     - 344
   * - spare cells
     - 390 of 16,379 (2.4%)
     - 1,352 of 57,597 (2.3%)
     - 4,472 of 188,629 (2.4%)
   * - spare area
     - 42.4 of 2,417.9 um2 (1.8%)
     - 147.1 of 9,058.6 um2 (1.6%)
     - 486.5 of 28,402.2 um2 (1.7%)
   * - utilization, without and with spares
     - 66.49%, 67.67%
     - 91.16%, 91.46% (tiles and SRAMs included)
     -
   * - spare leakage at TT (0.70 V, 25 C)
     - 43.1 nW
     - 149.3 nW
     - 0.49 uW
   * - hold-buffer share of cell area, without and with spares
     - 1.28%, 1.26%
     - 4.95%, 4.87%
     - 2.45%, 2.41%
   * - SLVT share of cells
     - 0%
     - 0%
     - 0%

Utilization is cell area with taps and macros over the core, as sign-off
and ``scripts/check_floorplan.py`` count it. Leakage is the Liberty's
leakage without a state condition, 1.435 nW for a group. The shares are
counted as ``scripts/vt_hold_share.py`` counts them (:doc:`checks`). A
spare counts as a cell and as cell area, and never as a hold buffer,
because hold buffers are the cells named ``hold<N>`` and ``eco_hold<N>``,
so the spares lower the hold-buffer share slightly. ``make
spare-figures-tile`` and ``make spare-figures-top`` give these figures for
any layout, with and without its ``spare_*`` cells.

Threshold voltage
~~~~~~~~~~~~~~~~~

Every spare is RVT. A spare leaks for the life of the part whether or not
a fix ever uses it, and a group of LVT twins would leak 13.9 nW at TT, 9.7
times as much. The spine's spares would then leak 2.4 uW, three times the
0.8 uW between the top's leakage of 1.2 (2.0732 mW) and its goal of
2.0740 mW, while as RVT cells they leak 0.25 uW. In the tile they would
take 0.42 of the 0.5 uW below its goal. The threshold voltage is set in the base layers, so a metal
fix cannot change it afterwards. A fix that needs the speed of an LVT cell
is made in the base layers.

Placement
~~~~~~~~~

In the tile the grid has six columns and five rows. Lane 0 lies under the
three western columns and lane 1 under the three eastern ones, 12 groups
each, and the northern row of six groups lies in the coefficient store's
band. The lanes' multiply-accumulate trees, whose adder cells lie between
y = 5 and 36 um, and the pins along the south edge leave the least fill,
23 to 29% of the row area in the southern 10 um against 35 to 45% in the
northern 20 um, so the flops of the southern groups land farthest from
their points. The control block at the middle of the south edge is served
by the southern groups of the two middle columns.

At the top, 93 of the 104 groups of release-4 lie in the spine's band
between the tile rows (y = 55 to 108 um), among the bank columns, where
the banks' logic stands between and around the upright SRAMs and a square
half on an SRAM aims its group at the logic beside it. Eight groups lie at
the west end with the distribution behind the input pins and eight at the
east end with the output buffer. The middle column between tiles 1 and 2
and between tiles 5 and 6 (x = 148 to 166 um) holds 12 groups, beside the
register port, the test clock control and the sequencer, and in the strips
past the tile rows, which hold collection registers and repair buffers.
Spares stay outside the tiles' halos and the SRAMs' keep-outs, because
they go only where fill stood.

Clock and scan
~~~~~~~~~~~~~~

A spare flop's ``CLK``, ``D``, ``SE`` and ``SI`` are held low by the
group's tie cell, so its clock never toggles and it is not a sink of the
clock tree. A fix that uses it connects ``CLK`` to the nearest leaf net of
the clock tree of its domain, and the level is then timed again with the
new sink's insertion delay. Spare flops take no place in any scan chain.
Their ``SE`` and ``SI`` stay tied, the chain lengths and the stagger of the
scan clocks are those of 1.2, and a state bit added by a fix is not
scanned unless the fix also stitches it into a chain.

Release 1.4
~~~~~~~~~~~

The top of release 1.4 has the reach of a 12 um grid, 13.6 um, which is
the farthest that the stage at a 12 um pitch leaves a logic cell from a
spare of any kind on the 1.2 top. The 1.3 groups keep their places, ties
and names, so a stage of its own (``flow/common/spares_add.tcl``) divides
the core into the 12 um squares and gives a new group only to a square
that still holds a logic cell with no spare of some kind within that
reach. The group is aimed at those cells, and the numbering goes on from
the start's last group. On the 1.3 top, 153 of the 172 squares with logic
are already served, and 19 groups are added (``spare_g104`` to
``spare_g122``, 247 cells, 26.9 um2). Fifteen of them lie in the two
rows of squares at the edges of the spine's band (y = 47 to 59 um and 104
to 115 um), beside the tile rows.

The pitch is chosen from the layout. The new groups take 1.0% of the
spine's 2,747 um2 of fill and none of the fill beside the cells of the 282
paths that fail at 1.25 GHz before the speed ECO, so the upsizes and
buffers that the ECO can place are those of the 1.3 top. Utilization rises
from 91.46% to 91.52%, and the spares' leakage from 149 to 177 nW at TT
(2.02 to 2.39 uW at SS, 0.63 V and 100 C). The longest detour falls from
16.25 to 13.55 um, from 41.8 to 34.7 ps, a sixth of the 41.75 ps that
every path loses to the faster clock. The tile keeps its 12 um grid. The
figures are those of run pitch-1 (``runs/spare_plan.rst``).
