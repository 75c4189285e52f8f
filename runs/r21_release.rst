r21: release 1.3, spare cells and the metal-only revision step2m
=================================================================

This record covers the base rebuilt with spare cells and a revision code set by tie cells, round and step2 made
again on it, the metal-only revision step2m on step2, and the sign-off of record of commit dfa252e with the release
runs on that build. The layouts of the sign-off of record equal, byte for byte in their DEFs, those of the working
build from which the figures below that are not the command's were read.

.. image:: img/r21_base_spares.png

The base, with its 80 spare groups highlighted (888 cells, green).

Spare cells in the base
-----------------------

``flow/spares.tcl`` runs in the floorplan stage after macro placement. It found the ten macros and 30 channel-mouth
blockages, took 10,132 points of the 20 um grid as the logic area, and covered them with 80 groups at a radius of
220.1 um::

    spares: 80 groups cover 10132 grid points of the logic area at a radius of 220.1 um
    spares: core_clk flip-flops take clock net core_clk and reset net _00978_
    spares: 80 groups, 888 cells, 88 flip-flops, control area west of 1843.7 um

The first cover measured the reach in Manhattan distance with a 212 um radius and needed 115 groups (1,380 cells,
over 2%); the reach is measured in a straight line, as the specification now states. A first try with twelve cells
a group (and2_2 among them) needed 968 cells; and2 is made from nand2 and the inverter instead.

``make spares`` on the routed base (``scripts/check_spares.py``)::

    spares: 80 groups, 888 cells (1.84% of 48182 placed cells), 88 flip-flops (8 on ctl_clk), 0 used; every one of
    9285 registers within 238.6 um of a complete group

The farthest register is ``u_model_ram.p0_wdata_q[11]`` at 238.6 um. Every spare flip-flop traces to its clock port,
to ``scan_en`` and to a scan chain. ``make spares-place-fault`` moves ``spare_g00_flop`` by one site in the placed
DEF and the check fails with ``spare_g00_flop moved``, as it must.

The layout census (``r21_census.rst``, ``scripts/layout_census.py`` with spare cells as a cause of their own) on the instance power table of
the sign-off of record gives the spare flip-flops 0.358 mW at tt and the spare gates and tie cells 0.000 mW, since
their inputs never toggle. The clock-tree buffers that reach the spare flip-flops are counted with the clock network
and are not split out.

The spare flip-flops are sinks of the core clock tree and loads of the scan enable and core reset trees, so these
grow. Against the base of r19:

.. list-table:: Placed cells of the base by cause, from the layout census of r19 and r21
   :header-rows: 1

   * - Cause
     - r19
     - r21
   * - synthesis
     - 36,826
     - 37,248
   * - scan lockup latches
     - 6
     - 6
   * - port buffers
     - 180
     - 176
   * - clock trees (``clkbuf_*``, clock delay cells)
     - 1,390
     - 1,546
   * - designed fanout trees (``fanout_tree*``)
     - 545
     - 737
   * - repairs (setup, hold, slew, antennas, ties)
     - 7,542
     - 7,579
   * - spare cells (``spare_g*``)
     - 0
     - 888
   * - unknown prefix (``antload``)
     - 1
     - 2
   * - total
     - 46,490
     - 48,182

The placed cells other than spares are 47,294, against the target of at most 46,950 (``base-placed-cells`` in
``signoff/pending``). The census gives the scan enable tree 471 buffers on 7 levels and the core reset tree 238 on 6.

Revision code and the reset bypass
----------------------------------

CONFIG[7:4] now comes from four conb_1 cells in ``rev_code``. Synthesis keeps them, and the placement flow marks them
dont_touch before the tie repair, which had replaced them by a cell per load. The ECO patch moves a tie's loads by
name: round moved CONFIG[4] from LO to HI, step2 moved it back and CONFIG[5] to HI, step2m CONFIG[4] to HI again::

    eco: u_regs.u_rev.g_bit[0].u_tie moves 1 loads from LO to HI        (round)
    eco: u_regs.u_rev.g_bit[0].u_tie moves 1 loads from HI to LO        (step2)
    eco: u_regs.u_rev.g_bit[1].u_tie moves 1 loads from LO to HI        (step2)
    eco: u_regs.u_rev.g_bit[0].u_tie moves 1 loads from LO to HI        (step2m)

Synthesis of the RTL with the revision code mapped each reset synchronizer's test bypass into an a222oi with the
redundant term ``core_rst_n & stage_q[3]``. A sign-off trial of that base failed crossings (``core_rst_n reaches
u_accumulator.u_channel_gate.u_icg.GATE, which is no flip-flop ... and 2206 more``) and counted 11,764 excepted
endpoints against 6,222. The bypass is now one mux2_1 cell in the RTL; crossings passed and 6,396 endpoints are
excepted. The same synthesis drove every core reset pin through one inverter, which the fanout tree took for
inverted loads and left to the repairs (a 70-buffer chain and -3.6 ns of recovery at the tree stage); a tree now
starts behind such an inverter.

round and step2 on the new base
-------------------------------

