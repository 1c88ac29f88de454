read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The display controls work only inside the viewer, which is started
# headless for these commands and closed again.
set views {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  # files of instance names, one highlight group each
  foreach file [expr {[info exists ::env(HIGHLIGHT_FILES)] ? $::env(HIGHLIGHT_FILES) : ""}] {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne ""} {
        select -type Inst -name [string map {[ \\[ ] \\] * \\*} $name] -highlight $group
      }
    }
    close $channel
    incr group
  }
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::clear_highlights -1
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $::env(RESOLUTION) $::env(CONGESTION_PICTURE)
}
gui::show $views false
