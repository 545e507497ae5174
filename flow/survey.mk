# ==============================================================================
# survey.mk                     clock network survey of a layout
# ==============================================================================

# FLOW_SURVEY_DIR is a results folder and FLOW_SURVEY_STAGE its database. The
# final database is timed with its extracted parasitics, the others (4_cts,
# 5_1_grt) with estimates. The reports go to FLOW_SURVEY_OUT and the logs to
# FLOW_WORK, never to the results folder, which may be a kept copy that must
# stay as it is.
FLOW_SURVEY_VARIANT ?= eco
FLOW_SURVEY_STAGE   ?= 6_final
FLOW_SURVEY_DIR     ?= $(FLOW_WORK)/results/asap7/rlc_slice/$(FLOW_SURVEY_VARIANT)
FLOW_SURVEY_OUT     ?= $(FLOW_WORK)/survey/$(FLOW_SURVEY_VARIANT)
FLOW_SURVEY_THREADS ?= 4

# Each mode is timed with its own constraints. The modes after the first
# compare their hold buffers with the first mode's table.
FLOW_SURVEY_MODES     ?= func shift
FLOW_SURVEY_SDC_func  := constraints/rlc_slice_1g2.func.sdc
FLOW_SURVEY_SDC_shift := constraints/rlc_slice.shift.sdc
FLOW_SURVEY_FIRST      = $(firstword $(FLOW_SURVEY_MODES))
FLOW_SURVEY_TABLE      = $(FLOW_SURVEY_OUT)/$(FLOW_SURVEY_STAGE)_$(1)_hold.tsv

FLOW_SURVEY_WIRES = $(if $(filter 6_final,$(FLOW_SURVEY_STAGE)),\
  SURVEY_SPEF=$(FLOW_SURVEY_DIR)/6_final.spef,\
  SURVEY_ESTIMATE=$(if $(filter 5_%,$(FLOW_SURVEY_STAGE)),global_routing,placement))

FLOW_SURVEY_RUN = $(FLOW_MAKE) run NUM_CORES=$(FLOW_SURVEY_THREADS) \
  FLOW_VARIANT=$(FLOW_SURVEY_VARIANT) RUN_SCRIPT=$(abspath scripts/clock_survey.tcl)

.PHONY: flow-survey flow-survey-bad

# ------------------------------------------------------------------------------
# Survey of each mode
# ------------------------------------------------------------------------------

define flow_survey_mode
	$(FLOW_SURVEY_RUN) RUN_LOG_NAME_STEM=$(FLOW_SURVEY_STAGE)_survey_$(1) SURVEY_MODE=$(1) \
	  FLOW_CONSTRAINTS=$(abspath $(or $(FLOW_SURVEY_SDC_$(1)),$(error no constraints for mode $(1)))) \
	  SURVEY_DATABASE=$(FLOW_SURVEY_DIR)/$(FLOW_SURVEY_STAGE).odb $(FLOW_SURVEY_WIRES) \
	  SURVEY_REPORT=$(FLOW_SURVEY_OUT)/$(FLOW_SURVEY_STAGE)_$(1).rpt \
	  SURVEY_HOLD_TABLE=$(call FLOW_SURVEY_TABLE,$(1)) \
	  $(if $(filter-out $(FLOW_SURVEY_FIRST),$(1)),\
	    SURVEY_HOLD_COMPARE=$(FLOW_SURVEY_FIRST)=$(call FLOW_SURVEY_TABLE,$(FLOW_SURVEY_FIRST)))

endef

flow-survey:
	mkdir -p $(FLOW_SURVEY_OUT)
	$(foreach mode,$(FLOW_SURVEY_MODES),$(call flow_survey_mode,$(mode)))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must end the run with an error and the survey's own message: a
# database that does not exist, parasitics that do not exist, parasitics cut
# off after the first 2,000 nets, constraints that define the ring clock but
# not the core clock, and constraints that swap the two clock ports, so that
# clk reaches no root gate. The cases with parasitics need the final stage.
FLOW_SURVEY_BAD     = $(FLOW_SURVEY_OUT)/bad
FLOW_SURVEY_BAD_RUN = $(FLOW_SURVEY_RUN) SURVEY_MODE=func \
  SURVEY_REPORT=$(FLOW_SURVEY_BAD)/bad.rpt SURVEY_HOLD_TABLE=$(FLOW_SURVEY_BAD)/bad_hold.tsv

