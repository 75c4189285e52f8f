# corr_slice

`corr_slice` is one slice of the Liberec-CORR station correlator: it takes one recorded baseband channel from two
ground stations, removes the delay and fringe phase of the geometric model from each, extracts the carrier and DOR
tones of each station, and accumulates the cross-spectrum of the quasar band in 256 channels. It is a flat hardened
block in sky130hd at 90 MHz with ten SRAM macros, shaped as a 4:1 strip so that eight slices stack on the chip. It is
delivered in three revisions: `base`, `round` (the rotator rounds its phase to the nearest table step) and `step2`
(rounding, and the spectral accumulators saturate with a sticky overflow bit per bank), the last two made as
functional ECOs on the routed databases.

![Routed base layout, run r06](runs/img/r06_base.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is [doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst) and the verification overview is [doc/verification.rst](doc/verification.rst).

## Status

**Release 1.0.** `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of commit 79f5d6d gave SIGNOFF PASS for corr_slice-base, corr_slice-round and corr_slice-step2, with every project check passing on each (run records r06, r07, r08). `signoff run ... --release` then passed on each of the three configurations on that build (run record r09): base 31 checks passed, round 32, step2 32. The ECOs start from the base database of that build, whose RTL, constraints and flow are those of commit 72ffe86. Commits after 79f5d6d change documents, the CI script, the Makefile's default kit and flow folders, the stages' stamps (which now hold the layout tool's settings) and a reading aid for the records (`scripts/trace_layout.py`), none of which changes a layout: clean checkouts of bfe1d98 and 3eed8bd rebuilt every revision's DEF, netlist, SPEF, SDC and views byte for byte, and its GDS up to the write times (r09).

Closed: every target in the table below, on all three revisions, and the ECO rules (at most 300 cells added or moved, proved equal to the patched RTL, frozen outline, pins, macros, clock tree and grid). Open, with figures and causes in the records and in the integration notes (Open items):

- The SRAM macros have typical views only, so every figure that involves an SRAM read or the SRAMs' power is an estimate at ss and ff.
- The 0.3 ns window between the two clocks' rising edges is a constraint of the block and is not simulated.
- The scan enable's tree has 1,288 buffers on 24 levels. The clock-tree stage's whole-design timing repair adds 650 of them; confined to failing paths, that repair closed nothing (r09), so the flow is unchanged.
- The FFT and cross-multiplier path classes have 17 and 165 ps less setup slack than in run r05 (r06).
- The bench's phase-bias check holds only near 45 and 225 degrees, and three mutants survive, none reachable by a test by reasoning (verification overview, Known gaps).
- The slack reserve check is a bar for the base only. Run on the revisions by hand (r09), it gives 0.900 ns at the accumulator's adder on step2, whose saturation spends the reserve as planned; the revisions' own sign-off times that path at the full period.
- The worst functional setup path of every revision is a scan input into a scan data pin, which does not toggle in that mode; its slack falls from revision to revision because the port budget's reference follows the clock tree, which the ECOs' new nets load (r09).

| Target (specification) | base (r06) | round (r07) | step2 (r08) |
|---|---|---|---|
| Core clock 90 MHz at ss, 1.60 V, 100 C: setup slack, worst of func and shift | +0.115 ns | +0.101 ns | +0.076 ns |
| Hold, including ff, 1.95 V, -40 C: hold slack | +0.052 ns | +0.064 ns | +0.070 ns |
| Control clock 45 MHz synchronous; scan shift 25 MHz (shift setup, hold) | +3.307, +0.114 ns | +3.290, +0.120 ns | +3.290, +0.128 ns |
| Uncertainty 0.33 ns setup, 50 ps hold; 0.3 ns between the clocks | in the constraints; sdc check passes | same | same |
| Port budgets: samples 4.4 ns, spectra 5.0 ns, AXI4-Lite 10 ns | from the mean clock arrival; clocks check passes, port skew 0.272 ns | clocks check passes, port skew 0.258 ns | clocks check passes, port skew 0.238 ns |
| One cross-spectrum frame every 512 cycles | `FIGURE frame_cycles 512` | 512 | 512 |
| Outline 4:1 at 44% starting utilization (`die_area_um2` at most 6,289,463) | 5,015.84 x 1,253.92 um, 6,289,462 um2, 44.07% at start | same outline, goal passes | same outline, goal passes |
| Pins on the short edges only | west and east only | unchanged (frozen check) | unchanged (frozen check) |
| Signals on met1 to met4, met5 for power | routing check passes with met4 as top signal layer | same | same |
| Static IR drop within 3% per rail, 5 mW per SRAM | 0.58% (an estimate: the SRAMs have typical views only) | 0.58% | 0.59% |
| Clock skew 300 ps (the plan's target; project's clock report, SRAM clock pins counted) | core_clk 0.186 ns, ctl_clk 0.135 ns at ss (the command's clock_skew 0.356 ns spans both domains in shift mode, r09) | core_clk 0.203 ns, ctl_clk 0.136 ns at ss (command 0.343 ns) | core_clk 0.199 ns, ctl_clk 0.140 ns at ss (command 0.326 ns) |
| Placed cells (the requirements' estimate was about 38,000; measured size in the specification) | 63,016 | 63,196 | 63,368 |
| ECO: at most 300 cells added or moved | | 180 added, 0 moved (0 removed) | 273 added, 0 moved (101 removed) |
| Full scan, eight chains, clock gating | 9,265 scan flip-flops on 8 chains, shift simulated through every chain | same | 9,273 on 8 chains, shift simulated |
| Power of the workload at tt | 159.1 mW (SRAMs at 5 mW each) | 159.1 mW | 159.2 mW |
| Sign-off: clean `make signoff` of 79f5d6d, then `--release` (r09) | SIGNOFF PASS, release PASS | SIGNOFF PASS, release PASS | SIGNOFF PASS, release PASS |

Runs and their records are in [runs/runs.rst](runs/runs.rst); the recorded sign-off figures are in
[runs/signoff.csv](runs/signoff.csv). [signoff/pending](signoff/pending) is empty: no sign-off check is open.

## Tools

The sign-off command `signoff` (version 1.6d) is needed: it is the project's sign-off, configured in
[signoff/corr_slice.toml](signoff/corr_slice.toml) (base), [signoff/corr_slice_round.toml](signoff/corr_slice_round.toml)
and [signoff/corr_slice_step2.toml](signoff/corr_slice_step2.toml), which include the locked limits
`signoff/corr_slice.limits.toml` and the shared settings `signoff/corr_slice_layout.toml`. Synthesis, place and
route, simulation and equivalence use the installed tools listed, with versions and the step each one runs, in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures and KLayout merges the GDS. Python 3 with
numpy, pytest and python-sat runs the reference model, the ECO's netlist patch and the project's own checks. Install
them with `python3 -m pip install -r model/requirements.txt`, as `.ci/run` does; without python-sat the ECO stage stops.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, RTL lint, the checks' own tests, the bench with coverage and mutants and the patched benches of both revisions through the sign-off command, synthesis and placement, the placed-design checks, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish` | the base's layout stages into `build/flow/corr_slice/`; `finish` writes the DEF, netlist, SPEF and GDS |
| `make eco-layout REVISION=round` (or `step2`) | the revision's ECO on its start layout, proved equal to its patched RTL, into `build/eco/<revision>/layout/` |
| `make eco-all` | both ECOs, `round` on the base and `step2` on `round` |
| `make handoff REVISION=<revision>` | hand-off views into `build/handoff/<revision>/`: GDS, netlist, SPEF at ss, tt and ff, SDC of each mode, LEF abstract and Liberty at ss, tt and ff; `make handoff-views` copies the abstract and the Liberty into `views/<revision>/` |
| `make signoff` | every revision in turn: its layout, its views, the whole sign-off run, then the project's own checks (floorplan, scan shift, four-state run, clock report, SRAM pin slew, on the base the slack reserve, and on the revisions the ECO cell count and clock leaves); `SIGNOFF_FLAGS=--record` or `--release` is passed to the command |
| `make signoff-revision REVISION=<revision>` | the same for one revision |
| `make picture` | the layout picture of the placed design |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs or settings
changes. `THREADS` (default 8) sets the thread count of every step; results repeat exactly at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file, frozen |
| `eco/` | the revisions' patches (`round/`, `step2/`) and the rules that apply them to a copy |
| `tb/` | top-level testbench for all three revisions, unit testbenches, simulation models of the SRAM macros |
| `model/` | bit-true reference model with the revision as a setting, and the generator of the bench's cases |
| `tests/` | test inputs (`tests/cases/`, with `round/` and `step2/` cases) and tests of the project's own checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `flow.sdc` for the layout flow and `eco.sdc` for the ECO stage |
| `flow/` | layout stages, the ECO stage and the hand-off views (Tcl), their settings (`config.mk`) and make includes |
| `scripts/` | floorplan derivation, macro views, ECO netlist patch, GDS merge, checks |
| `signoff/` | sign-off configuration of each revision, locked limits, open items |
| `views/` | committed hand-off abstract and timing models of each revision |
| `doc/` | specification, interface, review, integration notes, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
