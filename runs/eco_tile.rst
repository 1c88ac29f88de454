Tile ECO of release 1.1
=======================

Release 1.1 corrects the erratum of release 1.0, a ``COEF`` write lost at a
core reset (``runs/coef_reset.rst``), by a functional ECO on the routed and
filled 1.0 tile. The change is ``eco/coef_reset_rtl.patch``: the tile's
write-valid flop ``u_coef.cfg_valid_q`` loses its synchronous reset. Its
reasons are given in the specification, section Coefficient writes across
a core reset. The spine and the top's own layout do not change.

Run eco-1 ran ``make eco`` on commit 56a5a2d, from the 1.0 tile database
that the flow rebuilt from ``rtl/`` (final DEF MD5 850491cc..., equal to
release 1.0, checked by ``make check-start-tile``).

Stages
------

1. Synthesis of the patched tile RTL, with the settings of 1.0. The new
   netlist has 14,641 cells against 14,415, since synthesis takes other
   choices elsewhere in the tile; only the listed register's cone is
   taken from it.
2. ``scripts/eco_cone.py`` traces the data cone of each register in
   ``TILE_ECO_REGISTERS`` back to ports and flop outputs. For
   ``u_coef.cfg_valid_q`` the new cone is the port ``cfg_valid`` alone,
   with no cell.
3. ``flow/common/eco.tcl`` on the 1.0 database: the flop's data pin moves
   from the AND of ``cfg_valid`` and ``rst_n`` to the net behind the port's
   input buffer, and the AND (``_27481_``), left without a load, is
   removed. The other input of the AND, ``net644``, still feeds other
   flops.
4. Hold at the changed pin, on estimated wires: -1.0 ps. Two ``BUFx2``
   go in, one at a time, to 21.7 ps estimated (the stage asks for 15 ps,
   since estimates read about 3.6 ps more than extraction here).
5. Nine fill cells next to the new buffers give way; the buffers are
   legalized with every other cell locked, and eleven fill cells close the
   gaps. The stage reroutes four nets (the two buffer outputs, ``net643``,
   and ``net644``, which lost a load), with 0 router violations and 0
   antenna violations. Sign-off counts five (``nets_rerouted``), because
   the flop's old data net ``_15557_`` lost its wire with the AND: its
   routed wire is in the 1.0 DEF and the net is gone from the ECO's DEF.
6. Extraction: the changed pin holds 18.6 ps; the tile's worst setup is
   +14.7 ps and worst hold at FF +9.7 ps, as the flow reports them.

::

   eco: u_coef.cfg_valid_q$_SDFF_PP0_/D from _15557_ to net643
   eco: removed 1 cells: _27481_
   eco: hold slack at u_coef.cfg_valid_q$_SDFF_PP0_/D -1.0, buffer 1
   eco: hold slack at u_coef.cfg_valid_q$_SDFF_PP0_/D 10.5, buffer 2
   eco: inserted 2 hold buffers
   eco: routed hold slack at u_coef.cfg_valid_q$_SDFF_PP0_/D 18.6

The floorplan, placement, clock tree and routing of the tile are not run
again. No flop is added, so no scan chain changes. The tile's abstract
(LEF) comes out equal to the 1.0 one byte for byte.

The top takes the ECO tile's GDS, LEF and Liberty views. ``flow/top/eco.tcl``
reads the 1.0 top DEF on the new abstract, fails on any tile pin left
unconnected, and writes the database that the top's sign-off judges. Its DEF
differs from the 1.0 DEF only in the order of the group members.

Sign-off
--------

The tile's sign-off (``signoff/eco/hxe_tile.toml``, run eco-1, without
``--release``) passed, and its ``[frozen]`` table against the rebuilt 1.0
DEF held ports, pins, pin order, outline, clock tree and placement, with one
named exception, the removed AND.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-1)
     - ECO (eco-1)
   * - cells_added, cells_removed
     - 
     - 2, 1
   * - cells_resized, cells_moved
     - 
     - 0, 0
   * - nets_rerouted
     - 
     - 5
   * - setup slack, SS
     - +23.7 ps
     - +23.7 ps
   * - hold slack, FF
     - +8.3 ps (at ``cfg_valid_q``)
     - +9.8 ps (at ``u_coef.pass_q[2]``)
   * - cell area
     - 2,381.69 um2
     - 2,381.75 um2
   * - cells after synthesis
     - 14,415
     - 14,641
   * - IR drop, VDD
     - 0.31%
     - 0.31%
   * - mutants caught, all and control
     - 100% and 90%
     - 100% and 90%

The worst hold path of 1.0 ended at the changed flop, which now has two
buffers, so the tile's worst hold moves to another input flop. The
synthesis count is that of the new netlist (``files.synth``), which
synthesis built with other choices elsewhere in the tile. Both stay within
2% of ``runs/signoff.csv``.

The mutant check left survivors 91 (``cfg_valid_q`` inverted) and 102
(``cfg_valid_q`` held at 1 in the store's write enable). With the reset
gone, each rewrites the last written coefficient into its own word in
every cycle, and the spine changes ``cfg_addr`` and ``cfg_data`` only with
a write, so no input that the specification allows tells them from the
design (Nagaswaram-HXE verification, Known limits of the bench).
