Runs
====

One row for each run that decided something. Figures are read from the run's own logs and reports. Slack at
placement uses ideal clocks and placement parasitics at the slow corner (ss, 1.60 V, 100 C) with the sign-off
uncertainty and derates; it is an estimate, and routed figures replace it once a routed layout exists. "Cells" counts
placed standard cells without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Standard-cell area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 96840b5
     - synthesis, TONE_TRACKERS 2, 3, 4
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 46,344 / 48,944 / 52,537
     - 473,389 / 507,972 / 544,998
   * - `r02 <r02_placement.rst>`_
     - 21ec3fb
     - detailed placement with scan stitched
     - +0.314
     - 0
     - +0.289
     - 0 (estimate, 108% in the tightest tile)
     - not routed
     - 55,266
     - 640,001 with taps
   * - `r03 <r03_back_end.rst>`_
     - e961593
     - GDS (routed, filled, merged)
     - +0.157 (sign-off +0.1925)
     - 0
     - +0.042 (sign-off +0.0599)
     - 0 (93 tile edges over the derated capacity)
     - 0
     - 63,835 with 2,602 hold buffers
     - 642,786 without taps and fill
   * - `r04 <r04_first_signoff.rst>`_
     - e961593
     - whole sign-off: 27 passed, failed rtl, drc, record
     - +0.1925
     - 0
     - +0.0599
     - 0
     - 96 (npc.2)
     - 63,835
     - 642,786
   * - `r05 <r05_signoff.rst>`_
     - 01d8403
     - whole sign-off: SIGNOFF PASS
     - +0.1798
     - 0
     - +0.0705
     - 0
     - 0
     - 64,500
     - 649,601
   * - `r06 <r06_base_closure.rst>`_
     - 72ffe86
     - whole sign-off of the base: SIGNOFF PASS
     - +0.1150
     - 0
     - +0.0516
     - 0
     - 0
     - 63,016
     - 646,260
   * - `r07 <r07_eco_round.rst>`_
     - 79f5d6d
     - rounding ECO on r06, whole sign-off: SIGNOFF PASS
     - +0.1008
     - 0
     - +0.0636
     - 0
     - 0
     - 63,196
     - 647,587
   * - `r08 <r08_eco_step2.rst>`_
     - 79f5d6d
     - step2 ECO on r07, whole sign-off: SIGNOFF PASS
     - +0.0760
     - 0
     - +0.0695
     - 0
     - 0
     - 63,368
     - 649,224
   * - `r09 <r09_release.rst>`_
     - 79f5d6d
     - release runs: SIGNOFF PASS for base, round and step2; release 1.0
     - as r06, r07
     - 0
     - as r06, r07
     - 0
     - 0
     - as r06 to r08
     - as r06 to r08
   * - `r10 <r10_recovery_before.rst>`_
     - 62c176f
     - release 1.0's base rebuilt, layout census and sign-off power check
     - as r06
     - 0
     - as r06
     - 0
     - 0
     - 63,016
     - 646,260
   * - `r11 <r11_recovery_base.rst>`_
     - d1e930e
     - 1.1 base, whole sign-off and project checks: all pass but record
     - +0.4140
     - 0
     - +0.1201
     - 0
     - 0
     - 50,590
     - 557,919
   * - `r12 <r12_recovery_revisions.rst>`_
     - d1e930e
     - round and step2 ECOs on r11, whole sign-off and project checks: all pass but record
     - +0.4099, +0.4045
     - 0
     - +0.1210, +0.1180
     - 0
     - 0
     - 50,695 / 50,795
     - 558,570 / 559,560
   * - `r13 <r13_release.rst>`_
     - ba46c1f
     - release 1.1: SRAM clock rule, sign-off of record (SIGNOFF PASS on base, round, step2) and release runs
     - +0.4109, +0.4024, +0.4052
     - 0
     - +0.1166, +0.1170, +0.1178
     - 0
     - 0
     - 50,580 / 50,685 / 50,785
     - 557,860 / 558,513 / 559,500
   * - `r14 <r14_enables_and_accesses.rst>`_
     - 932433a
     - release 1.1 measured: enable groups and their duty, SRAM accesses, transitions at ss
     - +0.4109 (r13)
     - 0
     - +0.1166 (r13)
     - 0
     - 0
     - 50,580
     - 557,860
   * - `r15 <r15_gating_base.rst>`_
     - 6ee9659
     - 1.2 base: clock gating, SRAM clock gates, slew limits; scratch power, slack, clocks and electrical: all pass
     - +0.4374
     - 0
     - +0.1120
     - 0
     - 0
     - 45,805
     - 535,166
   * - `r16 <r16_gating_revisions.rst>`_
     - a662c5d
     - round and step2 ECOs on r15 (62 and 293 cells), each proved equal to its patched RTL
     - see r17
     - 0
     - see r17
     - 0
     - 0
     - see r17
     - see r17
   * - `r17 <r17_release.rst>`_
     - 39c351e
     - release 1.2: sign-off of record (SIGNOFF PASS base, SIGNOFF PASS round, SIGNOFF PASS step2) and release runs
     - +0.437, +0.437, +0.438
     - 0
     - +0.112, +0.112, +0.061
     - 0
     - 0
     - 45,805 / 45,867 / 46,081
     - 535,166 / 535,664 / 537,389
   * - `r18 <r18_fanout_trees.rst>`_
     - 82dc3e5
     - 1.2 base: fanout trees of 7 and 6 levels, late clock gates one level up on the route's extraction; scratch
       power, slack, clocks and electrical: all pass
     - +0.6154
     - 0
     - +0.0960
     - 0
     - 0
     - 46,490
     - 546,636
   * - `r19 <r19_release.rst>`_
     - 4fa7efa
     - release 1.2: sign-off of record (SIGNOFF PASS base, SIGNOFF PASS round, SIGNOFF PASS step2) and release runs
     - +0.615, +0.610, +0.371
     - 0
     - +0.096, +0.096, +0.096
     - 0
     - 0
     - 46,490 / 46,552 / 46,776
     - 546,636 / 547,128 / 548,943
   * - `r20 <r20_bench.rst>`_
     - 66f03fd
     - release 1.2.1 (bench and verification, layouts of r19): sign-off of record (SIGNOFF PASS base, SIGNOFF PASS
       round, SIGNOFF PASS step2) and release runs
     - +0.615, +0.610, +0.371
     - 0
     - +0.096, +0.096, +0.096
     - 0
     - 0
     - 46,490 / 46,552 / 46,776
     - 546,636 / 547,128 / 548,943
   * - `r21 <r21_release.rst>`_
     - dfa252e
     - release 1.3 (spare cells, step2m): sign-off of record (SIGNOFF PASS base, SIGNOFF PASS round, step2 FAIL on a
       routing check ended for want of memory, SIGNOFF OPEN step2m on slew) and release runs
     - +0.490, +0.490, +0.490, +0.005
     - 0
     - +0.110, +0.110, +0.071, +0.067
     - 0
     - 0
     - 48,182 / 48,223 / 48,383 / 48,383
     - 559,250 / 559,690 / 561,700 / 561,700
   * - `r22 <r22_release.rst>`_
     - c97b170
     - release 1.3.1 (mended sequencer, layouts made again): sign-off of record (SIGNOFF PASS base, SIGNOFF PASS
       round, step2 FAIL on a stale frozen list and then SIGNOFF PASS on the same build, SIGNOFF OPEN step2m on slew)
       and release runs (SIGNOFF PASS base, round, step2)
     - +0.463, +0.462, +0.466, +0.468
     - 0
     - +0.085, +0.085, +0.024, +0.057
     - 0
     - 0
     - 48,400 / 48,441 / 48,573 / 48,573
     - 561,316 / 561,765 / 563,493 / 563,493
   * - `r23 <r23_release.rst>`_
     - 0deb36b
     - release 1.3.2 (scan enable tree and core_clk balance repaired, layouts made again): sign-off of record
       (SIGNOFF PASS base, round and step2, SIGNOFF OPEN step2m on slew) and release runs (SIGNOFF PASS base, round,
       step2)
     - +0.470, +0.470, +0.466, +0.464
     - 0
     - +0.098, +0.098, +0.067, +0.094
     - 0
     - 0
     - 48,145 / 48,186 / 48,314 / 48,314
     - 557,355 / 557,804 / 559,520 / 559,520
