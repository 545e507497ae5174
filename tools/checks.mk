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
# Delays of the netlist
# ------------------------------------------------------------------------------

# The SDF file is written at the corner of the power runs with the flavour of
# every instance, and its CELLTYPE names the RVT twins of the simulation copy.
SDF_DIR := $(CHECKS_DIR)/sdf

$(SDF_DIR)/netlist.sdf: $(CHECK_INPUTS) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	@test -n "$(CHECK_SPEF)" || { echo "sdf: timed runs need CHECK_SPEF"; exit 1; }
	@echo "delays of $(CHECK_NETLIST), log in $(SDF_DIR)/netlist.log"
	@SDF_NETLIST=$(CHECK_NETLIST) SDF_SPEF=$(CHECK_SPEF) SDF_SDC=constraints/$(TOP).func.sdc \
	  SDF_OUT=$@.tmp FLOW_HOME=$(FLOW_HOME) $(TIMER) -threads $(CHECK_THREADS) scripts/write_sdf.tcl \
	  > $(SDF_DIR)/netlist.log 2>&1 || { grep -i error $(SDF_DIR)/netlist.log | head; exit 1; }
	@mv $@.tmp $@

$(SDF_DIR)/netlist_sim.sdf: $(SDF_DIR)/netlist.sdf
	sed -E 's/^(\s*\(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t_)(L|SL)"\)/\1R")/' $< > $@

# Every instance with arcs must have its cell in the file.
$(SDF_DIR)/coverage.txt: $(SDF_DIR)/netlist_sim.sdf $(CHECKS_DIR)/netlist_sim.v scripts/sdf_coverage.py
	@python3 scripts/sdf_coverage.py --netlist $(CHECKS_DIR)/netlist_sim.v --sdf $< --top $(TOP) \
	  --report $@.tmp || { echo "sdf: report in $@.tmp"; exit 1; }
	@mv $@.tmp $@

# The kit's cell models take the delays in their specify blocks, clock gates
# included. The macro models have none, so their read delay is put on their
# output pins. Timing checks only report and never drive a notifier, so a
# violation cannot turn the run unknown and is caught by the check instead.
SDF_MACROS   := fakeregfile_64x64,fakeram_256x128
TIMED_SIM     = $(SIM_CMD) sim --threads $(CHECK_THREADS) $(CHECKS_DIR)/netlist_sim.v \
  $(addprefix -v ,$(STDCELL_MODELS)) $(MACRO_MODELS) -sdf_port_wires -sdf_macro $(SDF_MACROS)
TIMED_SDF     = -sdf max:$(1)=$(2) -tchk_report $(3)

# Passes a timed run's log only with every row of the file applied and no
# timing check violation once the core reset has acted.
define annotation_check
	@python3 tools/sdf_annotation.py --log $(1) --coverage $(SDF_DIR)/coverage.txt --tchk $(2) \
	  --macros $$(grep -cE '^\s+fake(ram|regfile)_' $(CHECKS_DIR)/netlist_sim.v) \
	  --from-ps $(POWER_FROM_PS) --report $(3) | tail -1; test $${PIPESTATUS[0]} -eq 0 \
	  || { echo "annotation check failed, report in $(3)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Power runs
# ------------------------------------------------------------------------------

POWER_RUNS := workload encode decode idle
POWER_ROOT := $(CHECKS_DIR)/power

# Zero-delay runs miss the glitches of the logic, so the checks take timed
# activity. The zero-delay runs stay for comparison and give the reference
# words of every timed run.
POWER_ACTIVITY ?= timed
POWER_DIR      := $(POWER_ROOT)/$(POWER_ACTIVITY)

# The testbench expects the reset state on the outputs after the third clk
# edge of a reset. Behind a root gate that starts shut, a gated register gets
# its first reset edge only on the fourth, so from an unknown or random start
# the netlist runs fail at 3.5 ns. Power runs start from all ones, in which
# every root gate is open. The activity of the windows does not depend on
# the start.
POWER_SIM_zero  = $(NETLIST_SIM) -initreg 1 tb/rlc_slice_tb.sv
POWER_SIM_timed = $(TIMED_SIM) -initreg 1 tb/rlc_slice_tb.sv

POWER_NEEDS_zero  :=
POWER_NEEDS_timed := $(SDF_DIR)/coverage.txt

POWER_FULL_SCOPE   := rlc_slice_tb.dut
POWER_WINDOW_SCOPE := rlc_power_dump.bench.dut

# Activity of the whole run is recorded from 10 ns on, when the core reset,
# low from time 0 with both clocks running, has acted. The macro enable check
# reads it.
POWER_FROM_PS := 10000

power-runs: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)

