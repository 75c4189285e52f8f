==============================
corr_slice integration notes
==============================

corr_slice is a 4:1 strip of 5,015.84 by 1,253.92 um, fixed at RTL freeze. The chip stacks eight
copies, one per recorded channel, with their long edges abutting. Pins are on the two short edges only. Ports,
registers and port budgets are given in the corr_slice interface description.

Clocks
======

``core_clk`` runs at 90 MHz and ``ctl_clk`` at 45 MHz. The chip's clock generator divides ``ctl_clk`` from
``core_clk``, so every rising edge of ``ctl_clk`` is a rising edge of ``core_clk``. The block times the two clocks
together as one synchronous pair and has no synchronizer between them.

The chip must deliver the two rising edges at the block's clock pins within 0.3 ns of each other, either way round.
The block's constraints add this window to the uncertainty between the two clocks for setup and hold, so a wider
phase difference is not covered by the block's sign-off.

``core_clk`` must have a 50% duty cycle, because every SRAM read has only the half cycle after the falling edge.

In shift mode the chip drives the scan clock (25 MHz) on ``core_clk``, and both domains shift on it. ``ctl_clk`` is
not used in shift mode.

Clock gates
-----------

In release 1.2 most registers and every SRAM clock pin take their clock through one of 210 integrated clock gates,
whose enables are the registers' load conditions (corr_slice specification, section Clock gating). The corr_slice
clock gate list gives each gate with the registers behind it. The chip sees no difference at the ports, but:

- In shift mode ``scan_en`` opens every gate through its test enable, so the chains shift on every edge of the scan
  clock as before. ``scan_en`` must be held at 0 in functional mode, as the modes already require.
- The enables of the AXI request registers and of the spectrum output registers come from the ports. A chip-level
  simulation of the RTL must change the block's inputs away from the rising edge of their clock, as the interface
  description says; in silicon the inputs' own clock-to-output time does that.
- The hand-off Liberty models carry the gates inside the block; the chip times nothing of them.

Slew limits
-----------

The block's constraints hold data nets to 1.0 ns and clock nets to 0.5 ns at every corner (release 1.1: 1.5 ns on
both). The input ports carry the same 1.0 ns limit at their pins, with a ``sky130_fd_sc_hd__buf_4`` as the driver
that the block's timing assumes. A chip driver whose edge at the pin is slower than 1.0 ns at ss is outside the
block's sign-off.

Clock insertion delay
---------------------

The chip balances its clock network to the block's insertion delay, from the clock pin to the registers' clock pins
and the SRAM clock pins, the registers behind the clock gates and the spare flip-flops included. The figures below
are those of the project's clock report on each revision's final layout of release 1.3.2, with sign-off's
parasitics, timed in the functional mode at each corner (sign-off of record, run record r23). The report includes the
constraints' late derate of 1.05 on cells and wires, so its arrivals are about 5% above the clock arrivals without
derate that the sign-off command records.

