r20: release 1.2.1, the bench on the gated RTL
==============================================

Release 1.2.1 changes the testbenches, the model's cases and tests, and the verification documents. The RTL, the
constraints, the flow and the layouts are those of release 1.2 (run record r19). The specification gained one
paragraph on the truncated index's bias (section Fringe rotator) and the interface description two on the outcomes
of a transfer cut by a reset (section Resets). Neither changes the design.

Unit testbenches
----------------

On the released RTL the unit scripts of release 1.2 failed or did not build. Each instance of a unit or an SRAM
wrapper now holds ``scan_en`` low, the inputs change at the falling edge, the scripts run in the simulator with the
kit's cell models and the clock gate wrapper, and each run is judged by the bench's own last line. Before, the old
scripts as they stood, at seed 1; after, ``make unit-seeds`` (full length, seeds 1 to 11):

.. list-table::
   :header-rows: 1

   * - Script
     - Before
     - After
   * - ``run_front_units.sh``
     - passes in Verilator; fails at once in the simulator (``got x x zero 0, expected 0 0 zero 1``)
     - 11 of 11 seeds, 4 runs each
   * - ``run_ctl_units.sh``
     - fails at seeds 3, 4, 6, 7, 8 and 11 of 1 to 11
     - 11 of 11 seeds (``59645 passed, 0 failed``)
   * - ``run_fft256.sh``
     - fails, ``Assertion failed in fft256_tb: unexpected output 7962``
     - 11 of 11 seeds (``7962 outputs checked, 0 errors``)
   * - ``run_back_chain.sh``
     - fails, ``back chain: 4 packets, 20 frames, 4 discards, 1024 errors``
     - 11 of 11 seeds (``13 packets, 23 frames, 2 discards, 0 errors``)
   * - ``run_accumulator.sh``
     - does not build, ``Cannot find file containing module: 'clock_gate'``
     - 11 of 11 seeds (``9 packets, 20 frames, 2 overruns, 2 discards, 0 errors``)

The control-path failures at seeds 3, 4 and 6 (and 7, 8 and 11, which the old record did not list) had one cause
in the bench. The status block's instance left ``scan_en`` open, and Verilator gave the open input a value drawn
from the seed. Where it drew 1, the test enable opened all four counter gates, so the counters advanced on every
core edge after the reset (0x1F3 is 499 edges at the first read). A copy of the old bench that prints its open
inputs showed ``u_status.scan_en`` at 1 at exactly the failing seeds. Every failing seed printed::

    MISS OVERRUN_COUNT: read 000001f3, expected 00000003
    MISS DISCARD_COUNT: read 000001f9, expected 00000001
    MISS SPEC_COUNT: read 000001ff, expected 00000002
    MISS FRAME_COUNT: read 00000207, expected 00000002
    MISS FRAME_COUNT cleared by a start: read 00000002, expected 00000000
    MISS OVERRUN_COUNT kept over a start: read 00000213, expected 00000003
    MISS core counter kept over a control reset: read 00000025, expected 00000001
    MISS core counters reset by the core reset: read 0000002b, expected 00000000
    148 passed, 8 failed
    BENCH FAIL

The control-path bench also gained seeded random traffic against a model of the settings and both memory windows,
with core resets of 4 to 10 cycles, and a check of every reset pulse against the minimum length. The accumulator
bench now compares its event counts after every case: an inverted discard condition, planted by hand, had passed
because its errors in two cases cancelled in the totals.

``make unit-benches`` (in CI) runs each script at its short length, about 5 s for all five, then the planted faults
of ``tb/units/faults.tsv``. Each unit must first pass on the real RTL, so a simulator that cannot run fails the step
(seen with the simulator taken off the PATH)::

    caught fault 1 (fft256, fft256.sv): the input position gate loses the run start, so no run start clears the position and flush flag
    caught fault 2 (back_chain, pfb.sv): the filter bank branch gate loses the run start, so no run start clears the branch
    caught fault 3 (accumulator, spectral_accumulator.sv): the old word register is gated by the adder stage valid bit, one stage late
    caught fault 4 (ctl_units, cfg_axil.sv): the AXI slave holds core-target requests on the final core reset stage alone, so a request can be taken in the cycles before the core enters reset
    caught fault 5 (front_units, delay_buffer.sv): the delay buffer write index gate leaves out dp_start, so a start no longer clears the index
    UNIT FAULTS PASS (5 caught)

Full-length run times at seed 1 are 1.1 s (front end), 2.3 s (control path), 0.9 s (FFT), 1.5 s (back chain) and
0.2 s (accumulator). Probes of other faults that the unit benches do not see are listed in the verification
overview, section Known gaps.

Reset sweep
-----------

The ``reset_min`` run now starts the core reset, the control reset and both together, each 4 cycles of its own
clock, in every core cycle of every kind of transfer into the core domain (verification overview, section Reset
sweep): 8 transfers, 324 cases. Where the interface description leaves an outcome free, the bench saw both::

    core reset, memory write cut (SLVERR): took effect 2, did not 3
    control reset or both, memory write in flight: took effect 6, did not 1 (each)
    control reset, STATUS clear or push in flight: took effect 4, did not 1

