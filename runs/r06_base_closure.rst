r06: closure of the base revision
=================================

The base revision was built again from synthesis to GDS with the flow of commit 72ffe86 at 8 threads. Six changes
to the back end separate it from r05. The SRAM data and control inputs carry a slew limit in the run-time views,
hold repair may use the ``dlygate4sd`` delay cells, ``scan_en`` and ``test_mode`` are timed over a whole cycle in the
flow's constraints, and the SRAM clock pins are trimmed against the ``core_clk`` registers on global routes. The
other two cleared the failures of an intermediate layout that was built without them. Input ports that the
repair left without a buffer get one again, and SRAM clock pins with a slow edge get a stronger leaf.

The intermediate layout (62,766 cells) has the same synthesis netlist and the same DEF after placement and after the
clock tree as the final one, byte for byte, so the two differ from global route onwards. Its figures are kept below
only where they explain a step, and r06 in the tables is the final layout.

Unless stated otherwise, the figures below are read from the sign-off command's own copy of the final layout, which
has the same DEF as the flow's final views (63,016 standard cells and the ten macros), with the parasitics that the
sign-off run extracted at ss, 1.60 V, 100 C and at ff, 1.95 V, -40 C. Setup is read at ss and hold at ff. The r05
figures come from the same timer sessions and netlist scripts on the r05 layout with its own sign-off parasitics.
On both layouts the worst slacks of these sessions are within 3 ps of the sign-off command's own (0.117 against
0.115 ns for setup in func on the final layout).

Causes and fixes
----------------

SRAM input slew. The macro views characterize every input up to 0.04 ns only, so the specification (section Timing
budgets) holds the data and control pins to 0.20 ns and the clock pins to 0.27 ns, in the macros' 10% to 90%
measure. On the r05 layout 445 of the 510 data and control pins were over 0.20 ns at the slow corner, 247 of them
behind small repair buffers and inverters and 152 driven straight from their pin registers. The run-time views now
give these inputs a transition limit of 0.18 ns (``SRAM_PIN_SLEW``), 0.02 ns inside the limit to cover the
difference between the flow's extraction and sign-off's, so the repair drives them as it drives cell inputs. No
data or control pin is over its limit now, in either mode or corner, and the worst is 0.134 ns (``u_fft_delay1``
``din0[29]``). The cost is 538 more buffers and inverters between the pin registers and the SRAM inputs, 1,048
against 510.

Delay cells for hold. ``DONT_USE_CELLS`` kept every delay cell out of the layout, so hold repair strung buffers on
the crossings between ``ctl_clk`` and ``core_clk``, where the constraints add 0.35 ns of hold uncertainty. The r05
layout had 2,857 hold cells, 2,170 of them in 320 series runs of four to ten cells, most between ``u_regs`` and
``u_tones``. The ``dlygate4sd`` cells are now allowed (``dlymetal`` and ``clkdly`` stay out). Hold repair placed
915 cells, 492 of them delay cells (``dlygate4sd3_1`` 470, ``dlygate4sd1_1`` 12, ``dlygate4sd2_1`` 10), in
6,643 um2 against 15,544. The longest series run has four cells, and there are nine such runs. The crossings from
``u_regs`` to ``u_tones`` and back carry 347 and 211 hold cells, against 1,400 and 715. The worst hold slack is now
on a functional crossing and is 19 ps lower than in r05 (0.051 ns against 0.070 ns, see Path classes).

``scan_en`` and ``test_mode``. In r05 the flow's constraints timed both as ``core_clk`` inputs with the sample
stream's 4.4 ns, and the scan enable's tree ended with 1,363 buffers on 27 levels. They are now timed over a whole
cycle from the mean clock arrival. Synthesis reads the same constraints and was made again, with 45,970 cells
against 46,245 from the same RTL. The scan enable's tree is hardly smaller, with 1,288 buffers on 24 levels (650
``rebuffer``, 425 of the 585 built as the tree, 212 ``load_slew`` and the port buffer) and its 9,299 leaves at depths
7 to 24. Its setup slack under the flow's constraints is 2.425 to 7.709 ns, so the port budget alone does not
explain its depth. The tree is built as designed before the clock tree::

    fanout tree: net11528 drives 9299 loads through 585 buffers on 4 levels, 648 old buffers removed

