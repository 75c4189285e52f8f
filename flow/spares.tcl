# spare cell groups, placed and fixed before global placement
set block [ord::get_db_block]
set db [ord::get_db]
set micron [ord::microns_to_dbu 1.0]
set grid $::env(SPARE_GRID)
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
  [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]

proc box_microns {box} {
  return [list [expr {[$box xMin] / double($::micron)}] [expr {[$box yMin] / double($::micron)}] \
    [expr {[$box xMax] / double($::micron)}] [expr {[$box yMax] / double($::micron)}]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# macros with their halos, and the channel mouths
set macros {}
set macro_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set halo $::env(MACRO_HALO)
  lappend macros [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lappend macro_columns [list $x0 $x1]
}
set mouths {}
foreach blockage [$block getBlockages] {
  lappend mouths [box_microns [$blockage getBBox]]
}
if {[llength $macros] == 0} {
  error "spares: no macros found"
}

# The control area is the centre channel west of the second column of macros from the west edge, where the cfg_
# ports and the control domain lie; its groups carry a control-clock flip-flop as well.
set column_edges {}
foreach column [lsort -real -index 0 $macro_columns] {
  lassign $column x0 x1
  if {[llength $column_edges] == 0 || $x0 > [lindex $column_edges end]} {
    lappend column_edges $x1
  } elseif {$x1 > [lindex $column_edges end]} {
    lset column_edges end $x1
  }
}
set control_east [lindex $column_edges 1]
set channel_south 0
set channel_north 1e9
foreach box $macros {
  lassign $box x0 y0 x1 y1
  set middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]
  if {$y1 < $middle && $y1 > $channel_south} {
    set channel_south $y1
  }
  if {$y0 > $middle && $y0 < $channel_north} {
    set channel_north $y0
  }
}

# logic area: grid points of the core outside the macros' halos
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(($core_x1 - $core_x0) / $grid)}]
set rows [expr {int(($core_y1 - $core_y0) / $grid)}]
set points [dict create]
for {set i 0} {$i <= $columns} {incr i} {
  for {set j 0} {$j <= $rows} {incr j} {
    set x [expr {$core_x0 + $i * $grid}]
    set y [expr {$core_y0 + $j * $grid}]
    if {![inside $x $y $macros]} {
      dict set points "$i,$j" [list $x $y]
    }
  }
}

# a centre takes a group if the group's box stays clear of macros, mouths and the core's edge
set half_width [expr {$::env(SPARE_GROUP_WIDTH) / 2.0}]
set half_height [expr {$::env(SPARE_GROUP_ROWS) * 2.72 / 2.0}]
set keep_out [concat $macros $mouths]
set centres {}
dict for {key point} $points {
  lassign $point x y
  set clear 1
  foreach corner [list [list -1 -1] [list -1 1] [list 1 -1] [list 1 1] [list 0 -1] [list 0 1]] {
    lassign $corner sx sy
    set px [expr {$x + $sx * $half_width}]
    set py [expr {$y + $sy * $half_height}]
    if {[inside $px $py $keep_out] || $px < $core_x0 + 1 || $px > $core_x1 - 1 || $py < $core_y0 + 1 || $py > $core_y1 - 1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend centres $key
  }
}

# Greedy cover. A centre covers the grid points within the cover radius, which is the reach less the group's own
# extent and half a grid cell's diagonal, so that every place in the logic area lies within the reach (straight
# line) of every cell of a group.
set extent [expr {hypot($half_width, $half_height + 2.72)}]
set radius [expr {$::env(SPARE_REACH) - $extent - $grid * sqrt(0.5) - 2.0}]
set steps [expr {$radius / $grid}]
set covers [dict create]
set covered_by [dict create]
foreach key $centres {
  lassign [split $key ,] i j
  set members {}
  set reach_steps [expr {int(floor($steps))}]
  for {set di -$reach_steps} {$di <= $reach_steps} {incr di} {
    set span [expr {int(floor(sqrt($steps * $steps - $di * $di)))}]
    for {set dj -$span} {$dj <= $span} {incr dj} {
      set point "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[dict exists $points $point]} {
        lappend members $point
        dict lappend covered_by $point $key
      }
    }
  }
  dict set covers $key $members
}
set open [dict create]
dict for {point -} $points {
  if {![dict exists $covered_by $point]} {
    error "spares: grid point $point of the logic area is out of reach of every place for a group"
  }
  dict set open $point 1
}
set gain [dict create]
foreach key $centres {
  dict set gain $key [llength [dict get $covers $key]]
}
set chosen {}
while {[dict size $open] > 0} {
  set best ""
  set best_gain 0
  foreach key $centres {
    if {[dict get $gain $key] > $best_gain} {
      set best $key
      set best_gain [dict get $gain $key]
    }
  }
  lappend chosen $best
  foreach point [dict get $covers $best] {
    if {[dict exists $open $point]} {
      dict unset open $point
      foreach other [dict get $covered_by $point] {
        dict incr gain $other -1
      }
    }
  }
}
puts "spares: [llength $chosen] groups cover [dict size $points] grid points of the logic area at a radius of [format %.1f $radius] um"