# Rules of each activity. A timed run adds the file of delays and a report of
# timing checks, and its log must pass the annotation check.
define power_rules

$(POWER_ROOT)/$(1)/%.full.log: $(CHECKS_DIR)/netlist_sim.v $(POWER_NEEDS_$(1))
	@mkdir -p $$(@D)
	@echo "$(1) netlist run +test=$$*, log in $$@"
	@begin=$$$$(date +%s); \
	$$(POWER_SIM_$(1)) --top rlc_slice_tb +test=$$* --activity $$(@D)/$$*.full.saif \
	  --activity-scope $(POWER_FULL_SCOPE) --activity-from $(POWER_FROM_PS) \
	  $(if $(filter timed,$(1)),$$(call TIMED_SDF,$(POWER_FULL_SCOPE),$(SDF_DIR)/netlist_sim.sdf,$$(@D)/$$*.full.tchk)) \
	  > $$@.sim 2>&1 || true; \
	echo "run time $$$$(( $$$$(date +%s) - begin )) s" | tee $$(@D)/$$*.full.time
	$(if $(filter timed,$(1)),$$(call annotation_check,$$@.sim,$$(@D)/$$*.full.tchk,$$(@D)/$$*.full.annotation))
	@grep -v '^\[tchk\] ' $$@.sim > $$@.tmp
	@grep -E '^(FIGURE|BENCH)' $$@.tmp | head -20
	@test "$$$$(grep -v '^\s*$$$$' $$@.tmp | tail -1)" = "BENCH PASS" \
	  || { echo "testbench run failed, log in $$@.sim"; exit 1; }
	@mv $$@.tmp $$@

# Second run of the same test, with activity of the printed window alone
$(POWER_ROOT)/$(1)/%.window.log: $(POWER_ROOT)/$(1)/%.full.log tests/power_dump.sv tests/power_words.sv
	@start=$$$$(sed -n 's/^FIGURE $$*_start_ns //p' $$<); end=$$$$(sed -n 's/^FIGURE $$*_end_ns //p' $$<); \
	test -n "$$$$start" -a -n "$$$$end" || { echo "no window in $$<"; exit 1; }; \
	echo "$(1) window of +test=$$*: $$$$start to $$$$end ns"; \
	rm -f $$(@D)/$$*.words; begin=$$$$(date +%s); \
	$$(POWER_SIM_$(1)) tests/power_words.sv tests/power_dump.sv --top rlc_power_dump +test=$$* \
	  +power_stop_ns=$$$$end +power_words=$$(@D)/$$*.words --activity $$(@D)/$$*.saif \
	  --activity-scope $(POWER_WINDOW_SCOPE) --activity-from $$$$(( start * 1000 )) \
	  $(if $(filter timed,$(1)),$$(call TIMED_SDF,$(POWER_WINDOW_SCOPE),$(SDF_DIR)/netlist_sim.sdf,$$(@D)/$$*.window.tchk)) \
	  > $$@.sim 2>&1 || true; \
	echo "run time $$$$(( $$$$(date +%s) - begin )) s" | tee $$(@D)/$$*.window.time
	$(if $(filter timed,$(1)),$$(call annotation_check,$$@.sim,$$(@D)/$$*.window.tchk,$$(@D)/$$*.window.annotation))
	@grep -q '^POWER WINDOW END' $$@.sim || { echo "windowed run failed, log in $$@.sim"; exit 1; }
	@grep -v '^\[tchk\] ' $$@.sim > $$@

