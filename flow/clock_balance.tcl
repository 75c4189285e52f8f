# core_clk balance on the extracted wires
# The tree builder balances the tree on wire estimates and keeps back a reserve for what routing adds, larger than the
# skew limit itself (CTS-0911), and the routed tree came out with twice the skew that the builder read (run record
# r22). So the routed tree is balanced again here, on OpenROAD's extraction of the routed layout (balance_extract).
# Each sink's arrival is that of the edge that the clock's rising edge starts, at its latest at the slow corner, as
# the project's clock report reads it; the SRAM clock pins count. The window of CLOCK_BALANCE_WINDOW that holds the
# most sinks is the aim. A group of sinks that reaches outside it is moved by changing one cell: first a cell up to
# CLOCK_BALANCE_LEVELS above the leaves whose whole branch lies on one side, then the leaf cell (a buffer, an inverter
# or a clock gate). A late cell takes a stronger size, or else its clock from a nearby net of the tree that the edge
# reaches earlier, with a delay cell where that alone comes too early; an early cell takes a weaker size, or else a
# delay cell ahead of it. Where the leaf cell cannot move its group, the cell that drives it takes another size,
# judged on the sinks of all its leaves. A change stays only if the timer shows the group's sinks nearer the window,
# within the slew limit (or no slower than before). Each round's changed cells are legalized, their nets routed again
# and the layout extracted again; a round that raises the skew, or lowers neither the skew nor the sinks' sum outside
# the window, is taken back with its wiring.

# latest arrival at the slow corner of the edge that the clock's rising edge starts at a pin
proc balance_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set number {(-?[0-9]+\.[0-9]+)}
  if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
    return $late
  }
  if {[regexp "\\($clock \\^\\) r ---:--- f $number:$number" $text -> early late]} {
    return $late
  }
  return ""
}

# sinks of a clock: register clock pins and the SRAM clock pins that it reaches, with the cell that drives each
proc balance_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach port {clk0 clk1} {
      set pin [get_pins -quiet [$inst getName]/$port]
      if {$pin eq ""} {
        error "clock balance: no pin [$inst getName]/$port"
      }
      foreach reaching [get_property $pin clocks] {
        if {[get_property $reaching name] eq $clock} {
          lappend pins $pin
          break
        }
      }
    }
  }
  set sinks {}
  foreach pin $pins {
    set arrival [balance_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    lappend sinks [list [get_full_name $pin] $arrival [get_full_name [get_cells -of_objects $driver]]]
  }
  return $sinks
}

# the window of the given width that holds the most sinks
proc balance_window {sinks width} {
  set values [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set best 0
  set low [lindex $values 0]
  set first 0
  for {set last 0} {$last < [llength $values]} {incr last} {
    while {[lindex $values $first] < [lindex $values $last] - $width} {
      incr first
    }
    if {$last - $first + 1 > $best} {
      set best [expr {$last - $first + 1}]
      set low [expr {[lindex $values $last] - $width}]
    }
  }
  list $low [expr {$low + $width}] $best [llength $values]
}

# sizes of a cell's family that the flow may use, smallest first
proc balance_sizes {master} {
  if {![regexp {^(.*__(clkbuf|buf|inv|clkinv|bufinv|sdlclkp|dlclkp))_(\d+)$} $master -> stem]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp "^[string map {. \\.} $stem]_(\\d+)\$" $name -> size]} {
        set dont 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $name]} {
            set dont 1
          }
        }
        if {!$dont} {
          lappend sizes [list $size $name]
        }
      }
    }
  }
  lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}
}

proc balance_group_arrivals {pins clock} {
  lmap pin $pins {balance_arrival [get_pins $pin] $clock}
}

proc balance_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# how far the sinks of a scope lie outside the window, summed over the sinks
proc balance_miss {arrivals low high} {
  set miss 0.0
  foreach arrival $arrivals {
    set miss [expr {$miss + max(0.0, $arrival - $high) + max(0.0, $low - $arrival)}]
  }
  return $miss
}

# the clock input of a tree cell or a clock gate
proc balance_clock_input {cell} {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 && [get_property $pin name] ni {GATE SCE}} {
      return $pin
    }
  }
  return ""
}

