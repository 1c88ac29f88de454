TOP_DESIGN = hxe_top
TOP_RTL = rtl/hxe_pkg.sv $(filter-out rtl/hxe_pkg.sv $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))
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
TOP_PIN_LAYER_ACROSS = M5
TOP_PIN_LAYER_ALONG = M4
TOP_TAP_DISTANCE = 14
TOP_REGION_DENSITY = 0.55
TOP_SIGNAL_LAYERS = M2-M7
TOP_SCAN_ENABLE = u_test_clock.scan_en_int*
TOP_SCAN_EXCLUDE = u_test_clock.* u_core_reset_sync.* u_reg_reset_sync.*

# power grid
TOP_STRAP_PITCH = 10.8
TOP_BUMP_PITCH = 45.0

# placement
# Scan outputs and the forwarded scan clock are timed in shift mode only.
TOP_UNTIMED_PORTS = scan_out* scan_clk
TOP_PLACE_DENSITY = 0.60
TOP_PLACE_SEED = 1
