=====================================
Design review of the corr_slice plan
=====================================

The architecture was reviewed before design work by working concrete cases through it, covering ordinary operation,
limits, errors, mode changes and budgets. Every finding has a failing case, and no target was eased to settle one.
A second pass over the corrected architecture found six more cases (DR-20 to DR-25). The fixes are part of the
corr_slice specification.

A finding marked fixed has its fix in the specification or the constraints, and it is verified when the run in the
last column passes. Bench runs are named as the testbench names them (``+test=NAME``). The run records hold the
results. Serious findings give wrong data, a hang or a failed sign-off with no status. Minor ones cost margin or
appear only at a limit.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-01
     - A source that offers a beat in every cycle, such as one draining a full FIFO after a reset, gets two beats
       accepted back to back. The filter bank and its history memory have one slot per sample pair, so a sample is
       lost or A and B swap places.
     - serious
     - ``samp_tready`` is low in the cycle after each accepted beat.
     - bench runs gaps (source offering every cycle) and resets (source resuming from a full FIFO)
     - fixed
   * - DR-02
     - After a start with a delay of 1,500 samples, the delay buffer reads 1,500 words never written in this run, and
       the filter bank uses three frames of old history. The first spectra and the first tone interval then depend on
       old or random memory contents.
     - serious
     - Delay buffers return zero for samples older than the start, the filter bank takes zero history, the
       accumulator begins with the first complete frame and each tracker with its station's first real sample.
     - bench runs workload, segments and tones (first packet and first interval after a start), on RTL and netlist,
       with memories starting unknown in the four-state simulator
     - fixed
   * - DR-03
     - With two frames per integration nothing ever clears a bank, so the third packet holds the sum of every frame
       sent to that bank so far.
     - serious
     - The first frame of an integration writes, later frames add.
     - bench run integ (two integrations of different data at INTEG_FRAMES 1 and 2)
     - fixed
   * - DR-04
     - ``core_rst_n`` falls just before a control edge. An untimed asynchronous assertion changes the AXI slave's view
       of the core reset inside its setup window, so ``cfg_awready`` and the recorded write disagree and
       ``cfg_bvalid`` never comes.
     - serious
     - Each reset is sampled by a synchronizer of its own domain and asserts and releases on an edge. The control
       domain reads an earlier stage of the core reset. ``test_mode`` changes only with both resets asserted.
     - bench runs resets and reset_min (each reset and both together at their minimum lengths, started in each
       core and control cycle of every kind of transfer into the core domain, from a random start state)
     - fixed
   * - DR-05
     - Advancing the data path on beats while letting bubbles flow in time puts station A into odd cycles after a
       one-cycle gap, so FFT stage 1 and the cross-multiplier pair the wrong samples. Advancing on beats alone leaves
       the last frame of a scan inside the FFT, so its integration never ends.
     - serious
     - Pipeline registers move every cycle with a valid bit, stateful elements step on valid samples, pairing is
       by order. Clearing RUN flushes 256 tagged zero samples per station, and an unfinished integration is
       discarded and counted.
     - bench runs gaps (gaps of 1 and 2 cycles inside a frame) and flush (stop in mid-frame, restart)
     - fixed
   * - DR-06
     - With one frame per integration and ``spec_tready`` low for 300 cycles after a swap, only 212 of 256 beats
       leave before the bank is needed again. Channels are overwritten or products lost, with no status.
     - serious
     - An integration that ends during a read-out is discarded, with the sticky OVERRUN bit and OVERRUN_COUNT. The
       demand on ``spec_tready`` is specified.
     - bench run backpressure
     - fixed
   * - DR-07
     - A tracker's result buffers swap between the AXI reads of its I and Q words, so I and Q come from two
       intervals and the tone phase is wrong.
     - serious
     - Reading RES_I captures RES_Q and RES_SEQ of the same interval.
     - bench run tones (reads across a swap at every cycle offset)
     - fixed
   * - DR-08
     - A coefficient write while running was to wait, which leaves ``cfg_awvalid`` pending until a control reset.
       Nothing stopped a model write into the record being prefetched.
     - serious
     - Such writes complete at once with SLVERR and change nothing.
     - bench run axil (each case followed by further traffic)
     - fixed
   * - DR-09
     - FFT outputs saturated to -32,768 on both stations give a real cross product of 2 x 32,768\ :sup:`2` =
       2\ :sup:`31`, which overflows a 32-bit signed word in one frame.
     - serious
     - The FFT saturates symmetrically to plus or minus 32,767, so the product fits 32 bits, and a rounding shift
       precedes accumulation.
     - bench run fullscale, model test of the product bound
     - fixed
   * - DR-10
     - Coefficients of 127 and a tone of amplitude 12 at channel 4 make FFT stage 3 store a difference of 48,768 in
       a 16-bit delay-line word, which wraps to -16,768 with no flag.
     - serious
     - Every butterfly stage has a rounding shift and symmetric saturation, so every stored value fits 16 bits.
     - bench run fullscale (that tone and those coefficients)
     - fixed
   * - DR-11
     - With a 48-bit rate one acceleration step is 7.2 Hz/s at 45 Msample/s. A baseline of 8,000 km at X band near
       the delay turning point needs about 1.2 Hz/s, which rounds to zero and leaves 27 degrees of phase error over
       a 1 s segment.
     - serious
     - Rate of 60 bits and acceleration of 16 bits (step about 0.0018 Hz/s), records of 16 words with the segment
       length, 16 records.
     - model test of the phase against a double-precision quadratic over a long segment, bench run segments
     - fixed
   * - DR-12
     - All 208 address and mask pins of the macros carry a 0.04 ns slew limit. The strongest buffer abutting a pin
       gives 0.047 ns at the slow corner, so the electrical check fails and repair stops.
     - serious
     - Run-time macro views without that limit for the flow, the constraints' own limit that a register at the pin
       meets, the pins listed as macro pins with that reason, address and mask registers at the pins.
     - sign-off electrical check on the routed layout, flow log without the repair stop
     - fixed: electrical passes in run r05 with the 208 pins held to the constraints' limit
   * - DR-13
     - A delay of 0, 1 or 2,048 samples reads the word being written or a sample not yet written.
     - minor
     - The delay is clamped to 2 to 2,047 samples and the clamp is flagged (DELAY_CLAMP).
     - bench run segments (records at 0, 1, 2, 2,047 and 2,048, and a record that clamps station B alone)
     - fixed
   * - DR-14
     - A control-domain pulse is seen at two core edges, so a push counts twice.
     - minor
     - The core takes commands on their rising edge (see also DR-25).
     - bench runs axil and segments (pushes one at a time, QUEUE checked)
     - fixed
   * - DR-15
     - Some address and clock pins of each macro lie on its north or south edge, so port controls need detours that
       a column plan from the pin sides alone does not show.
     - minor
     - Channel use is planned from the pin positions in the abstracts, with columns 456, 480 and 684 um wide.
     - CI floorplan check of macro orientation and spacing, global-route congestion map in the run record
     - fixed: the routed design has no tile over capacity and no router violation (run r03)
   * - DR-16
     - The 190 um center channel needs at least 0.418 mm\ :sup:`2` of cells at 44%, but the outline was to be fixed
       before the tracker count.
     - minor
     - The tracker count is set first, the outline follows from that synthesis with scan flip-flops counted, and
       the outer channels give way first.
     - outline derivation in the specification, CI utilization check
     - fixed: outline fixed at RTL freeze, center channel at least 206 um (runs r02, r05)
   * - DR-17
     - A logic budget of 9.5 ns per stage ignores skew and the derate of the clock tree.
     - minor
     - Budgets of 8.9 ns locally and 8.6 ns across the strip.
     - placed slow-corner timing report in the run record
     - fixed: +0.314 ns at placement (run r02), +0.180 ns signed off (run r05)
   * - DR-18
     - Saturation adds about 2.1 ns after the accumulator adder, and placement to routing loses 0.3 to 0.6 ns, so a
       2 ns reserve at placement misses. The rounding had no reserve.
     - minor
     - At least 2.5 ns of routed setup slack at the accumulator adder and 1 ns at the rotator's table index,
       checked by a script.
     - script on the routed base (``make reserve``), ECO timing of each revision
     - fixed for the base: +3.57 ns at the adder and +4.78 ns at the table index (run r05); the revisions are not
       built yet
   * - DR-19
     - The chip's divider skews ``ctl_clk`` from ``core_clk`` by up to about 0.5 ns, which block timing with aligned
       ideal edges does not see.
     - minor
     - A 0.3 ns phase window between the clock pins is allowed to the chip and added as uncertainty between the two
       clocks.
     - the constraints, read by sign-off timing
     - fixed

