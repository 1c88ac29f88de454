Top alone against the flat engine
=================================

Runs gap-1 to gap-3, between commits 5b8e3bb and 5b0ba7d, on the routed
1.4 layouts (sign-off runs of release-5b's commit, whose layouts this build
rebuilt byte for byte), and gap-4 on the 1.5 layouts. The comparison is ``make
check-timing-gap`` (``scripts/timing_gap.tcl``, ``scripts/timing_gap.py``,
``mk/gap.mk``). It times every endpoint on sign-off's extraction twice: in
the session that sign-off's top run uses, with the tile's Liberty views,
and flat, with the tile's netlist and extraction under each of the eight
instances. Each mode is timed with setup at SS and hold at SS and FF, at
both grades. A tile's interface registers are compared through its pins,
the worst flat path through each input pin against the top's check at that
pin. The report also gives the clock arrival at every spine leaf both ways.

Release 1.4 timed flat in the layout tool's session (flat-1) and read the
sequencer's path ``u_seq/state[0]`` to ``u_seq/pointer[1]`` 23 ps tighter
than sign-off's top run. It kept 30 ps more at the 246 sequencer inputs
(``TOP_SPEED_FLAT_MARGINS``) and 40 ps more at every top output for that.

What the figures tell apart
---------------------------

Run gap-1 repeated the comparison as 1.4 made it, in the layout tool's
timer with the constraints of 1.4 (func, SS, 1.25 GHz). The clock
arrival at all 12,095 spine leaves was the same both ways to 0.01 ps, late
and early. The sequencer's registers, for instance, are clocked at 428.88 ps
(``state[0]``) and 428.32 ps (``pointer[1]``) in both sessions. The tile's
clock-pin load, the top tree's balancing to the tile pins, and the flat
reading of the tile's clock net and of the joins at its pins would all move
spine leaves. None did, so none of them is the cause. The insertion delay
of the views (``max_clock_tree_path``) reaches only paths through a tile
pin, and the sequencer's paths do not pass one.

The sequencer's difference lay in its data paths. Gates whose inputs carry
one signal read slower in one session than in the other at the same input
slew and load, with the timer's report line "Inputs that switch together".
The layout tool's timer times such inputs as switching together, and
sign-off's OpenSTA times them one at a time. On the top alone, the same
netlist and extraction gave:

.. list-table::
   :header-rows: 1

   * - path at 1.25 GHz, func, SS
     - layout tool, inputs together (ps)
     - inputs one at a time (ps)
     - OpenSTA (ps)
   * - setup ``u_seq/row[0]`` to ``u_seq/pointer[1]``
     - 125.05
     - 145.90
     - 145.92
   * - hold ``u_seq/state[0]`` to ``u_seq/row[11]``
     - 72.87
     - 133.10
     - 133.10

With the joint reading turned off (``tools/timer.tcl``) the layout tool and
OpenSTA agreed within 1.9 ps at every endpoint of the top alone. The
joint reading was on in flat-1 and in the stages of 1.4, which is where the
23 ps came from. The project's timing sessions that are compared with
sign-off now time inputs one at a time.

Two causes remained, each visible once the first was gone:

- Port budgets. The ports file takes ``at_mean_arrival``, which measures
  every register that the session holds. Read flat, that includes the
  tiles' registers, and the reference moved later. Input-port paths read
  8.15 ps worse in hold, and output ports up to 39.0 ps worse in setup.
  The ports file now leaves the tiles' registers out when it finds them
  (``spine_reference`` in ``constraints/hxe_top_ports.tcl``), so both
  sessions count from the spine's own registers. The top alone takes
  ``at_mean_arrival`` unchanged.
- The tile's views. They were written on the layout tool's extraction, and
  the flat session reads sign-off's. Paths through tile pins read up to
  8.94 ps better flat in setup (``xch_left_q[13][7]`` from
  ``u_tile6/xch_left1[7]``) and 7.01 ps worse at SS in hold (96 spine
  endpoints). The same views put the 1.5 tile's minimum period at
  801.6 ps, over 0.800 ns. Views written on the tile's sign-off extraction
  (``make release-tile-views``) give 791.6 ps. They are what sign-off's top
  run, the 1.5 recovery and the hand-off now read.

Results
-------

Largest difference at a register endpoint, flat engine minus top alone,
over every mode, corner and grade (ps):

.. list-table::
   :header-rows: 1

   * - run
     - timer, constraints and tile views
     - spine registers
     - tile interface
     - ports
   * - gap-1 (func, SS, 1.25 GHz only)
     - 1.4 as it was: inputs together, ``at_mean_arrival`` flat, views on
       the layout tool's extraction
     - -21.0 to +8.9
     - -7.4 to +8.0
     - -39.0 to +46.5
   * - gap-2
     - inputs one at a time, spine reference, views on the layout tool's
       extraction
     - -7.0 to +8.9
     - -3.5 to +6.3
     - -4.3 to +5.6
   * - gap-3
     - as gap-2, views on the tile's sign-off extraction
     - -0.7 to +1.4
     - -2.8 to +3.0
     - -0.4 to +1.0

Gap-1 ran ``scripts/timing_gap.tcl`` by hand in one mode. Gap-2 is ``make
check-timing-gap`` on commit 2ca4802, and gap-3 the same target on 5b0ba7d
with the 1.4 tile's views written on its sign-off extraction (``make
check-timing-gap GAP=build/gap14 RELEASE_SIGNOFF=build/signoff/speed
RELEASE_TILE=build/trim/tile``). The 1.4 sign-off extractions were older
than the rebuilt 1.4 DEFs, whose MD5s equal release-5's, so their dates were
renewed for the views' guard. In gap-2 every spine endpoint over 5 ps lay
on a path from a tile pin.

In gap-3, 3,662 endpoints that gap-2 had over 5 ps were within it, and
``tests/timing_gap_listed.tsv`` lists no exception. The margins that stood
in for the gap go: the sequencer reads the same both ways (0.00 ps at all
246 inputs), and the ports agree within 1.0 ps. The 1.5 recovery runs with
neither.

Run gap-4 is ``make check-timing-gap`` in release-6, on the 1.5 layouts and
their sign-off runs. It passed with no listed exception: spine registers
-0.7 to +1.4 ps, the tiles' interface -2.8 to +3.0 ps, ports -0.4 to
+1.0 ps, and the clock arrival at all 12,095 spine leaves equal both ways in
every run. The worst setup path of the top alone and of the flat engine is
the same path at both grades (``scan_in[31]`` in capture mode into
``u_tile7``'s ``u_lane1.res_data[3]``), at +28.4 and +28.1 ps at 1.188 GHz
and +3.3 and +3.1 ps at 1.25 GHz (``runs/excerpts/release6_worst_paths.txt``).