Both were made again by their ECO stages, round on the new base and step2 on the new round, and leave every spare
cell as it was (the ECO checks' ``eco-spares``). Three changes cut step2's cells:

- a condition shared by a register word (the saturation's overflow) is searched among the start nets of the word's
  top bit and its price is shared among the word's endpoints, so 34 of 35 endpoints are patched on their start
  logic (2 of 35 before, with 235 new gates);
- a far new load takes another branch of its start net's buffer tree where one lies within reach (none did here);
- every new cell keeps its size through the timing repair, new gates take drive strength 4 and the slew margin is
  30%: at drive 2 and 20% a new a221oi_2 drove its 45 um routed net at 1.10 ns, and a branch buffer taken to
  clkbuf_1 drove 320 um at 1.9 ns.

.. list-table:: Cells that each ECO added, by cause
   :header-rows: 1

   * - Revision
     - New logic
     - New registers
     - Branch buffers
     - Repairs
     - Total (limit)
   * - round, r19
     - 43
     - 0
     - 18
     - 1
     - 62 (300)
   * - round, r21
     - 31
     - 0
     - 8
     - 2
     - 41 (300)
   * - step2, r19
     - 171
     - 8
     - 76
     - 45
     - 300 (300)
   * - step2, r21
     - 107
     - 8
     - 23
     - 22
     - 160 (270)

No start cell moved in either revision, and step2 removed none (the patch leaves no start cell without a load).

step2m
------

The patch (``eco/step2m/rtl.patch``) adds three registers and eleven gates at the synthesis of the patched RTL. The
stage found them on the routed step2, all three changed endpoints patched on their start logic::

    eco: 3 register and macro pins change, 3 of them patched on their start logic, 3 new registers, 11 new gates
    spare map: 6 far load groups on spare buffers, 1 registers with a hold delay
    spare map: 14 cells of the patch (3 registers) on 28 spare cells in 8 groups, 8 edits of start cells
    eco: 29 spare cells used, ...; 53 nets rerouted, ...; no cell added, removed, moved or resized
    eco: 20 pins over their slew, capacitance or fanout limits

The 28 spare cells are 19 for the logic and registers, 6 wired as buffers for far loads and 3 as the hold delay
ahead of ``u_status.clear_clamp_b_ready``; the 29th used cell is a tie cell whose high output now feeds a cell. The
router cured 13 antenna violations with metal bridges and added no diode. The netlist is proved equal to step2m's
RTL by the stage's own equivalence run and by the command's equiv and rtl checks.

Three mappings were run. Nearest group per cell: 23 pins over the limits and -0.02 ns at the flow's estimate.
Endpoint-anchored gates, alternative networks and spare branch buffers: down to 20 pins, but buffers near u_status
ran out. Flip-flop outputs served first: 20 pins in the stage's report. The groups near ``u_status`` and ``u_regs``
hold one buf_4 and one mux2_2 each, and the patch's signals run between the status block, the register file and
the AXI read multiplexer, 400 um apart, so drive-1 spare flip-flops keep long wires
(``corr_slice_step2m:electrical`` in ``signoff/pending``).

Sign-off of record
------------------

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_STAGGER=480`` from a clean
checkout of commit dfa252e. Its four DEFs equal those of the working build byte for byte. The four configurations
ran 480 s apart on 3 cores each, each followed by the project's checks, and wrote their figures into
``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF FAIL corr_slice-step2 (not signed off): 30 passed; failed: routing; not applicable: levels, faults, record
    SIGNOFF OPEN corr_slice-step2m (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

step2's routing check did not run to its end: ``error rules: openroad exited with -9``, the kernel ended a router
session for want of memory while the four runs' heavy steps overlapped (the machine has 47 GB; a router session of
that check holds about 10 GB). Every other check of step2 passed; its release run below ran the routing check again.

step2m's open item, from its run log::

    OPEN  electrical   17 of 19 items passed, 1209 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst spare_g25_a22oi_2/B1 1.109 ns (at most 1), _40608_/A 1.108 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 16 pins over; worst spare_g25_a22oi_2/B1 1.109 ns (at most 1), _40608_/A 1.108 ns (at most 1)
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed

The project's checks passed on every revision (floorplan, scan shift through every chain, four-state run, SRAM pin
slew, SRAM open rows and the slack reserve on the base; ECO cells, floorplan, scan, SRAM slew and spare cells on the
revisions), except the clock report, whose ``ctl_clk`` skew at ss is 0.308 ns on the base and round, 0.314 ns on
step2 and 0.318 ns on step2m against its 0.300 ns limit. The ECO check of step2m reads ``cells: 0 added, 0 moved, 0
removed, 0 resized``.

.. list-table:: Figures of the sign-off of record
   :header-rows: 1

   * - Figure
     - base
     - round
     - step2
     - step2m
   * - Power at tt (mW)
     - 120.38
     - 120.39
     - 120.53
     - 120.53
   * - Setup slack, command (ns)
     - +0.490
     - +0.490
     - +0.490
     - +0.005
   * - Hold slack, command (ns)
     - +0.110
     - +0.110
     - +0.071
     - +0.067
   * - Setup, functional data pins, path classes (ns)
     - +0.489
     - +0.489
     - +0.489
     - +0.006
   * - Static IR drop (%)
     - 0.492
     - 0.492
     - 0.492
     - 0.492
   * - Cells added or moved by the revision's ECO
     -
     - 41
     - 160
     - 0

step2m's worst setup path runs from ``u_core_reset.stage_q[3]`` to ``u_axil.rdata_q[12]`` through the STATUS read
multiplexer and the spare multiplexer that adds bit 12; it meets timing by 6 ps but not the base's margin of 0.30 ns
(``step2m-setup-margin``).

The pictures of the four revisions are ``img/r21_base.png``, ``img/r21_round.png``, ``img/r21_step2.png`` and
``img/r21_step2m.png``.

Release runs
------------

Base, round and step2 were run with ``--release`` on the same build, each with its own output folder on 3 cores, started as
the record's runs ended and while at most two other sign-off runs were alive. step2m, whose electrical check is open,
cannot pass ``--release`` and was not run::

    SIGNOFF FAIL corr_slice-base (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

The base's routing check ended as step2's had in the record (``error rules: openroad exited with -9``, the kernel's
out-of-memory kill with three runs side by side). Run alone on one core on the same build, it passed::

    signoff run signoff/corr_slice.toml --only routing -j 1 --out build/signoff/routing-base
    PASS  routing      6 of 6 items passed, 529 s

step2's release run passed the routing check that its record run had lost (``PASS  routing 6 of 6 items passed``).
Every check of base, round and step2 has therefore passed on the build of record, but no single run of the base or
of step2 passed all of them, and this record does not claim SIGNOFF PASS for either as a whole. Four runs of
3 cores each, and three, exceed the machine's 47 GB when their routing checks meet; the routing check alone took
about 10 GB a router session.

Base figures
------------

The project's reports on the routed base with the sign-off command's parasitics (``scripts/transition_report.tcl``,
``scripts/path_classes.tcl`` with ``scripts/path_classes.txt``, ``make reserve``, the clock report)::

    transition report: data nets 48955, worst 0.8172 ns on net6821 at ANTENNA_35/DIODE (limit 1.0000 ns), 0 above 1.0 ns
    transition report: clock nets 1759, worst 0.3826 ns on clknet_8_12_0_core_clk at clkbuf_9_46_0_core_clk/A (limit 0.5000 ns), 0 above 0.5 ns
    func	slow	setup	functional_data	0.489	u_tones.g_station[0].g_tracker[1].u_tracker.cosine_1_q[1]$_DFF_PN0_/Q	u_tones.g_station[0].g_tracker[1].u_tracker.mix_q_2_q[8]$_DFF_PN0_/D
    func	slow	setup	scan_data	0.498	scan_in[0]	spare_g02_flop/SCD
    func	fast	hold	functional_data	0.111	u_fft.u_stage1.read_addr[2]$_DFF_PN0_/Q	u_fft_delay1.p1_addr_q[2]$_DFF_P_/D
    reserve: accumulator: setup slack 3.225 ns (at least 2.5): pass
    reserve: rotator: setup slack 5.523 ns (at least 1.0): pass
    clock report: core_clk tree (core_clk), 8838 sinks, insertion delay min 5.074 max 5.323 mean 5.203 ns, skew 0.249 ns (limit 0.300): pass
    clock report: ctl_clk tree (ctl_clk), 561 sinks, insertion delay min 4.950 max 5.258 mean 5.184 ns, skew 0.308 ns (limit 0.300): FAIL
    clock report:     earliest scan_lockup_2_4/GATE_N, latest u_regs.irq_low_q[2]$_DFF_PN0_/CLK

The ctl_clk tree misses the project's skew limit by 8 ps on the base and by 14 ps on step2 (``ctl-clock-skew``). Its
earliest sink is a scan lockup latch and its latest a register behind the interrupt-enable clock gate; the tree now
also reaches the eight spare flip-flops of the control area east of the control logic. It was not traced further in
this release.

What failed or went unchecked
-----------------------------

- step2m fails the electrical check on its spare wiring (16 pins at ss), and keeps 6 ps of setup against the base's
  margin of 0.30 ns, both listed in ``signoff/pending``.
- The routing checks of step2's record run and of the base's release run were ended for want of memory; each passed
  when run again (step2's release run, the base's routing check alone), see Release runs.
- The base's placed cells other than spares miss their target by 344 (``base-placed-cells``).
- The project's clock report fails the ctl_clk skew limit on the base and step2 (``ctl-clock-skew``).
- A first sign-off of record on commit a40abbf was stopped: the kernel ended step2's sign-off run for want of memory
  with four runs and a trial side by side, and step2's [frozen] except list still named the 76 cells that r19's
  step2 removed, which matched nothing (fixed in the configuration; a ``--only frozen`` run on that build passed).
  The record below ran the four revisions 480 s apart.
- The power of the clock-tree cells that serve only spare flip-flops is not split out of the clock network.
- The spare check's reach in step2m is a figure only: 1,816 registers are farther than 250 um from a complete group,
  since step2m used cells of eight groups.
