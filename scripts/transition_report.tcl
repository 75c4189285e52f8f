proc fail {message} {
  puts "transition report: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "no $name in the environment"
  }
  return $default
}

proc need {path what} {
  if {![file exists $path]} {
    fail "no $what at $path"
  }
  return $path
}

proc plain {name} {
  string map {\\ {}} $name
}

set checkout [file normalize [setting CHECKOUT ""]]
set run [file normalize [setting RUN $checkout/build/signoff/corr_slice-base]]
set out [file normalize [setting OUT ""]]
set corner [setting CORNER ss_100C_1v60]
set mode [setting MODE func]
set data_limit [setting DATA_LIMIT 1.0]
set clock_limit [setting CLOCK_LIMIT 0.5]
set listed [setting LISTED 20]
foreach value [list $data_limit $clock_limit $listed] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "limit or count $value is not a positive number"
  }
}
file mkdir $out

# kit views
set kit [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set macros {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
read_lef [need $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef "technology LEF"]
read_lef [need $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef "cell LEF"]
read_liberty [need $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib "cell library of $corner"]
# the macros have a typical view only, which sign-off also reads at every corner
foreach macro $macros {
  read_lef [need $kit/sky130_sram_macros/lef/$macro.lef "LEF of $macro"]
  read_liberty [need $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib "Liberty view of $macro"]
}

# layout, parasitics and constraints
set def [need $run/layout/final.def "final DEF"]
set spef [need $run/parasitics/$corner.spef "SPEF of $corner"]
set sdc [need $checkout/constraints/$mode.sdc "SDC of mode $mode"]
if {[catch {read_def $def} message]} {
  fail "reading $def: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "reading $spef: $message"
}
# the port budgets of the SDC follow the built clock trees only when this is set
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# every driver with a load must have its parasitics
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set handle [open $out/unannotated.txt]
set unannotated 0
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set objects [get_pins -quiet $name]
  if {[llength $objects]} {
    set net [get_nets -quiet -of_objects $objects]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fail "driver $name has loads but no parasitics in $spef"
  }
  incr unannotated
}
close $handle

# slew and limit of every pin, as the timer checks them
report_check_types -max_slew -max_count 100000000 -no_line_splits -digits 4 > $out/slew_checks.rpt
set handle [open $out/slew_checks.rpt]
set body 0
set check_line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\((VIOLATED|MET)\))?$}
array set slew {}
array set limit {}
foreach line [split [read $handle] \n] {
  if {[string match "---*" $line]} {
    set body 1
    continue
  }
  if {!$body || [string trim $line] eq ""} {
    continue
  }
  if {![regexp $check_line $line -> pin pin_limit pin_slew]} {
    fail "slew_checks.rpt: cannot parse '$line'"
  }
  set slew([plain $pin]) $pin_slew
  set limit([plain $pin]) $pin_limit
}
close $handle
if {![array size slew]} {
  fail "the timer reported no slew check"
}
# the design-wide limit is the largest that any pin has
set design_limit 0
foreach pin [array names limit] {
  if {$limit($pin) > $design_limit} {
    set design_limit $limit($pin)
  }
}

# worst load of each net
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [plain [$net getName]] 1
}
set rows {data {} clock {}}
set missing 0
foreach net [get_nets *] {
  set name [plain [get_full_name $net]]
  set driver ""
  set worst ""
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set pin_name [plain [get_full_name $pin]]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin_name
      continue
    }
    incr loads
    if {![info exists slew($pin_name)]} {
      incr missing
      continue
    }
    if {$worst eq "" || $slew($pin_name) > [lindex $worst 1]} {
      set worst [list $pin_name $slew($pin_name) $limit($pin_name)]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    # the supply nets give a port list of NULL
    if {$port eq "NULL"} {
      continue
    }
    set port_name [plain [get_full_name $port]]
    if {[get_property $port direction] eq "input"} {
      set driver "port $port_name"
      continue
    }
    incr loads
    if {[info exists slew($port_name)] && ($worst eq "" || $slew($port_name) > [lindex $worst 1])} {
      set worst [list "port $port_name" $slew($port_name) $limit($port_name)]
    }
  }
  if {$worst eq ""} {
    continue
  }
  set kind [expr {[dict exists $clock_nets $name] ? "clock" : "data"}]
  dict lappend rows $kind [list $name $driver {*}$worst $loads]
}
if {$missing} {
  fail "$missing load pins have no slew check"
}

