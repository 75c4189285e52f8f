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
  list $loads $cells $inverted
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
  lassign [fanout_loads $net] loads cells inverted
  if {$inverted} {
    puts "fanout tree: [$net getName] left as it is, some of its loads take the inverted signal"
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
  lappend ::fanout_tree_roots [$net getName]
  puts "fanout tree: [$net getName] drives [llength $loads] loads through $buffers buffers on $levels levels,\
    [llength $cells] old buffers removed"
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

# The nets of each tree, from its root through buffers and inverters, are kept from later repairs, which may size
# the tree's cells but add none to its nets and take none out. The nets are routed on the upper signal layers, so
# that the branches across the die need no repeaters.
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
        if {[$iterm isOutputSignal] || [buffer_kind $inst] eq ""} {
          continue
        }
        incr buffers
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    keep_nets_on_layers [lmap net $nets {get_nets [$net getName]}] $::env(FANOUT_TREE_LAYERS)
    puts "fanout tree: $name kept with $buffers buffers on $levels levels"
  }
}
