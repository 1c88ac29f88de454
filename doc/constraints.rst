Nagaswaram-HXE constraints
==========================

Each level has one SDC file for each mode, in ``constraints/``. The mode
files hold case analysis, generated clocks and exceptions. Clocks, port
budgets, derates, drivers and loads are shared by the modes of a level and
are sourced from ``hxe_top_clocks.tcl`` and ``hxe_top_ports.tcl`` at the top
and from ``hxe_tile_ports.tcl`` in the tile. Times are in ps and
capacitances in fF. Both levels read the speed grade from
``hxe_grade.tcl`` (see Speed grades), so one set of files serves both
grades. The tables below give the 1.188 GHz grade.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - source
     - period (ps)
     - modes
   * - ``core_clk``
     - top
     - port
     - 841.75
     - all
   * - ``reg_clk``
     - top
     - port
     - 5000
     - all
   * - ``shift_clk_spine``, ``shift_clk_p0``
     - top
     - GCLK of ``u_gate_spine`` and ``u_gate_pair0``, edges 1, 2, 13
     - 5050.5
     - shift
   * - ``shift_clk_p1`` to ``shift_clk_p3``
     - top
     - GCLK of ``u_gate_pair1`` to ``3``, edges ``1 + 2k``, ``2 + 2k``,
       ``13 + 2k``
     - 5050.5
     - shift
   * - ``scan_clk``
     - top
     - port ``scan_clk``, edges 1, 2, 13 of ``core_clk``
     - 5050.5
     - shift
   * - ``clk``
     - tile
     - port
     - 841.75 (func, capture), 5050.5 (shift)
     - all

Every clock has 25 ps of setup and 8 ps of hold uncertainty. A shift clock
is ``core_clk`` with one pulse in six, so each is a generated clock with
``-edges`` on its gate's output, and ``core_clk`` stops there. In func and
capture modes every gate passes ``core_clk``, and no generated clock is
defined. ``scan_clk`` has a gate of its own, which is closed outside shift.

The gate pins are named in ``hxe_top_clocks.tcl`` through the variable
``hier``, the separator of flattened names in the netlist (a dot, as
synthesis writes it). A change of that separator is made there alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - tile ``scan_en``
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - free
   * - capture
     - 1
     - 0
     - free

Both top pins are static, so they are set by case analysis. The tile's
``scan_en`` comes from the test clock control, which holds it low while
``test_mode`` is low. In shift and capture it is left free, so that both
the functional and the scan paths are timed.

Top ports
---------

Port delays count from the mean clock arrival at the spine's own
registers, and every minimum delay is 0. With the tiles as blocks, as in
sign-off's top run, that is ``at_mean_arrival``. A flat session also holds
the tiles' registers, and ``spine_reference`` leaves them out of the
helper's measurement before it names the register nearest the mean, so the
budgets count from the same arrival either way.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share
     - delay (ps)
   * - ``in_valid``, ``in_data``, ``in_ready``
     - ``core_clk``
     - 45%
     - 378.79
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 40%
     - 336.70
   * - the seven ``reg_`` ports
     - ``reg_clk``
     - 50%
     - 2500
   * - ``scan_in``, ``scan_out`` 0 to 48
     - ``scan_clk`` (shift), ``core_clk`` (func, capture)
     - 40% of ``core_clk``
     - 336.70
   * - ``scan_in``, ``scan_out`` 49
     - ``reg_clk``
     - 50%
     - 2500

The scan ports of the tiles and the spine are timed against the forwarded
``scan_clk`` in shift. Pair ``k`` shifts ``k`` core cycles after
``scan_clk``, so pair 1 leaves only one core period between the tester's
edge and its capture. The scan budget is therefore a share of the core
period, not of the shift period. The last chain shifts on ``reg_clk``.

Tile ports
----------

Every tile port is timed against ``clk`` at the tile's mean register
arrival. The budgets are also listed as ``[[timing.port]]`` entries in
``signoff/hxe_tile.toml``.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside at 841.75 ps
   * - ``win_*`` (in)
     - 70%
     - 252.5 ps
   * - ``res_*``, ``xch_*``, ``sync_done`` (out)
     - 70%
     - 252.5 ps
   * - ``rst_n``, ``cfg_*``, ``seq_*``, ``scan_en``, ``scan_in`` (in)
     - 50%
     - 420.9 ps
   * - ``scan_out`` (out)
     - 50%
     - 420.9 ps

The window beats are registered at the tile's pins, and the results,
exchange words and done flag leave from tile flops. Inside the tile such a
path is one flop and a pin buffer, so 252.5 ps less the uncertainty is
ample. The outside part covers the spine's edge flop, a channel of at most
10 um, the top's buffers and the skew between the spine's and the tile's
registers. The reset, coefficient and sequencer inputs fan out to many
flops or pass decode logic inside the tile, so they get half of the
period. In shift the shares apply to the 5050.5 ps period, so capture
binds.

Drivers, loads and derates
--------------------------

Every input is driven by ``BUFx4_ASAP7_75t_R``. Top outputs carry 10 fF
and tile outputs 4 fF, the load of a spine cell across the channel.
Timing views of the tile must be written without driving cells, because
the view would add the clock driver to every arc. The ports file leaves
them out when the environment variable ``SDC_NO_DRIVING_CELL`` is 1.

