Verification
============

The RTL is checked against the bit-true reference model in ``model/corr_model.py``, which is written from the
specification and knows nothing of the RTL's timing. The model produces the expected spectra and tone results of
each case in ``tests/cases/``. The top-level testbench ``tb/corr_slice_tb.sv`` drives the ports only, compares every
packet and tone result with the model, and checks the port rules of the interface description in every cycle.

One bench serves the four revisions. After reset it reads the revision field CONFIG[7:4] and takes the expected
results from the folder of that revision, as in the table below. The stimulus is the same in every folder. A
revision field other than 0 to 3 fails every run, and so does a missing case folder.

.. list-table::
   :header-rows: 1

   * - Revision
     - CONFIG[7:4]
     - Expected results
   * - base
     - 0
     - ``tests/cases/<case>/``
   * - round
     - 1
     - ``tests/cases/round/<case>/``
   * - step2
     - 2
     - ``tests/cases/step2/<case>/``
   * - step2m
     - 3
     - ``tests/cases/step2m/<case>/``

At the end of every phase the bench compares STATUS with the model, OVF0 and OVF1 included, and fails an OVF bit
that is set in base or round. CONFIG must read back the revision and the tracker count after a write to it.

Step2m is held to every expectation of step2 (saturation, both OVF bits, the sweep of a clear of OVF0 and the phase
bias of a rounded index). STATUS[12] DELAY_CLAMP_B is part of every STATUS comparison: the end of each phase, the
state after a core reset, the clear of each sticky bit alone and the reads after writes of ones in the axil run. It
must therefore read 0 everywhere in base, round and step2. ``cfg_irq`` is expected high while a STATUS bit in [11:2]
is set with its IRQ_ENABLE bit, and in step2m also while DELAY_CLAMP_B is set with IRQ_ENABLE[5].

In CI the bench runs on the RTL of the base and, through the sign-off command, on the patched RTL of round, step2
and step2m (``make signoff-function-revisions``).