# a delay cell between a cell's clock input and its net; returns the cell and its output net
proc balance_add_delay {inst input_iterm} {
  set block [ord::get_db_block]
  set input_net [$input_iterm getNet]
  $input_net setDoNotTouch 0
  set name "clock_balance_delay_$::clock_balance_cells"
  incr ::clock_balance_cells
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block ${name}_net]
  $delayed_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $delayed_net
    }
  }
  $input_iterm disconnect
  $input_iterm connect $delayed_net
  list $buffer $delayed_net
}

proc balance_remove_delay {buffer delayed_net input_iterm} {
  set input_net [[$buffer findITerm A] getNet]
  $input_iterm disconnect
  $input_iterm connect $input_net
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed_net
}

# Moves the sinks of a scope (the group of a leaf cell, or the groups behind a cell further up) by changing the cell
# alone. Returns what was done and the nets to route again.
proc balance_cell {driver pins clock low high slew_limit} {
  set arrivals [balance_group_arrivals $pins $clock]
  set miss [balance_miss $arrivals $low $high]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] > $high}]
  set early [expr {[tcl::mathfunc::min {*}$arrivals] < $low}]
  if {$late == $early} {
    return [list {} {}]
  }
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set start_master [[$inst getMaster] getName]
  set sizes [balance_sizes $start_master]
  set actions {}
  set nets {}
  # a change may not slow the sinks' edges past the limit, or past what they already have where that is more
  set slew_limit [expr {max($slew_limit, [balance_slew $pins])}]

  # sizes, one step at a time
  set index [lsearch -exact $sizes $start_master]
  set step [expr {$late ? 1 : -1}]
  while {$index >= 0 && $miss > 0} {
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $sizes]} {
      break
    }
    set master [[$inst getMaster] getName]
    replace_cell [get_cells $driver] [lindex $sizes $next]
    set trial [balance_group_arrivals $pins $clock]
    set trial_miss [balance_miss $trial $low $high]
    if {$trial_miss < $miss - 0.001 && [balance_slew $pins] <= $slew_limit} {
      set miss $trial_miss
      set index $next
    } else {
      replace_cell [get_cells $driver] $master
      break
    }
  }
  if {[[$inst getMaster] getName] ne $start_master} {
    lappend actions "[string map {sky130_fd_sc_hd__ {}} $start_master] to\
      [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]"
  }
  if {$miss <= 0} {
    return [list $actions $nets]
  }
  set input [balance_clock_input $driver]
  if {$input eq ""} {
    return [list $actions $nets]
  }
  set input_iterm [$inst findITerm [get_property $input name]]
  set input_net [$input_iterm getNet]

  if {$early} {
    # a delay cell ahead of the cell
    lassign [balance_add_delay $inst $input_iterm] buffer delayed_net
    set trial [balance_group_arrivals $pins $clock]
    set trial_miss [balance_miss $trial $low $high]
    if {$trial_miss < $miss - 0.001 && [balance_slew $pins] <= $slew_limit} {
      lappend actions "delay cell [$buffer getName]"
      lappend nets $input_net $delayed_net
    } else {
      balance_remove_delay $buffer $delayed_net $input_iterm
    }
    return [list $actions $nets]
  }

  if {$::balance_safe} {
    return [list $actions $nets]
  }
  # the clock from another net of the tree near the cell that the clock reaches earlier with the same edge, with a
  # delay cell ahead of the cell where that alone comes too early
  lassign [balance_edge $input $clock] edge input_arrival
  set old_driver [$input_net getFirstOutput]
  set best ""
  set best_miss $miss
  set candidates [balance_candidates $inst $input_net $clock $edge $input_arrival]
  set ::balance_tried [llength $candidates]
  foreach candidate $candidates {
    lassign $candidate net distance
    set loads [balance_load_pins $net]
    set loads_before [balance_group_arrivals $loads $clock]
    $net setDoNotTouch 0
    $input_iterm disconnect
    $input_iterm connect $net
    # the new wire, which the parasitics do not hold yet, is charged at CLOCK_BALANCE_WIRE_DELAY a micron
    set wire [expr {[ord::dbu_to_microns $distance] * $::env(CLOCK_BALANCE_WIRE_DELAY)}]
    set trial_miss [balance_miss [lmap arrival [balance_group_arrivals $pins $clock] {expr {$arrival + $wire}}] \
      $low $high]
    set shift [balance_shift $loads_before [balance_group_arrivals $loads $clock]]
    $input_iterm disconnect
    $input_iterm connect $input_net
    if {$shift <= $::env(CLOCK_BALANCE_LOAD_SHIFT) && $trial_miss < $best_miss - 0.001} {
      set best $net
      set best_miss $trial_miss
    }
  }
  if {$best ne ""} {
    $input_net setDoNotTouch 0
    $input_iterm disconnect
    $input_iterm connect $best
    set source [[[$best getFirstOutput] getInst] getName]
    set arrivals [balance_group_arrivals $pins $clock]
    if {[tcl::mathfunc::min {*}$arrivals] < $low} {
      lassign [balance_add_delay $inst $input_iterm] buffer delayed_net
      set delayed_miss [balance_miss [balance_group_arrivals $pins $clock] $low $high]
      if {$delayed_miss < $best_miss - 0.001 && [balance_slew $pins] <= $slew_limit} {
        lappend actions "clock from $source through delay cell [$buffer getName]"
        lappend nets $delayed_net
      } else {
        balance_remove_delay $buffer $delayed_net $input_iterm
        lappend actions "clock from $source"
      }
    } else {
      lappend actions "clock from $source"
    }
    lappend nets $best
    # a tree buffer left with no load goes
    if {$old_driver ne "NULL" && [llength [$input_net getITerms]] == 1 && \
      [regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[[$old_driver getInst] getMaster] getName]]} {
      set old_inst [$old_driver getInst]
      set old_name [$old_inst getName]
      set old_input [[$old_inst findITerm A] getNet]
      $old_driver disconnect
      [$old_inst findITerm A] disconnect
      odb::dbInst_destroy $old_inst
      odb::dbNet_destroy $input_net
      lappend nets $old_input
      lappend actions "$old_name removed"
    } else {
      lappend nets $input_net
    }
  }
  return [list $actions $nets]
}

