r17: release 1.2
================

This record covers the sign-off of record of release 1.2 on all three revisions, the figures of its targets, and
what was left open.

Sign-off of record
------------------

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
39c351e. It built the base from synthesis to GDS (the DEF equals that of the scratch build of run record r15 byte for
byte), both ECOs on their routed start databases and the hand-off views of each revision, then ran the whole sign-off
of the three configurations, started 300 s apart on 4 cores each, each followed by every project check, and wrote
their figures into ``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

Every project check passed on each revision: floorplan, scan shift through every chain, four-state run, clock
report, SRAM pin slew, SRAM open rows and the slack reserve on the base, and the ECO checks on round and step2.

The first judging of round in that make signoff ended with an error of its routing check: the kernel ended one
router session for want of memory while a release run that had been started beside the three runs took memory
(``ERROR routing ... openroad exited with -9``), and the first judging of step2 failed ``frozen`` because its
configuration still excepted cells of the rounding ECO, which this build no longer removes. The release run was
stopped, the step2 configuration corrected (commit d31e47c), and both revisions judged again with ``make
signoff-judge REVISION=<revision> SIGNOFF_FLAGS=--record`` on the same build. The lines above are those of the
second runs for round and step2; the first were::

    SIGNOFF FAIL corr_slice-round (not signed off): 30 passed; failed: routing; not applicable: levels, faults, record
    SIGNOFF FAIL corr_slice-step2 (not signed off): 30 passed; failed: frozen; not applicable: levels, faults, record

Lines of the base's run log::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        45 of 45 items passed, 486 s
    PASS  power        4 of 4 items passed, 579 s
    PASS  clocks       13 of 13 items passed, 664 s
    PASS  lvs          12 of 12 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 2346 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=512 bench_stream_start_ns=26144 bench_stream_end_ns=1.0352e+05 synth_cells=38139 die_area_um2=6.2895e+06 core_area_um2=6.2235e+06 cell_area_um2=5.3517e+05 wire_length_um=2.3626e+06 power_mw=118.63 period_ns=11.111 setup_slack_ns=0.43742 hold_slack_ns=0.11203 timed_endpoints=44705 exceptions=6 excepted_endpoints=6220 max_delays_ns=11.111

Release runs
------------

The release runs (``signoff run --release`` on each configuration on this build) were not made in this session. A
release run started beside the sign-off of record took memory that the round run needed (see above) and was
stopped; the three runs take about 45 minutes more and stay open in ``signoff/pending``.

Figures
-------

.. list-table:: Base, round and step2 against release 1.1 (r13) and the targets of release 1.2
   :header-rows: 1

   * - Figure
     - 1.1 base
     - 1.2 base
     - 1.2 round
     - 1.2 step2
   * - Power at tt (mW)
     - 154.71
     - 118.63
     - 118.65
     - 118.91
   * - Setup slack, worst (ns)
     - +0.411
     - +0.437
     - +0.437
     - +0.438
   * - Hold slack, worst (ns)
     - +0.117
     - +0.112
     - +0.112
     - +0.061
   * - Placed cells
     - 50,580
     - 45,805
     - 45,867
     - 46,081
   * - core_clk skew at ss, project clock report (ns)
     - 0.241
     - 0.249
     - 0.279
     - 0.261
   * - Static IR drop (%)
     - 0.575
     - 0.491
     - 0.491
     - 0.491

Power by the command's groups on the base: 67.43 mW macros (39.0 mW of Liberty power in 1.1, 17.4 mW now, and 50 mW
added by sign-off in both), 22.61 mW sequential cells, 15.52 mW clock network and 13.07 mW combinational logic.