and grows within the clock-tree stage, from 650 buffers on 14 levels after placement to 1,288 on 24. Across the
design that stage's slew and load repair inserts 1,942 buffers, and its two setup passes remove 1,743 and 1,569
buffers and insert 4,383 and 1,609. The tree of the core reset, which ``test_mode`` selects, went the same way with
316 buffers on 22 levels (354 on 18 in r05). The cause of this growth was not found, and the scan enable's tree
stays open. The reset bypass in shift mode now passes 24 cells and keeps 3.306 ns of setup slack, against 19 cells
and 5.583 ns.

SRAM clock pins. Each SRAM clock pin hangs alone on a leaf of the ``core_clk`` tree, balanced from wire estimates.
In r05 ``u_fft_delay1`` ``clk1`` came 20 ps after the latest register, and ``core_clk`` had 0.288 ns of skew at ss
(0.268 ns over the registers alone). On global routes a pin before the earliest register now gets a ``clkbuf_2``
delay cell, and a pin after the latest gets a ``clkbuf_16`` leaf. Three pins were trimmed for their arrival::

    sram clock: u_coeff_ram.u_macro/clk0 at 3.253 ns, before the earliest register at 3.292 ns, gets a delay cell
    sram clock: u_fft_delay1.u_macro/clk0 at 3.286 ns, before the earliest register at 3.292 ns, gets a delay cell
    sram clock: u_fft_delay1.u_macro/clk1 at 3.472 ns (registers up to 3.450 ns), slew 0.244 ns, gets a sky130_fd_sc_hd__clkbuf_16 leaf

With the sign-off parasitics the registers span 3.446 to 3.618 ns (0.172 ns) and the pins 3.432 to 3.583 ns::

    clock report: core_clk tree (core_clk), 8738 sinks, insertion delay min 3.432 max 3.618 mean 3.508 ns, skew 0.186 ns (limit 0.300): pass
    clock report:     earliest u_model_ram.u_macro/clk0, latest u_core_reset.stage_q[3]$_DFF_P_/CLK

No pin comes after the latest register. Two come before the earliest, ``u_model_ram`` ``clk0`` by 14 ps and
``u_acc_bank0`` ``clk0`` by 6 ps. The first was within the registers' spread on the global-route estimate, and the
second moved early when its leaf was made stronger for its edge (see below). Most of the gain comes from the
registers' own spread, 0.172 ns against 0.268 ns, in a ``core_clk`` tree of 555 cells against 853 with ``clkbuf_8``
leaves where r05 had ``buf_4``. Why the tree builder chose differently was not traced. The ``ctl_clk`` tree has
0.135 ns of skew (0.133 ns in r05).

SRAM clock pin slew. On the intermediate layout the trim looked at arrival alone. ``u_delay_a`` ``clk1`` hung on a
``clkbuf_2`` leaf that the tree builder had sized for skew (its edge was 0.236 ns in r05), and the project's SRAM
slew check failed at the slow corner in both modes::

    sram slew: u_delay_a.u_macro clock, 2 pins, worst clk1 rise 0.274 fall 0.224 ns from clkbuf_leaf_94_core_clk/X (sky130_fd_sc_hd__clkbuf_2), 1 over 0.270: FAIL

A pin whose edge on global routes is slower than ``SRAM_CLOCK_SLEW`` (0.22 ns, the limit less a margin for the
estimate) now gets the ``clkbuf_16`` leaf as well. Eight pins took it for their edge, this one among them::

    sram clock: u_delay_a.u_macro/clk1 at 3.384 ns (registers up to 3.450 ns), slew 0.258 ns, gets a sky130_fd_sc_hd__clkbuf_16 leaf
    sram clock: 11 of the SRAM clock pins trimmed against registers at 3.292 to 3.4495 ns

