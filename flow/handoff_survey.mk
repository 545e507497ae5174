# ==============================================================================
# handoff_survey.mk             clock wire layers and scan enable network
# ==============================================================================

# HANDOFF_SURVEY_DIR is a results folder, read only, such as a kept copy of
# a released layout. Reports go to HANDOFF_SURVEY_OUT and logs to FLOW_WORK.
HANDOFF_SURVEY_VARIANT ?= leak
HANDOFF_SURVEY_STAGE   ?= 6_final
HANDOFF_SURVEY_DIR     ?= $(FLOW_WORK)/results/asap7/rlc_slice/$(HANDOFF_SURVEY_VARIANT)
HANDOFF_SURVEY_OUT     ?= $(FLOW_WORK)/survey/$(HANDOFF_SURVEY_VARIANT)
HANDOFF_SURVEY_THREADS ?= 4
HANDOFF_SURVEY_RUN      = $(FLOW_MAKE) run NUM_CORES=$(HANDOFF_SURVEY_THREADS) FLOW_VARIANT=$(HANDOFF_SURVEY_VARIANT)

.PHONY: flow-clock-layers flow-clock-layers-bad flow-scan-en flow-scan-en-bad

# ------------------------------------------------------------------------------
# Clock wire by layer
# ------------------------------------------------------------------------------

# The clock nets keep off M7, so the report fails on any clock wire there
# (specification 17.4). CLOCK_LAYERS_MAX_M7= measures without a bound.
CLOCK_LAYERS_MAX_M7 ?= 0

flow-clock-layers:
	mkdir -p $(HANDOFF_SURVEY_OUT)
	$(HANDOFF_SURVEY_RUN) RUN_SCRIPT=$(abspath scripts/clock_layers.tcl) \
	  RUN_LOG_NAME_STEM=$(HANDOFF_SURVEY_STAGE)_clock_layers CLOCK_LAYERS_MAX_M7=$(CLOCK_LAYERS_MAX_M7) \
	  CLOCK_LAYERS_DATABASE=$(HANDOFF_SURVEY_DIR)/$(HANDOFF_SURVEY_STAGE).odb \
	  CLOCK_LAYERS_REPORT=$(HANDOFF_SURVEY_OUT)/$(HANDOFF_SURVEY_STAGE)_clock_layers.rpt

# A layout of release 1.7, whose clock nets ran on M7, must fail the bound:
# make flow-clock-layers-bad CLOCK_LAYERS_BAD_DIR=<its leak results folder>
CLOCK_LAYERS_BAD_DIR ?=

flow-clock-layers-bad:
	@test -n "$(CLOCK_LAYERS_BAD_DIR)" || { echo "flow-clock-layers-bad: set CLOCK_LAYERS_BAD_DIR"; exit 1; }
	mkdir -p $(HANDOFF_SURVEY_OUT)/bad
	$(HANDOFF_SURVEY_RUN) RUN_SCRIPT=$(abspath scripts/clock_layers.tcl) \
	  RUN_LOG_NAME_STEM=clock_layers_bad CLOCK_LAYERS_MAX_M7=0 \
	  CLOCK_LAYERS_DATABASE=$(abspath $(CLOCK_LAYERS_BAD_DIR))/6_final.odb \
	  CLOCK_LAYERS_REPORT=$(HANDOFF_SURVEY_OUT)/bad/clock_layers.rpt \
	  > $(HANDOFF_SURVEY_OUT)/bad/clock_layers.log 2>&1; test $$? -ne 0
	grep -q "^FAIL .* um of clock wire on M7, over the bound of 0 um" $(HANDOFF_SURVEY_OUT)/bad/clock_layers.rpt
	@echo "the clock layer report fails on clock wire on M7"

# ------------------------------------------------------------------------------
# Scan enable network
# ------------------------------------------------------------------------------

