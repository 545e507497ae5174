# ==============================================================================
# bump_sources.mk               power sources under the bump pads
# ==============================================================================

BUMP_DEF     ?= $(FLOW_FINAL_RESULTS)/6_final.def
BUMP_OUT     ?= signoff/$(LEVEL).power.toml
BUMP_DIR     ?= $(LAYOUT_BUILD)/bump_sources
BUMP_CASES   := tests/cases/checks/bump_bad
BUMP_SOURCES  = python3 scripts/bump_sources.py

# Each bad case with the exit code that it must give: 1 for a bump that
# lands on no strap of its net, 2 for a layout that can't be read.
BUMP_BAD     := east_strap_missing:1 strap_across_edge:1 no_grid:2

.PHONY: bump-sources check-bump-sources-bad

# ------------------------------------------------------------------------------
# Sources of the final layout
# ------------------------------------------------------------------------------

# The script writes nothing unless every bump over the block lands on a
# strap of its own net.
bump-sources:
	$(BUMP_SOURCES) $(BUMP_DEF) --out $(BUMP_OUT)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The valid case must pass first and feed its east pad, which crosses the die
# edge. A bad case passes only with its own exit code, its message and no
# file written, since a crash of the script also exits non-zero.
check-bump-sources-bad:
	@mkdir -p $(BUMP_DIR)/bad
	@rm -f $(BUMP_DIR)/bad/*.toml
	@$(BUMP_SOURCES) $(BUMP_CASES)/valid.def --out $(BUMP_DIR)/bad/valid.toml > $(BUMP_DIR)/bad/valid.log 2>&1 \
	  || { cat $(BUMP_DIR)/bad/valid.log; echo "bump sources: the valid case failed"; exit 1; }
	@grep -qF "VDD bump at (125.0, 25.0): 9 points, pad cut at the die edge" $(BUMP_DIR)/bad/valid.toml \
	  || { echo "bump sources: the valid case takes no source from its east pad"; exit 1; }
	@echo "bump sources: valid case passed"
	@status=0; \
	for entry in $(BUMP_BAD); do \
	  name=$${entry%:*}; expected=$${entry#*:}; \
	  $(BUMP_SOURCES) $(BUMP_CASES)/$$name.def --out $(BUMP_DIR)/bad/$$name.toml > $(BUMP_DIR)/bad/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq $$expected ] && [ ! -e $(BUMP_DIR)/bad/$$name.toml ] \
	     && grep -qF -- "$$(cat $(BUMP_CASES)/$$name.expect)" $(BUMP_DIR)/bad/$$name.log; then \
	    echo "bump sources: $$name rejected: $$(tail -1 $(BUMP_DIR)/bad/$$name.log)"; \
	  else \
	    echo "bump sources: $$name not rejected as expected (exit $$code)"; cat $(BUMP_DIR)/bad/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Bumps of the other polarity
# ------------------------------------------------------------------------------

# Slices abutted at a pitch of three bump columns see the checkerboard turned
# over in every other slice. The grade's configuration is run again on the
# same layout with the sources of that polarity, for the static drop only.
IR_FLIPPED_DIR    = $(LAYOUT_BUILD)/ir_flipped/$(GRADE)
IR_FLIPPED_CONFIG = $(if $(filter 1g2,$(GRADE)),signoff/$(LEVEL)_1g2.toml,signoff/$(LEVEL).toml)

.PHONY: ir-flipped

ir-flipped:
	@rm -rf $(IR_FLIPPED_DIR)
	@mkdir -p $(IR_FLIPPED_DIR)
	$(BUMP_SOURCES) $(BUMP_DEF) --nets VSS VDD --out $(IR_FLIPPED_DIR)/power.toml
	sed -e 's|"signoff/$(LEVEL).power.toml"|"$(IR_FLIPPED_DIR)/power.toml"|' \
	    -e 's|^name *= *"\(.*\)"|name    = "\1_flipped"|' $(IR_FLIPPED_CONFIG) > $(IR_FLIPPED_DIR)/config.toml
	grep -q '"$(IR_FLIPPED_DIR)/power.toml"' $(IR_FLIPPED_DIR)/config.toml
	signoff run $(IR_FLIPPED_DIR)/config.toml --only ir --out $(IR_FLIPPED_DIR)/run
