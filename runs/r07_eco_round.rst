r07: the rounding revision as an ECO on the routed base
=====================================================

The rounding revision is the patch in ``eco/round/`` on a copy of the frozen RTL, synthesized again, and brought
into the routed base of run r06 by the ECO stage (``make eco-layout REVISION=round``). The stage finds the registers
whose next state differs, patches them, places the new cells in free sites, routes the touched nets, and proves the
final netlist equal to the patched RTL before the GDS is used.

Where the rounding goes
-----------------------

The first patch added the half table step where the rotator loads its phase. A trial synthesis of it showed why that
is a poor ECO: the changed registers are ``phase_q[59:51]`` of both rotators, whose next state also holds the top of
the 60-bit phase adder, and the copied cone took 81 gates, part of it on the one-cycle phase loop. Adding the half
step where the sequencer writes the phase word into its shadow register gives the same function, because every
later step carries the offset, and the changed registers are then ``u_sequencer.shadow_phase_a[31:23]`` and
``shadow_phase_b[31:23]``, fed by the model memory's capture register. The trial patch of that form took 19 gates.

Placement
---------

Legalizing the new cells with every start cell locked failed while decap and fill stood in the way (DPL-0036), and
taking out decap only near each cell let the legalizer move cells by up to 3.4 mm to wherever room was free, since
it weighs wire length. The stage now places each new cell itself in the nearest free run of sites of its row within
40 um, takes out the decap and fill under it, and checks the placement without moving anything. The repair's own
cells are placed the same way.

A patch that was wrong
----------------------

The endpoints and the nets that the start layout already has are found by simulating both netlists on shared random
values. One build of this revision patched the shadow registers on a condition that the uniform patterns had seen in
only 16 of 4,096 cases (the carry through eight bits of the phase word). The stage passed, and the sign-off's gate
simulation of the final netlist then failed every run::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: 17 errors, first at cycle
    3425, phase 0 stream: packet 0 beat 0: 00000002fffffe71, expected 0000000ffffffe77

The equivalence check of that netlist against the patched RTL gave ``NOT-EQUIVALENT (exit 1)`` after 85 s. Three
changes followed: the patterns now have a third of their bits mostly one and a third mostly zero, so that carries
and decodes are exercised; a difference seen in fewer than 24 patterns is never patched on a condition; and every
net taken from the start layout, and every patched endpoint, is proved equal to the patched netlist by SAT before it
is used. In this revision 59 nets were matched by proof and one candidate that agreed on every pattern was refuted.
The stage then ends with the equivalence check, which proved the netlist::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

RESULT
------

The clean ``make signoff`` of commit 4f245d0, which builds this revision and runs its whole sign-off, is under way. Its verdict and figures are added here when it ends.
