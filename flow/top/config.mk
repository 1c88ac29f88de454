TOP_DESIGN = hxe_top
TOP_RTL = $(RTL_DIR)/hxe_pkg.sv $(filter-out $(RTL_DIR)/hxe_pkg.sv $(TILE_OWN_RTL),$(sort $(wildcard $(RTL_DIR)/*.sv)))
TOP_SDC ?= constraints/hxe_top_func.sdc
TOP_CLOCKS = core_clk reg_clk
SRAM_LIB = $(BUILD)/platform/fakeregfile_128x64_nopower.lib
SRAM_LEF = $(PLATFORM)/lef/fakeregfile_128x64.lef

# synthesis
TOP_SYNTH_EFFORT = medium
TOP_MEMORY_LIMIT_BITS = 8192
TOP_VT = RVT LVT

# floorplan
TOP_MARGIN = 2.16
TOP_TILE_GAP = 2.16
TOP_MIDDLE_GAP = 9.72
TOP_SPINE_CHANNEL = 9.72
TOP_SRAM_CHANNEL = 6.48
TOP_SRAM_PIN_STRIP = 2.0
TOP_PIN_LAYER_ACROSS = M5
TOP_PIN_LAYER_ALONG = M4
TOP_PIN_LAYER_TEST = M3
TOP_TAP_DISTANCE = 14
TOP_REGION_DENSITY = 0.55
TOP_SIGNAL_LAYERS = M2-M7
TOP_SCAN_ENABLE = u_test_clock.scan_en_int*
TOP_SCAN_EXCLUDE = u_test_clock.* u_core_reset_sync.* u_reg_reset_sync.*

# power grid
TOP_STRAP_PITCH = 5.4
TOP_RAIL_TAP_PITCH = 2.7
TOP_BUMP_PITCH = 45.0
TOP_BUMP_STRAPS = 4

# placement
# Scan outputs and the forwarded scan clock are timed in shift mode only.
TOP_UNTIMED_PORTS = scan_out* scan_clk
TOP_PLACE_DENSITY = 0.60
TOP_PLACE_SEED = 1

# scan chains
# The chains of the tiles come first and are wired in the RTL. The spine's
# chains follow, and the last one shifts on reg_clk.
TOP_SCAN_FIRST_CHAIN = 32
TOP_SCAN_CHAIN_LIMIT = 800
TOP_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
TOP_SCAN_SPINE_CLOCK = u_test_clock.u_gate_spine.u_icg/GCLK
TOP_SCAN_REGISTER_CLOCK = reg_clk
TOP_SCAN_SYNC_FIRST = *_sync.stage1*

# clock tree and timing repair
TOP_SHIFT_SDC = constraints/hxe_top_shift.sdc
TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
TOP_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
TOP_CTS_MAX_SKEW = 30
TOP_SCAN_CLOCK_GATE = u_test_clock.u_gate_scan_clk.u_icg
TOP_CLOCK_WIRE_LAYER = M5
TOP_SRAM_CLOCK_PINS = wclk rclk
TOP_SETUP_MARGIN = 5
TOP_HOLD_MARGIN = 10

# routing and fill
TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R
TOP_CLOCK_LAYERS = M4-M7
TOP_FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
TOP_GDS_ALLOW_EMPTY = fakeregfile_.*

# power recovery of release 1.2
# Floors are in the stage's own timing, which read at most 7.3 ps more setup
# slack than sign-off at any endpoint of the 1.1 top under 150 ps. After
# routing the stage keeps 1.1's worst setup slack (29.2 ps) less 1.6% of the
# period, plus that 7.3 ps, and its choices keep 3 ps more for the nets that
# are routed again.
TOP_POWER_SDC = constraints/hxe_top_func.sdc
TOP_POWER_OTHER_MODES = shift capture
TOP_POWER_SETUP_FLOOR = 26
TOP_POWER_RESIZE_FLOOR = 60
TOP_POWER_ROUTED_SETUP_FLOOR = 23
TOP_POWER_HOLD_FLOOR = 8
TOP_POWER_MODE_GUARD = 100
TOP_POWER_MODE_HOLD_GUARD = 0
# The spine's resize candidates are mostly repair buffers on long wires.
# With them resized and 14,209 nets routed again the worst setup slack fell
# from 26.1 to 17.7 ps, so the top keeps its drives.
TOP_POWER_RESIZE = 0
# The top's port budgets count from the mean clock arrival of its own
# registers, 394.8 ps at SS, where the flat engine's mean lies at 356.5 ps
# inside a tile, so output paths read 38.3 ps more slack here than flat.
TOP_POWER_OUTPUT_MARGIN = 40

# spare cells of release 1.3
TOP_SPARE_PITCH = 14
TOP_SPARE_REACH = 20.7
# The pairs give the revision of releases 1.0 to 1.2 until a metal change.
TOP_REVISION_START = 1
TOP_REVISION_BITS = 8

# speed ECO of release 1.4 at the 1.25 GHz grade
# The stage read up to 7.3 ps more setup slack than sign-off at the top, and
# output paths keep the 40 ps of the recovery for the flat timing.
TOP_SPEED_SETUP_FLOOR = 10
TOP_SPEED_OUTPUT_MARGIN = 40
TOP_SPEED_HOLD_FLOOR = 8
TOP_TRIM_SETUP_FLOOR = 10
TOP_TRIM_RESIZE_FLOOR = 60
TOP_TRIM_ROUTED_SETUP_FLOOR = 8
TOP_TRIM_HOLD_FLOOR = 8
TOP_TRIM_MODE_GUARD = 100
TOP_TRIM_MODE_HOLD_GUARD = 0
TOP_TRIM_RESIZE = 0
TOP_TRIM_OUTPUT_MARGIN = 40

# spare cells of release 1.4
# The reach is the farthest that a whole 12 um grid leaves a logic cell from
# a spare on the 1.2 top (make spare14-full-grid).
TOP_SPARE14_PITCH = 12
TOP_SPARE14_REACH = 13.6
# The flat timing of the first 1.4 top read the sequencer's worst path 23 ps
# tighter than the top alone (-3.5 ps against +19.8 ps at 1.25 GHz), so the
# passes after the trim keep 30 ps more at its registers.
TOP_SPEED_FLAT_MARGINS = u_seq/* 30