With the sign-off parasitics ``u_delay_a`` ``clk1`` has 0.096 ns, and every one of the 530 SRAM inputs is under its
limit in both modes and corners. The slowest clock pin is now ``u_history_ram`` ``clk0`` at 0.213 ns, on a ``buf_2``
leaf that the trim left alone.

Port buffer on ``samp_tvalid``. Placement puts a buffer at every input port. On the intermediate layout
``samp_tvalid`` had only a ``clkbuf_1`` of the placement repair, which the clock-tree stage's repair removed, so the
port drove its ``and2_2`` load directly. The sign-off command's electrical group failed on it in the whole run on
that layout, and again in the run of the rounding revision that was built on it::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: samp_tvalid

Before the last placement on global routes, every input port other than the clocks that still reaches logic
directly now gets a ``buf_4`` (``PORT_BUFFER_CELL``)::

    port buffers: samp_tvalid reached logic directly and gets a sky130_fd_sc_hd__buf_4
    port buffers: 1 input ports buffered again

On the final layout ``samp_tvalid`` drives ``port_buffer41269`` alone. The sample stream's inputs keep 2.548 ns of
setup slack in func (3.424 ns in r05).

Functional setup margin. On the final layout the repair on global routes started from the trimmed SRAM leaves and
took a different course. Against the DEF after the clock tree it upsized 2,335 cells, downsized 474 and added 308
``remap`` cells, where on the intermediate layout it upsized 2,730, downsized 284 and added no ``remap`` cell. No
cell changes size after global route on either layout. On the narrowest functional paths the same cells stand in the
same places, one or two sizes smaller (``fa_2`` to ``fa_1``, ``nand2_4`` to ``nand2_1``, ``a21o_4`` to ``a21o_1``).
The FFT class fell from 1.113 ns on the intermediate layout to 0.472 ns and the cross-multiplier from 1.216 to
0.461 ns, both now under r05 (0.489 and 0.626 ns). The worst functional path, at 0.414 ns, is in the polyphase
filter (``u_pfb``). These paths keep more than the flow's setup margin of 0.1 ns, so the repair had no reason to
upsize them. Why it took a different course was not traced.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (ss setup, ff hold, sign-off parasitics)
     - r05
     - r06
   * - setup slack in func, worst path (ns)
     - +0.182 (``scan_in[7]`` to a scan data pin)
     - +0.117 (``scan_in[3]`` to a scan data pin)
   * - setup slack in func, functional data pins (ns)
     - +0.324
     - +0.414
   * - hold slack in func (ns)
     - +0.070 (scan data)
     - +0.051 (functional crossing)
   * - setup and hold slack in shift (ns)
     - +5.583, +0.118
     - +3.306, +0.114
   * - ``core_clk`` skew with the SRAM clock pins, registers alone (ns)
     - 0.288, 0.268
     - 0.186, 0.172
   * - ``ctl_clk`` skew (ns)
     - 0.133
     - 0.135
   * - SRAM data and control pins over 0.20 ns, clock pins over 0.27 ns
     - 445 of 510, 0 of 20
     - 0 of 510, 0 of 20
   * - slack reserve, accumulator adder and rotator table index (ns)
     - +3.675, +4.908
     - +3.774, +4.977
   * - hold cells (delay cells among them)
     - 2,857 (0)
     - 915 (492)
   * - scan enable tree
     - 1,363 buffers, 27 levels
     - 1,288 buffers, 24 levels
   * - synthesized cells, placed cells
     - 46,245, 64,500
     - 45,970, 63,016
   * - standard-cell area without taps, decap and fill (um2)
     - 649,601
     - 646,260

Path classes
------------

Each class is timed by the path-class session (``scripts/path_classes.tcl``) in mode func at ss for setup and at ff
for hold. The register classes end at the D and GATE pins, because the scan flip-flops keep their SCD checks with SCE
held at 0, so in mode func the shift hops between neighbours in a chain are timed as well. The scan data pins form a
class of their own. Every class matched at least one timed path. A class file that names no object was seen to fail
the session.

