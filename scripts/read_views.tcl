set dump [open $::env(READ_DUMP) w]
set cell_name $::env(READ_CELL)

# abstract
foreach lef $::env(READ_LEF) {
  read_lef $lef
}
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  error "no macro $cell_name in $::env(READ_LEF)"
}
puts $dump "macro [$master getName] [$master getType] [ord::dbu_to_microns [$master getWidth]]\
  [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {ord::dbu_to_microns $value}]
      puts $dump "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$shape getTechLayer] getName] $box"
    }
  }
}
foreach shape [$master getObstructions] {
  set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {ord::dbu_to_microns $value}]
  puts $dump "obstruction [[$shape getTechLayer] getName] $box"
}

# timing models
foreach lib $::env(READ_LIBS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $lib
  set added {}
  foreach library [get_libs -quiet *] {
    if {[get_name $library] ni $known} {
      lappend added [get_name $library]
    }
  }
  if {[llength $added] != 1} {
    error "$lib gave [llength $added] libraries"
  }
  set library [lindex $added 0]
  set cell [get_lib_cells -quiet $library/$cell_name]
  puts $dump "library $lib $library [llength $cell]"
  foreach pin [get_lib_pins -quiet $library/$cell_name/*] {
    puts $dump "libpin $library [get_name $pin] [get_property $pin direction]"
  }
}
puts $dump "end of views"
close $dump