DR-19's window is narrower than the 0.5 ns of the failing case, so the chip's clock generator must keep the two
clock pins within 0.3 ns. The integration notes state this as a demand on the chip.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-20
     - A 32-bit phase stepped by the top 32 bits of the rate never sees the low 28 rate bits. A rate of
       2\ :sup:`28` - 1 leaves the phase standing, where the true phase moves 0.105 cycle in 10 s, and an
       acceleration of 1 from rate 0 leaves it standing for 6 s.
     - serious
     - The phase accumulator is 60 bits wide, and the table index is its top 8 bits.
     - model tests of both cases on the accumulator, bench run segments (nonzero rate and acceleration)
     - fixed
   * - DR-21
     - A twiddle product can exceed 16 bits. Stage 2 output 32,767 + j32,767 times W(32) gives a real part of
       46,339, which wraps in the stage 3 input.
     - serious
     - Twiddle products are rounded and saturated to plus or minus 32,767.
     - bench run fullscale (stage 2 delivering 32,767 on I and Q), model test
     - fixed
   * - DR-22
     - Settings read live let a write during a run change FFT_SHIFT half way through a frame, or INTEG_FRAMES during
       an integration or the flush, so one packet mixes two scalings or its length is undefined.
     - serious
     - Each unit copies its settings at a start and holds them through the flush. A write takes effect at the next
       start.
     - bench run resets (a control reset in mid-traffic returns FFT_SHIFT and XSHIFT to their reset values while
       the last frames leave the FFT, and the packets still match the model)
     - fixed
   * - DR-23
     - Records left in the queue when a run stops become the model of the next run, and a run started with an empty
       queue has no defined model for its first sample.
     - serious
     - Each start empties the queue, and ``samp_tready`` waits (WAIT_MODEL) until a new record is loaded. A switch
       sample that arrives with no record ready continues the current model and sets MODEL_EMPTY.
     - bench runs flush (restart with new records) and segments
     - fixed
   * - DR-24
     - When ``core_rst_n`` is released the early stage rises two core cycles before the final stage. A slave that
       blocks on the early stage alone accepts a memory-window write in that window, and the write reaches a core
       still in reset while the response says OKAY.
     - serious
     - Core-target requests are held while either the early or the final core reset stage is asserted.
     - bench runs resets and reset_min (the edge at which each request after a reset is taken, and an access in
       the first cycle after the reset ends; a slave that blocks on the early stage alone fails it)
     - fixed
   * - DR-25
     - A toggle command flips when one domain alone is reset. A control reset returns the toggle to 0 while the core
       still holds 1, so the core sees a change and pushes a record.
     - serious
     - No toggles. Commands are one-control-cycle pulses taken on their rising edge, with the core's
       previous-value register reset to 1.
     - bench runs resets and reset_min (push and reset in each relative cycle, QUEUE checked)
     - fixed

