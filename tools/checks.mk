# ==============================================================================
# checks.mk          simulator and timer runs of the project's own checks
# ==============================================================================

CHECKS_DIR     := $(LAYOUT_BUILD)/checks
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
# Speed grades
# ------------------------------------------------------------------------------

# One layout is signed off at both grades. GRADE selects the core clock of
# the checks whose figures depend on it, and each grade keeps its files in
# a folder of its own. Scan shift and the ring stay at 10 ns in both.
GRADES              := 1g2 1g0
GRADE               ?= 1g2
GRADE_PERIOD_NS_1g2 := 0.8333
GRADE_PERIOD_NS_1g0 := 1.0
GRADE_SDC_1g2       := constraints/$(TOP)_1g2.func.sdc
GRADE_SDC_1g0       := constraints/$(TOP).func.sdc

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', not one of $(GRADES))
endif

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
# Each grade's file is written with that grade's functional constraints.
SDF_ROOT := $(CHECKS_DIR)/sdf
SDF_DIR  := $(SDF_ROOT)/$(GRADE)

$(SDF_ROOT)/%/netlist.sdf: $(CHECK_INPUTS) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	@test -n "$(CHECK_SPEF)" || { echo "sdf: timed runs need CHECK_SPEF"; exit 1; }
	@test -n "$(GRADE_SDC_$*)" || { echo "sdf: '$*' is not a grade of $(GRADES)"; exit 1; }
	@echo "delays of $(CHECK_NETLIST) with $(GRADE_SDC_$*), log in $(@D)/netlist.log"
	@SDF_NETLIST=$(CHECK_NETLIST) SDF_SPEF=$(CHECK_SPEF) SDF_SDC=$(GRADE_SDC_$*) \
	  SDF_OUT=$@.tmp FLOW_HOME=$(FLOW_HOME) $(TIMER) -threads $(CHECK_THREADS) scripts/write_sdf.tcl \
	  > $(@D)/netlist.log 2>&1 || { grep -i error $(@D)/netlist.log | head; exit 1; }
	@mv $@.tmp $@

$(SDF_ROOT)/%/netlist_sim.sdf: $(SDF_ROOT)/%/netlist.sdf
	sed -E 's/^(\s*\(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t_)(L|SL)"\)/\1R")/' $< > $@

# Every instance with arcs must have its cell in the file.
$(SDF_ROOT)/%/coverage.txt: $(SDF_ROOT)/%/netlist_sim.sdf $(CHECKS_DIR)/netlist_sim.v scripts/sdf_coverage.py
	@python3 scripts/sdf_coverage.py --netlist $(CHECKS_DIR)/netlist_sim.v --sdf $< --top $(TOP) \
	  --report $@.tmp || { echo "sdf: report in $@.tmp"; exit 1; }
	@mv $@.tmp $@

.PRECIOUS: $(SDF_ROOT)/%/netlist.sdf $(SDF_ROOT)/%/netlist_sim.sdf $(SDF_ROOT)/%/coverage.txt

# The kit's cell models take the delays in their specify blocks, clock gates
# included. The macro models have none, so their read delay is put on their
# output pins. Timing checks only report and never drive a notifier, so a
# violation cannot turn the run unknown and is caught by the check instead.
SDF_MACROS   := fakeregfile_64x64,fakeram_256x128
TIMED_SIM     = $(SIM_CMD) sim --threads $(CHECK_THREADS) $(CHECKS_DIR)/netlist_sim.v \
  $(addprefix -v ,$(STDCELL_MODELS)) $(MACRO_MODELS) -sdf_port_wires -sdf_macro $(SDF_MACROS)
TIMED_SDF     = -sdf max:$(1)=$(2) -tchk_report $(3)

# Passes a timed run's log only with every row of the file applied and no
# timing check violation once the core reset has acted. The last argument
# is the coverage report of the grade's file.
#
# The data checks of a synchronizer's first stage are listed but do not fail
# the run. In the 1.2 GHz runs the core clock drifts against the ring clock,
# and a ring request now and then changes inside the setup window of its
# first stage, as it will in silicon. The crossings of the sign-off
# configuration name those stages.
CROSSINGS := signoff/$(TOP).common.toml

define annotation_check
	@python3 tools/sdf_annotation.py --log $(1) --coverage $(4) --tchk $(2) \
	  --macros $$(grep -cE '^\s+fake(ram|regfile)_' $(CHECKS_DIR)/netlist_sim.v) \
	  --from-ps $(POWER_FROM_PS) --crossings $(CROSSINGS) --report $(3) | tail -1; test $${PIPESTATUS[0]} -eq 0 \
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
POWER_DIR      := $(POWER_ROOT)/$(GRADE)/$(POWER_ACTIVITY)

