# the 1.25 GHz grade's core period, which the constraints take as their parameter
[[mode]]
name = "func"
sdc = ["constraints/hxe_tile_func.sdc"]
vars = { CORE_PERIOD_PS = "800", LINK_IN_PS = "379", LINK_OUT_PS = "337" }

[[mode]]
name = "shift"
sdc = ["constraints/hxe_tile_shift.sdc"]
vars = { CORE_PERIOD_PS = "800", LINK_IN_PS = "379", LINK_OUT_PS = "337" }

[[mode]]
name = "capture"
sdc = ["constraints/hxe_tile_capture.sdc"]
vars = { CORE_PERIOD_PS = "800", LINK_IN_PS = "379", LINK_OUT_PS = "337" }
