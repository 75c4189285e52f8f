# tool versions and the step each one runs: tools/README.rst
tools_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 8
PNR = $(LAYPNR) -exit -no_init -threads $(THREADS)

KIT_REF = $(PDK_ROOT)/sky130A/libs.ref
KIT_SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SLOW_LIB = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIBS = $(foreach macro,$(KIT_SRAMS),$(KIT_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
KIT_TECH_LEF = $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF = $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
KIT_SRAM_LEFS = $(foreach macro,$(KIT_SRAMS),$(KIT_REF)/sky130_sram_macros/lef/$(macro).lef)

DESIGN_JSON ?= design.json
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# synthesis: the RTL's own TONE_TRACKERS unless a size trial sets it
TONE_TRACKERS ?=
SYNTH_PARAMETER_LIST = $(if $(TONE_TRACKERS),TONE_TRACKERS=$(TONE_TRACKERS))
SYNTH_THREADS ?= $(THREADS)
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/corr_slice.v
SYNTH_INPUTS = $(DESIGN_JSON) $(DESIGN_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk

# the netlist is made again when the content of an input or a setting changes, not its date
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "TONE_TRACKERS=$(TONE_TRACKERS)" && $(GATESYN) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(or $(SYNTH_PARAMETER_LIST),RTL parameters) into $(SYNTH_DIR)"
	@printf '%s\n' $(DESIGN_RTL) > $(SYNTH_DIR)/files.txt
	@SYNTH_TOP=corr_slice SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES=$(SYNTH_DIR)/files.txt \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETER_LIST)" SYNTH_SDC=$(SYNTH_SDC) THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(KIT_SLOW_LIB) $(KIT_SRAM_LIBS)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# equivalence of the last netlist of the flow with the RTL. The checker refuses paths through a link and inputs
# in its working folder, so it runs in the real folder with its inputs in in/.
EQ_NETLIST ?= build/flow/corr_slice/6_final.v
EQ_DIR ?= build/eq
EQ_THREADS ?= $(THREADS)
EQ_LIBS = $(KIT_SLOW_LIB) $(KIT_SRAM_LIBS)

define run_equiv
	@test -s $(EQ_NETLIST) || { echo "equivalence: no netlist $(EQ_NETLIST)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence: no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top corr_slice $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETER_LIST)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(DESIGN_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v corr_slice scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,\]|]|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	  tools/equiv.yaml > $(EQ_DIR)/job.yaml
endef

.PHONY: equiv equiv-fault
equiv:
	$(run_equiv)
	@cd $$(cd $(EQ_DIR) && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h Verdict run.log || tail -5 run.log; exit $$status

# the same check on the netlist with the drivers of spec_tdata[0] and [1] swapped must end as not equivalent
equiv-fault: EQ_DIR = build/eq/fault
equiv-fault:
	$(run_equiv)
	test $$(grep -cE '\.(Q|X|Y)\(spec_tdata\[[01]\]\)' $(EQ_DIR)/in/net.v) -eq 2
	sed -i -E -e 's/\.(Q|X|Y)\(spec_tdata\[0\]\)/.\1(spec_tdata_swap)/; s/\.(Q|X|Y)\(spec_tdata\[1\]\)/.\1(spec_tdata[0])/' \
	  -e 's/\.(Q|X|Y)\(spec_tdata_swap\)/.\1(spec_tdata[1])/' $(EQ_DIR)/in/net.v
	@cd $$(cd $(EQ_DIR) && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h Verdict run.log; test $$status -eq 1 && echo "equivalence: the planted fault was found"

# simulation of the testbench that design.json names, one run for each plusargs entry
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_MODELS = -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
  -v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(wildcard tb/sky130_sram_*.sv)

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@echo $(SIM_MODELS) | python3 tools/bench_runs.py $(DESIGN_JSON) $(SIM_DIR)/files.f > $(SIM_DIR)/runs.txt
	@failed=0; while read name top plusargs; do \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top $$top --seed $(SIM_SEED) $$plusargs > $(SIM_DIR)/$$name.log 2> $(SIM_DIR)/$$name.err; \
	  status=$$?; last=$$(tail -n 1 $(SIM_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    echo "pass $$name"; else echo "FAIL $$name (exit $$status, logs $(SIM_DIR)/$$name.log and .err)"; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

# scan shift through every chain of a netlist, from a testbench that scripts/scan_shift.py writes for it. The
# netlist is read as it is and never made here.
SCAN_NETLIST ?= build/flow/corr_slice/6_final.v
SCAN_TOP ?= corr_slice
SCAN_DIR ?= build/checks/scan
CHECK_TIMEOUT ?= 1800

.PHONY: scan-sim
scan-sim:
	@test -s $(SCAN_NETLIST) || { echo "scan shift: no netlist $(SCAN_NETLIST)"; echo "FAIL scan-sim"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(SCAN_TOP) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	  || { echo "FAIL scan-sim"; exit 1; }
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(POPPY) sim $(SIM_MODELS) -nospecify $(SCAN_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv \
	  --top scan_shift_tb --seed $(SIM_SEED) --threads $(THREADS) > $(SCAN_DIR)/sim.log 2> $(SCAN_DIR)/sim.err; \
	status=$$?; grep -h '^scan shift:' $(SCAN_DIR)/sim.log; \
	echo "scan shift: $(SCAN_NETLIST), $$(( $$(date +%s) - start )) s to build and run"; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/sim.log)" = "SCAN SHIFT PASS" ]; then echo "pass scan-sim"; \
	else echo "FAIL scan-sim (exit $$status, logs $(SCAN_DIR)/sim.log and .err)"; exit 1; fi

# four-state run of the RTL in which no control output may be unknown after reset
XCHECK_TOP ?= xcheck_tb
XCHECK_FILES ?= tb/xcheck_tb.sv
XCHECK_DIR ?= build/checks/xcheck

.PHONY: xcheck
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim $(SIM_MODELS) $(DESIGN_RTL) $(XCHECK_FILES) --top $(XCHECK_TOP) \
	  --seed $(SIM_SEED) --threads $(THREADS) > $(XCHECK_DIR)/sim.log 2> $(XCHECK_DIR)/sim.err; \
	status=$$?; grep -h '^xcheck:\|^ERROR' $(XCHECK_DIR)/sim.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_DIR)/sim.log)" = "XCHECK PASS" ]; then echo "pass xcheck"; \
	else echo "FAIL xcheck (exit $$status, logs $(XCHECK_DIR)/sim.log and .err)"; exit 1; fi

# the bench's cases on the RTL with a checker bound to every SRAM macro. A write of one port into a word whose row
# the other port holds open, with its clock stopped low, fails the case. Rows held open past half a cycle are
# counted and only reported.
SRAM_ROWS_DIR ?= build/checks/sram_rows
SRAM_ROWS_MACROS = 10
.PHONY: sram-rows
sram-rows:
	@rm -rf $(SRAM_ROWS_DIR) && mkdir -p $(SRAM_ROWS_DIR)
	@echo $(SIM_MODELS) | python3 tools/bench_runs.py $(DESIGN_JSON) $(SRAM_ROWS_DIR)/files.f > $(SRAM_ROWS_DIR)/runs.txt \
	  && test -s $(SRAM_ROWS_DIR)/runs.txt || { echo "FAIL sram-rows: no cases from $(DESIGN_JSON)"; exit 1; }
	@failed=0; while read name top plusargs; do \
	  log=$(SRAM_ROWS_DIR)/$$name.log; \
	  timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(SRAM_ROWS_DIR)/files.f tests/sram_rows/sram_row_check.sv --top $$top \
	    --seed $(SIM_SEED) --threads $(THREADS) $$plusargs < /dev/null > $$log 2> $(SRAM_ROWS_DIR)/$$name.err; \
	  status=$$?; \
	  set -- $$(awk '$$1 == "sram" && $$2 == "rows:" && $$4 == "conflicts" { macros++; conflicts += $$5; \
	    held += $$7; cycles += $$9; if ($$11 > longest) longest = $$11 } \
	    END { print macros + 0, conflicts + 0, held + 0, cycles + 0, longest + 0 }' $$log); \
	  line="$$name: $$2 conflicts, $$3 rows held $$4 cycles (longest $$5), $$1 of $(SRAM_ROWS_MACROS) macros"; \
	  if [ $$status -eq 0 ] && [ $$1 -eq $(SRAM_ROWS_MACROS) ] && [ $$2 -eq 0 ] && grep -qx 'BENCH PASS' $$log \
	    && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$line"; \
	  else echo "FAIL $$line (exit $$status, logs $$log and .err)"; failed=1; fi; \
	done < $(SRAM_ROWS_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "SRAM ROWS PASS"; else echo "SRAM ROWS FAIL"; exit 1; fi

# the same check on a copy of the RTL whose macro clock gates pass only the selected edges must fail
SRAM_ROWS_FAULT_DIR = build/checks/sram_rows_fault
.PHONY: sram-rows-fault
sram-rows-fault:
	@rm -rf $(SRAM_ROWS_FAULT_DIR) && mkdir -p $(SRAM_ROWS_FAULT_DIR)/rtl
	@cp rtl/*.sv $(SRAM_ROWS_FAULT_DIR)/rtl/
	@sed -i -e 's/ || p0_selected_q || in_reset_q//' -e 's/ || p1_read_q || in_reset_q//' $(SRAM_ROWS_FAULT_DIR)/rtl/sram_*.sv
	@test $$(grep -c 'en(!p[01]_csb_q),' $(SRAM_ROWS_FAULT_DIR)/rtl/sram_*.sv | awk -F: '{s += $$2} END {print s}') -eq 6 \
	  || { echo "FAIL sram-rows-fault: the fault was not planted"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
	  d["files"] = ["$(SRAM_ROWS_FAULT_DIR)/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open("$(SRAM_ROWS_FAULT_DIR)/design.json", "w"), indent=1)'
	@if $(MAKE) --no-print-directory sram-rows DESIGN_JSON=$(SRAM_ROWS_FAULT_DIR)/design.json \
	  SRAM_ROWS_DIR=$(SRAM_ROWS_FAULT_DIR)/run > $(SRAM_ROWS_FAULT_DIR)/run.log 2>&1; then \
	  echo "FAIL sram-rows-fault: the check passed on gates that leave rows open"; exit 1; \
	else grep -c '^FAIL test=' $(SRAM_ROWS_FAULT_DIR)/run.log | sed 's/$$/ cases failed: the planted fault was found/'; fi

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)
FORCE:

# laypnr's own commands and options for the layout stages (flow/*.tcl)
PNR_SETUP = tools/pnr_setup.tcl
CLOCK_TREE_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
# The setup repair's cell moves (off the supply rails that sag most, and along late paths after new logic)
# lengthened the reset trees' paths by up to 1.1 ns after the repair had closed them, so they are left out.
PLACE_REPAIR_SETUP_OPTIONS = -skip_cell_moves
# From the clock tree on, the setup repair changes only cells of failing paths. Without -few_cells it sizes all cells
# together, most of them on paths that met (RSZ-9969).
REPAIR_SETUP_OPTIONS = -skip_cell_moves -few_cells
ECO_REPAIR_SETUP_OPTIONS = -skip_cell_moves
export PNR_SETUP CLOCK_TREE_OPTIONS PLACE_REPAIR_SETUP_OPTIONS REPAIR_SETUP_OPTIONS ECO_REPAIR_SETUP_OPTIONS
# these go into the layout stages' stamps, so that a stage is redone when one of them is set otherwise on make's
# command line
PNR_STAMP_SETTINGS = PNR_SETUP CLOCK_TREE_OPTIONS PLACE_REPAIR_SETUP_OPTIONS REPAIR_SETUP_OPTIONS ECO_REPAIR_SETUP_OPTIONS

# the lines of the layout tool's logs that each stage prints as its summary
PNR_PLACE_SUMMARY = GRT-9011|GRT-0018
PNR_GRT_SUMMARY = GRT-0096|GRT-9011|ANT-|Found [0-9]+ (net|pin) violations
PNR_ROUTE_SUMMARY = DRT-9001|violations|ANT-

.DEFAULT_GOAL := $(tools_default_goal)
