# ==============================================================================
# ir_maps.mk                    IR drop maps of the sign-off runs
# ==============================================================================

# The maps need matplotlib, which the system Python has from the Debian
# package python3-matplotlib.
IR_PYTHON    ?= /usr/bin/python3
IR_DEF       ?= $(FLOW_FINAL_RESULTS)/6_final.def
IR_SOURCES   ?= signoff/$(LEVEL).power.toml
IR_BAD_CASES := tests/cases/checks/ir_bad
IR_BAD       := truncated non_number missing_file empty_file no_header log_no_supply
IR_MAPS       = $(IR_PYTHON) scripts/ir_maps.py $(addprefix --lef ,$(LEFS))

# ------------------------------------------------------------------------------
# Sign-off run of each grade
# ------------------------------------------------------------------------------

# Each grade has its own whole sign-off run, which analyses the drop at that
# grade's full load. The 1.0 GHz maps keep their names in runs/. The run
# folders expand late, since the Makefile sets SIGNOFF_OUT after this file.
IR_RUN_1g0     = $(SIGNOFF_OUT)/full
IR_RUN_1g2     = $(SIGNOFF_OUT)/full_1g2
IR_CONFIG_1g0 := $(LEVEL)
IR_CONFIG_1g2 := $(LEVEL)_1g2
IR_TITLE_1g0  := 1.0 GHz grade
IR_TITLE_1g2  := 1.2 GHz grade
IR_SUFFIX_1g0 := $(if $(OUTLINE),_$(OUTLINE))
IR_SUFFIX_1g2 := $(if $(OUTLINE),_$(OUTLINE))_1g2

IR_RUN ?= $(IR_RUN_$(GRADE))
IR_DIR ?= $(IR_RUN)/ir
IR_OUT ?= $(LAYOUT_BUILD)/ir/$(GRADE)

.PHONY: ir-maps check-ir-maps-bad

# ------------------------------------------------------------------------------
# Maps at full load
# ------------------------------------------------------------------------------

# Draws the maps of GRADE (make ir-maps GRADE=1g0 for the 1.0 GHz run). The
# run must be the one of the grade's configuration, and the maps go to
# runs/ only after both are drawn.
ir-maps:
	@mkdir -p $(IR_OUT)
	$(IR_MAPS) --ir-dir $(IR_DIR) --run-report $(IR_RUN)/report.json --run-name $(IR_CONFIG_$(GRADE)) \
	  --grade "$(IR_TITLE_$(GRADE))" --def $(IR_DEF) --sources $(IR_SOURCES) \
	  --png-dir $(IR_OUT) --summary $(IR_OUT)/summary.txt
	cp $(IR_OUT)/ir_vdd.png runs/ir_vdd$(IR_SUFFIX_$(GRADE)).png
	cp $(IR_OUT)/ir_vss.png runs/ir_vss$(IR_SUFFIX_$(GRADE)).png

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The valid case must pass first, so that each bad case fails on its own
# fault. A bad case passes only with exit code 2 and the message in its
# expect file, since a crash of the script also exits non-zero. The last
# case gives the valid files with the report of a run of the other grade.
IR_BAD_OUT := $(BUILD)/ir/bad

check-ir-maps-bad:
	@mkdir -p $(IR_BAD_OUT)
	@$(IR_MAPS) --ir-dir $(IR_BAD_CASES)/valid --run-report $(IR_BAD_CASES)/valid/report.json \
	  --run-name $(TOP)_1g2 --def $(IR_BAD_CASES)/block.def --sources $(IR_BAD_CASES)/power.toml \
	  --png-dir $(IR_BAD_OUT)/valid > $(IR_BAD_OUT)/valid.log 2>&1 \
	  || { cat $(IR_BAD_OUT)/valid.log; echo "ir maps: the valid case failed"; exit 1; }
	@echo "ir maps: valid case passed"
	@status=0; \
	for case in $(IR_BAD) other_grade; do \
	  if [ $$case = other_grade ]; then \
	    inputs="--ir-dir $(IR_BAD_CASES)/valid --run-report $(IR_BAD_CASES)/other_grade/report.json --run-name $(TOP)_1g2"; \
	  else \
	    inputs="--ir-dir $(IR_BAD_CASES)/$$case"; \
	  fi; \
	  $(IR_MAPS) $$inputs --def $(IR_BAD_CASES)/block.def \
	    --sources $(IR_BAD_CASES)/power.toml --png-dir $(IR_BAD_OUT)/$$case > $(IR_BAD_OUT)/$$case.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 2 ] && grep -qF -- "$$(cat $(IR_BAD_CASES)/$$case/expect)" $(IR_BAD_OUT)/$$case.log; then \
	    echo "ir maps: $$case rejected: $$(cat $(IR_BAD_OUT)/$$case.log)"; \
	  else \
	    echo "ir maps: $$case not rejected as expected (exit $$code)"; cat $(IR_BAD_OUT)/$$case.log; status=1; \
	  fi; \
	done; \
	exit $$status
