# hand-off views of a revision
HANDOFF_REVISION = $(or $(REVISION),base)
HANDOFF_LAYOUT_base = $(FLOW_DIR)/6_final
HANDOFF_LAYOUT_round = build/eco/round/layout/6_final
HANDOFF_LAYOUT_step2 = build/eco/step2/layout/6_final
HANDOFF_LAYOUT_step2m = build/eco/step2m/layout/6_final
HANDOFF_DB ?= $(HANDOFF_LAYOUT_$(HANDOFF_REVISION)).odb
HANDOFF_NETLIST ?= $(HANDOFF_LAYOUT_$(HANDOFF_REVISION)).v
HANDOFF_GDS ?= $(HANDOFF_LAYOUT_$(HANDOFF_REVISION)).gds
HANDOFF_DIR ?= build/handoff/$(HANDOFF_REVISION)
VIEWS_OUT ?= views/$(HANDOFF_REVISION)

# corners, slowest first
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_ss_100C_1v60 = $(RC_RULES_SLOW)
RC_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(RC_RULES_FAST)
HANDOFF_CORNER_LIBS = $(HANDOFF_CORNERS:%=$(SC_LIB_DIR)/sky130_fd_sc_hd__%.lib)
# the mode SDCs take their port budgets' reference pins from the slow corner
HANDOFF_SDC_CORNER = ss_100C_1v60
HANDOFF_MODES = func shift
HANDOFF_SUPPLY_LAYER = $(lastword $(POWER_LAYERS))

HANDOFF_VIEWS = $(DESIGN).lef $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib)
HANDOFF_FILES = $(DESIGN).odb $(DESIGN).gds $(DESIGN).v $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef) \
  $(HANDOFF_MODES:%=$(DESIGN)_%.sdc) $(HANDOFF_VIEWS)