flow-survey-bad:
	mkdir -p $(FLOW_SURVEY_BAD)
	$(FLOW_SURVEY_BAD_RUN) RUN_LOG_NAME_STEM=survey_bad_database \
	  FLOW_CONSTRAINTS=$(abspath $(FLOW_SURVEY_SDC_func)) \
	  SURVEY_DATABASE=$(FLOW_SURVEY_BAD)/missing.odb $(FLOW_SURVEY_WIRES) \
	  > $(FLOW_SURVEY_BAD)/database.log 2>&1; test $$? -ne 0
	grep -q "FLW-0990.*missing.odb cannot be read" $(FLOW_SURVEY_BAD)/database.log
	$(FLOW_SURVEY_BAD_RUN) RUN_LOG_NAME_STEM=survey_bad_parasitics \
	  FLOW_CONSTRAINTS=$(abspath $(FLOW_SURVEY_SDC_func)) \
	  SURVEY_DATABASE=$(FLOW_SURVEY_DIR)/$(FLOW_SURVEY_STAGE).odb \
	  SURVEY_SPEF=$(FLOW_SURVEY_BAD)/missing.spef \
	  > $(FLOW_SURVEY_BAD)/parasitics.log 2>&1; test $$? -ne 0
	grep -q "FLW-0991.*missing.spef are missing or empty" $(FLOW_SURVEY_BAD)/parasitics.log
	awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(FLOW_SURVEY_DIR)/6_final.spef \
	  > $(FLOW_SURVEY_BAD)/partial.spef
	$(FLOW_SURVEY_BAD_RUN) RUN_LOG_NAME_STEM=survey_bad_partial \
	  FLOW_CONSTRAINTS=$(abspath $(FLOW_SURVEY_SDC_func)) \
	  SURVEY_DATABASE=$(FLOW_SURVEY_DIR)/$(FLOW_SURVEY_STAGE).odb \
	  SURVEY_SPEF=$(FLOW_SURVEY_BAD)/partial.spef \
	  > $(FLOW_SURVEY_BAD)/partial.log 2>&1; test $$? -ne 0
	grep -q "FLW-0997" $(FLOW_SURVEY_BAD)/partial.log
	grep -q "^FAIL .* clock network drivers have no parasitics" $(FLOW_SURVEY_BAD)/bad.rpt
	printf 'create_clock -name ring_clk -period 10000 [get_ports ring_clk]\n' \
	  > $(FLOW_SURVEY_BAD)/no_clk.sdc
	$(FLOW_SURVEY_BAD_RUN) RUN_LOG_NAME_STEM=survey_bad_constraints \
	  FLOW_CONSTRAINTS=$(FLOW_SURVEY_BAD)/no_clk.sdc \
	  SURVEY_DATABASE=$(FLOW_SURVEY_DIR)/$(FLOW_SURVEY_STAGE).odb $(FLOW_SURVEY_WIRES) \
	  > $(FLOW_SURVEY_BAD)/constraints.log 2>&1; test $$? -ne 0
	grep -q "FLW-0992.*define no clock clk" $(FLOW_SURVEY_BAD)/constraints.log
	printf '%s\n' 'create_clock -name clk -period 10000 [get_ports ring_clk]' \
	  'create_clock -name ring_clk -period 10000 [get_ports clk]' > $(FLOW_SURVEY_BAD)/swapped.sdc
	$(FLOW_SURVEY_BAD_RUN) RUN_LOG_NAME_STEM=survey_bad_swapped \
	  FLOW_CONSTRAINTS=$(FLOW_SURVEY_BAD)/swapped.sdc \
	  SURVEY_DATABASE=$(FLOW_SURVEY_DIR)/$(FLOW_SURVEY_STAGE).odb $(FLOW_SURVEY_WIRES) \
	  > $(FLOW_SURVEY_BAD)/swapped.log 2>&1; test $$? -ne 0
	grep -q "FLW-0997" $(FLOW_SURVEY_BAD)/swapped.log
	grep -q "^FAIL clk reaches 0 of the 4 root gates" $(FLOW_SURVEY_BAD)/bad.rpt
	@echo "clock survey rejects every bad input"

# ------------------------------------------------------------------------------
# Clock power estimate of a trial at global route
# ------------------------------------------------------------------------------

# The released layout's timed workload at the 1.2 GHz grade gives the
# activity (scripts/clock_power_estimate.tcl).
FLOW_ESTIMATE_SAIF ?= $(CHECKS_DIR)/power/1g2/timed/workload.saif

.PHONY: flow-power-estimate

flow-power-estimate:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_power_estimate.tcl) RUN_LOG_NAME_STEM=5_1_grt_power_estimate \
	  ESTIMATE_DATABASE=$(FLOW_RESULTS)/5_1_grt.odb ESTIMATE_SAIF=$(abspath $(FLOW_ESTIMATE_SAIF)) \
	  ESTIMATE_SCOPE=rlc_power_dump/bench/dut ESTIMATE_SDC=$(abspath constraints/rlc_slice_1g2.func.sdc) \
	  ESTIMATE_OUT=$(FLOW_WORK)/reports/asap7/rlc_slice/base/5_1_grt_power_estimate.txt
	@cat $(FLOW_WORK)/reports/asap7/rlc_slice/base/5_1_grt_power_estimate.txt