The ECOs move no clock-tree cell; step2 adds eight registers on existing leaves, and step2m wires existing spare
flip-flops. A chip that balances to these figures must take them from the revision that it integrates. The
``core_clk`` tree's skew at ss is 0.289 ns on the base and round and 0.291 ns on step2 and step2m, within the
specification's 0.300 ns and over the release 1.3 target of 0.25 ns (open item). The route stage balances the
routed tree on OpenROAD's extraction of the layout, and its latest sinks are registers behind clock gates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Revision
     - Sinks
     - Insertion delay, min to max (ns)
     - Mean (ns)
     - Skew (ns)
   * - ``core_clk``
     - ss
     - base
     - 8,840
     - 4.803 to 5.093
     - 4.923
     - 0.289
   * - ``core_clk``
     - ss
     - round
     - 8,840
     - 4.803 to 5.093
     - 4.923
     - 0.289
   * - ``core_clk``
     - ss
     - step2
     - 8,846
     - 4.813 to 5.104
     - 4.935
     - 0.291
   * - ``core_clk``
     - ss
     - step2m
     - 8,846
     - 4.813 to 5.104
     - 4.938
     - 0.291
   * - ``core_clk``
     - tt
     - base
     - 8,840
     - 2.622 to 2.826
     - 2.724
     - 0.204
   * - ``core_clk``
     - tt
     - round
     - 8,840
     - 2.622 to 2.826
     - 2.724
     - 0.204
   * - ``core_clk``
     - tt
     - step2
     - 8,846
     - 2.644 to 2.832
     - 2.731
     - 0.188
   * - ``core_clk``
     - tt
     - step2m
     - 8,846
     - 2.644 to 2.832
     - 2.732
     - 0.188
   * - ``core_clk``
     - ff
     - base
     - 8,840
     - 1.721 to 1.887
     - 1.813
     - 0.166
   * - ``core_clk``
     - ff
     - round
     - 8,840
     - 1.721 to 1.887
     - 1.813
     - 0.166
   * - ``core_clk``
     - ff
     - step2
     - 8,846
     - 1.733 to 1.890
     - 1.818
     - 0.157
   * - ``core_clk``
     - ff
     - step2m
     - 8,846
     - 1.738 to 1.890
     - 1.818
     - 0.152
   * - ``ctl_clk``
     - ss
     - base
     - 561
     - 4.728 to 4.870
     - 4.803
     - 0.142
   * - ``ctl_clk``
     - ss
     - round
     - 561
     - 4.728 to 4.870
     - 4.803
     - 0.142
   * - ``ctl_clk``
     - ss
     - step2
     - 563
     - 4.754 to 4.917
     - 4.834
     - 0.164
   * - ``ctl_clk``
     - ss
     - step2m
     - 563
     - 4.755 to 4.919
     - 4.837
     - 0.164
   * - ``ctl_clk``
     - tt
     - base
     - 561
     - 2.567 to 2.690
     - 2.619
     - 0.123
   * - ``ctl_clk``
     - tt
     - round
     - 561
     - 2.567 to 2.690
     - 2.619
     - 0.123
   * - ``ctl_clk``
     - tt
     - step2
     - 563
     - 2.582 to 2.727
     - 2.638
     - 0.146
   * - ``ctl_clk``
     - tt
     - step2m
     - 563
     - 2.582 to 2.728
     - 2.639
     - 0.146
   * - ``ctl_clk``
     - ff
     - base
     - 561
     - 1.696 to 1.778
     - 1.730
     - 0.082
   * - ``ctl_clk``
     - ff
     - round
     - 561
     - 1.696 to 1.778
     - 1.730
     - 0.082
   * - ``ctl_clk``
     - ff
     - step2
     - 563
     - 1.704 to 1.802
     - 1.742
     - 0.097
   * - ``ctl_clk``
     - ff
     - step2m
     - 563
     - 1.705 to 1.802
     - 1.742
     - 0.097

The ``ctl_clk`` tree is matched to ``core_clk`` in the west region, where the control registers stand. Over the
whole die its mean insertion delay lies 0.12 ns under that of ``core_clk`` at ss and 0.08 ns under it at ff on the
base of release 1.3.2. In shift mode ``core_clk`` also reaches the control registers through the test clock
multiplexer.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, in both directions (corr_slice
interface description, Ports). The budgets are the same for every revision: ``samp_*`` 4.4 ns and ``spec_*`` 5.0 ns
of ``core_clk``, ``cfg_*`` 10 ns of ``ctl_clk``, and in the functional mode ``scan_out*`` 8.0 ns of ``core_clk`` and
each ``scan_in`` 8.0 ns of the clock of its chain's first register, since the scan ports are timed there though they
do not toggle. In releases 1.1 and 1.2 six chains begin in the control domain, so ``scan_in[1]`` to ``scan_in[6]`` count from
``ctl_clk`` and ``scan_in[0]`` and ``scan_in[7]`` from ``core_clk``, in every revision. In the hand-off SDC of each
revision the
mean is given as the clock pin of the register nearest it, through ``-reference_pin``. The chip meets a budget
against that pin's arrival, which follows the revision's clock tree (see Clock insertion delay).

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk`` reference (func)
     - ``ctl_clk`` reference (func)
     - ``scan_clk`` reference (shift)
     - Mean arrival at ss, ``core_clk`` / ``ctl_clk``, no derate (ns)
   * - base
     - ``u_fft_delay2.p0_wmask_q[0]``
     - ``u_regs.g_slot[4].g_present.g_lane[1].lane_q[6]``
     - ``u_sequencer.shadow_rate_high_b_q[25]``
     - 4.628 / 4.580
   * - round
     - ``u_rotator_a.phase_q[7]``
     - ``u_regs.g_slot[4].g_present.g_lane[1].lane_q[1]``
     - ``u_fft.u_twiddle1.sum_tag[1]``
     - 4.631 / 4.581
   * - step2
     - ``u_status.spec_count[22]``
     - ``u_regs.g_slot[1].g_present.held_seq[1]``
     - ``u_tones.g_station[1].g_tracker[0].u_tracker.acc_q_q[7]``
     - 4.639 / 4.588

