[[mode]]
name = "func"
sdc = ["constraints/hxe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hxe_tile_capture.sdc"]

