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

Slew and load on the routed revision
------------------------------------

Sign-off of the revision as built by commit 4f245d0 (all checks but ``drc`` and ``record``, run on the layouts of
that commit in the working tree) failed the electrical check, 11 of 19 items passed::

    fail slew/func/ss_100C_1v60: 130 pins over; worst eco_round_32/B 1.958 ns (at most 0.5), eco_round_17/B 1.958 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_axil.addr_q[5]$_DFFE_PP_/Q 134.6 fF (at most 102.5), _040355_/Y 94.59 fF (at most 86.07)

The stage's own report after extraction (``reports/eco_electrical.rpt``) had listed 154 such pins, and nothing had
read it. The pins show the cause. ``u_axil.addr_q[5]`` sits at x 418 um with its start loads, and the patch hung
three new gates on it at x 934 to 1,073 um. The stage held every net that a start cell drives, so that the repair
could not buffer it, and a single-drive register pulled 650 um of wire. The same held for ``_040355_``, whose new
load lies 650 um east of the driver. Where the repair was free to work, on nets of new cells, its buffers found no
room, since the rows of the routed base are full of decap and fill (the repair reported "Room is short" and 25
limits it could not mend).

The stage now does five things that it did not do before:

* Each new gate takes at least drive strength 2 of its function (``ECO_MIN_DRIVE``), since it drives the longer
  wires of the gaps that it is placed in.
* A start net whose new loads lie more than 150 um from every start pin of the net, or whose slew at ss on
  placement estimates passes 0.35 ns with them, gives all its new loads to a branch buffer (``buf_2``), placed by
  the start pin nearest the farthest of them. The start driver gains one input; the branch's net is the repair's
  to buffer.
* Decap and fill within 10 um of the pins of each net of a new cell are taken out before the repair, so that its
  buffers find room along the wire. The gaps are filled again at the end, as before.
* The slew repair keeps 30% of each slew and capacitance limit in hand, for the wire that routing adds to the
  placement estimate, and it may size the new cells up; every new cell then goes back to the run that it took.
* The stage fails, and removes its layout, when any pin is over its slew, capacitance or fanout limit on its
  extracted wires, and lists where each such net runs.

That last check stopped the stage six times on the way, each time on the flow's own extraction:

#. branches at 25 um, no margin, rows not cleared: 23 pins over in this revision, on nets of the repair's buffers;
#. branches at 50 um, margin 30%: 27 pins over, among them a branch buffer driving 750 um of wire to the repair's
   first buffer, for want of room between them;
#. rows cleared: 7 pins over, on one start net that kept two near new loads behind a single-drive gate;
#. every new load of a branched net on the branch, and branches for slew as well: this revision passed with 209
   cells, and the second stepping stopped with 2 pins over and 306 cells, over the 300 allowed;
#. margin 15%, which would have saved buffers: 11 pins over in this revision;
#. margin 30%, new cells free to be sized up by the repair: this revision passed with 186 cells, the second
   stepping stopped with 4 pins over on nets of new single-drive gates (an ``or2_0`` driving 84 um).

The settings above, with new gates at drive 2, are the first that passed both revisions. This revision now adds 180
cells: 118 gates of the patch (78 of them taken to drive 2), 38 branch buffers (18 for distance, 20 for slew) and 24
buffers of the repair, which also resized 28 cells. It removes none.

RESULT
------

The clean ``make signoff`` of commit 4f245d0, which builds this revision and runs its whole sign-off, is under way. Its verdict and figures are added here when it ends.
