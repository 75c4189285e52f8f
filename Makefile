DESIGN = corr_slice
THREADS ?= 8
# where the machine keeps the process kit and the flow scripts, unless the environment says otherwise
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include flow/config.mk
include tools/tools.mk

FLOW_DIR = build/flow/$(DESIGN)
VIEWS_DIR = build/flow/views
LOG_DIR = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
SDC_FILE ?= constraints/flow.sdc
NETLIST = $(FLOW_DIR)/1_synth.v
FLOORPLAN_SETUP = $(FLOW_DIR)/floorplan_setup.tcl
FLOORPLAN_RECORD = $(FLOW_DIR)/floorplan.json

SRAM_LEFS = $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef)
MACRO_LIBS = $(SRAM_MACROS:%=$(VIEWS_DIR)/%.lib)
MACRO_LEFS = $(SRAM_MACROS:%=$(VIEWS_DIR)/%.lef)
LAYOUT_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# the stage scripts read their settings from the environment
SETTINGS = $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *?\{0,1\}=.*/\1/p' flow/config.mk)
export $(SETTINGS) DESIGN THREADS FLOW_DIR SDC_FILE NETLIST FLOORPLAN_SETUP MACRO_LIBS MACRO_LEFS

# A stage is redone when the content of its inputs or settings changes, not their dates: the stamp file is rewritten
# only when the list of checksums and settings differs from the last one.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log $(LOG_DIR)/$(2).log"
endef

.DELETE_ON_ERROR:
PHONY_LEAD = place-checks model-test signoff-function equiv-place
.PHONY: all ci rtl-lint views floorplan place cts route finish gds check-floorplan test picture signoff signoff-early clean-flow

all: place

# rtl
LINT_MODELS = tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl-lint:
	verilator --lint-only --top-module $(DESIGN) flow/lint.vlt $(LINT_MODELS) \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v $(DESIGN_RTL)

# run-time macro views
VIEW_INPUTS = scripts/make_views.py $(SRAM_LEFS) $(wildcard $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_TT_*.lib))
$(VIEWS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(VIEW_INPUTS),SRAM_MACROS SRAM_PIN_SLEW)

$(MACRO_LIBS) $(MACRO_LEFS) &: $(VIEWS_DIR)/inputs.sha256
	python3 scripts/make_views.py --sram-dir $(SRAM_DIR) --out $(VIEWS_DIR) --pin-slew $(SRAM_PIN_SLEW) $(SRAM_MACROS)

views: $(MACRO_LIBS) $(MACRO_LEFS)

# floorplan
SYNTH_RESULT ?= $(SYNTH_NETLIST)
$(NETLIST): $(SYNTH_RESULT)
	@mkdir -p $(@D)
	cp $< $@

FLOORPLAN_INPUTS = $(NETLIST) $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) flow/config.mk flow/load.tcl \
  flow/floorplan.tcl flow/scan_swap.tcl flow/spares.tcl scripts/derive_floorplan.py scripts/layout_views.py \
  $(LAYOUT_LEFS) $(SC_LIB_SLOW) $(MACRO_LIBS)
$(FLOW_DIR)/2_floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha256
	python3 scripts/derive_floorplan.py --netlist $(NETLIST) --top $(DESIGN) --settings flow/config.mk \
	  --lef $(SC_LEF) $(MACRO_LEFS) --json $(FLOORPLAN_RECORD) --tcl $(FLOORPLAN_SETUP)
	$(call run_stage,floorplan,2_floorplan)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# placement
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) flow/config.mk flow/load.tcl \
  flow/place.tcl flow/scan_stitch.tcl tools/tools.mk $(PNR_SETUP) $(LAYOUT_LEFS) $(SC_LIB_SLOW) $(MACRO_LIBS)
$(FLOW_DIR)/3_place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sha256
	$(call run_stage,place,3_place)
	@grep -E '^(Design area|worst slack|tns|scan:|placement:)|$(PNR_PLACE_SUMMARY)' $(LOG_DIR)/3_place.log

place: $(FLOW_DIR)/3_place.odb