The new checks were seen to fail on copies of the RTL: a core reset of one cycle instead of four (31 errors, such as
``model write: the word reads ad79f0b8 after the reset, expected ae7af1b9``), a slave that blocks core-target
requests on the final stage alone (``read of 7c8 accepted while the core was in reset``) and one that blocks on the
early stage alone (``model read presented in cycle 9853 taken in cycle 9859, expected 9861``). The last was a known
gap of release 1.2, which said that it behaved the same at the ports.

Mutant 109 (``fault_q`` not set in the MEMORY arm) was planted by hand and the ``reset_min`` run built with the
sign-off command's bench command line::

    reset sweep: 324 cases
    BENCH PASS

It passes as the real RTL does. By the reasoning in the verification overview (Known gaps), no waveform at
``core_rst_n`` in func mode puts a core stage at the second control edge of a memory-window read and at neither the
first nor the third, which is the only case in which the mutant changes a response. A copy
of the RTL that counts memory reads with a core stage at the first edge of the MEMORY state found 8 in the run, all
with the stage still seen at the second. A scratch bench in test mode with a core reset of one cycle, below the
specification's minimum, did tell the mutant apart (``rresp 10`` against ``rresp 00`` at one offset). The pending
row ``mutant-axil-fault`` stays, with this reason.

Phase bias
----------

The bias case puts the rotated tone at each multiple of 45 degrees on both stations (eight records of four
intervals). The bench holds each record's mean phase error to b + s within 0.1 steps (verification overview,
section Phase bias). Means from the tones run in Verilator, in table steps, with b + s in parentheses:

========= ======= ======= ================= ================= ==================
Phase     Station s       base              round             step2
(degrees)
========= ======= ======= ================= ================= ==================
0         A       +0.196  +0.736 (+0.696)   +0.202 (+0.196)   +0.202 (+0.196)
0         B       +0.196  +0.727 (+0.696)   +0.196 (+0.196)   +0.196 (+0.196)
45        A       0.000   +0.466 (+0.500)   -0.001 (0.000)    -0.001 (0.000)
45        B       0.000   +0.477 (+0.500)   +0.010 (0.000)    +0.010 (0.000)
90        A       -0.196  +0.312 (+0.304)   -0.200 (-0.196)   -0.200 (-0.196)
90        B       -0.196  +0.317 (+0.304)   -0.194 (-0.196)   -0.194 (-0.196)
135       A       -0.267  +0.251 (+0.233)   -0.237 (-0.267)   -0.237 (-0.267)
135       B       -0.267  +0.234 (+0.233)   -0.244 (-0.267)   -0.244 (-0.267)
180       A       -0.196  +0.295 (+0.304)   -0.216 (-0.196)   -0.216 (-0.196)
180       B       -0.196  +0.318 (+0.304)   -0.194 (-0.196)   -0.194 (-0.196)
225       A       0.000   +0.500 (+0.500)   -0.006 (0.000)    -0.006 (0.000)
225       B       0.000   +0.512 (+0.500)   +0.010 (0.000)    +0.010 (0.000)
270       A       +0.196  +0.742 (+0.696)   +0.208 (+0.196)   +0.208 (+0.196)
270       B       +0.196  +0.730 (+0.696)   +0.202 (+0.196)   +0.202 (+0.196)
315       A       +0.267  +0.741 (+0.767)   +0.254 (+0.267)   +0.254 (+0.267)
315       B       +0.267  +0.739 (+0.767)   +0.257 (+0.267)   +0.257 (+0.267)
========= ======= ======= ================= ================= ==================

The largest distance from b + s is 0.046 steps on base and 0.030 on round and step2. Base shows the half-step bias
at every phase, and round and step2 show none. ``make bias-fault`` runs the base RTL held to round's bias::

    bias-fault: make exit 2, 16 phases measured, 16 outside the round bound, 16 bench errors
    pass bias-fault

Other gaps
----------

Lines of the step2 runs (the overflow and segments runs)::

    OVF0 sweep: cfg_irq rises 381 or 382 cycles after the anchor beat, falls 7 cycles after a STATUS write
    OVF0 after a clear at position d of the clamped add, revision step2 (d: OVF0): -2:1 -1:1 0:1 1:0 2:0 3:0
    discarded integration: STATUS 00000448 at the end of phase 3, revision step2
    DELAY_CLAMP 1 after record 8, which clamps the delay of station B alone

Base and round read 0 at every point of the sweep and ``STATUS 00000408`` after the discarded integration. Each
check failed on a fault planted in a copy of the RTL and passed with the bench of release 1.2: a clear that wins
over the set (``-2:1 -1:1 0:0 1:0 2:0 3:0, expected 1 up to 0 and 0 from 2 on``), OVF cleared by the discard
(``STATUS reads 00000408, expected 00000448``) and DELAY_CLAMP from station A alone (``STATUS reads 00000c01 after
record 8 clamped the delay of station B alone``).

