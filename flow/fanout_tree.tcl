proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {dlclkp} $master]} {
    return ""
  }
  if {[regexp {__(clk)?buf_\d+$} $master]} {
    return buffer
  }
  # bufinv is an inverter despite its name; the placement's repair builds inverter pairs of it
  if {[regexp {__((clk)?inv(lp)?|bufinv)_\d+$} $master]} {
    return inverter
  }
  return ""
}

# the output pin of an instance, or the driver pin of a net
proc output_iterm {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the loads behind the buffers and inverters of a net, with the cells passed and whether any load sees the
# inverted signal
proc fanout_loads {net} {
  set loads {}
  set cells {}
  set parities {}
  set inverted 0
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net parity
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [buffer_kind $inst]
      if {$kind eq ""} {
        lappend loads $iterm
        lappend parities $parity
        set inverted [expr {$inverted || $parity}]
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]]
        }
      }
    }
  }
  list $loads $cells $inverted $parities
}

# split pins into groups of at most size pins and span microns, halving along the longer side each time
proc cluster_pins {pins size {span inf}} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && max($span_x, $span_y) <= $span)} {
    return [list $pins]
  }
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_pins [lrange $sorted 0 $half-1] $size $span] [cluster_pins [lrange $sorted $half end] $size $span]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Every load is moved onto the net and the old buffers go. Buffers are then put at the middle of each group of
# loads, level by level, until one is left. A port's own buffer takes the size of the tree's buffers and drives
# that one, and another driver gets a buffer of that size beside it.
proc true_register_pins {net} {
  lassign [fanout_loads $net] loads - - parities
  set count 0
  foreach iterm $loads parity $parities {
    if {!$parity && [[$iterm getMTerm] getName] in $::env(FANOUT_TREE_PINS)} {
      incr count
    }
  }
  return $count
}