# clock tree
STAGE_TCL = flow/config.mk tools/tools.mk tools/pnr_setup.tcl flow/corners.tcl flow/stage_setup.tcl
STAGE_VIEWS = $(LAYOUT_LEFS) $(SC_LIB_SLOW) $(SC_LIB_FAST) $(MACRO_LIBS)
CTS_INPUTS = $(FLOW_DIR)/3_place.odb $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) \
  flow/clock_latency.tcl flow/fanout_tree.tcl flow/stage_reports.tcl flow/cts.tcl $(STAGE_VIEWS)
$(FLOW_DIR)/4_cts.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sha256
	$(call run_stage,cts,4_cts)
	@grep -E '^(fanout tree|clock match|clock [a-z_]+ (slow|fast)|Design area|worst slack|tns)' $(LOG_DIR)/4_cts.log

cts: $(FLOW_DIR)/4_cts.odb

# global and detailed route
GRT_INPUTS = $(FLOW_DIR)/4_cts.odb $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) \
  flow/stage_reports.tcl flow/clock_latency.tcl flow/sram_clock_trim.tcl flow/port_buffers.tcl flow/global_route.tcl \
  $(STAGE_VIEWS)
$(FLOW_DIR)/5_1_grt.sha256: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.sha256
	$(call run_stage,global_route,5_1_grt)
	@grep -E '^(sram clock|port buffers|Design area|worst slack|tns)|$(PNR_GRT_SUMMARY)' $(LOG_DIR)/5_1_grt.log

ROUTE_INPUTS = $(FLOW_DIR)/5_1_grt.odb $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) \
  flow/stage_reports.tcl flow/detail_route.tcl $(STAGE_VIEWS) $(RC_RULES_SLOW) $(RC_RULES_FAST)
$(FLOW_DIR)/5_route.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sha256
	$(call run_stage,detail_route,5_route)
	@grep -E '^(Design area|worst slack|tns)|$(PNR_ROUTE_SUMMARY)' $(LOG_DIR)/5_route.log | tail -12

route: $(FLOW_DIR)/5_2_hold.odb

# hold on the extracted wires
HOLD_INPUTS = $(FLOW_DIR)/5_route.odb $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) \
  flow/stage_reports.tcl flow/clock_latency.tcl flow/clock_balance.tcl flow/route_hold.tcl $(STAGE_VIEWS) \
  $(RC_RULES_SLOW) $(RC_RULES_FAST)
$(FLOW_DIR)/5_2_hold.sha256: $(HOLD_INPUTS) FORCE
	$(call stamp,$(HOLD_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/5_2_hold.odb: $(FLOW_DIR)/5_2_hold.sha256
	$(call run_stage,route_hold,5_2_hold)
	@grep -E '^(clock balance: .*(skew|round)|route hold|Design area|worst slack|tns)|$(PNR_ROUTE_SUMMARY)' $(LOG_DIR)/5_2_hold.log | tail -16

# final views, GDS and picture
FINISH_INPUTS = $(FLOW_DIR)/5_2_hold.odb $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(STAGE_TCL) \
  flow/stage_reports.tcl flow/clock_latency.tcl flow/finish.tcl $(STAGE_VIEWS) $(RC_RULES_SLOW) $(RC_RULES_FAST)
$(FLOW_DIR)/6_final.sha256: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),$(SETTINGS) $(PNR_STAMP_SETTINGS))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(FLOW_DIR)/6_final.sha256
	$(call run_stage,finish,6_final)
	@grep -E '^(clock [a-z_]+ (slow|fast)|Design area|worst slack|tns)' $(LOG_DIR)/6_final.log

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/def_to_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(SC_GDS) $(SRAM_GDS)
	klayout -zz -r scripts/def_to_gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$< -rd lefs="$(LAYOUT_LEFS)" \
	  -rd gds="$(SC_GDS) $(SRAM_GDS)" -rd top=$(DESIGN) -rd out=$@ > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(LOG_DIR)/6_final_gds.log

