r11: area and power recovery of the base
========================================

This record covers the layout flow of release 1.1's base: why the clock-tree stage of release 1.0 started 2.2 ns
short, how the flow now closes those paths at placement, the scan enable and reset trees, and the power recovery.
Each idea was judged on a scratch build of the whole flow (about four minutes) and on sign-off's ``slack``,
``clocks``, ``electrical`` and ``power`` checks, which take three to six minutes. The figures of the base as built
from the final commit of this record are in the last section.

Setup loss at the clock-tree stage
----------------------------------

In release 1.0 the clock-tree stage's setup repair started from 724 failing endpoints at -2.205 ns (worst
``u_status.spec_count[31]``), while the same endpoints had +0.47 to +1.09 ns at placement. The worst path runs from
``u_egress.ev_packet`` at the east end of the die to the status counter's carry chain at x = 1,000 um:

.. list-table::
   :header-rows: 1

   * - Part of the path (release 1.0)
     - Placement (ns)
     - Start of the tree stage's repair (ns)
   * - repeaters along the 3.5 mm wire
     - 1.24
     - 2.79
   * - counter carry chain (and3)
     - 7.16
     - 8.44
   * - data arrival, launch clock included
     - 9.165
     - 12.112
   * - clock skew, launch after capture
     - 0 (ideal)
     - -0.33

Three things placement did not see caused the loss:

- Placement estimated wires as met2 and met3 by ``set_wire_rc``, while every later stage estimates by the slow
  corner's extraction rules, which give about 40% more capacitance. The tree stage's slew repair then found 814
  violations and added 1,423 buffers, several of them on these paths, and every stage on them slowed.
- The design-wide slew limit of 0.5 ns bound most long nets. Timing-driven placement spent 43,000 um2 (7,311
  buffers) on it and on its own view of timing.
- Placement repaired no setup, so the skew and clock slew of the tree came on top of paths that had been left
  with their placement slack.

The tree stage's repair then sized every cell of the design at once (18,227 resized, 4,383 buffers inserted,
1,743 removed), since that repair sizes all cells before detailed routing unless it is confined to failing paths.

The fixes, each at its cause:

- Placement estimates wires with the same extraction rules as the later stages.
- Placement repairs setup with a margin of 0.4 ns (``PLACE_SETUP_MARGIN``), the stages' 0.1 ns and the tree's skew
  bound, and the clock-tree and global-route repairs change cells of failing paths only.
- The design takes the library's own slew limit of 1.5 ns. The SRAM inputs keep their limits in the macro views and
  in the SRAM pin slew check.

With these, the tree stage's first setup repair starts with no failing endpoint: two endpoints lie under its
0.3 ns margin, the worst at +0.271 ns, and it resizes 12 cells. The same paths,
read by a script on the placed and the clock-tree databases of the final build (ideal clocks at placement):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 1.0, start of the tree stage's repair (ns)
     - 1.1, placement (ns)
     - 1.1, after the tree (ns)
   * - ``u_status.spec_count[31]``
     - -2.205
     - +4.421
     - +4.059
   * - ``u_fft.u_twiddle3.re_full[32]``
     - failing
     - +0.549
     - +0.486
   * - ``u_pfb.product_i[2][11]``
     - failing
     - +0.868
     - +0.752

The status counter now stands beside the event source, so its path is 5.7 ns long instead of 9.2. After the hold
repair (647 delay cells) the stage's second setup repair finds two endpoints under its margin, crossings into
``u_axil.rdata_q`` at +0.166 ns where hold cells cost setup, and resizes 3 cells. In release 1.0 the stage resized
18,227.

Scan enable and reset trees
---------------------------

The trees are built at the clock-tree stage from the loads' places: leaves of at most 80 loads within 400 um, then
branches of four, all of ``buf_16``, until one buffer is left. A port's own buffer takes that size and drives it. The
nets of each tree are routed on met3 and met4 and are marked so that no later repair adds a buffer to them or takes
one out, while the repairs may still size their cells. They are timed over a whole cycle as before.

Three forms were tried before this one:

- Release 1.0's trees (leaves of 32 on ``buf_4``, branches of eight on ``buf_8``), frozen as built: the top buffers
  drove the width of the die, with slews of 2.1 ns at their loads.
