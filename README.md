# corr_slice

`corr_slice` is one slice of the Liberec-CORR station correlator: it takes one recorded baseband channel from two
ground stations, removes the delay and fringe phase of the geometric model from each, extracts the carrier and DOR
tones of each station, and accumulates the cross-spectrum of the quasar band in 256 channels. It is a flat hardened
block in sky130hd at 90 MHz with ten SRAM macros, shaped as a 4:1 strip so that eight slices stack on the chip. It is
delivered in four revisions: `base`, `round` (the rotator rounds its phase to the nearest table step), `step2`
(rounding, and the spectral accumulators saturate with a sticky overflow bit per bank), made as functional ECOs on
the routed databases, and `step2m` (a delay-clamp flag per station), made on step2 in metal alone from spare cells
that the base holds.

![Routed base layout of release 1.3.2, run r23](runs/img/r23_base.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is [doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), the verification overview is [doc/verification.rst](doc/verification.rst)
and the clock gates are listed in [doc/clock_gates.rst](doc/clock_gates.rst).

## Status

Release 1.3.2 is the base of release 1.3.1 laid out again with two repairs of the layout flow, and round, step2 and
step2m made again on it by their ECO scripts (run record r23). The fanout tree builder removes the placement's
inverter pairs of `bufinv` cells ahead of the scan enable's loads, which had left two levels too many in its tree,
and the route stage balances the routed `core_clk` tree again, judged on OpenROAD's extraction of the layout
(`flow/clock_balance.tcl`). The RTL, constraints and ECO patches are those of release 1.3.1. Every ECO script and
patch is in use, since the three revisions are made again by them; none was set aside.

Release 1.3.2 is not declared: step2m is open on slew, so it cannot pass the release bars, and two release 1.3
targets are missed (below). Base, round and step2 are signed off.

| Release | Build of record | Run record | State |
|---|---|---|---|
| 1.0 | 79f5d6d (README at 62c176f) | r06 to r09 | released |
| 1.1 | ba46c1f (README at 932433a) | r13 | released; power over its 1.1 target |
| 1.2 | 4fa7efa (README at a22841f) | r19 | released |
| 1.2.1 | 66f03fd (README at 9719ce0) | r20 | released; design as 1.2 |
| 1.3 | dfa252e (README at dd5fb3b) | r21 | not released |
| 1.3.1 | c97b170, step2's configuration at f1339e5 (README at f7b9975) | r22 | not released |
| 1.3.2 | 0deb36b (README at this commit) | r23 | not released; base, round and step2 signed off |

A checkout of a build commit builds that release. The run records in [runs/runs.rst](runs/runs.rst) tell what each
release changed and why, and the sign-off figures of each record are in [runs/signoff.csv](runs/signoff.csv).

### Sign-off of record

One `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_STAGGER=480 SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=3` from a
clean checkout of 0deb36b (r23), whose four DEFs equal those of the working build byte for byte:

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN corr_slice-step2m (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

The project's checks passed on every revision: floorplan, scan shift through every chain, four-state run, clock
report, SRAM pin slew, SRAM open rows and, on the base, the slack reserve; on the revisions the ECO cell count,
floorplan, scan, SRAM slew and spare cells. The clock report at ss:

    clock report: core_clk tree (core_clk), 8840 sinks, insertion delay min 4.803 max 5.093 mean 4.923 ns, skew 0.289 ns (limit 0.300): pass

Release runs on that build (`signoff run --release`, at most two sign-off runs at once, r23):

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

step2m, open, cannot pass `--release` and was not run.

### Open items

Each stands in [signoff/pending](signoff/pending) under the key named, with its cause and the attempts made:

- step2m's spare wiring passes the 1.0 ns slew limit on 5 pins at ss, worst 1.074 ns (`corr_slice_step2m:electrical`).
- The `core_clk` skew at ss is 0.289 ns on the base: within the specification's 0.300 ns, which every revision
  meets, and over the release 1.3 target of 0.25 ns (`core-clock-skew`).
- The base's placed cells other than spares are 47,257: within the 47,294 of release 1.3, and over the release 1.3
  target of 46,950 (`base-placed-cells`).
- Mutants 25 and 110 of the command's draw survive; each acts only where no case within the specification reaches
  (`mutant-reset-bypass`, `mutant-axil-fault`).
- The SRAM macros have typical views only, so every figure that involves an SRAM read or the SRAMs' power is an
  estimate at ss and ff; the 0.3 ns window between the two clocks' rising edges is a constraint of the block and is
  not simulated (integration notes, Open items).

### Targets

Figures of the sign-off of record (r23): slack, power, IR drop and port skew from the sign-off command; functional
data pins from the path classes, transitions from the transition report, skew from the project's clock report and
the reserve from the reserve check, each on the command's parasitics; cells and trees from the layout census of the
base; spare figures from the spare check. Limits are the specification's, or the release 1.3 targets where marked
"1.3".

| Target | Limit | base | round | step2 | step2m |
|---|---|---|---|---|---|
| Setup slack at ss, worst of func and shift | at least 0; 1.3: +0.05 ns | +0.470 ns | +0.470 ns | +0.466 ns | +0.464 ns |
| Setup slack, functional data pins, func ss | 1.3: at least +0.30 ns | +0.549 ns | +0.549 ns | +0.555 ns | +0.519 ns |
| Hold slack, worst of every mode and corner (at ff) | at least 0; 1.3: +0.05 ns | +0.098 ns | +0.098 ns | +0.067 ns | +0.094 ns |
| `core_clk` skew at ss (tt, ff), SRAM clock pins, gated and spare registers counted | 0.300 ns; 1.3: 0.25 ns | 0.289 (0.204, 0.166) ns | 0.289 ns | 0.291 (0.188, 0.157) ns | 0.291 (0.188, 0.153) ns |
| `ctl_clk` skew at ss | 0.300 ns | 0.142 ns | 0.142 ns | 0.164 ns | 0.164 ns |
| Port budgets: samples 4.4 ns, spectra 5.0 ns, AXI4-Lite 10 ns (port skew) | 0.5 ns | 0.188 ns | 0.188 ns | 0.222 ns | 0.221 ns |
| One cross-spectrum frame every 512 cycles | 512 | `FIGURE frame_cycles 512` | 512 | 512 | 512 |
| Worst transition at ss, data / clock nets | 1.0 / 0.5 ns | 0.798 / 0.444 ns | 0.798 / 0.444 ns | 0.798 / 0.444 ns | 1.074 / 0.444 ns, missed (`corr_slice_step2m:electrical`) |
| Static IR drop per rail | 3% | 0.501% | 0.501% | 0.501% | 0.501% |
| Power of the workload at tt | 1.3: at most 120.5 mW | 119.708 mW | 119.719 mW | 119.865 mW | 119.869 mW |
| Placed cells other than spares | 1.3: at most 46,950 | 47,257 | 47,298 | 47,426 | 47,426 |
| Scan enable / core reset trees | 1.3: at most 700 buffers and 8 levels each | 479 on 7 levels / 247 on 7 | | | |
| Slack reserve, accumulator adder / table index | 1.3: at least 2.5 / 1.0 ns | 3.254 / 4.719 ns | | | |
| Spare cells, share of placed cells | 1.3: at most 2% | 888 of 48,145, 1.84% | | 888 of 48,314, 1.84% | 29 of them used |
| Spare scan flip-flops | 1.3: at least 24, some in the control area | 88, 8 of them on `ctl_clk` | | | |
| Reach of every register to a complete group | 1.3: at most 250 um | 236.7 um | | 236.7 um | |
| Power of the spare cells on the workload | 1.3: under 0.5 mW | 0.358 mW (flip-flops; gates 0.000 mW) | | | |
| ECO cells added or moved | 300; step2 1.3: at most 270; step2m none | | 41 added | 154 added, 26 removed | none; 29 spare cells and 53 nets rewired |
| Outline 4:1 (`die_area_um2` at most 6,289,463) | | 5,015.84 x 1,253.92 um | same | same | same |
| Full scan, eight chains, clock gating | | 9,287 scan flip-flops on 8 chains, 210 clock gates | same | 9,295 on 8 chains | same as step2 |

The transition report and the path classes were run on the build of record; the spare check ran on the working
build, whose DEFs equal the record's byte for byte.

## Tools

The sign-off command `signoff` (version 1.6d) is needed: it is the project's sign-off, configured in
[signoff/corr_slice.toml](signoff/corr_slice.toml) (base), [signoff/corr_slice_round.toml](signoff/corr_slice_round.toml),
[signoff/corr_slice_step2.toml](signoff/corr_slice_step2.toml) and [signoff/corr_slice_step2m.toml](signoff/corr_slice_step2m.toml), which include the locked limits
`signoff/corr_slice.limits.toml` and the shared settings `signoff/corr_slice_layout.toml`. Synthesis, place and
route, simulation and equivalence use the installed tools listed, with versions and the step each one runs, in
[tools/README.rst](tools/README.rst). OpenROAD extracts the routed base for the route stage's clock balance and
draws the layout pictures, and KLayout merges the GDS. Python 3 with
numpy, pytest and python-sat runs the reference model, the ECO's netlist patch and the project's own checks. Install
them with `python3 -m pip install -r model/requirements.txt`, as `.ci/run` does; without python-sat the ECO stage stops.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, RTL lint, the checks' own tests, the unit testbenches at their short length with their planted faults, the SRAM open-row check and its planted fault, the phase-bias check's planted fault, the SRAM collision test, the bench with coverage and mutants and the patched benches of the three revisions through the sign-off command, synthesis and placement, the placed-design checks, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make unit-benches`, `make unit-seeds` | the five unit testbenches of `tb/units/` at their short length with their planted faults, or at full length at seeds 1 to 11 |
| `make clamp-fault` | the clamp cases on step2m's RTL with four planted faults, each of which must fail |
| `make spares`, `make spares-place`, `make spares-place-fault` | the spare check on the routed base (and the table of groups in `build/flow/spare_groups.rst`), on the placed base, and on a placed base with one spare cell moved, which must fail |
| `make bias-fault`, `make sram-collision` | the tones run on the base RTL held to the round revision's phase bias, which must fail; the SRAM model's collision assertion on a planted collision, which must fire once |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish` | the base's layout stages into `build/flow/corr_slice/`; `route` ends with the clock balance and the hold repair on the extracted layout (`5_2_hold`), and `finish` writes the DEF, netlist, SPEF and GDS |
| `make eco-layout REVISION=round` (or `step2`, `step2m`) | the revision's ECO on its start layout, proved equal to its patched RTL, into `build/eco/<revision>/layout/`; step2m is wired onto spare cells in metal alone |
| `make eco-all` | the three ECOs, `round` on the base, `step2` on `round` and `step2m` on `step2` |
| `make handoff REVISION=<revision>` | hand-off views into `build/handoff/<revision>/`: GDS, netlist, SPEF at ss, tt and ff, SDC of each mode, LEF abstract and Liberty at ss, tt and ff; `make handoff-views` copies the abstract and the Liberty into `views/<revision>/` |
| `make signoff` | the layout and views of every revision in turn, then the whole sign-off run of each, at most `SIGNOFF_PARALLEL` at once (default 2), started `SIGNOFF_STAGGER` seconds apart (default 300) on `SIGNOFF_JOBS` cores each (default 3), each followed by the project's own checks (floorplan, scan shift, four-state run, clock report, SRAM pin slew, SRAM open rows, on the base the slack reserve, and on the revisions the ECO cell count, clock leaves and spare cells); each revision's output goes to `build/signoff/<revision>.log` and is printed at the end; `SIGNOFF_FLAGS=--record` or `--release` is passed to the command |
| `make signoff-revision REVISION=<revision>` | the same for one revision alone, on `THREADS` cores |
| `make picture` | the layout picture of the placed design |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs or settings
changes. `THREADS` (default 8) sets the thread count of every step; results repeat exactly at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file |
| `eco/` | the revisions' patches (`round/`, `step2/`, `step2m/`) and the rules that apply them to a copy |
| `tb/` | top-level testbench for all four revisions, unit testbenches, simulation models of the SRAM macros |
| `model/` | bit-true reference model with the revision as a setting, and the generator of the bench's cases |
| `tests/` | test inputs (`tests/cases/`, with `round/`, `step2/` and `step2m/` cases), the SRAM open-row checker and tests of the project's own checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `flow.sdc` for the layout flow and `eco.sdc` for the ECO stage |
| `flow/` | layout stages, the ECO stage and the hand-off views (Tcl), their settings (`config.mk`) and make includes |
| `scripts/` | floorplan derivation, macro views, ECO netlist patch, GDS merge, checks |
| `signoff/` | sign-off configuration of each revision, locked limits, open items |
| `views/` | committed hand-off abstract and timing models of each revision |
| `doc/` | specification, interface, review, integration notes, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
