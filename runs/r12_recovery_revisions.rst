r12: round and step2 on the recovered base
==========================================

Both revisions were rebuilt by their ECO stages on the base of run r11, round on the routed base and step2 on the
routed round, with the same method as in release 1.0: the patched RTL is synthesized again, the changed register and
macro pins are patched on the start logic, the new cells go into free sites within 40 um with every start cell locked,
and only the touched nets are routed again. Two settings of the stage follow the new base:

- The scan enable and reset trees of the base are frozen against repairs. The stage releases their nets for its
  edits and freezes them again before it writes the revision, since step2's eight new registers join their leaves.
  The first build of step2 stopped on this (ODB-0373, a connection to a frozen net).
- With the design's slew limit at 1.5 ns, the new loads of a start net go on a branch buffer above 1.05 ns (70% of
  the limit, as before) and the repair of the new nets keeps 50% of each limit in hand. With 30%, one new ``buf_1``
  read 1.0 ns on placement estimates and 1.55 ns once routed, and the stage's own limit check stopped step2.

The first sign-off run of round failed ``frozen``: the ECO removes 24 cells of the base that its new logic leaves
without a load, and the frozen placement counts a removed cell as a change. The configurations of round and step2
now list those cells, 24 for round and 41 for step2 besides the cells of round that step2 removes, with that
reason.

Runs
----

The revisions were built by ``make eco-all THREADS=8`` and ``make handoff`` at commit d1e930e, and run through the
whole sign-off and the project's checks (``eco-checks`` and the four-state run) with the configurations of commit
ceba5b3::

    signoff run signoff/corr_slice_round.toml -j 8 --out build/signoff/corr_slice-round
    SIGNOFF FAIL corr_slice-round (not signed off): 31 passed; failed: record; not applicable: levels, faults
    signoff run signoff/corr_slice_step2.toml -j 8 --out build/signoff/corr_slice-step2
    SIGNOFF FAIL corr_slice-step2 (not signed off): 31 passed; failed: record; not applicable: levels, faults

As on the base, only ``record`` fails, because its figures are those recorded for release 1.0. ``equiv`` proved each
final netlist equal to its patched RTL, ``frozen`` passed (outline, pins, pin order, macros, clock tree, grid and
placement but the listed cells), and the ECO checks passed::

    PASS cells: 129 added, 0 moved, 24 removed, 0 resized; added and moved 129 (at most 300)
    PASS new-flops: 0 new flip-flops, 465 clock-tree leaf buffers in the start layout
    PASS cells: 205 added, 0 moved, 105 removed, 0 resized; added and moved 205 (at most 300)
    PASS new-flops: 8 new flip-flops, 465 clock-tree leaf buffers in the start layout

The scan shift simulation passed through all eight chains of each revision, and so did the four-state run, the
clock report and the SRAM pin slew check.

.. list-table::
   :header-rows: 1

   * - Figure
     - round 1.0 (r07)
     - round 1.1
     - step2 1.0 (r08)
     - step2 1.1
   * - ECO cells added / moved / removed
     - 180 / 0 / 0
     - 129 / 0 / 24
     - 273 / 0 / 101
     - 205 / 0 / 105
   * - placed cells
     - 63,196
     - 50,695
     - 63,368
     - 50,795
   * - setup slack, worst of func and shift (ns)
     - +0.101
     - +0.410
     - +0.076
     - +0.404
   * - hold slack (ns)
     - +0.064
     - +0.121
     - +0.070
     - +0.118
   * - shift setup, shift hold (ns)
     - +3.290, +0.120
     - +2.014, +0.125
     - +3.290, +0.128
     - +2.028, +0.127
   * - core_clk skew at ss, project's clock report (ns)
     - 0.203
     - 0.292
     - 0.199
     - 0.294
   * - power of the workload at tt (mW)
     - 159.1
     - 154.78
     - 159.2
     - 154.88

.. image:: img/r12_step2.png

The picture is the routed step2 revision. That of round is `img/r12_round.png <img/r12_round.png>`_.
