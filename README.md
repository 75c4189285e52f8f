# corr_slice

`corr_slice` is one slice of the Liberec-CORR station correlator: it takes one recorded baseband channel from two
ground stations, removes the delay and fringe phase of the geometric model from each, extracts the carrier and DOR
tones of each station, and accumulates the cross-spectrum of the quasar band in 256 channels. It is a flat hardened
block in sky130hd at 90 MHz with ten SRAM macros, shaped as a 4:1 strip so that eight slices stack on the chip. It is
delivered in four revisions: `base`, `round` (the rotator rounds its phase to the nearest table step), `step2`
(rounding, and the spectral accumulators saturate with a sticky overflow bit per bank), made as functional ECOs on
the routed databases, and `step2m` (a delay-clamp flag per station), made on step2 in metal alone from spare cells
that the base holds.

![Routed base layout of release 1.3.1, run r22](runs/img/r22_base.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is [doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), the verification overview is [doc/verification.rst](doc/verification.rst)
and the clock gates are listed in [doc/clock_gates.rst](doc/clock_gates.rst).

## Status

| Release | Commit | State | Placed cells (base) | Power at tt (base) | Setup / hold, base (ns) |
|---|---|---|---|---|---|
| 1.0 | 79f5d6d (README at 62c176f) | released: clean `make signoff SIGNOFF_FLAGS=--record`, then `--release` on each revision, all SIGNOFF PASS (r06 to r09) | 63,016 | 159.1 mW | +0.115 / +0.052 |
| 1.1 | ba46c1f (README at 932433a) | released: clean `make signoff SIGNOFF_FLAGS=--record`, then `--release` on each revision, all SIGNOFF PASS (r13); power over its 1.1 target | 50,580 | 154.71 mW | +0.411 / +0.117 |
| 1.2 | 4fa7efa (README at a22841f) | released: clean `make signoff SIGNOFF_FLAGS=--record`, then `--release` on each revision, all SIGNOFF PASS (r19) | 46,490 | 119.51 mW | +0.615 / +0.096 |
| 1.2.1 | 66f03fd (README at 9719ce0) | bench and verification; design as 1.2. Released: clean `make signoff SIGNOFF_FLAGS=--record`, then `--release` on each revision, all SIGNOFF PASS (r20) | 46,490 | 119.51 mW | +0.615 / +0.096 |
| 1.3 | dfa252e (README at dd5fb3b) | spare cells in the base, metal-only revision step2m. Not released: the sign-off of record and release runs (r21) passed base, round and step2 save routing checks lost to memory and passed again alone or in the release run; step2m is open on slew and setup margin, and the project's clock report fails the ctl_clk skew | 48,182 (47,294 without the 888 spares) | 120.38 mW | +0.490 / +0.110 |
| 1.3.1 | c97b170, step2's sign-off configuration at f1339e5 (README at this commit) | the model sequencer mended, base laid out again and the three ECOs made again on it. Not released: the sign-off of record (r22) passed base, round and step2, the last after its frozen list was completed, and so did their release runs; step2m is open on slew; the project's clock report fails the core_clk skew, and the scan enable tree, power and placed cells miss their 1.3 targets | 48,400 (47,512 without the 888 spares) | 120.50 mW | +0.463 / +0.085 |

Release 1.3.1 mends the model sequencer. A record that reached the shadow registers after the last sample of the
segment before it was switched in one sample late, with MODEL_EMPTY set, even when it had been pushed 64 cycles
before its switch sample, if the sample source paused after that last sample. Such a record is now made active
before the next sample, and MODEL_EMPTY is set only when the switch sample arrives with no record ready
(specification, section Model queue). The bench's new run `pause` fails on the sequencer before the mend and passes
on every revision after it. The documents also close seven open points and correct two statements (the control
reset's early stage, and the clock gates of the tone registers that stay shut in reset). The base was laid out
again from the mended RTL with the flow of 1.3, and round, step2 and step2m were made again on it: round adds 41
cells, step2 adds 156 and removes 24, and step2m wires 29 spare cells in metal with no cell added. Every ECO script
and patch of 1.3 is still in use, since the three revisions are made again by them, so none was set aside. The ECO
patch script got two repairs that the new base called for (run record r22).

The sign-off of record of 1.3.1, one `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_STAGGER=480
SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=3` from a clean checkout of c97b170 (r22), whose figures are in
[runs/signoff.csv](runs/signoff.csv):

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF FAIL corr_slice-step2 (not signed off): 30 passed; failed: frozen; not applicable: levels, faults, record
    SIGNOFF OPEN corr_slice-step2m (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

step2's frozen check failed on the 24 start cells that it now removes, which its configuration did not list. They
are listed by name at f1339e5, and step2 was judged again in full on the same build:

    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

The project's checks passed on every revision except the clock report, whose `core_clk` skew at ss is 0.393 ns on
the base and round and 0.392 ns on step2 and step2m. The release runs on that build (`signoff run --release`, at most
two at once, r22):

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

step2m, open, cannot pass `--release` and was not run. Release 1.3.1 is not declared while step2m is open and the
project's clock report fails.

Open in 1.3.1, in run record r22 and, under the keys named, in [signoff/pending](signoff/pending):

- The project's clock report reads a `core_clk` skew of 0.393 ns at ss on the base and round, over its 0.300 ns limit
  and the 0.25 ns target of 1.3 (`core-clock-skew`); the new layout's tree brings the filter bank's registers early
  and the egress registers and some spare flip-flops late. `ctl_clk` now holds 0.196 ns.
- The scan enable tree has 9 levels against at most 8 (`scan-enable-levels`), the workload draws 120.502 mW against
  at most 120.5 mW (`base-power`), and the placed cells other than spares are 47,512 against 46,950
  (`base-placed-cells`).
- step2m's spare wiring passes the slew limit on 11 pins at ss, worst 1.065 ns (`corr_slice_step2m:electrical`).
- step2's hold margin is +0.024 ns at ff, from the new overflow register to the interrupt register, under the
  +0.05 ns that the base keeps (that target is the base's).
- Mutants 25 and 110 of the command's draw survive; each acts only where no case within the specification reaches
  (`mutant-reset-bypass`, `mutant-axil-fault`).
Closed in 1.3.1: step2m's setup margin on functional data pins, +0.006 ns in 1.3, is now +0.532 ns
(`step2m-setup-margin`), and the `ctl_clk` skew is 0.195 to 0.196 ns on every revision (`ctl-clock-skew`).

Release 1.3 designs spare cells into the base and proves the method with step2m, a metal-only revision of step2
(specification, section Spare cells and metal-only changes). The base holds 80 groups, each with a scan flip-flop
with reset on a leaf of the free core clock tree and a scan chain, a tie cell and nine gates, placed and fixed by
`flow/spares.tcl` before global placement so that every register lies within 250 um of a complete group; the eight
groups of the control area add a flip-flop on `ctl_clk`. CONFIG[7:4] now comes from four tie cells that each
revision's ECO sets by moving a wire. round and step2 were made again on the new base; step2 patches 34 of its 35
endpoints on their start logic and adds 160 cells, where it added 300 before. step2m adds no cell: its patch is
mapped onto 28 spare cells of eight groups and wired in metal, with 53 nets rerouted, and it is proved equal to its
RTL. The bench gains step2m and the cases of each station's clamp, and the design review table the 17 findings of
a review of the spare plan (SC-01 to SC-17).

The sign-off of record of 1.3, one `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_STAGGER=480` from a
clean checkout of dfa252e (r21), whose figures are in [runs/signoff.csv](runs/signoff.csv):

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF FAIL corr_slice-step2 (not signed off): 30 passed; failed: routing; not applicable: levels, faults, record
    SIGNOFF OPEN corr_slice-step2m (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

step2's routing check was ended by the kernel for want of memory while the four runs overlapped; its other 30 checks
passed. The project's checks passed on every revision except the clock report (`ctl_clk` skew 0.308 to 0.318 ns
against 0.300 ns). The release runs on that build (`signoff run --release`, r21):



    SIGNOFF FAIL corr_slice-base (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

The base's release run lost its routing check to memory as step2's record run had, with three runs side by side;
`signoff run signoff/corr_slice.toml --only routing -j 1` alone on the same build then passed it (6 of 6 items).
step2's release run passed the routing check that its record run had lost. step2m, open, cannot pass `--release`
and was not run.

Open in 1.3, as run record r21 gives them (what stays open in 1.3.1 is listed above):

- step2m's spare wiring passes the slew limit on 16 pins at ss, worst 1.109 ns (`corr_slice_step2m:electrical`). The groups near the status block and the register file hold too few
  buffers for the patch's long wires, and no cell may be added or resized; three mappings lowered the count but not
  to zero. Its slack, frozen base layers and equivalence pass.
- step2m keeps +0.006 ns of setup on the STATUS read path into `u_axil.rdata_q[12]`, against the base's margin of
  +0.30 ns (`step2m-setup-margin`).
- The project's clock report reads a `ctl_clk` skew of 0.308 ns at ss on the base and round, 0.314 ns on step2 and
  0.318 ns on step2m, over its 0.300 ns limit (`ctl-clock-skew`); `core_clk` holds 0.249 ns.
- The base's placed cells other than spares are 47,294 against the target of 46,950 (`base-placed-cells`): the
  spare flip-flops load the clock, scan enable and reset trees across the die, and synthesis of the new RTL keeps
  422 more cells. No attempt to lower the count was made.
- Mutant 109 survives, as in 1.2.1 (`mutant-axil-fault`).
- The SRAM macros have typical views only, and the 0.3 ns window between the two clocks is not simulated.

### Release 1.3 targets, and release 1.3.1 against them

| Figure | 1.2 (r19) | 1.3 target | 1.3 (r21) | 1.3.1 (r22) |
|---|---|---|---|---|
| Power of the workload at tt | 119.51 mW | at most 120.5 mW | 120.38 mW | 120.50 mW (120.502), missed (`base-power`) |
| Placed cells other than spares | 46,490 | at most 46,950 | 47,294, missed (`base-placed-cells`) | 47,512, missed (`base-placed-cells`) |
| Setup slack, functional data pins, func ss | +0.615 ns | at least +0.30 ns | +0.489 ns | +0.536 ns |
| Setup and hold slack, every mode, gate enable checks included | +0.615 / +0.096 ns | at least +0.05 ns each | +0.490 / +0.110 ns | +0.463 / +0.085 ns |
| core_clk skew at ss, SRAM clock pins, gated and spare registers counted | 0.243 ns | at most 0.25 ns | 0.249 ns (ctl_clk 0.308 ns, over the project's 0.300 ns: `ctl-clock-skew`) | 0.393 ns, missed (`core-clock-skew`); ctl_clk 0.196 ns |
| Worst transition at ss, data / clock nets | 0.798 / 0.478 ns | at most 1.0 / 0.5 ns | 0.817 / 0.383 ns | 0.796 / 0.372 ns |
| Scan enable / core reset trees | 393 buffers on 7 levels / 124 on 6 | at most 700 buffers and 8 levels each, every load within 1.0 ns | 471 on 7 / 238 on 6, no data net over 1.0 ns | 487 on 9 levels, missed (`scan-enable-levels`) / 247 on 7, no data net over 1.0 ns |
| Slack reserve, accumulator adder / table index | 2.922 / 4.533 ns | at least 2.5 / 1.0 ns | 3.225 / 5.523 ns | 3.320 / 4.792 ns |
| Spare cells, share of placed cells | | at most 2% | 888 of 48,182, 1.84% | 888 of 48,400, 1.83% |
| Spare scan flip-flops | | at least 24, some in the control area | 88, 8 of them on ctl_clk in the control area | 88, 8 of them on ctl_clk in the control area |
| Reach of every register to a complete group | | at most 250 um | 238.6 um | 236.7 um |
| Power of the spare cells on the workload | | under 0.5 mW | 0.358 mW (flip-flops; gates 0.000 mW) | 0.357 mW (flip-flops; gates 0.000 mW) |
| step2 cells added or moved | 300 | at most 270 | 160 added, 0 moved, 0 removed | 156 added, 0 moved, 24 removed |
| step2m cells added, removed, moved or resized | | none | none; 29 spare cells and 53 nets rewired | none; 29 spare cells and 53 nets rewired |

Power, slack and the transitions' nets are from the sign-off command and the project's reports on its parasitics
(transition report, path classes, clock report, reserve), the cells and trees from the layout census, and the spare
figures from the spare check (run records r21 and r22). The layouts of the sign-off of record equal, DEF for DEF, those of
the working build on which the project's reports were first run.

Release 1.2.1 changes the testbenches, the model's cases and the verification documents, and the design is that of
1.2: the RTL, constraints, flow and layouts did not change, and the sign-off of record of 1.2.1 rebuilt DEFs equal to
those of 1.2 byte for byte (r20). The five unit testbenches build and pass on the gated RTL at seeds 1 to 11 and run
in CI with a planted fault each. The `reset_min` run starts each reset, alone and together, in every cycle of every
kind of transfer into the core domain (324 cases). The phase-bias check covers the eight multiples of 45 degrees, with
a bound derived from the rotator's output rounding, and fails when the base is held to the round revision's bias.
New cases cover a clear of OVF0 swept across a saturating add, a saturated integration discarded by a flush, a
delay clamp of station B alone, and the SRAM models' collision assertion armed from the reset. The specification
(section Fringe rotator) and the interface description (section Resets) say where the bias shows and which outcomes
a reset leaves free. The verification overview lists what stays uncovered.

The sign-off of record of 1.2.1, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of
66f03fd (r20), gave the figures of 1.2 in [runs/signoff.csv](runs/signoff.csv), and every project check passed on
each revision:

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

The release runs on that build (`signoff run --release` on each configuration, r20):

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Closed in 1.2.1: the unit testbenches on the gated RTL (`units-bench-gated` leaves
[signoff/pending](signoff/pending)), the reset sweep, the bias check over the whole circle, and the gaps named
above. Open, each in [signoff/pending](signoff/pending) or the verification overview's known gaps:

- Mutant 109 of the command's draw survives the reset sweep. By reasoning no core reset in func mode, of any length, reaches the one window in which it changes a response, so no case within the specification can catch it (`mutant-axil-fault`).
- step2 adds 300 cells, the whole of its ECO allowance (r18).
- The SRAM macros have typical views only, so every figure that involves an SRAM read or the SRAMs' power is an estimate at ss and ff.
- The 0.3 ns window between the two clocks' rising edges is a constraint of the block and is not simulated.
- The phase-bias check measures the RTL at the multiples of 45 degrees and one rate per station; between those phases only the model is swept.

A checkout of 79f5d6d or 62c176f still builds release 1.0 (run record r09), one of ba46c1f or 932433a release 1.1
(r13), and one of 4fa7efa or a22841f release 1.2 (r19). Release 1.2 recovers power in the RTL: every register group of 4 bits or more that held its value through
an enable now loads behind a clock gate (210 gates, specification section Clock gating), and each SRAM port's clock
runs only around its accesses, since the macros draw the same clock energy selected or not (r14, r15). Data nets are
held to 1.0 ns and clock nets to 0.5 ns. The outline, pins, macro placement, power grid, bench and the function of
every revision are those of 1.1; the ECO patches were carried onto the gated RTL (r16).

The scan enable and reset trees hold every leaf back from the repairs, so each stays within 8 levels, and a clock
gate whose registers come late on the routed layout takes its clock one level up (r18).

The sign-off of record of 1.2, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of
4fa7efa (r19), whose figures are in [runs/signoff.csv](runs/signoff.csv):

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

Every project check passed on each revision: floorplan, scan shift through every chain, four-state run, clock report,
SRAM pin slew, SRAM open rows and the slack reserve on the base, and the ECO checks on round and step2. The release
runs on that build (`signoff run --release` on each configuration, r19):

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Base and round were run again after their first release runs ran out of memory side by side (r19).

### Release 1.2 targets (base)

| Figure | 1.1 (r13) | 1.2 target | 1.2 (r19) |
|---|---|---|---|
| Power of the workload at tt | 154.71 mW | at most 145.0 mW | 119.51 mW |
| Flip-flops in groups of 4 or more holding through an enable | 5,378 | none but those listed with a reason | none (0 groups of 4 bits or more on a free clock in the Yosys view; 29 enables of 1 to 3 bits remain) |
| Placed cells | 50,580 | at most 50,580 | 46,490 |
| Worst transition at ss, data / clock nets | not recorded (r14 measured 1.132 / 0.390 ns) | at most 1.0 / 0.5 ns | 0.798 / 0.478 ns |
| Setup slack, functional data pins, func ss | +0.411 ns | at least +0.30 ns | +0.615 ns |
| Setup and hold slack, every mode, gate enable checks included | +0.411 / +0.117 ns | at least +0.05 ns each | +0.615 / +0.096 ns |
| core_clk skew at ss, SRAM clock pins and registers behind gates counted | 0.241 ns | at most 0.25 ns | 0.243 ns |
| Scan enable tree / core reset tree | 222 buffers on 6 levels / 83 on 5 | at most 700 buffers and 8 levels each, every load within 1.0 ns | 393 buffers on 7 levels / 124 on 6, slowest tree net 0.783 ns |
| Slack reserve, accumulator adder / table index | 3.298 / 4.999 ns | at least 2.5 / 1.0 ns | 2.922 / 4.533 ns |

Every figure is from the sign-off of record (r19): power and slack from the command, the trees and cells from the
layout census, transitions from the transition report on the command's parasitics, the functional data pins from the
path classes, skew from the project's clock report and the reserve from the reserve check. The first sign-off of
record of 1.2, on 39c351e (r17), had trees of 12 and 10 levels.

Closed in 1.2: power (and the 151.1 mW target of 1.1, which leaves [signoff/pending](signoff/pending)), the gated
groups, cells, slew limits, slack, skew, reserve and the trees.

### Specification targets, releases 1.2 and 1.2.1

The sign-off of record of 1.2.1 (r20) gave the same figures on the same layouts.

| Target (specification) | base (r19) | round (r19) | step2 (r19) |
|---|---|---|---|
| Core clock 90 MHz at ss, 1.60 V, 100 C: setup slack, worst of func and shift | +0.615 ns | +0.610 ns | +0.371 ns |
| Hold, including ff, 1.95 V, -40 C: hold slack | +0.096 ns | +0.096 ns | +0.096 ns |
| Control clock 45 MHz synchronous; scan shift 25 MHz (shift setup, hold) | +1.840, +0.096 ns | +1.641, +0.096 ns | +1.553, +0.096 ns |
| Port budgets: samples 4.4 ns, spectra 5.0 ns, AXI4-Lite 10 ns | port skew 0.095 ns | 0.094 ns | 0.092 ns |
| One cross-spectrum frame every 512 cycles | `FIGURE frame_cycles 512` | 512 | 512 |
| Outline 4:1 (`die_area_um2` at most 6,289,463) | 5,015.84 x 1,253.92 um, 43.15% at start | same outline | same outline |
| Static IR drop within 3% per rail, 5 mW per SRAM | 0.495% | 0.495% | 0.496% |
| Clock skew (project's clock report at ss, SRAM clock pins and gated registers counted) | core_clk 0.243 ns (the command's clock_skew 0.215 ns) | 0.243 ns (0.210 ns) | 0.234 ns (0.210 ns) |
| Placed cells | 46,490 | 46,552 | 46,776 |
| ECO: at most 300 cells added or moved | | 62 added, 0 moved, 0 removed | 300 added, 0 moved, 76 removed |
| Full scan, eight chains, clock gating | 9,285 scan flip-flops on 8 chains, 210 clock gates, shift simulated through every chain | same | 9,293 on 8 chains |
| Power of the workload at tt | 119.51 mW | 119.52 mW | 119.77 mW |
| Sign-off | SIGNOFF PASS corr_slice-base | SIGNOFF PASS corr_slice-round | SIGNOFF PASS corr_slice-step2 |

Runs and their records are in [runs/runs.rst](runs/runs.rst); the recorded sign-off figures of releases 1.2 and 1.2.1 are in
[runs/signoff.csv](runs/signoff.csv).

## Tools

The sign-off command `signoff` (version 1.6d) is needed: it is the project's sign-off, configured in
[signoff/corr_slice.toml](signoff/corr_slice.toml) (base), [signoff/corr_slice_round.toml](signoff/corr_slice_round.toml),
[signoff/corr_slice_step2.toml](signoff/corr_slice_step2.toml) and [signoff/corr_slice_step2m.toml](signoff/corr_slice_step2m.toml), which include the locked limits
`signoff/corr_slice.limits.toml` and the shared settings `signoff/corr_slice_layout.toml`. Synthesis, place and
route, simulation and equivalence use the installed tools listed, with versions and the step each one runs, in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures and KLayout merges the GDS. Python 3 with
numpy, pytest and python-sat runs the reference model, the ECO's netlist patch and the project's own checks. Install
them with `python3 -m pip install -r model/requirements.txt`, as `.ci/run` does; without python-sat the ECO stage stops.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, RTL lint, the checks' own tests, the unit testbenches at their short length with their planted faults, the SRAM open-row check and its planted fault, the phase-bias check's planted fault, the SRAM collision test, the bench with coverage and mutants and the patched benches of both revisions through the sign-off command, synthesis and placement, the placed-design checks, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make unit-benches`, `make unit-seeds` | the five unit testbenches of `tb/units/` at their short length with their planted faults, or at full length at seeds 1 to 11 |
| `make clamp-fault` | the clamp cases on step2m's RTL with four planted faults, each of which must fail |
| `make spares`, `make spares-place`, `make spares-place-fault` | the spare check on the routed base (and the table of groups in `build/flow/spare_groups.rst`), on the placed base, and on a placed base with one spare cell moved, which must fail |
| `make bias-fault`, `make sram-collision` | the tones run on the base RTL held to the round revision's phase bias, which must fail; the SRAM model's collision assertion on a planted collision, which must fire once |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish` | the base's layout stages into `build/flow/corr_slice/`; `route` ends with the hold repair on the extracted layout (`5_2_hold`), and `finish` writes the DEF, netlist, SPEF and GDS |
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
| `rtl/` | SystemVerilog RTL of the base revision, one module per file, frozen but for the clock gating of release 1.2 |
| `eco/` | the revisions' patches (`round/`, `step2/`) and the rules that apply them to a copy |
| `tb/` | top-level testbench for all three revisions, unit testbenches, simulation models of the SRAM macros |
| `model/` | bit-true reference model with the revision as a setting, and the generator of the bench's cases |
| `tests/` | test inputs (`tests/cases/`, with `round/` and `step2/` cases), the SRAM open-row checker and tests of the project's own checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `flow.sdc` for the layout flow and `eco.sdc` for the ECO stage |
| `flow/` | layout stages, the ECO stage and the hand-off views (Tcl), their settings (`config.mk`) and make includes |
| `scripts/` | floorplan derivation, macro views, ECO netlist patch, GDS merge, checks |
| `signoff/` | sign-off configuration of each revision, locked limits, open items |
| `views/` | committed hand-off abstract and timing models of each revision |
| `doc/` | specification, interface, review, integration notes, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
