source $::env(FLOW_DIR)/common/platform.tcl
read_def $::env(START_DEF)

# The top's own layout stays as in 1.0, read on the tile's new abstract,
# whose pins must join every net of the 1.0 top.
set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hxe_tile"} {
    continue
  }
  incr tiles
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] == "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {$tiles != 8} {
  error "eco: $tiles tiles in the top, not 8"
}
puts "eco: $tiles tiles, every signal pin connected"

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v
