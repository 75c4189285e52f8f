# functional ECOs on the routed databases: round on the base, step2 on the routed round
ECO_START_round = $(FLOW_DIR)/6_final
ECO_START_step2 = build/eco/round/layout/6_final
ECO_PREFIX_round = eco_round
ECO_PREFIX_step2 = eco_step2
# step2m, the metal-only revision, is wired onto the spare cells of the routed step2
ECO_START_step2m = build/eco/step2/layout/6_final
ECO_PREFIX_step2m = eco_step2m
# microns that a new cell may lie from the mean of the cells it connects to
ECO_MAX_DISPLACEMENT = 40
ECO_HOLD_MARGIN = 0.05
# setup margin of the repair on placement estimates, for what routing the new nets costs
ECO_SETUP_MARGIN = 0.15
ECO_CELL_LIMIT = 300
# a start net's new loads go on a branch buffer when one lies farther than ECO_BRANCH_DISTANCE (um, Manhattan) from
# every start pin of the net, or when the net's slew at the slow corner on placement estimates passes ECO_BRANCH_SLEW
# (ns; 70% of the design's 1.0 ns limit)
ECO_BRANCH_DISTANCE = 150
ECO_BRANCH_SLEW = 0.7
ECO_BRANCH_CELL = sky130_fd_sc_hd__buf_2
# least drive strength of a new gate. At 2, a new a221oi_2 of step2 drove its 45 um routed net at 1.10 ns in
# release 1.3, past the 1.0 ns limit that the estimates gave it in hand.
ECO_MIN_DRIVE = 4
# percent of each slew and capacitance limit that the repair of the new nets keeps in hand on placement estimates.
# Against release 1.1's 1.5 ns limit, a buf_1 that the estimate gave 1.0 ns drove a 280 um net with 1.55 ns once
# routed. Under the 1.0 ns limit of release 1.2, 50% took 77 buffers in the saturation ECO and 344 cells in all, over
# the 300 that an ECO may add; at 20% it added 293 and no routed pin passed a limit (run record r16). In release 1.3
# step2 patches its start logic and adds about 180 cells, and at 20% a new a221oi_2 drove its routed net at 1.10 ns,
# so the margin is 30% again.
ECO_SLEW_MARGIN = 30
# decap and fill within this margin (um) of the pins of each net of a new cell, on nets of at most ECO_CLEAR_FANOUT pins,
# give way to the repair's buffers
ECO_CLEAR_MARGIN = 10
ECO_CLEAR_FANOUT = 40
ECO_LIBERTY = $(SC_LIB_SLOW)
ECO_SDC = constraints/eco.sdc

.PHONY: eco-layout eco-all

eco-all:
	$(MAKE) --no-print-directory eco-layout REVISION=round
	$(MAKE) --no-print-directory eco-layout REVISION=step2
	$(MAKE) --no-print-directory eco-layout REVISION=step2m

ifneq ($(filter $(REVISION),round step2),)

ECO_LAYOUT = build/eco/$(REVISION)/layout
ECO_START = $(ECO_START_$(REVISION))
ECO_PATCHED = build/eco/$(REVISION)/synth/corr_slice.v
ECO_LAYOUT_INPUTS = $(ECO_START).odb $(ECO_START).v $(ECO_START).def $(ECO_PATCHED) scripts/eco_patch.py \
  flow/eco.tcl $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) flow/stage_reports.tcl \
  flow/clock_latency.tcl $(STAGE_VIEWS) $(RC_RULES_SLOW) $(RC_RULES_FAST)

# the start layout and the patched netlist are made first, each by its own rules
eco-start:
ifeq ($(REVISION),round)
	@$(MAKE) --no-print-directory $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
else
	@$(MAKE) --no-print-directory eco-layout REVISION=round
endif
	@$(MAKE) --no-print-directory eco-synth REVISION=$(REVISION)

$(ECO_LAYOUT)/eco.sha256: FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS) ECO_MAX_DISPLACEMENT ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_BRANCH_DISTANCE ECO_BRANCH_SLEW ECO_BRANCH_CELL ECO_MIN_DRIVE ECO_SLEW_MARGIN ECO_CLEAR_MARGIN ECO_CLEAR_FANOUT)

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v &: $(ECO_LAYOUT)/eco.sha256
	@mkdir -p $(ECO_LAYOUT)/logs
	python3 scripts/eco_patch.py --layout-netlist $(ECO_START).v --layout-def $(ECO_START).def \
	  --patched-netlist $(ECO_PATCHED) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX_$(REVISION)) \
	  --ops $(ECO_LAYOUT)/ops.tsv --summary $(ECO_LAYOUT)/patch.json
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) ECO_START=$(ECO_START).odb ECO_OPS=$(ECO_LAYOUT)/ops.tsv \
	  ECO_PREFIX=$(ECO_PREFIX_$(REVISION)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT) ECO_BRANCH_DISTANCE=$(ECO_BRANCH_DISTANCE) ECO_BRANCH_SLEW=$(ECO_BRANCH_SLEW) ECO_BRANCH_CELL=$(ECO_BRANCH_CELL) ECO_MIN_DRIVE=$(ECO_MIN_DRIVE) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLEAR_MARGIN=$(ECO_CLEAR_MARGIN) ECO_CLEAR_FANOUT=$(ECO_CLEAR_FANOUT) \
	  $(PNR) flow/eco.tcl > $(ECO_LAYOUT)/logs/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/logs/eco.log; exit 1; }; \
	echo "eco $(REVISION): $$(( $$(date +%s) - start )) s, log $(ECO_LAYOUT)/logs/eco.log"
	@grep -E '^(eco:|clock [a-z_]+ (slow|fast)|Design area|worst slack|tns)|$(PNR_ROUTE_SUMMARY)' \
	  $(ECO_LAYOUT)/logs/eco.log | tail -20

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def scripts/def_to_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(SC_GDS) $(SRAM_GDS)
	klayout -zz -r scripts/def_to_gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$< -rd lefs="$(LAYOUT_LEFS)" \
	  -rd gds="$(SC_GDS) $(SRAM_GDS)" -rd top=$(DESIGN) -rd out=$@ > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_LAYOUT)/logs/gds.log

