r19: release 1.2 with trees of 8 levels
=======================================

This record covers the sign-off of record of release 1.2 on the layouts of run record r18, the release runs on that
build, and what happened to the build of record r17, which it replaces.

The build of r17
----------------

The release runs on the build of r17 (clean checkout of 39c351e) were made at the start of this work::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL corr_slice-round (not signed off): 31 passed; failed: routing; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Round's routing check ended with ``openroad exited with -9``: the kernel ended one router session for want of
memory while scratch runs of r18 had been started beside the three release runs. It was not repeated, since the
trees of r18 change every layout.

A first sign-off of record on commit 9dd0018 passed the base and round and failed step2's clock slew at tt
(``fail slew/func/tt_025C_1v80: 150.95 ps (at most 150), u_regs.clear_overflow[7]$_DFF_PP0_/CLK; 5 of 9299 pins
over``). The ECO had put two new registers on a clkbuf_4 leaf whose buffer stood 82 um away. Commit 82dc3e5 takes
the leaf by the place of its buffer and puts the new register beside it (r18).

Sign-off of record
------------------

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
4fa7efa. Its base and round DEFs equal those of 9dd0018 byte for byte. The three configurations ran 300 s apart on
4 cores each, each followed by every project check, and wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

Every project check passed on each revision: floorplan, scan shift through every chain, four-state run, clock
report, SRAM pin slew, SRAM open rows and the slack reserve on the base, and the ECO checks on round and step2.

Lines of the base's run log::

    PASS  equiv        6 of 6 items passed, 112 s
    PASS  slack        45 of 45 items passed, 403 s
    PASS  power        4 of 4 items passed, 363 s
    PASS  clocks       13 of 13 items passed, 678 s
    PASS  lvs          12 of 12 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 2155 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=512 bench_stream_start_ns=26144 bench_stream_end_ns=1.0352e+05 synth_cells=38139 die_area_um2=6.2895e+06 core_area_um2=6.2235e+06 cell_area_um2=5.4664e+05 wire_length_um=2.3604e+06 power_mw=119.51 period_ns=11.111 setup_slack_ns=0.6154 hold_slack_ns=0.096045 timed_endpoints=44706 exceptions=6 excepted_endpoints=6222 max_delays_ns=11.111

Release runs
------------

Each configuration was then run with ``--release`` on the same build, each with its own output folder on 4
cores::

    signoff run signoff/corr_slice.toml --release -j 4 --out build/signoff/release-base
    signoff run signoff/corr_slice_round.toml --release -j 4 --out build/signoff/release-round
    signoff run signoff/corr_slice_step2.toml --release -j 4 --out build/signoff/release-step2

The verdicts::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

The first release runs of base and round on this build, started 300 s apart with step2's, ended with an error of
their routing checks (``openroad exited with -9``): the kernel ended their router sessions for want of memory, about
10 GB each, with three runs side by side. Both were run again on the same build, base beside step2's last checks and
round after step2 had ended. The lines above are those of the second runs for base and round.

Figures
-------

.. list-table:: Base, round and step2 of r19 against the first sign-off of record of 1.2 (r17)
   :header-rows: 1

   * - Figure
     - r17 base
     - r19 base
     - r19 round
     - r19 step2
   * - Power at tt (mW)
     - 118.63
     - 119.51
     - 119.52
     - 119.77
   * - Setup slack, worst (ns)
     - +0.437
     - +0.615
     - +0.610
     - +0.371
   * - Hold slack, worst (ns)
     - +0.112
     - +0.096
     - +0.096
     - +0.096
   * - Placed cells
     - 45,805
     - 46,490
     - 46,552
     - 46,776
   * - ECO cells added / removed
     -
     -
     - 62 / 0
     - 300 / 76
   * - core_clk skew at ss, project clock report (ns)
     - 0.249
     - 0.243
     - 0.243
     - 0.234
   * - Worst register clock slew at tt, the command's clocks check (ps)
     - 114.75
     - 117.02
     - 117.02
     - 118.43
   * - Scan enable / core reset tree, buffers and levels
     - 291 on 12 / 88 on 10
     - 393 on 7 / 124 on 6
     - same
     - same
   * - Static IR drop (%)
     - 0.491
     - 0.495
     - 0.495
     - 0.496

Power by the command's groups on the base: 67.43 mW macros, 22.63 mW sequential cells, 16.13 mW clock network and
13.32 mW combinational logic. Of the 0.88 mW over r17, 0.61 mW is the clock network and 0.25 mW combinational
logic. The scan enable and reset trees draw under 0.001 mW on the workload (census).