Clock gating review
===================

The clock gating of release 1.2 (specification, section Clock gating) and its RTL were reviewed before layout by
reading and by scratch simulations: each gated module beside its release 1.1 version on shared random inputs, the
patched revisions, reset from time zero under Verilator, and a copy of the SRAM models with a check for rows held
open. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - CG-01
     - A macro port's clock gate shut after each access. The macro keeps the word line of a port selected at the
       last rising edge on while its clock is low, so the row stayed open until the port's next access, also from
       power-up and across a core reset. Port 0 then wrote words whose port 1 row was still open (accumulator
       banks when a new integration writes word 255 after the read-out, filter history, coefficient reload), which
       the macros do not define. Seen in every bench case with an open-row check, and in none on release 1.1.
     - serious
     - Each port's gate also passes the edge after each access, and every edge of a reset from its second edge
       on, at which the macro takes the deselect.
     - ``make sram-rows`` (every bench case, open-row check on each macro); scratch bench with the fix, 0 open-row
       meetings in all 12 cases
     - fixed
   * - CG-02
     - Inputs reach clock gate enables with no register between (``cfg_*`` into the AXI request registers,
       ``spec_tready`` into the spectrum output registers). A testbench that changes them with nonblocking
       assignments at the rising edge makes Verilator load the gated registers one cycle early; the AXI settings
       read back 0. Silicon and the project's bench, which drives at the falling edge, are not affected.
     - minor
     - The interface description requires inputs to change away from the rising edge in simulation, as they do in
       silicon.
     - bench runs axil and backpressure and the unit testbenches (inputs at the falling edge)
     - documented
   * - CG-03
     - The specification said every gate of a register with an asynchronous reset opens in reset; 17 gates do not.
       With the reset low from time zero their registers keep the simulator's start value until their first load.
     - minor
     - The specification names the gates that open in reset and why most of the others need not, since every run
       start loads or clears their registers before use. The hold, result and SEQ gates of the tone registers stay
       shut in reset although their registers are read before any start, and the integration notes give the rule
       for two-state simulation.
     - not covered. Bench run reset_min runs at one seed, and the four-state run sees the fall from unknown.
     - documented
   * - CG-04
     - The SRAM models' collision assertion skips the first eight edges of ``clk0``, which with the gated clock
       are the first eight port 0 accesses rather than the first eight cycles.
     - minor
     - The models arm the assertion after three ``clk0`` edges in a row with both ports deselected, as the
       reset of the pin registers leaves them.
     - ``make sram-collision`` (a planted collision among the first accesses is flagged once), every bench run
     - fixed
   * - CG-05
     - The rounding patch applied only at line offsets of 122 and 55 after the gating changes.
     - minor
     - The patch was made again against the gated RTL; both patches apply with no offset.
     - ``make eco-src REVISION=step2``
     - fixed

