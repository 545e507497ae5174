# ==============================================================================
# power_parts.mk                clock power by part from the power runs
# ==============================================================================

# The parts are read from finished power runs of the grade and activity
# (make check-power), with the netlist and parasitics that they were made
# on. Nothing here starts a simulation: a missing run fails the script.
# Each run's clock group must equal its own power report's within 0.5%.
POWER_PARTS_RUNS    := workload encode decode
POWER_PARTS_NETLIST ?= $(FINAL_NETLIST)
POWER_PARTS_SPEF    ?= $(FINAL_SPEF)
POWER_PARTS_DIR     ?= $(CHECKS_DIR)/power_parts/$(GRADE)/$(POWER_ACTIVITY)
POWER_PARTS_BAD     := $(POWER_PARTS_DIR)/bad

POWER_PARTS_INPUTS = POWER_NETLIST=$(POWER_PARTS_NETLIST) POWER_SPEF=$(POWER_PARTS_SPEF) \
  POWER_SDC=$(GRADE_SDC_$(GRADE)) POWER_SCOPE=$(subst .,/,$(POWER_WINDOW_SCOPE)) FLOW_HOME=$(FLOW_HOME)
POWER_PARTS_TIMER  = $(POWER_PARTS_INPUTS) $(TIMER) scripts/power_parts.tcl

.PHONY: power-parts power-parts-bad

# ------------------------------------------------------------------------------
# Parts of each run
# ------------------------------------------------------------------------------

power-parts: $(foreach run,$(POWER_PARTS_RUNS),$(POWER_PARTS_DIR)/$(run).parts)
	@python3 scripts/power_parts.py --period-ns $(GRADE_PERIOD_NS_$(GRADE)) \
	  --outline $(LEVEL)=$(POWER_PARTS_DIR) > $(POWER_PARTS_DIR)/parts.txt
	@cat $(POWER_PARTS_DIR)/parts.txt

$(POWER_PARTS_DIR)/%.parts: scripts/power_parts.tcl scripts/power_report.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock power by part of +test=$* with $(GRADE_SDC_$(GRADE)), log in $(@D)/$*.parts.log"
	@POWER_SAIF=$(POWER_DIR)/$*.saif POWER_REFERENCE=$(POWER_DIR)/$*.power POWER_OUT=$(@D)/$*.power \
	  POWER_PARTS_OUT=$@.tmp $(POWER_PARTS_TIMER) > $(@D)/$*.parts.log 2>&1 \
	  || { grep -E '^Error' $(@D)/$*.parts.log | head; exit 1; }
	@grep -q '^PASS' $@.tmp || { echo "no parts from the timer, log in $(@D)/$*.parts.log"; exit 1; }
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must stop the script with its own message and leave no parts:
# parasitics that do not exist, activity recorded under another scope (the
# whole run's file, whose nets lie under the testbench's instance), and the
# workload's activity against the encode run's power report.
power-parts-bad:
	@rm -rf $(POWER_PARTS_BAD)
	@mkdir -p $(POWER_PARTS_BAD)
	@POWER_SAIF=$(POWER_DIR)/workload.saif POWER_REFERENCE=$(POWER_DIR)/workload.power \
	  POWER_OUT=$(POWER_PARTS_BAD)/missing.power POWER_PARTS_OUT=$(POWER_PARTS_BAD)/missing.parts \
	  $(POWER_PARTS_INPUTS) POWER_SPEF=$(POWER_PARTS_BAD)/none.spef $(TIMER) scripts/power_parts.tcl \
	  > $(POWER_PARTS_BAD)/missing.log 2>&1; \
	  test $$? -eq 1
	@grep -q "POWER_SPEF file '.*none.spef' is missing" $(POWER_PARTS_BAD)/missing.log
	@POWER_SAIF=$(POWER_DIR)/workload.full.saif POWER_REFERENCE=$(POWER_DIR)/workload.power \
	  POWER_OUT=$(POWER_PARTS_BAD)/scope.power POWER_PARTS_OUT=$(POWER_PARTS_BAD)/scope.parts \
	  $(POWER_PARTS_TIMER) > $(POWER_PARTS_BAD)/scope.log 2>&1; test $$? -eq 1
	@grep -q "has no nets under scope" $(POWER_PARTS_BAD)/scope.log
	@POWER_SAIF=$(POWER_DIR)/workload.saif POWER_REFERENCE=$(POWER_DIR)/encode.power \
	  POWER_OUT=$(POWER_PARTS_BAD)/reference.power POWER_PARTS_OUT=$(POWER_PARTS_BAD)/reference.parts \
	  $(POWER_PARTS_TIMER) > $(POWER_PARTS_BAD)/reference.log 2>&1; test $$? -eq 1
	@grep -q "power_parts: clock_total_mw is .* in .*encode.power" $(POWER_PARTS_BAD)/reference.log
	@test -z "$$(ls $(POWER_PARTS_BAD)/*.parts 2>/dev/null)" || { echo "a bad case left parts"; exit 1; }
	@echo "power-parts fails on missing parasitics, another scope and another run's report, as it must"
