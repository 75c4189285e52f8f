source flow/load.tcl
read_db $::env(FLOW_DIR)/$::env(STAGE).odb
write_verilog $::env(FLOW_DIR)/$::env(STAGE).v
