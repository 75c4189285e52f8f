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

# The fanout trees' nets are kept from repairs. New registers still join their leaves, so the nets are released
# for the edits and kept again before the revision is written.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend tree_nets [$net getName]
    $net setDoNotTouch 0
  }
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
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

# start state: every start instance keeps its place and status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# netlist edits
set touched [dict create]
set added {}
set rewired_pins [dict create]
set removed 0
set hints [dict create]
set stream [open $::env(ECO_OPS)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    inst {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      # the start layout holds the brackets of a register's name escaped, as read from the netlist, and the
      # parasitics name a new register the same way only if it is made so too
      set name [string map {\\[ [ \\] ]} $name]
      set name [string map {[ \\[ ] \\]} $name]
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [eco_iterm $name $pin]
      $iterm connect [eco_net $net_name]
      dict set touched $net_name 1
      dict set ::rewired_pins "[[$iterm getInst] getName]/$pin" 1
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
    remove {
      set inst [eco_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    place {
      lassign $fields - name x y
      dict set hints $name [list $x $y]
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
close $stream
puts "eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# nets left with no pin go
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# placement: each new cell takes the nearest free run of its row wide enough for it, and the decap and fill cells
# under it go. Start cells never move.
# The patched synthesis sized its gates for wires of its own estimate. Placed in the gaps of a full layout, a new
# gate drives longer wires than that, so each takes at least the drive strength ECO_MIN_DRIVE of its function.
set upsized 0
foreach name $added {
  set inst [eco_inst $name]
  set master_name [[$inst getMaster] getName]
  if {[regexp {__s?df|__dl|__conb} $master_name] || ![regexp {^(.*_)(\d+)$} $master_name - stem drive]} {
    continue
  }
  if {$drive >= $::env(ECO_MIN_DRIVE)} {
    continue
  }
  set stronger [$db findMaster "$stem$::env(ECO_MIN_DRIVE)"]
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
    incr upsized
  }
}
puts "eco: $upsized new gates taken to drive strength $::env(ECO_MIN_DRIVE)"

set fill_masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
# rows are cut by the macros, so one y can hold several row segments
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [[$row getSite] getWidth] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set reach [ord::microns_to_dbu $::env(ECO_MAX_DISPLACEMENT)]

# free runs of each row: the gaps between cells other than decap and fill, with the decap and fill cells in them
set tie_pad [[[lindex [$block getRows] 0] getSite] getWidth]

proc free_runs {moving} {
  set busy [dict create]
  set fills [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $moving [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set filler [expr {[[$inst getMaster] getName] in $::fill_masters && ![string match TIE_FLANK_* [$inst getName]]}]
    foreach row_y $::row_ys {
      if {$row_y < [$box yMin] - 1} {
        continue
      }
      if {$row_y >= [$box yMax]} {
        break
      }
      if {$filler} {
        dict lappend fills $row_y [list [$box xMin] [$box xMax] $inst]
      } elseif {[[$inst getMaster] getName] eq $::env(TIE_CELL)} {
        # a tie cell keeps a free site on each side (npc.2)
        dict lappend busy $row_y [list [expr {[$box xMin] - $::tie_pad}] [expr {[$box xMax] + $::tie_pad}]]
      } else {
        dict lappend busy $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set runs [dict create]
  foreach row_y $::row_ys {
    set gaps {}
    set cells [expr {[dict exists $busy $row_y] ? [lsort -integer -index 0 [dict get $busy $row_y]] : {}}]
    foreach segment [dict get $::rows $row_y] {
      lassign $segment - row_x site row_end
      set cursor $row_x
      foreach cell [concat $cells [list [list $row_end $row_end]]] {
        lassign $cell x0 x1
        if {$x1 <= $row_x} {
          continue
        }
        set x0 [expr {min($x0, $row_end)}]
        if {$x0 > $cursor} {
          lappend gaps [list $cursor $x0 $row_x $site [lindex $segment 0]]
        }
        set cursor [expr {max($cursor, $x1)}]
        if {$cursor >= $row_end} {
          break
        }
      }
    }
    set row_fills [expr {[dict exists $fills $row_y] ? [dict get $fills $row_y] : {}}]
    set list {}
    foreach gap $gaps {
      lassign $gap x0 x1 row_x site orient
      set members {}
      foreach cell $row_fills {
        if {[lindex $cell 0] >= $x0 && [lindex $cell 1] <= $x1} {
          lappend members $cell
        }
      }
      lappend list [list $x0 $x1 $members $row_x $site $orient]
    }
    dict set runs $row_y $list
  }
  return $runs
}

proc place_in_runs {hints} {
  set runs [free_runs $hints]
  set cleared 0
  set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $hints] {
    set master [[eco_inst $name] getMaster]
    list $name [expr {[$master getWidth] + ([$master getName] eq $::env(TIE_CELL) ? 2 * $::tie_pad : 0)}]
  }]]
  foreach entry $order {
    lassign $entry name width
    set pad [expr {[[[eco_inst $name] getMaster] getName] eq $::env(TIE_CELL) ? $::tie_pad : 0}]
    lassign [dict get $hints $name] x y
    set best ""
    foreach row_y $::row_ys {
      set dy [expr {abs($row_y - $y)}]
      if {$dy > $::reach || ($best ne "" && $dy >= [lindex $best 0])} {
        continue
      }
      set index 0
      foreach run [expr {[dict exists $runs $row_y] ? [dict get $runs $row_y] : {}}] {
        lassign $run x0 x1 - row_x site
        if {$x1 - $x0 >= $width} {
          set cx [expr {min(max($x, $x0), $x1 - $width)}]
          set cx [expr {$row_x + (($cx - $row_x) / $site) * $site}]
          if {$cx < $x0} {
            incr cx $site
          }
          if {$cx + $width <= $x1} {
            set cost [expr {abs($cx - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row_y $index $cx]
            }
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "eco: no free run within $::env(ECO_MAX_DISPLACEMENT) um of $name takes its width"
    }
    lassign $best cost row_y index cx
    set run [lindex [dict get $runs $row_y] $index]
    set left {}
    set right {}
    foreach cell [lindex $run 2] {
      lassign $cell x0 x1 inst
      if {$x1 <= $cx} {
        lappend left $cell
      } elseif {$x0 >= $cx + $width} {
        lappend right $cell
      } else {
        odb::dbInst_destroy $inst
        incr cleared
      }
    }
    set pieces {}
    lassign $run x0 x1 - row_x site orient
    if {$cx > $x0} {
      lappend pieces [list $x0 $cx $left $row_x $site $orient]
    }
    if {$cx + $width < $x1} {
      lappend pieces [list [expr {$cx + $width}] $x1 $right $row_x $site $orient]
    }
    dict set runs $row_y [lreplace [dict get $runs $row_y] $index $index {*}$pieces]
    set inst [eco_inst $name]
    $inst setOrient $orient
    $inst setLocation [expr {$cx + $pad}] $row_y
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $order] new cells placed, $cleared decap and fill cells taken out under them"
}

place_in_runs $hints

# A start net whose new loads lie away from all its start pins, or weigh on a weak driver, would pass its slew or
# capacitance limit behind a driver that the repair may not touch. The new loads of such a net move to a branch: a
# buffer placed by the start pin nearest the farthest of them drives them on a net of its own, which the repair
# below may buffer.
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set branch_reach [ord::microns_to_dbu $::env(ECO_BRANCH_DISTANCE)]
set branch_master [$db findMaster $::env(ECO_BRANCH_CELL)]
if {$branch_master eq "NULL"} {
  error "eco: no master $::env(ECO_BRANCH_CELL)"
}
set branch_hints [dict create]
set branch_cells {}
# the start pins and new loads of a start net that gained new loads, or nothing
proc new_loads_of {net} {
  if {[$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
    return {}
  }
  set start_pins {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    set is_start [dict exists $::start_status [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal] && !$is_start} {
      return {}
    }
    # for the slew bound, an input of a start cell that the ECO connected to this net is a new load too
    set rewired [dict exists $::rewired_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$is_start && !($::rewired_as_new && $rewired && [$iterm isInputSignal])} {
      lappend start_pins $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0 || [llength $start_pins] == 0} {
    return {}
  }
  return [list $start_pins $new_loads]
}
# every new load of the net moves to a branch buffer, placed by the start pin nearest the farthest of them, so that
# the start driver gains one input only
proc eco_branch {net start_pins new_loads} {
  set far {}
  foreach load $new_loads {
    lassign [pin_xy $load] x y
    set nearest ""
    foreach pin $start_pins {
      lassign [pin_xy $pin] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $px $py]
      }
    }
    lappend far [list $load [lindex $nearest 1] [lindex $nearest 2] [lindex $nearest 0]]
  }
  set far [lsort -integer -decreasing -index 3 $far]
  set index [dict size $::branch_hints]
  set name "$::env(ECO_PREFIX)_branch_$index"
  set branch_net [odb::dbNet_create $::block "$::env(ECO_PREFIX)_branch_net_$index"]
  set buffer [odb::dbInst_create $::block $::branch_master $name]
  lappend ::branch_cells $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch_net
  foreach entry $far {
    set load [lindex $entry 0]
    $load disconnect
    $load connect $branch_net
  }
  dict set ::touched [$net getName] 1
  dict set ::touched [$branch_net getName] 1
  dict set ::branch_hints $name [lrange [lindex $far 0] 1 2]
  lappend ::added $name
}
# A start net that is one branch of a buffer tree of the start layout gives its far new loads to another branch of
# the same tree with a pin within reach of every one of them, where there is one, so that no branch buffer is added.
# Only buffers (no inverters) join a tree here, and the designed fanout trees and clock nets stay out.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[dict exists $::start_status [$inst getName]] && [regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}
proc tree_branches {net} {
  set root $net
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [buffer_driver $root]
    if {$driver eq ""} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  set branches [list $root]
  set front [list $root]
  while {[llength $front] > 0} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $::start_status [$inst getName]] &&
          [regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $branches $output] < 0} {
          lappend branches $output
          lappend front $output
        }
      }
    }
  }
  return $branches
}
proc eco_sibling {net new_loads} {
  set best ""
  foreach branch [tree_branches $net] {
    if {$branch eq $net || [lsearch -exact $::tree_nets [$branch getName]] >= 0 || [$branch getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$branch getITerms] {
      if {[dict exists $::start_status [[$iterm getInst] getName]]} {
        lappend pins [pin_xy $iterm]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set farthest 0
    foreach load $new_loads {
      lassign [pin_xy $load] x y
      set nearest ""
      foreach place $pins {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
    if {$farthest <= $::branch_reach && ($best eq "" || $farthest < [lindex $best 0])} {
      set best [list $farthest $branch]
    }
  }
  if {$best eq ""} {
    return 0
  }
  set branch [lindex $best 1]
  foreach load $new_loads {
    $load disconnect
    $load connect $branch
  }
  dict set ::touched [$net getName] 1
  dict set ::touched [$branch getName] 1
  return 1
}

# first the nets whose new loads lie far from every start pin
set rewired_as_new 0
set far_branches 0
set sibling_moves 0
foreach net [$block getNets] {
  set found [new_loads_of $net]
  if {$found eq ""} {
    continue
  }
  lassign $found start_pins new_loads
  set farthest 0
  foreach load $new_loads {
    lassign [pin_xy $load] x y
    set nearest ""
    foreach pin $start_pins {
      lassign [pin_xy $pin] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  if {$farthest > $branch_reach} {
    if {[eco_sibling $net $new_loads]} {
      incr sibling_moves
    } else {
      eco_branch $net $start_pins $new_loads
      incr far_branches
    }
  }
}
puts "eco: $sibling_moves start nets give their far new loads to another branch of their buffer tree"

# then the nets whose slew, on placement estimates at the slow corner, would pass the bound with the new loads on
estimate_parasitics -placement
set rewired_as_new 1
set slew_branches 0
foreach net [$block getNets] {
  set found [new_loads_of $net]
  if {$found eq ""} {
    continue
  }
  lassign $found start_pins new_loads
  set worst 0
  foreach iterm [concat $start_pins $new_loads] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "eco: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $::env(ECO_BRANCH_SLEW)} {
    eco_branch $net $start_pins $new_loads
    incr slew_branches
  }
}
puts "eco: [dict size $branch_hints] start nets take their new loads on a branch buffer, $far_branches for distance and $slew_branches for slew"
if {[dict size $branch_hints] > 0} {
  place_in_runs $branch_hints
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
check_placement -verbose
global_connect

# repair of the new logic only: every start cell and every net that a start cell drives is held
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
    $inst setDoNotTouch 1
  }
}
# A start net that only gained a load keeps its buffering too, since the repair would otherwise buffer the whole
# net again, start loads and all.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driven_by_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $start_status [[$iterm getInst] getName]]} {
      set driven_by_new 1
    }
  }
  if {!$driven_by_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# The repairs may size the new cells up and move them on the way; each goes back to the run that it took
# afterwards, so its place is kept here.
set new_places [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    dict set new_places [$inst getName] [$inst getLocation]
  }
}
# The rows of the start layout are full of decap and fill, which the repair cannot push aside. Those along each net
# of a new cell give way, so that its buffers find room on the wire's path; the gaps are filled again at the end.
set clear_margin [ord::microns_to_dbu $::env(ECO_CLEAR_MARGIN)]
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box ""
  set new_pin 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $start_status [$inst getName]]} {
      set new_pin 1
    }
    set pin_box [$inst getBBox]
    if {$box eq ""} {
      set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin_box xMin])}] [expr {min($y0, [$pin_box yMin])}] \
        [expr {max($x1, [$pin_box xMax])}] [expr {max($y1, [$pin_box yMax])}]]
    }
  }
  if {$new_pin && $box ne "" && [llength [$net getITerms]] <= $::env(ECO_CLEAR_FANOUT)} {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $clear_margin}] [expr {$y0 - $clear_margin}] [expr {$x1 + $clear_margin}] \
      [expr {$y1 + $clear_margin}]]
  }
}
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters || [string match TIE_FLANK_* [$inst getName]]} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco: $cleared decap and fill cells cleared along [llength $boxes] nets of the new cells"

estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
# The new cells keep their size through the timing repair, which took a branch buffer to clkbuf_1 and a new nand3
# back to drive 1 to lighten their critical input nets; they then drove their 320 and 150 um nets at 1.9 and
# 1.03 ns.
set sized_cells {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend sized_cells $inst
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_SETUP_OPTIONS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $sized_cells {
  $inst setDoNotTouch 0
}
# the hold repair's buffers and the held sizes are checked against the slew margin once more
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set repair_hints [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && [[$inst getMaster] getName] ni $fill_masters} {
    dict set repair_hints $name [expr {[dict exists $new_places $name] ? [dict get $new_places $name] : [$inst getLocation]}]
  }
}
dict for {name place} $new_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
place_in_runs $repair_hints
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# the repair's own cells take the revision's prefix, so that every added cell can be told by its name
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {$name ni $added && [[$inst getMaster] getName] ni $fill_masters} {
    set name "$::env(ECO_PREFIX)_repair_[incr repaired]"
    $inst rename $name
    lappend added $name
  }
}
global_connect

# routing: the new and touched nets only
set added [lmap name $added {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
foreach inst $added {
  foreach iterm [[eco_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# antennas: only real violations are repaired, so that the start nets keep their wires
if {[check_antennas -report_file $reports/eco_antenna_routed.rpt] > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 0
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $reports/eco_antenna.rpt

# antenna diodes take the revision's prefix too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && $name ni $added && [[$inst getMaster] getName] ni $fill_masters} {
    set name "$::env(ECO_PREFIX)_repair_[incr repaired]"
    $inst rename $name
    lappend added $name
  }
}

# fill the gaps again, with plain fill on the free sites beside each tie cell as in the base's routing stage
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set flank_master [$db findMaster $::env(TIE_FLANK_CELL)]
set flank_width [$flank_master getWidth]
set flanks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TIE_CELL)} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - $flank_width}] [$box xMax]] {
    set free 1
    foreach span [dict get $occupied [$box yMin]] {
      if {[lindex $span 0] < $x + $flank_width && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      set flank [odb::dbInst_create $block $flank_master "$::env(ECO_PREFIX)_TIE_FLANK_$flanks"]
      $flank setOrient [$inst getOrient]
      $flank setLocation $x [$box yMin]
      $flank setPlacementStatus PLACED
      dict lappend occupied [$box yMin] [list $x [expr {$x + $flank_width}]]
      incr flanks
    }
  }
}
puts "eco: $flanks plain fill cells beside tie cells"
set_placement_padding -masters $::env(TIE_CELL) -left 0 -right 0
filler_placement -prefix $::env(ECO_PREFIX)_FILLER_ $fill_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_drc_filled.rpt