The reference registers are those of ``build/handoff/<revision>/corr_slice_func.sdc`` and ``corr_slice_shift.sdc``
of release 1.2 as built by the sign-off of record (run record r19; not measured again for later releases), whose register names carry the synthesis suffixes (such as
``$_DFF_P_``) left out here. The mean arrivals are the sign-off command's from the same runs; sign-off picks its own
reference register at that mean, which can differ from the hand-off SDC's by a register of nearly the same
arrival.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each is synchronized inside the block by its own
clock, so the clock must run while the reset is asserted. The minimum lengths are 4 cycles of the reset's own clock,
44.4 ns for ``core_rst_n`` and 88.9 ns for ``ctl_rst_n``. The two may be asserted and released in any order, and
either may be used alone. The interface description lists what each does alone.

A two-state simulation from random values must run each clock with its reset port high for at least 4 cycles of that
clock before the first assertion, so that every synchronizer stage falls. Otherwise the RES_Q and RES_SEQ holds, the
tone results and SEQ can keep their start values.

``test_mode`` may change only while both resets are asserted. A scan session is therefore:

#. Assert both resets with the functional clocks running.
#. Set ``test_mode`` and ``scan_en`` to 1.
#. Release both resets. With ``test_mode`` high each reset acts directly from its port.
#. Shift on ``core_clk`` at 25 MHz through the eight chains.
#. Assert both resets, set ``test_mode`` and ``scan_en`` to 0, start the functional clocks, and release each reset
   after at least its minimum length.

Pins and abutment
=================

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West (short)
     - clocks, resets, sample stream, AXI4-Lite, ``cfg_irq``, ``test_mode``, ``scan_en``, ``scan_in``
   * - East (short)
     - spectrum stream, ``scan_out``
   * - North and south (long)
     - none

Pin shapes and positions are given by the block's abstract. The long edges carry no pins and no signal wire crosses
them. Placement rows run the full length of the strip. The core holds 457 rows and sits 5.44 um (two row heights)
inside the long edges, so the outermost rails (VGND at the south edge, VPWR at the north edge) stay clear of a
neighbour's, and copies can abut in R0 or MX alike.

Layers
======

The block uses met1 to met4 for signals and has no free routing tracks for the chip on those layers. Met5 is the
chip's power grid. Inside the block met5 carries only the block's power straps, which run across the whole strip and
join the chip grid. The chip must not route signals over the block.

Power
=====

The supply nets are ``VPWR`` and ``VGND``. The block's met5 straps run the length of the strip, and the chip feeds
them at both short edges. Inside the block the straps connect through met4 straps to the met1 rails and to the
supply rings of the ten SRAM macros.

The block's share of the static IR drop is 3% on each rail, from its met5 feed points to every cell and macro, with
5 mW taken for each macro. The chip's drop up to the feed points adds to this, so the chip grid must bring the
supply to both short edges within the chip's budget less these 3%.

The workload of the testbench draws 119.71 mW at tt on the base of release 1.3.2, 119.72 mW on round, 119.87 mW on
step2 and 119.87 mW on step2m (sign-off of record, run record r23). Of the base's figure, 67.4 mW are the SRAMs,
taken as their typical Liberty power plus 5 mW each, 22.6 mW the registers and 16.3 mW the clock network; the 88
spare flip-flops draw 0.36 mW. The SRAMs' Liberty power is clock power, which the gates of their clock pins stop
between accesses. Static IR drop is 0.50% on each revision.