proc cell_of {pin} {
  if {[string match "port *" $pin]} {
    return "port"
  }
  get_property [get_cells -of_objects [get_pins $pin]] ref_name
}

proc rst_row {cells} {
  set lines [list "   * - [lindex $cells 0]"]
  foreach cell [lrange $cells 1 end] {
    lappend lines [string trimright "     - $cell"]
  }
  join $lines \n
}

proc literal {text} {
  return "``$text``"
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set table [open $out/transitions.tsv w]
set rst [open $out/transitions.rst w]
puts $table "# $corner, mode $mode, layout $def, parasitics $spef; slew and limit at the worst load pin of each net"
puts $table "kind\trank\tnet\tdriver\tdriver_cell\tload_pin\tslew_ns\tlimit_ns\tloads"
set counts {}
set summary {}
foreach kind {data clock} new_limit [list $data_limit $clock_limit] {
  set sorted [lsort -real -decreasing -index 3 [dict get $rows $kind]]
  set over_new 0
  set over_present 0
  set pin_limited 0
  foreach row $sorted {
    if {[lindex $row 3] > $new_limit} {
      incr over_new
    }
    if {[lindex $row 3] > [lindex $row 4]} {
      incr over_present
      if {[lindex $row 4] < $design_limit} {
        incr pin_limited
      }
    }
  }
  puts $rst ".. list-table:: The $listed $kind nets with the slowest transition"
  puts $rst "   :header-rows: 1\n   :widths: 5 27 27 27 7 7\n"
  puts $rst [rst_row {Rank Net Driver {Load pin} {Slew (ns)} {Limit (ns)}}]
  set rank 0
  foreach row [lrange $sorted 0 [expr {$listed - 1}]] {
    incr rank
    lassign $row net driver pin pin_slew pin_limit loads
    set driver_cell [cell_of $driver]
    puts $table "$kind\t$rank\t$net\t$driver\t$driver_cell\t$pin\t$pin_slew\t$pin_limit\t$loads"
    set driver_text "[literal $driver] ([string map {sky130_fd_sc_hd__ {}} $driver_cell])"
    puts $rst [rst_row [list $rank [literal $net] $driver_text [literal $pin] $pin_slew $pin_limit]]
  }
  puts $rst ""
  lassign [lindex $sorted 0] net driver pin pin_slew pin_limit
  lappend counts [list $kind [llength $sorted] $pin_slew $new_limit $over_new $over_present $pin_limited]
  lappend summary "transition report: $kind nets [llength $sorted], worst $pin_slew ns on $net at $pin (limit\
    $pin_limit ns), $over_new above $new_limit ns, $over_present above the present limit of their pin ($pin_limited\
    of them at pins whose own limit is below the design's $design_limit ns)"
  puts $table "# $kind: [llength $sorted] nets, $over_new above $new_limit ns, $over_present above their present limit"
}
close $table

puts $rst ".. list-table:: Nets over the limits\n   :header-rows: 1\n   :widths: 12 12 14 16 16 30\n"
puts $rst [rst_row {Kind Nets {Worst (ns)} {Next limit (ns)} {Above the next limit}
  {Above the present limit at their pin}}]
foreach entry $counts {
  lassign $entry kind nets worst new_limit over_new over_present pin_limited
  puts $rst [rst_row [list $kind [thousands $nets] $worst $new_limit $over_new "$over_present ($pin_limited at pins\
    with a limit below $design_limit ns)"]]
}
close $rst

puts "transition report: $corner, mode $mode, [array size slew] pins checked, $unannotated unannotated drivers\
  without loads"
foreach line $summary {
  puts $line
}
puts "transition report: tables $out/transitions.tsv and $out/transitions.rst"