- The same trees frozen after one slew repair: the repair strung buffers along the long nets, 10 levels on the scan
  enable's tree and 25 on the core reset's.
- Leaves of 128 loads: a leaf of 125 reset pins in the control domain reached 1.14 ns of slew, over the 1.0 ns
  limit that the design then had.

With a design limit of 1.0 ns, tried before the library's 1.5 ns, the top buffers of trees whose upper levels took
four or eight loads across the die read 1.07 to 1.12 ns at their loads after routing. The first build of the final
form kept four repair buffers between the core reset's mux and its tree, since the builder walked past any single
buffer at a root; the census counted 8 levels there. The builder now walks past a port's own buffer only.

.. list-table:: Trees as built, from the layout census of the final build (a port's own buffer counts as a level)
   :header-rows: 1

   * - Tree
     - Loads
     - Buffers, 1.0 (r10)
     - Levels, 1.0 (r10)
     - Buffers, 1.1
     - Levels, 1.1
   * - scan enable
     - 9,299
     - 1,288
     - 24
     - 222
     - 6
   * - core reset
     - 2,465
     - 316
     - 22
     - 83
     - 5
   * - control reset
     - 498
     - 68
     - 12
     - 19
     - 4

Power
-----

The power recovery step at global route (``repair_timing -recover_power 100``, then slew, load and hold repair)
gives back little: on the scratch build it changed 0.1% of the cell area, since the repairs before it no longer size
cells beyond need. Two further settings of the router were tried on the workload's power:

.. list-table::
   :header-rows: 1

   * - Build
     - Power (mW)
     - Clock network (mW)
     - Registers (mW)
     - Logic and buffers (mW)
   * - release 1.0 (r10)
     - 159.05
     - 17.47
     - 33.74
     - 18.74
   * - wire estimate, slew limit, trees
     - 156.15
     - 18.48
     - 34.41
     - 14.17
   * - with repairs that spend slack on area and power
     - 156.03
     -
     -
     -
   * - with the registers' clock pins priced (scratch build)
     - 155.41
     - 17.41
     - 34.61
     - 14.30
   * - the flow as committed, setup margin 0.3 ns (final build)
     - 154.76
     - 16.74
     - 34.59
     - 14.33

Slack spent on area gained 0.12 mW and cost setup margin, so the flow does not use it. Pricing the clock pins lines
registers up for their clock and shortened the core clock's tree wire from 147 to 127 mm.

The target of 151.1 mW is not met. The SRAMs (89.1 mW) and the registers' clock pins (about 34 mW, 40 fJ a cycle for
each of 9,265 flip-flops) are fixed by the RTL. The layout can change the clock network and the logic, 31.1 mW in the
final build, so the remaining 3.7 mW would be 12% of that. Of the 5,378 flip-flops with an enable, synthesis leaves the
enable as a multiplexer. Gating their clocks is the largest saving left, and needs inferred clock gates with a test
enable, their scan connection and their proof.

Timing at the ports
-------------------

Two differences between the flow's timing and sign-off's remained after the fixes above. The flow read its
constraints before a stage's wires were estimated, so the port budgets took their reference register from the
placement, and hold read on the global routes was up to 0.15 ns better than on the extracted layout at the
crossings into the control domain. On a scratch build sign-off read 0.031 ns of setup and 0.017 ns of hold on scan
inputs into the control domain. Six of the eight chains of the final build begin there, and their scan inputs were
timed against ``core_clk``, so the 0.3 ns window between the clocks lay on a path that carries no data in
functional mode.

- The stages read their constraints again once their wires are estimated or extracted.
- A scan input is timed against the clock of its chain's first register.
- Hold is repaired with the fast corner's extraction rules, and a new stage (``5_2_hold``) repairs hold on the
  extracted layout, with every other cell locked. On a scratch build it added 182 delay cells and routed 352 nets
  again. On the final build the extracted layout had 0.143 ns of hold, so the stage changed nothing.

A hold margin of 0.25 ns at global route, tried first, broke setup on the scan inputs by 0.34 ns.

Setup margin
------------

