Verification
============

The RTL is checked against the bit-true reference model in ``model/corr_model.py``, which is written from the
specification and knows nothing of the RTL's timing. The model produces the expected spectra and tone results of
each case in ``tests/cases/``. The top-level testbench ``tb/corr_slice_tb.sv`` drives the ports only, compares every
packet and tone result with the model, and checks the port rules of the interface description in every cycle.

One bench serves the three revisions. After reset it reads the revision field CONFIG[7:4] and takes the expected
results from the folder of that revision, as in the table below. The stimulus is the same in every folder. A
revision field other than 0, 1 or 2 fails every run, and so does a missing case folder.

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

At the end of every phase the bench compares STATUS with the model, OVF0 and OVF1 included, and fails an OVF bit
that is set in base or round. CONFIG must read back the revision and the tracker count after a write to it.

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
       and acceleration.
   * - tones
     - Every tone tracker, results read over AXI4-Lite in every interval, reads across a buffer swap at every cycle
       offset. The run then plays the bias case, a steady tone on each station at the full input rate, and reads
       every tracker after each of its 31 intervals. Tracker 0 of each station has FREQ 0, so the phase of its
       result is the mean phase of the rotated tone. The mean phase error against the true phase of the case is
       printed in table steps (1/256 turn) and must lie between 0.35 and 0.65 steps in base and within 0.15 steps
       of zero in round and step2.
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
     - Resets of minimum length alone and together, asserted in each cycle of a memory-window access and of a push,
       from a random register and memory state.
   * - flush, integ, fullscale
     - A stop in mid-frame and a restart, consecutive integrations of different data at one and two frames,
       saturation of the FFT and the cross product at full scale, including a negative saturation in FFT stage 5.
       Every phase ends by clearing each sticky status bit alone and reading it back. In step2 the two-frame
       integration of full-scale products saturates and sets both OVF bits.
   * - overflow
     - Three phases of two integrations of 10 frames, in which the sums of one channel leave the 32-bit range
       upwards and downwards in one bank while the other bank stays inside (bank 0 in the first two phases and
       bank 1 in the third). In step2 the packets hold the saturated values, STATUS shows the OVF bit of that bank
       alone, the bit clears when 1 is written to it and reads 0, and the next phase on the same bank sets it
       again. IRQ_ENABLE holds both OVF bits, so ``cfg_irq`` must follow the bit and fall after the clear. In base
       and round the sums wrap as the model gives them, and both OVF bits and ``cfg_irq`` stay 0.

The SRAM simulation models in ``tb/`` assert that a write and a read never meet on one address in one cycle.

Unit testbenches in ``tb/units/`` check the front end (rotator arithmetic, delay clamp, sequencer switch, queue,
flush), the FFT and the accumulator against their own references, and the control path (AXI4-Lite handshakes, the
write-first rule, refused writes, write-one-to-clear with a set winning in the same cycle, reset blocking).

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
- ``make scan-sim``: a shift through each of the eight chains of a layout netlist, in shift mode at 40 ns.
- ``make clock-report``: skew and insertion delay of both clock trees at the slow, typical and fast corners in each
  mode, SRAM clock pins counted, against the 300 ps target.
- ``make reserve``: the setup slack at the spectral accumulator's adder (at least 2.5 ns) and at the rotators'
  table index (at least 1 ns) that the two revisions need.
- ``make sram-slew``: the slew at every input pin of every SRAM macro, in each mode and corner on the final layout,
  against the limits of the specification (section Timing budgets).
- ``make eco-checks REVISION=<revision>``: on a revision's final layout, the cells added, moved, removed and resized
  against its start (added plus moved at most 300), macros, pins, clock-tree cells and supply wiring unchanged, each
  new flip-flop on an existing clock-tree leaf, and the floorplan check, the scan shift, the clock report and the
  SRAM pin slew check as on the base.
- ``make equiv``: the equivalence check of the base's final netlist against the RTL (scan enable held at 0, scan
  outputs left out). It stands beside the sign-off command's check, which leaves about 1,014 of 28,422 compare
  points to random simulation, and proved them all on the build of record (run record r09).
- The ECO stage itself proves every net that it takes from the start layout, and every patched endpoint, equal to
  the patched netlist by SAT, and ends with the equivalence check of the final netlist against the patched RTL. One
  build of the rounding revision whose patch was wrong was stopped there (run record r07). The stage also fails when
  any pin of its routed layout, on the flow's own extraction, is over its slew, capacitance or fanout limit; this
  stopped it six times while its repair was being set up (run record r07).