.. list-table:: Worst slack by class in mode func (ns)
   :header-rows: 1

   * - Class
     - Paths
     - Setup r05
     - Setup r06
     - Hold r05
     - Hold r06
   * - all
     - every timed path
     - 0.182
     - 0.117
     - 0.070
     - 0.051
   * - functional_data
     - into D and GATE pins
     - 0.324
     - 0.414
     - 0.085
     - 0.051
   * - scan_data
     - into SCD pins
     - 0.182
     - 0.117
     - 0.070
     - 0.089
   * - sram_read
     - through any SRAM ``dout0`` or ``dout1`` pin
     - 2.446
     - 2.840
     - 5.824
     - 5.892
   * - rotator_loops
     - rotator ``phase_q`` and ``rate_q`` to their D pins
     - 0.607
     - 1.233
     - 0.271
     - 0.284
   * - rotator_phase
     - the same, into ``phase_q``
     - 0.607
     - 1.233
     - 0.271
     - 0.284
   * - rotator_rate
     - ``rate_q`` into ``rate_q``
     - 1.126
     - 1.234
     - 0.307
     - 0.300
   * - accumulator_adder
     - ``acc_old`` and ``op_value`` into ``acc_sum``
     - 3.675
     - 3.774
     - 0.313
     - 0.345
   * - accumulator_old
     - into ``acc_old``
     - 6.634
     - 5.486
     - 0.255
     - 0.264
   * - accumulator_write_data
     - ``acc_sum`` into the banks' ``p0_wdata_q``
     - 8.605
     - 8.627
     - 0.326
     - 0.309
   * - accumulator_write_pins
     - into the banks' port 0 macro pins
     - 8.824
     - 8.478
     - 0.169
     - 0.228
   * - fft
     - ``u_fft`` registers into ``u_fft``
     - 0.489
     - 0.472
     - 0.147
     - 0.162
   * - fft_commutators
     - ``u_fft`` registers into the stages
     - 0.736
     - 1.246
     - 0.147
     - 0.162
   * - fft_twiddle
     - ``u_fft`` registers into the twiddles
     - 0.489
     - 0.472
     - 0.189
     - 0.204
   * - cross
     - ``u_cross`` registers into ``u_cross``
     - 0.626
     - 0.461
     - 0.249
     - 0.247
   * - axil_regs
     - into ``u_axil`` and ``u_regs``
     - 3.468
     - 2.584
     - 0.085
     - 0.051
   * - register_read
     - ``u_regs`` into ``u_axil``
     - 14.844
     - 15.526
     - 0.495
     - 0.527
   * - samp_in, samp_out
     - sample stream ports
     - 3.424, 3.900
     - 2.548, 4.034
     - 0.121, 0.492
     - 0.162, 0.506
   * - spec_in, spec_out
     - spectrum stream ports
     - 0.988, 4.051
     - 1.141, 3.873
     - 0.196, 0.193
     - 0.187, 0.274
   * - cfg_in, cfg_out
     - AXI4-Lite ports
     - 5.756, 8.971
     - 4.641, 8.963
     - 0.174, 0.348
     - 0.142, 0.221
   * - scan_in, scan_out
     - scan ports
     - 0.182, 0.542
     - 0.117, 0.509
     - 0.070, 0.198
     - 0.089, 0.240

.. list-table:: Worst slack by class in mode shift (ns)
   :header-rows: 1

   * - Class
     - Setup r05
     - Setup r06
     - Hold r05
     - Hold r06
   * - all
     - 5.583
     - 3.306
     - 0.118
     - 0.114
   * - scan_in, scan_out
     - 29.549, 29.262
     - 29.426, 29.409
     - 0.120, 0.201
     - 0.194, 0.201
   * - samp_in, samp_out
     - 32.311, 32.790
     - 31.424, 32.935
     - 0.118, 0.494
     - 0.164, 0.505
   * - spec_in, spec_out
     - 29.875, 32.830
     - 30.017, 32.774
     - 0.194, 0.196
     - 0.188, 0.251
   * - cfg_in, cfg_out
     - 23.549, 26.363
     - 22.609, 26.284
     - 0.200, 0.229
     - 0.114, 0.146

