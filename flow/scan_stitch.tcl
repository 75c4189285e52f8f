set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set window [ord::microns_to_dbu $::env(SCAN_WINDOW)]

# trace a register clock back to its port, through gates, buffers and the mux's function input
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__mux2} $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[regexp {__(clk)?inv} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?buf} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found behind net [$net getName]"
}

# registers with their clock domain and place
set flops {}
set domain_x [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    error "scan: [$inst getName] is clocked on the falling edge, which the chains do not handle"
  }
  lassign [clock_source [$clock getNet]] domain inverted
  if {$inverted} {
    error "scan: [$inst getName] has an inverted clock, which the chains do not handle"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
  dict lappend domain_x $domain $x
}
set rank [dict create]
foreach domain [dict keys $domain_x] {
  set xs [dict get $domain_x $domain]
  lappend means [list $domain [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
set order 0
foreach entry [lsort -real -index 1 $means] {
  dict set rank [lindex $entry 0] $order
  incr order
}
puts "scan: [llength $flops] registers in clock domains [lmap entry [lsort -real -index 1 $means] {lindex $entry 0}]"

# chains by height, the lowest band to the lowest pair of pins
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set pin_y [expr {[[$input getBBox] yMin] + [[$output getBBox] yMin]}]
  lappend ports [list $chain $pin_y]
}
set ports [lsort -integer -index 1 $ports]
set flops [lsort -integer -index 3 $flops]
set total [llength $flops]

# scan enable, buffered by the repair that follows
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
foreach flop $flops {
  [[lindex $flop 0] findITerm SCE] connect $scan_enable
}

set lockups 0
set length 0
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $ports $band 0]
  set members [lrange $flops [expr {$band * $total / $chain_count}] [expr {($band + 1) * $total / $chain_count - 1}]]

  # west to east in windows, up and down in turn, each domain in one run
  set keyed {}
  foreach flop $members {
    lassign $flop inst domain x y
    set column [expr {$x / $window}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [dict get $rank $domain] $column $height $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous_net
  }
  set previous ""
  foreach entry $keyed {
    lassign [lindex $entry 3] inst domain x y
    if {$previous ne ""} {
      lassign $previous previous_inst previous_domain previous_x previous_y
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        $latch setLocation $previous_x $previous_y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_$lockups.q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName].scan_q"]
      [$inst findITerm Q] connect $previous_net
    }
    set previous [lindex $entry 3]
  }

  # the last register drives scan_out in place of the tie-off
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous_net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tie
    }
  }
  puts "scan: chain $chain has [llength $members] registers"
}
puts "scan: $lockups lockup latches, [format %.0f [expr {$length / double([ord::microns_to_dbu 1.0])}]] um between chained registers"
