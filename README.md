# corr_slice

`corr_slice` is one slice of the Liberec-CORR station correlator: it takes one recorded baseband channel from two
ground stations, removes the delay and fringe phase of the geometric model from each, extracts the carrier and DOR
tones of each station, and accumulates the cross-spectrum of the quasar band in 256 channels. It is a flat hardened
block in sky130hd at 90 MHz with ten SRAM macros, shaped as a 4:1 strip so that eight slices stack on the chip.

![Placed layout, run r02](runs/img/r02_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL, the reference model, the testbench and the flow through placement are in
place and pass CI; the clock tree, routing and the full sign-off run are not done yet. Every open item stands in
[signoff/pending](signoff/pending) with its reason.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 90 MHz at ss, 1.60 V, 100 C | +0.314 ns setup slack at placement, ideal clocks (estimate) | r02, 21ec3fb |
| Hold at ff | not measured (no clock tree yet) | |
| Control clock 45 MHz, synchronous; scan shift 25 MHz | constrained; early sign-off sdc and constrained checks pass in func and shift | r02, 21ec3fb |
| Uncertainty 0.33 ns setup, 50 ps hold; 0.3 ns between the clocks | in the constraints; early sign-off sdc check passes | r02, 21ec3fb |
| Port budgets: samples 4.4 ns, spectra 5.0 ns, AXI4-Lite 10 ns | in the constraints, from the mean clock arrival; early sign-off passes | r02, 21ec3fb |
| One cross-spectrum frame every 512 cycles | 512 cycles (`FIGURE frame_cycles 512`, workload run) | bench, 5f7bef5 |
| Outline 4:1 at 44% starting utilization | 5,026.42 x 1,256.64 um, 3.9999:1, 43.92% | r02, 21ec3fb |
| Pins on the short edges only | 131 west, 75 east, none on the long edges | r02, 21ec3fb |
| Signals on met1 to met4, met5 for power | set in the flow; not routed yet | |
| Static IR drop within 3% per rail | not measured | |
| About 38,000 placed cells | 55,266 (TONE_TRACKERS = 2, the nearest setting) | r01, r02 |
| Full scan, eight chains | 9,269 scan flip-flops on 8 chains, 6 lockup latches | r02, 21ec3fb |

Runs and their records are in [runs/runs.rst](runs/runs.rst).

## Tools

The sign-off command `signoff` (version 1.6d) is needed: it is the project's sign-off, configured in
[signoff/corr_slice.toml](signoff/corr_slice.toml), which includes the locked limits
`signoff/corr_slice.limits.toml`. Synthesis, place and route, simulation and equivalence use the installed tools
listed, with versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
pictures. Python 3 with numpy and pytest runs the reference model and the project's own checks.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, RTL lint, the checks' own tests, the bench and mutants through the sign-off command, synthesis and placement, the placed-design checks, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place` | synthesis, floorplan and placement into `build/flow/corr_slice/` |
| `make picture` | the layout picture of the placed design |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs or settings
changes. `THREADS` (default 8) sets the thread count of every step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches, simulation models of the SRAM macros |
| `model/` | bit-true reference model and the generator of the bench's cases |
| `tests/` | test inputs (`tests/cases/`) and tests of the project's own checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the layout flow |
| `flow/` | layout stages (Tcl) and their settings (`config.mk`) |
| `scripts/` | floorplan derivation, macro views, checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification and interface |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
