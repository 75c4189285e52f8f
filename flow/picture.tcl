read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

# the display controls exist only inside the viewer, so the drawing runs there
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # a picture of chosen cells shows them over the placement alone
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    foreach control {Signal Clock Reset} {
      gui::set_display_controls "Nets/$control" visible false
    }
    set count [select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0]
    puts "picture: $count cells highlighted"
  }
  save_image -width $width $::env(PICTURE)
} false
