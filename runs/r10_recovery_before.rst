r10: cells and power of the release 1.0 base
=============================================

This record gives the starting figures for the area and power recovery of release 1.1. The base of commit 62c176f
was rebuilt with ``make finish THREADS=8`` (release 1.0's layout, byte for byte by run record r09), and one sign-off
power run was made on it::

    signoff run signoff/corr_slice.toml --only power -j 8
    PASS  power        4 of 4 items passed, 208 s
    figures: power_mw=159.05

``scripts/layout_census.py`` then read the stage DEFs, the synthesis and final netlists and the run's instance power
table. Its full output is in `r10_census.rst <r10_census.rst>`_. The census matches the sign-off figures exactly:
63,016 placed cells, and its clock, register, combinational and macro groups equal the command's four power
shares to 0.001 mW.

Cells
-----

Of the 63,016 placed cells, 42,957 come from synthesis (9,265 of them registers). The back end adds 20,059, and
setup repair is most of that. Timing-driven placement inserts 7,311 buffers, and the clock-tree stage another
4,749 together with 3,541 cells of rebuilt logic. The clock-tree stage's slew repair adds 1,423 buffers.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
   * - synthesis (registers, logic, clock gates, tie)
     - 42,957
     - 517,470
   * - setup repair buffers (``rebuffer``): placement 7,311, clock tree 4,749, global route 13
     - 12,073
     - 70,321
   * - logic rebuilt by setup repair (``remap``)
     - 3,873
     - 22,253
   * - slew and load repair (``load_slew``, ``max_cap``)
     - 1,525
     - 10,301
   * - hold repair
     - 915
     - 6,643
   * - clock trees and clock delay cells
     - 865
     - 13,888
   * - designed fanout trees, as built
     - 572
     - 4,235
   * - port buffers, lockup latches, antenna cells
     - 236
     - 1,149

The scan enable's tree ends with 1,288 buffers on 24 levels and the core reset's with 316 on 22. Of the 1,288,
only 572 are the tree's own. The rest are repair buffers that later stages put on its nets. Another 1,048 buffers
and inverters stand between the SRAM pin registers and the macro inputs (997 of them setup repair buffers).

Power
-----

The workload draws 159.05 mW at tt. The SRAMs take 89.0 mW, their Liberty power (39.0 mW) plus the 5 mW a macro
that sign-off adds. The registers take 33.7 mW, almost all of it the clock pins of the 9,265 flip-flops (about
40 fJ each per cycle in the library). The clock network takes 17.5 mW, 17.3 mW of it in the tree's buffers and
wires.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - SRAM macros (Liberty 38.98, added 50.00)
     - 88.98
   * - registers
     - 33.74
   * - clock network
     - 17.47
   * - synthesis logic (``u_fft`` 6.05, ``u_tones`` 0.98, ``u_cross`` 0.96, ``u_pfb`` 0.57, others 0.91)
     - 9.47
   * - setup repair buffers and rebuilt logic
     - 8.06
   * - slew and load repair, SRAM pin buffering, hold, port buffers, antenna cells
     - 1.21
   * - scan enable and reset trees (idle in the workload)
     - 0.00
   * - leakage
     - 0.12
   * - total
     - 159.05

Only the logic, the back end's buffers and the clock tree can change without a change of RTL. Together they draw
36.2 mW, so the 8 mW of the 1.1 target is 22% of what the layout can reach.
