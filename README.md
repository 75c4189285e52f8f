# corr_slice

`corr_slice` is one slice of the Liberec-CORR station correlator: it takes one recorded baseband channel from two
ground stations, removes the delay and fringe phase of the geometric model from each, extracts the carrier and DOR
tones of each station, and accumulates the cross-spectrum of the quasar band in 256 channels. It is a flat hardened
block in sky130hd at 90 MHz with ten SRAM macros, shaped as a 4:1 strip so that eight slices stack on the chip. It is
delivered in three revisions: `base`, `round` (the rotator rounds its phase to the nearest table step) and `step2`
(rounding, and the spectral accumulators saturate with a sticky overflow bit per bank), the last two made as
functional ECOs on the routed databases.

![Routed base layout of release 1.1, run r13](runs/img/r13_base.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is [doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst) and the verification overview is [doc/verification.rst](doc/verification.rst).

## Status

| Release | Commit | State | Placed cells (base) | Power at tt (base) | Setup / hold, base (ns) |
|---|---|---|---|---|---|
| 1.0 | 79f5d6d (README at 62c176f) | released: clean `make signoff SIGNOFF_FLAGS=--record`, then `--release` on each revision, all SIGNOFF PASS (r06 to r09) | 63,016 | 159.1 mW | +0.115 / +0.052 |
| 1.1 | ba46c1f (README at this commit) | released: clean `make signoff SIGNOFF_FLAGS=--record`, then `--release` on each revision, all SIGNOFF PASS (r13); power over its 1.1 target (below) | 50,580 | 154.71 mW | +0.411 / +0.117 |

A checkout of 79f5d6d or 62c176f still builds release 1.0 (its figures are in run record r09). Release 1.1 recovers
area and power on the base, with the RTL, bench, outline, pins, macro placement, power grid and ECO patches unchanged.
Its layout flow sees the wires at placement and closes setup there, keeps the scan enable and reset trees as designed,
and repairs only failing paths from the clock tree on (run record r11); the two revisions are rebuilt by their ECOs on
the new base (r12), and the SRAM clock pins keep their leaves unless they come well before the registers (r13).

The sign-off of record of 1.1, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of ba46c1f
(r13), whose figures are in [runs/signoff.csv](runs/signoff.csv):

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    make signoff: every revision passed

and the release runs on that build (r13):

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Every project check passed on each revision in the sign-off of record: floorplan, scan shift through every chain, four-state
run, clock report, SRAM pin slew, the slack reserve on the base, and the ECO checks on round and step2.

### Release 1.1 targets (base)

| Figure | 1.0 (r06, r10) | 1.1 target | 1.1 (r13) |
|---|---|---|---|
| Placed cells | 63,016 | at most 60,000 | 50,580 |
| Power of the workload at tt | 159.1 mW | at most 151.1 mW | 154.71 mW, missed (see below) |
| Scan enable tree | 1,288 buffers, 24 levels | at most 700 buffers, 6 levels | 222 buffers, 6 levels |
| Core reset tree | 316 buffers, 22 levels | at most 6 levels | 83 buffers, 5 levels |
| Setup slack, functional data pins, func ss | +0.414 ns | at least +0.30 ns | +0.411 ns |
| Setup and hold slack, every mode | +0.115 / +0.052 ns | at least +0.05 ns each | +0.411 / +0.117 ns |
| core_clk skew at ss, SRAM clock pins counted | 0.186 ns | at most 0.25 ns | 0.241 ns |
| Slack reserve, accumulator adder / table index | 3.774 / 4.977 ns | at least 2.5 / 1.0 ns | 3.298 / 4.999 ns |

Every figure is from the sign-off of record (r13): the trees from its layout census, the functional data pins from
the path classes, skew from the project's clock report and the reserve from the reserve check, each on the command's
parasitics. round and step2 keep the base's trees; their cell counts, slack and skew are in the table below.

Closed in 1.1: every figure of the table above but power. Open (power is in [signoff/pending](signoff/pending), the
bench's gaps in the verification overview):

- Power: 154.71 mW against 151.1 mW after three attempts (r11, r13). The SRAMs (89.1 mW) and the clock pins of the 9,265 flip-flops (about 34 mW) are set by the RTL. Gating the clocks of the 5,378 flip-flops whose enables synthesis leaves as multiplexers is the largest saving left.
- The SRAM macros have typical views only, so every figure that involves an SRAM read or the SRAMs' power is an estimate at ss and ff.
- The 0.3 ns window between the two clocks' rising edges is a constraint of the block and is not simulated.
- The bench's phase-bias check holds only near 45 and 225 degrees, and three mutants survive, none reachable by a test by reasoning (verification overview, Known gaps).
- The slack reserve check is a bar for the base only (r09 gives the revisions' figures of 1.0).

### Specification targets, release 1.1

| Target (specification) | base (r13) | round (r13) | step2 (r13) |
|---|---|---|---|
| Core clock 90 MHz at ss, 1.60 V, 100 C: setup slack, worst of func and shift | +0.411 ns | +0.402 ns | +0.405 ns |
| Hold, including ff, 1.95 V, -40 C: hold slack | +0.117 ns | +0.117 ns | +0.118 ns |
| Control clock 45 MHz synchronous; scan shift 25 MHz (shift setup, hold) | +2.087, +0.117 ns | +2.020, +0.120 ns | +2.009, +0.124 ns |
| Uncertainty 0.33 ns setup, 50 ps hold; 0.3 ns between the clocks | in the constraints; sdc check passes | same | same |
| Port budgets: samples 4.4 ns, spectra 5.0 ns, AXI4-Lite 10 ns | from the mean clock arrival; clocks check passes, port skew 0.134 ns | port skew 0.130 ns | port skew 0.121 ns |
| One cross-spectrum frame every 512 cycles | `FIGURE frame_cycles 512` | 512 | 512 |
| Outline 4:1 at 44% starting utilization (`die_area_um2` at most 6,289,463) | 5,015.84 x 1,253.92 um, 6,289,462 um2, 43.91% at start | same outline, goal passes | same outline, goal passes |
| Pins on the short edges only | west and east only | unchanged (frozen check) | unchanged (frozen check) |
| Signals on met1 to met4, met5 for power | routing check passes with met4 as top signal layer | same | same |
| Static IR drop within 3% per rail, 5 mW per SRAM | 0.575% (an estimate: the SRAMs have typical views only) | 0.575% | 0.576% |
| Clock skew 300 ps (the plan's target; project's clock report at ss, SRAM clock pins counted) | core_clk 0.241 ns, ctl_clk 0.072 ns (the command's clock_skew 0.196 ns) | core_clk 0.241 ns, ctl_clk 0.068 ns (0.194 ns) | core_clk 0.237 ns, ctl_clk 0.080 ns (0.190 ns) |
| Placed cells (the requirements' estimate was about 38,000; measured size in the specification) | 50,580 | 50,685 | 50,785 |
| ECO: at most 300 cells added or moved | | 129 added, 0 moved (24 removed) | 205 added, 0 moved (105 removed) |
| Full scan, eight chains, clock gating | 9,265 scan flip-flops on 8 chains, shift simulated through every chain | same | 9,273 on 8 chains, shift simulated |
| Power of the workload at tt | 154.71 mW (SRAMs at 5 mW each) | 154.73 mW | 154.84 mW |
| Sign-off: whole run and every project check | SIGNOFF PASS, record and release | SIGNOFF PASS, record and release | SIGNOFF PASS, record and release |

Runs and their records are in [runs/runs.rst](runs/runs.rst); the recorded sign-off figures of release 1.1 are in
[runs/signoff.csv](runs/signoff.csv).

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
| `make place`, `make cts`, `make route`, `make finish` | the base's layout stages into `build/flow/corr_slice/`; `route` ends with the hold repair on the extracted layout (`5_2_hold`), and `finish` writes the DEF, netlist, SPEF and GDS |
| `make eco-layout REVISION=round` (or `step2`) | the revision's ECO on its start layout, proved equal to its patched RTL, into `build/eco/<revision>/layout/` |
| `make eco-all` | both ECOs, `round` on the base and `step2` on `round` |
| `make handoff REVISION=<revision>` | hand-off views into `build/handoff/<revision>/`: GDS, netlist, SPEF at ss, tt and ff, SDC of each mode, LEF abstract and Liberty at ss, tt and ff; `make handoff-views` copies the abstract and the Liberty into `views/<revision>/` |
| `make signoff` | the layout and views of every revision in turn, then the whole sign-off run of all three at once, started `SIGNOFF_STAGGER` seconds apart (default 300) on `SIGNOFF_JOBS` cores each (default 4), each followed by the project's own checks (floorplan, scan shift, four-state run, clock report, SRAM pin slew, on the base the slack reserve, and on the revisions the ECO cell count and clock leaves); each revision's output goes to `build/signoff/<revision>.log` and is printed at the end; `SIGNOFF_FLAGS=--record` or `--release` is passed to the command |
| `make signoff-revision REVISION=<revision>` | the same for one revision alone, on `THREADS` cores |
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