FINAL_PICTURE = build/flow/6_final.png
$(FINAL_PICTURE): $(FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ openroad -exit -no_init flow/picture.tcl \
	  > $(LOG_DIR)/6_final_picture.log 2>&1 || { tail -20 $(LOG_DIR)/6_final_picture.log; exit 1; }
	@echo "picture: $@"

finish: $(FLOW_DIR)/6_final.gds $(FINAL_PICTURE)

# spare cells: contents, places, ties, clocks, chains, share and reach, against the floorplan that placed them
SPARE_CHECK = python3 scripts/check_spares.py --start $(FLOW_DIR)/2_floorplan.def --lef $(SC_LEF) $(MACRO_LEFS) \
  --settings flow/config.mk
spares-place: $(FLOW_DIR)/3_place.odb
	$(SPARE_CHECK) --def $(FLOW_DIR)/3_place.def --json $(FLOW_DIR)/spares_place.json

# the check must fail on a placement where one spare cell has moved by a site
spares-place-fault: $(FLOW_DIR)/3_place.odb
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- spare_g00_flop \S+ \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 460), text, 1); \
	  open(sys.argv[2], "w").write(moved)' $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place_spare_moved.def
	@if cmp -s $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place_spare_moved.def; then echo "spares: no spare cell to move"; exit 1; fi
	@if $(SPARE_CHECK) --def $(FLOW_DIR)/3_place_spare_moved.def --json $(FLOW_DIR)/spares_fault.json \
	  > $(FLOW_DIR)/spares_fault.log 2>&1; then echo "spares: the check passed a moved spare cell"; exit 1; fi
	@grep -q 'spare_g00_flop moved' $(FLOW_DIR)/spares_fault.log \
	  || { cat $(FLOW_DIR)/spares_fault.log; echo "spares: the check failed for another reason"; exit 1; }
	@echo "spares: the check fails on a moved spare cell, as it should"

SPARE_TABLE = build/flow/spare_groups.rst
spares: $(FLOW_DIR)/6_final.gds
	$(SPARE_CHECK) --def $(FLOW_DIR)/6_final.def --json $(FLOW_DIR)/spares.json --table $(SPARE_TABLE) \
	  --source "the routed base ($(FLOW_DIR)/6_final.def)"

gds: $(FLOW_DIR)/6_final.gds

# checks
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --floorplan-def $(FLOW_DIR)/2_floorplan.def \
	  --settings flow/config.mk --lef $(SC_LEF) $(MACRO_LEFS)

# the placed design against every constraint file: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supplies
PLACE_CHECK_SDCS = constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
place-checks: $(FLOW_DIR)/3_place.odb
	@for sdc in $(PLACE_CHECK_SDCS); do \
	  CHECK_SDC=$$sdc $(PNR) flow/place_checks.tcl > $(LOG_DIR)/place_checks_$$(basename $$sdc .sdc).log 2>&1 \
	    || echo "FAIL $$sdc: the check stopped with an error" >> $(LOG_DIR)/place_checks_$$(basename $$sdc .sdc).log; \
	done
	python3 tools/place_checks.py $(foreach sdc,$(PLACE_CHECK_SDCS),$(LOG_DIR)/place_checks_$(basename $(notdir $(sdc))).log)

# clock trees and the slack reserve of the revisions, on the layout that CHECK_LAYOUT names (a DEF or a database
# of the router), with a SPEF for each corner where one is given. These read the layout as it is and never make it.
CHECKS_DIR = build/checks
CHECK_LAYOUT ?= $(FLOW_DIR)/6_final.def
CHECK_SPEF_slow ?=
CHECK_SPEF_fast ?=
CHECK_LIBS_slow ?= $(SC_LIB_SLOW) $(MACRO_LIBS)
CHECK_LIBS_fast ?= $(SC_LIB_FAST) $(MACRO_LIBS)
CHECK_LIBS_typical ?= $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_LIBS)
CHECK_SPEF_typical ?=
CHECK_MACRO_LEFS ?= $(MACRO_LEFS)
CHECK_SDC_func ?= constraints/func.sdc
CHECK_SDC_shift ?= constraints/shift.sdc
CLOCK_PORTS ?= ctl_clk core_clk
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow typical fast
CLOCK_SKEW_LIMIT = 0.300
CLOCK_DIR ?= $(CHECKS_DIR)/clock
RESERVE_DIR ?= $(CHECKS_DIR)/reserve

