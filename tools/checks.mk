# ==============================================================================
# checks.mk          simulator and timer runs of the project's own checks
# ==============================================================================

CHECKS_DIR     := $(BUILD)/checks
CHECK_NETLIST  ?= $(SYNTH_NETLIST)
CHECK_SPEF     ?=
CHECK_THREADS  ?= 2

STDCELL_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
                    $(ASAP7_DIR)/verilog/stdcell/empty.v)
MACRO_MODELS   := models/fakeregfile_64x64.sv models/fakeram_256x128.sv
RTL_MODELS     := $(MACRO_MODELS) models/ICGx2_ASAP7_75t_R.sv
TIMER          := sta -exit -no_init -no_splash

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-bad
.PHONY: power-runs check-power check-power-bad FORCE

# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------

# The kit has simulation models of its RVT cells only. The copy of the
# netlist names the RVT twin of every LVT and SLVT cell, which has the same
# function, and keeps every instance and net name, so activity from it fits
# the original netlist.
CHECK_INPUTS := $(CHECKS_DIR)/inputs.sha256
POWER_CASES  := $(wildcard tests/cases/workload/* tests/cases/encode/* tests/cases/decode/*)

$(CHECK_INPUTS): FORCE
	@mkdir -p $(@D)
	@test -s "$(CHECK_NETLIST)" || { echo "checks: netlist '$(CHECK_NETLIST)' is missing or empty"; exit 1; }
	@test $(words $(STDCELL_MODELS)) -eq 6 || { echo "checks: expected 6 cell model files in $(ASAP7_DIR)/verilog/stdcell"; exit 1; }
	@echo "$(abspath $(CHECK_NETLIST)) $(CHECK_SPEF)" > $@.new
	@sha256sum $(CHECK_NETLIST) $(CHECK_SPEF) $(MACRO_MODELS) tb/rlc_slice_tb.sv tests/power_dump.sv \
	  tests/reset_xcheck_tb.sv $(POWER_CASES) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS_DIR)/netlist_sim.v: $(CHECK_INPUTS)
	sed -E 's/^(\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(CHECK_NETLIST) > $@

NETLIST_SIM = $(SIM_CMD) sim --threads $(CHECK_THREADS) -nospecify $(CHECKS_DIR)/netlist_sim.v \
  $(addprefix -v ,$(STDCELL_MODELS)) $(MACRO_MODELS)

# Runs COMMAND > LOG, prints the lines that start with WORD, and passes only
# on exit 0 with the line 'WORD PASS'.
define logged_run
	@mkdir -p $(dir $(2))
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^$(3)|rror' $(2) | head -40; \
	test $$status -eq 0 && grep -q '^$(3) PASS' $(2) || { echo "failed, log in $(2)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(call logged_run,$(SIM_CMD) sim --threads $(CHECK_THREADS) $(RTL_FILES) $(RTL_MODELS) tests/reset_xcheck_tb.sv \
	  --top rlc_reset_xcheck_tb,$(CHECKS_DIR)/reset_x/rtl.log,XCHECK)

check-reset-x-netlist: $(CHECKS_DIR)/netlist_sim.v
	$(call logged_run,$(NETLIST_SIM) +define+NETLIST tests/reset_xcheck_tb.sv \
	  --top rlc_reset_xcheck_tb,$(CHECKS_DIR)/reset_x/netlist.log,XCHECK)

# A root gate that stays shut through the reset must be caught.
RESET_X_BAD := tests/cases/checks/rlc_clock_gate_shut.sv

check-reset-x-bad:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@! $(SIM_CMD) sim $(filter-out rtl/rlc_clock_gate.sv,$(RTL_FILES)) $(RESET_X_BAD) $(RTL_MODELS) \
	  tests/reset_xcheck_tb.sv --top rlc_reset_xcheck_tb > $(CHECKS_DIR)/reset_x/bad.log 2>&1 \
	  || { echo "reset check passed $(RESET_X_BAD)"; exit 1; }
	@grep '^XCHECK FAIL' $(CHECKS_DIR)/reset_x/bad.log
	@echo "reset check fails on $(RESET_X_BAD), as it must"

# ------------------------------------------------------------------------------
# Power runs
# ------------------------------------------------------------------------------

POWER_RUNS := workload encode decode idle
POWER_DIR  := $(CHECKS_DIR)/power

# The testbench expects the reset state on the outputs after the third clk
# edge of a reset. Behind a root gate that starts shut, a gated register gets
# its first reset edge only on the fourth, so from an unknown or random start
# the netlist runs fail at 3.5 ns. Power runs start from all ones, in which
# every root gate is open. The activity of the windows does not depend on
# the start.
POWER_SIM = $(NETLIST_SIM) -initreg 1 tb/rlc_slice_tb.sv

# Activity of the whole run is recorded from 10 ns on, when the core reset,
# low from time 0 with both clocks running, has acted. The macro enable check
# reads it.
POWER_FROM_PS := 10000

power-runs: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)

$(POWER_DIR)/%.full.log: $(CHECKS_DIR)/netlist_sim.v
	@mkdir -p $(@D)
	@echo "netlist run +test=$*, log in $@"
	@$(POWER_SIM) --top rlc_slice_tb +test=$* --activity $(POWER_DIR)/$*.full.saif \
	  --activity-scope rlc_slice_tb.dut --activity-from $(POWER_FROM_PS) > $@.tmp 2>&1 || true
	@grep -E '^(FIGURE|BENCH)' $@.tmp | head -20
	@test "$$(grep -v '^\s*$$' $@.tmp | tail -1)" = "BENCH PASS" || { echo "testbench run failed, log in $@.tmp"; exit 1; }
	@mv $@.tmp $@

# Second run of the same test, with activity of the printed window alone
$(POWER_DIR)/%.window.log: $(POWER_DIR)/%.full.log tests/power_dump.sv
	@start=$$(sed -n 's/^FIGURE $*_start_ns //p' $<); end=$$(sed -n 's/^FIGURE $*_end_ns //p' $<); \
	test -n "$$start" -a -n "$$end" || { echo "no window in $<"; exit 1; }; \
	echo "window of +test=$*: $$start to $$end ns"; \
	$(POWER_SIM) tests/power_dump.sv --top rlc_power_dump +test=$* +power_stop_ns=$$end \
	  --activity $(POWER_DIR)/$*.saif --activity-scope rlc_power_dump.bench.dut \
	  --activity-from $$(( start * 1000 )) > $@.tmp 2>&1 || true
	@grep -q '^POWER WINDOW END' $@.tmp || { echo "windowed run failed, log in $@.tmp"; exit 1; }
	@mv $@.tmp $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.window.log scripts/power_report.tcl
	@echo "power of +test=$*, log in $(POWER_DIR)/$*.power.log"
	@POWER_NETLIST=$(CHECK_NETLIST) POWER_SAIF=$(POWER_DIR)/$*.saif POWER_SCOPE=rlc_power_dump/bench/dut \
	  POWER_SDC=constraints/$(TOP).func.sdc POWER_SPEF=$(CHECK_SPEF) POWER_OUT=$@.tmp FLOW_HOME=$(FLOW_HOME) \
	  $(TIMER) scripts/power_report.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { grep -i error $(POWER_DIR)/$*.power.log | head; exit 1; }
	@grep -q std_cell_mw $@.tmp || { echo "no figures from the timer, log in $(POWER_DIR)/$*.power.log"; exit 1; }
	@mv $@.tmp $@

.PRECIOUS: $(POWER_DIR)/%.full.log $(POWER_DIR)/%.window.log

# ------------------------------------------------------------------------------
# Power ratios and macro enables
# ------------------------------------------------------------------------------

check-power: power-runs
	@status=0; \
	python3 scripts/power_ratios.py $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_DIR)/$(run)) \
	  | tee $(POWER_DIR)/ratios.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/check_macro_enables.py --netlist $(CHECK_NETLIST) --scope rlc_slice_tb/dut \
	  $(foreach run,idle encode decode,--run $(run)=$(POWER_DIR)/$(run).full.saif) \
	  | tee $(POWER_DIR)/enables.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Both checks must reject the recorded bad inputs.
POWER_BAD := tests/cases/checks

check-power-bad:
	@python3 scripts/power_ratios.py $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_BAD)/ratios/$(run)); \
	  test $$? -eq 1
	@python3 scripts/check_macro_enables.py --netlist $(POWER_BAD)/enables.v --scope tb/dut \
	  --run encode=$(POWER_BAD)/enables_encode.saif; test $$? -eq 1
	@python3 scripts/power_table.py $(POWER_BAD)/table --commit bad --netlist eco/6_final.v \
	  --parasitics eco/6_final.spef > /dev/null; test $$? -eq 2
	@echo "power ratio, macro enable and power table scripts fail on their bad inputs, as they must"

# ------------------------------------------------------------------------------
# Power of one encoder lane by group
# ------------------------------------------------------------------------------

# Reads the activity of a finished power run (make power-runs) and writes the
# table to POWER_GROUPS_DIR/RUN.groups.
RUN              ?= encode
POWER_LANE       ?= u_lane0
POWER_GROUPS_DIR ?= $(POWER_DIR)

.PHONY: power-groups check-power-groups-bad

power-groups:
	@test -s $(POWER_DIR)/$(RUN).saif -a -s $(POWER_DIR)/$(RUN).window.log \
	  || { echo "power-groups: no activity of +test=$(RUN) in $(POWER_DIR), run make power-runs first"; exit 1; }
	@mkdir -p $(POWER_GROUPS_DIR)
	@rm -f $(POWER_GROUPS_DIR)/$(RUN).groups
	@echo "power of $(POWER_LANE) by group in +test=$(RUN), log in $(POWER_GROUPS_DIR)/$(RUN).groups.log"
	@POWER_NETLIST=$(CHECK_NETLIST) POWER_SAIF=$(POWER_DIR)/$(RUN).saif POWER_SCOPE=rlc_power_dump/bench/dut \
	  POWER_SDC=constraints/$(TOP).func.sdc POWER_SPEF=$(CHECK_SPEF) POWER_OUT=$(POWER_GROUPS_DIR)/$(RUN).lane.power \
	  POWER_LANE=$(POWER_LANE) POWER_GROUPS_OUT=$(POWER_GROUPS_DIR)/$(RUN).groups FLOW_HOME=$(FLOW_HOME) \
	  $(TIMER) scripts/power_groups.tcl > $(POWER_GROUPS_DIR)/$(RUN).groups.log 2>&1 \
	  || { grep -i error $(POWER_GROUPS_DIR)/$(RUN).groups.log | head; exit 1; }
	@grep -q '^PASS' $(POWER_GROUPS_DIR)/$(RUN).groups \
	  || { echo "no table from the timer, log in $(POWER_GROUPS_DIR)/$(RUN).groups.log"; exit 1; }
	@cat $(POWER_GROUPS_DIR)/$(RUN).groups

# A lane with no encoder flops must stop the script rather than give a table
# of zeros.
check-power-groups-bad:
	@! $(MAKE) --no-print-directory power-groups POWER_LANE=u_lane7 POWER_GROUPS_DIR=$(POWER_GROUPS_DIR)/bad \
	  > /dev/null 2>&1
	@grep -q "power_groups: .*u_lane7" $(POWER_GROUPS_DIR)/bad/$(RUN).groups.log \
	  || { echo "power-groups: the run on u_lane7 did not fail for want of its flops"; exit 1; }
	@echo "power-groups fails on a lane without encoder flops, as it must"
