set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [[$inst getMaster] getName] -> library base]} {
    continue
  }
  set twin [$db findMaster ${library}s$base]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName] ([$inst getName])"
  }
  set name [$inst getName]
  $inst rename "${name}.unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flip-flops swapped to their scan twins"
