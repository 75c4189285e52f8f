# the project's own checks on the layout of an ECO revision, against the layout that the ECO started from. They
# read the layouts as they are and never make them. The start is a path without extension (.def and .v).
ECO_CHECK_LAYOUT ?= $(if $(REVISION),build/eco/$(REVISION)/layout)
ECO_CHECK_START ?= $(ECO_START_$(REVISION))
ECO_CHECK_DIR ?= $(if $(REVISION),build/eco/$(REVISION)/checks)
ECO_CHECK_FLOORPLAN ?= $(FLOW_DIR)/2_floorplan.def
ECO_CLOCK_CELLS = clkbuf_* clkinv_* ctl_clk_delay* u_ctl_clock.*
ECO_CHECKS = eco-cells eco-floorplan eco-scan eco-clock eco-sram-slew eco-spares

.PHONY: eco-checks $(ECO_CHECKS) eco-check-settings

eco-check-settings:
	@test -n "$(ECO_CHECK_LAYOUT)" -a -n "$(ECO_CHECK_START)" -a -n "$(ECO_CHECK_DIR)" || { \
	  echo "eco checks: give REVISION=round or REVISION=step2, or ECO_CHECK_LAYOUT, ECO_CHECK_START and ECO_CHECK_DIR"; \
	  exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)

eco-checks: eco-check-settings
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "eco checks: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(ECO_CHECK_DIR)/$$check.log 2>&1; status=$$?; \
	  sed 's/^/  /' $(ECO_CHECK_DIR)/$$check.log; \
	  if [ $$status -eq 0 ]; then echo "pass $$check"; \
	  else echo "FAIL $$check (log $(ECO_CHECK_DIR)/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "ECO CHECKS PASS $(ECO_CHECK_LAYOUT)"; \
	else echo "ECO CHECKS FAIL $(ECO_CHECK_LAYOUT):$$failed"; exit 1; fi

# cells added, moved, removed and resized, macros, clock trees, pins, supplies and the clocks of new registers
eco-cells: eco-check-settings
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_eco.py --start-def $(ECO_CHECK_START).def \
	  --eco-def $(ECO_CHECK_LAYOUT)/6_final.def --start-netlist $(ECO_CHECK_START).v \
	  --eco-netlist $(ECO_CHECK_LAYOUT)/6_final.v --record $(ECO_CHECK_LAYOUT)/eco.sha256 \
	  --lef $(SC_LEF) $(CHECK_MACRO_LEFS) --limit $(ECO_CELL_LIMIT) --decap $(DECAP_CELLS) --fill $(FILL_CELLS) \
	  --tap $(TAP_CELL) --clock-cells $(foreach pattern,$(ECO_CLOCK_CELLS),'$(pattern)') \
	  --list $(ECO_CHECK_DIR)/cells.tsv > $(ECO_CHECK_DIR)/cells.log 2>&1; status=$$?; \
	cat $(ECO_CHECK_DIR)/cells.log; \
	test $$status -eq 0 && [ "$$(tail -n 1 $(ECO_CHECK_DIR)/cells.log)" = "ECO CHECK PASS" ]

# the final DEF against the floorplan of the base, since every revision keeps its outline
eco-floorplan: eco-check-settings
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_floorplan.py --def $(ECO_CHECK_LAYOUT)/6_final.def \
	  --floorplan-def $(ECO_CHECK_FLOORPLAN) --settings flow/config.mk --lef $(SC_LEF) $(MACRO_LEFS) \
	  > $(ECO_CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	cat $(ECO_CHECK_DIR)/floorplan.log; \
	test $$status -eq 0 && tail -n 1 $(ECO_CHECK_DIR)/floorplan.log | grep -q '^FLOORPLAN CHECK PASSED'

eco-scan: eco-check-settings
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_CHECK_LAYOUT)/6_final.v SCAN_DIR=$(ECO_CHECK_DIR)/scan

# CHECK_SPEF_slow and CHECK_SPEF_fast go through to the timer, and without them it estimates the wires
eco-clock: eco-check-settings
	@$(MAKE) --no-print-directory clock-report CHECK_LAYOUT=$(ECO_CHECK_LAYOUT)/6_final.def \
	  CLOCK_DIR=$(ECO_CHECK_DIR)/clock

eco-sram-slew: eco-check-settings
	@$(MAKE) --no-print-directory sram-slew CHECK_LAYOUT=$(ECO_CHECK_LAYOUT)/6_final.def \
	  SRAM_SLEW_DIR=$(ECO_CHECK_DIR)/sram

# the base's spare groups in the revision: those that a metal-only change wired are listed, every other one is intact
eco-spares: eco-check-settings
	@$(SPARE_CHECK) --def $(ECO_CHECK_LAYOUT)/6_final.def --json $(ECO_CHECK_DIR)/spares.json \
	  $(if $(wildcard $(ECO_CHECK_LAYOUT)/spares_used.txt),--used $(ECO_CHECK_LAYOUT)/spares_used.txt)