$(ECO_LAYOUT)/6_final.png: $(ECO_LAYOUT)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ openroad -exit -no_init flow/picture.tcl \
	  > $(ECO_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/picture.log; exit 1; }

# the ECO's netlist must be proved equal to the patched RTL before anything is built on it
eco-layout: eco-start
	@$(MAKE) --no-print-directory $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.png
	@$(MAKE) --no-print-directory equiv EQ_NETLIST=$(ECO_LAYOUT)/6_final.v DESIGN_JSON=build/eco/$(REVISION)/src/design.json \
	  SYNTH_DIR=build/eco/$(REVISION)/synth EQ_DIR=build/eco/$(REVISION)/equiv

endif

ifeq ($(REVISION),step2m)

ECO_LAYOUT = build/eco/$(REVISION)/layout
ECO_START = $(ECO_START_$(REVISION))
ECO_PATCHED = build/eco/$(REVISION)/synth/corr_slice.v
ECO_LAYOUT_INPUTS = $(ECO_START).odb $(ECO_START).v $(ECO_START).def $(ECO_PATCHED) scripts/eco_patch.py \
  scripts/spare_map.py flow/eco_metal.tcl $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) \
  flow/stage_reports.tcl flow/clock_latency.tcl $(STAGE_VIEWS) $(RC_RULES_SLOW) $(RC_RULES_FAST)

eco-start:
	@$(MAKE) --no-print-directory eco-layout REVISION=step2
	@$(MAKE) --no-print-directory eco-synth REVISION=$(REVISION)

$(ECO_LAYOUT)/eco.sha256: FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

# the functional patch is found as for the other revisions, then mapped onto free spare cells and wired in metal
$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v &: $(ECO_LAYOUT)/eco.sha256
	@mkdir -p $(ECO_LAYOUT)/logs
	python3 scripts/eco_patch.py --layout-netlist $(ECO_START).v --layout-def $(ECO_START).def \
	  --patched-netlist $(ECO_PATCHED) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX_$(REVISION)) \
	  --ops $(ECO_LAYOUT)/patch_ops.tsv --summary $(ECO_LAYOUT)/patch.json
	python3 scripts/spare_map.py --ops $(ECO_LAYOUT)/patch_ops.tsv --summary $(ECO_LAYOUT)/patch.json \
	  --layout-netlist $(ECO_START).v --layout-def $(ECO_START).def --liberty $(ECO_LIBERTY) \
	  --spare-logic $(SPARE_LOGIC_CELLS) --metal-ops $(ECO_LAYOUT)/ops.tsv --report $(ECO_LAYOUT)/spare_map.json
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) ECO_START=$(ECO_START).odb ECO_OPS=$(ECO_LAYOUT)/ops.tsv \
	  $(PNR) flow/eco_metal.tcl > $(ECO_LAYOUT)/logs/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/logs/eco.log; exit 1; }; \
	echo "eco $(REVISION): $$(( $$(date +%s) - start )) s, log $(ECO_LAYOUT)/logs/eco.log"
	@grep -E '^(eco:|clock [a-z_]+ (slow|fast)|Design area|worst slack|tns)|$(PNR_ROUTE_SUMMARY)' \
	  $(ECO_LAYOUT)/logs/eco.log | tail -20

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def scripts/def_to_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(SC_GDS) $(SRAM_GDS)
	klayout -zz -r scripts/def_to_gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$< -rd lefs="$(LAYOUT_LEFS)" \
	  -rd gds="$(SC_GDS) $(SRAM_GDS)" -rd top=$(DESIGN) -rd out=$@ > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_LAYOUT)/logs/gds.log

$(ECO_LAYOUT)/6_final.png: $(ECO_LAYOUT)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ openroad -exit -no_init flow/picture.tcl \
	  > $(ECO_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/picture.log; exit 1; }

# the spare check on the metal-only layout: the spares that the change wired are listed, every other one intact
$(ECO_LAYOUT)/spares.json: $(ECO_LAYOUT)/6_final.def scripts/check_spares.py
	$(SPARE_CHECK) --def $(ECO_LAYOUT)/6_final.def --used $(ECO_LAYOUT)/spares_used.txt --json $@

eco-layout: eco-start
	@$(MAKE) --no-print-directory $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.png $(ECO_LAYOUT)/spares.json
	@$(MAKE) --no-print-directory equiv EQ_NETLIST=$(ECO_LAYOUT)/6_final.v DESIGN_JSON=build/eco/$(REVISION)/src/design.json \
	  SYNTH_DIR=build/eco/$(REVISION)/synth EQ_DIR=build/eco/$(REVISION)/equiv

endif