# the edge that the clock's rising edge starts at a pin (r or f) and its latest arrival at the slow corner
proc balance_edge {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set number {(-?[0-9]+\.[0-9]+)}
  if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
    return [list r $late]
  }
  if {[regexp "\\($clock \\^\\) r ---:--- f $number:$number" $text -> early late]} {
    return [list f $late]
  }
  return [list "" ""]
}

# input pins on a net
proc balance_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# the most that any arrival of a list grew by
proc balance_shift {before after} {
  set shift 0.0
  foreach old $before new $after {
    if {$old ne "" && $new ne ""} {
      set shift [expr {max($shift, $new - $old)}]
    }
  }
  return $shift
}

# the nets of the tree with the edge that the clock's rising edge starts at their driver, its arrival, and the places
# of their pins, gathered once a round
proc balance_tree_nets {clock} {
  set ::balance_tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [balance_edge [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock] edge arrival
    if {$edge eq ""} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend places $x $y
    }
    lappend ::balance_tree_nets [list $net $edge $arrival $places [balance_gating $net]]
  }
}

# The clock gates, and any other cell that is neither a buffer nor an inverter, between a net of the tree and the
# clock's port. A cell may take its clock only from a net behind the very same ones, or it would be clocked through
# other gates than its own.
proc balance_gating {net} {
  set cells {}
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $cells
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return $cells
    }
    set net $next
  }
  error "clock balance: no end to the clock path above [$net getName]"
}

# Nets of the tree with a pin within CLOCK_BALANCE_REACH of a cell, behind the same clock gates as the cell's clock
# input, on which the same edge comes earlier than there, nearest first
proc balance_candidates {inst input_net clock edge input_arrival} {
  set reach [ord::microns_to_dbu $::env(CLOCK_BALANCE_REACH)]
  lassign [$inst getLocation] x y
  set found {}
  set gating [balance_gating $input_net]
  foreach entry $::balance_tree_nets {
    lassign $entry net net_edge arrival places net_gating
    if {$net_edge ne $edge || $arrival >= $input_arrival - 0.01 || $net eq $input_net || $net_gating ne $gating} {
      continue
    }
    set nearest ""
    foreach {px py} $places {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest <= $reach} {
      lappend found [list $net $nearest]
    }
  }
  lrange [lsort -integer -index 1 $found] 0 [expr {$::env(CLOCK_BALANCE_CANDIDATES) - 1}]
}