Spare cell review
=================

The spare cells and the metal-only revision step2m of release 1.3 were reviewed on the specification's section
Spare cells and metal-only changes, by a reviewer who read only the requirements and the plan. No layout, library
view or run record was read for it, and its distances and counts of groups come from a cover estimate of its own.
The review's high findings are serious here, and its medium and low findings minor. The fixes below are those that
the layout scripts, the spare check, the spare mapper and the ECO patch show. Figures still to be measured are in
run record r21.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SC-01
     - A group holds one gate of each function, so the supply of a function at any place is the number of complete
       groups in reach, mostly two in the estimate. The round fix took 16 mux2 and 8 nand2 at the rotator and the
       step2 fix 48 o21ai at the accumulator adder, where three and four groups lie in reach, so neither ECO that
       sized the group could be built from it. No capacity target is set, so no check fails on capacity.
     - serious
     - None. The group keeps one gate of each function and no capacity target was set. ``scripts/spare_map.py``
       takes each gate from the nearest group that still holds a network for it and stops when no group does, so a
       change beyond the spares in reach must be made as an ECO that adds cells, as round and step2 are. No dry run
       of a fix of round's size was made.
     - the mapping of each metal-only revision, which stops when no group holds the cells; capacity is not covered
     - open
   * - SC-02
     - Every derived function (xor2, and2, or2, and3, a21o, a register with set) needs an inversion, and a group
       holds one inv_2, which repairs also claim. One group therefore builds at most one of them. A tied nand2 or
       nor2 is not allowed as an inverter, so such a gate takes cells of two groups about 180 um apart.
     - serious
     - The mapper searches networks of up to three spare cells of one group, with inputs tied low or, through the
       HI output of the group's tie cell, high, so a tied nand2 or nor2 serves as an inverter. A new register with
       set is refused, because spare flip-flops reset to 0. Such a register is written as a reset register that
       holds the inverse, as step2m's ``clear_clamp_b_ready`` is. The cells per function were not counted in a dry
       run.
     - equivalence of step2m with its RTL at the end of ``make eco-layout REVISION=step2m``, run record r21
     - fixed
   * - SC-03
     - The plan says the ECOs took every new gate to drive strength 2, but 225 of their 231 new logic cells are of
       drive 0 or 1, so their sign-off says nothing about a drive-2 gate at the end of a long wire. The spare
       flip-flop is sdfrtp_1 and drives its scan load and the new loads over up to 354 um of route.
     - minor
     - None. The gates stay at drive 2 and the flip-flop at sdfrtp_1, and no table of slew against route length was
       made. The mapper gives loads more than 150 um (Manhattan) from their driver to a spare buffer. The metal stage
       counts the pins over their slew, capacitance or fanout limits and leaves the judgement to the sign-off.
     - sign-off electrical check of step2m, run record r21
     - open
   * - SC-04
     - The ``ctl_clk`` spare flip-flops stand in the control area, which runs east along the center channel to
       about 1,800 um, while the control registers lie in the west region. The ``ctl_clk`` tree must then reach far
       east of what it serves, and a control register at a corner of the west region lies about 565 um from the
       nearest ``ctl_clk`` spare. No target fails, because the reach is not judged per clock and the number of
       ``ctl_clk`` spares is not fixed.
     - serious
     - None. ``flow/spares.tcl`` still gives the second flip-flop to the groups of the control area, and the spare
       check asks for at least one flip-flop on ``ctl_clk`` and judges the reach over all registers. The mapper
       takes the nearest spare flip-flop of the register's clock and reset, however far it is.
     - ``make clock-report`` (skew and insertion delay of both trees) on the base, run record r21; the reach of a
       control register to a ``ctl_clk`` spare is not covered
     - open
   * - SC-05
     - No hold repair is planned. A new register on a spare flip-flop of an ungated leaf that captures a nearby
       register on a gated leaf can see the 300 ps skew target plus the hold uncertainty. The only cells in reach
       that add delay are a buf_4 and an inv_2, which are fast at the fast corner.
     - serious
     - ``scripts/spare_map.py`` puts three spare buffers (buf_4, or mux2_2 with its select tied) in series ahead of
       the D pin of a new register fed from a register of the other clock through two cells or fewer, as the clear
       of DELAY_CLAMP_B is in step2m. A register fed from its own clock gets no delay, and the group holds no delay
       cell.
     - sign-off hold timing of step2m in both modes at the fast corner, run record r21
     - open
   * - SC-06
     - The 0.5 mW limit has no derivation, corner or activity, and counts the spare cells alone, not the clock-tree
       cells that reach groups with no leaf nearby, the ``ctl_clk`` extension, lockup latches or the loads on the
       reset and scan enable trees. With an assumed 3 to 5 uW a flip-flop, the spare flip-flops alone would draw
       0.26 to 0.43 mW, so the margin cannot be judged.
     - minor
     - The layout census gives the power of the spare cells as a group of its own (spare flip-flops, spare gates and
       tie cells). No derivation or corner was added to the specification, and clock-tree cells that serve only
       spares are not counted apart.
     - layout census of the base, run record r21
     - open
   * - SC-07
     - The reach is a straight line from a register to a group, but a spare gate sits between a driver and a load,
       so its route can run 354 um in and 354 um out, and a fix drawn from several groups adds hops between them.
       At an assumed 0.15 to 0.2 fF/um that is 100 to 140 fF, far above the pin loads that the ECO cells drove,
       while the rotator's table index keeps only 1 ns of setup slack.
     - serious
     - None in the targets. The mapper places a cell that drives an endpoint by that endpoint, the others at the mean
       of their pins, and takes the nearest group that holds a network for the gate, each extra cell of a network
       counted as 30 um. The delay of a hop was not computed and no path is named as beyond a metal-only fix.
     - sign-off timing of step2m at both corners, run record r21
     - open
   * - SC-08
     - The greedy cover leaves much of the area in reach of one group alone (29% of the grid in the estimate). A
       metal-only change makes the groups that it uses incomplete, so a change that uses the group nearest the
       register file would fail the spare check of its own revision and of every later one.
     - serious
     - The reach applies to the base. ``scripts/check_spares.py`` is given the spares that a revision used, counts
       their groups as incomplete and reports the reach of that revision as a figure. Every other rule of the check
       still fails it.
     - ``make spares-place``, ``make spares-place-fault`` and ``make spares`` on the base, the ECO checks'
       ``eco-spares`` on each revision
     - fixed
   * - SC-09
     - Candidate centers need only clear the macros with their halos, the channel mouths and the core edge, so the
       cover places groups in the 70 um outer channels, where the read capture, address and mask registers must
       stand at the macro pins. Nothing keeps groups out of the room kept for the round and step2 flip-flops.
     - minor
     - None. ``flow/spares.tcl`` keeps the same candidate rule. Round and step2 are made on a base that holds the
       groups, so their cell counts carry any effect of them, but no layout without groups was built to compare.
     - ``make sram-slew`` and ``make reserve`` on the base, the ECO checks' ``eco-cells`` (added plus moved at most
       300) on round and step2, run record r21
     - open
   * - SC-10
     - A group holds one inv_2, so the inverter pair of a repair takes a second group, a median of 180 um away. The
       single buf_4 can stand up to 250 um from the loads, and wiring it to them adds that wire to the driver first.
     - minor
     - The mapper uses no inverter pair. A group of far loads goes on a spare buf_4, or on a mux2_2 with its select
       tied, which serves as a second buffer, and only on one within half the way from the driver to the farthest
       load.
     - sign-off electrical check of step2m, run record r21
     - fixed
   * - SC-11
     - Signals route on met1 to met4 and met5 carries power only, so an antenna on met4 has no higher signal layer
       to jump to, and no diode can be added. The long nets of a metal-only fix are the ones that the router puts on
       met3 and met4.
     - serious
     - The metal stage cures antennas with metal bridges alone (``detailed_route -bridge_antennas``), checks the
       antennas of the routed layout and fails if any is left. The group holds no diode.
     - ``make eco-layout REVISION=step2m``, sign-off antenna check of step2m, run record r21
     - fixed
   * - SC-12
     - Synthesis can propagate a tie cell's constant and reduce the CONFIG read to the base code, leaving a moved
       wire with no load. Equivalence with the revision's RTL sees neither that nor a wrong CODE, because both sides
       hold the same ties. The rule of moving a wire from LO to HI also misses step2, which moves CONFIG[4] back.
     - minor
     - Synthesis keeps the four tie cells, and the layout flow marks them dont_touch and stops unless it finds
       exactly four. ``scripts/eco_patch.py`` moves every load of a revision tie by name to the output that the
       patched netlist loads, in either direction. The bench reads CONFIG[7:4] on every revision's final netlist in
       the sign-off's gate-level runs. The four single-bit proofs were not made.
     - equivalence of each revision with its RTL, the sign-off's gate-level bench runs of each revision, run record
       r21
     - fixed
   * - SC-13
     - The plan proves step2m by netlist equivalence, which says nothing about the layers, and names no frozen
       layer. A moved cell, or fill that the GDS merge makes again, would change a base layer while the proof
       passes.
     - serious
     - The metal stage takes connections only. After the wiring and again after the routing it compares every cell
       of the start layout, fill included, by master, place and orientation, and fails on any cell added, removed,
       moved or changed. The sign-off configuration of step2m keeps the base layers, ports, pins, pin order and
       outline of the routed step2. The specification still names no frozen layer, and neither check was seen to
       fail on a layout with a moved cell.
     - ``make eco-layout REVISION=step2m``, the ECO checks' ``eco-cells``, the sign-off's frozen check of step2m,
       run record r21
     - open
   * - SC-14
     - The base holds spare cells that the RTL lacks, and in step2m a new RTL register is an existing spare
       instance, so name matching cannot pair them. The plan states no constraints for the unused spares, no
       register map and no inverted matching, so the proof either fails or rests on a broad waiver.
     - minor
     - None in the specification. Equivalence holds the scan enable at 0 and leaves the scan outputs out, so the
       unused spares, whose inputs are tied and whose outputs feed a scan input or nothing, lie outside every compared
       cone. The mapper takes no register with set, so no register is stored inverted. No register map is given to
       the check, and it was not seen to fail on a step2m netlist with a spare input on the wrong net.
     - equivalence of the placed base (``make equiv-place``) and of step2m with its RTL, run record r21
     - open
   * - SC-15
     - The revision is described by its effect alone. Whether station B's clamp exists as a net, which domain holds
       STATUS[12], what a core reset and a clear do to it, whether the read multiplexer keeps bit 12 and how
       ``cfg_irq`` meets its budget are not settled, and the rough count of one or two flip-flops and six to eight
       gates needs more than one group.
     - serious
     - The step2m RTL patch gates the sequencer's clamp pulse by each station's shadow clamp. DELAY_CLAMP_B is a
       sticky bit of the core domain that a core reset clears, and its clear is a control-domain register taken on
       its rising edge, all three new registers on spare flip-flops. ``make eco-layout REVISION=step2m`` maps the
       patch onto the spares of the routed step2, wires it in metal and proves the result equal to the patched RTL.
     - bench run segments (clamp cases of each station), ``tests/clamp_fault.sh``, equivalence of step2m, sign-off
       timing of step2m, run record r21
     - fixed
   * - SC-16
     - The spare flip-flops join the clock tree and the groups take fixed sites, so release 1.3 changes the base's
       clock tree and placement after round and step2 were built. step2 already adds or moves 300 cells, so any
       extra repair on another base breaks the limit.
     - minor
     - Round and step2 are made again on the release 1.3 base, round on the routed base and step2 on the new round,
       and each sets its revision code by the tie wiring.
     - the ECO checks' ``eco-cells`` (added plus moved at most 300) and equivalence of round and step2, ``make
       reserve`` on the base, run record r21
     - fixed
   * - SC-17
     - Every input of a group's gates and the D pin of its flip-flop hang on one conb_1 output, 22 loads or 23 in
       the control area, on a dont_touch net that no repair can split. A fanout limit below that in the locked
       limits would fail every group.
     - minor
     - None. The tie net keeps all its loads, and its fanout is judged with every other net's by the sign-off's
       electrical check against the locked limits.
     - sign-off electrical check of the base, run record r21
     - open

The specification's section Repairs in metal still gives an inverter pair and a jump to a higher layer as the
repairs. The flow uses a spare buffer or a tied multiplexer and metal bridges instead (SC-10, SC-11), and the
specification's section Contents of a group still describes a register with set built from a reset flip-flop,
which the mapper refuses (SC-02).
