r02: first placement of the full design
=======================================

The flow of commit 21ec3fb, run from a clean checkout by CI's entry script (8 threads): synthesis, floorplan, scan
swap, global placement, scan stitching, port buffers, repair_design, detailed placement, then the placed-design
checks, the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off.

.. image:: img/r02_place.png

Outline and floorplan
---------------------

The outline follows from 44% utilization: 0.531 mm2 of standard cells with scan flip-flops counted and 2.214 mm2
of macros over a core of 6.250 mm2, at 4:1. The die is 5,026.42 by 1,256.64 um. The floorplan check reports::

    PASS utilization: start 43.92% (target 44.0% +- 0.5), now 44.58% with the cells that placement added, core 6.250 mm2
    PASS aspect: die 5026.42 x 1256.64 um, 3.9999:1 (target 4.0:1 +- 0.5%)
    PASS pins: 131 pins on the west edge, 75 on the east edge, on met2, met3
    PASS macros: 5 north (R0) and 5 south (MX) macros, at least 209.1 um apart, center channels from 209.1 um
    PASS scan: 9269 of 9269 scan flip-flops on 8 chains [0: 1159, 1: 1159, 2: 1158 (1 lockup), ...]

Timing and congestion
---------------------

From the placement log::

    worst slack max 0.314
    tns max 0.000
    worst slack min 0.289

The trial global route found no tile above its capacity; the tightest, at (1090, 621) um beside the coefficient
memory, was at 108% of what detailed routing can fill, and none of the die was above 100%.

The worst setup path is the second stage of a tone tracker's mixer (a 5 by 6 bit product summed in full adders,
9.76 ns of arrival against 10.08 ns required). It meets at placement, so no RTL change was made for timing. The
global route of this run is a trial for the congestion estimate and is not kept. The picture shows the logic
gathered in the center channel between the rotator and tracker region west of the model and coefficient memories
and the FFT region east of the history memory, with the west end (AXI4-Lite, registers, ingress) lightly filled.

Findings
--------

- The placed-design check found 28 supply pins of the scan lockup latches unconnected: stitching adds the latches
  after the supplies were joined. The placement stage now runs global_connect after legalization (commit 020e17a),
  and the check passes on all three constraint files.
- With the flow's constraints, scan_en and test_mode had no input delay, which left 9,303 scan-enable endpoints
  unconstrained. Both now have the sample stream's budget in the flow constraints.
- 55,266 standard cells are placed, against the plan's 38,000 (see r01), with 53,606 tap cells.
- Equivalence of the placed netlist (scan flip-flops, lockup latches, buffers) with the RTL: EQUIVALENT, with scan_en
  held at 0.
- The early sign-off on the placed DEF passes lock, sdc (21 items), constrained (19), exceptions (3) and the tap rule.

Not run: clock tree, routing, parasitic extraction, the fast corner. The picture was drawn by OpenROAD's save_image
from the placed DEF at 2,400 pixels and scaled to 1,200.
