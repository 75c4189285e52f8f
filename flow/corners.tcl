set_thread_count $::env(THREADS)
define_corners slow fast

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# the macros have a typical view only, which serves both corners
foreach corner {slow fast} library [list $::env(SC_LIB_SLOW) $::env(SC_LIB_FAST)] {
  read_liberty -corner $corner $library
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
