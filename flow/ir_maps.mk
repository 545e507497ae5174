# ==============================================================================
# ir_maps.mk                    IR drop maps of the sign-off run
# ==============================================================================

# The maps need matplotlib, which the system Python has from the Debian
# package python3-matplotlib.
IR_PYTHON    ?= /usr/bin/python3
IR_DIR       ?= $(SIGNOFF_OUT)/full/ir
IR_DEF       ?= $(patsubst %/base,%/eco,$(FLOW_RESULTS))/6_final.def
IR_SOURCES   ?= signoff/$(TOP).power.toml
IR_OUT       ?= $(BUILD)/ir
IR_BAD_CASES := tests/cases/checks/ir_bad
IR_BAD       := truncated non_number missing_file empty_file no_header log_no_supply
IR_MAPS       = $(IR_PYTHON) scripts/ir_maps.py $(addprefix --lef ,$(LEFS))

.PHONY: ir-maps check-ir-maps-bad

# ------------------------------------------------------------------------------
# Maps at full load
# ------------------------------------------------------------------------------

# The maps go to runs/ only after both are drawn.
ir-maps:
	@mkdir -p $(IR_OUT)
	$(IR_MAPS) --ir-dir $(IR_DIR) --def $(IR_DEF) --sources $(IR_SOURCES) \
	  --png-dir $(IR_OUT) --summary $(IR_OUT)/summary.txt
	cp $(IR_OUT)/ir_vdd.png $(IR_OUT)/ir_vss.png runs/

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The valid case must pass first, so that each bad case fails on its own
# fault. A bad case passes only with exit code 2 and the message in its
# expect file, since a crash of the script also exits non-zero.
check-ir-maps-bad:
	@mkdir -p $(IR_OUT)/bad
	@$(IR_MAPS) --ir-dir $(IR_BAD_CASES)/valid --def $(IR_BAD_CASES)/block.def \
	  --sources $(IR_BAD_CASES)/power.toml --png-dir $(IR_OUT)/bad/valid > $(IR_OUT)/bad/valid.log 2>&1 \
	  || { cat $(IR_OUT)/bad/valid.log; echo "ir maps: the valid case failed"; exit 1; }
	@echo "ir maps: valid case passed"
	@status=0; \
	for case in $(IR_BAD); do \
	  $(IR_MAPS) --ir-dir $(IR_BAD_CASES)/$$case --def $(IR_BAD_CASES)/block.def \
	    --sources $(IR_BAD_CASES)/power.toml --png-dir $(IR_OUT)/bad/$$case > $(IR_OUT)/bad/$$case.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 2 ] && grep -qF -- "$$(cat $(IR_BAD_CASES)/$$case/expect)" $(IR_OUT)/bad/$$case.log; then \
	    echo "ir maps: $$case rejected: $$(cat $(IR_OUT)/bad/$$case.log)"; \
	  else \
	    echo "ir maps: $$case not rejected as expected (exit $$code)"; cat $(IR_OUT)/bad/$$case.log; status=1; \
	  fi; \
	done; \
	exit $$status
