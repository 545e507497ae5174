# ==============================================================================
# pulse.mk           pulse rejection of the timed simulator runs
# ==============================================================================

PULSE_DIR   ?= $(BUILD)/pulse
PULSE_SDF   ?= tests/pulse/pulse_cells.sdf
PULSE_FILES := tests/pulse/pulse_cells.v tests/pulse/pulse_tb.sv
PULSE_SCOPE := rlc_pulse_tb.dut

.PHONY: check-pulse check-pulse-timed check-pulse-zero check-pulse-bad

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Both runs take the options of the power runs in checks.mk, with the three
# cells in place of the slice, so a change there reaches this check too.
PULSE_SIM_timed = $(filter-out $(CHECKS_DIR)/netlist_sim.v tb/rlc_slice_tb.sv,$(POWER_SIM_timed)) \
  $(PULSE_FILES) --top rlc_pulse_tb $(call TIMED_SDF,$(PULSE_SCOPE),$(PULSE_SDF),$(PULSE_DIR)/timed.tchk)
PULSE_SIM_zero  = $(filter-out $(CHECKS_DIR)/netlist_sim.v tb/rlc_slice_tb.sv,$(POWER_SIM_zero)) \
  $(PULSE_FILES) --top rlc_pulse_tb +zero_delay

# ------------------------------------------------------------------------------
# Lines of a run
# ------------------------------------------------------------------------------

# Two delay rows, five widths on each of two paths and two skews
PULSE_ROWS    := 14
PULSE_ROW     := ^PULSE ((width (cell|wire) [0-9]+ ps|skew [0-9]+ ps) expected [0-9]+ seen [0-9]+|delay (cell|wire) rise -?[0-9]+ ps fall -?[0-9]+ ps expected [0-9]+ ps)$$
PULSE_VERDICT_timed := ^PULSE (inertial|transport|mixed, [0-9]+ of [0-9]+ short pulses passed, [0-9]+ of [0-9]+ long pulses changed)$$
PULSE_VERDICT_zero  := ^PULSE zero delay, every pulse passed$$

# The cells carry their own time unit and the netlist none, as in the
# netlist of the slice.
PULSE_NOTE      := ^tests/pulse/pulse_cells\.v:[0-9]+: warning: rlc_pulse_cells has no time unit, while other elements have one \[row [0-9]+\]$$
PULSE_ANNOTATED := ^\[sdf\] \S+ \(Max, scope $(subst .,\.,$(PULSE_SCOPE))\): cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\); empty selected delval components 0; negative delays clamped 0; skipped constructs 0; parse errors 0; NTC [^;]*$$
PULSE_NO_TCHK   := ^\[tchk\] timing checks \(report-only, unit 1ps\): 0 violation\(s\) on 0 instance\(s\)$$

# Runs KIND (timed or zero) into PULSE_DIR/KIND.log. A run passes only on
# exit 0 with its delays applied as asked, every line understood, every row
# there and its verdict last. Every fault found is printed.
define pulse_run
	@mkdir -p $(PULSE_DIR)
	@rm -f $(PULSE_DIR)/$(1).log $(PULSE_DIR)/$(1).tchk
	@echo "$(1) run, log in $(PULSE_DIR)/$(1).log"
	@log=$(PULSE_DIR)/$(1).log; \
	faults=0; \
	fault() { echo "pulse: $$*"; faults=$$((faults + 1)); }; \
	status=0; \
	$(PULSE_SIM_$(1)) > $$log 2>&1 || status=$$?; \
	grep '^PULSE ' $$log; \
	test $$status -eq 0 || fault "the $(1) run ended with exit $$status"; \
	if test $(1) = timed; then \
	  test "$$(grep -c '^\[sdf\] ' $$log)" -eq 1 && grep -qE '$(PULSE_ANNOTATED)' $$log \
	    || fault "the SDF file was not fully applied"; \
	  grep -qE '$(PULSE_NO_TCHK)' $$log || fault "no timing check summary without violations"; \
	else \
	  ! grep -qE '^\[(sdf|tchk)\] ' $$log || fault "the zero-delay run read delays"; \
	fi; \
	if test $$status -eq 0; then \
	  unknown=$$(grep -vE '$(PULSE_ROW)|$(PULSE_VERDICT_$(1))|$(PULSE_NOTE)|^\[(sdf|tchk)\] ' $$log | head -5); \
	  test -z "$$unknown" || fault "lines not understood: $$unknown"; \
	  test "$$(grep -cE '$(PULSE_ROW)' $$log)" -eq $(PULSE_ROWS) || fault "$(PULSE_ROWS) rows expected"; \
	  test "$$(grep -cE '$(PULSE_VERDICT_$(1))' $$log)" -eq 1 \
	    -a -n "$$(grep '^PULSE ' $$log | tail -1 | grep -E '$(PULSE_VERDICT_$(1))')" \
	    || fault "no verdict at the end of the run"; \
	fi; \
	test $$faults -eq 0
endef

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

check-pulse:
	$(call pulse_run,timed)
	$(call pulse_run,zero)

check-pulse-timed:
	$(call pulse_run,timed)

check-pulse-zero:
	$(call pulse_run,zero)

# ------------------------------------------------------------------------------
# Bad delay files
# ------------------------------------------------------------------------------

# A missing file, one that names another instance and one with a faster XOR
# must each fail the timed run, each at its own step.
PULSE_BAD_DIR := $(PULSE_DIR)/bad

check-pulse-bad:
	@rm -rf $(PULSE_BAD_DIR)
	@mkdir -p $(PULSE_BAD_DIR)
	@sed 's/(INSTANCE u_xor)/(INSTANCE u_other)/' $(PULSE_SDF) > $(PULSE_BAD_DIR)/other.sdf
	@sed '/(INSTANCE u_xor)/,/^ )/s/20\.0000)/5.0000)/g' $(PULSE_SDF) > $(PULSE_BAD_DIR)/faster.sdf
	@! cmp -s $(PULSE_SDF) $(PULSE_BAD_DIR)/other.sdf && ! cmp -s $(PULSE_SDF) $(PULSE_BAD_DIR)/faster.sdf \
	  || { echo "pulse: the bad files are copies of $(PULSE_SDF)"; exit 1; }
	@for kind in missing other faster; do \
	  out=$(PULSE_BAD_DIR)/$$kind.out; \
	  ! $(MAKE) --no-print-directory check-pulse-timed PULSE_SDF=$(PULSE_BAD_DIR)/$$kind.sdf \
	    PULSE_DIR=$(PULSE_BAD_DIR)/$$kind > $$out 2>&1 || { echo "pulse check passed the $$kind file"; exit 1; }; \
	  grep '^pulse: ' $$out | sed "s/^pulse:/$$kind:/"; \
	done
	@grep -q "cannot read the SDF file" $(PULSE_BAD_DIR)/missing/timed.log \
	  || { echo "pulse: the missing file failed for another reason"; exit 1; }
	@grep -q "the SDF file was not fully applied" $(PULSE_BAD_DIR)/other.out \
	  || { echo "pulse: the annotation check passed the other file"; exit 1; }
	@grep -q "PULSE FAIL cell delay is not that of the SDF file" $(PULSE_BAD_DIR)/faster.out \
	  || { echo "pulse: the delay check passed the faster file"; exit 1; }
	@echo "pulse check fails on all three bad files, as it must"
