r16: round and step2 on the gated base
======================================

Both revisions were rebuilt by their ECO stages on the base of run record r15, round on the routed base and step2 on
the routed round, with the method of releases 1.0 and 1.1. The rounding patch applies to the gated RTL unchanged
(its line numbers were refreshed). The step2 patch was carried onto the gated RTL: its saturating adder now writes
``acc_sum`` in the block that the clock gate ``u_sum_gate`` (enable ``op_valid[4]``) clocks, and the overflow event
registers stay on the free clock. The new registers of step2 have no enable and join existing leaves of the free
``core_clk`` tree.

Four things in the stage had to follow the new base and the 1.0 ns limit:

- A start net's new loads go on a branch buffer above 0.7 ns on placement estimates (70% of the limit, as before).
  The rounding ECO connected the shadow phase registers' D pins to an existing inverted net 576 um from its driver,
  which read 1.02 ns once routed, and the stage stopped on its own limit check. An input of a start register that the
  ECO connects to a start net now counts as a new load for that bound.
- The step2 ECO removed start cells that its new logic still read: a hold buffer whose output a new gate took
  (``hold12193``), and a full adder whose sum was left without a load while its carry fed new logic (``_40453_``).
  The equivalence check of the final netlist rejected both builds (``candidate-undriven-net``). A start net that new
  logic reads now keeps its driver, and a cell with several outputs goes only when all of them are free.
- The repair of the new nets kept 50% of each limit in hand, which against 1.0 ns took 77 buffers in step2 and 344
  cells in all, over the 300 that an ECO may add. At 30% it added 305 cells, at 20% 293, and no routed pin passed a
  limit at 20%.
- round now removes no start cell and step2 removes 79 cells of round's base, which the frozen checks of the two
  configurations list.

.. list-table:: ECO cells, release 1.1 (r13) and release 1.2 (this build, ``make eco-all THREADS=8``)
   :header-rows: 1

   * - Revision
     - 1.1 added / removed
     - 1.2 new logic
     - 1.2 branch buffers
     - 1.2 repair buffers
     - 1.2 added / removed
   * - round
     - 129 / 24
     - 43
     - 18
     - 1
     - 62 / 0
   * - step2
     - 205 / 105
     - 187 (8 registers)
     - 75
     - 31
     - 293 / 79

Each final netlist was proved equal to its patched RTL (``Verdict: EQUIVALENT (exit 0)``), and the stage's own check
found no pin over its slew, capacitance or fanout limit. Timing, power and the ECO checks of both revisions in the
sign-off of record are in run record r17.