Setup in mode func is still set by a scan input into a scan data pin, a path that never toggles while ``scan_en``
is held at 0. The worst one passes two hold cells and a port buffer on its way to a ``ctl_clk`` register. The
rotator loops and the FFT commutators gained setup margin (0.607 to 1.233 ns and 0.736 to 1.246 ns), while the FFT
twiddles and the cross-multiplier are narrower than in r05 (see Functional setup margin). Hold is set by a
functional crossing from ``core_clk`` to ``ctl_clk``::

    path classes: all: setup slack 0.117 ns
    path classes:     Startpoint: scan_in[3] (input port clocked by core_clk)
    path classes:     Endpoint: u_axil.resp_q[1]$_DFFE_PP0P_
    path classes: functional_data: setup slack 0.414 ns
    path classes:     Startpoint: u_pfb.valid_q[4]$_DFF_PP0_
    path classes:     Endpoint: u_pfb.product_i[2][11]$_DFFE_PP_
    path classes: all: hold slack 0.051 ns
    path classes:     Startpoint: u_tones.g_station[0].seq_q[5]$_DFF_PP0_
    path classes:     Endpoint: u_regs.g_slot[1].g_present.held_seq[5]$_DFF_PP0_

In mode shift the reset bypass sets setup, as in r05, and an AXI4-Lite data input sets hold::

    path classes: all: setup slack 3.306 ns
    path classes:     Startpoint: core_rst_n (input port)
    path classes:     Endpoint: u_acc_bank0.p1_csb_q$_DFF_PP1_
    path classes: all: hold slack 0.114 ns
    path classes:     Startpoint: cfg_wdata[16] (input port clocked by scan_clk)
    path classes:     Endpoint: u_axil.wdata_q[16]$_DFFE_PP_

Cells
-----

Counts leave out taps, decap, fill and the macros, and areas come from the LEF sizes. A cell whose name carries no
unit is counted with the unit of most of the cells it drives. The clock trees include the ``ctl_clk`` match and the
SRAM clock delay cells, and the scan enable and reset trees count every buffer and inverter behind ``scan_en`` and
the two reset muxes.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Synthesis r05
     - Placed r05
     - Synthesis r06
     - Placed r06
   * - ``u_fft``
     - 23,047
     - 29,300
     - 22,894
     - 29,194
   * - ``u_tones``
     - 5,922
     - 7,997
     - 5,885
     - 7,135
   * - ``u_cross``
     - 4,743
     - 6,135
     - 4,627
     - 6,115
   * - everything else
     - 12,531
     - 17,905
     - 12,564
     - 17,846
   * - clock trees
     - 0
     - 1,180
     - 0
     - 865
   * - port buffers
     - 0
     - 199
     - 0
     - 189
   * - scan enable and reset trees
     - 2
     - 1,784
     - 0
     - 1,672
   * - Total
     - 46,245
     - 64,500
     - 45,970
     - 63,016

The port buffers of this table leave out the ``scan_en`` port buffer, which is counted with its tree, and include
the buffer added at ``samp_tvalid`` on global routes. The cells that the back end adds are told apart by their
instance names.

