r01: trial synthesis and the tone tracker count
===============================================

Synthesis of the full RTL at the slow corner (commit 96840b5, flow constraints, 4 threads), once for each allowed
number of tone trackers per station. Every unit and all ten SRAM macros were at full size. Register counts and area
are before the scan swap, which replaces each flip-flop by its scan twin in the layout flow.

.. list-table::
   :header-rows: 1

   * - TONE_TRACKERS
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Synthesis timing estimate
   * - 2
     - 46,344
     - 9,269
     - 473,389
     - met, 0.23 ns to spare
   * - 3
     - 48,944
     - 9,947
     - 507,972
     - met, 0.16 ns to spare
   * - 4
     - 52,537
     - 10,625
     - 544,998
     - met, 0.19 ns to spare

Each tracker adds about 1,300 cells and 340 registers per station. The planned size is about 38,000 placed cells,
and every setting lies above it, so TONE_TRACKERS is set to 2, the nearest. The excess comes from the back end of
the data path: the FFT alone has about 20,000 cells (three 16 by 16 complex twiddle multipliers over three register
stages and 62 words of flip-flop delay lines), and the cross-multiplier about 4,300.

The synthesis estimate put the worst path in the first twiddle multiplier of the FFT. OpenSTA on the same netlist,
with ideal clocks and no wires, put it in the rotator's product (+1.18 ns).

Not checked in this run: placement, scan and clock tree effects (see r02).
