source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid
# M8 and M9 carry the bumps' supplies, VDD and VSS alternating at the bump
# pitch. M7 joins them to the spine's grid and drops onto the tiles' M6 pins.
set bump_pitch $::env(BUMP_PITCH)
set strap_pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] \
  -pitch $bump_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] \
  -pitch $bump_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6 to M7 cuts stand closer than the V6 spacing rule allows,
# and the M8 to M9 cuts break the GDS wire rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells hxe_tile -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0.5
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $::env(OUT_DIR)/2_pdn.odb
