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

Clock insertion delay
---------------------

The chip balances its clock network to the block's insertion delay, from the clock pin to the registers' clock pins
and the SRAM clock pins. The figures below are those of the project's clock report on each revision's final layout,
with sign-off's parasitics, timed in the functional mode at each corner: the base's from its checks in run record r06,
those of round and step2 from their ECO checks in the clean ``make signoff`` of commit 79f5d6d (run records r07 and
r08). The report includes the constraints' late derate of 1.05 on cells and wires, so its arrivals are 5% above the
clock arrivals without derate that the sign-off command records (3.340 ns mean for ``core_clk`` at ss on the base,
against 3.508 ns here).

The ECOs move no clock-tree cell, and step2 adds eight registers on existing leaves (six on ``core_clk``, two on
``ctl_clk``). Even so, in sign-off's timing at ss, every ``core_clk`` sink of round arrives 15 to 41 ps later than
on the base, and every one of step2 another 16 to 44 ps later than on round. The clock wires of round are those of
the base within 4 um. The cause is the new nets that the ECOs route beside the upper levels of the tree: in
sign-off's parasitics at ss the root net of ``core_clk`` grows from 126.1 fF on the base to 139.9 fF on round,
9.5 fF of it coupling to three new nets of round (run record r09). A chip that balances to these figures must take
them from the revision that it integrates.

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
     - 8,738
     - 3.432 to 3.618
     - 3.508
     - 0.186
   * - ``core_clk``
     - ss
     - round
     - 8,738
     - 3.448 to 3.651
     - 3.526
     - 0.203
   * - ``core_clk``
     - ss
     - step2
     - 8,744
     - 3.472 to 3.670
     - 3.551
     - 0.199
   * - ``core_clk``
     - tt
     - base
     - 8,738
     - 1.934 to 2.068
     - 1.986
     - 0.133
   * - ``core_clk``
     - tt
     - round
     - 8,738
     - 1.944 to 2.087
     - 1.997
     - 0.143
   * - ``core_clk``
     - tt
     - step2
     - 8,744
     - 1.960 to 2.100
     - 2.013
     - 0.140
   * - ``core_clk``
     - ff
     - base
     - 8,738
     - 1.299 to 1.388
     - 1.342
     - 0.089
   * - ``core_clk``
     - ff
     - round
     - 8,738
     - 1.308 to 1.402
     - 1.351
     - 0.094
   * - ``core_clk``
     - ff
     - step2
     - 8,744
     - 1.317 to 1.410
     - 1.360
     - 0.093
   * - ``ctl_clk``
     - ss
     - base
     - 553
     - 3.494 to 3.629
     - 3.537
     - 0.135
   * - ``ctl_clk``
     - ss
     - round
     - 553
     - 3.499 to 3.635
     - 3.541
     - 0.136
   * - ``ctl_clk``
     - ss
     - step2
     - 555
     - 3.500 to 3.640
     - 3.547
     - 0.140
   * - ``ctl_clk``
     - tt
     - base
     - 553
     - 1.907 to 1.971
     - 1.935
     - 0.064
   * - ``ctl_clk``
     - tt
     - round
     - 553
     - 1.909 to 1.974
     - 1.937
     - 0.065
   * - ``ctl_clk``
     - tt
     - step2
     - 555
     - 1.913 to 1.976
     - 1.940
     - 0.063
   * - ``ctl_clk``
     - ff
     - base
     - 553
     - 1.266 to 1.310
     - 1.290
     - 0.044
   * - ``ctl_clk``
     - ff
     - round
     - 553
     - 1.267 to 1.311
     - 1.291
     - 0.043
   * - ``ctl_clk``
     - ff
     - step2
     - 555
     - 1.269 to 1.313
     - 1.293
     - 0.044

