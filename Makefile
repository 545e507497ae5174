# ==============================================================================
# Makefile          build of the rlc_slice block
# ==============================================================================

include tools/tools.mk
include tools/eco.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP   := rlc_slice
BUILD := build

# OUTLINE selects the layout: empty for the landscape outline, tall for the
# portrait outline (specification section 15). Each outline keeps its layout,
# own checks, hand-off views and sign-off runs in a folder of its own, and
# its sign-off configurations are signoff/LEVEL.toml and LEVEL_1g2.toml. The
# synthesis, the macro views and the checks of the RTL are shared.
OUTLINE ?=
ifeq ($(OUTLINE),)
LAYOUT_BUILD := $(BUILD)
else ifeq ($(OUTLINE),tall)
LAYOUT_BUILD := $(BUILD)/$(OUTLINE)
else
$(error OUTLINE is '$(OUTLINE)', not empty or tall)
endif
LEVEL := $(TOP)$(if $(OUTLINE),_$(OUTLINE))

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all synth eq eq-placed versions clean-synth clean-eq FORCE
all: synth

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# design.json lists the RTL. Without it every file in rtl/ is read.
ifneq ($(wildcard design.json),)
RTL_FILES    := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_INCLUDES := $(shell python3 -c 'import json; print(*(json.load(open("design.json"))["inc"] or []))')
else
RTL_FILES    := $(wildcard rtl/*.sv)
RTL_INCLUDES :=
endif

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, LVT first: it gives the units and the flip-flops.
VT_LIST    := LVT RVT SLVT
LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
SLOW_LIBS  := $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),\
                $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACROS     := fakeregfile_64x64 fakeram_256x128
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
        $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
# The layout is built for the faster grade and signed off at both.
SYNTH_SDC     := constraints/$(TOP)_1g2.func.sdc
SYNTH_THREADS := 8
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_PARAMS  :=

SYNTH_SOURCES  := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc)
SYNTH_SETTINGS := $(TOP) $(SYNTH_SDC) $(SYNTH_PARAMS) $(RTL_INCLUDES) $(SYNTH_LIBS) $(LEFS)

synth: $(SYNTH_NETLIST)

# The stamp changes only with the content of the inputs, so a new date alone
# does not start a synthesis.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(RTL_FILES)" || { echo "make: no RTL files in design.json or rtl/"; exit 1; }
	@test $(words $(SLOW_LIBS)) -eq 15 || { echo "make: expected 15 slow libraries in $(ASAP7_DIR)"; exit 1; }
	@sha256sum $(SYNTH_SOURCES) > $@.new
	@echo "$(SYNTH_SETTINGS)" | sha256sum >> $@.new
	@$(SYNTH_VERSION) >> $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) -top $(TOP) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(SYNTH_THREADS) \
	    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -lef ,$(LEFS)) \
	    $(addprefix -include ,$(RTL_INCLUDES)) $(addprefix -param ,$(SYNTH_PARAMS)) \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQ_DIR  := $(BUILD)/eq
EQ_ARGS  = -top $(TOP) $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -include ,$(RTL_INCLUDES)) \
           $(addprefix -param ,$(SYNTH_PARAMS)) $(RTL_FILES)

eq: $(EQ_DIR)/synth.pass

$(EQ_DIR)/synth.pass: $(SYNTH_NETLIST) tools/eq.tcl
	@mkdir -p $(@D)
	@echo "equivalence of $(SYNTH_NETLIST), log in $(EQ_DIR)/synth"
	@$(EQ_CMD) $(EQ_ARGS) -netlist $(SYNTH_NETLIST) -hints $(SYNTH_DIR)/hints -work $(EQ_DIR)/synth
	@touch $@

# A netlist with stitched scan chains, from the layout (PLACED_NETLIST=file)
eq-placed: $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "make: give PLACED_NETLIST=file"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@echo "equivalence of $(PLACED_NETLIST), log in $(EQ_DIR)/placed"
	@$(EQ_CMD) $(EQ_ARGS) -netlist $(PLACED_NETLIST) -hints $(SYNTH_DIR)/hints -scan -work $(EQ_DIR)/placed

# ------------------------------------------------------------------------------
# Layout, own checks and model checks
# ------------------------------------------------------------------------------

include flow/flow.mk
include eco/eco.mk
include flow/eco_metal.mk
include tools/checks.mk
include model/murphi/model.mk
include flow/handoff.mk
include tools/scan.mk
include tools/store.mk
include tools/dictoff.mk
include tools/flat.mk
include tools/stop.mk
include tools/held.mk
include tools/decrules.mk
include tools/toggles.mk
include tools/trace.mk
include tools/pulse.mk
include flow/ir_maps.mk
include flow/ir_timed.mk
include flow/bump_sources.mk
include flow/survey.mk
include flow/hold_cells.mk
include flow/handoff_survey.mk
include flow/power_parts.mk
include flow/drc_draws.mk

CHECK_DEF   ?= $(FLOW_RESULTS)/3_3_place_gp.def
LEF_ARGS    := $(addprefix --lef ,$(LEFS))
CHECK_CASES := tests/cases/checks

.PHONY: check-slvt check-gated-flops check-utilization check-spares
.PHONY: check-slvt-bad check-gated-flops-bad check-utilization-bad check-spares-bad
.PHONY: check-scan-spares-bad

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-gated-flops:
	python3 scripts/check_gated_flops.py $(LEF_ARGS) $(CHECK_NETLIST)

check-utilization:
	python3 scripts/check_utilization.py $(LEF_ARGS) --def $(CHECK_DEF) --netlist $(SYNTH_NETLIST)

check-slvt-bad:
	python3 scripts/check_slvt.py $(CHECK_CASES)/slvt_over.v; test $$? -eq 1

check-gated-flops-bad:
	python3 scripts/check_gated_flops.py $(LEF_ARGS) $(CHECK_CASES)/gated_short.v; test $$? -eq 1
	python3 scripts/check_gated_flops.py $(LEF_ARGS) $(CHECK_CASES)/gated_spare_tie.v \
	  > $(BUILD)/gated_spare_tie.log; test $$? -eq 1
	grep -q "ungated, clock tied low  *2" $(BUILD)/gated_spare_tie.log

# Spare cells of the placed netlist, in the final netlists of the layout and
# of its repair round
SPARES_PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.v

check-spares:
	python3 scripts/check_spares.py $(LEF_ARGS) --placed $(SPARES_PLACED) $(FLOW_RESULTS)/6_final.v
	python3 scripts/check_spares.py $(LEF_ARGS) --placed $(SPARES_PLACED) $(FLOW_FINAL_RESULTS)/6_final.v

check-spares-bad:
	python3 scripts/check_spares.py $(LEF_ARGS) --placed $(CHECK_CASES)/spares_placed.v \
	  $(CHECK_CASES)/spares_final_bad.v > $(BUILD)/spares_bad.log; test $$? -eq 1
	test $$(grep -cE "is now|is gone|drives a load|not on spare_ring_00_tielo" $(BUILD)/spares_bad.log) -eq 4

# A spare flop whose scan enable is the port's must fail the chain trace.
check-scan-spares-bad:
	@mkdir -p $(BUILD)/scan/spares_bad
	sed -E '0,/\.SE\(spare_[a-z0-9_]+_low\)/s//.SE(scan_en)/' $(SCAN_NETLIST) > $(BUILD)/scan/spares_bad/netlist.v
	python3 scripts/scan_chains.py $(LEF_ARGS) --out $(BUILD)/scan/spares_bad/pkg.sv \
	  $(BUILD)/scan/spares_bad/netlist.v 2> $(BUILD)/scan/spares_bad/chains.log; test $$? -eq 1
	grep -q "spare flop .* has SE on scan_en" $(BUILD)/scan/spares_bad/chains.log

check-utilization-bad:
	python3 scripts/check_utilization.py $(LEF_ARGS) --def $(CHECK_CASES)/utilization_low.def \
	  --netlist $(CHECK_CASES)/slvt_over.v; test $$? -eq 1

# ------------------------------------------------------------------------------
# Macro views for sign-off
# ------------------------------------------------------------------------------

MACRO_VIEWS := $(addprefix $(BUILD)/macros/,$(addsuffix .lib,$(MACROS)))

macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS): scripts/macro_views.py
	python3 scripts/macro_views.py --out $(BUILD)/macros $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Copy compares against release 1.3
# ------------------------------------------------------------------------------

# Every match bit is proved equal to the compares of release 1.3, kept in
# tests/formal, at SHIFTS 8, 16 and 32. The broken copies of the compares
# in tests/flat/bad must each fail the proof.
PROOF_DIR := $(BUILD)/compare_proof
PROOF_BAD := $(shell grep -l '^--- rtl/rlc_enc_match.sv' tests/flat/bad/*.patch)

.PHONY: check-compare-proof check-compare-proof-bad

check-compare-proof:
	python3 scripts/compare_proof.py --work $(PROOF_DIR)/rtl

check-compare-proof-bad: check-compare-proof
	@test -n "$(PROOF_BAD)" || { echo "no broken copies of the compares in tests/flat/bad"; exit 1; }
	@rm -rf $(PROOF_DIR)/bad
	@status=0; \
	for patch in $(PROOF_BAD); do \
	  copy=$$(basename $$patch .patch); \
	  tree=$(PROOF_DIR)/bad/$$copy; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! patch -p0 -s -d $$tree --no-backup-if-mismatch < $$patch > $$tree/patch.log 2>&1; then \
	    echo "$$copy: patch does not apply, see $$tree/patch.log"; status=1; continue; \
	  fi; \
	  python3 scripts/compare_proof.py --new $$tree/rtl/rlc_enc_match.sv --shifts 8 --work $$tree \
	    > $$tree/proof.log 2>&1; \
	  if grep -q '^shifts.* fails ' $$tree/proof.log && grep -q '^FAIL ' $$tree/proof.log; then \
	    echo "$$copy: caught by the proof"; \
	  else \
	    echo "$$copy: NOT caught, see $$tree/proof.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Proof of the tready terms
# ------------------------------------------------------------------------------

# The encoder forms its tready from registers for the 1.2 GHz grade. It is
# proved equal to the kept copy of release 1.4's module in tests/formal,
# and each broken copy in tests/formal/bad must fail the proof.
READY_DIR := $(BUILD)/ready_proof
READY_BAD := $(wildcard tests/formal/bad/*.patch)

.PHONY: check-ready-proof check-ready-proof-bad

check-ready-proof:
	python3 scripts/ready_proof.py --work $(READY_DIR)/rtl

check-ready-proof-bad: check-ready-proof
	@test -n "$(READY_BAD)" || { echo "no broken copies in tests/formal/bad"; exit 1; }
	python3 scripts/ready_proof.py --work $(READY_DIR)/bad --bad $(READY_BAD)

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

# The 1.2 GHz grade's design description is design.json with the core clock
# at 833.3 ps and the grade's functional constraints. The check fails where
# the committed file differs from what the generator writes; the bad case
# gives it design.json, which has the 1.0 GHz clock.
GRADE_ARGS := --period-ns 0.8333 --sdc constraints/$(TOP)_1g2.func.sdc

.PHONY: check-design-grade check-design-grade-bad

check-design-grade:
	python3 scripts/design_grade.py $(GRADE_ARGS) --out design_1g2.json --check

check-design-grade-bad: check-design-grade
	@python3 scripts/design_grade.py $(GRADE_ARGS) --out design.json --check; test $$? -eq 1
	@python3 scripts/design_grade.py $(GRADE_ARGS) --out $(BUILD)/missing.json --check; test $$? -eq 1
	@echo "design grade check rejects both bad cases"

# Both speed grades are signed off on one layout: the 1.2 GHz grade's
# configuration and the 1.0 GHz one.
SIGNOFF_CONFIG      := signoff/$(LEVEL).toml
SIGNOFF_CONFIG_1G2  := signoff/$(LEVEL)_1g2.toml
SIGNOFF_OUT         := $(LAYOUT_BUILD)/signoff

.PHONY: ci ci-function ci-flow ci-early ci-bumps ci-tall

ci: ci-function check-store-bad check-dictoff-bad check-flat-bad check-compare-proof-bad check-ready-proof-bad check-stop check-stop-bad check-held-bad check-decrules check-design-grade-bad ci-flow ci-early ci-bumps flow-check flow-check-test ci-tall

# Both benches, coverage and mutants on the RTL, and the benches again at
# the 1.2 GHz grade's period. The dictionary-off bench is an extra bench of
# the configuration.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	signoff run $(SIGNOFF_CONFIG_1G2) --only design,bench --out $(SIGNOFF_OUT)/function_1g2

# Synthesis, the flow through global placement, and the proof of its netlist
ci-flow: synth macro-views
	$(MAKE) flow-place
	$(MAKE) eq-placed PLACED_NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v

# Every bump over the block lands on a strap of its own net
ci-bumps: check-bump-sources-bad
	$(MAKE) bump-sources BUMP_DEF=$(FLOW_RESULTS)/3_3_place_gp.def BUMP_OUT=$(LAYOUT_BUILD)/bump_sources/placed.toml

# The portrait outline through global placement from the same netlist, its
# floorplan check with the bad inputs of its kind, its bumps and the early
# sign-off run of both its grades
ci-tall: synth macro-views
	$(MAKE) flow-place OUTLINE=tall
	$(MAKE) flow-check flow-check-test ci-bumps ci-early OUTLINE=tall

# Constraints and taps of the placed design
ci-early:
	signoff run $(SIGNOFF_CONFIG_1G2) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early_1g2
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# ------------------------------------------------------------------------------
# Sign-off of the whole level
# ------------------------------------------------------------------------------

# FINAL_VARIANT names the layout that the own checks read: eco, the base
# after its repair round, or the variant of a metal-only change built on it.
FINAL_VARIANT ?= leak
FINAL_RESULTS  = $(FLOW_WORK)/results/asap7/$(TOP)/$(FINAL_VARIANT)
FINAL_NETLIST  = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF     = $(FINAL_RESULTS)/6_final.spef

.PHONY: signoff layout own-checks

# From a clean checkout to GDS and the hand-off views, then the sign-off
# command at both grades, one after the other, and the project's own checks.
# The views come first because sign-off compares the committed ones with
# them. Every step runs even when an earlier check fails, and the target
# fails at the end if any did.
signoff: layout macro-views
	status=0; \
	$(MAKE) handoff HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb HANDOFF_GDS=$(FINAL_RESULTS)/6_final.gds \
	  HANDOFF_DEF=$(FINAL_RESULTS)/6_final.def HANDOFF_SPEF=$(FINAL_SPEF) || status=1; \
	signoff run $(SIGNOFF_CONFIG_1G2) --out $(SIGNOFF_OUT)/full_1g2 || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

layout: synth
	$(MAKE) flow-place
	$(MAKE) flow-final
	$(MAKE) flow-eco
	$(MAKE) flow-leakage

# The spare check holds the base's unused spares, so it reads the base's
# netlists whatever the variant. The power checks depend on the core clock
# and run at each speed grade, one grade at a time, with timed and with
# zero-delay activity. The others run once, and
# the hand-off writes the constraints of both grades. The bad SDF files test
# the annotation checks rather than a grade, so they run at the default one.
own-checks:
	status=0; \
	for target in check-slvt check-gated-flops check-utilization check-spares flow-check \
	              check-reset-x check-scan; do \
	  $(MAKE) $$target CHECK_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	done; \
	$(MAKE) flow-clocks FLOW_CLOCKS_VARIANT=$(FINAL_VARIANT) || status=1; \
	$(MAKE) handoff HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb HANDOFF_GDS=$(FINAL_RESULTS)/6_final.gds \
	  HANDOFF_DEF=$(FINAL_RESULTS)/6_final.def HANDOFF_SPEF=$(FINAL_SPEF) || status=1; \
	for grade in $(GRADES); do \
	  $(MAKE) -j4 check-power GRADE=$$grade CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) || status=1; \
	  $(MAKE) -j4 check-power GRADE=$$grade POWER_ACTIVITY=zero CHECK_NETLIST=$(FINAL_NETLIST) \
	    CHECK_SPEF=$(FINAL_SPEF) || status=1; \
	done; \
	$(MAKE) check-power-sdf-bad CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

versions:
	@$(SYNTH_VERSION) 2>&1 | head -1
	@$(EQ_VERSION) 2>&1 | head -1
	@$(PNR_VERSION) 2>&1 | head -1
	@$(SIM_VERSION) 2>&1 | head -1

clean-synth:
	rm -rf $(SYNTH_DIR)

clean-eq:
	rm -rf $(EQ_DIR)