HANDOFF_SCRIPTS = flow/views.mk flow/handoff_extract.tcl flow/handoff_sdc.tcl flow/handoff_model.tcl \
  flow/handoff_abstract.tcl scripts/model_sdc.py scripts/clean_view.py
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(sort $(wildcard constraints/*.sdc)) \
  /opt/signoff/sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_CORNER_LIBS) $(MACRO_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(RC_RULES_$(corner)))

.PHONY: handoff handoff-views handoff-repeat test-handoff

# The routed database, netlist and GDS are read as they are and never made here, so that a hand-off never
# starts a layout run. make signoff builds the layout first.
$(HANDOFF_DIR)/inputs.sha256: FORCE
	@for file in $(HANDOFF_DB) $(HANDOFF_NETLIST) $(HANDOFF_GDS); do \
	  test -s $$file || { echo "handoff $(HANDOFF_REVISION): no $$file"; exit 1; }; done
	$(call stamp,$(HANDOFF_INPUTS),HANDOFF_REVISION THREADS HANDOFF_SDC_CORNER)


# one session of the router on the copy of the database: $(1) script, $(2) log name, $(3) settings
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/raw
	@HANDOFF_DB=$(HANDOFF_DIR)/$(DESIGN).odb HANDOFF_OUT=$@ $(3) \
	  $(PNR) flow/handoff_$(1).tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; echo "handoff: $(2) failed, log $(HANDOFF_DIR)/logs/$(2).log"; exit 1; }
	@echo "handoff: $@"
endef

# The layout is copied first and every session reads the copy, since the flow may write a new layout while the
# views are being made.
$(HANDOFF_DIR)/$(DESIGN).odb: $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_DB) $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_GDS) $@

# parasitics, each corner by its own rules
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/$(DESIGN).odb
	$(call handoff_session,extract,extract_$*,HANDOFF_RULES=$(RC_RULES_$*))

# constraints of each mode
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_SDC_CORNER).spef
	$(call handoff_session,sdc,sdc_$*,HANDOFF_SPEF=$< HANDOFF_SDC=constraints/$*.sdc \
	  HANDOFF_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(HANDOFF_SDC_CORNER).lib $(MACRO_LIBS)")

# The timing models are written from the functional SDC without its driving cells, since a model would
# otherwise count the slow corner's buf_4 at the clock ports into every arc.
$(HANDOFF_DIR)/model.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	python3 scripts/model_sdc.py $< $@

# one session a corner, since with several corners loaded every model takes the slow corner's delays
$(HANDOFF_DIR)/raw/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/model.sdc
	$(call handoff_session,model,model_$*,HANDOFF_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(MACRO_LIBS)" \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc HANDOFF_LIBRARY=$(DESIGN)_$* HANDOFF_CELL=$(DESIGN))

# the abstract, and a netlist of the database to compare with the one handed off
$(HANDOFF_DIR)/raw/$(DESIGN).lef $(HANDOFF_DIR)/raw/$(DESIGN).v &: $(HANDOFF_DIR)/$(DESIGN).odb
	$(call handoff_session,abstract,abstract,HANDOFF_OUT=$(HANDOFF_DIR)/raw/$(DESIGN).lef \
	  HANDOFF_NETLIST_OUT=$(HANDOFF_DIR)/raw/$(DESIGN).v)

# the views carry no stamp, date or path
$(HANDOFF_DIR)/%.lib: $(HANDOFF_DIR)/raw/%.lib
	python3 scripts/clean_view.py $< $@

$(HANDOFF_DIR)/%.lef: $(HANDOFF_DIR)/raw/%.lef
	python3 scripts/clean_view.py $< $@

.SECONDARY: $(addprefix $(HANDOFF_DIR)/raw/,$(HANDOFF_VIEWS) $(DESIGN).v)

# the views read back in a fresh session, then checked against the netlist's ports
READ_VIEWS = $(HANDOFF_DIR)/logs/read_views
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/raw/$(DESIGN).v
	@cmp -s $(HANDOFF_DIR)/raw/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).v \
	  || { echo "FAIL handoff: $(HANDOFF_NETLIST) is not the netlist of $(HANDOFF_DB)"; exit 1; }
	@READ_LEF="$(TECH_LEF) $(HANDOFF_DIR)/$(DESIGN).lef" READ_LIBS="$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)" \
	  READ_CELL=$(DESIGN) READ_DUMP=$(READ_VIEWS).txt timeout $(CHECK_TIMEOUT) $(PNR) scripts/read_views.tcl \
	  > $(READ_VIEWS).log 2>&1 \
	  || { tail -20 $(READ_VIEWS).log; echo "FAIL handoff: the views were not read back"; exit 1; }
	python3 scripts/check_views.py --dump $(READ_VIEWS).txt --netlist $(HANDOFF_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --settings flow/config.mk --supply-layer $(HANDOFF_SUPPLY_LAYER) --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) | awk '{printf "handoff: %12d %s\n", $$5, $$NF}'

# renews the committed views of the revision, which sign-off compares with each new build
handoff-views: handoff
	@mkdir -p $(VIEWS_OUT)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(VIEWS_OUT)/

# a second build of the views from the same copy of the database, at the same thread count, must equal the first
handoff-repeat: handoff
	@rm -rf $(HANDOFF_DIR)/repeat
	@$(MAKE) --no-print-directory $(addprefix $(HANDOFF_DIR)/repeat/,$(HANDOFF_VIEWS)) HANDOFF_DIR=$(HANDOFF_DIR)/repeat \
	  HANDOFF_DB=$(HANDOFF_DIR)/$(DESIGN).odb
	@status=0; for view in $(HANDOFF_VIEWS); do \
	  if diff -q $(HANDOFF_DIR)/$$view $(HANDOFF_DIR)/repeat/$$view > /dev/null; then echo "same $$view"; \
	  else echo "FAIL $$view differs between two builds"; status=1; fi; \
	done; exit $$status

test-handoff:
	python3 -m pytest -q -p no:cacheprovider tests/test_check_views.py

CI_STEPS += test-handoff