Top-level runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - workload
     - A beat every two cycles, one frame per integration, every packet against the model. Prints
       ``FIGURE frame_cycles N``, the mean number of core cycles between consecutive packets, and gives the activity
       for power.
   * - segments
     - Model switches on the first and last sample of a frame, delays 0, 1, 2, 2,047 and 2,048 (clamped), nonzero rate
       and acceleration. Both clamp bits are cleared while record 7 (no clamp) is active and read 32 beats into
       record 8, which clamps the delay of station B alone. Step2m must then read DELAY_CLAMP_B alone, the other
       revisions DELAY_CLAMP alone. In step2m that clear also removes the DELAY_CLAMP of station A's earlier clamps,
       so the phase-end comparison leaves bit 5 out there. The clamp cases follow (section Clamp cases).
   * - tones
     - Every tone tracker, results read over AXI4-Lite in every interval, reads across a buffer swap at every cycle
       offset. The run then plays the bias case, a steady tone on each station at the full input rate whose eight
       records put the rotated tone at each multiple of 45 degrees on both stations, and reads every tracker after
       each of its 33 intervals. Tracker 0 of each station has FREQ 0, so the phase of its result is the mean phase
       of the rotated tone. The mean phase error of each record and station is held to the bound of the section
       Phase bias.
   * - axil
     - Requests that meet on one address or resource, write strobes, unmapped and read-only addresses, refused writes,
       a push into a full queue, interrupts, a status bit set in the cycle of its clear.
   * - gaps
     - Gaps of one and two cycles inside a frame, a source that offers a beat every cycle, a source that resumes from
       a full FIFO after each reset.
   * - backpressure
     - ``spec_tready`` low for 300 cycles after a swap with one frame per integration: the next integration is
       discarded and counted, later packets match.
   * - resets
     - Each reset alone in mid-traffic, with an AXI4-Lite access and a beat in the first cycle after it ends, and
       writes to every tracker result word during a core reset (only RES_I of present trackers is held).
   * - reset_min
     - Resets of minimum length alone and together during a run, from a random register and memory state, then the
       reset sweep of every transfer into the core domain (section Reset sweep).
   * - pause
     - Record 0 covers samples 0 to 299 and the source pauses after sample 299 for 60, 100 and then 400 cycles, each
       pause in a run of its own within the one simulation. Record 1 is pushed so that its write response comes 66
       cycles before sample 300 is accepted, which at a pause of 60 cycles is before sample 299, and record 2 follows.
       STATUS is read eight samples after the switch and MODEL_EMPTY must be 0, and every packet is compared with the
       model, in which record 1 applies from sample 300 and record 2 from sample 600. On the sequencer before its
       late activation the run fails at every pause with MODEL_EMPTY set and packet 1 wrong.
   * - flush, integ, fullscale
     - A stop in mid-frame and a restart, consecutive integrations of different data at one and two frames,
       saturation of the FFT and the cross product at full scale, including a negative saturation in FFT stage 5.
       Every phase ends by clearing each sticky status bit alone and reading it back. In step2 and step2m the
       two-frame integration of full-scale products saturates and sets both OVF bits.
   * - overflow
     - Three phases of two integrations of 10 frames, in which the sums of one channel leave the 32-bit range
       upwards and downwards in one bank while the other bank stays inside (bank 0 in the first two phases and
       bank 1 in the third). In step2 and step2m the packets hold the saturated values, STATUS shows the OVF bit
       of that bank alone, the bit clears when 1 is written to it and reads 0, and the next phase on the same bank
       sets it again. IRQ_ENABLE holds both OVF bits, so ``cfg_irq`` must follow the bit and fall after the clear.
       In base and round the sums wrap as the model gives them, and both OVF bits and ``cfg_irq`` stay 0. A fourth
       phase stops in frame 9 of an integration of 10 frames that has already left the range in bank 0, and STATUS
       must then read DISCARD and OVF0 in step2 and step2m and DISCARD alone in base and round. A fifth phase of 17
       integrations of two frames, each of which clamps one add, carries the sweep of a clear of OVF0 (section
       Clear of OVF).

The SRAM simulation models in ``tb/`` assert that a write and a read never meet on one address in one cycle. The
assertion is armed after three ``clk0`` edges in a row at which both selects and port 0's write enable are known and
high, as a reset leaves them. Every macro of the design is armed by the power-up reset, 72 ns into the workload and
reset_min runs, so every access after the reset is checked.

Phase bias
----------

The truncated table index of base turns each sample by up to one table step less than its phase, so a tone whose
rotator phase moves across the steps is measured half a step late on average (b = 1/2 step of 1/256 turn). The
rounded index of every later revision has no such bias (b = 0). The rotator's output rounding, (p + 4) >>> 3, errs by 0,
-1/8, -2/8, -3/8, +4/8, +3/8, +2/8 and +1/8 of an LSB for the eight residues of p, so it adds 1/16 of an LSB to each
part of every sample on average, an offset of (1 + j)/16. Against a rotated tone of magnitude A at the true phase
theta, that offset turns the mean phase by::

    s = (cos(theta) - sin(theta)) / (16 A) x 256 / (2 pi)   table steps

The bias case has A = 13.0 on the real and imaginary axes and 13.4 to 13.6 on the diagonals (the bench takes A from
the results), so s is 0 at 45 and 225 degrees, +-0.196 steps at 0, 90, 180 and 270 degrees and +-0.267 steps at 135
and 315 degrees. The offset is exactly 1/16 only when the residues of p are equally likely. In the model the mean
rounding error across the tone differs from that by at most 0.012 LSB (0.04 steps), and every mean lies within
0.046 steps of b + s. The bench therefore holds the mean of each record and station to b + s within 0.1 steps,
which keeps the bands of the two revisions 0.3 steps apart at every phase. The rest of the rounding error follows
the signal. On the axes at multiples of 45 degrees the sample grids are symmetric, so that part has nothing across
the tone there. Between the axes it turns the mean by up to 0.31 steps, which s does not give, so the case keeps its
tones on the axes.