.. list-table:: Placed cells by kind
   :header-rows: 1

   * - Kind (instance names)
     - r05
     - r06
     - r06 area (um2)
     - Cause
   * - synthesized cells kept by name
     - 43,793
     - 42,957
     - 517,470
     - 9,265 flip-flops swapped to their scan twins and 6,346 other cells resized (r06)
   * - synthesized cells removed
     - 2,452
     - 3,013
     -
     - buffers replaced by the fanout trees and repair (963), logic rebuilt (2,050)
   * - ``rebuffer*``
     - 12,099
     - 12,073
     - 70,321
     - repair buffering, since r06 also ahead of the SRAM inputs
   * - ``remap*``
     - 2,550
     - 3,873
     - 22,253
     - logic rebuilt by repair, 308 of them on global routes
   * - ``load_slew*``
     - 1,373
     - 1,507
     - 10,201
     - slew and load repair
   * - ``hold*``
     - 2,857
     - 915
     - 6,643
     - hold repair
   * - ``fanout_tree*``
     - 360
     - 572
     - 4,235
     - scan enable and reset trees as built
   * - ``clkbuf_*``, ``ctl_clk_delay*``, ``sram_clock_delay*``
     - 1,180
     - 865
     - 13,888
     - clock trees, ``ctl_clk`` match (8), SRAM clock delay cells (2)
   * - ``input*``, ``output*``, ``port_buffer*``
     - 83, 117, 0
     - 72, 117, 1
     - 931
     - port buffers
   * - ``max_cap*``
     - 37
     - 18
     - 100
     - capacitance repair on SRAM read data
   * - ``ANTENNA_*``, ``antload*``, ``antbuf*``
     - 45
     - 40
     - 128
     - antenna repair
   * - ``scan_lockup_*``
     - 6
     - 6
     - 90
     - lockup latches of the scan chains
   * - Placed total
     - 64,500
     - 63,016
     - 646,260
     - r05 649,601 um2

The nine SRAM clock leaves made stronger on global routes keep their ``clkbuf_leaf`` names and are counted with the
clock trees.

.. list-table:: Structures of the back end
   :header-rows: 1

   * - Structure
     - r05
     - r06
   * - scan enable tree (9,299 loads)
     - 1,363 buffers, 27 levels
     - 1,288 buffers, 24 levels
   * - core reset tree (2,465 loads), control reset tree (498 loads)
     - 354 on 18 levels, 67 on 14
     - 316 on 22 levels, 68 on 12
   * - ``u_ingress.dp_start`` (about 610 loads, left out of the trees)
     - 109 buffers, 23 levels
     - 121 buffers, 24 levels
   * - ``core_clk`` tree, ``ctl_clk`` tree, under the 34 clock gates
     - 853, 80, 247
     - 555, 52, 258
   * - hold cells in series runs of four or more
     - 2,170 in 320 runs
     - 36 in 9 runs
   * - buffers on SRAM read data, ``dout1`` and ``dout0``
     - 576, 129
     - 594, 119
   * - buffers between pin registers and SRAM inputs
     - 510
     - 1,048
   * - lone non-inverting repair buffers on two-pin nets under 50 um
     - 1,963
     - 2,138
   * - ``rebuffer`` inverters that drive exactly one other
     - 1,232
     - 1,157
   * - repeater chains of four or more that reach 1 mm or further
     - 63 (348 cells)
     - 49 (246 cells)

Faults of the r05 breakdown
---------------------------

Fixed. The hold chains on the crossings between the clocks are gone, as described under Causes and fixes. The hold
cells fell by 1,942 and their area by 8,901 um2. The two faults that the intermediate layout brought in are cleared
as well. ``samp_tvalid`` has its port buffer again, and ``u_delay_a`` ``clk1`` has a stronger leaf and is under its
slew limit.

Still open. The scan enable's tree keeps almost all of its r05 size, 1,288 buffers on 24 levels against 1,363 on
27. Timing ``scan_en`` over a whole cycle did not shrink it, the cause of its growth in the clock-tree stage was not
found, and it stays open. The SRAMs keep their orientation, so read port 1 still faces the die edge, and ``dout1``
carries 594 buffers against 119 on ``dout0``. Every SRAM read still has at least 2.840 ns of setup slack, so this
costs area and power, not timing. Lone repair buffers on short two-pin nets number 2,138 against 1,963, most of them
into full adders (``fa_1`` 781, ``fa_2`` 552) in ``u_fft`` (1,404) and ``u_cross`` (421). Of these, 64 sit on a path
with under 1 ns of flow setup slack, against 210 in r05. Inverter pairs acting as buffers number 1,157 against
1,232. Long repeater chains remain where a unit is spread out. The registers of ``u_accumulator`` still span x 1,302
to 4,483 um (middle 90%), and the longest chain is ten inverters over 3,311 um within ``u_status`` (``rebuffer1536``
to ``_042441_``).

