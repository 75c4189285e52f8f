r13: release 1.1
================

This record covers the last change to the layout flow of release 1.1 (the SRAM clock rule), the sign-off of record
of all three revisions and their release runs.

SRAM clock rule
---------------

In run r11 the ``core_clk`` skew at ss with the SRAM clock pins counted was 0.295 ns, over the release's 0.25 ns.
The global-route stage gave a delay cell of about 0.15 ns to every SRAM clock pin that arrived before the earliest
register on the global routes; ten pins were only 3 to 56 ps early and ended among the latest sinks once routed.
Commit 568b1f2 gives the cell only to a pin more than ``SRAM_CLOCK_EARLY`` (0.08 ns, about half the cell's delay)
before the earliest register. On this build no SRAM clock pin takes the cell, and six take a stronger leaf for their
edge as before (global-route stage log)::

    sram clock: u_coeff_ram.u_macro/clk1 at 3.581 ns (registers up to 3.695 ns), slew 0.246 ns, gets a sky130_fd_sc_hd__clkbuf_16 leaf
    sram clock: 6 of the SRAM clock pins trimmed against registers at 3.57105 to 3.69465 ns

The base has 10 cells fewer than in r11 (50,580), and the ECOs remove the same base cells as before, so the frozen
lists of round and step2 stand.

Sign-off of record
------------------

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
ba46c1f. It built the base from synthesis to GDS, both ECOs on their routed start databases and the hand-off views of
each revision (equal to the committed ones, ``rebuilt`` check), then ran the whole sign-off of the three
configurations at once, started 300 s apart on 4 cores each, each followed by every project check, and wrote their
figures into ``runs/signoff.csv``. The build took 12 minutes and the three runs 45, 57 minutes in all::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    make signoff: every revision passed

A first attempt, from a clean checkout of commit 51f96e6, started the three runs together on 5 cores each. Round
and step2 passed; the kernel ended one router session of the base's ``routing`` check for want of memory (8 GB in
that session, 47 GB on the machine, log ``Out of memory: Killed process ... (openroad.bin)``), and the command
reported it as an error of that check::

    ERROR routing      5 of 6 items passed, 431 s
            error rules: openroad exited with -9
    SIGNOFF FAIL corr_slice-base (not signed off): 29 passed; failed: routing; not applicable: frozen, levels, faults, record

Commit ba46c1f staggers the starts by 300 s and gives each run 4 cores, and the sign-off of record above was made
with it from a new clean checkout. The figures of the first attempt's runs equal those of the record's runs but for
the bench's run time.

Lines of the base's run log::

    PASS  power        4 of 4 items passed, 364 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1984 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=512 bench_stream_start_ns=26144 bench_stream_end_ns=1.0352e+05 synth_cells=44903
      die_area_um2=6.2895e+06 core_area_um2=6.2235e+06 cell_area_um2=5.5786e+05 wire_length_um=2.4147e+06
      power_mw=154.71 period_ns=11.111 setup_slack_ns=0.41091 hold_slack_ns=0.11658 timed_endpoints=44320
      exceptions=6 excepted_endpoints=6516 max_delays_ns=11.111

The project's checks of the same runs, on the command's parasitics::

    FLOORPLAN CHECK PASSED: utilization, aspect, keepouts, pins, macros, scan, layers
    scan shift: chain 0 length 1159, 201 bits compared, 0 wrong            (and likewise chains 1 to 7)
    reserve: accumulator: setup slack 3.298 ns (at least 2.5): pass
    reserve: rotator: setup slack 4.999 ns (at least 1.0): pass
    clock report: core_clk tree (core_clk), 8738 sinks, insertion delay min 3.768 max 4.009 mean 3.870 ns, skew 0.241 ns (limit 0.300): pass
    clock report:     earliest u_acc_bank1.u_macro/clk1, latest u_fft_delay1.u_macro/clk1
    sram slew: 10 instances, 530 input pins, 0 over their limit
    PASS cells: 129 added, 0 moved, 24 removed, 0 resized; added and moved 129 (at most 300)
    PASS cells: 205 added, 0 moved, 105 removed, 0 resized; added and moved 205 (at most 300)
    PASS new-flops: 8 new flip-flops, 465 clock-tree leaf buffers in the start layout

