source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/stage_setup.tcl
source flow/stage_reports.tcl
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]

# every cell of the start layout, fill included, with its master, place and orientation
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set start_cells [cell_record]

proc eco_iterm {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# the spare gates and tie nets are held in the base; they are released for the wiring and held again after it
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

global_route -start_incremental

# wiring only: new nets, and pins moved between nets
set touched [dict create]
set spares_used [dict create]
set stream [open $::env(ECO_OPS)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] eq "NULL"} {
        odb::dbNet_create $block [lindex $fields 1]
      }
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [eco_iterm $name $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [eco_net $net_name]
      dict set touched $net_name 1
      if {[string match spare_g* $name]} {
        dict set spares_used $name 1
      }
    }
    disconnect {
      lassign $fields - name pin
      set iterm [eco_iterm $name $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
      $iterm disconnect
    }
    default {
      error "eco: a metal-only change takes no edit '$line'"
    }
  }
}
close $stream

# nets left with no pin go
set empty 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: [dict size $spares_used] spare cells wired, [dict size $touched] nets touched, $empty empty nets removed"
foreach name $held_insts {
  if {![dict exists $spares_used $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# the cells are those of the start layout, in the same places
proc compare_cells {start} {
  set now [cell_record]
  set changed {}
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      lappend changed "$name removed"
    } elseif {[lrange [dict get $now $name] 0 2] ne [lrange $entry 0 2]} {
      lappend changed "$name changed"
    }
  }
  dict for {name entry} $now {
    if {![dict exists $start $name]} {
      lappend changed "$name added"
    }
  }
  return $changed
}
set changed [compare_cells $start_cells]
if {[llength $changed] > 0} {
  error "eco: the wiring changed cells: [lrange $changed 0 9]"
}

# routing: the touched nets only
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# An antenna is cured by metal bridges (a jump to another layer near the gate) alone, since no diode may be added.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -bridge_antennas -verbose 1

set antennas [check_antennas -report_file $reports/eco_antenna_routed.rpt]
puts "eco: $antennas antenna violations after routing"
if {$antennas > 0} {
  error "eco: $antennas antenna violations on the rerouted nets, listed in $reports/eco_antenna_routed.rpt"
}
drt::check_drc -output_file $reports/eco_drc_filled.rpt

set changed [compare_cells $start_cells]
if {[llength $changed] > 0} {
  error "eco: routing changed cells: [lrange $changed 0 9]"
}
set list [open $::env(FLOW_DIR)/spares_used.txt w]
foreach name [lsort [dict keys $spares_used]] {
  puts $list $name
}
close $list
set list [open $::env(FLOW_DIR)/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts "eco: [dict size $spares_used] spare cells used, listed in $::env(FLOW_DIR)/spares_used.txt;\
  [dict size $touched] nets rerouted, listed in $::env(FLOW_DIR)/nets_rerouted.txt; no cell added, removed, moved or resized"

write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
write_db $::env(FLOW_DIR)/6_final.odb

# timing on extracted wires
source flow/clock_latency.tcl
extract_corners eco
report_clock_latencies {core_clk ctl_clk}
stage_reports eco

# Limits and slack are left to the sign-off, which judges them with its own parasitics: the stage's own checks are
# the ones above, that no cell changed and no antenna is left.
set electrical [open $reports/eco_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
puts "eco: $violations pins over their slew, capacitance or fanout limits, listed in $reports/eco_electrical.rpt"