Cells and nets are derated by 5% early and late. ``fakeregfile_128x64``
has only a typical view, so its cells are derated by 10%, and figures that
rest on it are estimates.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - bound
   * - ``set_max_delay`` from ``core_rst_n``, hold cut
     - all
     - 841.75 ps
   * - ``set_max_delay`` from ``reg_rst_n``, hold cut
     - all
     - 5000 ps
   * - ``set_max_delay`` between ``reg_clk`` and the core side, both
       ways, hold cut
     - all
     - 673.4 ps
   * - multicycle from ``u_test_clock`` ``scan_en_int``
     - all (top)
     - 6 core cycles setup, 5 hold, on the launch clock
   * - multicycle from the tile's ``scan_en``
     - capture (tile)
     - 6 cycles setup, 5 hold

Both resets are asserted asynchronously and released through
synchronizers. ``core_rst_n`` also gates ``in_ready`` and ``out_valid``,
so its bound of one core period leaves 463 ps after the output budget.
``reg_rst_n`` clears ``reg_ack`` directly, and its bound of one
``reg_clk`` period leaves 2500 ps after the output budget. In test mode
the synchronizers are bypassed, and the tester changes the resets only
while the gates are stopped.

The register port's request and acknowledge cross through two-flop
synchronizers, and the address, write data and read data cross as held
data. The synchronized request is first used two core edges after the
first stage samples it, so held data that settles within one core period
is stable when it is read. The bound of 80% of the core period leaves
room for the capture flop's setup and for clock skew, which
``-ignore_clock_latency`` does not count. In shift the core side is
clocked by ``shift_clk_spine`` as well as ``core_clk``.

The internal scan enable is registered on ``core_clk`` and reaches every
scan flop, both SRAM enables and the tiles' ``scan_en`` pins. The
assertion ``scan_enable_quiet`` in ``hxe_test_clock`` proves that no gate
pulses within 6 core cycles of its change, so the paths are multicycle
paths of 6 counted on ``core_clk`` (``-start``). In functional mode the
enable never changes. The tile's shift period is already 6 core cycles, so
the tile needs the multicycle only in capture.

Speed grades
------------

From release 1.4 the layouts are signed off at two grades, 1.188 GHz and
1.25 GHz, which the chip's sort assigns to parts of the same silicon.
``hxe_grade.tcl`` sets the core period and the delays of the camera input
and warp engine output links from three environment variables, which the
grade's sign-off modes pass (``signoff/hxe_<level>.grade125.modes.toml``)
and the 1.25 GHz layout stages set in ``GRADE_ENV`` (``mk/speed.mk``).
Without them the 1.188 GHz values apply, which reproduce the constraints
of releases 1.0 to 1.3 exactly.

.. list-table::
   :header-rows: 1

   * - variable
     - 1.188 GHz
     - 1.25 GHz
   * - ``CORE_PERIOD_PS``
     - 841.75
     - 800
   * - ``LINK_IN_PS``
     - 378.79 (45% of 841.75)
     - 379
   * - ``LINK_OUT_PS``
     - 336.70 (40% of 841.75)
     - 337

The links' wires do not get faster with the core, so their delays stay in
ps. At 1.25 GHz they take 47.375% and 42.125% of the period, which the
grade's limits in ``signoff/hxe_<level>.grade125.limits.toml`` hold. Every
other budget is a share of a period and follows it:

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 1.188 GHz
     - 1.25 GHz
   * - shift clocks, ``scan_clk``
     - 6 core periods
     - 5050.5 ps
     - 4800 ps (208.3 MHz)
   * - top scan budget
     - 40% of ``core_clk``
     - 336.70 ps
     - 320 ps
   * - ``core_rst_n`` bound
     - 1 core period
     - 841.75 ps
     - 800 ps
   * - register port crossing bound
     - 80% of ``core_clk``
     - 673.4 ps
     - 640 ps
   * - tile window inputs and results
     - 70% of ``clk``
     - 589.2 ps
     - 560 ps
   * - tile control inputs and ``scan_out``
     - 50% of ``clk``
     - 420.9 ps
     - 400 ps
   * - register port
     - 50% of ``reg_clk``
     - 2500 ps
     - 2500 ps

``reg_clk`` stays at 200 MHz, and the uncertainties and derates are the
same at both grades. The four shift phases stay one core cycle apart, so
at most two tiles shift on one core edge at either grade. The phase length
(at most 143 cycles) and the tile and spine cycle budgets (5 and 8) are
counted in cycles and do not change, so a phase lasts 114.4 ns at
1.25 GHz. The SRAM's power at full rate scales with the clock, so the
grade counts 2.5 mW x 1.25/1.188 = 2.63 mW for each.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed or routed DEF and the level's
settings in ``flow/``, and fails on any of these:

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - utilization setting
     - exactly 62% (tile)
   * - placed utilization
     - 60.0% to 68.2% (tile)
   * - aspect of the outline
     - 1.4:1 within 1% (tile)
   * - signal pins
     - on the south edge (tile)
   * - signal layers, pins and wires
     - M6 in the tile, M7 at the top
   * - macro orientation
     - SRAMs R0 or MY, tiles 0 to 3 MX, tiles 4 to 7 R0
   * - keep-outs
     - no standard cell inside a macro or its halo
   * - channels between tiles
     - at most 10 um
   * - scan chains
     - stitched from each ``scan_in`` to a ``scan_out``, at most 800 flops

The core is sized from the synthesized netlist at 62%. Scan flops, scan
ties and repair buffers then add area, so the placed figure may rise by a
tenth of the target. The outline snaps to the 0.27 um rows and the
0.054 um sites, which moves the aspect by under 0.5% at this size. A chain
is traced from its input port through buffers and inverters, and at the
top through a tile, whose own chain is counted at the tile's level.

``tests/cases/make_floorplan_cases.py`` writes a tile DEF that meets every
target and one that breaks the settings, the aspect, the utilization, the
pin edge, the pin layer and the chain length. CI requires the first to pass
and the second to fail on exactly those items.
