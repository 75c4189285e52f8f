source flow/load.tcl
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set failures 0

# timing endpoints (the log is read by scripts/place_checks.py)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# macros: placed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  if {![$inst isFixed]} {
    puts "FAIL macro [$inst getName] is not fixed"
    incr failures
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies: every supply pin on a net, and each supply net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$loose < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr loose
    }
  }
}
puts "supplies: $loose unconnected supply pins"
incr failures $loose
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {![check_power_grid -net $net]} {
    puts "FAIL supply net $net is not in one piece"
    incr failures
  }
}

puts "place checks: $failures failures"