proc build_fanout_tree {net prefix} {
  # a port's own buffer stays, and the tree starts behind it
  while {[llength [$net getBTerms]] > 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [buffer_kind [[lindex $loads 0] getInst]] ne "buffer"} {
      break
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }

  # A root whose only load is an inverter starts the tree behind it where more register pins see the signal true
  # there, as the core reset does where synthesis drives every reset pin through one inverter.
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || [buffer_kind [[lindex $loads 0] getInst]] ne "inverter"} {
      break
    }
    set next [[output_iterm [[lindex $loads 0] getInst]] getNet]
    if {[true_register_pins $next] <= [true_register_pins $net]} {
      break
    }
    set net $next
  }
  lassign [fanout_loads $net] loads cells inverted parities
  # Logic inputs near the root take a buffer of their own beside it, since the control domain's read of the core
  # reset missed setup at the end of the tree. Far ones join the leaves: on that buffer the repair strung nine
  # buffers across the die to one of them. Inverted inputs get inverters the same way.
  set root_driver [output_iterm $net]
  lassign [pin_place [expr {$root_driver ne "" ? $root_driver : [lindex $loads 0]}]] - root_x root_y
  set tree_loads {}
  set logic_loads {}
  set inverted_loads {}
  set far_inverted {}
  set far_logic 0
  set register_pins 0
  set late_loads {}
  foreach iterm $loads parity $parities {
    lassign [pin_place $iterm] - x y
    set near [expr {abs($x - $root_x) + abs($y - $root_y) <= $::env(FANOUT_TREE_DIRECT_SPAN)}]
    if {!$parity && [[$iterm getMTerm] getName] in $::env(FANOUT_TREE_PINS)} {
      incr register_pins
    }
    if {!$parity && [is_clock_gate [$iterm getInst]]} {
      lappend late_loads $iterm
    } elseif {$parity} {
      if {$near} {
        lappend inverted_loads $iterm
      } else {
        lappend far_inverted $iterm
      }
    } elseif {[[$iterm getMTerm] getName] in $::env(FANOUT_TREE_PINS)} {
      lappend tree_loads $iterm
    } elseif {!$near} {
      lappend tree_loads $iterm
      incr far_logic
    } else {
      lappend logic_loads $iterm
    }
  }
  set direct [expr {[llength $logic_loads] + [llength $inverted_loads]}]
  if {$register_pins < $::env(FANOUT_TREE_LOADS)} {
    puts "fanout tree: [$net getName] left to the repairs, $register_pins of its loads are register pins\
      that a tree takes"
    return
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach dead $nets {
      if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
        odb::dbNet_destroy $dead
      }
    }
  }
  if {[llength $logic_loads] > 0} {
    insert_buffer -buffer_cell $::env(FANOUT_TREE_BRANCH_CELL) \
      -load_pins [lmap iterm $logic_loads {get_pins [lindex [pin_place $iterm] 0]}] -location [list $root_x $root_y] \
      -buffer_name ${prefix}_logic -net_name ${prefix}_logic
  }
  if {[llength $inverted_loads] > 0} {
    set block [ord::get_db_block]
    set name "${prefix}_inverted_[llength $::fanout_tree_roots]"
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FANOUT_TREE_INVERTER_CELL)] $name]
    $inverter setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inverter getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $inverted_net
      }
    }
    foreach iterm $inverted_loads {
      $iterm disconnect
      $iterm connect $inverted_net
    }
  }
  set far_inverters 0
  set far_pins {}
  if {[llength $far_inverted] > 0} {
    set block [ord::get_db_block]
    set places [dict create]
    foreach iterm $far_inverted {
      set pin [pin_place $iterm]
      dict set places [lindex $pin 0] $iterm
      lappend far_pins $pin
    }
    foreach group [cluster_pins $far_pins $::env(FANOUT_TREE_LEAF_SIZE) $::env(FANOUT_TREE_LEAF_SPAN)] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set name "${prefix}_inverted_[llength $::fanout_tree_roots]_far$far_inverters"
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FANOUT_TREE_INVERTER_CELL)] $name]
      $inverter setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inverter setPlacementStatus PLACED
      set inverted_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$inverter getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
          lappend tree_loads $iterm
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $inverted_net
        }
      }
      foreach pin $group {
        set iterm [dict get $places [lindex $pin 0]]
        $iterm disconnect
        $iterm connect $inverted_net
      }
      incr far_inverters
    }
  }
  set loads $tree_loads
  set pins [lmap iterm $loads {pin_place $iterm}]
  set size $::env(FANOUT_TREE_LEAF_SIZE)
  set span $::env(FANOUT_TREE_LEAF_SPAN)
  set cell $::env(FANOUT_TREE_LEAF_CELL)
  set levels 0
  set buffers 0
  while {[llength $pins] > 1} {
    set next {}
    foreach group [cluster_pins $pins $size $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $group {lindex $pin 0}] \
        -location [list $x $y] -buffer_name $prefix -net_name [expr {$levels == 0 ? "${prefix}_leaf" : $prefix}]]
      lappend next [list "[get_full_name $buffer]/A" $x $y]
      incr buffers
    }
    set pins $next
    set size $::env(FANOUT_TREE_BRANCH_SIZE)
    set span inf
    set cell $::env(FANOUT_TREE_BRANCH_CELL)
    incr levels
  }
  set driver [output_iterm $net]
  if {$driver ne "" && [buffer_kind [$driver getInst]] eq "buffer"} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $cell]
  } elseif {$driver ne ""} {
    lassign [pin_place $driver] name x y
    insert_buffer -buffer_cell $cell -load_pins [list [lindex $pins 0 0]] -location [list $x $y] \
      -buffer_name $prefix -net_name $prefix
    incr buffers
    incr levels
  }
  set repeaters [repeat_long_branches $net $prefix]
  lappend ::fanout_tree_roots [$net getName]
  dict set ::fanout_tree_late [$net getName] $late_loads
  puts "fanout tree: [$net getName] drives [llength $loads] loads through $buffers buffers on $levels levels and\
    $repeaters repeaters, $direct logic inputs beside the root behind a buffer or inverter of their own, $far_logic\
    logic inputs in its leaves, $far_inverters inverters for [llength $far_inverted] far inverted inputs in its leaves,\
    [llength $late_loads] clock gate inputs left on the root until the clock trees stand, [llength $cells] old buffers\
    removed"
}

proc is_clock_gate {inst} {
  regexp {dlclkp} [[$inst getMaster] getName]
}

# The tree builder moves clock gates towards their registers, up to 1.1 mm (run record r18), and their test enables
# are loads of the scan enable tree. They wait on the tree's root net while the clock trees are built, and then each
# joins the leaf whose buffer lies nearest to it.
set ::fanout_tree_late [dict create]
proc attach_late_loads {} {
  set block [ord::get_db_block]
  foreach root [dict keys $::fanout_tree_late] {
    set late [dict get $::fanout_tree_late $root]
    if {![llength $late]} {
      continue
    }
    # the leaf buffers of the tree
    set leaves {}
    set stack [list [$block findNet $root]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [buffer_kind $inst] ne "buffer"} {
          continue
        }
        set output [output_iterm $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} {
          continue
        }
        if {[string match *_leaf* [[$output getNet] getName]]} {
          lappend leaves [list [$output getNet] {*}[lrange [pin_place $output] 1 2]]
        } else {
          lappend stack [$output getNet]
        }
      }
    }
    if {![llength $leaves]} {
      error "fanout tree: $root has no leaf for its [llength $late] clock gate inputs"
    }
    set farthest 0
    foreach iterm $late {
      lassign [pin_place $iterm] - x y
      set best ""
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $leaf_net $distance]
        }
      }
      # a net that the repairs may not touch takes no new pin, so each is released for the move
      set from [$iterm getNet]
      set to [lindex $best 0]
      foreach moved [list $from $to] {
        $moved setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $to
      foreach moved [list $from $to] {
        $moved setDoNotTouch 1
      }
      set farthest [expr {max($farthest, [lindex $best 1])}]
    }
    puts [format "fanout tree: %s takes %d clock gate inputs into its nearest leaves, the farthest %.0f um from its\
      buffer" $root [llength $late] $farthest]
  }
}

