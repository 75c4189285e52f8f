proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {dlclkp} $master]} {
    return ""
  }
  if {[regexp {__(clk)?buf_\d+$} $master]} {
    return buffer
  }
  if {[regexp {__(clk)?inv(lp)?_\d+$} $master]} {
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
# that one, and another driver gets a buffer of that size beside it. The branches take few loads each, since their
# wires cross the die.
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
  lassign [fanout_loads $net] loads cells inverted parities
  # Logic inputs among the loads do not join the tree, so that a path through the net into logic does not pass
  # the whole tree: the control domain reads the core reset, and at the end of the tree that read missed setup by
  # 0.2 ns of the functional margin. They take a buffer of their own beside the root, whose net the later repairs
  # may buffer further.
  # Loads that take the inverted signal get one inverter of their own beside the root in the same way.
  set tree_loads {}
  set logic_loads {}
  set inverted_loads {}
  foreach iterm $loads parity $parities {
    if {$parity} {
      lappend inverted_loads $iterm
    } elseif {[[$iterm getMTerm] getName] in $::env(FANOUT_TREE_PINS)} {
      lappend tree_loads $iterm
    } else {
      lappend logic_loads $iterm
    }
  }
  set direct [expr {[llength $logic_loads] + [llength $inverted_loads]}]
  if {[llength $tree_loads] < $::env(FANOUT_TREE_LOADS)} {
    puts "fanout tree: [$net getName] left to the repairs, [llength $tree_loads] of its loads are register pins\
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
  set root_driver [output_iterm $net]
  lassign [pin_place [expr {$root_driver ne "" ? $root_driver : [lindex $loads 0]}]] - root_x root_y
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
        -location [list $x $y] -buffer_name $prefix -net_name $prefix]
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
  puts "fanout tree: [$net getName] drives [llength $loads] loads through $buffers buffers on $levels levels and\
    $repeaters repeaters, $direct logic inputs behind a buffer of their own, [llength $cells] old buffers removed"
}

# A branch from one tree buffer to the next that runs longer than FANOUT_TREE_DIRECT_SPAN starts with a repeater
# beside its driver, unless it is the driver's only long branch, so that no net carries more than one long branch,
# and gets further repeaters so that no segment is longer than FANOUT_TREE_REPEATER_SPAN, along its Manhattan path,
# x first. With repeaters every 1500 um
# alone, one buffer in the middle of the die drove 3.75 mm of branches and its far loads saw 1.14 ns at the slow
# corner.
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
        lappend far [list $name $from_x $from_y $to_x $to_y]
      }
    }
    # a driver with one long branch drives its first segment itself
    set first [expr {[llength $far] == 1 ? 1 : 0}]
    foreach branch $far {
      lassign $branch name from_x from_y to_x to_y
      set dx [expr {$to_x - $from_x}]
      set dy [expr {$to_y - $from_y}]
      set length [expr {abs($dx) + abs($dy)}]
      set load [get_pins $name]
      # from the load back towards the driver, so that each repeater drives the one behind it
      set segments [expr {int(ceil($length / $span))}]
      for {set step [expr {$segments - 1}]} {$step >= $first} {incr step -1} {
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

# The branch nets of each tree and their drivers, from the root through buffers and inverters, are kept from later
# repairs, which neither size those cells nor add any to their nets or take any out, so that no repair chain crosses
# the die. The leaf nets stay open to the repairs: the loads of one leaf, within 400 um when the tree was built, lay
# 1,170 um apart at the end of the clock-tree stage, and their scan enable pins reached 1.04 ns at ss. The nets are
# routed on the upper signal layers, and the repeaters that the tree was built with carry the long branches.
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
    # a branch net and its driver are held; a leaf net, whose loads are the registers, stays open to the repairs
    foreach net $nets {
      set branch 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [buffer_kind [$iterm getInst]] ne ""} {
          set branch 1
        }
      }
      if {$branch} {
        $net setDoNotTouch 1
        set driver [output_iterm $net]
        if {$driver ne ""} {
          [$driver getInst] setDoNotTouch 1
        }
      }
    }
    keep_nets_on_layers [lmap net $nets {get_nets [$net getName]}] $::env(FANOUT_TREE_LAYERS)
    puts "fanout tree: $name kept with $buffers buffers on $levels levels"
  }
}
