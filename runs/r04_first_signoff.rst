r04: first whole sign-off run
=============================

``signoff run signoff/corr_slice.toml -j 12`` on the routed layout of r03 (commit e961593 and the sign-off feed
points of the routed outline), with no open items listed, so that every miss shows. It took 39 minutes, most of it
the KLayout DRC deck (33 minutes).

Verdict::

    SIGNOFF FAIL corr_slice-base (not signed off): 27 passed; failed: rtl, drc, record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup_slack_ns (func, ss, worst of all modes and corners)
     - +0.1925
   * - hold_slack_ns (func, ff)
     - +0.0599
   * - clock_skew_ns, clock_slew_ps (typical), port_skew_ns
     - 0.245, 128.7, 0.060
   * - power_mw (workload run; SRAMs at 5 mW each where Liberty states less)
     - 158.5
   * - ir_drop_pct (limit 3)
     - 0.59
   * - placed_cells, registers
     - 63,835, 9,265
   * - die_area_um2, utilisation_pct
     - 6,289,462, 46.97
   * - router_violations, drc_violations
     - 0, 96
   * - lines_percent, branches_percent, mutants_percent, control_mutants_percent
     - 99.9, 99.6, 93.3, 100

Failures and their fixes
------------------------

rtl::

    fail registers: 135 of 9259 registers' next states differ from the RTL: u_accumulator.acc_old[0], ...
    note: 1 registers of the RTL have no partner: u_accumulator.op_bank[0]
    note: 1 registers of the final netlist have no partner: u_accumulator.op_bank[5]

The check's reader numbered the registers of the accumulator's pipeline arrays, whose element 0 is a continuous
assignment, one lower than synthesis did, so every register fed by a stage was compared with the next stage. The
equivalence check (netlist against synthesis) and the project's own equivalence proof (netlist against RTL) both
passed on the same netlist. Commit 85b280f gives the combinational read stage names of its own and numbers the
registered stages 1 to 5.

drc::

    fail rule/npc.2: 96 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (3973.10, 681.56) ...

Every marker lies on an ``and2_0`` cell, whose nitride poly cut comes too close to that of some neighbours. Of 464
such cells (80 from synthesis, the rest from repair), 96 had such a neighbour. Synthesis and the layout's repair now
leave ``and2_0`` out (commit after 85b280f).

record: ``runs/signoff.csv`` had no row yet. The next whole run writes it with ``--record``.

Passed, with notes worth keeping: the SRAM paths are timed from typical-only views with a 10% derate and are
estimates, as are power and IR drop, which take the SRAMs at the 5 mW of the limits. The reset crossing in shift
mode is listed as ``other`` and not verified. LVS treats the kit's SRAMs as black boxes.