With the repairs confined to failing paths and aiming at 0.1 ns, sign-off's path classes gave the functional paths
0.238 ns at ss, under the 0.30 ns that release 1.1 keeps. The flow reads these paths up to 0.15 ns worse than
sign-off, so the repairs from the clock tree on aim at 0.3 ns (``SETUP_SLACK_MARGIN``). A scratch build then read
0.583 ns, for 0.32 mW more power.

Final build
-----------

The base was built with ``make finish THREADS=8`` at commit d1e930e (views and frozen lists of ceba5b3), its views
with ``make handoff``, and then run through the whole sign-off and every project check of ``make
signoff-revision``::

    signoff run signoff/corr_slice.toml -j 8 --out build/signoff/corr_slice-base
    PASS  drc          3 of 3 items passed, 2329 s
    FAIL  record       13 of 18 items passed, 0 s
            fail power_mw: 154.76, recorded as 159.05 (within 3.18)
            fail setup_slack_ns: 0.41404, recorded as 0.11497 (within 0.222)
    SIGNOFF FAIL corr_slice-base (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    figures: synth_cells=44903 cell_area_um2=5.5792e+05 wire_length_um=2.4144e+06 power_mw=154.76 setup_slack_ns=0.41404
      hold_slack_ns=0.12012

Every check but ``record`` passed. ``record`` holds the figures within 2% of those recorded for release 1.0 in
``runs/signoff.csv``, which only a ``--record`` run replaces. The project's checks all passed: floorplan, scan shift
through every chain, four-state run, clock report, SRAM pin slew, and the slack reserve::

    reserve: accumulator: setup slack 3.312 ns (at least 2.5): pass
    reserve: rotator: setup slack 4.995 ns (at least 1.0): pass
    clock report: core_clk tree (core_clk), 8738 sinks, insertion delay min 3.800 max 4.095 mean 3.873 ns, skew 0.295 ns (limit 0.300): pass
    clock report:     earliest u_history_ram.u_macro/clk0, latest u_acc_bank0.u_macro/clk1

The path classes (``scripts/path_classes.tcl``, mode func, on the run's parasitics) give the functional data pins
0.415 ns of setup at ss and 0.120 ns of hold at ff. The layout census of this build is in
`r11_census.rst <r11_census.rst>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r06, r10)
     - 1.1 target
     - 1.1
   * - placed cells
     - 63,016
     - at most 60,000
     - 50,590
   * - standard-cell area (um2)
     - 646,260
     -
     - 557,919
   * - power of the workload at tt (mW)
     - 159.05
     - at most 151.1
     - 154.76, missed
   * - scan enable tree
     - 1,288 buffers, 24 levels
     - at most 700, 6 levels
     - 222 buffers, 6 levels
   * - core reset tree
     - 316 buffers, 22 levels
     - at most 6 levels
     - 83 buffers, 5 levels
   * - setup slack, functional data pins, func ss (ns)
     - +0.414
     - at least +0.30
     - +0.415
   * - setup and hold slack, every mode (ns)
     - +0.115 / +0.052
     - at least +0.05 each
     - +0.414 / +0.120
   * - core_clk skew at ss, SRAM clock pins counted (ns)
     - 0.186
     - at most 0.25
     - 0.295, missed
   * - slack reserve, accumulator adder / table index (ns)
     - 3.774 / 4.977
     - at least 2.5 / 1.0
     - 3.312 / 4.995

The skew is set by the SRAM clock pins: the earliest sink is ``u_history_ram``'s ``clk0`` and the latest
``u_acc_bank0``'s ``clk1``. The global-route stage gives every SRAM clock pin that arrives before the earliest register a
delay cell of about 0.15 ns. On this build ten pins were 3 to 56 ps early on the global routes, and with their cells
they end among the latest sinks once routed. A scratch build that gives the cell only to pins more than 0.08 ns early
(half the cell's delay, at 6 threads) read 0.201 ns on the flow's own extraction, against 0.247 ns for this build,
and 0.241 ns with the parasitics of a sign-off run of its ``parasitics`` and ``clocks`` checks, against 0.295 ns for
this build. The whole sign-off of all three revisions had been made on this build by then, so the flow keeps the old
rule and the skew stays open; the new rule needs its own build and sign-off.

.. image:: img/r11_base.png

The picture is the routed base of this build.