New in r06. The FFT twiddle and cross-multiplier classes have 17 and 165 ps less setup slack than in r05 (see
Functional setup margin). Two SRAM clock pins arrive before the earliest register, by 14 and 6 ps, well inside the
skew limit.

What was run and what was not
-----------------------------

The final layout, its netlist and its three sign-off parasitics files were copied to a snapshot first, with the
synthesis netlist, the DEF after placement, after the clock tree and after global route, and the flow's logs. The
path-class sessions in modes func and shift, and the project's clock report, slack reserve and SRAM slew checks
(``make clock-report reserve sram-slew`` with their output folders moved), were run on the snapshot. All three
checks pass, the clock report in both modes at the slow, typical and fast corners. The worst slacks of the sessions
agree with the sign-off command's own within 3 ps in both modes and corners. The path-class session was seen to fail
again on a class that matches nothing and on a missing class file. The cell counts come from the netlists of both
layouts and of both syntheses, and the growth of each tree from the DEF after each stage.

The r05 figures are those measured on the r05 layout before this run. Of them only the unit table was computed
again, with the same result. The unit table now counts the buffer that global route adds at a port with the port
buffers. The typical corner was not timed by the path-class sessions. The floorplan check, the scan shift, the
four-state run and equivalence were not run on this layout for this record. Two of the netlist scripts stop with an
error on both the intermediate and the final layout (a breakdown of repair buffers by tree, and a listing of
register spread that fails at a unit with few registers), and none of their figures is used here. No layout step was
run to test a fix of the faults that stay. Why the clock-tree stage's repair deepens the scan enable and reset trees
while they have slack, and why the repair on global routes took a different course on the final layout, was not
traced. Unit counts follow the loads of a cell by majority, so a cell that feeds several units is counted once,
with the larger one.

Sign-off result
---------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run in a clean checkout of commit 79f5d6d (the base's RTL,
constraints and flow are those of commit 72ffe86, and its DEF is byte for byte the one of this record). The whole
sign-off of the base took 59 minutes, of which the DRC deck took most, beside other runs on the machine::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    PASS  electrical   19 of 19 items passed, 323 s
    PASS  slack        45 of 45 items passed, 329 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 3540 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Its figures: setup slack +0.115 ns (func, ss), hold slack +0.0516 ns (func, ff), shift +3.307 ns setup and
+0.114 ns hold, the sign-off command's clock_skew_ns 0.356 and port_skew_ns 0.272, clock slew 118.1 ps, IR drop
0.585% (10.5 mV), power 159.05 mW, 63,016 placed cells, cell area 646,260 um2, die area 6,289,462 um2, no DRC or
router violation, ``FIGURE frame_cycles 512``. The project's own checks then passed on the same layout and the
run's parasitics: the floorplan check, the scan shift through every chain, the four-state run, the clock report
at ss, tt and ff in both modes, the slack reserve and the SRAM pin slew::

    clock report: core_clk tree (core_clk), 8738 sinks, insertion delay min 3.432 max 3.618 mean 3.508 ns, skew 0.186 ns (limit 0.300): pass
    clock report: ctl_clk tree (ctl_clk), 553 sinks, insertion delay min 3.494 max 3.629 mean 3.537 ns, skew 0.135 ns (limit 0.300): pass

The sign-off command's clock_skew_ns (0.356 ns) is the command's own figure, and the
project's clock report gives the spread of insertion delay over the sinks of one tree, SRAM clock pins counted,
which the 300 ps target of the plan is held to. The definition of the command's figure was not read, so the two
are not reconciled here. This layout is the start of both ECOs.
