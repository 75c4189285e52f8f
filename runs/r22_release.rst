r22: release 1.3.1, a record loaded while the source pauses after a segment
==========================================================================

This record covers the mend of the model sequencer, the bench run that shows it, the base laid out again from the
mended RTL with round, step2 and step2m made again on it, two faults of the ECO patch script that the new base
brought out, and the sign-off of record of commit c97b170.

.. image:: img/r22_base.png

The base of release 1.3.1, routed (sign-off of record).

The fault
---------

The sequencer decided the switch to the next record only on the last beat of a segment. When the next record had
not yet reached the shadow registers at that beat, the same beat set MODEL_EMPTY and marked the segment overdue, and
a record loaded during a pause of the source that followed was switched in at the next accepted beat, so it applied
from the sample after the switch sample. A record pushed 64 cycles before its switch sample, which the interface
description calls in time, was therefore taken as late whenever the source paused for 60 cycles or more after the
segment's last sample: the pause was charged to the record. Every revision had the fault, with 2 or 4 trackers.

The bench's new run ``pause`` (verification overview, Top-level runs) plays the case at pauses of 60, 100 and 400
cycles, with record 1 pushed so that its write response comes 66 cycles before sample 300 is accepted. On the
sequencer before the mend it failed at every pause::

    BENCH ERROR cycle 3215 (pause 60 stream): STATUS reads 00000411 after the switch that followed a pause of 60 cycles
    BENCH ERROR cycle 4113 (pause 60 stream): packet 1 beat 0: 0000a074fffbee52, expected 0000a1cefffbe6f6
    BENCH ERROR cycle 6615 (phase 0 checks): STATUS reads 00000c10, expected 00000c00
    BENCH ERROR cycle 10071 (pause 100 stream): STATUS reads 00000411 after the switch that followed a pause of 100 cycles
    BENCH FAIL pause: 33 errors, first at cycle 3215, ...

The wrong packets are those of the model with record 1 active from sample 301 and record 2 from sample 601.

The mend
--------

The sequencer now keeps the state between a segment's last sample and the next sample (``ended_q``). A record
loaded in that state is made active through ``model_load``, with its delays and remaining count, two cycles after
the last beat at the earliest (``drained_q``), so that the last sample has taken its phase in the rotators before
the load replaces it. MODEL_EMPTY is set only when the switch sample arrives before the next record is active, so a
run whose samples end where a segment ends no longer sets it. The patches of round and step2m touch the sequencer's
shadow phase and clamp outputs only; step2m's patch needed its context brought to the new declarations.

On the mended RTL the bench's twelve runs pass, ``pause`` included, on base, round, step2 and step2m (sign-off of
record below), and so do the five unit testbenches at their short length, the front-end unit testbench at seeds 1
to 11 and the model's tests. The sign-off command's mutant draw changed with the RTL:
mutant 25, the test-mode input of the core reset's early bypass stuck at 0, survives (``mutant-reset-bypass``), and
the AXI slave's mutant is now number 110. In a run of the bench before the ``pause`` run was added, mutant 105
(``drained_q`` never set) survived; in the record the ``pause`` run catches it (``105,control,caught,test=pause``).

The layouts
-----------

The flow and its settings did not change. The base was laid out again from the mended RTL, and round, step2 and
step2m were made again on it by their ECO scripts. Two faults of ``scripts/eco_patch.py`` showed on the new base:

- step2 stopped with ``eco: the copied cone of u_axil.rdata_q[6]$_DFF_PN0_/D is not proved equal to the patched
  netlist``. When a patch on the start logic was refuted, the script restored its cells and nets but kept the
  output nets that the refuted patch had named for new registers, so the copied and2 took the name of
  ``u_status.sticky_overflow[6]``'s output. The proof caught it; the saved state now holds those nets.
- step2m's patch of ``u_axil.rdata_q[12]``, which differs from step2 in three random patterns, took the cheapest
  patch, a pair of conditions that covered 19 patterns; the proof refuted it, and the whole read multiplexer of
  bit 12 was copied (29 gates, one a41oi), which no spare group holds::

      spare map: no group holds the spare cells for eco_step2m_3 (sky130_fd_sc_hd__a41oi_1)

  Each endpoint now tries up to 40 patches in order of cost, the narrower condition first, each proved and taken
  back when refuted. step2m's patch became 12 gates and 3 registers, with all three endpoints patched on their start
  logic, mapped onto 27 spare cells of seven groups (29 with the tie cells) with 53 nets rerouted.