The worst transitions at ss on the base, from ``scripts/transition_report.tcl`` on the command's parasitics and the
func SDC::

    transition report: data nets 48181, worst 0.7980 ns on _11459_ at u_cross.qi_high[1]$_DFF_P_/D (limit 1.0000 ns), 0 above 1.0 ns, 208 above the present limit of their pin (208 of them at pins whose own limit is below the design's 1.0000 ns)
    transition report: clock nets 1602, worst 0.4775 ns on core_clk at u_ctl_clock.u_mux/A1 (limit 1.0000 ns), 0 above 0.5 ns, 0 above the present limit of their pin (0 of them at pins whose own limit is below the design's 1.0000 ns)
    kind	rank	net	driver	driver_cell	load_pin	slew_ns	limit_ns	loads
    data	1	_11459_	_42122_/Y	sky130_fd_sc_hd__a21oi_1	u_cross.qi_high[1]$_DFF_P_/D	0.7980	1.0000	1
    data	2	u_cross.valid_q[1]	u_cross.valid_q[1]$_DFF_PP0_/Q	sky130_fd_sc_hd__sdfrtp_1	u_cross.valid_q[0]$_DFF_PP0_/SCD	0.7923	1.0000	3
    data	3	_01233_	_32709_/X	sky130_fd_sc_hd__or3_1	antbuf15774/A	0.7901	1.0000	1
    data	4	fanout_tree10842	fanout_tree11681/X	sky130_fd_sc_hd__buf_16	fanout_tree11625/A	0.7827	1.0000	8
    data	5	_00890_	_32384_/Y	sky130_fd_sc_hd__o21ai_1	u_regs.g_slot[5].g_present.g_lane[2].u_lane_gate.u_icg/GATE	0.7753	1.0000	1
    clock	1	core_clk	port core_clk	port	u_ctl_clock.u_mux/A1	0.4775	1.0000	2
    clock	2	clknet_0__00700_	clkbuf_0__00700_/Y	sky130_fd_sc_hd__inv_6	clkbuf_leaf_0__00700_/A	0.4299	1.0000	1
    clock	3	clknet_0__00716_	clkbuf_0__00716_/Y	sky130_fd_sc_hd__inv_6	clkbuf_leaf_0__00716_/A	0.4160	1.0000	1
    clock	4	clknet_0__00670_	clkbuf_0__00670_/Y	sky130_fd_sc_hd__inv_12	clkbuf_2_4__f__00670_/A	0.3971	1.0000	5
    clock	5	clknet_0__00645_	clkbuf_0__00645_/Y	sky130_fd_sc_hd__inv_8	clkbuf_leaf_0__00645_/A	0.3740	1.0000	3

The project's path classes at ss (setup) and ff (hold) on the base, functional data pins being D and the clock gates'
GATE pins. The worst setup end of all is the ``scan_out[7]`` port, timed against its output budget::

    func	slow	setup	all	0.500	u_fft.u_stage3.g_fifo[4].word[31]$_DFF_P_/Q	scan_out[7]
    func	slow	setup	functional_data	0.615	u_regs.g_integ_frames[0].lane_q[2]$_DFF_PP0_/Q	u_accumulator.last_frame[14]$_DFF_PP0_/D
    func	slow	setup	scan_data	0.636	scan_in[7]	u_delay_b.p1_rdata[5]$_DFF_P_/SCD
    func	fast	hold	all	0.096	u_fft.u_stage3.g_fifo[0].word[30]$_DFF_P_/Q	u_fft_delay3.p1_rdata[29]$_DFF_P_/SCD
    func	fast	hold	functional_data	0.130	cfg_wdata[22]	u_axil.wdata_q[22]$_DFF_P_/D
    func	fast	hold	scan_data	0.096	u_fft.u_stage3.g_fifo[0].word[30]$_DFF_P_/Q	u_fft_delay3.p1_rdata[29]$_DFF_P_/SCD

The layout census of the base is ``r19_census.rst``, and the pictures of the three revisions are
``img/r19_base.png``, ``img/r19_round.png`` and ``img/r19_step2.png``.

Open
----

- The locked unit testbenches of the FFT, the back chain and the accumulator fail or do not build on the gated RTL,
  and that of the control units fails at three seeds (``units-bench-gated``).
- Mutant 109 of the command's draw survives (``mutant-axil-fault``).
- step2 adds 300 cells, the whole of its ECO allowance.