# the cell that drives a cell's clock input
proc balance_parent {driver} {
  set input [balance_clock_input $driver]
  if {$input eq ""} {
    return ""
  }
  set pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$pin eq ""} {
    return ""
  }
  get_full_name [get_cells -of_objects $pin]
}

# one round: returns the instances changed and the nets to route again
proc clock_balance_round {clock width slew_limit} {
  set sinks [balance_sinks $clock]
  balance_tree_nets $clock
  lassign [balance_window $sinks $width] low high inside count
  set values [lmap sink $sinks {lindex $sink 1}]
  puts [format "clock balance: %s, %d sinks at %.3f to %.3f ns (skew %.3f ns), %d of them within %.3f to %.3f ns" \
    $clock $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $inside $low $high]
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin arrival driver
    dict lappend groups $driver $pin
  }
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  set moved 0
  set left 0
  # first the cells up to CLOCK_BALANCE_LEVELS further up whose sinks all lie outside the window on one side, the
  # largest branch first, then the leaf cells, the furthest outside first
  set parents [dict create]
  dict for {driver pins} $groups {
    set parent [balance_parent $driver]
    if {$parent ne ""} {
      dict lappend parents $parent $driver
    }
  }
  set ancestors [dict create]
  dict for {driver pins} $groups {
    set cell $driver
    for {set level 0} {$level < $::env(CLOCK_BALANCE_LEVELS)} {incr level} {
      set cell [balance_parent $cell]
      if {$cell eq "" || [dict exists $groups $cell]} {
        break
      }
      dict lappend ancestors $cell $driver
    }
  }
  set scopes {}
  set candidates {}
  dict for {ancestor drivers} $ancestors {
    set pins [concat {*}[lmap driver [lsort -unique $drivers] {dict get $groups $driver}]]
    if {[llength $drivers] < 2 || [llength $pins] > $::env(CLOCK_BALANCE_SCOPE)} {
      continue
    }
    set arrivals [balance_group_arrivals $pins $clock]
    if {[tcl::mathfunc::min {*}$arrivals] > $high || [tcl::mathfunc::max {*}$arrivals] < $low} {
      lappend candidates [list $ancestor $pins [llength $pins]]
    }
  }
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lappend scopes [lrange $candidate 0 1]
  }
  set leaves {}
  dict for {driver pins} $groups {
    set miss [balance_miss [balance_group_arrivals $pins $clock] $low $high]
    if {$miss > 0} {
      lappend leaves [list $driver $pins $miss]
    }
  }
  foreach leaf [lsort -real -decreasing -index 2 $leaves] {
    lappend scopes [lrange $leaf 0 1]
  }
  foreach scope $scopes {
    lassign $scope driver pins
    if {[[ord::get_db_block] findInst $driver] eq "NULL"} {
      continue
    }
    if {$moved >= $::env(CLOCK_BALANCE_CHANGES)} {
      break
    }
    set arrivals [balance_group_arrivals $pins $clock]
    if {[balance_miss $arrivals $low $high] <= 0} {
      continue
    }
    set from [format "%.3f to %.3f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set ::balance_tried 0
    lassign [balance_cell $driver $pins $clock $low $high $slew_limit] actions new_nets
    set arrivals [balance_group_arrivals $pins $clock]
    set to [format "%.3f to %.3f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {[llength $actions] == 0} {
      # the cell that drives the leaf cell's clock takes another size, judged on the sinks of all its leaves
      set parent [balance_parent $driver]
      if {$parent ne "" && ![dict exists $groups $parent] && [dict exists $parents $parent]} {
        set scope {}
        foreach sibling [dict get $parents $parent] {
          lappend scope {*}[dict get $groups $sibling]
        }
        set safe $::balance_safe
        set ::balance_safe 1
        lassign [balance_cell $parent $scope $clock $low $high $slew_limit] actions new_nets
        set ::balance_safe $safe
        if {[llength $actions] > 0} {
          set arrivals [balance_group_arrivals $pins $clock]
          set to [format "%.3f to %.3f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
          incr moved
          lappend nets {*}$new_nets
          puts "clock balance: $driver, [llength $pins] sinks at $from ns, its driver $parent [join $actions {, }]: $to ns"
          continue
        }
      }
      incr left
      puts "clock balance: $driver, [llength $pins] sinks at $from ns, left as it is ($::balance_tried nets tried)"
      continue
    }
    incr moved
    lappend nets {*}$new_nets
    puts "clock balance: $driver, [llength $pins] sinks at $from ns, [join $actions {, }]: $to ns"
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "clock balance: $moved cells changed, $left groups left outside the window"
  list $changed $nets
}

set ::clock_balance_cells 0
set ::balance_safe 0

# The flow's own extraction read the latest branches of the tree up to 0.11 ns earlier than OpenROAD's with the same
# rules, which sign-off uses: a tree balanced to 0.227 ns on the one read 0.299 ns on the other (run record r23). So
# the balance is judged on OpenROAD's: the layout goes out as DEF and each corner comes back as SPEF.
proc balance_extract {stage} {
  set def $::env(FLOW_DIR)/${stage}.def
  write_def $def
  foreach corner {slow fast} {
    set script $::env(FLOW_DIR)/${stage}_$corner.tcl
    set out [open $script w]
    puts $out "read_lef $::env(TECH_LEF)"
    puts $out "read_lef $::env(SC_LEF)"
    foreach lef $::env(MACRO_LEFS) {
      puts $out "read_lef $lef"
    }
    puts $out "read_def $def"
    puts $out "extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])"
    puts $out "write_spef $::env(FLOW_DIR)/${stage}_$corner.spef"
    close $out
    exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads $::env(THREADS) $script \
      > $::env(FLOW_DIR)/${stage}_$corner.log 2>@1
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/${stage}_$corner.spef
  }
  read_constraints_on_wires
}

# earliest and latest sink, their count, and how far the sinks lie outside the window that holds the most of them, in
# sum
proc balance_skew {clock} {
  set sinks [balance_sinks $clock]
  set values [lmap sink $sinks {lindex $sink 1}]
  lassign [balance_window $sinks $::env(CLOCK_BALANCE_WINDOW)] low high
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
    [balance_miss $values $low $high]
}

# Rounds of changes, each routed and extracted again and kept only if the skew fell; a round that does not lower it is
# taken back with its wiring, and ends the balance.
proc clock_balance {clock reports} {
  set block [ord::get_db_block]
  balance_extract 5_2_balance
  lassign [balance_skew $clock] least most count outside
  set skew [expr {$most - $least}]
  set first $skew
  set rounds 0
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    begin_trial
    foreach inst [$block getInsts] {
      if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    set start [dict create]
    foreach inst [$block getInsts] {
      dict set start [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    global_route -start_incremental
    lassign [clock_balance_round $clock $::env(CLOCK_BALANCE_WINDOW) $::env(CLOCK_BALANCE_SLEW)] changed nets
    foreach inst $changed {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $start $name]} {
        $inst setPlacementStatus [dict get $start $name]
      }
    }
    set touched [dict create]
    foreach net $nets {
      if {![catch {$net getName} name]} {
        dict set touched $name $net
      }
    }
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
    if {[dict size $touched] == 0} {
      end_trial -undo
      puts "clock balance: round $round changed nothing"
      break
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $reports/5_2_balance_congestion.rpt
    detailed_route -output_drc $reports/5_2_balance_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    balance_extract 5_2_balance
    lassign [balance_skew $clock] new_least new_most new_count new_outside
    set new_skew [expr {$new_most - $new_least}]
    if {$new_skew > $skew + 0.001 || ($new_skew >= $skew - 0.002 && $new_outside >= $outside - 0.01)} {
      end_trial -undo
      puts [format "clock balance: round %d, %d cells changed and %d nets routed again, gave %.3f ns of skew against %.3f\
        ns (%.2f ns outside the window against %.2f) and is taken back" $round [llength $changed] [dict size $touched] \
        $new_skew $skew $new_outside $outside]
      if {$::balance_safe} {
        break
      }
      # once more with sizes and delay cells alone, whose effect the extracted parasitics judge fully
      set ::balance_safe 1
      continue
    }
    set ::balance_safe 0
    end_trial -keep
    incr rounds
    puts [format "clock balance: round %d, %d cells changed and %d nets routed again, skew %.3f ns (%.3f ns before), %.2f\
      ns outside the window (%.2f before)" $round [llength $changed] [dict size $touched] $new_skew $skew $new_outside \
      $outside]
    set skew $new_skew
    set outside $new_outside
  }
  puts [format "clock balance: %s skew %.3f ns after %d rounds kept, %.3f ns before" $clock $skew $rounds $first]
}