# one timer session: $(1) script, $(2) mode, $(3) corner, $(4) file name, $(5) verdict, $(6) prefix of its lines
define check_session
CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(CHECK_SDC_$(2)) CHECK_LIBS="$(CHECK_LIBS_$(3))" \
  CHECK_SPEF="$(CHECK_SPEF_$(3))" CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_MACRO_LEFS="$(CHECK_MACRO_LEFS)" \
  CHECK_CLOCK_PORTS="$(CLOCK_PORTS)" CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CHECK_TABLE=$(4).tsv CHECK_PATHS=$(4).rpt \
  timeout $(CHECK_TIMEOUT) $(PNR) scripts/$(1).tcl > $(4).log 2>&1; status=$$?; \
grep -h '^$(6): ' $(4).log; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(4).log)" = "$(5) PASS" ]; then echo "pass $(1) $(2) $(3)"; \
else [ "$$(tail -n 1 $(4).log)" = "$(5) FAIL" ] || tail -n 3 $(4).log; \
  echo "FAIL $(1) $(2) $(3) (exit $$status, log $(4).log)"; touch $(dir $(4))failed; fi;
endef

.PHONY: clock-report reserve test-checks
clock-report:
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call check_session,clock_report,$(mode),$(corner),$(CLOCK_DIR)/$(mode)_$(corner),CLOCK REPORT,clock report)))
	@awk 'FNR > 1 || NR == 1' $(CLOCK_DIR)/*_*.tsv > $(CLOCK_DIR)/clocks.tsv 2> /dev/null; \
	  test ! -e $(CLOCK_DIR)/failed

reserve:
	@rm -rf $(RESERVE_DIR) && mkdir -p $(RESERVE_DIR)
	@$(call check_session,reserve,func,slow,$(RESERVE_DIR)/func_slow,RESERVE,reserve)
	@test ! -e $(RESERVE_DIR)/failed

# slew at every input pin of the SRAM macros, in the macro views' own measure (10% to 90%), against the limits
# of the specification, section Timing budgets
SRAM_SLEW_MODES ?= func shift
SRAM_SLEW_CORNERS ?= slow fast
SRAM_SLEW_DIR ?= $(CHECKS_DIR)/sram
.PHONY: sram-slew
sram-slew: export SRAM_SLEW_LIMIT = 0.20
sram-slew: export SRAM_CLOCK_SLEW_LIMIT = 0.27
sram-slew:
	@rm -rf $(SRAM_SLEW_DIR) && mkdir -p $(SRAM_SLEW_DIR)
	@$(foreach mode,$(SRAM_SLEW_MODES),$(foreach corner,$(SRAM_SLEW_CORNERS),$(call check_session,sram_pin_slew,$(mode),$(corner),$(SRAM_SLEW_DIR)/$(mode)_$(corner),SRAM SLEW,sram slew)))
	@awk 'FNR > 1 || NR == 1' $(SRAM_SLEW_DIR)/*_*.tsv > $(SRAM_SLEW_DIR)/pins.tsv 2> /dev/null; \
	  test ! -e $(SRAM_SLEW_DIR)/failed

test-checks:
	python3 tests/test_checks.py
	python3 tests/test_layout_census.py

# the unit testbenches: make unit-benches runs each at its short length and then the planted faults of
# tb/units/faults.tsv; make unit-seeds runs each at full length at seeds 1 to 11
UNITS = front_units ctl_units fft256 back_chain accumulator
UNIT_SEEDS = 1 2 3 4 5 6 7 8 9 10 11
unit-benches:
	@mkdir -p build/units; failed=0; \
	for unit in $(UNITS); do \
	  if UNIT_QUICK=1 sh tb/units/run_$$unit.sh > build/units/$$unit.log 2>&1; then echo "pass $$unit (short)"; \
	  else echo "FAIL $$unit (short, log build/units/$$unit.log)"; failed=1; fi; \
	done; \
	sh tb/units/run_faults.sh || failed=1; \
	exit $$failed

unit-seeds:
	@mkdir -p build/units/seeds; failed=0; \
	for unit in $(UNITS); do for seed in $(UNIT_SEEDS); do \
	  if UNIT_OUT=build/units/seeds/$$unit-$$seed sh tb/units/run_$$unit.sh $$seed > build/units/seeds/$$unit-$$seed.log 2>&1; \
	  then echo "pass $$unit seed $$seed"; else echo "FAIL $$unit seed $$seed (log build/units/seeds/$$unit-$$seed.log)"; failed=1; fi; \
	done; done; \
	exit $$failed

# the tones run on the base RTL held to the round revision's phase bias must fail at every phase of the bias case
bias-fault:
	sh tests/bias_fault.sh

# the clamp cases on step2m's RTL with a planted fault each (B's clamp on DELAY_CLAMP, no irq term, a clear without
# its strobe, a clear that beats a set) must fail, and pass without one
clamp-fault:
	sh tests/clamp_fault.sh

# the SRAM model's collision assertion must fire once on a planted collision and stay quiet without it
sram-collision:
	sh tests/sram_collision.sh

# netlist of a stage, for equivalence and simulation
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb flow/netlist.tcl
	STAGE=$* $(PNR) flow/netlist.tcl > $(LOG_DIR)/netlist_$*.log 2>&1 || { tail -20 $(LOG_DIR)/netlist_$*.log; exit 1; }

test:
	python3 tests/test_check_floorplan.py

picture: $(FLOW_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE=build/flow/3_place.png \
	  openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "picture: build/flow/3_place.png"

# the pictures of the run records, drawn from a revision's final DEF: make record-picture LAYOUT=... PICTURE=...
record-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT) PICTURE=$(PICTURE) PICTURE_WIDTH=1200 \
	  openroad -exit -no_init flow/picture.tcl > build/record_picture.log 2>&1 || { tail -20 build/record_picture.log; exit 1; }
	@echo "picture: $(PICTURE)"

signoff-early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/3_place.def -j $(THREADS) --out build/signoff/early

# The whole sign-off from a clean checkout: the layout of each revision to GDS in turn (the base by the flow, the
# others by their ECO on the layout before) with its hand-off views, then the sign-off command on every revision at
# once, each followed by the project's own checks of what the command does not measure, on the final layout with the
# command's own parasitics. The runs share the cores (SIGNOFF_JOBS each) and write their output to
# build/signoff/<revision>.log, which is printed when all have ended. At most SIGNOFF_PARALLEL run at once, started
# SIGNOFF_STAGGER seconds apart: three or four side by side ran the 47 GB machine out of memory, and the kernel ended a
# routing check (one router session of that check holds 8 to 10 GB). SIGNOFF_FLAGS passes --record or --release to
# the command.
SIGNOFF_REVISIONS = base round step2 step2m
SIGNOFF_CONFIG_base = signoff/$(DESIGN).toml
SIGNOFF_CONFIG_round = signoff/$(DESIGN)_round.toml
SIGNOFF_CONFIG_step2 = signoff/$(DESIGN)_step2.toml
SIGNOFF_CONFIG_step2m = signoff/$(DESIGN)_step2m.toml
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 3
SIGNOFF_STAGGER ?= 300
SIGNOFF_PARALLEL ?= 2
OWN_CHECKS = check-floorplan scan-sim xcheck clock-report reserve sram-slew sram-rows
.PHONY: signoff signoff-revision signoff-build signoff-judge

signoff:
	@for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-build REVISION=$$revision \
	    || { echo "make signoff: $$revision was not built, and no revision is judged"; exit 1; }; \
	done
	@mkdir -p build/signoff; rm -f build/signoff/*.status; started=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  while [ $$((started - $$(ls build/signoff/*.status 2>/dev/null | wc -l))) -ge $(SIGNOFF_PARALLEL) ]; do sleep 20; done; \
	  [ $$((started - $$(ls build/signoff/*.status 2>/dev/null | wc -l))) -eq 0 ] || sleep $(SIGNOFF_STAGGER); \
	  echo "make signoff: judging $$revision, output in build/signoff/$$revision.log"; \
	  { $(MAKE) --no-print-directory signoff-judge REVISION=$$revision SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	    > build/signoff/$$revision.log 2>&1; echo $$? > build/signoff/$$revision.status; } & \
	  started=$$((started + 1)); \
	done; \
	wait; failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  echo "== $$revision (build/signoff/$$revision.log)"; cat build/signoff/$$revision.log; \
	  [ "$$(cat build/signoff/$$revision.status 2>/dev/null)" = 0 ] || failed="$$failed $$revision"; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: every revision passed"; \
	else echo "make signoff: failed:$$failed"; exit 1; fi

signoff-build:
ifeq ($(REVISION),base)
	@$(MAKE) --no-print-directory finish
else
	@$(MAKE) --no-print-directory eco-layout REVISION=$(REVISION)
endif
	@$(MAKE) --no-print-directory handoff REVISION=$(REVISION)

# one revision built and judged alone, on THREADS cores
signoff-revision:
	@test -n "$(SIGNOFF_CONFIG_$(REVISION))" || { echo "make signoff-revision: REVISION is one of $(SIGNOFF_REVISIONS)"; exit 1; }
	@$(MAKE) --no-print-directory signoff-build REVISION=$(REVISION)
	@$(MAKE) --no-print-directory signoff-judge REVISION=$(REVISION) SIGNOFF_JOBS=$(THREADS)

# the sign-off command and the own checks on a built revision; they read the layout and never make it
signoff-judge:
	@test -n "$(SIGNOFF_CONFIG_$(REVISION))" || { echo "make signoff-judge: REVISION is one of $(SIGNOFF_REVISIONS)"; exit 1; }
	@out=build/signoff/$(DESIGN)-$(REVISION); status=0; \
	signoff run $(SIGNOFF_CONFIG_$(REVISION)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $$out || status=1; \
	spef="CHECK_SPEF_slow=$$out/parasitics/ss_100C_1v60.spef CHECK_SPEF_fast=$$out/parasitics/ff_n40C_1v95.spef \
	  CHECK_SPEF_typical=$$out/parasitics/tt_025C_1v80.spef"; \
	if [ "$(REVISION)" = base ]; then \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $$spef || { echo "FAIL $$check"; status=1; }; \
	  done; \
	else \
	  $(MAKE) --no-print-directory eco-checks REVISION=$(REVISION) $$spef || status=1; \
	  $(MAKE) --no-print-directory xcheck DESIGN_JSON=build/eco/$(REVISION)/src/design.json \
	    XCHECK_DIR=build/eco/$(REVISION)/checks/xcheck || { echo "FAIL xcheck"; status=1; }; \
	fi; \
	exit $$status

# what CI runs: the model, the bench with its coverage and mutants, the flow through placement with its checks, equivalence of the
# placed netlist with the RTL, and the early sign-off on the placed layout
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants
model-test:
	python3 -m pytest -q -p no:cacheprovider model tools/test_place_checks.py
	python3 model/gen_cases.py --check

signoff-function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out build/signoff/function

equiv-place: $(FLOW_DIR)/3_place.v
	$(MAKE) equiv EQ_NETLIST=$(FLOW_DIR)/3_place.v

# the patched benches of the revisions, each on its patched RTL
signoff-function-revisions:
	@status=0; \
	for revision in round step2 step2m; do \
	  $(MAKE) --no-print-directory eco-src REVISION=$$revision || status=1; \
	  signoff run signoff/$(DESIGN)_$$revision.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/function-$$revision || status=1; \
	done; \
	exit $$status

CI_STEPS = model-test rtl-lint test test-checks unit-benches sram-rows sram-rows-fault bias-fault clamp-fault sram-collision signoff-function signoff-function-revisions \
  place-checks check-floorplan spares-place spares-place-fault \
  equiv-place signoff-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)

include eco/eco.mk

include flow/eco.mk

include flow/views.mk

include flow/eco_checks.mk
