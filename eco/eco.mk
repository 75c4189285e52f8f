# patched sources of the revisions, step2 on top of round, step2m on top of step2
ECO_DIR = build/eco
ECO_REVISIONS = round step2 step2m
REVISION ?=

ECO_PATCHES_round = $(sort $(wildcard eco/round/*.patch))
ECO_PATCHES_step2 = $(ECO_PATCHES_round) $(sort $(wildcard eco/step2/*.patch))
ECO_PATCHES_step2m = $(ECO_PATCHES_step2) $(sort $(wildcard eco/step2m/*.patch))

.PHONY: eco-src eco-synth eco-lint

ifeq ($(words $(REVISION))$(filter $(REVISION),$(ECO_REVISIONS)),1$(REVISION))

ECO_SRC = $(ECO_DIR)/$(REVISION)/src
ECO_PATCHES = $(ECO_PATCHES_$(REVISION))
ECO_BASE_FILES = design.json $(shell find rtl tb model -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)
ECO_SRC_INPUTS = eco/eco.mk $(ECO_BASE_FILES) $(ECO_PATCHES)

$(ECO_DIR)/$(REVISION)/src.sha256: FORCE
	$(call stamp,$(ECO_SRC_INPUTS),REVISION ECO_PATCHES)

# The copy is moved into place only when every patch has applied, so a failed patch leaves no source
# folder behind. No fuzz is allowed, so a hunk whose context has changed fails instead of landing elsewhere.
$(ECO_SRC)/design.json: $(ECO_DIR)/$(REVISION)/src.sha256
	@rm -rf $(ECO_SRC) $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model design.json $(ECO_SRC).new/
	@rm -rf $(ECO_SRC).new/model/__pycache__
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 -d $(ECO_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $$patch > $(ECO_SRC).new/patch.log 2>&1 \
	    || { cat $(ECO_SRC).new/patch.log; echo "eco: $${patch#$(CURDIR)/} does not apply to $(REVISION)"; exit 1; }; \
	  echo "eco: $${patch#$(CURDIR)/} applied"; \
	done
	@rm -f $(ECO_SRC).new/patch.log
	@test -n "$(ECO_PATCHES)" || echo "eco: no patches for $(REVISION), the copy equals the frozen tree"
	@python3 -c 'import json, sys; \
	  prefix, path = sys.argv[1], sys.argv[2]; design = json.load(open(path)); \
	  move = lambda names: [prefix + "/" + name for name in names]; \
	  design["files"] = move(design["files"]); design["inc"] = move(design["inc"]); \
	  design["bench"]["files"] = move(design["bench"]["files"]); design["bench"]["inc"] = move(design["bench"]["inc"]); \
	  json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(ECO_SRC) $(ECO_SRC).new/design.json
	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco: sources of $(REVISION) in $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json

eco-synth: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_SRC)/design.json SYNTH_DIR=$(ECO_DIR)/$(REVISION)/synth

eco-lint: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory rtl-lint DESIGN_JSON=$(ECO_SRC)/design.json

else

eco-src eco-synth eco-lint:
	@echo "eco: REVISION must be one of: $(ECO_REVISIONS)"; exit 1

endif
