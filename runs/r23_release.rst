r23: release 1.3.2, the layout of the mended sequencer repaired
================================================================

This record covers the repair of the layout of release 1.3.1 (run record r22): the core_clk skew of the project's
clock report, the depth of the scan enable tree, the base's power and its placed cells. The RTL, constraints and ECO
patches did not change. The flow changed in two places, the base was laid out again, round, step2 and step2m were
made again on it by their ECO scripts, and a clean sign-off of record was run on commit 0deb36b (the flow at
8d89ecf, the hand-off views and step2's frozen list after it).

.. image:: img/r23_base.png

The base of release 1.3.2, routed (sign-off of record).

Causes
------

Scan enable tree
~~~~~~~~~~~~~~~~

The placement's setup repair buffers the scan enable with inverter pairs, some of them ``bufinv_8``. The fanout tree
builder of the clock tree stage (``flow/fanout_tree.tcl``) removes the old buffers and inverters ahead of the loads,
but its test for an inverter matched ``inv`` and ``clkinv`` and not ``bufinv``. It therefore stopped at
``rebuffer9043`` (a ``bufinv_8``), counted it as a load that sees the inverted signal, gave it an inverter of its own
in a leaf (``fanout_tree_inverted_2_far0``) and kept it and the slew buffer behind it (``load_slew7585``): two levels
more than the tree itself, 9 in all. ``bufinv`` now counts as an inverter (commit a36f141). The old chain is removed
with the rest, and the tree is built from the true loads: 478 buffers on 6 levels at the clock tree stage.

core_clk skew
~~~~~~~~~~~~~

The tree builder reads its own tree at 0.143 ns (r22) and 0.183 ns (this record) of skew on wire estimates, and
says itself that it keeps back 436 ps for what cells, legalizing and routing may add, more than the limit of 150 ps
that it is given (CTS-0911; CTS-0912 on this record's base: "routing may add 273.0 ps"). The routed tree of r22 read
0.319 ns on the flow's extraction and 0.393 ns in the project's clock report. Per sink, the sign-off command's
parasitics put the routed arrivals of r22 from 0.016 ns earlier to 0.086 ns later than the flow's own extraction,
and those of a trial base of this record from 0.004 ns earlier to 0.114 ns later, the most on the latest branches:
the flow's extraction under-reads the sinks that set the skew. The one step that acted on the routed tree, a late
clock gate taking its clock one level up, found no gate that it could move in r22.

Attempts
--------

Each was judged on the same placement of the mended RTL with the fanout tree repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Kept
   * - Tree builder with clock buffers only (``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``, root ``clkbuf_16``)
     - 7.0 ns of insertion delay, 0.327 ns of skew at the clock tree stage (0.183 ns with the stock cells)
     - no
   * - Tree builder without inverters
     - 8.0 ns of insertion delay, 0.167 ns at the clock tree stage
     - no
   * - Tree builder without looking at the data paths (``-no_timing``)
     - 0.362 ns at the clock tree stage
     - no
   * - The layout tool's own evening out of a routed tree, on the routed base
     - its first round took core_clk to 0.267 ns but ctl_clk from 0.159 to 0.250 ns and the skew between the two
       trees to 0.394 ns, and was undone by the command; core_clk stayed at 0.335 ns
     - no
   * - Balance on the routed layout, judged on the flow's extraction (first form of ``flow/clock_balance.tcl``)
     - 0.351 to 0.229 ns on the flow's extraction, but 0.380 ns in the project's clock report on sign-off's
       parasitics: the SRAM clock pins were not among its sinks, and its extraction under-reads the late branches
     - no
   * - Balance on the routed layout, judged on OpenROAD's extraction, SRAM clock pins counted, a late cell free to
       take its clock from any nearby tree net
     - 0.419 to 0.268 ns on OpenROAD's extraction of the base; but in the first record attempt, on 5aff99f, the
       round revision's equivalence proof failed (``u_history_ram.u_macro.clk0`` and eleven register clocks
       differ): a cell had taken its clock from a net behind another clock gate. The proof stopped that record
       before any revision was judged
     - no
   * - The same, a cell taking its clock only from a tree net behind the same clock gates as its own (8d89ecf)
     - 0.419 to 0.291 ns on OpenROAD's extraction; 0.289 ns in the project's clock report of the record
     - yes

The balance (``flow/clock_balance.tcl``) runs in the route stage before the hold repair. Its log on the base of the
record::

    clock balance: core_clk, 8840 sinks at 4.753 to 5.173 ns (skew 0.419 ns), 8617 of them within 4.794 to 5.034 ns
    clock balance: u_fft_delay3.u_p0_pin_gate.u_icg, 44 sinks at 5.083 to 5.104 ns, clock from clkbuf_leaf_6_core_clk: 4.967 to 4.987 ns
    clock balance: u_coeff_ram.u_p1_macro_gate.u_icg, 1 sinks at 5.173 to 5.173 ns, clock from clkbuf_14_14__f_core_clk: 5.002 to 5.002 ns
    clock balance: clkbuf_leaf_150_core_clk, 5 sinks at 4.748 to 4.748 ns, clkbuf_8 to clkbuf_4: 4.797 to 4.797 ns
    clock balance: clkbuf_leaf_165_core_clk, 2 sinks at 4.762 to 4.762 ns, delay cell clock_balance_delay_0: 4.925 to 4.925 ns
    clock balance: round 1, 8 cells changed and 19 nets routed again, skew 0.312 ns (0.419 ns before), 1.03 ns outside the window (8.83 before)
    clock balance: u_fft_delay2.u_p1_macro_gate.u_icg, 1 sinks at 5.080 to 5.080 ns, its driver clkbuf_leaf_74_core_clk clkbuf_4 to clkbuf_8: 4.974 to 4.974 ns
    clock balance: round 2, 12 cells changed and 21 nets routed again, skew 0.291 ns (0.312 ns before), 1.24 ns outside the window (1.03 before)
    clock balance: u_history_ram.u_p1_pin_gate.u_icg, 9 sinks at 5.083 to 5.083 ns, left as it is (5 nets tried)
    clock balance: u_fft.u_stage3.u_read_gate.u_icg, 6 sinks at 5.077 to 5.077 ns, left as it is (2 nets tried)
    clock balance: u_delay_b.u_p1_read_gate.u_icg, 8 sinks at 5.062 to 5.062 ns, left as it is (0 nets tried)
    clock balance: round 3, 6 cells changed and 14 nets routed again, gave 0.312 ns of skew against 0.291 ns (1.47 ns outside the window against 1.24) and is taken back
    clock balance: round 4, 6 cells changed and 13 nets routed again, gave 0.298 ns of skew against 0.291 ns (1.42 ns outside the window against 1.24) and is taken back
    clock balance: core_clk skew 0.291 ns after 2 rounds kept, 0.419 ns before
    route hold: worst hold slack 0.102 ns on the extracted wires

(a few lines of each round shown). The balance stops where the latest sinks are registers behind clock gates that
already have the strongest gate cell (``sdlclkp_4``) and that no nearby tree net behind the same gates reaches
earlier; the project's clock report then reads 0.289 ns on sign-off's parasitics, against 0.291 ns on the flow's
OpenROAD extraction.

Placed cells
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed cells other than spares, base
     - Kept
   * - Fanout tree builder reads ``bufinv`` as an inverter
     - 47,250 after the route stage (47,512 in r22): the scan enable tree's old repair chain goes with the rest
     - yes
   * - Setup repair at placement aimed at +0.30 ns in place of +0.40 ns (``PLACE_SETUP_MARGIN``)
     - 47,466: 40 fewer repair buffers and 279 fewer rebuilt gates at placement, 275 more hold buffers
     - no
   * - Hold repair from the clock tree stage on aimed at +0.10 ns in place of +0.15 ns (``HOLD_SLACK_MARGIN``)
     - 47,272: the hold buffers of the clock tree stage mend real misses, and their number hardly moves
     - no
   * - Balance of the routed tree (above)
     - 47,257 in the record: the balance's delay cells and sizes, and no hold buffer after it
     - yes

The cells that keep the base over 46,950 are those of release 1.3, where the target was first missed (47,294, run
record r21): the spare flip-flops load the clock, scan enable and reset trees across the die, and synthesis of the
RTL with the revision code and the reset bypass cells keeps more cells.

Sign-off of record
------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_STAGGER=480 SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=3`` from a
clean checkout of commit 0deb36b. Its four DEFs equal those of the working build byte for byte. The figures went into
``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN corr_slice-step2m (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

A first attempt on 5aff99f was stopped by its own build: the round revision's equivalence proof failed, because the
balance had given a cell its clock from a net behind another clock gate (see Attempts). No revision had been judged,
and that attempt's figures did not go into ``runs/signoff.csv``.
Before the record, the hand-off views were built again on the new layouts (2223a26), since the sign-off's rebuilt
check compares them, and step2's [frozen] except list was brought to the 26 start cells that step2 now removes
(0deb36b): three hold buffers differ from the 24 cells of r22.

step2m's open item, from its run log::

    OPEN  electrical   17 of 19 items passed, 544 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst spare_g25_o21ai_2/A1 1.074 ns (at most 1), spare_g25_a22oi_2/A1 1.074 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 5 pins over; worst spare_g25_o21ai_2/A1 1.074 ns (at most 1), spare_g25_a22oi_2/A1 1.074 ns (at most 1)

The project's checks passed on every revision (floorplan, scan shift through every chain, four-state run, clock
report, SRAM pin slew, SRAM open rows and the slack reserve on the base; ECO cells, floorplan, scan, SRAM slew and
spare cells on the revisions). The clock report at ss::

    base:   clock report: core_clk tree (core_clk), 8840 sinks, insertion delay min 4.803 max 5.093 mean 4.923 ns, skew 0.289 ns (limit 0.300): pass
    base:   clock report: ctl_clk tree (ctl_clk), 561 sinks, insertion delay min 4.728 max 4.869 mean 4.803 ns, skew 0.142 ns (limit 0.300): pass
    step2:  clock report: core_clk tree (core_clk), 8846 sinks, insertion delay min 4.813 max 5.104 mean 4.935 ns, skew 0.291 ns (limit 0.300): pass
    step2m: clock report: core_clk tree (core_clk), 8846 sinks, insertion delay min 4.813 max 5.104 mean 4.938 ns, skew 0.291 ns (limit 0.300): pass

The ECO checks read ``cells: 41 added, 0 moved, 0 removed, 0 resized`` on round, ``154 added, 0 moved, 26 removed,
0 resized`` on step2 and ``0 added, 0 moved, 0 removed, 0 resized`` on step2m.

Release runs on the build of record (``signoff run --release``, at most two sign-off runs at once)::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

step2m, open, cannot pass ``--release`` and was not run. No release run lost a check to memory.

.. list-table:: Figures of the sign-off of record, against r22
   :header-rows: 1

   * - Figure
     - base r22
     - base
     - round
     - step2
     - step2m
   * - Power at tt (mW)
     - 120.502
     - 119.708
     - 119.719
     - 119.865
     - 119.869
   * - Setup slack, command (ns)
     - +0.463
     - +0.470
     - +0.470
     - +0.466
     - +0.464
   * - Hold slack, command (ns)
     - +0.085
     - +0.098
     - +0.098
     - +0.067
     - +0.094
   * - Setup, functional data pins, path classes (ns)
     - +0.536
     - +0.549
     - +0.549
     - +0.555
     - +0.519
   * - Static IR drop (%)
     - 0.502
     - 0.501
     - 0.501
     - 0.501
     - 0.501
   * - Placed cells (other than spares)
     - 48,400 (47,512)
     - 48,145 (47,257)
     - 48,186 (47,298)
     - 48,314 (47,426)
     - 48,314 (47,426)
   * - core_clk skew at ss, clock report (ns)
     - 0.393
     - 0.289
     - 0.289
     - 0.291
     - 0.291
   * - ctl_clk skew at ss, clock report (ns)
     - 0.196
     - 0.142
     - 0.142
     - 0.164
     - 0.164

Hold is the command's worst over modes and corners; in every revision it is at ff. step2's +0.067 ns runs from
``u_status.sticky_low[4]`` to ``u_regs.irq`` in func mode (+0.024 ns in r22).

Base figures
------------

The project's reports on the routed base with the sign-off command's parasitics (``scripts/transition_report.tcl``,
``scripts/path_classes.tcl`` with ``scripts/path_classes.txt``, ``make reserve``), the spare check (``make spares``
on the working build, whose DEF equals the record's) and the layout census (``r23_census.rst``)::

    transition report: data nets 49071, worst 0.7978 ns on u_delay_a.p1_read_q at u_rotator_a.sample_q_1_q[2]$_DFF_PN0_/SCD (limit 1.0000 ns), 0 above 1.0 ns
    transition report: clock nets 1594, worst 0.4443 ns on clknet_8_9_0_core_clk at clkbuf_9_10_0_core_clk/A (limit 0.5000 ns), 0 above 0.5 ns
    func	slow	setup	functional_data	0.549	u_tones.g_station[0].g_tracker[0].u_tracker.sample_i_1_q[1]$_DFF_PN0_/Q	u_tones.g_station[0].g_tracker[0].u_tracker.mix_q_2_q[10]$_DFF_PN0_/D
    func	fast	hold	functional_data	0.098	u_fft.out_i[0]$_DFF_P_/Q	u_cross.held_i[0]$_DFF_P_/D
    reserve: accumulator: setup slack 3.254 ns (at least 2.5): pass
    reserve: rotator: setup slack 4.719 ns (at least 1.0): pass
    spares: 80 groups, 888 cells (1.84% of 48145 placed cells), 88 flip-flops (8 on ctl_clk), 0 used; every one of 9287 registers within 236.7 um of a complete group

The census counts the scan enable tree at 479 buffers on 7 levels (487 on 9 in r22) and the core reset tree at 247
on 7. The spare flip-flops draw 0.358 mW. The clock network draws 16.3 mW (17.1 mW in r22).

Against release 1.3.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (base)
     - Limit
     - 1.3.1 (r22)
     - 1.3.2 (r23)
   * - core_clk skew at ss, project's clock report
     - 0.300 ns (1.3 target 0.25 ns)
     - 0.393 ns
     - 0.289 ns
   * - Scan enable tree
     - at most 8 levels
     - 487 buffers on 9 levels
     - 479 on 7
   * - Workload power at tt
     - at most 120.5 mW
     - 120.502 mW
     - 119.708 mW
   * - Placed cells other than spares
     - at most 46,950 (47,294 in 1.3)
     - 47,512
     - 47,257

What failed or went unchecked
-----------------------------

- step2m fails the electrical check on its spare wiring (5 pins at ss, ``corr_slice_step2m:electrical``).
- The core_clk skew meets the specification's 0.300 ns on every revision and misses the release 1.3 target of
  0.25 ns (``core-clock-skew``); the placed cells other than spares miss 46,950 (``base-placed-cells``).
- Mutants 25 and 110 survive, as in r22.
- The balance's changes are judged by the timer on the parasitics of the round before, which do not hold a new
  wire; rounds 3 and 4 of the record were made worse by routing and taken back. The flow's own stage reports after
  the balance still use the layout tool's extraction, which reads the late branches of the tree earlier than
  OpenROAD's.
- The specification still carries remarks on earlier releases (the cell table of release 1.0, the power recovery
  of release 1.2); they were not rewritten in this release.