A mapping trial for step2m looked for a spare buffer, by the shorter of its two legs, for the net whose nearest
free buffer did not lie within half the way from its driver (``u_sequencer.shadow_clamp_b_q``, an sdfrtp_1 290 um
from its two new loads in group 25), and found none: the buf_4 and mux2_2 of groups 24 and 25, between the driver and the loads, are taken by the
patch's own logic and branches. The trial was not kept.

Sign-off of record
------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_STAGGER=480 SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=3`` from a
clean checkout of commit c97b170. Its four DEFs equal those of the working build byte for byte. ``make signoff`` now
judges at most two revisions at once, since three or four side by side ran the machine out of memory in r21; no
check was lost to memory in this record. The figures went into ``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF FAIL corr_slice-step2 (not signed off): 30 passed; failed: frozen; not applicable: levels, faults, record
    SIGNOFF OPEN corr_slice-step2m (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

step2's frozen check failed on the cells that step2 now removes, which its configuration did not list::

    FAIL  frozen       8 of 9 items passed, 326 s
            fail placement: 24 changes: _33346_ (removed), _33347_ (removed), _33350_ (removed), _33351_ (removed), _33352_ (removed) and 19 more

On the base of 1.3 step2 removed no cell. Commit f1339e5 lists the 24 cells by name in step2's [frozen] except
list, with the reason, and step2 was judged again in full on the same build (``make signoff-judge REVISION=step2
SIGNOFF_FLAGS=--record`` in the same checkout, brought to f1339e5, which changes nothing but that configuration)::

    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record

Its project checks gave what the first run's had (all passed but the clock report, see below). step2m's run, the
last of the record to start, also ran in the checkout brought to f1339e5.

step2m's open item, from its run log::

    OPEN  electrical   17 of 19 items passed, 927 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst spare_g25_a22oi_2/A1 1.065 ns (at most 1), spare_g25_o21ai_2/A1 1.065 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 11 pins over; worst spare_g25_a22oi_2/A1 1.065 ns (at most 1), spare_g25_o21ai_2/A1 1.065 ns (at most 1)
    PASS  slack        45 of 45 items passed, 928 s

Its setup margin on functional data pins, +0.006 ns in r21, is now +0.532 ns (path classes, in the table below), so
``step2m-setup-margin`` leaves the pending list.

The project's checks passed on every revision (floorplan, scan shift through every chain, four-state run, SRAM pin
slew, SRAM open rows and the slack reserve on the base; ECO cells, floorplan, scan, SRAM slew and spare cells on the
revisions), except the clock report at ss in both modes::

    clock report: ctl_clk tree (ctl_clk), 561 sinks, insertion delay min 5.019 max 5.215 mean 5.159 ns, skew 0.196 ns (limit 0.300): pass
    clock report: core_clk tree (core_clk), 8840 sinks, insertion delay min 4.941 max 5.334 mean 5.076 ns, skew 0.393 ns (limit 0.300): FAIL
    clock report:     earliest u_pfb.flush_q[2]$_DFF_P_/CLK, latest spare_g78_flop/CLK

The ECO checks read ``cells: 41 added, 0 moved, 0 removed, 0 resized`` on round, ``156 added, 0 moved, 24 removed,
0 resized`` on step2 and ``0 added, 0 moved, 0 removed, 0 resized`` on step2m.

Release runs on the build of record (``signoff run --release``, at most two at once)::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

step2m, open, cannot pass ``--release`` and was not run. No release run lost a check to memory.

.. list-table:: Figures of the sign-off of record, against r21
   :header-rows: 1

   * - Figure
     - base r21
     - base
     - round
     - step2
     - step2m
   * - Power at tt (mW)
     - 120.38
     - 120.50
     - 120.52
     - 120.66
     - 120.66
   * - Setup slack, command (ns)
     - +0.490
     - +0.463
     - +0.462
     - +0.466
     - +0.468
   * - Hold slack, command (ns)
     - +0.110
     - +0.085
     - +0.085
     - +0.024
     - +0.057
   * - Setup, functional data pins, path classes (ns)
     - +0.489
     - +0.536
     - +0.536
     - +0.532
     - +0.532
   * - Static IR drop (%)
     - 0.492
     - 0.502
     - 0.502
     - 0.503
     - 0.503
   * - Placed cells
     - 48,182
     - 48,400
     - 48,441
     - 48,573
     - 48,573
   * - core_clk skew at ss, clock report (ns)
     - 0.249
     - 0.393
     - 0.393
     - 0.392
     - 0.392
   * - ctl_clk skew at ss, clock report (ns)
     - 0.308
     - 0.196
     - 0.196
     - 0.195
     - 0.196

