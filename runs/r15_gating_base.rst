r15: clock gating, SRAM clocks and slew limits on the base
===========================================================

This record covers the base of release 1.2: the clock gates of the RTL, the gated SRAM clock pins, the slew limits of
1.0 ns on data nets and 0.5 ns on clock nets, and the layout changes that these needed. Each step was judged on a
scratch build of the whole flow (four to five minutes at eight threads) and on sign-off's ``power``, ``slack``,
``clocks`` and ``electrical`` checks (three to five minutes). The figures of the base as built by the sign-off of
record are in run record r17.

Order of the work
-----------------

Run record r14 estimated 12.6 mW for gating every register group of 4 bits or more, and found that a lower select
rate saves nothing at the SRAMs, whose Liberty views charge the same energy at every clock edge. The macros' 39 mW
of Liberty power is therefore clock power, and gating the macro clock pins was the largest saving. It was built
first, then the register groups.

.. list-table:: Scratch sign-off runs of the base (power at tt, slack at the worst corner)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Build
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Checks failed
   * - release 1.1 (r13)
     - 154.71
     - +0.411
     - +0.117
     - none
   * - SRAM clock gates and pin registers only, slew limits 1.0 / 0.5 ns
     - 126.56
     - +0.196
     - +0.125
     - clocks (tt clock pin slew 0.20 ns), electrical (12 pins up to 1.335 ns)
   * - as above, tree aim 0.18 ns, tie cells per load, repeaters every 1,500 um
     - 129.93
     - +0.170
     - +0.104
     - electrical (5 repeater inputs up to 1.139 ns)
   * - as above, repeaters beside drivers, logic loads off the trees
     - 129.15
     - +0.449
     - +0.122
     - none
   * - every register group gated (210 gates)
     - 113.43
     - +0.551
     - +0.124
     - none
   * - SRAM gates with the closing edge (CG-01), leaf nets open to repairs, gates of the strongest cell
     - 118.63
     - +0.437
     - +0.112
     - none

Slew limits
-----------

The tree builder takes the SDC's clock limit as its aim when no aim is given. With ``-clock_path 0.5`` its leaves
aimed at 326 ps instead of the 182 ps that the libraries' pace gave release 1.1, and sign-off's clock check failed
with 200.75 ps at a register clock pin at tt, against its 150 ps (``fail slew/func/tt_025C_1v80``, 4,533 of 9,271
pins over). The flow now gives the builder an aim of 0.18 ns (``CTS_MAX_SLEW``).

Under the 1.0 ns data limit three kinds of net failed at ss:

- One tie cell drove the constant address bits of two SRAMs' pin registers, which the gated pin registers now load
  with no multiplexer in front (``u_fft_delay3.p0_addr_q[7]$_DFF_P_/D 1.335 ns``). ``repair_tie_fanout`` gives every
  constant input its own tie cell.
- The top branches of the scan enable and reset trees cross the 5 mm die. Repeaters every 1,500 um alone left one
  buffer in the middle of the die driving 3.75 mm of branches, and its far loads saw 1.139 ns. A branch longer than
  700 um now starts with a repeater beside its driver unless it is the driver's only long branch.
- The loads of one leaf of the scan enable tree, within 400 um when the tree was built, lay 1,170 um apart at the end
  of the clock-tree stage (``u_fft.u_shift_gate.u_icg/SCE 1.038 ns``, 75 pins over). Only the branch nets of the trees and their drivers are
  held now; the leaf nets are left to the repairs.

Logic loads of the reset nets (the control domain's read of the core reset, the reset terms of the gates' enables
and the inverters that synthesis put in front of some of them) sit behind a buffer or inverter of their own beside
the tree's root. At the end of the tree, the control domain's read of the core reset had missed setup by 0.2 ns of
the functional margin.

.. list-table:: Fanout trees of the final flow (flow's own count, without the port's buffer)
   :header-rows: 1

   * - Tree
     - Loads
     - Buffers and repeaters
     - Levels
   * - scan enable
     - 9,495
     - 254 and 6
     - 8
   * - core reset
     - 2,474
     - 71 and 4
     - 7

Clock skew
----------

The gated groups moved the spread of the ``core_clk`` tree. On the first fully gated base, the project's clock
report read 0.288 ns at ss on sign-off's parasitics, SRAM clock pins and registers behind gates counted, against
0.241 ns in release 1.1 and the release 1.2 target of 0.25 ns. The latest sinks were small gated groups whose gate
drives its registers directly (``u_acc_bank0.u_p1_pin_gate``, 0.156 ns after the mean), and the earliest were a
few leaves of free registers (0.131 ns before it). Attempts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Attempt
     - core_clk skew at ss
     - Kept
   * - tree builder's skew limit 0.2 ns in place of 0.3 ns, on the RTL before the strong gates
     - builder's own skew unchanged at 120 ps
     - no
   * - on the route's extracted wires: late gates to the strongest cell, a delay cell in front of early leaves
     - 0.288 to 0.262 ns (sign-off parasitics); on the final RTL 0.312 ns on the flow's extraction, no gain
     - no
   * - late gates moved to an earlier leaf within 150 um
     - 0.379 ns (the moved gates came later still)
     - no
   * - every gate the strongest cell before the tree is built; an SRAM gate whose pin comes late takes its clock
       from the input of its leaf
     - 0.372 to 0.306 ns on the flow's extraction
     - yes
   * - tree builder's skew limit 0.15 ns with the strong gates (its own skew 0.10 ns in place of 0.20 ns)
     - 0.306 to 0.273 ns on the flow's extraction; 0.302 ns at sign-off, two SRAM clock pins the earliest sinks
     - yes
   * - SRAM clock pins more than 0.05 ns early (in place of 0.08) get a delay cell
     - 0.261 ns on the flow's extraction; 0.302 ns at sign-off, the same two pins earliest
     - no
   * - SRAM clock pins more than 0.02 ns early get a delay cell
     - 0.212 ns on the flow's extraction, 0.249 ns at sign-off
     - yes

Gating the SRAM clocks with the reset in the gates' enables lengthened the tree by about 1.2 ns and raised the
builder's own skew from 120 to 220 ps. The SRAM gates now take the reset from a register of their own
(``in_reset_q``), and the tree's latency came back.

What was not run
----------------

The scratch runs judged only power, slack, clocks and electrical; the whole sign-off ran once, in run record r17.