Spectrum stream
===============

The block has no buffer beyond one packet. The chip's receiver of the spectrum stream must take each packet within
the time given in the interface description. A slower
receiver loses whole integrations, which the block reports through STATUS.OVERRUN and OVERRUN_COUNT. The sample
stream has no such demand, since ``samp_tready`` paces it.

Revisions
=========

The four revisions share the outline, the pins and their positions and layers, the power grid with its feed points,
the macros and the clock-tree cells, since round and step2 are ECOs that add cells in free sites and move none, and
step2m changes only metal and vias. Each revision's own views must be used with it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Register map
     - Cells added by its ECO
   * - base
     - rotator index truncated, accumulators wrap
     - CONFIG[7:4] reads 0; STATUS[7:6] read 0
     -
   * - round
     - rotator index rounded to the nearest table step
     - CONFIG[7:4] reads 1; STATUS[7:6] read 0
     - 41 on the base
   * - step2
     - rounding, and both accumulator banks saturate
     - CONFIG[7:4] reads 2; STATUS[6] OVF0 and STATUS[7] OVF1, W1C, can raise ``cfg_irq``
     - 160 on round
   * - step2m
     - as step2, with a delay-clamp flag for each station
     - CONFIG[7:4] reads 3; STATUS[5] DELAY_CLAMP from station A alone, STATUS[12] DELAY_CLAMP_B from station B,
       W1C, raises ``cfg_irq`` under IRQ_ENABLE[5]
     - none: 29 spare cells of step2 wired in metal, 53 nets rerouted

The port budgets, the reset rules and the IR drop assumption (5 mW in each macro) are the same for every revision.
The insertion delays of each revision are given under Clock insertion delay. Every
figure that involves an SRAM read or the SRAMs' power rests on the macros' typical-only views, and is an estimate.

Spare cells
===========

The base holds 80 groups of spare cells, placed and fixed before global placement so that every register lies within
250 um of a complete group (specification, section Spare cells and metal-only changes). Each group has a sdfrtp_1 on
the free ``core_clk`` tree, with its reset and scan enable on the trees of its domain and its D on the group's own tie
cell, and the gates inv_2, buf_4, nand2_2, nor2_2, o21ai_2, a21oi_2, a22oi_2, xnor2_2 and mux2_2 with every input on
that tie. The eight groups in the control area hold a second sdfrtp_1 on ``ctl_clk``. The spare flip-flops are links
of the scan chains like every other register, so a chain's length counts them. The table of the groups, with the
clock and the chain of each spare flip-flop, is generated from the routed base of the sign-off of record:

.. include:: spare_groups.rst

A revision that uses spares lists them in ``spares_used.txt`` beside its layout; the spare check then counts their
groups as used.

Revision codes
--------------

CONFIG[7:4] is wired from four tie cells ``u_regs.u_rev.g_bit[N].u_tie``, one for each bit, each with a high and a
low output: base 0, round 1, step2 2, step2m 3. A revision sets or clears a bit by moving its single load from one
output of the cell to the other.

Making a metal-only change
--------------------------

1. Write the change as a patch of the RTL in ``eco/<revision>/`` on the revision that it starts from, add the
   revision to ``eco/eco.mk`` and ``flow/eco.mk`` (its start layout and name prefix) and give it a sign-off
   configuration whose [frozen] table keeps ``base_layers`` with ports, pins, pin order and outline.
2. ``make eco-layout REVISION=<revision>``: the patched RTL is synthesized, the patch is found on the routed start
   layout, its gates and registers are mapped onto free spare cells (``scripts/spare_map.py``), and
   ``flow/eco_metal.tcl`` wires them and reroutes the touched nets. The stage stops if any cell was added, removed,
   moved or resized or if an antenna is left, and the final netlist must be proved equal to the patched RTL.
3. Read ``spare_map.json`` (each spare cell used and what for), ``nets_rerouted.txt`` and the stage's reports; slew,
   capacitance and slack are judged by the sign-off.

Hand-off views
==============