Hold is the command's worst over modes and corners; in every revision it is at ff. step2's +0.024 ns runs from the
new ``u_status.sticky_overflow[7]`` to ``u_regs.irq`` in func mode, under the +0.05 ns that the base keeps.

Base figures
------------

The project's reports on the routed base with the sign-off command's parasitics (``scripts/transition_report.tcl``,
``scripts/path_classes.tcl`` with ``scripts/path_classes.txt``, ``make reserve``) and the layout census
(``r22_census.rst``)::

    transition report: data nets 49359, worst 0.7962 ns on net6449 at rebuffer6450/A (limit 1.0000 ns), 0 above 1.0 ns
    transition report: clock nets 1559, worst 0.3718 ns on clknet_9_6_0_core_clk at clkbuf_10_17_0_core_clk/A (limit 0.5000 ns), 0 above 0.5 ns
    func	slow	setup	functional_data	0.536	u_regs.g_integ_frames[0].lane_q[0]$_DFF_PN1_/Q	u_accumulator.last_frame[5]$_DFF_PN0_/D
    func	fast	hold	functional_data	0.128	u_accumulator.acc_sum[24]$_DFF_P_/Q	u_acc_bank0.p0_wdata_q[24]$_DFF_P_/D
    reserve: accumulator: setup slack 3.320 ns (at least 2.5): pass
    reserve: rotator: setup slack 4.792 ns (at least 1.0): pass
    spares: 80 groups, 888 cells (1.83% of 48400 placed cells), 88 flip-flops (8 on ctl_clk), 0 used; every one of 9287 registers within 236.7 um of a complete group

The census counts the scan enable tree at 487 buffers on 9 levels (471 on 7 in r21) and the core reset tree at 247
on 7 (238 on 6). The spare flip-flops draw 0.357 mW.

What moved against release 1.3
------------------------------

The flow did not change, so every difference comes from the layout of the mended RTL, whose synthesis gives 38,289
cells against 38,205 in r21, and from the placement that follows from it.

- core_clk skew. The earliest sinks are filter bank registers at (1,910, 718) um behind two leaf buffers
  (``clkbuf_leaf_99`` and ``clkbuf_leaf_176``) at 4.941 ns; the latest are the egress head, tail and count registers
  and two spare flip-flops on ``clkbuf_leaf_125_core_clk`` at the east end, at 5.333 ns. That leaf hangs 316 um
  below ``clkbuf_leaf_74_core_clk``, itself behind ``clkbuf_leaf_30_core_clk`` and a buf_1 of the tree. The tree
  builder read 0.143 ns of skew at the clock tree stage and the flow's own extraction 0.319 ns after routing; the
  latest arrival is that of 1.3 (5.33 ns), and the earliest came 0.13 ns earlier. A trial that also held the scan
  enable tree's far inverters from the clock tree stage on moved the flow's own figure to 0.541 ns, which shows how
  far small changes move this tree; it was not kept.
- Scan enable tree. Its deepest chain ends at ``fanout_tree_inverted_2_far0``, the inverter of a far inverted input,
  behind which the repairs at placement put ``rebuffer9043`` and ``load_slew7585``. The tree is held only from the
  clock tree stage on, so holding the inverter there (the trial above) did not remove them.
- Power rose by 0.12 mW to 120.502 mW, 0.002 mW over the 1.3 target; placed cells other than spares rose to 47,512.

None of these was repaired in this release; each stands in ``signoff/pending``.

What failed or went unchecked
-----------------------------

- The project's clock report fails the core_clk skew at ss on every revision (``core-clock-skew``).
- The scan enable tree has 9 levels (``scan-enable-levels``), the base's power is 0.002 mW over its target
  (``base-power``), and its placed cells other than spares miss their target by 562 (``base-placed-cells``).
- step2m fails the electrical check on its spare wiring (11 pins at ss, ``corr_slice_step2m:electrical``).
- step2's record run failed its frozen check on a configuration that did not list the cells it removes; the
  configuration was fixed and step2 judged again on the same build.
- step2's hold margin is +0.024 ns, under the base's +0.05 ns target, which the release sets for the base alone.
- Mutants 25 and 110 survive (``mutant-reset-bypass``, ``mutant-axil-fault``).
- The pictures are ``img/r22_base.png`` (the base) and ``img/r22_step2m.png`` (step2m); round and step2 differ from
  the base by their added cells alone and were not drawn.