# The testbench expects the reset state on the outputs after the third clk
# edge of a reset. Behind a root gate that starts shut, a gated register gets
# its first reset edge only on the fourth, so from an unknown or random start
# the netlist runs fail at 3.5 ns. Power runs start from all ones, in which
# every root gate is open. The activity of the windows does not depend on
# the start.
POWER_SIM_zero  = $(NETLIST_SIM) -initreg 1 tb/rlc_slice_tb.sv
POWER_SIM_timed = $(TIMED_SIM) -initreg 1 tb/rlc_slice_tb.sv

POWER_FULL_SCOPE   := rlc_slice_tb.dut
POWER_WINDOW_SCOPE := rlc_power_dump.bench.dut

# Activity of the whole run is recorded from 10 ns on, when the core reset,
# low from time 0 with both clocks running, has acted. The macro enable check
# reads it.
POWER_FROM_PS := 10000

power-runs: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)

# Rules of each grade and activity. The testbench runs at the grade's period
# and the timer takes the grade's constraints. A timed run adds the grade's
# file of delays and a report of timing checks, and its log must pass the
# annotation check.
define power_rules

$(POWER_ROOT)/$(1)/$(2)/%.full.log: $(CHECKS_DIR)/netlist_sim.v \
    $(if $(filter timed,$(2)),$(SDF_ROOT)/$(1)/coverage.txt)
	@mkdir -p $$(@D)
	@echo "$(2) netlist run +test=$$* at $(GRADE_PERIOD_NS_$(1)) ns, log in $$@"
	@begin=$$$$(date +%s); \
	$$(POWER_SIM_$(2)) --top rlc_slice_tb +test=$$* +period_ns=$(GRADE_PERIOD_NS_$(1)) \
	  --activity $$(@D)/$$*.full.saif --activity-scope $(POWER_FULL_SCOPE) --activity-from $(POWER_FROM_PS) \
	  $(if $(filter timed,$(2)),$$(call TIMED_SDF,$(POWER_FULL_SCOPE),$(SDF_ROOT)/$(1)/netlist_sim.sdf,$$(@D)/$$*.full.tchk)) \
	  > $$@.sim 2>&1 || true; \
	echo "run time $$$$(( $$$$(date +%s) - begin )) s" | tee $$(@D)/$$*.full.time
	$(if $(filter timed,$(2)),$$(call annotation_check,$$@.sim,$$(@D)/$$*.full.tchk,$$(@D)/$$*.full.annotation,$(SDF_ROOT)/$(1)/coverage.txt))
	@grep -v '^\[tchk\] ' $$@.sim > $$@.tmp
	@grep -E '^(FIGURE|BENCH)' $$@.tmp | head -20
	@test "$$$$(grep -v '^\s*$$$$' $$@.tmp | tail -1)" = "BENCH PASS" \
	  || { echo "testbench run failed, log in $$@.sim"; exit 1; }
	@mv $$@.tmp $$@

# Second run of the same test, with activity of the printed window alone
$(POWER_ROOT)/$(1)/$(2)/%.window.log: $(POWER_ROOT)/$(1)/$(2)/%.full.log tests/power_dump.sv tests/power_words.sv
	@start=$$$$(sed -n 's/^FIGURE $$*_start_ns //p' $$<); end=$$$$(sed -n 's/^FIGURE $$*_end_ns //p' $$<); \
	test -n "$$$$start" -a -n "$$$$end" || { echo "no window in $$<"; exit 1; }; \
	echo "$(2) window of +test=$$* at $(GRADE_PERIOD_NS_$(1)) ns: $$$$start to $$$$end ns"; \
	rm -f $$(@D)/$$*.words; begin=$$$$(date +%s); \
	$$(POWER_SIM_$(2)) tests/power_words.sv tests/power_dump.sv --top rlc_power_dump +test=$$* \
	  +period_ns=$(GRADE_PERIOD_NS_$(1)) +power_stop_ns=$$$$end +power_words=$$(@D)/$$*.words \
	  --activity $$(@D)/$$*.saif --activity-scope $(POWER_WINDOW_SCOPE) --activity-from $$$$(( start * 1000 )) \
	  $(if $(filter timed,$(2)),$$(call TIMED_SDF,$(POWER_WINDOW_SCOPE),$(SDF_ROOT)/$(1)/netlist_sim.sdf,$$(@D)/$$*.window.tchk)) \
	  > $$@.sim 2>&1 || true; \
	echo "run time $$$$(( $$$$(date +%s) - begin )) s" | tee $$(@D)/$$*.window.time
	$(if $(filter timed,$(2)),$$(call annotation_check,$$@.sim,$$(@D)/$$*.window.tchk,$$(@D)/$$*.window.annotation,$(SDF_ROOT)/$(1)/coverage.txt))
	@grep -q '^POWER WINDOW END' $$@.sim || { echo "windowed run failed, log in $$@.sim"; exit 1; }
	@grep -v '^\[tchk\] ' $$@.sim > $$@