set list [open $::env(FLOW_DIR)/cells.txt w]
foreach name [lsort $added] {
  set inst [eco_inst $name]
  puts $list "$name [[$inst getMaster] getName]"
}
close $list
puts "eco: [llength $added] cells added in all, listed in $::env(FLOW_DIR)/cells.txt"

foreach name $tree_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
write_db $::env(FLOW_DIR)/6_final.odb

# timing on extracted wires
source flow/clock_latency.tcl
extract_corners eco
report_clock_latencies {core_clk ctl_clk}
stage_reports eco

# the start layout met every slew, capacitance and fanout limit, and so must the revision
set electrical [open $reports/eco_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
if {$violations > 0} {
  # where each such net runs: its driver and loads with their places (um)
  set electrical [open $reports/eco_electrical.rpt]
  set listed {}
  foreach line [split [read $electrical] "\n"] {
    if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line - inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net getName] in $listed} {
      continue
    }
    lappend listed [$net getName]
    set pins {}
    foreach pin [$net getITerms] {
      lassign [[$pin getInst] getLocation] x y
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]\
        ([[[$pin getInst] getMaster] getName]) [format %.1f,%.1f [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]"
    }
    puts "eco: over a limit on [$net getName]: [join $pins {, }]"
  }
  close $electrical
  foreach file {6_final.def 6_final.v 6_final.odb} {
    file delete $::env(FLOW_DIR)/$file
  }
  error "eco: $violations pins over their slew, capacitance or fanout limits, listed in $reports/eco_electrical.rpt"
}
puts "eco: no pin over its slew, capacitance or fanout limit"