# A branch from one tree buffer to the next that runs longer than FANOUT_TREE_DIRECT_SPAN starts at a copy of its
# driver beside it, fed from the driver's input, unless it is the driver's only long branch, so that no net carries
# more than one long branch, and gets repeaters so that no segment is longer than FANOUT_TREE_REPEATER_SPAN, along
# its Manhattan path, x first. With repeaters every 1500 um alone, one buffer in the middle of the die drove 3.75 mm
# of branches and its far loads saw 1.14 ns at the slow corner.
set ::fanout_tree_clones 0
proc repeat_long_branches {root prefix} {
  set span $::env(FANOUT_TREE_REPEATER_SPAN)
  set cell $::env(FANOUT_TREE_BRANCH_CELL)
  set added 0
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [output_iterm $net]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_kind $inst] ne "buffer"} {
        continue
      }
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend stack [$output getNet]
      }
      if {$driver eq ""} {
        continue
      }
      lassign [pin_place $driver] - from_x from_y
      lassign [pin_place $iterm] name to_x to_y
      if {abs($to_x - $from_x) + abs($to_y - $from_y) > $::env(FANOUT_TREE_DIRECT_SPAN)} {
        lappend far [list $name $from_x $from_y $to_x $to_y $iterm]
      }
    }
    # a copy of the driver, in place of a repeater behind it, costs the branch no level; a port drives its own
    # buffer alone, so that buffer keeps the repeater
    set first [expr {[llength $far] == 1 ? 1 : 0}]
    set clone_input ""
    if {!$first && $driver ne "" && [buffer_kind [$driver getInst]] eq "buffer"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] == 0} {
          set clone_input [$input getNet]
        }
      }
    }
    foreach branch $far {
      lassign $branch name from_x from_y to_x to_y load_iterm
      set dx [expr {$to_x - $from_x}]
      set dy [expr {$to_y - $from_y}]
      set length [expr {abs($dx) + abs($dy)}]
      set load [get_pins $name]
      # from the load back towards the driver, so that each repeater drives the one behind it
      set segments [expr {int(ceil($length / $span))}]
      set last [expr {$clone_input ne "" ? 1 : $first}]
      for {set step [expr {$segments - 1}]} {$step >= $last} {incr step -1} {
        set along [expr {$step * $length / $segments}]
        if {$along <= abs($dx)} {
          set x [expr {$from_x + ($dx < 0 ? -$along : $along)}]
          set y $from_y
        } else {
          set x $to_x
          set y [expr {$from_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set repeater [insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] \
          -buffer_name ${prefix}_repeater -net_name ${prefix}_repeater]
        set load [get_pins "[get_full_name $repeater]/A"]
        set load_iterm [[[ord::get_db_block] findInst [get_full_name $repeater]] findITerm A]
        incr added
      }
      if {$clone_input ne ""} {
        set block [ord::get_db_block]
        set name "${prefix}_clone[incr ::fanout_tree_clones]"
        set clone [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
        lassign [[$driver getInst] getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$clone getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $clone_input
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $clone_net
          }
        }
        $load_iterm disconnect
        $load_iterm connect $clone_net
        incr added
      }
    }
  }
  return $added
}

# nets with at least FANOUT_TREE_LOADS loads behind their buffers, clock nets aside
proc high_fanout_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver ne "" && [buffer_kind [$driver getInst]] ne ""} {
      continue
    }
    set loads [lindex [fanout_loads $net] 0]
    if {[llength $loads] < $::env(FANOUT_TREE_LOADS)} {
      continue
    }
    set clocked 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend found $net
    }
  }
  return $found
}

# Every net of a tree and its driver, the leaves included, are held from the repairs, which added up to three
# levels inside open leaves (run record r17). The buffers and inverters for logic and inverted inputs stay open.
proc freeze_fanout_trees {roots} {
  foreach name $roots {
    set root [[ord::get_db_block] findNet $name]
    set nets {}
    set buffers 0
    set levels 0
    set stack [list [list $root 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net depth
      set stack [lrange $stack 0 end-1]
      lappend nets $net
      set levels [expr {max($levels, $depth)}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [buffer_kind $inst] eq "" || [regexp {_(logic|inverted)} [$inst getName]]} {
          continue
        }
        incr buffers
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
    # every net and its driver are held; the branch nets, not the leaves, go on the upper layers
    set branches {}
    foreach net $nets {
      $net setDoNotTouch 1
      set driver [output_iterm $net]
      if {$driver ne ""} {
        [$driver getInst] setDoNotTouch 1
      }
      if {![string match *_leaf* [$net getName]]} {
        lappend branches [get_nets [$net getName]]
      }
    }
    keep_nets_on_layers $branches $::env(FANOUT_TREE_LAYERS)
    puts "fanout tree: $name kept with $buffers buffers on $levels levels"
  }
}