$(POWER_ROOT)/$(1)/$(2)/%.power: $(POWER_ROOT)/$(1)/$(2)/%.window.log scripts/power_report.tcl \
    $(if $(filter timed,$(2)),$(POWER_ROOT)/$(1)/timed/%.words.diff)
	@echo "power of $(2) +test=$$* with $(GRADE_SDC_$(1)), log in $$(@D)/$$*.power.log"
	@POWER_NETLIST=$(CHECK_NETLIST) POWER_SAIF=$$(@D)/$$*.saif POWER_SCOPE=rlc_power_dump/bench/dut \
	  POWER_SDC=$(GRADE_SDC_$(1)) POWER_SPEF=$(CHECK_SPEF) POWER_OUT=$$@.tmp FLOW_HOME=$(FLOW_HOME) \
	  $(TIMER) scripts/power_report.tcl > $$(@D)/$$*.power.log 2>&1 \
	  || { grep -i error $$(@D)/$$*.power.log | head; exit 1; }
	@grep -q std_cell_mw $$@.tmp || { echo "no figures from the timer, log in $$(@D)/$$*.power.log"; exit 1; }
	@mv $$@.tmp $$@

.PRECIOUS: $(POWER_ROOT)/$(1)/$(2)/%.full.log $(POWER_ROOT)/$(1)/$(2)/%.window.log

endef

# Delays must not change what the slice puts out, word or cycle.
define words_rule

$(POWER_ROOT)/$(1)/timed/%.words.diff: $(POWER_ROOT)/$(1)/zero/%.window.log $(POWER_ROOT)/$(1)/timed/%.window.log
	@python3 scripts/compare_words.py $(POWER_ROOT)/$(1)/zero/$$*.words $(POWER_ROOT)/$(1)/timed/$$*.words > $$@.tmp; \
	  status=$$$$?; cat $$@.tmp; test $$$$status -eq 0 || exit 1
	@mv $$@.tmp $$@

.PRECIOUS: $(POWER_ROOT)/$(1)/timed/%.words.diff

endef

$(foreach grade,$(GRADES),$(foreach activity,zero timed,$(eval $(call power_rules,$(grade),$(activity)))))
$(foreach grade,$(GRADES),$(eval $(call words_rule,$(grade))))

# An SDF file with cells missing and one of another design, both made from
# the grade's file, must each fail the coverage script and, after a timed
# run at the grade's period, the annotation check. Beforehand, recorded
# reports with violations at two synchronizer first stages must pass, and
# each with a second-stage setup or a first-stage width violation added
# must fail.
SDF_BAD_DIR := $(SDF_DIR)/bad
TCHK_CASES  := tools/cases/tchk_crossing
TCHK_CHECK   = python3 tools/sdf_annotation.py --log $(TCHK_CASES)/run.log --coverage $(TCHK_CASES)/coverage.txt \
  --macros 12 --from-ps $(POWER_FROM_PS) --crossings $(CROSSINGS)

.PHONY: check-power-sdf-bad