# clock, reset and scan enable of each domain, from the registers that its clock port drives through the clock mux
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__mux2} [[[$iterm getInst] getMaster] getName]]} {
      set source [[$iterm getInst] findITerm A0]
      return [clock_port [$source getNet]]
    }
  }
  return ""
}
set clock_count [dict create]
set reset_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set reset [$inst findITerm RESET_B]
  if {$clock eq "NULL" || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set port [clock_port $clock]
  if {$port eq ""} {
    continue
  }
  dict incr clock_count "$port [$clock getName]"
  dict incr reset_count "$port [[$reset getNet] getName]"
}
proc busiest {counts port} {
  set best ""
  set most 0
  dict for {key count} $counts {
    lassign $key key_port name
    if {$key_port eq $port && $count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: no register with a reset is clocked from $port"
  }
  return [$::block findNet $best]
}
set domains [dict create core_clk [list [busiest $clock_count core_clk] [busiest $reset_count core_clk]] \
  ctl_clk [list [busiest $clock_count ctl_clk] [busiest $reset_count ctl_clk]]]
dict for {port nets} $domains {
  puts "spares: $port flip-flops take clock net [[lindex $nets 0] getName] and reset net [[lindex $nets 1] getName]"
}

# occupied sites of each row: taps, macros and the groups already placed
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_list {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend row_list [list $row_y $row]
}
set row_list [lsort -integer -index 0 $row_list]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc free_span {y x width} {
  global taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}

proc row_at {y x} {
  foreach entry $::row_list {
    set row [lindex $entry 1]
    if {[lindex $entry 0] == $y && $x >= [[$row getBBox] xMin] && $x < [[$row getBBox] xMax]} {
      return $row
    }
  }
  return "NULL"
}

proc place_group {cells cx cy} {
  for {set extra 0} {$extra <= 2} {incr extra} {
    set places [try_group $cells $cx $cy [expr {$::env(SPARE_GROUP_ROWS) + $extra}]]
    if {[llength $places] == [llength $cells]} {
      return $places
    }
  }
  error "spares: no room for the group at ([format %.1f $cx], [format %.1f $cy])"
}

proc try_group {cells cx cy row_count} {
  global row_list site_width row_height micron
  # rows nearest the centre first, then cells packed from the west end of the group's span in each row
  set centre_y [expr {int($cy * $micron)}]
  set heights [lsort -unique -integer [lmap entry $row_list {lindex $entry 0}]]
  set ordered [lsort -integer -index 1 [lmap y $heights {list $y [expr {abs($y + $row_height / 2 - $centre_y)}]}]]
  set rows_used [lsort -integer [lmap entry [lrange $ordered 0 [expr {$row_count - 1}]] {lindex $entry 0}]]
  set span [expr {int($::env(SPARE_GROUP_WIDTH) * $micron)}]
  set west [expr {int($cx * $micron) - $span / 2}]
  set places {}
  set claimed {}
  set queue $cells
  foreach y $rows_used {
    set row [row_at $y $west]
    if {$row eq "NULL"} {
      continue
    }
    lassign [$row getOrigin] row_x -
    set x [expr {$row_x + (($west - $row_x) / $site_width) * $site_width}]
    set row_end [expr {$x + $span}]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] name master
      # a tie cell keeps a free site on each side, as the kit's npc.2 rule needs beside some cells
      set pad [expr {[regexp {conb} [$master getName]] ? $site_width : 0}]
      set width [expr {[$master getWidth] + 2 * $pad}]
      if {$x + $width > $row_end + 12 * $site_width} {
        break
      }
      set x0 [expr {$x / double($micron)}]
      set x1 [expr {($x + $width) / double($micron)}]
      set y0 [expr {$y / double($micron) + 0.1}]
      set y1 [expr {($y + $row_height) / double($micron) - 0.1}]
      set clear [expr {![inside $x0 $y0 $::keep_out] && ![inside $x1 $y0 $::keep_out] && ![inside $x0 $y1 $::keep_out] && ![inside $x1 $y1 $::keep_out]}]
      if {$clear && [free_span $y $x $width] && $x >= [[$row getBBox] xMin] && $x + $width <= [[$row getBBox] xMax]} {
        lappend places [list $name $master [expr {$x + $pad}] $y [$row getOrient]]
        lappend claimed $y [list $x [expr {$x + $width}]]
        set queue [lrange $queue 1 end]
        set x [expr {$x + $width}]
      } else {
        incr x $site_width
      }
    }
  }
  if {[llength $queue] > 0} {
    return {}
  }
  foreach {y span} $claimed {
    dict lappend ::taken $y $span
  }
  return $places
}

# groups, numbered west to east
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set flop_master [$db findMaster $::env(SPARE_FLOP_CELL)]
set logic_masters {}
foreach name $::env(SPARE_LOGIC_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL" || $tie_master eq "NULL" || $flop_master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend logic_masters $master
}
set sites {}
foreach key $chosen {
  lappend sites [dict get $points $key]
}
set sites [lsort -real -index 1 $sites]
set sites [lsort -real -index 0 $sites]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set flop_total 0
set cell_total 0
foreach site $sites {
  lassign $site cx cy
  set prefix [format "spare_g%02d" $group]
  set cells [list [list ${prefix}_flop $flop_master]]
  set control [expr {$cx < $control_east && $cy > $channel_south && $cy < $channel_north}]
  if {$control} {
    lappend cells [list ${prefix}_flop_ctl $flop_master]
  }
  set count 0
  foreach master $logic_masters {
    regsub {^sky130_fd_sc_hd__} [$master getName] {} short
    lappend cells [list ${prefix}_$short $master]
    if {[llength $cells] == 5} {
      lappend cells [list ${prefix}_tie $tie_master]
    }
  }
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach place [place_group $cells $cx $cy] {
    lassign $place name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr cell_total
    if {$master eq $tie_master} {
      [$inst findITerm LO] connect $tie_net
      $inst setDoNotTouch 1
      continue
    }
    if {$master eq $flop_master} {
      set port [expr {[string match *_ctl $name] ? "ctl_clk" : "core_clk"}]
      lassign [dict get $domains $port] clock_net reset_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SCE] connect $scan_enable
      incr flop_total
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts "spares: $group groups, $cell_total cells, $flop_total flip-flops, control area west of [format %.1f $control_east] um"
