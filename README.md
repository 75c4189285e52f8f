# corr_slice

`corr_slice` is one slice of the Liberec-CORR station correlator: it takes one recorded baseband channel from two
ground stations, removes the delay and fringe phase of the geometric model from each, extracts the carrier and DOR
tones of each station, and accumulates the cross-spectrum of the quasar band in 256 channels. It is a flat hardened
block in sky130hd at 90 MHz with ten SRAM macros, shaped as a 4:1 strip so that eight slices stack on the chip.

![Routed layout, run r05](runs/img/r05_signoff.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is [doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst) and the verification overview is [doc/verification.rst](doc/verification.rst).

## Status

The base revision is **signed off**. `make signoff` from a clean checkout of commit 01d8403 rebuilt the layout to
GDS (the same DEF and netlist as run r05), gave `SIGNOFF PASS corr_slice-base: 30 passed`, and every one of the
project's own checks passed on that layout (run r05). The placed size is larger than planned and stays listed as
open in [signoff/pending](signoff/pending).

The RTL is frozen at commit 85b280f; the outline is fixed at 5,015.84 by 1,253.92 um. The two functional revisions
(rounding and second stepping) are not built yet.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 90 MHz at ss, 1.60 V, 100 C | setup slack +0.180 ns (worst of func and shift, every corner) | r05, 01d8403 |
| Hold, including ff, 1.95 V, -40 C | hold slack +0.070 ns | r05, 01d8403 |
| Control clock 45 MHz, synchronous; scan shift 25 MHz | both timed in their modes at every corner; shift setup slack +5.58 ns | r05, 01d8403 |
| Uncertainty 0.33 ns setup, 50 ps hold; 0.3 ns between the clocks | in the constraints; sign-off sdc check passes | r05, 01d8403 |
| Port budgets: samples 4.4 ns, spectra 5.0 ns, AXI4-Lite 10 ns | from the mean clock arrival; port skew 0.145 ns | r05, 01d8403 |
| One cross-spectrum frame every 512 cycles | 512 cycles (`FIGURE frame_cycles 512`) | r05, 01d8403 |
| Outline 4:1 at 44% starting utilization | 5,015.84 x 1,253.92 um, 44.09% | r05, 01d8403 |
| Pins on the short edges only | west and east only | r05, 01d8403 |
| Signals on met1 to met4, met5 for power | sign-off routing check passes with met4 as top signal layer | r05, 01d8403 |
| Static IR drop within 3% per rail, 5 mW per SRAM | 0.59% (an estimate: the SRAMs have typical views only) | r05, 01d8403 |
| Clock skew 300 ps (the plan's target) | core_clk 0.288 ns, ctl_clk 0.133 ns at ss with the SRAM clock pins, sign-off parasitics | r05, 01d8403 |
| About 38,000 placed cells | 64,500 (TONE_TRACKERS = 2, the nearest setting); open | r01, r05 |
| Full scan, eight chains, clock gating | 9,265 scan flip-flops on 8 chains, shift simulated through every chain | r05, 01d8403 |

Runs and their records are in [runs/runs.rst](runs/runs.rst); the recorded sign-off figures are in
[runs/signoff.csv](runs/signoff.csv). Open items stand in [signoff/pending](signoff/pending).

## Tools

The sign-off command `signoff` (version 1.6d) is needed: it is the project's sign-off, configured in
[signoff/corr_slice.toml](signoff/corr_slice.toml), which includes the locked limits
`signoff/corr_slice.limits.toml`. Synthesis, place and route, simulation and equivalence use the installed tools
listed, with versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
pictures and KLayout merges the GDS. Python 3 with numpy and pytest runs the reference model and the project's own
checks.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, RTL lint, the checks' own tests, the bench with coverage and mutants through the sign-off command, synthesis and placement, the placed-design checks, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish` | the layout stages into `build/flow/corr_slice/`; `finish` writes the DEF, netlist, SPEF and GDS |
| `make signoff` | the layout to GDS, the whole sign-off run, then the project's own checks (floorplan, scan shift, four-state run, clock report, slack reserve) |
| `make picture` | the layout picture of the placed design |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs or settings
changes. `THREADS` (default 8) sets the thread count of every step; results repeat exactly at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches, simulation models of the SRAM macros |
| `model/` | bit-true reference model and the generator of the bench's cases |
| `tests/` | test inputs (`tests/cases/`) and tests of the project's own checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the layout flow |
| `flow/` | layout stages (Tcl) and their settings (`config.mk`) |
| `scripts/` | floorplan derivation, macro views, GDS merge, checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
