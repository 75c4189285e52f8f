r08: the second stepping as an ECO on the routed rounding revision
===============================================================

The second stepping adds the saturation of both accumulator banks and the two sticky overflow bits to the rounding
revision. Its patch ``eco/step2/`` applies on top of the rounding patch, and the ECO stage starts from the routed
layout of run r07.

The patched registers
---------------------

All 32 bits of ``u_accumulator.acc_sum`` change, with the IRQ register and the read data of STATUS and CONFIG. Eight
registers are new: ``u_accumulator.ev_overflow[1:0]``, ``u_status.sticky_overflow[7:6]``,
``u_status.clear_overflow_prev[7:6]`` and ``u_regs.clear_overflow[7:6]``. Copying the changed cones of
``acc_sum`` from the patched netlist took 147 gates, because the patched synthesis had built its own adder, and
those unsized gates spread over the accumulator missed setup by 0.42 ns after the repair. The stage therefore looks
first for a patch on the start logic: where the patched function differs from the start function only under some
condition, a multiplexer on that condition is put in front of the endpoint and the start adder stays. The condition
is made from at most three start nets where that is possible. For ``acc_sum`` it is the overflow of the start adder
and the stage's valid bit, made from two nets of the adder's top bits and ``op_value[4][31]``, so the 32 bits take 33
multiplexers and a few gates.

Three faults of the stage showed on the way and were fixed:

* The slew repair moved new registers by up to 3.4 mm (``u_status.clear_overflow_prev[6]`` from x 1,199 um to
  4,119 um), which made the clock skew 1.5 ns and the worst setup path -27.8 ns. The new cells were then locked while
  the slew repair ran and placed again in their runs afterwards. Since the rows along the new nets are now
  cleared of decap and fill (run record r07), the repair may move and size them up, and each still goes back to
  its run afterwards.
* A new register took its reset from the buffer-tree net that the first new register had used, 3.2 mm away, because
  a matched net was remembered for every later user. A signal with several equal nets is now taken from the copy
  nearest each user, judged by the nearest pin of the net.
* The flow's constraints keep 2.5 ns of the accumulator adder's slack in reserve for this revision. The ECO stage
  reads ``constraints/eco.sdc``, which takes that bound off, since the reserve is there to be spent here; with the
  bound the stage had seen -1.5 ns that did not exist.

Sign-off of the first build
---------------------------

Sign-off of the revision as built by commit 4f245d0 (all checks but ``drc`` and ``record``, run on the layouts of
that commit in the working tree) failed three checks besides the electrical one that run record r07 describes for
both revisions (127 pins over their slew at ss, worst ``eco_step2_12/A`` 1.928 ns):

``parasitics``, 0 of 3 items passed::

    fail ss_100C_1v60: 36 of 66439 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_18__000545_, clknet_leaf_266_core_clk, clknet_leaf_44_core_clk, eco_step2_net_115, eco_step2_net_116 and 31 more

Every one of the 36 nets has a pin on one of the eight new registers. The start layout holds the brackets of a
register's name escaped (``u_regs.integ_frames\[10\]$_DFFE_PP0P_``), as read from the netlist, and the stage made
the new registers with plain brackets (``u_regs.clear_overflow[6]$_DFF_PP0_``). The parasitics file writes both the
same way, so that on reading it back the timer found no instance for the new registers' pins, and the nets through
them were partly annotated. The stage now makes a new instance's name as the start layout holds it.

``frozen``, 8 of 9 items passed::

    fail placement: 82 changes: eco_round_1 (removed), eco_round_13 (removed), eco_round_14 (removed), eco_round_15 (removed), eco_round_16 (removed) and 77 more

These are cells of the rounding ECO that are left without a load once this ECO rewires the read data of STATUS and
CONFIG and the accumulator's sums, and the stage removes them. The configuration's ``except`` now lists
``eco_round_*`` with that reason. No cell of the base is removed.

With the changes of run record r07, this revision adds 273 cells: 166 of the patch (158 gates, 114 of them taken to
drive 2, and the 8 registers), 53 branch buffers (11 for distance, 42 for slew), 50 buffers of the slew repair and
4 hold buffers. It removes 101 cells of the rounding revision (70 gates, 17 branch buffers, 14 repair buffers).

RESULT
------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of commit 79f5d6d built this revision on the
rounding revision of run r07 and ran its whole sign-off, then the project's checks. The layout is byte for byte the
one built in the working tree for the pre-runs above.

.. image:: img/r08_step2.png

Verdict and excerpts::

    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    make signoff: every revision passed
    PASS cells: 273 added, 0 moved, 101 removed, 0 resized; added and moved 273 (at most 300)
    tone phase bias, revision step2: station A 0.013 steps (0.019 degrees), station B -0.006 steps (-0.009 degrees), 31 results each

Figures (sign-off command): setup slack +0.0760 ns (func, ss), hold slack +0.0695 ns (func, ff), shift +3.290 ns
setup and +0.128 ns hold, clock_skew_ns 0.326, port_skew_ns 0.238, IR drop 0.59%, power 159.2 mW, 63,368 placed
cells, cell area 649,224 um2, die area 6,289,462 um2, no DRC or router violation. The project's clock report gives
core_clk skew 0.199 ns and ctl_clk 0.140 ns at ss. The eco-cells, floorplan, scan shift, clock (new registers on
existing leaves), SRAM pin slew and four-state checks passed. Setup slack is 25 ps less than in round; the path
was not read for this record.