``+bias_revision=<revision>`` holds the RTL to the bias of another revision, and ``make bias-fault`` runs the tones
run on the base RTL held to round. It passes only when every one of the 16 records and stations fails the bound and
nothing else fails. The bias table of release 1.2.1 is in run record r20.

Reset sweep
-----------

The ``reset_min`` run sweeps every kind of AXI4-Lite transfer that crosses into the core domain. For each transfer,
the core reset, the control reset and both together, each 4 cycles of its own clock, are started in every core
cycle from four cycles before the transfer is presented to the cycle after its response is taken. A start in every
core cycle is also a start in every control cycle.

.. list-table::
   :header-rows: 1

   * - Target
     - Transfers
     - State before
     - Starts per reset kind
   * - model memory word 0x7C8
     - read, write
     - idle, queue empty
     - 16, 14
   * - coefficient word 0xBF4
     - read, write
     - idle
     - 16, 14
   * - QUEUE (a core register)
     - read
     - RUN set, 16 records queued
     - 12
   * - STATUS (a core register)
     - write of 1 to PUSH_FULL
     - RUN set, queue full, PUSH_FULL set
     - 12
   * - RES_I of tracker 1 of station B
     - read
     - RUN set, queue full
     - 12
   * - CTRL
     - write with PUSH
     - RUN set
     - 12

That is 324 cases, 108 for each reset kind. Each case checks:

- the control edge at which the request is taken, against the rule that a request is chosen at the first control
  edge at which neither core reset stage is seen and taken at the next edge, with the stages computed from the port
  as the bench drove it;
- the response, SLVERR exactly when a core stage is seen from the edge that takes the transfer to the edge that
  raises its response, and OKAY otherwise, with the read data of the word at acceptance (0 with SLVERR);
- a read presented in the first cycle after the reset ends, whenever the master is free then, which must be taken
  on time and read the word as the reset left it;
- FFT_SHIFT and CTRL reset by a control reset and kept by a core reset, QUEUE the other way round, and STATUS after a
  core reset;
- the bench's port rules in every cycle, among them no AXI4-Lite ready or valid while the control logic is in reset
  and no core-target request taken while the core is in reset.

The interface description, section Resets, gives the outcomes that are free: a write in flight when a control
reset falls, and a memory write that a core reset cuts. The check accepts both outcomes there and nothing else, and
counts them (run record r20).

Clear of OVF
------------

The fifth phase of the overflow case sweeps a write of 1 to OVF0 across a clamped add in step2 and step2m, with
IRQ_ENABLE holding OVF0 alone. The add follows the accepted beats by a fixed number of core cycles, and ``cfg_irq``
follows a set and a clear of OVF0 by the same delay. Two integrations without a clear, whose beats are one cycle
apart, give the edge at which OVF0 sets, and the clear that opens every sweep point gives the delay from a STATUS
write to the fall of ``cfg_irq``. The clear is then placed at positions d = -2 to 3 core edges from the set. The
control clock leaves one core edge open, so a clear at position d acts at edge d or d - 1. A clear at d of 0 or less
must leave OVF0 set (at 0 it meets the set, which wins), one at d of 2 or more must leave it clear, and d = 1 may
give either. The two calibration rises must lie exactly one cycle apart, and every clear must give the same fall
delay. In base and round OVF0 must read 0 at every point and ``cfg_irq`` must stay low.

Clamp cases
-----------

After the segments case, the segments run plays clamps of the delay on records that the bench writes itself. Each is
a copy of the first record of the case that clamps neither station, with a new length and, for a clamp, station A's
delay word set to 0xFFFF or station B's set to 0. A clamp record of 16 beats follows each plain record of 32 beats.
The source is held 16 beats before each clamp record, and both clamp bits are cleared there while the plain record
is active. The spectra of this part of the run are not compared with the model.