The path classes (``scripts/path_classes.tcl``, mode func, on the base run's parasitics) give the functional data
pins +0.411 ns of setup at ss and +0.117 ns of hold at ff, and the scan data pins +0.471 ns and +0.132 ns. The
layout census of this build is in `r13_census.rst <r13_census.rst>`_.

The commits after ba46c1f change only documents, run records, ``runs/signoff.csv`` (the figures of this record
run) and the wording of the pending power row, so they build the same layouts.

Release runs
------------

Each configuration was then run with ``--release`` in the same checkout, on the same build, each with its own output
folder, once the record run had written all three revisions' figures into ``runs/signoff.csv``. A release run checks
everything again, holds the figures within 2% of the recorded ones (the ``record`` check), checks the goals
(``frame_cycles`` at most 512, ``die_area_um2`` at most 6,289,463) and requires that no check is pending.
``signoff/pending`` holds one row, ``release-1.1-power``, under a key of the project's own (no check name), which no
check of the command reads::

    signoff run signoff/corr_slice.toml --release -j 4 --out build/signoff/release-base
    signoff run signoff/corr_slice_round.toml --release -j 4 --out build/signoff/release-round
    signoff run signoff/corr_slice_step2.toml --release -j 4 --out build/signoff/release-step2

The base's run started when its sign-off of record had ended, while step2's was still in its ``drc`` check; round's
started when the record run had ended, and step2's 300 s later. A first start of round's release run one minute
after the base's was stopped at once, before any check had ended, to keep two runs' first checks apart in memory.

Verdicts::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Lines of step2's release run log::

    PASS  drc          3 of 3 items passed, 1958 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=512 synth_cells=44686 die_area_um2=6.2895e+06 cell_area_um2=5.595e+05
      wire_length_um=2.4498e+06 power_mw=154.84 period_ns=11.111 setup_slack_ns=0.40518 hold_slack_ns=0.11775
      timed_endpoints=44368 exceptions=6 excepted_endpoints=6536 max_delays_ns=11.111

The figures line is shortened: it leaves out the bench's stream times and the core area, which equal the base's.

Figures of release 1.1
----------------------

From the sign-off of record, and for skew, the reserve and the functional data pins from the project's checks on
its parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base (r06, r10)
     - 1.1 target (base)
     - base
     - round
     - step2
   * - placed cells
     - 63,016
     - at most 60,000
     - 50,580
     - 50,685
     - 50,785
   * - standard-cell area (um2)
     - 646,260
     -
     - 557,860
     - 558,513
     - 559,500
   * - power of the workload at tt (mW)
     - 159.05
     - at most 151.1
     - 154.71, missed
     - 154.73
     - 154.84
   * - scan enable tree
     - 1,288 buffers, 24 levels
     - at most 700, 6 levels
     - 222 buffers, 6 levels
     - as base
     - as base
   * - core reset tree
     - 316 buffers, 22 levels
     - at most 6 levels
     - 83 buffers, 5 levels
     - as base
     - as base
   * - setup slack, functional data pins, func ss (ns)
     - +0.414
     - at least +0.30
     - +0.411
     -
     -
   * - setup / hold slack, every mode (ns)
     - +0.115 / +0.052
     - at least +0.05 each
     - +0.411 / +0.117
     - +0.402 / +0.117
     - +0.405 / +0.118
   * - shift setup / hold (ns)
     - +3.290 / +0.114
     -
     - +2.087 / +0.117
     - +2.020 / +0.120
     - +2.009 / +0.124
   * - ``core_clk`` skew at ss, SRAM clock pins counted (ns)
     - 0.186
     - at most 0.25
     - 0.241
     - 0.241
     - 0.237
   * - slack reserve, accumulator adder / table index (ns)
     - 3.774 / 4.977
     - at least 2.5 / 1.0
     - 3.298 / 4.999
     -
     -
   * - static IR drop, worst rail
     - 0.585%
     -
     - 0.575%
     - 0.575%
     - 0.576%
   * - ECO cells added / moved / removed
     - round 180 / 0 / 0, step2 273 / 0 / 101
     - at most 300 added or moved
     - --
     - 129 / 0 / 24
     - 205 / 0 / 105

The scan enable and reset trees are those of the layout census; the ECOs do not change them but for step2's eight
new registers on existing leaves. The shift setup slack is lower than in 1.0 because the scan inputs are now timed
on their chain's first register's clock (run record r11); it is 2 ns over the bar.

Power stays open after three attempts (run record r11; pending row ``release-1.1-power``): 154.71 mW against
151.1 mW. The SRAMs take 89.1 mW, the registers 34.6 mW and the clock network 16.7 mW; gating the clocks of the
5,378 flip-flops whose enables synthesis leaves as multiplexers is the largest saving left.

.. image:: img/r13_base.png

The picture is the routed base of the sign-off of record. Those of round and step2 are
`img/r13_round.png <img/r13_round.png>`_ and `img/r13_step2.png <img/r13_step2.png>`_.
