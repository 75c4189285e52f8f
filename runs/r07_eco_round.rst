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

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of commit 79f5d6d built this revision on the
base of run r06 (the ECO stage and its equivalence check, then the hand-off views) and ran its whole sign-off, which
ended after 66 minutes with the DRC deck, beside other runs on the machine. The layout is byte for byte the one built in the working
tree for the pre-runs above.

.. image:: img/r07_round.png

Verdict and excerpts::

    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  electrical   19 of 19 items passed, 301 s
    PASS  slack        45 of 45 items passed, 310 s
    PASS  frozen       8 of 8 items passed, 549 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  drc          3 of 3 items passed, 3974 s

The bench's bias case, from the run's own log (``tone phase bias``), on the patched RTL of this revision and on the
base::

    tone phase bias, revision base: station A 0.556 steps (0.782 degrees), station B 0.470 steps (0.661 degrees), 31 results each
    tone phase bias, revision round: station A 0.013 steps (0.019 degrees), station B -0.006 steps (-0.009 degrees), 31 results each

.. list-table:: Figures of the sign-off runs of the base (r06) and of this revision
   :header-rows: 1

   * - Figure
     - base
     - round
   * - setup_slack_ns (func, ss)
     - +0.1150
     - +0.1008
   * - hold_slack_ns (func, ff)
     - +0.0516
     - +0.0636
   * - setup and hold slack in shift (ss, ff)
     - +3.307, +0.114
     - +3.290, +0.120
   * - clock_skew_ns, port_skew_ns (the command's)
     - 0.356, 0.272
     - 0.343, 0.258
   * - core_clk skew and insertion delay at ss (project's clock report)
     - 0.186, 3.432 to 3.618 ns
     - 0.203, 3.448 to 3.651 ns
   * - ir_drop_pct
     - 0.585
     - 0.585
   * - power_mw
     - 159.05
     - 159.08
   * - placed_cells, cell_area_um2
     - 63,016, 646,260
     - 63,196, 647,587
   * - die_area_um2
     - 6,289,462
     - 6,289,462
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - wire_length_um, vias
     - 2,346,157, 468,412
     - 2,364,222, 470,687

The project's checks on this layout then passed (``make eco-checks`` and the four-state run): 180 cells added, 0
moved, 0 removed, 0 resized; the floorplan check; the scan shift through every chain; the clock report in both
modes at ss, tt and ff; the SRAM pin slew. Decap cells are 89 fewer than in the base (7,711 placed again after
7,800 were taken out), fill apart. The core_clk tree gained 17 ps of skew at ss without a change to it: the
latest sinks arrive 33 ps later, which was not traced to a net. The slack reserve of the base is not run on
the revisions.
