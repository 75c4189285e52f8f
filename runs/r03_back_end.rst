r03: clock trees, routing and GDS
=================================

The back end of commit e961593 on the netlist of commit ac8caea (46,190 cells), 8 threads: clock trees, repair at
the slow and fast corners, global route, antenna repair, detailed route, fill and the GDS merge. The flow times with
``constraints/flow.sdc``; setup is read at the slow corner (ss, 1.60 V, 100 C, maximum RC from the kit's extraction
rules) and hold at the worse of the slow and fast (ff, 1.95 V, -40 C, minimum RC) corners.

.. image:: img/r03_route.png

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Change that followed
   * - A
     - clock tree
     - +0.013
     - 0
     - +0.100
     - test clock mux's core_clk input taken off while the tree is built
   * - B
     - clock tree
     - -2.537
     - -154.2
     - +0.095
     - delay cells that match ctl_clk placed after the mux; slew repair at the end
   * - C
     - clock tree
     - +0.096
     - 0
     - +0.095
     - a second setup repair after hold and slew repair
   * - D
     - global route
     - +0.160
     - 0
     - +0.122
     - first global route: 65 tile edges over the derated capacity, none over the real one
   * - E
     - detailed route
     - -1.642 at global route
     - -154.3
     - +0.102
     - new netlist; the reset and scan-enable nets built as buffer trees before the clock tree
   * - F, G
     - clock tree
     - +0.098
     - 0
     - +0.098
     - setup repair without its cell moves
   * - H
     - GDS
     - +0.172
     - 0
     - +0.017
     - hold margin raised from 0.10 to 0.15 ns
   * - I
     - GDS
     - +0.157
     - 0
     - +0.042
     - current database

Causes and fixes
----------------

Step A: the tree builder put the control registers behind the test clock mux into core_clk's tree, through the
mux's core_clk input that functional mode never uses, so ctl_clk reached them 1.5 to 2.6 ns before core_clk reached
the west registers. The mux's core_clk input is now disconnected while the tree is built and joined again after it,
and the mux is held beside the clock pins, so ctl_clk gets its own tree.

Step B: a repair at the end turned the core reset net into a chain of 27 buffers, and the flow's constraints time
test_mode as a core_clk input with 4.4 ns, so test_mode to the reset pins (recovery) missed by 2.5 ns. Steps E to G
build the scan enable (9,299 loads through 585 buffers on 4 levels) and both reset nets (2,465 and 498 loads) as
balanced buffer trees before the clock tree, and leave the cell moves out of the setup repair, which had lost 1.1 ns
on these paths again.

Step H: the sign-off subset read a hold slack of +0.0024 ns (fast corner, ``scan_in[4]`` to a scan data pin) and a
clock skew of 0.347 ns in shift mode. Step I raises the hold margin to 0.15 ns and aims the delay cells after the
mux at the middle of its two inputs.

The detailed route starts only when the global routes miss setup by at most 0.1 ns and hold by at most 0.05 ns; this
gate was seen to stop the flow with a deliberately negative limit. The GDS merge fails if a placed cell has no drawn
layout, and was seen to fail with the SRAM layouts left out.

Result of step I
----------------

- Detailed route: 0 router violations after six iterations, also after fill; 2,463,441 um of signal wire, 488,874
  vias. Antenna check: no net or pin violation.
- Clock trees: core_clk runs east from the middle of the west edge along the center channel, with the SRAM clock
  pins on the same tree. At the slow corner with the flow's extraction, core_clk spans 3.421 to 3.600 ns of
  insertion delay (0.180 ns skew) over its registers and ctl_clk 3.373 to 3.471 ns. The project's clock report, with
  the SRAM clock pins counted, gives core_clk 0.271 ns of skew (target 0.300 ns).
- Cells: 60,292 logic and repair cells, 941 clock tree cells, 2,602 hold buffers, 53,190 taps, 10 macros;
  utilization without fill 47.0% of the 6.223 mm2 core.
- Slack reserve of the revisions (``make reserve`` with the slow SPEF): accumulator adder +3.416 ns (at least 2.5),
  rotator table index +4.877 ns (at least 1.0).
- Equivalence of the final netlist with the RTL: equivalent.
- Sign-off subset (``--only slack,electrical,clocks``)::

      figures: period_ns=11.111 setup_slack_ns=0.1925 hold_slack_ns=0.059886

  Every item passed; worst setup +0.1925 ns (func, slow, ``scan_in[5]`` to a register's scan data pin), worst hold
  +0.0599 ns (func, fast), clock slew at the typical corner 128.7 ps (limit 150), port skew 0.060 ns.

.. list-table:: Sign-off subset before and after step I
   :header-rows: 1

   * - Figure
     - Step H
     - Step I
   * - setup_slack_ns
     - 0.1732
     - 0.1925
   * - hold_slack_ns
     - 0.0024
     - 0.0599
   * - clock_skew_ns
     - 0.347
     - 0.245
   * - clock_slew_ps
     - 131.8
     - 128.7

Not run in this record: the whole sign-off (see r04) and a scan shift on the routed netlist. The scan enable ends
with 1,271 buffers and a depth of 20 after the timing repairs, which rebuilt much of the designed tree; this costs
area but no timing.
