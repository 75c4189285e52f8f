set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_liberty $::env(SC_LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
