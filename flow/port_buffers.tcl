# input ports other than the clocks that reach logic without a buffer
# The repair may take out the buffer that placement put at an input port, which sign-off requires at every port
# that switches. Each such port gets a buffer again before the last placement.
proc buffer_bare_inputs {cell} {
  set added 0
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $::env(CLOCK_INPUTS)} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -buffer_name port_buffer -net_name port_buffer
      puts "port buffers: [get_full_name $port] reached logic directly and gets a $cell"
      incr added
    }
  }
  puts "port buffers: $added input ports buffered again"
}
