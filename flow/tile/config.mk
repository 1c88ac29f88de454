TILE_DESIGN = hxe_tile
RTL_DIR ?= rtl
TILE_OWN_RTL = $(addprefix $(RTL_DIR)/,hxe_coef.sv hxe_lane.sv hxe_tile_ctrl.sv hxe_tile.sv)
TILE_SHARED_RTL ?=
TILE_RTL = $(strip $(RTL_DIR)/hxe_pkg.sv $(addprefix $(RTL_DIR)/,$(TILE_SHARED_RTL)) $(TILE_OWN_RTL))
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

# scan chains
# The flow times scan_en and the shift paths from here on, because the
# functional constraints hold the enable at 0 and would leave its tree and
# the hold of the chains unrepaired.
TILE_SCAN_SDC = constraints/hxe_tile_capture.sdc
TILE_SCAN_CHAIN_LIMIT = 800
TILE_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree and timing repair
TILE_CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
TILE_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
TILE_CTS_MAX_SKEW = 25
TILE_CLOCK_WIRE_LAYER = M5
TILE_SETUP_MARGIN = 5
TILE_HOLD_MARGIN = 10

# routing and fill
TILE_CLOCK_LAYERS = M4-M6
TILE_FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ECO of release 1.1
TILE_ECO_REGISTERS = u_coef.cfg_valid_q
TILE_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# placement estimates read 3.6 ps more hold than extraction at the changed pin
TILE_ECO_HOLD_MARGIN = 15
TILE_ECO_HOLD_BUFFERS_MAX = 6
TILE_ECO_FILL_WINDOW = 1

# power recovery of release 1.2
# Floors are in the stage's own timing, which read at most 1.6 ps more setup
# slack than sign-off at any endpoint of the 1.1 tile. After routing the
# stage keeps 1.1's worst setup slack (23.7 ps) less 1.6% of the period, plus
# that 1.6 ps, and its choices keep 3 ps more for the nets that are routed
# again.
TILE_POWER_SDC = constraints/hxe_tile_capture.sdc
TILE_POWER_OTHER_MODES = shift
TILE_POWER_SETUP_FLOOR = 15
TILE_POWER_RESIZE_FLOOR = 60
TILE_POWER_ROUTED_SETUP_FLOOR = 12
TILE_POWER_HOLD_FLOOR = 8
TILE_POWER_MODE_GUARD = 100
TILE_POWER_MODE_HOLD_GUARD = 0
TILE_POWER_RESIZE = 1
# The tile's output budgets hold in the flat timing of the engine.
TILE_POWER_OUTPUT_MARGIN = 0

# spare cells of release 1.3
# Groups of flow/common/spare_kinds.tsv on a square grid; the pitch keeps
# every logic cell within the reach of each kind.
TILE_SPARE_PITCH = 12
TILE_SPARE_REACH = 15.1

# speed ECO of release 1.4 at the 1.25 GHz grade
# Floors are in the stage's own timing, which read up to 1.6 ps more setup
# slack than sign-off in the tile, so 5 ps leaves about 3 ps at sign-off.
TILE_SPEED_SETUP_FLOOR = 5
TILE_SPEED_OUTPUT_MARGIN = 0
TILE_SPEED_HOLD_FLOOR = 8
# the 1.2 recovery again, with the grade's floors
TILE_TRIM_SETUP_FLOOR = 5
TILE_TRIM_RESIZE_FLOOR = 60
TILE_TRIM_ROUTED_SETUP_FLOOR = 3
TILE_TRIM_HOLD_FLOOR = 8
TILE_TRIM_MODE_GUARD = 100
TILE_TRIM_MODE_HOLD_GUARD = 0
TILE_TRIM_RESIZE = 0
TILE_TRIM_OUTPUT_MARGIN = 0