Each of these checks has its own test in ``tests/``, which shows it failing on a bad input; ``make sram-rows`` has
``make sram-rows-fault`` instead, which CI runs.

Known gaps
----------

These were found by the checks' authors or by reasoning and are not covered:

- A status bit whose clear beat its set would only move the outcome of the bench's sweep by one cycle, because the
  specification gives no fixed delay between a STATUS write and the core edge at which it acts. The control-path
  unit test checks the rule at the status block instead.
- Losing station B's delay-clamp flag is not seen: the segments case clamps station A as well, which sets the same
  bit.
- Blocking core-target requests on the early reset stage alone behaves the same at the ports as blocking on both
  stages.
- The 0.3 ns phase window between the clock pins is not simulated.
- The tones case is fed a beat every eight cycles, so that every tracker can be read in every interval. The bias
  case and the other runs feed samples at the full rate.
- A clear of OVF in the same cycle as a saturating add is not swept at the top level. The overflow case saturates
  its bank in the adds of several frames, so a single add that meets a clear would not change what the bench reads.
- No case saturates an integration that a flush then discards. The model's tests cover the OVF bit of such an
  integration.
- The bias check holds only for tones near 45 and 225 degrees, where the rotator's output rounding changes the
  magnitude of a result and not its phase. At other phases that offset moves the mean by up to half a step.
- The unit testbenches were written for the RTL before clock gating and are locked with the rest of ``tb/``. On the
  gated RTL (release 1.2) ``run_front_units.sh`` and ``run_ctl_units.sh`` pass at their default seed, while
  ``run_fft256.sh`` and ``run_back_chain.sh`` fail and ``run_accumulator.sh`` does not build. Their instances leave
  the new ``scan_en`` input of several units unconnected, so the gates are unknown in a four-state run, the
  accumulator script names neither the clock gate wrapper nor the kit's cell models, and the testbenches change
  their inputs with nonblocking assignments at the clock edge, so that under Verilator a register behind a clock
  gate whose enable comes from such an input loads one cycle early. ``run_ctl_units.sh`` also fails at seeds 3, 4
  and 6. ``run_back_chain.sh`` and ``run_accumulator.sh`` already failed at release 1.1, whose final line check read
  the simulator's closing report. The top-level bench covers the same units and passes on every revision.
- On the gated RTL of release 1.2 the sign-off command's draw (one ``make signoff-function``) has one survivor, its
  mutant 108 (109 in the sign-off of record of commit 39c351e, whose RTL draws anew): the MEMORY arm of the AXI
  slave's state machine no longer sets ``fault_q``. The line is unchanged since release 1.1. By reasoning the mutant
  changes the response of a memory-window read only when a core reset is seen in the first control cycle of the
  access and is gone in the second, since the response also takes the reset state of the second cycle. The resets
  case does not release a core reset in that window. 13 of the 55 mutants of that draw lie on lines that release 1.2
  changed, and all 13 were caught.
- The SRAM models' collision assertion skips the first eight edges of ``clk0``. With the macro clocks gated these
  are the first eight port 0 accesses of each macro rather than the first eight cycles after power-up, so a
  collision among them would not be flagged.
- The SRAM models act only at the clock edges and do not model the word line that a selected port keeps on while
  its clock is low. The gate's closing edge after each access (specification, section Clock gating) is therefore
  not shown by the bench; it was found and checked by a scratch bench with an open-row checker, which is not part
  of the project.
- The scan shift simulation has no delays.
- Three mutants of the sign-off command's draw survive on every revision (its mutant numbers 15, 18 and 104 in the
  clean ``make signoff`` of commit 79f5d6d and in the release runs). By reasoning, none of them can be reached by a
  test, and none was proved equivalent: the command's own analysis did not decide them.

  - 15: the delay buffer's write mask, which is constant, held at that constant.
  - 18: an inverted clock at a clock gate whose register loads data that is stable on both edges.
  - 104: ``read_addr`` of the second FFT stage without its asynchronous reset. The same register is also cleared by
    the restart pulse that begins every run, and the sample ingress lets no sample or flush pair into the datapath
    before that pulse after a reset (it accepts samples only in its running state, which it enters with the pulse).
    Between the reset and the first start the mutant changes only the address of the reads that the stage issues
    while idle. Their data can reach only the first frame after the start, which the FFT drops unread, as it drops
    that frame's other start-up contents such as the SRAMs' old data. The corresponding mutant of the first stage's
    ``write_addr`` was proved equivalent by the command.
