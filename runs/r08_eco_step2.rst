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
  4,119 um), which made the clock skew 1.5 ns and the worst setup path -27.8 ns. The new cells are now locked while
  the slew repair runs and placed again in their runs afterwards.
* A new register took its reset from the buffer-tree net that the first new register had used, 3.2 mm away, because
  a matched net was remembered for every later user. A signal with several equal nets is now taken from the copy
  nearest each user, judged by the nearest pin of the net.
* The flow's constraints keep 2.5 ns of the accumulator adder's slack in reserve for this revision. The ECO stage
  reads ``constraints/eco.sdc``, which takes that bound off, since the reserve is there to be spent here; with the
  bound the stage had seen -1.5 ns that did not exist.

RESULT
------

The clean ``make signoff`` of commit 4f245d0, which builds this revision and runs its whole sign-off, is under way. Its verdict and figures are added here when it ends.
