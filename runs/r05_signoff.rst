r05: sign-off of the base revision
==================================

The frozen RTL (commit 85b280f) with ``and2_0`` left out of synthesis and repair (commit 70a3f1b onwards), built
from synthesis to GDS by ``make finish`` at 8 threads in 2 minutes 13 seconds, then
``signoff run signoff/corr_slice.toml -j 12 --record`` (34 minutes, 33 of them the DRC deck). A second build from a
clean checkout gave the same DEF and netlist byte for byte.

.. image:: img/r05_signoff.png

Verdict::

    SIGNOFF PASS corr_slice-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Before (r04) and after
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - failed checks
     - rtl, drc, record
     - none
   * - drc_violations
     - 96 (npc.2)
     - 0
   * - setup_slack_ns (worst mode and corner: func, ss)
     - +0.1925
     - +0.1798
   * - hold_slack_ns (func, ff)
     - +0.0599
     - +0.0705
   * - setup and hold slack in shift (ss, ff)
     - 
     - +5.584, +0.118
   * - clock_skew_ns, clock_slew_ps, port_skew_ns
     - 0.245, 128.7, 0.060
     - 0.256, 110.9, 0.145
   * - ir_drop_pct (limit 3), ir_drop_mv
     - 0.59
     - 0.59, 10.6
   * - power_mw (SRAMs 89.1 mW of it)
     - 158.5
     - 158.9
   * - placed_cells, cell_area_um2, utilisation_pct
     - 63,835, 642,786, 46.97
     - 64,500, 649,601, 47.08
   * - wire_length_um, vias
     - 2,456,855, 486,635
     - 2,449,248, 477,511
   * - lines_percent, branches_percent
     - 99.9, 99.6
     - 99.9, 99.6
   * - mutants_percent, control_mutants_percent
     - 93.3, 100
     - 93.3, 95

Leaving ``and2_0`` out added 665 placed cells (mostly its larger twin and2_1 and repair buffers) and cost 13 ps of
setup; it cleared every npc.2 marker. The record check compared nothing in this run because it wrote
``runs/signoff.csv``; later runs are held within 2% of it.

The project's own checks on the same layout (``make check-floorplan scan-sim xcheck clock-report reserve``, with the
flow's parasitics) pass:

- floorplan: start utilization 44.09%, 4:1, pins on the short edges, macro orientation and spacing, 9,265 scan
  flip-flops on eight chains, met1 to met4 for signals;
- scan shift through every chain (1,158 or 1,159 registers each) in shift mode at 40 ns;
- no control output unknown after reset in the four-state run;
- clock trees at the slow corner, SRAM clock pins counted: core_clk 8,738 sinks, insertion delay 3.570 to 3.787 ns,
  skew 0.217 ns (target 0.300 ns); ctl_clk 553 sinks, 3.445 to 3.590 ns, skew 0.144 ns; at the fast corner 0.093
  and 0.073 ns. No clock slew limit is set in the constraints, so clock-pin slew is left to the sign-off's clock
  check (110.9 ps at the typical corner, limit 150);
- slack reserve for the revisions: accumulator adder +3.573 ns (at least 2.5), rotator table index +4.778 ns
  (at least 1.0).

Estimates: every path through an SRAM is timed from the kit's typical-only views with a 10% derate, and power and IR
drop take the SRAMs at the 5 mW of the limits. The SRAMs are black boxes to DRC and LVS.

Open: the placed size, 64,500 cells against the planned 38,000 (see r01), listed in ``signoff/pending``. Not run:
the two revisions.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` in a fresh clone of commit 01d8403 (33 minutes) built the layout from synthesis, with the
same DEF and netlist byte for byte, and ran the command and then the project's own checks with the command's own
parasitics::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against ``runs/signoff.csv`` (18 figures). With the sign-off parasitics the clock report
gives core_clk 3.596 to 3.884 ns of insertion delay at the slow corner (skew 0.288 ns, target 0.300 ns) and ctl_clk
3.440 to 3.573 ns (0.133 ns), and the reserve check gives +3.675 ns at the accumulator adder and +4.908 ns at the
rotator table index. The core_clk skew at the slow corner has 12 ps left to the target.