.. list-table::
   :header-rows: 1

   * - Clamps
     - IRQ_ENABLE
     - What is checked
   * - 8 of station A
     - bit 5 alone
     - two calibration clamps, then the sweep of a clear of DELAY_CLAMP at d = -2 to 3
   * - 8 of station B
     - bit 5 alone
     - two calibration clamps, then the sweep of a clear of DELAY_CLAMP_B at d = -2 to 3
   * - both stations, A alone, B alone
     - OVF0, OVF1 and PUSH_FULL (0x2C0)
     - both clamp bits after each clamp, and ``cfg_irq`` low

The sweeps follow the method of the OVF0 sweep (section Clear of OVF), and run in every revision. The set is seen on
``cfg_irq``. The two calibration clamps, whose anchor beats are one cycle apart, give the edge at which the bit
sets, and the clear ahead of each clamp gives the delay from a STATUS write to the fall of ``cfg_irq``. The source is
let go on the cycle parity that places the clear of the swept bit alone at position d. A clear at d of 0 or less
must leave the bit set, one at d of 2 or more must leave it clear, and d = 1 may give either. After every clamp the
bit that is not swept must read as the revision gives it, and ``cfg_irq`` must follow the bits that were read.

.. list-table:: Clamp bits expected after a clamp
   :header-rows: 1

   * - Clamp
     - base, round, step2
     - step2m
   * - station A alone
     - DELAY_CLAMP
     - DELAY_CLAMP
   * - station B alone
     - DELAY_CLAMP
     - DELAY_CLAMP_B
   * - both stations
     - DELAY_CLAMP
     - DELAY_CLAMP and DELAY_CLAMP_B

Outside step2m DELAY_CLAMP_B must read 0 at every point of its sweep, while the clamps of station B set DELAY_CLAMP.
The run stops after the last clamp (station B alone), and the bits must outlive the stop. A write of both bits with
the strobe of byte 1 low must then clear DELAY_CLAMP and leave DELAY_CLAMP_B, and a core reset of 8 cycles must
return STATUS to 0.

``make clamp-fault``, which CI runs, calls ``tests/clamp_fault.sh``. The script makes the sources of step2m (``make
eco-src REVISION=step2m``) and runs the segments run in the simulator on five copies of the step2m RTL. The copy
without a fault must pass, and each of the others must fail with the error that names its fault. The last fault
must give that error alone. The script fails when the sources of step2m cannot be made or a planted edit changes
other than one line.

.. list-table::
   :header-rows: 1

   * - Fault
     - Error that must appear
   * - station B's clamp also sets DELAY_CLAMP
     - ``STATUS reads 00001c21 after record 8 clamped the delay of station B alone, expected clamp bits 00001000``
   * - ``cfg_irq`` without the DELAY_CLAMP_B term
     - ``cfg_irq stayed low after a clamp of station B with IRQ_ENABLE[5] set``
   * - the clear of DELAY_CLAMP_B without its byte strobe
     - ``the clamp bits after a clear with the strobe of byte 1 low (080) reads 00000000, expected 00001000``
   * - a clear of DELAY_CLAMP_B that beats its set at the same edge
     - ``DELAY_CLAMP_B after its clear at positions -2 to 3: -2:1 -1:1 0:0 1:0 2:0 3:0``

Revision code
-------------

CONFIG[7:4] comes from four tie cells, one for each bit, and a revision sets its code by moving the wire of a bit
from one output of its cell to the other (specification, section Revision code). The ECO patch moves every load of
such a tie cell to the output that the patched netlist loads, LO to HI or back, so each revision's layout carries
its code in wiring alone. Every ECO revision's final netlist is proved equivalent to its own RTL, which sets the
code, at the end of ``make eco-layout``. The sign-off command's gate-level runs read CONFIG[7:4] on the final netlist of
each revision. A netlist that gives another revision's code then takes that revision's expected results and fails,
because every two revisions differ in at least one run (the bias bound of the tones run, the overflow run or the
clamp bits of the segments run).

Spare cells
-----------

``scripts/check_spares.py`` holds a layout to the spare groups of the floorplan in which they were placed, and to
the targets of the specification (section Spare cells and metal-only changes). It fails when:

- a spare cell of the floorplan is missing, moved, turned, of another master or not fixed, or a cell named as a
  spare is not one of the floorplan's;
- a group does not hold exactly the cells of the layout settings;
- an input of a free spare gate or the D pin of a free spare flip-flop is off the group's tie net, an output of a
  free spare gate drives a load, or the tie cell's HI output drives one;
- a spare flip-flop's clock pin does not trace back to an input port, its scan enable does not trace back to
  ``scan_en``, its reset pin is not driven or it lies on no scan chain (each chain is traced from ``scan_out`` back
  to ``scan_in``);
- spare cells pass 2% of the placed cells, there are fewer than 24 spare flip-flops or none on ``ctl_clk``;
- in the base, a register lies farther than 250 um in a straight line from every cell of each complete group;
- the layout cannot be read (a missing or miscounted section, a component or net line that does not parse).

A revision gives the check the spares that its change wired. Their groups no longer count as complete, and the
reach of that revision is reported as a figure, not judged. Every other rule applies to each revision.

.. list-table::
   :header-rows: 1

   * - Target
     - Layout
     - In CI
   * - ``make spares-place``
     - placed base
     - yes
   * - ``make spares-place-fault``
     - placed base with ``spare_g00_flop`` moved by one site (0.46 um)
     - yes
   * - ``make spares``
     - routed base, and the table of groups in ``build/flow/spare_groups.rst``
     - no
   * - ``eco-spares`` of ``make eco-checks``
     - final layout of each revision
     - no

``make spares-place-fault`` passes only when the check fails on the moved cell and names it (``spare_g00_flop
moved``). The table that ``make spares`` writes names the check and the layout in its first line.

The metal stage of a metal-only revision takes connections only. After the wiring and again after the routing it
compares every cell of the start layout, fill included, by master, place and orientation, and fails on any cell
added, removed, moved or changed. It routes the touched nets with metal bridges for antennas and fails if an
antenna is left. It counts the pins over their slew, capacitance or fanout limits on its own extraction but does not
fail on them, and leaves them and the slack to the sign-off command. ``make eco-layout REVISION=step2m`` then runs
the spare check with the spares that the change used and ends with the equivalence check of the final netlist
against the RTL of step2m.

Unit testbenches
----------------

Unit testbenches in ``tb/units/`` check parts of the design against their own references. Each instance holds
``scan_en`` low, inputs change at the falling edge of the clock as in the top-level bench, and the kit's cell models
and the clock gate wrapper are read as in the top-level bench. ``tb/units/run_<unit>.sh [SEED]`` builds and runs one
of them in the simulator. ``UNIT_RTL`` names another RTL folder, ``UNIT_OUT`` the output folder and ``UNIT_QUICK=1``
selects the short length that CI runs. A run passes only when the simulator exits with 0, the last line of the
bench's output is its pass line and no failure line appears.

.. list-table::
   :header-rows: 1

   * - Script
     - Units
     - Checks
     - Short length
   * - ``run_front_units.sh``
     - sample ingress, delay buffers, sequencer, rotators and tone trackers with their SRAM wrappers
     - rotator arithmetic, delay clamp, sequencer switch, queue and flush in a directed run, then the tones,
       segments and workload cases of one phase against the model
     - directed run
   * - ``run_ctl_units.sh``
     - AXI slave, control registers, status block, memory window, both reset synchronizers
     - handshakes, the write-first rule, refused writes, write-one-to-clear with a set winning in the same cycle,
       reset blocking, every reset pulse against the minimum length, and 40,000 random transfers with core resets
       of 4 to 10 cycles against a model of the settings and both memory windows
     - 2,000 random transfers
   * - ``run_fft256.sh``
     - FFT with its delay-line SRAM wrappers
     - every output of five runs (random, small, full-scale and tone frames, partial frames, flushes, shift
       patterns) against the Python reference
     - one frame a run
   * - ``run_back_chain.sh``
     - filter bank, FFT, cross product, accumulator and egress with their seven SRAM wrappers
     - every beat of five runs against the Python reference, packet, frame, discard and overrun counts
     - each run cut to its first integration
   * - ``run_accumulator.sh``
     - spectral accumulator and egress with both banks
     - every beat of four cases (full rate, a slow sink, a stalled sink with overruns, INTEG_FRAMES 0 and a start
       without a flush), event counts after every case
     - 4 frames in the first case instead of 7