The worst transitions at ss on the base, from ``scripts/transition_report.tcl`` on the command's parasitics and the
func SDC (run record r14 has the same report for release 1.1)::

    transition report: data nets 47378, worst 0.7701 ns on fanout_tree10582 at u_accumulator.u_hold_gate.u_icg/SCE (limit 1.0000 ns), 0 above 1.0 ns, 208 above the present limit of their pin (208 of them at pins whose own limit is below the design's 1.0000 ns)
    transition report: clock nets 1720, worst 0.4104 ns on core_clk at u_ctl_clock.u_mux/A1 (limit 1.0000 ns), 0 above 0.5 ns, 0 above the present limit of their pin (0 of them at pins whose own limit is below the design's 1.0000 ns)
    kind	rank	net	driver	driver_cell	load_pin	slew_ns	limit_ns	loads
    data	1	fanout_tree10582	fanout_tree11421/X	sky130_fd_sc_hd__clkbuf_16	u_accumulator.u_hold_gate.u_icg/SCE	0.7701	1.0000	74
    data	2	fanout_tree10465	fanout_tree11304/X	sky130_fd_sc_hd__buf_16	u_sequencer.g_word_gate[1].u_gate.u_icg/SCE	0.7634	1.0000	74
    data	3	fanout_tree10473	fanout_tree11312/X	sky130_fd_sc_hd__clkbuf_16	u_coeff_ram.u_p1_macro_gate.u_icg/SCE	0.7486	1.0000	74
    data	4	fanout_tree10468	fanout_tree11307/X	sky130_fd_sc_hd__clkbuf_16	u_model_ram.u_p1_macro_gate.u_icg/SCE	0.7440	1.0000	75
    data	5	fanout_tree10446	fanout_tree11285/X	sky130_fd_sc_hd__clkbuf_16	u_rotator_a.sample_i_1_q[1]$_DFF_PP0_/SCE	0.7406	1.0000	74
    clock	1	core_clk	port core_clk	port	u_ctl_clock.u_mux/A1	0.4104	1.0000	2
    clock	2	clknet_7_5_0_core_clk	clkbuf_7_5_0_core_clk/X	sky130_fd_sc_hd__buf_4	clkbuf_8_6__f_core_clk/A	0.3848	1.0000	1
    clock	3	clknet_0__00725_	clkbuf_0__00725_/Y	sky130_fd_sc_hd__inv_6	clkbuf_leaf_0__00725_/A	0.3797	1.0000	1
    clock	4	ctl_clk	port ctl_clk	port	u_ctl_clock.u_mux/A0	0.3738	1.0000	2
    clock	5	clknet_0__00713_	clkbuf_0__00713_/Y	sky130_fd_sc_hd__inv_6	clkbuf_leaf_0__00713_/A	0.3719	1.0000	1

The project's path classes at ss (setup) and ff (hold) on the base, functional data pins being D and the clock gates'
GATE pins::

    func	slow	setup	all	0.437	u_pfb.valid_q[4]$_DFF_PP0_/Q	u_pfb.product_q[50]$_DFF_P_/D
    func	slow	setup	functional_data	0.437	u_pfb.valid_q[4]$_DFF_PP0_/Q	u_pfb.product_q[50]$_DFF_P_/D
    func	slow	setup	scan_data	0.654	scan_in[0]	u_delay_a.p0_addr_q[8]$_DFF_P_/SCD
    func	fast	hold	all	0.112	u_model_ram.p0_wdata_q[19]$_DFF_P_/Q	u_model_ram.p1_addr_q[7]$_DFF_P_/SCD
    func	fast	hold	functional_data	0.119	cfg_wstrb[1]	u_axil.wstrb_q[1]$_DFF_P_/D
    func	fast	hold	scan_data	0.112	u_model_ram.p0_wdata_q[19]$_DFF_P_/Q	u_model_ram.p1_addr_q[7]$_DFF_P_/SCD

The layout census of the base is run record r17's census (``r17_census.rst``), with the pictures of the three
revisions in ``img/r17_base.png``, ``img/r17_round.png`` and ``img/r17_step2.png``.

Open
----

The core_clk skew of round and step2 at ss is 0.279 and 0.261 ns on the project's clock report (the release's
0.25 ns target is the base's, 0.249 ns): the ECOs' new cells and nets beside the tree move some leaves. Hold on
step2 is +0.061 ns, inside the +0.05 ns margin but below the base's +0.112 ns.


- The scan enable and core reset trees have 291 buffers on 12 levels and 88 on 10, against the 8 levels that the
  release aimed at (run record r15, ``release-1.2-trees`` in ``signoff/pending``).
- The locked unit testbenches of the FFT, the back chain and the accumulator fail or do not build on the gated RTL,
  and that of the control units fails at three seeds (``units-bench-gated``).
- Mutant 109 of the command's draw survives (``mutant-axil-fault``).