The SRAM models' collision assertion was first armed at the first edge with both ports deselected. The sign-off
command's gate-level run of step2 (the synthesized netlist of r19, from its third random start) then failed::

    fail synth/test=overflow: fails from seed3: %Error: sky130_sram_1kbyte_1rw1r_32x256_8.sv:65: Assertion failed
    in corr_slice_tb.dut.u_u_fft_delay2.u_macro: ... port 0 writes and port 1 reads address 0 in one cycle

at 28 ns, before the reset had reached the pin registers, whose random start values had looked like a deselect at
one edge. The models now arm after three edges in a row with both ports deselected and port 0 not writing. Every
macro then arms at 72 ns in the workload and reset_min runs, ``make sram-collision`` still flags a planted
collision among the first accesses exactly once, and the gate-level runs of all three revisions pass (24 of 24
each, on the netlists of r19).

Mutants 15, 18 and 104
----------------------

The three survivors of releases 1.0 and 1.1 are not in the draw of release 1.2. Each was planted by hand in a copy
of the RTL and run through every case of the release 1.2.1 bench with the sign-off command (``--only design,bench``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Bench
   * - 15
     - ``p0_wmask_q`` of the 8x1024 wrapper loads 1 (its input is the constant 1)
     - passes, 16 of 16
   * - 18
     - inverted clock at the clock gate of word 3 of the sequencer's record registers
     - passes, 16 of 16
   * - 104
     - ``read_addr`` of the second FFT stage without its asynchronous reset
     - passes, 16 of 16

They stay listed with their reasoning in the verification overview.

Bench time
----------

All twelve runs in Verilator took 2.55 s before and about 3.4 s after, as the sign-off command reports it
(``rtl_simulation_s``). The reset sweep added about 0.45 s of it.

Sign-off of record
------------------

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
66f03fd. Its base, round and step2 DEFs and the base's final netlist equal those of r19 byte for byte, and so do the
committed views that it rebuilt. The GDS files differ in their bytes and hold the same geometry (KLayout's layout
comparison of each pair found no difference), so the pictures of r19 show these layouts as well. The figures that
the command wrote into ``runs/signoff.csv`` equal those of r19::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

Every project check passed on each revision: floorplan, scan shift through every chain, four-state run, clock
report, SRAM pin slew, SRAM open rows and the slack reserve on the base, and the ECO checks on round and step2.
Lines of the base's run log::

    PASS  bench        16 of 16 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 1033 s
    PASS  slack        45 of 45 items passed, 329 s
    PASS  drc          3 of 3 items passed, 1680 s
    figures: ... power_mw=119.51 period_ns=11.111 setup_slack_ns=0.6154 hold_slack_ns=0.096045 ...

Mutants and coverage, before (sign-off of record of r19) and after (this run), the same on every revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Mutants, r19
     - Mutants, r20
     - Lines and branches, r19
     - Lines and branches, r20
   * - base
     - 30 of 30, control 19 of 20; survivor 109
     - 30 of 30, control 19 of 20; survivor 109
     - 99.91 %, 99.613 %
     - 99.91 %, 99.613 %
   * - round
     - 30 of 30, control 19 of 20; survivor 109
     - 30 of 30, control 19 of 20; survivor 109
     - 99.91 %, 99.613 %
     - 99.91 %, 99.613 %
   * - step2
     - 30 of 30, control 19 of 20; survivor 109
     - 30 of 30, control 19 of 20; survivor 109
     - 99.911 %, 99.616 %
     - 99.911 %, 99.616 %

Each draw also has mutants 3 and 108 proved equivalent and 4, 19, 98 and 104 set aside by the command's rule.
The lines not reached are the AXI slave's default arm (``cfg_axil.sv`` lines 191 and 192) and the ``test_mode``
arms of the reset synchronizer, as before.

Release runs
------------

Each configuration was then run with ``--release`` on the same build, on 4 cores each. Base started first, round
600 s later and step2 when base had ended, so that no more than two routing checks overlapped::

    signoff run signoff/corr_slice.toml --release -j 4 --out build/signoff/release-base
    signoff run signoff/corr_slice_round.toml --release -j 4 --out build/signoff/release-round
    signoff run signoff/corr_slice_step2.toml --release -j 4 --out build/signoff/release-step2

The verdicts::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Not run or not met
------------------

- Mutant 109 survives on every revision; the row ``mutant-axil-fault`` stays in ``signoff/pending`` with its
  reason.
- The bias case's means in the simulator were compared with Verilator's on base only; round and step2 ran in the
  simulator through ``make sim`` and passed, but their means were read from the sign-off command's runs.
- The unit testbenches were run at seeds 1 to 11 only, and their planted faults at seed 1 at the short length.
- The probes and planted faults of this record other than those of ``tb/units/faults.tsv``, ``make bias-fault`` and
  ``make sram-collision`` were run on scratch copies of the RTL and are not part of the project.
