Release 2.0 layouts
===================

Release 2.0 is laid out anew from the 2.0 RTL through the stages of 1.0
(``mk/flow20.mk``), at the 1.25 GHz grade's constraints and in the tile
outline that the chip holds since 1.0 (187 rows of 1,324 sites,
71.496 x 50.490 um of core). The top's outline follows from the tile's
abstract and did not change. The spare groups, the speed passes and the 1.5
recovery then build on each level (``mk/stages20.mk``). The runs below
decided the settings. Quick sign-off runs (``--only slack`` or
``--only slack,power``) judged the layouts on the way, from configurations
kept in the build folder only.

base20-1: the 1.5 RTL through the 1.0 flow at 1.25 GHz
------------------------------------------------------

The ungated 1.5 RTL went through the same stages first
(``make flow20-base-tile flow20-base-top``), to see where the flow stands at
0.800 ns before any gate is added. The tile ran from synthesis to its views
in under a minute and the top in about three.

.. list-table::
   :header-rows: 1

   * - level
     - flow, final setup / hold FF (ps)
     - sign-off ``--only slack`` at 1.25 GHz (ps)
   * - tile
     - +21.5 / +8.2
     - setup +27.5, hold +9.0
   * - top
     - func +6.0, shift -6.7 / +11.0
     - setup -39.4 (capture, ``u_bank12.write_word_q[23]`` through the SRAM
       to ``capture_q[52]``), shift -3.1 (``in_valid`` to
       ``u_dist.pin_data_q[28]`` behind three hold buffers)

The top's misses lie in the modes that the flow does not repair after the
tree, which is why 2.0 keeps the 1.4 speed passes, one a mode.

joint-1: cells with one net on two inputs
-----------------------------------------

``scripts/shared_inputs.py`` counts the cells whose input pins share a net.
The 1.5 tile's final netlist holds 2,863 of them, 2,585 in its synthesized
netlist at 1.25 GHz. Nearly all are larger and-or cells that synthesis uses
for a smaller term by putting one literal on two inputs (AO32 with A2 and A3
joined: 1,531 in the 1.5 tile, OA332 and AO332 with A2+A3 or B2+B3: 637).
The 30 spare groups add one of each spare kind with all inputs on the tie
net. The layout tool reads such inputs as switching together where both
move, sign-off reads them one at a time, and that reading moved the 1.4
sequencer's paths by 21 ps (setup) and 60 ps (hold) (``runs/timing_gap.rst``).

No setting of synthesis names this choice. Barring the cells that it fills
that way (AO32, AO33, AO331 to AO333, OA33, OA331 to OA333) left 62 such
cells in the tile's synthesis, for 1.0% more cell area (2,117.9 against
2,096.6 um2). Release 2.0 synthesizes and lays out without those cells
(``REL20_JOINED_CELLS``). The 2.0 tile's final netlist holds 126 such cells,
most of them the spare groups' tied inputs.

layout20-1: the first 2.0 layouts
---------------------------------

The tile met the grade in the flow's own timing (final setup +21.9 ps, hold
+31.0 ps at SS and +9.9 ps at FF, 68% of the core) and in sign-off's slack at
1.188 GHz (+48.1 ps setup, +5.8 ps hold), with 4.036 mW in func against the
1.5 tile's 6.7925 mW.

The top missed by 119 ps after the tree and 31 ps after routing, on the
camera inputs (``in_data[103]`` to ``u_dist.pin_data_q[103]``, -42.5 ps in
sign-off). The port budgets count from the spine register nearest the mean
clock arrival (sign-off's ``at_mean_arrival`` in the top alone), and that
register was a gated one (``u_coll.g_store[14].entry_q[53]``) whose clock
path leaves the port registers' branch right below the test clock's gate,
so little of the two branches' derate was credited back. The next RTL
(the hold selects kept under the register port's gates) gave a layout in
which the nearest register is ungated (``u_bank1.sample_q[9]``): the flow
closed at +9.8 ps in func and +8.1 ps in shift after routing, and sign-off's
slack at 1.25 GHz passed in every mode.

A change of the flat sessions' reference to ungated registers was tried
and taken out again: sign-off's top alone keeps ``at_mean_arrival``, which
the constraints cannot steer, and the flat sessions must count from the
same register, or the gap check compares two budgets. The hazard stays
open: a later layout whose nearest register is gated would pay some 40 ps
at the ports.

layout20-2: the spine's gates at the centre of their registers
--------------------------------------------------------------

The placer had left the output buffer's gates 7 to 26 um from the centre of
their 192 registers in the routed top. A step before the tree moved each of
the spine's 55 functional gates to the centre of its registers (38.6 um on
average, 88.3 um at most, counted on the placed database) and legalized the
rest. The top then missed by 35.6 ps at the tiles' scan outputs
(``u_tile7`` to ``scan_out[28]``) after routing, and the func speed pass
swapped 64 cells to SLVT and still ended at -0.8 ps, under its 10 ps floor.
The step was taken out again, and 2.0 keeps the gates where the placer puts
them. Their distance to their registers is in the release record.