check-power-sdf-bad: $(SDF_DIR)/coverage.txt
	@rm -rf $(SDF_BAD_DIR)
	@mkdir -p $(SDF_BAD_DIR)
	@$(TCHK_CHECK) --tchk $(TCHK_CASES)/first_stages.tchk --report $(SDF_BAD_DIR)/first_stages.annotation \
	  > /dev/null || { echo "annotation check failed $(TCHK_CASES)/first_stages.tchk"; exit 1; }
	@for case in second_stage width; do \
	  $(TCHK_CHECK) --tchk $(TCHK_CASES)/$$case.tchk --report $(SDF_BAD_DIR)/$$case.annotation > /dev/null; \
	  test $$? -eq 1 || { echo "annotation check passed $(TCHK_CASES)/$$case.tchk"; exit 1; }; \
	done
	@grep -q 'violation: .*u_status_request_sync\.q\$$' $(SDF_BAD_DIR)/second_stage.annotation
	@grep -q 'violation: .*first_stage.*\$$width' $(SDF_BAD_DIR)/width.annotation
	@echo "annotation check passes the synchronizer first stages and fails both bad reports"
	@for kind in missing other; do \
	  bad=$(SDF_BAD_DIR)/$$kind; \
	  python3 tests/cases/checks/sdf_bad.py $$kind $(SDF_DIR)/netlist_sim.sdf $$bad.sdf || exit 1; \
	  python3 scripts/sdf_coverage.py --netlist $(CHECKS_DIR)/netlist_sim.v --sdf $$bad.sdf --top $(TOP) \
	    --report $$bad.coverage > /dev/null; \
	  test $$? -eq 1 || { echo "sdf coverage passed the $$kind file"; exit 1; }; \
	  $(TIMED_SIM) -initreg 1 tb/rlc_slice_tb.sv --top rlc_slice_tb +test=workload \
	    +period_ns=$(GRADE_PERIOD_NS_$(GRADE)) $(call TIMED_SDF,$(POWER_FULL_SCOPE),$$bad.sdf,$$bad.tchk) \
	    > $$bad.log 2>&1; \
	  python3 tools/sdf_annotation.py --log $$bad.log --coverage $$bad.coverage --tchk $$bad.tchk \
	    --macros $$(grep -cE '^\s+fake(ram|regfile)_' $(CHECKS_DIR)/netlist_sim.v) \
	    --from-ps $(POWER_FROM_PS) --crossings $(CROSSINGS) --report $$bad.annotation > /dev/null; \
	  test $$? -eq 1 || { echo "annotation check passed the $$kind file"; exit 1; }; \
	  echo "$$kind: $$(grep -c '^FAULT' $$bad.coverage) coverage faults, $$(grep -c '^FAULT' $$bad.annotation) annotation faults"; \
	done
	@grep -q 'instances without an SDF cell' $(SDF_BAD_DIR)/missing.coverage
	@grep -q 'not fully annotated' $(SDF_BAD_DIR)/missing.annotation
	@grep -q "SDF design is 'rlc_other'" $(SDF_BAD_DIR)/other.coverage
	@grep -q 'CELLTYPE mismatches' $(SDF_BAD_DIR)/other.annotation
	@echo "sdf coverage and annotation checks fail on both bad files of grade $(GRADE), as they must"

# ------------------------------------------------------------------------------
# Power ratios and macro enables
# ------------------------------------------------------------------------------

# The ratios script refuses runs whose testbench period or constraints are
# not the grade's.
check-power: power-runs
	@status=0; \
	python3 scripts/power_ratios.py --period-ns $(GRADE_PERIOD_NS_$(GRADE)) \
	  $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_DIR)/$(run)) \
	  | tee $(POWER_DIR)/ratios.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/check_macro_enables.py --netlist $(CHECK_NETLIST) --scope rlc_slice_tb/dut \
	  $(foreach run,idle encode decode,--run $(run)=$(POWER_DIR)/$(run).full.saif) \
	  | tee $(POWER_DIR)/enables.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Both checks must reject the recorded bad inputs. The ratios script must
# also refuse those runs for the 1.2 GHz grade, and a copy whose testbench
# logs give 0.833 ns while the power reports keep the 1.0 GHz constraints.
POWER_BAD       := tests/cases/checks
POWER_GRADE_BAD := $(POWER_ROOT)/bad_grade

check-power-bad:
	@python3 scripts/power_ratios.py --period-ns 1.0 \
	  $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_BAD)/ratios/$(run)); \
	  test $$? -eq 1
	@rm -rf $(POWER_GRADE_BAD)
	@mkdir -p $(POWER_GRADE_BAD)/logs
	@python3 scripts/power_ratios.py --period-ns 0.8333 \
	  $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_BAD)/ratios/$(run)) > $(POWER_GRADE_BAD)/period.log; \
	  test $$? -eq 2
	@grep -q 'testbench ran at 1.000 ns, not at 0.8333 ns' $(POWER_GRADE_BAD)/period.log
	@cp $(POWER_BAD)/ratios/*.power $(POWER_GRADE_BAD)/logs/
	@for log in $(POWER_BAD)/ratios/*.log; do \
	  sed 's/clk period 1.000 ns/clk period 0.833 ns/' $$log > $(POWER_GRADE_BAD)/logs/$$(basename $$log); \
	done
	@python3 scripts/power_ratios.py --period-ns 0.8333 \
	  $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_GRADE_BAD)/logs/$(run)) > $(POWER_GRADE_BAD)/constraints.log; \
	  test $$? -eq 2
	@grep -q 'give clk 1 ns, not 0.8333 ns' $(POWER_GRADE_BAD)/constraints.log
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
	  POWER_SDC=$(GRADE_SDC_$(GRADE)) POWER_SPEF=$(CHECK_SPEF) POWER_OUT=$(POWER_GROUPS_DIR)/$(RUN).lane.power \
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
