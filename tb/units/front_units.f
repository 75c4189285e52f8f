rtl/clock_gate.sv
rtl/sram_8x1024.sv
rtl/sram_32x256.sv
tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv
tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
rtl/sincos_table.sv
rtl/samp_ingress.sv
rtl/model_sequencer.sv
rtl/delay_buffer.sv
rtl/fringe_rotator.sv
rtl/tone_tracker.sv
rtl/tone_bank.sv
tb/units/front_units_tb.sv
