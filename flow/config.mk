# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SC_LIB_SLOW = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
# slew limit at the SRAM data and control inputs in the macros' own 10-90% measure: the specification's 0.20 ns,
# less a margin for the difference between the flow's extraction and sign-off's
SRAM_PIN_SLEW = 0.18
SITE = unithd

# floorplan
CORE_UTILIZATION = 44
ASPECT_RATIO = 4
# outline fixed at RTL freeze (commit 85b280f): 0.5304 mm2 of standard cells with scan flip-flops counted and
# 2.2137 mm2 of macros at 44% give a core of 10,884 sites by 457 rows inside a die of 5,015.84 by 1,253.92 um (4:1)
CORE_SITES = 10884
CORE_ROWS = 457
CORE_MARGIN_SITES = 10
CORE_MARGIN_ROWS = 2

# macro columns west to east, as north:south, with the side that the narrower one keeps to
MACRO_COLUMNS = u_delay_a:u_delay_b u_model_ram:u_coeff_ram u_history_ram:u_fft_delay1:east u_fft_delay2:u_fft_delay3 u_acc_bank0:u_acc_bank1
# the logic regions before, between and after the columns share the free width in these proportions
LOGIC_WEIGHTS = 260 600 300 300 550 106
MACRO_HALO = 5
MIN_CHANNEL = 60
CENTER_CHANNEL = 190
OUTER_CHANNEL = 70
# rows under 14 um beside a macro get no tap
MIN_ROW_WIDTH = 14
MOUTH_DEPTH = 20

# pins
PIN_LAYER = met3
PIN_SIDE_LAYERS = met2 met3
WEST_PINS = core_clk ctl_clk core_rst_n ctl_rst_n samp_* cfg_* test_mode scan_en scan_in*
EAST_PINS = spec_* scan_out*

# power
POWER_NET = VPWR
GROUND_NET = VGND
RAIL_WIDTH = 0.48
MET4_STRAP_WIDTH = 1.6
MET4_STRAP_PITCH = 27.14
MET5_STRAP_WIDTH = 3.2
MET5_STRAP_PITCH = 27.2

# taps
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14

# spare cells for metal-only changes: groups that cover the logic area, so that every place in it lies within
# SPARE_REACH (um, straight line) of every cell of a group, packed into SPARE_GROUP_ROWS rows of about SPARE_GROUP_WIDTH um
SPARE_REACH = 250
SPARE_GRID = 20
SPARE_GROUP_WIDTH = 24
SPARE_GROUP_ROWS = 3
SPARE_FLOP_CELL = sky130_fd_sc_hd__sdfrtp_1
SPARE_TIE_CELL = sky130_fd_sc_hd__conb_1
SPARE_LOGIC_CELLS = sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 \
  sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__a22oi_2 \
  sky130_fd_sc_hd__xnor2_2 sky130_fd_sc_hd__mux2_2

REVISION_TIE_CELLS = u_regs.u_rev.*

# scan
SCAN_CHAINS = 8
# a chain runs up and down its band in strips of this width, west to east
SCAN_WINDOW = 40
LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1

# placement
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
POWER_LAYERS = met1 met4 met5
PLACE_DENSITY = 0.60
# setup slack that the placement's repair aims at under ideal clocks: the stages' margin and the skew that the tree may
# have (CTS_MAX_SKEW)
PLACE_SETUP_MARGIN = 0.4
# and2_0 broke the kit's npc.2 rule beside its neighbours in the GDS (96 markers in the first sign-off run). The
# dlygate4sd delay cells serve hold repair: in their place the repair strung up to ten clkbuf_1 on one crossing
# between the clocks.
DONT_USE_CELLS = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__and2_0
# free sites beside the rotators and the accumulator for the cells that the revisions add
ROOM_CELLS = u_rotator_a.* u_rotator_b.* u_accumulator.*
ROOM_PADDING = 2

# corners after placement
SC_LIB_FAST = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_SLOW = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
TIE_CELL = sky130_fd_sc_hd__conb_1
PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4
CLOCK_INPUTS = core_clk ctl_clk

# buffer trees for the nets with the most loads (scan enable, resets)
FANOUT_TREE_LOADS = 400
# Loads and span of a leaf, and buffers under a branch. The leaves are held from the repairs, so each must stay
# within the 1.0 ns limit on its own: leaves of 80 loads over 400 um reached 0.77 ns at ss with the repairs' help and
# took up to three levels of repair buffers (run record r17). Branches of 8 take the 307 leaves of the scan enable
# tree in three levels, where branches of 4 would take five.
FANOUT_TREE_LEAF_SIZE = 48
# register pins that a fanout tree takes; other loads near the root stay on a buffer of their own
FANOUT_TREE_PINS = RESET_B SET_B SCE
FANOUT_TREE_LEAF_SPAN = 300
FANOUT_TREE_LEAF_CELL = sky130_fd_sc_hd__buf_16
FANOUT_TREE_BRANCH_SIZE = 8
FANOUT_TREE_BRANCH_CELL = sky130_fd_sc_hd__buf_16
FANOUT_TREE_INVERTER_CELL = sky130_fd_sc_hd__inv_4
# branch lengths of a fanout tree, in microns: longest without a repeater, and longest segment between repeaters
FANOUT_TREE_DIRECT_SPAN = 700
FANOUT_TREE_REPEATER_SPAN = 1500
FANOUT_TREE_LAYERS = met3-met4

