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
# The thin M1 and M2 rails carried most of the spine's drop, so M5 drops
# onto them every 2.7 um and M7 feeds M6 every 5.4 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(RAIL_TAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Wider M7 straps (0.816 um) left the M6 ends beside tile 2 too close to its
# own M6, so M7 stays at 0.544 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 1.0
# M9 has 0.4 ohm a square and straps of at most 2 um, so each rail's bump
# feeds a bundle of straps. Of three straps 1 um apart, pdngen kept only the
# outer two, so the straps of a bundle stand 4.5 um apart, and four of them
# fit under a 16 um bump. With two straps a bump the static drop reached
# 2.34% on VDD at the west SRAMs. The bundles are centred on the core, so
# that both rails reach its edges.
set bundle_pitch 4.5
set bundle_span [expr {($::env(BUMP_STRAPS) - 1) * $bundle_pitch}]
foreach layer {M8 M9} centre {14.7 11.3} {
  foreach net {VSS VDD} shift [list 0 [expr {$bump_pitch / 2}]] {
    for {set strap 0} {$strap < $::env(BUMP_STRAPS)} {incr strap} {
      add_pdn_stripe -grid core -layer $layer -nets $net -width 2.0 -pitch $bump_pitch \
        -offset [expr {$centre + $shift - $bundle_span / 2 + $strap * $bundle_pitch}]
    }
  }
}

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