The ``ctl_clk`` tree is matched to ``core_clk`` in the west region, so the two mean insertion delays lie within
0.05 ns of each other at every corner. In shift mode ``core_clk`` also reaches the control registers through the
test clock multiplexer, about 0.19 ns later than ``ctl_clk`` does at ss.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, in both directions (corr_slice
interface description, Ports). The budgets are the same for every revision: ``samp_*`` 4.4 ns and ``spec_*`` 5.0 ns
of ``core_clk``, ``cfg_*`` 10 ns of ``ctl_clk``, and in the functional mode ``scan_in*`` and ``scan_out*`` 8.0 ns of
``core_clk``, since the scan ports are timed there though they do not toggle. In the hand-off SDC of each revision the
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
     - ``u_fft.u_stage5.line[4][19]``
     - ``u_regs.g_slot[4].g_present.freq_q[12]``
     - ``u_fft.u_twiddle1.rr_high[12]``
     - 3.340 / 3.367
   * - round
     - ``u_fft.u_stage2.fifo[3][12]``
     - ``u_regs.fft_shift[2]``
     - ``u_fft.u_stage2.fifo[4][0]``
     - 3.358 / 3.372
   * - step2
     - ``u_fft.u_stage5.line[1][8]``
     - ``u_regs.g_slot[5].g_present.freq_q[5]``
     - ``u_fft.u_stage1.out_q[5]``
     - 3.382 / 3.377

The reference registers are those of ``build/handoff/<revision>/corr_slice_func.sdc`` and ``corr_slice_shift.sdc``
from the clean ``make signoff`` of commit 79f5d6d, whose register names carry the synthesis suffixes (such as
``$_DFF_P_``) left out here. The mean arrivals are the sign-off command's from the same run; sign-off picks its own
reference register at that mean, which can differ from the hand-off SDC's by a register of nearly the same
arrival.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each is synchronized inside the block by its own
clock, so the clock must run while the reset is asserted. The minimum lengths are 4 cycles of the reset's own clock,
44.4 ns for ``core_rst_n`` and 88.9 ns for ``ctl_rst_n``. The two may be asserted and released in any order, and
either may be used alone. The interface description lists what each does alone.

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

Spectrum stream
===============

The block has no buffer beyond one packet. The chip's receiver of the spectrum stream must take each packet within
the time given in the interface description. A slower
receiver loses whole integrations, which the block reports through STATUS.OVERRUN and OVERRUN_COUNT. The sample
stream has no such demand, since ``samp_tready`` paces it.

Revisions
=========

The three revisions share the outline, the pins and their positions and layers, the power grid with its feed points,
the macros and the clock-tree cells, since both revisions are ECOs that add cells in free sites and move none. Each
revision's own views must be used with it.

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
     - 180 on the base
   * - step2
     - rounding, and both accumulator banks saturate
     - CONFIG[7:4] reads 2; STATUS[6] OVF0 and STATUS[7] OVF1, W1C, can raise ``cfg_irq``
     - 273 on round, and 101 cells of round removed

The port budgets, the reset rules and the IR drop assumption (5 mW in each macro) are the same for every revision.
The insertion delays of each revision are given under Clock insertion delay. Every
figure that involves an SRAM read or the SRAMs' power rests on the macros' typical-only views, and is an estimate.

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
- The scan enable's buffer tree grows from 650 buffers on 14 levels after placement to 1,288 on 24 levels in the
  clock-tree stage of the base (run record r06). It meets its timing. The likely cause is the stage's timing
  repair, whose buffering pass works on paths that met as well and adds 650 buffers to this tree (run record r09);
  a run without that was not made. It costs area and power in every revision, since the ECOs keep the base's trees.
- The functional paths of the base have 0.414 ns of setup slack at ss, the FFT 0.472 ns and the cross-multiplier
  0.461 ns, 17 and 165 ps less than in the run before (run record r06, path classes).
- The bench's check of the rotator's phase bias holds only for tones near 45 and 225 degrees (corr_slice
  verification overview, Known gaps). The other known gaps of the bench are listed there.