$(POWER_ROOT)/$(1)/%.power: $(POWER_ROOT)/$(1)/%.window.log scripts/power_report.tcl \
    $(if $(filter timed,$(1)),$(POWER_ROOT)/timed/%.words.diff)
	@echo "power of $(1) +test=$$*, log in $$(@D)/$$*.power.log"
	@POWER_NETLIST=$(CHECK_NETLIST) POWER_SAIF=$$(@D)/$$*.saif POWER_SCOPE=rlc_power_dump/bench/dut \
	  POWER_SDC=constraints/$(TOP).func.sdc POWER_SPEF=$(CHECK_SPEF) POWER_OUT=$$@.tmp FLOW_HOME=$(FLOW_HOME) \
	  $(TIMER) scripts/power_report.tcl > $$(@D)/$$*.power.log 2>&1 \
	  || { grep -i error $$(@D)/$$*.power.log | head; exit 1; }
	@grep -q std_cell_mw $$@.tmp || { echo "no figures from the timer, log in $$(@D)/$$*.power.log"; exit 1; }
	@mv $$@.tmp $$@

.PRECIOUS: $(POWER_ROOT)/$(1)/%.full.log $(POWER_ROOT)/$(1)/%.window.log $(POWER_ROOT)/$(1)/%.words.diff

endef

$(foreach activity,zero timed,$(eval $(call power_rules,$(activity))))

# Delays must not change what the slice puts out, word or cycle.
$(POWER_ROOT)/timed/%.words.diff: $(POWER_ROOT)/zero/%.window.log $(POWER_ROOT)/timed/%.window.log
	@python3 scripts/compare_words.py $(POWER_ROOT)/zero/$*.words $(POWER_ROOT)/timed/$*.words > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 || exit 1
	@mv $@.tmp $@

# An SDF file with cells missing and one of another design, both made from
# the real file, must each fail the coverage script and, after a timed run,
# the annotation check.
SDF_BAD_DIR := $(SDF_DIR)/bad

.PHONY: check-power-sdf-bad

check-power-sdf-bad: $(SDF_DIR)/coverage.txt
	@rm -rf $(SDF_BAD_DIR)
	@mkdir -p $(SDF_BAD_DIR)
	@for kind in missing other; do \
	  bad=$(SDF_BAD_DIR)/$$kind; \
	  python3 tests/cases/checks/sdf_bad.py $$kind $(SDF_DIR)/netlist_sim.sdf $$bad.sdf || exit 1; \
	  python3 scripts/sdf_coverage.py --netlist $(CHECKS_DIR)/netlist_sim.v --sdf $$bad.sdf --top $(TOP) \
	    --report $$bad.coverage > /dev/null; \
	  test $$? -eq 1 || { echo "sdf coverage passed the $$kind file"; exit 1; }; \
	  $(TIMED_SIM) -initreg 1 tb/rlc_slice_tb.sv --top rlc_slice_tb +test=workload \
	    $(call TIMED_SDF,$(POWER_FULL_SCOPE),$$bad.sdf,$$bad.tchk) \
	    > $$bad.log 2>&1; \
	  python3 tools/sdf_annotation.py --log $$bad.log --coverage $$bad.coverage --tchk $$bad.tchk \
	    --macros $$(grep -cE '^\s+fake(ram|regfile)_' $(CHECKS_DIR)/netlist_sim.v) \
	    --from-ps $(POWER_FROM_PS) --report $$bad.annotation > /dev/null; \
	  test $$? -eq 1 || { echo "annotation check passed the $$kind file"; exit 1; }; \
	  echo "$$kind: $$(grep -c '^FAULT' $$bad.coverage) coverage faults, $$(grep -c '^FAULT' $$bad.annotation) annotation faults"; \
	done
	@grep -q 'instances without an SDF cell' $(SDF_BAD_DIR)/missing.coverage
	@grep -q 'not fully annotated' $(SDF_BAD_DIR)/missing.annotation
	@grep -q "SDF design is 'rlc_other'" $(SDF_BAD_DIR)/other.coverage
	@grep -q 'CELLTYPE mismatches' $(SDF_BAD_DIR)/other.annotation
	@echo "sdf coverage and annotation checks fail on both bad files, as they must"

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