The seed sets the bench's random draws and the Python vectors. The modules that each script names start from
register and memory values that the seed draws, in two states: the units themselves in the FFT, back chain and
accumulator benches, the SRAM macro models in the front-end and control benches, where the units stay in four
states. ``make unit-benches`` runs every script at its short length and then ``tb/units/run_faults.sh``, which plants
each fault of ``tb/units/faults.tsv`` in a copy of the RTL and must see that unit's script fail (one fault a unit, a
lost or changed gate enable or reset rule). ``make unit-seeds`` runs every script at full length at seeds 1 to 11.

Other checks
------------

- ``make xcheck``: a four-state run of the RTL in which no control output is unknown from one cycle after both
  reset synchronizers release.
- ``make sram-rows``: every case of the testbench on the RTL, with a checker bound to each of the ten SRAM macros.
  The checker follows each port's row as the macro latches it, open from a rising edge that samples the select low
  until the port's next rising edge. A case fails when port 0 writes a word whose port 1 row is held open by a clock
  stopped low, or port 1 reads a word in which a port 0 write is held open, and when the simulator exits non-zero,
  the testbench does not end in its pass line or a macro's summary line is missing. The cycles for which rows were
  held open past half a cycle are counted and reported, not judged. It compares words, not the macros' physical rows
  of 2 to 8 words. ``make sram-rows-fault`` runs it on a copy of the RTL whose macro clock gates pass only the
  selected edges, and must see every case fail (25 conflicts in the workload case).
- ``make sram-collision``: one SRAM model driven with a write and a read of one word in one cycle among its first
  accesses after three deselected edges, which must be flagged exactly once, and with the same accesses to
  two words, which must give no message.
- ``make scan-sim``: a shift through each of the eight chains of a layout netlist, in shift mode at 40 ns.
- ``make clock-report``: skew and insertion delay of both clock trees at the slow, typical and fast corners in each
  mode, SRAM clock pins counted, against the 300 ps target.
- ``make reserve``: the setup slack at the spectral accumulator's adder (at least 2.5 ns) and at the rotators'
  table index (at least 1 ns) that the two revisions need.
- ``make sram-slew``: the slew at every input pin of every SRAM macro, in each mode and corner on the final layout,
  against the limits of the specification (section Timing budgets).
- ``make eco-checks REVISION=<revision>``: on a revision's final layout, the cells added, moved, removed and resized
  against its start (added plus moved at most 300), macros, pins, clock-tree cells and supply wiring unchanged, each
  new flip-flop on an existing clock-tree leaf, and the floorplan check, the scan shift, the clock report, the
  SRAM pin slew check and the spare check (``eco-spares``) as on the base.
- ``make equiv``: the equivalence check of the base's final netlist against the RTL (scan enable held at 0, scan
  outputs left out). It stands beside the sign-off command's check, which leaves about 1,014 of 28,422 compare
  points to random simulation, and proved them all on the build of record (run record r09).
- The ECO stage itself proves every net that it takes from the start layout, and every patched endpoint, equal to
  the patched netlist by SAT, and ends with the equivalence check of the final netlist against the patched RTL. One
  build of the rounding revision whose patch was wrong was stopped there (run record r07). The stage also fails when
  any pin of its routed layout, on the flow's own extraction, is over its slew, capacitance or fanout limit; this
  stopped it six times while its repair was being set up (run record r07). Step2m's patch is found and proved in
  the same way and then mapped onto spare cells. Its metal stage has the checks of the section Spare cells in place
  of the limit check.