# clock tree
CLOCK_TRUNK_LAYERS = met3-met4
# The tree builder keeps its whole skew limit back for what routing may add, so the limit sets its own balance: at
# 0.3 ns it left 0.20 ns of skew in the tree of the gated design, at 0.15 ns 0.10 ns.
CTS_MAX_SKEW = 0.15
# slew that the tree's leaves aim at on register clock pins, in ns. Without it the tree builder takes the SDC's
# clock limit of 0.5 ns as its aim, and its leaves reached 0.33 ns at ss and 0.20 ns at tt, over the 0.15 ns that
# sign-off allows at a clock pin at tt. 0.18 ns is the aim that the libraries' own pace gave release 1.1.
CTS_MAX_SLEW = 0.18
CLOCK_MUX = u_ctl_clock.u_mux
CLOCK_MUX_TEST_INPUT = A1
CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_2
CLOCK_LEAF_STRONG_CELL = sky130_fd_sc_hd__clkbuf_16
CLOCK_GATE_STRONG_CELL = sky130_fd_sc_hd__sdlclkp_4
# slew at an SRAM clock pin on global routes, in the macro's measure, above which its leaf is made stronger: the
# specification's 0.27 ns less a margin for the difference between the estimate and sign-off's extraction
SRAM_CLOCK_SLEW = 0.22
# how far an SRAM clock pin may come before the earliest register on global routes and keep its leaf: the delay cell
# adds about 0.15 ns at ss, so a pin less early than this would end among the latest sinks (run record r11: pins 3 to
# 56 ps early took 0.295 ns of core_clk skew with the cell, 0.241 ns on a scratch build without it). With the tree
# balanced to 0.10 ns (CTS_MAX_SKEW 0.15), 0.08 and 0.05 ns each left two SRAM clock pins the earliest sinks at
# sign-off, 0.04 ns before the earliest register, with 0.302 ns of skew (run record r15).
SRAM_CLOCK_EARLY = 0.02
# ctl_clk's latency is matched to core_clk's in the west region to within this
CLOCK_MATCH_TOLERANCE = 0.05
# The routed tree is balanced again on the extracted wires (flow/clock_balance.tcl): core_clk's sinks aim at a window
# of this width at ss, 0.06 ns inside the 0.30 ns of the specification for what the ECOs and sign-off's extraction
# may add, and a cell's change stays only with its sinks' slew at ss under CLOCK_BALANCE_SLEW (or no slower than
# before), which keeps them under the 0.15 ns that sign-off allows at a clock pin at tt (the tree's leaves read about
# 1.6 times at ss what they read at tt).
CLOCK_BALANCE_WINDOW = 0.24
CLOCK_BALANCE_SLEW = 0.22
CLOCK_BALANCE_ROUNDS = 12
# the most cells that one round changes, the groups furthest outside the window first, so that a round that routing
# makes worse and that is taken back loses little
CLOCK_BALANCE_CHANGES = 12
# cells up to this many levels above the leaves may move a whole branch whose sinks all lie outside the window on one
# side, if it has at most CLOCK_BALANCE_SCOPE sinks
CLOCK_BALANCE_LEVELS = 4
CLOCK_BALANCE_SCOPE = 400
# A late cell may take its clock from another net of the tree with a pin within CLOCK_BALANCE_REACH um; the nearest
# CLOCK_BALANCE_CANDIDATES nets are tried, and a net whose other loads the new load would make later by more than
# CLOCK_BALANCE_LOAD_SHIFT ns is not taken. The new wire is not in the parasitics that judge the change, so a round
# that routing makes worse is taken back and made again with sizes and delay cells alone.
CLOCK_BALANCE_REACH = 250
CLOCK_BALANCE_CANDIDATES = 12
CLOCK_BALANCE_LOAD_SHIFT = 0.01
# delay charged for each micron of the new wire when such a net is tried: the first trials, without it, put an SRAM
# clock pin 0.08 ns later once routed than the timer had read
CLOCK_BALANCE_WIRE_DELAY = 0.0004
# OpenROAD, which extracts the routed layout for the balance
OPENROAD_EXE ?= openroad
# setup slack that the repairs from the clock tree on aim at: the functional paths keep 0.30 ns at sign-off, and the
# flow reads them up to 0.15 ns worse than sign-off does
SETUP_SLACK_MARGIN = 0.3
HOLD_SLACK_MARGIN = 0.15

# route
# share of the paths with slack whose cells may be made smaller on the global routes
POWER_RECOVERY_PERCENT = 100
ROUTE_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.15 met4 0.1
# the most that setup and hold may miss by on global routes before detailed routing starts
ROUTE_SETUP_LIMIT = 0.1
ROUTE_HOLD_LIMIT = 0.05
# hold slack that the extracted layout is repaired to
ROUTE_HOLD_MARGIN = 0.05
DIODE_CELL = sky130_fd_sc_hd__diode_2
ANTENNA_RATIO_MARGIN = 30
DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
TIE_FLANK_CELL = sky130_fd_sc_hd__fill_1

# finish
KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
SC_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds)
