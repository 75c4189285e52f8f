{
  "top": "corr_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/rev_code.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_8x1024.sv",
    "rtl/sram_32x256.sv",
    "rtl/sram_32x512.sv",
    "rtl/sincos_table.sv",
    "rtl/samp_ingress.sv",
    "rtl/delay_buffer.sv",
    "rtl/model_sequencer.sv",
    "rtl/fringe_rotator.sv",
    "rtl/tone_tracker.sv",
    "rtl/tone_bank.sv",
    "rtl/pfb.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_stage_reg.sv",
    "rtl/fft_stage_sram.sv",
    "rtl/fft256.sv",
    "rtl/cross_multiplier.sv",
    "rtl/spectral_accumulator.sv",
    "rtl/spec_egress.sv",
    "rtl/dp_status.sv",
    "rtl/mem_window.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_axil.sv",
    "rtl/corr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "ctl_clk", "period_ns": 22.222, "target_ns": 22.222}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "corr_slice_tb",
    "files": ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv", "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
              "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/corr_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=segments", "+test=tones", "+test=axil", "+test=gaps", "+test=backpressure",
                 "+test=resets",
                 "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7", "+test=flush,integ", "+test=fullscale",
                 "+test=overflow", "+test=pause"]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
