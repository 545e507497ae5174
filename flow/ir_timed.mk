# ==============================================================================
# ir_timed.mk                   static IR drop with simulated activity
# ==============================================================================

# The final layout of the outline, the workload activity of the power checks
# at GRADE (timed, or zero for the delay-free run), and the macro powers of
# that grade's limits. IR_TIMED_DIR may name a kept copy of a results folder,
# which is only read.
IR_TIMED_ACTIVITY ?= timed
IR_TIMED_DIR      ?= $(FLOW_FINAL_RESULTS)
IR_TIMED_SAIF     ?= $(CHECKS_DIR)/power/$(GRADE)/$(IR_TIMED_ACTIVITY)/workload.saif
IR_TIMED_SOURCES  ?= signoff/$(LEVEL).power.toml
IR_TIMED_LIMITS   ?= signoff/$(LEVEL)$(if $(filter 1g2,$(GRADE)),_1g2).limits.toml
IR_TIMED_OUT      ?= $(LAYOUT_BUILD)/ir_timed/$(GRADE)_$(IR_TIMED_ACTIVITY)
IR_TIMED_PNG      ?= 1

IR_TIMED_RUN = $(FLOW_MAKE) run NUM_CORES=4 FLOW_VARIANT=leak RUN_SCRIPT=$(abspath scripts/ir_timed.tcl) \
  IR_DATABASE=$(abspath $(IR_TIMED_DIR))/6_final.odb IR_SPEF=$(abspath $(IR_TIMED_DIR))/6_final.spef \
  IR_SDC=$(abspath $(GRADE_SDC_$(GRADE))) IR_SCOPE=rlc_power_dump/bench/dut \
  IR_MACRO_LIBS="$(abspath $(foreach macro,$(MACROS),$(BUILD)/macros/$(macro).lib))" \
  IR_LIMITS=$(abspath $(IR_TIMED_LIMITS))

.PHONY: ir-timed check-ir-timed-bad

# ------------------------------------------------------------------------------
# Drop and maps
# ------------------------------------------------------------------------------

ir-timed:
	mkdir -p $(IR_TIMED_OUT)
	$(IR_TIMED_RUN) RUN_LOG_NAME_STEM=ir_timed_$(GRADE)_$(IR_TIMED_ACTIVITY) \
	  IR_SAIF=$(abspath $(IR_TIMED_SAIF)) IR_SOURCES=$(abspath $(IR_TIMED_SOURCES)) \
	  IR_OUT=$(abspath $(IR_TIMED_OUT))
	$(if $(filter 1,$(IR_TIMED_PNG)),$(IR_MAPS) --ir-dir $(IR_TIMED_OUT) --def $(IR_TIMED_DIR)/6_final.def \
	  --sources $(IR_TIMED_SOURCES) --png-dir $(IR_TIMED_OUT) \
	  --grade "$(IR_TITLE_$(GRADE)) with $(IR_TIMED_ACTIVITY) activity" > /dev/null)
	@cat $(IR_TIMED_OUT)/summary.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must end the run with an error and the script's own message: a
# SAIF that does not exist, the workload's SAIF cut after its first 2,000
# nets and closed again (well under 90% of the pins), and a source file that
# does not exist.
IR_TIMED_BAD     = $(LAYOUT_BUILD)/ir_timed/bad
IR_TIMED_BAD_RUN = $(IR_TIMED_RUN) IR_OUT=$(abspath $(IR_TIMED_BAD))

check-ir-timed-bad:
	mkdir -p $(IR_TIMED_BAD)
	$(IR_TIMED_BAD_RUN) RUN_LOG_NAME_STEM=ir_timed_bad_saif IR_SAIF=$(abspath $(IR_TIMED_BAD))/missing.saif \
	  IR_SOURCES=$(abspath $(IR_TIMED_SOURCES)) > $(IR_TIMED_BAD)/saif.log 2>&1; test $$? -ne 0
	grep -q "FLW-1281.*IR_SAIF file .*missing.saif' is missing" $(IR_TIMED_BAD)/saif.log
	{ awk '/\(T0 / { nets++ } nets > 2000 { exit } { print }' $(IR_TIMED_SAIF); printf ')\n)\n)\n)\n)\n'; } \
	  > $(IR_TIMED_BAD)/partial.saif
	$(IR_TIMED_BAD_RUN) RUN_LOG_NAME_STEM=ir_timed_bad_partial IR_SAIF=$(abspath $(IR_TIMED_BAD))/partial.saif \
	  IR_SOURCES=$(abspath $(IR_TIMED_SOURCES)) > $(IR_TIMED_BAD)/partial.log 2>&1; test $$? -ne 0
	grep -q "FLW-1286.*partial.saif annotates .* under 90.0%" $(IR_TIMED_BAD)/partial.log
	$(IR_TIMED_BAD_RUN) RUN_LOG_NAME_STEM=ir_timed_bad_sources IR_SAIF=$(abspath $(IR_TIMED_SAIF)) \
	  IR_SOURCES=$(abspath $(IR_TIMED_BAD))/missing.power.toml > $(IR_TIMED_BAD)/sources.log 2>&1; test $$? -ne 0
	grep -q "FLW-1281.*IR_SOURCES file .*missing.power.toml' is missing" $(IR_TIMED_BAD)/sources.log
	@echo "ir-timed rejects every bad input"