Each of these checks has its own test in ``tests/``, which shows it failing on a bad input. ``make sram-rows`` has
``make sram-rows-fault`` instead, the phase-bias check ``make bias-fault``, the clamp cases ``make clamp-fault``, the
spare check ``make spares-place-fault`` and the unit testbenches their planted faults, all of which CI runs.

Known gaps
----------

These were found by the checks' authors, by probes or by reasoning and are not covered:

- A status bit whose clear meets its set is swept for OVF0, DELAY_CLAMP and DELAY_CLAMP_B. At position d = 1 the
  ports cannot tell at which of two core edges the clear acts, because the specification gives no fixed delay
  between a STATUS write and the core edge at which it acts. A design whose clear beat its set and whose STATUS
  write acted one edge earlier would pass. The control-path unit testbench checks the rule at the status block of
  the base RTL, which has no DELAY_CLAMP_B. OVF1 is not swept, and the discarded integration that left the range is
  in bank 0 alone.
- The records of the clamp cases are the bench's own, so their spectra and tone results are not compared with the
  model. Only the clamp bits, ``cfg_irq`` and the port rules are judged there. Every clamp of the clamp cases comes
  at a segment switch. The first record of the segments case, loaded while WAIT_MODEL is set, clamps both stations,
  but in step2m its bits are cleared ahead of record 8 before they are compared.
- The reset sweep writes PUSH_FULL alone, so a clear of DELAY_CLAMP_B, or of any other clamp bit, cut by a reset is
  not swept.
- In step2m each station's clamp flag is the sequencer's single clamp pulse gated by that station's shadow clamp
  register. This rests on the shadow clamps still holding the record just made active in the pulse's cycle
  (specification, section Revisions), which was checked by simulation outside the project and is not proved.
  Equivalence proves the netlist equal to the RTL, not the RTL to the specification.
- The timing and slew of step2m's spare wiring are judged by the sign-off command alone (run records r21 to
  r23). The metal stage counts the pins over their limits on its own extraction without failing on them, and no
  check of the project times the spare wiring.
- The metal stage's comparison of cells, the sign-off command's check of step2m's frozen layers and the equivalence
  of step2m have no fault test of their own, such as a layout with one cell moved or a spare input on the wrong net.
  ``make spares-place-fault`` moves a cell of the placed base only.
- No single-bit proof of the revision code is made. A wrong code is caught by the bench reading CONFIG[7:4] on each
  revision's netlists, not by equivalence, since both sides hold the same tie cells.
- No check judges the capacity of the spare groups, the reach of a control register to a ``ctl_clk`` spare, or
  hold between two registers of one clock in a metal-only change. These and the other open findings of the spare
  cell review are listed in the design review, section Spare cell review.
- The pause run loads record 1 into the shadow registers 30 to 40 cycles before the switch sample. No run loads a
  record within the two cycles after a segment's last sample, in which the switch sample may come first, and the
  reference of the front-end unit testbench has no late activation, so it expects every record to switch in at the
  last sample of the segment before it. Its seeds pass, so that bench never reaches the case.
- The 0.3 ns phase window between the clock pins is not simulated.
- The tones case is fed a beat every eight cycles, so that every tracker can be read in every interval. The bias
  case and the other runs feed samples at the full rate.
- The bias check measures the RTL at the eight multiples of 45 degrees only, at one rate per station (0.0123 and
  -0.0093 cycle per sample). Between those phases the rounding error that follows the signal turns the mean by up
  to 0.31 steps, which the bound does not predict. The model's tests sweep 32 phases at two rates and find base
  and round 0.47 to 0.53 steps apart at every one. No case measures a standing phase (rate 0), where the truncation
  error is a fixed part of a step rather than half a step.
- In the reset sweep RES_I reads 0 in every case, because a core reset clears the results and the sweep feeds no
  samples, so the RES_I cases check the response, the edge and the state, not the data or the capture of RES_Q and
  RES_SEQ. With both resets a STATUS clear or a push in flight leaves nothing to tell its outcome by, since the core
  reset clears STATUS and the queue. QUEUE is the only core register read that is swept.
