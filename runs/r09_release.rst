r09: release 1.0
================

Release 1.0 delivers the three revisions of corr_slice: ``base``, ``round`` and ``step2``. The release run of each
passed on the build of the sign-off of record.

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
79f5d6d (run records r06, r07 and r08). It built the base from synthesis to GDS, both ECOs on their routed start
databases, and the hand-off views of each revision, ran the whole sign-off of the three configurations and every
project check on each, and wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    make signoff: every revision passed

Later commits change only documents, the CI script and the defaults of the kit and flow folders in the Makefile
(equal to the machine's settings), so they build the same layouts.

Release runs
------------

Each configuration was then run with ``--release`` in the same checkout, on the same build, each with its own
output folder, once that revision's figures were in ``runs/signoff.csv``. A release run checks everything again,
holds the figures within 2% of the recorded ones (the ``record`` check), checks the goals (``frame_cycles`` at most
512, ``die_area_um2`` at most 6,289,463) and requires that nothing is pending. ``signoff/pending`` is empty.

::

    signoff run signoff/corr_slice.toml --release -j 4 --out build/signoff/release-base
    signoff run signoff/corr_slice_round.toml --release -j 4 --out build/signoff/release-round
    signoff run signoff/corr_slice_step2.toml --release -j 8 --out build/signoff/release-step2

The runs of base and round shared the machine with each other. Step2's ran in a later session on the same build,
which had stayed in place, while a CI run, one clock-tree stage and an equivalence check ran in other folders.

Verdicts::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    SIGNOFF PASS corr_slice-step2: 32 passed; not applicable: levels, faults

Lines of step2's release run log::

    PASS  drc          3 of 3 items passed, 3442 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=512 synth_cells=46241 die_area_um2=6.2895e+06 cell_area_um2=6.4922e+05
      wire_length_um=2.3846e+06 power_mw=159.2 period_ns=11.111 setup_slack_ns=0.075968 hold_slack_ns=0.069502
      timed_endpoints=44372 exceptions=6 excepted_endpoints=6544 max_delays_ns=11.111

The figures line is shortened: it leaves out the bench's stream times and the core area, which equal the other
revisions'.

.. image:: img/r08_step2.png

The picture is the routed layout of step2, the last revision; those of base and round are in run records r06 and
r07.

Figures of the release
----------------------

From the release runs above, and for skew from the project's clock report in the sign-off of record.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - round
     - step2
   * - setup slack, worst of func and shift (ns)
     - +0.1150
     - +0.1008
     - +0.0760
   * - hold slack (ns)
     - +0.0516
     - +0.0636
     - +0.0695
   * - clock skew, ``core_clk`` / ``ctl_clk`` at ss, SRAM clock pins counted (ns)
     - 0.186 / 0.135
     - 0.203 / 0.136
     - 0.199 / 0.140
   * - static IR drop, worst rail
     - 0.585%
     - 0.585%
     - 0.59%
   * - placed cells
     - 63,016
     - 63,196
     - 63,368
   * - die area (um2)
     - 6,289,462
     - 6,289,462
     - 6,289,462
   * - ECO cells added / moved / removed
     - --
     - 180 / 0 / 0
     - 273 / 0 / 101

Reading the revisions' figures
------------------------------

The build of record and its sign-off output were read once more in this session, to trace four figures that the
records r06 to r08 had left unexplained. Only one stage was run again, in a scratch build, and no file of the
design or its flow was changed.

The command's ``clock_skew_ns`` against the project's clock report. The command gives 0.356 ns on the base, the
project's report 0.186 ns for ``core_clk``. The command's sink list (``timing/<mode>/<corner>/sta.tsv`` of each run)
was read: the spread of clock arrival over every register clock pin of both clocks is 0.1735 ns in mode func at ss
and 0.3561 ns in mode shift at ss, which is the command's figure on each revision (0.3429 round, 0.3259 step2). In
shift mode the scan clock reaches the control registers through the test clock multiplexer, about 0.19 ns after
the core registers, so the figure spans the two domains of the shift mode; shift has 3.29 ns or more of setup slack
and 0.114 ns or more of hold slack on every revision. The project's report gives each tree by itself in the
functional mode, with the SRAM clock pins and with the constraints' late derate of 1.05, which puts its arrivals
5% above the command's (3.508 ns mean against 3.340 ns for ``core_clk`` at ss on the base). The two agree once
these differences are taken into account.

The later clock arrivals of round and step2. Against the base, every ``core_clk`` sink of round arrives 15.1 to 41.0
ps later in the command's timing at ss (median 15.1 ps), and every one of step2 another 15.5 to 43.7 ps later than
on round; ``ctl_clk`` sinks move by at most 24 ps. No clock-tree cell was added or moved. The routed length of every
clock net was compared between the DEFs: from base to round six nets changed, by at most 4.1 um, and from round to
step2 ten leaf nets changed, by at most 23 um where the new registers joined them. The sign-off command's parasitics
at ss were compared net by net: the root net of ``core_clk`` grows from 126.1 fF to 139.9 fF from base to round,
4.35 fF and 3.19 fF of it coupling to the new branch nets ``eco_round_branch_net_5`` and ``eco_round_branch_net_7``,
1.97 fF to a new repair net and 4.4 fF to ground. These branch nets carry the ECO's new loads from existing start
nets to far units (run record r07), and the router laid them beside the upper levels of the tree. The root's added
load delays every sink; nets lower in the tree pick up more from other new nets in the same way. The integration
notes give each revision's insertion delays.

Step2's setup slack, 25 ps below round's. The worst setup path of every revision is the same in mode func at ss:
the scan input ``scan_in[3]`` into the scan data pin of ``u_axil.resp_q[1]`` (``ctl_clk``), a path that never
toggles in the functional mode but is timed there. Its input delay of 8.0 ns counts from a ``core_clk`` reference
register, the register nearest the mean clock arrival, which the constraints choose. That reference moved with the
tree: ``u_cross.re_full[21]`` at 3.5258 ns on round, ``u_sequencer.queued_mask[10]`` at 3.5506 ns on step2. The
data arrival rose by the same 24.8 ps, and the capture clock and the cell delays are unchanged, so the whole loss
comes from the port budget's reference following the later ``core_clk`` tree. From base to round the reference
moved 18.5 ps later (``u_pfb.branch[1]`` at 3.5073 ns on the base) and the capture clock 4.3 ps, for the 14 ps lost.
The chip drives the port from its clock balanced to the revision's own insertion delay, which moved by the same
amount; by that reasoning, not by a timing run of a chip, the loss does not reach the chip's margin.

The scan enable's tree. The tree behind ``scan_en`` was traced in the DEF after each stage. After placement it has
650 buffers on 14 levels (636 slew-repair buffers). The clock-tree stage first builds it as designed, 585 buffers
on 4 levels, and then its timing repair adds 650 buffers named as the repair's own rebuffers, and the slew repair
212; 160 of the 585 are removed. The final tree, 1,288 buffers on 24 levels with 9,299 scan-enable loads, is the
tree after that stage, unchanged by global and detailed routing. The stage's setup repair starts from 724 failing
endpoints (worst -2.205 ns with propagated clocks), and its buffering pass, by its own report, rebuilds and sizes
cells across the design, most of them on paths that met (log excerpt in the tools' notes), although the scan
enable's own paths have 2.4 ns or more of slack.

One clock-tree stage was run again from the same placed database, in a scratch build, with the repair confined to
failing paths (the setting is in the tools' notes). The scan enable's tree then kept 854 buffers on 17 levels (585
of the designed tree, 268 slew-repair buffers), which confirms that the whole-design pass adds the 650. But the
confined repair changed no cell at all: the stage ended at -2.205 ns with 649 failing endpoints. The pass that
grows the tree is therefore the one that closes the stage's timing, and no change was made to the flow. A repair
that leaves the scan enable's nets out while still working across the design was not tried.

The figures of this section were read with ``scripts/trace_layout.py`` (``tree``, ``wires``, ``caps`` and
``arrivals``), which prints them and judges nothing, from the build of record and, for the one stage run again, from
the scratch build.

Timing views
------------

The sign-off command's notes on closing now warn that with several corners loaded a block's fast timing view takes
the slow delays, which hides hold misses at the chip. Each of the project's models is written in a session that
holds only its corner's libraries and parasitics (``flow/views.mk``), and ``make handoff`` requires clock to output,
insertion delay and least period to fall from ss to tt to ff; it passed for every revision in the build of record.
In the committed views of step2 the clock to output of ``spec_tvalid`` (rising, over the whole table) spans 4.62 to
8.34 ns at ss, 2.50 to 3.66 ns at tt and 1.65 to 2.72 ns at ff.

Slack reserve on the revisions
------------------------------

The base keeps setup slack in reserve on the two paths behind which the revisions add logic (at least 2.5 ns at
the spectral accumulator's adder, 1 ns at the rotators' table index). ``make reserve`` was run in this session on
the final layouts of round and step2 with their sign-off parasitics at ss (``CHECK_LAYOUT`` and
``CHECK_SPEF_slow`` pointed at each, ``RESERVE_DIR`` apart)::

    base  (make signoff)  accumulator 3.774 ns  rotator 4.977 ns
    round                 accumulator 3.774 ns  rotator 4.975 ns
    step2                 accumulator 0.900 ns  rotator 4.975 ns   (the check's verdict: FAIL, below 2.5)

Step2's saturation sits behind the accumulator's adder and spends 2.874 ns of its reserve, as planned; the ECO stage
times that path without the reserve's bound (``constraints/eco.sdc``, run record r08), and sign-off times it with
the full period. The check's FAIL on step2 is therefore expected: the reserve is a bar for the base only, and the
revisions are not held to it. Round's rounding leaves the worst table-index path (``u_rotator_b.phase_q[52]`` to
``u_rotator_b.cosine_1_q[1]``) within 2 ps of the base's.

Equivalence
-----------

The sign-off command's equivalence check passes on every revision with a note that it is not a full proof: about
1,014 of 28,422 compare points (1,016 of 28,443 on step2), starting with ``u_cross.ii_high[10]``, rest on 20,000
random cycles. The project's own equivalence check proves them. In this session ``make equiv THREADS=4`` was run on
the build of record, on the base's final netlist against the RTL, and ended EQUIVALENT (exit 0). The ECO stage of
the same build proved the final netlists of round and step2 equal to their patched RTL in the same way (exit 0 in
``build/eco/<revision>/equiv/run.log``). Both are proved with ``scan_en`` held at 0 and the scan outputs left
out; the scan shift simulation covers shifting.

Rebuild from a later commit
---------------------------

To show that the commits after 79f5d6d change no layout, a clean checkout of commit bfe1d98 ran ``make
signoff-build THREADS=8`` for base, round and step2 in turn (layout, ECO stage and hand-off views, no sign-off run),
in its own build folder. Every compared file equals the build of record byte for byte: the final DEF and netlist
of each revision, all 33 files of the three revisions' hand-off folders (netlist, abstract, timing models and SPEF
at ss, tt and ff, SDC of both modes), and the committed ``views/<revision>/`` files. The GDS files differ only in
the write times that their library and structure records carry; with those dates zeroed, each GDS equals the build
of record's.

Commit 3eed8bd then put the layout tool's settings into the stages' stamps, which makes every layout stage run
again once. The same folder was rebuilt with that change from the floorplan on (synthesis was not redone, its
stamp being unchanged): the 39 files compared above again equal the build of record's byte for byte. The folder
was then moved to 3eed8bd with nothing left modified, and ``make signoff-build`` for each revision redid only the
clock-tree stage, whose stamp the test below had touched; that stage's database came out the same, so no later
stage ran. The test: setting ``REPAIR_SETUP_OPTIONS`` otherwise on make's command line changed the clock-tree
stage's stamp, and setting it back restored the stamp's content.

What was not run
----------------

The release runs were not repeated in a second checkout. ``make signoff`` and the release runs of base and round
shared the machine with other runs, so their times are not those of a quiet machine. The path-class sessions of
run record r06 were run on the base only.