# Timed at the shift period, with the case analysis on scan_en lifted
HANDOFF_SCAN_EN_SDC ?= constraints/rlc_slice.shift.sdc
HANDOFF_SCAN_EN_RUN  = $(HANDOFF_SURVEY_RUN) RUN_SCRIPT=$(abspath scripts/scan_en_report.tcl) \
  FLOW_CONSTRAINTS=$(abspath $(HANDOFF_SCAN_EN_SDC)) \
  SCAN_EN_DATABASE=$(HANDOFF_SURVEY_DIR)/$(HANDOFF_SURVEY_STAGE).odb

flow-scan-en:
	mkdir -p $(HANDOFF_SURVEY_OUT)
	$(HANDOFF_SCAN_EN_RUN) RUN_LOG_NAME_STEM=$(HANDOFF_SURVEY_STAGE)_scan_en \
	  SCAN_EN_SPEF=$(HANDOFF_SURVEY_DIR)/$(HANDOFF_SURVEY_STAGE).spef \
	  SCAN_EN_REPORT=$(HANDOFF_SURVEY_OUT)/$(HANDOFF_SURVEY_STAGE)_scan_en.rpt \
	  SCAN_EN_TABLE=$(HANDOFF_SURVEY_OUT)/$(HANDOFF_SURVEY_STAGE)_scan_en.tsv

# Missing parasitics must stop the report with its own message, and a
# budget of 9.99 ns for scan_en must fail it on setup.
flow-scan-en-bad:
	mkdir -p $(HANDOFF_SURVEY_OUT)/bad
	$(HANDOFF_SCAN_EN_RUN) RUN_LOG_NAME_STEM=$(HANDOFF_SURVEY_STAGE)_scan_en_bad \
	  SCAN_EN_SPEF=$(HANDOFF_SURVEY_OUT)/bad/missing.spef \
	  SCAN_EN_REPORT=$(HANDOFF_SURVEY_OUT)/bad/scan_en.rpt SCAN_EN_TABLE=$(HANDOFF_SURVEY_OUT)/bad/scan_en.tsv \
	  > $(HANDOFF_SURVEY_OUT)/bad/scan_en.log 2>&1; test $$? -ne 0
	grep -q "FLW-0962.*missing.spef are missing or empty" $(HANDOFF_SURVEY_OUT)/bad/scan_en.log
	printf '%s\n' 'source $(abspath $(HANDOFF_SCAN_EN_SDC))' \
	  'set_input_delay {*}$$clk_outside -max 9990 -add_delay [get_ports scan_en]' > $(HANDOFF_SURVEY_OUT)/bad/budget.sdc
	$(HANDOFF_SURVEY_RUN) RUN_SCRIPT=$(abspath scripts/scan_en_report.tcl) \
	  FLOW_CONSTRAINTS=$(HANDOFF_SURVEY_OUT)/bad/budget.sdc \
	  SCAN_EN_DATABASE=$(HANDOFF_SURVEY_DIR)/$(HANDOFF_SURVEY_STAGE).odb \
	  RUN_LOG_NAME_STEM=$(HANDOFF_SURVEY_STAGE)_scan_en_budget \
	  SCAN_EN_SPEF=$(HANDOFF_SURVEY_DIR)/$(HANDOFF_SURVEY_STAGE).spef \
	  SCAN_EN_REPORT=$(HANDOFF_SURVEY_OUT)/bad/budget.rpt SCAN_EN_TABLE=$(HANDOFF_SURVEY_OUT)/bad/budget.tsv \
	  > $(HANDOFF_SURVEY_OUT)/bad/budget.log 2>&1; test $$? -ne 0
	grep -q "^clk *slow *setup *rise *-" $(HANDOFF_SURVEY_OUT)/bad/budget.rpt
	grep -q "^FAIL slew, capacitance or slack from the port" $(HANDOFF_SURVEY_OUT)/bad/budget.rpt
	@echo "the scan enable report stops on missing parasitics and on a budget that cannot be met"