- The collision assertion of the SRAM models can be armed before the reset in a two-state run from a random state,
  if the random pin registers of a macro look deselected at three edges in a row. A collision flagged in those first
  edges would then be false. With one such edge as the arming rule, the sign-off command's gate-level run of step2
  from its third random start flagged one at 28 ns (run record r20).
- The SRAM models act only at the clock edges and do not model the word line that a selected port keeps on while
  its clock is low. ``make sram-rows`` checks the gates' closing edge after each access (specification, section
  Clock gating) with a checker bound to each macro.
- The scan shift simulation has no delays.
- The unit testbenches hold ``scan_en`` low, so shift mode is not run at unit level, and the latches of the kit's
  clock gate cells start unknown at every seed. In the FFT, back chain and accumulator benches the units run in two
  states, so an unknown inside them is not seen there. Probes of copies of the RTL found changes that the unit
  benches do not see: the cross product's output gate enabled one stage early (every run ends in flush pairs, whose
  dropped product takes up the shift), the accumulator's frame gate without its flush term (every flush is followed
  by a start, which clears the count), the delay buffer's even-sample gate without its odd-index term (the extra
  loads are overwritten before they reach the macro), and the AXI slave blocking core-target requests on the early
  reset stage alone (caught by the top-level reset sweep).
- Mutant 109 of the sign-off command's draw on release 1.2 survives: the MEMORY arm of the AXI slave's state machine
  no longer sets ``fault_q``. It changes a memory-window read only when a core reset stage is seen at the second
  control edge of the access and at neither the first nor the third. The control domain sees a stage at control
  edge k when the port was low at control edge k - 1 or k - 2, since the two stages that it reads lag the port by
  one and two control cycles. A stage seen at edge k and not at edge k - 1 therefore means that the port was low at
  edge k - 1, so a stage is seen at edge k + 1 as well. The window
  therefore cannot occur for any waveform at ``core_rst_n`` in func mode, whatever its length. The reset sweep runs
  through it and passes with the mutant planted by hand (run record r20). In test mode, with a core reset of one
  cycle, which is below the specification's minimum, a scratch testbench did tell the two apart.
- On the RTL of release 1.3.1 the sign-off command's draw numbers that mutant 110, and mutant 25 survives as well:
  the test-mode input of the core reset synchronizer's early bypass stuck at 0 (``u_core_reset.u_bypass_early``,
  pin A1). It changes the early stage only while ``test_mode`` is high, where the control domain would then see the
  core in reset and hold every core-target request. The interface description defines ``test_mode`` high for shift
  alone, where every register takes its scan input and no request is served, so no case within the specification
  can catch it. The scan shift simulation runs shift only.
- Three mutants of an earlier draw (numbers 15, 18 and 104 of the sign-off runs of releases 1.0 and 1.1) are not
  drawn on the RTL of release 1.2. Each was planted by hand in a copy of the release 1.2 RTL and run through every
  case of the release 1.2.1 testbench in the sign-off command, and each passed (run record r20). By reasoning, no
  port can see them, and none was proved equivalent by the command.

  - 15: the delay buffer's write mask register, whose input is the constant 1, stuck at 1. It differs only before
    the port's first access, while the port is deselected.
  - 18: an inverted clock at the clock gate of word 3 of the sequencer's record registers. The register loads half
    a cycle early data that is stable across both edges, and its readers sample at later rising edges.
  - 104: ``read_addr`` of the second FFT stage without its asynchronous reset. The same register is also cleared by
    the restart pulse that begins every run, and the sample ingress lets no sample or flush pair into the datapath
    before that pulse after a reset (it accepts samples only in its running state, which it enters with the pulse).
    Between the reset and the first start the mutant changes only the address of the reads that the stage issues
    while idle. Their data can reach only the first frame after the start, which the FFT drops unread, as it drops
    that frame's other start-up contents such as the SRAMs' old data.
