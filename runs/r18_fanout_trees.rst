r18: fanout trees within 8 levels
=================================

Release 1.2 aims the scan enable and core reset trees at 8 levels or fewer, counted from the port or root to each
load with the repeaters and the repairs inside the leaves. The sign-off of record of 39c351e (run record r17) had 12
and 10. This record covers the fourth attempt, which meets the target, and the clock-skew work that it needed.

Cause
-----

Read off the final netlist of r17 with the census's own definition of a level, the deepest scan enable path was::

    input6779 (buf_16, at the port) -> repeater -> tree -> repeater beside it -> tree -> repeater beside it
      -> tree -> tree -> leaf (buf_6) -> load_slew (buf_12) -> load_slew (clkbuf_8) -> load_slew (buf_6)

.. list-table:: Scan enable loads by depth in r17
   :header-rows: 1

   * - Levels
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Loads
     - 4,396
     - 2,884
     - 1,946
     - 225
     - 38
     - 6

- The clock-tree stage sized the leaf buffers down (buf_16 to buf_4 for the one above), and the slew repair then
  buffered the leaf in up to three levels.
- A tree buffer with several branches over 700 um drove each through a repeater beside itself, which cost a level
  on every long branch.
- The core reset's ten levels were one load, a clock gate's enable term 3.4 mm east of the root, behind the buffer
  for logic loads (sized down to clkbuf_1) and a chain of nine repair buffers.
- Between placement and the end of the clock-tree stage, 42 cells moved more than 200 um, every one a clock gate,
  the farthest 1,093 um. Their test enables are scan enable loads, which is why r15 had to open the leaves.

Changes
-------

- Leaves of at most 48 loads within 300 um, branches of 8. Every net of a tree and its driver is held from the
  repairs, the leaves included. Only the branch nets go on met3 and met4.
- A tree buffer with more than one long branch gives each a copy of itself beside it, fed from its own input, in
  place of a repeater behind it (``fanout_tree_clone*``). Repeaters remain every 1,500 um along a branch and behind
  the port's buffer.
- Logic and inverted loads more than 700 um from the root join the leaves, the inverted ones behind an inverter in
  the middle of their group.
- The clock gates' test enables wait on the root net while the clock trees are built, then each joins the leaf
  whose buffer lies nearest (the farthest was 506 um from its leaf buffer).
- On the route stage's extraction, a clock gate whose latest register comes more than 0.08 ns after the mean of
  core_clk's registers takes its clock from the input of its leaf buffer, where the leaf's delay does not put its
  earliest register more than 0.08 ns before the mean (``CLOCK_GATE_LATE``). Its two clock nets are routed again
  and extracted before hold is read.
- In the ECO, a new register joins the flip-flop leaf on its clock whose tree buffer, stronger than drive 1, stands
  nearest, and is placed beside that buffer.

Runs
----

Each scratch run built the base at THREADS=8 and ran the sign-off command's power, slack, clocks and electrical
groups. Skew is the spread of per-sink arrivals on the command's ss parasitics, SRAM clock pins and gated registers
counted, which is what the project's clock report reads.

.. list-table:: Attempts
   :header-rows: 1
   :widths: 40 40 20

   * - Attempt
     - Result
     - Kept
   * - trees built after the clock trees
     - tree builder's latency 4.33 to 4.48 ns against 3.95 to 4.05 ns, setup -0.054 ns at the clock-tree stage
       (+0.131 ns in r17)
     - no
   * - trees before the clock trees, gate test enables joined after them
     - builder's skew 143 ps (99 ps in r17), setup +0.422 ns at the clock-tree stage; signed-off groups: setup
       +0.615 ns, hold +0.129 ns, 119.51 mW, skew 0.259 ns
     - yes
   * - tree builder's skew limit 0.10 ns in place of 0.15 ns
     - builder's skew unchanged at 143 ps
     - no
   * - late gates one level up on global routes
     - one gate late on the estimates, and kept on its leaf by the 0.08 ns bound
     - no
   * - late gates one level up on the route's extraction
     - 3 of 8 late gates moved; skew 0.243 ns, setup +0.615 ns, hold +0.096 ns
     - yes

The groups that set the skew before the gate step were the FIFO gates of the FFT's third stage, 32 registers each,
0.137 and 0.133 ns after the mean. The step took two of them (``g_fifo[0]``, ``g_fifo[3]``) and the delay buffer's
read gate one level up, each about 0.18 ns earlier. The latest sinks are now ``u_fft_delay3.u_p1_read_gate``
(0.123 ns after the mean) and the earliest the accumulator banks' port 0 clock pins (0.121 ns before it)::

    clock gate: u_fft.u_stage3.g_fifo[0].u_entry_gate.u_icg, 32 registers 4.650 to 4.655 ns (mean 4.542 ns), takes its clock one level up from clkbuf_leaf_113_core_clk, about 0.185 ns earlier
    clock gate: u_fft_delay3.u_p1_pin_gate.u_icg, 8 registers 4.657 to 4.657 ns (mean 4.542 ns), would gain 0.260 ns one level up: kept on its leaf
    clock gate: 3 of 8 late gates take their clock one level up, against registers at 4.459 to 4.657 ns

The first step2 ECO on the new base failed its own electrical check: its new register ``u_regs.clear_overflow[7]``
joined the buf_1 leaf of ``u_regs.run``, 70 um away, and the leaf reached 0.56 ns against the 0.5 ns clock limit.
Picking the nearest leaf with a stronger driver then put it on a net that feeds a clock gate, which the ECO check
failed (``not a leaf buffer of the start layout``), so only flip-flops' leaves are taken. The first sign-off of
record then read 150.95 ps at tt, against 150 ps, on the clkbuf_4 leaf so chosen, whose buffer stood 82 um from the
new registers (run record r19). The leaf is now the one whose buffer stands nearest, and the new register is placed
beside it: 118.43 ps at tt, and step2 adds 300 cells, the whole of its allowance (297 before).

Result
------

.. list-table:: Trees of the base, census definition, r17 and this build
   :header-rows: 1

   * - Tree
     - r17 buffers
     - r17 levels
     - r18 buffers
     - r18 levels
   * - scan enable (port buffer counted)
     - 291
     - 12
     - 393
     - 7
   * - core reset
     - 88
     - 10
     - 124
     - 6
   * - control reset
     - 20
     - 4
     - 29
     - 5

Every tree load is within the 1.0 ns limit at ss. The slowest tree net is a branch of 8 at 0.783 ns, and the leaves
reach 0.44 ns. The figures of the sign-off of record on this build are in run record r19.

What was not run
----------------

The scratch runs judged only power, slack, clocks and electrical, and the project's checks of the base on the
scratch parasitics (floorplan, scan shift, four-state run, clock report, reserve, SRAM pin slew). The whole sign-off
ran once, in run record r19.