Each revision (base, round, step2) is handed off as the views below, all made from that revision's routed
database. The abstract and the timing models are committed in ``views/<revision>/``. The GDS, the netlist, the
parasitics and the constraints are built into ``build/handoff/<revision>/`` beside a copy of the database, and are
not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``corr_slice.lef``
     - abstract: outline, pins, antenna figures of the signal pins, obstructions
   * - ``corr_slice_<corner>.lib``
     - timing model at one corner, a single cell ``corr_slice`` in a library of the file's name
   * - ``corr_slice.odb``
     - copy of the routed database, from which every other view is made
   * - ``corr_slice.gds``
     - layout with the cells and SRAM macros merged in
   * - ``corr_slice.v``
     - final netlist, with tap, fill and decap cells
   * - ``corr_slice_<corner>.spef``
     - parasitics extracted at one corner
   * - ``corr_slice_func.sdc``, ``corr_slice_shift.sdc``
     - constraints of the functional and the shift mode, written flat with the port budgets' reference pins

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Extraction rules
   * - ``ss_100C_1v60``
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - ``tt_025C_1v80``
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ``ff_n40C_1v95``
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

The SRAM macros have a typical view only, which serves every corner.

The abstract holds the 206 signal pins on met3 at the short edges, placed as given under Pins and abutment, and
the supply pins ``VPWR`` and ``VGND`` as the block's met5 straps. Each layer from nwell to met5 is blocked over the
whole outline, since the block leaves the chip no track on any of them.

Each timing model is written in a session that holds only its corner's libraries and its corner's parasitics,
because with several corners loaded the fast model would take the slow corner's delays. The constraints are those of
the functional mode without the driving cells of the inputs, which the model would otherwise count into every arc
from a clock port. A model gives setup and hold at the inputs, clock to output, the insertion delay of both trees,
and the least period and pulse width of each clock. Each clock-to-output arc is given twice, the early one in the
group that has an ``sdf_cond``. The setup and hold figures and the least period include the block's derates, but the
clock-to-output delays and insertion delays do not. ``test_mode`` and ``scan_en`` have no arcs, since the functional
mode holds them at 0, and neither do the unread address bits ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]``.
``scan_in`` and ``scan_out`` keep only the arcs of the functional mode, so shifting is given by the shift mode's
constraints alone.

``make handoff REVISION=<revision>`` builds the views and reads them back in a fresh session. It then checks that
the netlist is the one written from the database, that the pins of the abstract and of each model equal the
netlist's ports in name and direction, that each signal pin lies on its edge on met1 to met4 and each supply pin on
met5, that each model has its corner's nominal temperature and voltage, and that clock to output, insertion delay
and least period fall from ss to tt to ff. The views carry no date, path or tool stamp. ``make handoff-repeat``
builds the abstract and models a second time and requires them to be equal to the first. ``make handoff-views``
copies the abstract and models into ``views/<revision>/``. Sign-off compares the committed views with a new build,
the abstract exactly and the models within 1% or 0.5 ps.

Open items
==========

These stand open for every revision unless a revision is named. The run records give the figures behind each.

- The SRAM macros have typical views only. Every setup and hold figure of a path that starts or ends at a macro,
  the macros' share of the power (5 mW each) and of the static IR drop, and the slew limits at the macro pins are
  estimates at ss and ff.
- The 0.3 ns window between the rising edges of ``core_clk`` and ``ctl_clk`` is a timing constraint of the block
  and is not simulated; the chip must hold it.
- The bench measures the rotator's phase bias at the eight multiples of 45 degrees, at one rate per station
  (corr_slice verification overview, Known gaps). The other known gaps of the bench are listed there.
- step2m: 5 pins of its spare wiring pass the 1.0 ns slew limit at ss (run record r23). Its slack, frozen base layers
  and equivalence pass.
- The base's placed cells other than spares are 47,257, over the release 1.3 target of 46,950 (run record r23).
- The ``core_clk`` skew at ss is 0.289 ns on the base and round and 0.291 ns on step2 and step2m: within the
  specification's 0.300 ns and over the release 1.3 target of 0.25 ns (see Clock insertion delay; run record r23).
