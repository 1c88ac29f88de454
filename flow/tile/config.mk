TILE_DESIGN = hxe_tile
TILE_RTL = $(addprefix rtl/,hxe_pkg.sv hxe_coef.sv hxe_lane.sv hxe_tile_ctrl.sv hxe_tile.sv)
TILE_SDC ?= constraints/hxe_tile_func.sdc
TILE_CLOCKS = clk

# synthesis
TILE_SYNTH_EFFORT = medium
TILE_VT = RVT LVT

# floorplan
TILE_UTILIZATION = 62
TILE_ASPECT = 1.4
TILE_MARGIN = 1.08
TILE_PIN_LAYER = M5
TILE_TAP_DISTANCE = 14
TILE_SIGNAL_LAYERS = M2-M6
TILE_SCAN_ENABLE = scan_en
TILE_SCAN_EXCLUDE =
TILE_COEF_DENSITY = 0.62
TILE_COEF_INSTANCES = u_coef.*

# power grid
TILE_STRAP_PITCH = 5.4

# placement
TILE_PLACE_DENSITY = 0.70
TILE_PLACE_SEED = 1
