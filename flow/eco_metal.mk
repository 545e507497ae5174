# ==============================================================================
# eco_metal.mk                  metal-only change on the routed base
# ==============================================================================

# Tool commands, when this file is run on its own
ifndef ECO_MAP_CMD
include tools/eco.mk
endif

# The base is the routed layout of the timing repair round, and the change
# goes into a variant named after its patch (ECO_PATCH, eco/eco.mk), so
# that the base stays as it is.
ECO_METAL_VARIANT   = $(ECO_NAME)
ECO_METAL_WORK      = $(abspath $(BUILD)/eco/$(ECO_NAME))
ECO_METAL_BASE      = $(FLOW_ECO_RESULTS)
ECO_METAL_RESULTS   = $(FLOW_WORK)/results/asap7/rlc_slice/$(ECO_METAL_VARIANT)
ECO_METAL_REPORTS   = $(FLOW_WORK)/reports/asap7/rlc_slice/$(ECO_METAL_VARIANT)
ECO_METAL_LOGS      = $(FLOW_WORK)/logs/asap7/rlc_slice/$(ECO_METAL_VARIANT)
ECO_METAL_NETLIST  ?= $(abspath $(ECO_NETLIST))
ECO_METAL_LIB_ARGS  = $(addprefix --lib ,$(SYNTH_LIBS))
ECO_METAL_LEF_ARGS  = $(addprefix --lef ,$(LEFS))

# Nets routed again beside the touched ones, where the router stops on a pin
# without access (DRT-1231)
ECO_METAL_REROUTE  ?=

.PHONY: flow-metal-eco metal-eco-patch metal-eco-layers metal-eco-timing metal-eco-windows
.PHONY: metal-eco-patch-test metal-eco-assign-test

flow-metal-eco: eco-patch-given
	$(MAKE) $(ECO_METAL_RESULTS)/6_final.gds $(ECO_METAL_WORK)/layers.txt \
	  $(ECO_METAL_REPORTS)/6_$(ECO_NAME)_endpoints_after.rpt

metal-eco-patch: eco-patch-given
	$(MAKE) $(ECO_METAL_WORK)/changes.txt

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

$(ECO_METAL_BASE)/6_final.v $(ECO_METAL_BASE)/6_final.def $(ECO_METAL_BASE)/6_final.odb $(ECO_METAL_BASE)/6_final.spef:
	@echo "make: $@ is missing; the base comes from make flow-final flow-eco"; exit 1

$(ECO_METAL_WORK)/patch.json: $(ECO_METAL_NETLIST) $(ECO_METAL_BASE)/6_final.v scripts/eco_patch.py scripts/eco_logic.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(ECO_METAL_BASE)/6_final.v --patched $(ECO_METAL_NETLIST) \
	  $(ECO_METAL_LIB_ARGS) --constant scan_en=0 --skip-output 'scan_out*' --skip-output scan_ring_out --out $(@D)

$(ECO_METAL_WORK)/spare_types.txt: $(ECO_METAL_WORK)/spares.txt $(ECO_METAL_BASE)/6_final.def \
    $(ECO_METAL_BASE)/6_final.v scripts/eco_assign.py
	@mkdir -p $(@D)
	python3 scripts/eco_assign.py --base $(ECO_METAL_BASE)/6_final.v --def $(ECO_METAL_BASE)/6_final.def \
	  $(ECO_METAL_LIB_ARGS) $(ECO_METAL_LEF_ARGS) --spare-types $@

# ------------------------------------------------------------------------------
# Spare search
# ------------------------------------------------------------------------------

# Spares are found by their mark (name, tied inputs, open outputs) and must
# come to the count that the spare setting placed, read from the placed
# netlist, the clusters' tie cells included (840 in the layouts of release
# 1.9). A missing netlist leaves the count empty, which the search refuses.
ECO_SPARE_PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.v
ECO_SPARE_MARK   := '^ *[A-Za-z0-9_]+ spare_[a-z0-9_]+ [(]'
ECO_SPARE_COUNT  ?= $(shell grep -cE $(ECO_SPARE_MARK) $(ECO_SPARE_PLACED) 2>/dev/null)
ECO_SPARE_RUN    = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) ECO_STEP=spares \
  ECO_SPARE_COUNT=$(ECO_SPARE_COUNT)

$(ECO_METAL_WORK)/spares.txt: $(ECO_METAL_BASE)/6_final.odb flow/eco_metal.tcl flow/spares.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(ECO_SPARE_RUN) FLOW_VARIANT=$(ECO_METAL_VARIANT) RUN_LOG_NAME_STEM=6_$(ECO_NAME)_spares \
	  ECO_DATABASE=$< ECO_SPARES_LIST=$@
	@test -s $@ || { echo "make: the spare search wrote no list"; exit 1; }

# The search on any routed database, such as a kept release layout
SPARE_SEARCH_DIR ?= $(FLOW_FINAL_RESULTS)
SPARE_SEARCH_OUT ?= $(FLOW_WORK)/spares
SPARE_SEARCH_LIST = $(abspath $(SPARE_SEARCH_OUT))/spares.txt

.PHONY: spare-search metal-eco-spares-bad

spare-search:
	mkdir -p $(SPARE_SEARCH_OUT)
	rm -f $(SPARE_SEARCH_LIST)
	$(ECO_SPARE_RUN) FLOW_VARIANT=spares RUN_LOG_NAME_STEM=6_final_spares \
	  ECO_DATABASE=$(abspath $(SPARE_SEARCH_DIR))/6_final.odb ECO_SPARES_LIST=$(SPARE_SEARCH_LIST)
	@test -s $(SPARE_SEARCH_LIST) || { echo "make: the spare search wrote no list"; exit 1; }

# Each edit of the routed base must stop the search with its own message: a
# live hold pad renamed into a cluster, and a spare inverter whose output
# joins a live net. A count one above the placed spares must stop it too. The name check-spares-bad is the Makefile's own check of
# the spare netlists.
SPARE_BAD_DIR = $(abspath $(SPARE_SEARCH_OUT))/bad

define spare_bad_case
	$(FLOW_MAKE) run FLOW_VARIANT=spares RUN_SCRIPT=$(abspath tests/cases/spares_bad/edit.tcl) \
	  RUN_LOG_NAME_STEM=spares_bad_$(1) SPARES_BAD_EDIT=$(1) \
	  SPARES_BAD_DATABASE=$(SPARE_SEARCH_DIR)/6_final.odb SPARES_BAD_OUT=$(SPARE_BAD_DIR)/$(1).odb \
	  > $(SPARE_BAD_DIR)/$(1)_edit.log 2>&1 || { tail -5 $(SPARE_BAD_DIR)/$(1)_edit.log; exit 1; }
	$(ECO_SPARE_RUN) FLOW_VARIANT=spares RUN_LOG_NAME_STEM=spares_bad_$(1)_search \
	  ECO_DATABASE=$(SPARE_BAD_DIR)/$(1).odb ECO_SPARES_LIST=$(SPARE_BAD_DIR)/$(1).txt \
	  > $(SPARE_BAD_DIR)/$(1).log 2>&1; test $$? -ne 0
	grep -q "FLW-0976.*a spare must have its inputs tied and drive no live net" $(SPARE_BAD_DIR)/$(1).log
	test ! -e $(SPARE_BAD_DIR)/$(1).txt

endef

metal-eco-spares-bad:
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_bad_case,rename)
	$(call spare_bad_case,connect)
	grep -q "spare_lane0_enc_00_delay_1/Y drives the live net" $(SPARE_BAD_DIR)/rename.log
	grep -q "spare_lane0_enc_00_inv_0/Y drives the live net" $(SPARE_BAD_DIR)/connect.log
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) ECO_STEP=spares ECO_SPARE_COUNT=$$(($(ECO_SPARE_COUNT) + 1)) \
	  FLOW_VARIANT=spares RUN_LOG_NAME_STEM=spares_bad_count \
	  ECO_DATABASE=$(abspath $(SPARE_SEARCH_DIR))/6_final.odb ECO_SPARES_LIST=$(SPARE_BAD_DIR)/count.txt \
	  > $(SPARE_BAD_DIR)/count.log 2>&1; test $$? -ne 0
	grep -q "FLW-0977.*$(ECO_SPARE_COUNT) spares found, $$(($(ECO_SPARE_COUNT) + 1)) expected" $(SPARE_BAD_DIR)/count.log
	test ! -e $(SPARE_BAD_DIR)/count.txt
	@echo "the spare search refuses a renamed hold pad, a connected spare and a wrong count"

# Synthesis maps the patch onto the types of the free spares alone.
$(ECO_METAL_WORK)/mapped.v: $(ECO_METAL_WORK)/patch.json $(ECO_METAL_WORK)/spare_types.txt tools/eco_synth.tcl
	$(ECO_MAP_CMD) -top rlc_slice_eco -out $@ -spares "$$(cat $(ECO_METAL_WORK)/spare_types.txt)" \
	  $(addprefix -lib ,$(SLOW_LIBS)) $(ECO_METAL_WORK)/patch.v > $(ECO_METAL_WORK)/mapped.log 2>&1 \
	  || { tail -20 $(ECO_METAL_WORK)/mapped.log; exit 1; }
	@grep -A30 "===" $(ECO_METAL_WORK)/mapped.log | grep -E "cells|_ASAP7_"

$(ECO_METAL_WORK)/changes.txt: $(ECO_METAL_WORK)/mapped.v scripts/eco_assign.py
	python3 scripts/eco_assign.py --base $(ECO_METAL_BASE)/6_final.v --def $(ECO_METAL_BASE)/6_final.def \
	  $(ECO_METAL_LIB_ARGS) $(ECO_METAL_LEF_ARGS) --patch $(ECO_METAL_WORK)/patch.json \
	  --mapped $< --name eco_$(ECO_NAME) --skip-output 'scan_out*' --skip-output scan_ring_out \
	  --changes $@ > $(ECO_METAL_WORK)/assign.log
	@cat $(ECO_METAL_WORK)/assign.log

# ------------------------------------------------------------------------------
# Routing, report and GDS
# ------------------------------------------------------------------------------

# The old database is removed first, so that a failed run cannot leave it
# in place for the next step.
$(ECO_METAL_RESULTS)/6_1_fill.odb: $(ECO_METAL_WORK)/changes.txt $(ECO_METAL_BASE)/6_final.odb \
    $(ECO_METAL_BASE)/6_final.spef flow/eco_metal.tcl
	mkdir -p $(ECO_METAL_RESULTS)
	rm -f $@ $(ECO_METAL_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_METAL_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) \
	  RUN_LOG_NAME_STEM=6_$(ECO_NAME) ECO_NAME=$(ECO_NAME) ECO_DATABASE=$(ECO_METAL_BASE)/6_final.odb \
	  ECO_SPEF=$(ECO_METAL_BASE)/6_final.spef ECO_CHANGES=$(ECO_METAL_WORK)/changes.txt \
	  ECO_SPARES_LIST=$(ECO_METAL_WORK)/spares.txt \
	  $(if $(strip $(ECO_METAL_REROUTE)),ECO_REROUTE="$(ECO_METAL_REROUTE)")
	@test -f $@ -a -f $(ECO_METAL_RESULTS)/6_1_fill.sdc || \
	  { echo "make: the ECO run wrote no database, see $(ECO_METAL_LOGS)/6_$(ECO_NAME).log"; exit 1; }

$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_METAL_RESULTS)/6_1_fill.odb
	rm -f $(ECO_METAL_RESULTS)/6_final.*
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_METAL_VARIANT) do-6_report do-gds
	@test -f $(ECO_METAL_RESULTS)/6_final.def -a -f $@ || \
	  { echo "make: the final report or GDS of the ECO is missing"; exit 1; }
	python3 scripts/gds_dates.py $@

# ------------------------------------------------------------------------------
# Slack of the changed registers and wiring against the base
# ------------------------------------------------------------------------------

metal-eco-timing: eco-patch-given
	$(MAKE) $(ECO_METAL_REPORTS)/6_$(ECO_NAME)_endpoints_after.rpt

$(ECO_METAL_REPORTS)/6_$(ECO_NAME)_endpoints_after.rpt: $(ECO_METAL_RESULTS)/6_final.gds
	rm -f $@
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_METAL_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) \
	  RUN_LOG_NAME_STEM=6_$(ECO_NAME)_timing ECO_STEP=report ECO_CHANGES=$(ECO_METAL_WORK)/changes.txt
	@test -f $@ || { echo "make: no endpoint report, see $(ECO_METAL_LOGS)/6_$(ECO_NAME)_timing.log"; exit 1; }

metal-eco-layers: eco-patch-given
	$(MAKE) $(ECO_METAL_WORK)/layers.txt

$(ECO_METAL_WORK)/layers.txt: $(ECO_METAL_RESULTS)/6_final.gds scripts/eco_layers.py
	python3 scripts/eco_layers.py $(ECO_METAL_BASE)/6_final.def $(ECO_METAL_RESULTS)/6_final.def --report $@

# ------------------------------------------------------------------------------
# Bad input of the patch computation
# ------------------------------------------------------------------------------

# A patched netlist with one register that the change does not touch tied
# to 0 must be refused (exit 2), since the patch would not cover it. With no
# patch given, the base's own synthesized netlist stands in for the patched
# one, so the check needs only the routed base.
ECO_METAL_BAD  = $(abspath $(BUILD)/eco/$(or $(ECO_NAME),base)/bad)
ECO_METAL_FROM = $(if $(ECO_PATCH),$(ECO_METAL_NETLIST),$(abspath $(SYNTH_NETLIST)))

metal-eco-patch-test: $(ECO_METAL_BASE)/6_final.v
	$(if $(ECO_PATCH),$(MAKE) eco-synth)
	mkdir -p $(ECO_METAL_BAD)
	awk '/u_ring\.enables\[0\]\$$/ { held = 1 } held && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); held = 0 } { print }' \
	  $(ECO_METAL_FROM) > $(ECO_METAL_BAD)/patched.v
	! cmp -s $(ECO_METAL_FROM) $(ECO_METAL_BAD)/patched.v
	python3 scripts/eco_patch.py --base $(ECO_METAL_BASE)/6_final.v --patched $(ECO_METAL_BAD)/patched.v \
	  $(ECO_METAL_LIB_ARGS) --constant scan_en=0 --out $(ECO_METAL_BAD) > $(ECO_METAL_BAD)/patch.log 2>&1; \
	  test $$? -eq 2
	grep -q "u_ring.enables\[0\]" $(ECO_METAL_BAD)/patch.log
	@echo "the patch computation refuses a register that differs outside the change"

# A mapped patch with one gate of another function must be refused too. It
# needs a change with at least one AND2 in its mapping, so a patch.
metal-eco-assign-test: eco-patch-given
	$(MAKE) $(ECO_METAL_WORK)/mapped.v
	mkdir -p $(ECO_METAL_BAD)
	sed '0,/AND2x2_/s//OR2x2_/' $(ECO_METAL_WORK)/mapped.v > $(ECO_METAL_BAD)/mapped.v
	! cmp -s $(ECO_METAL_WORK)/mapped.v $(ECO_METAL_BAD)/mapped.v
	python3 scripts/eco_assign.py --base $(ECO_METAL_BASE)/6_final.v --def $(ECO_METAL_BASE)/6_final.def \
	  $(ECO_METAL_LIB_ARGS) $(ECO_METAL_LEF_ARGS) --patch $(ECO_METAL_WORK)/patch.json \
	  --mapped $(ECO_METAL_BAD)/mapped.v --name eco_$(ECO_NAME) --skip-output 'scan_out*' \
	  --skip-output scan_ring_out --changes $(ECO_METAL_BAD)/changes.txt > $(ECO_METAL_BAD)/assign.log 2>&1; \
	  test $$? -eq 2
	grep -q "differs from the patched netlist" $(ECO_METAL_BAD)/assign.log
	@echo "the change list check refuses a patch cell of the wrong function"

# ------------------------------------------------------------------------------
# drc windows that the change's nets cross
# ------------------------------------------------------------------------------

metal-eco-windows: eco-patch-given
	$(MAKE) $(ECO_METAL_WORK)/windows.csv

$(ECO_METAL_WORK)/windows.csv: $(ECO_METAL_WORK)/layers.txt scripts/eco_windows.py
	python3 scripts/eco_windows.py --def $(ECO_METAL_RESULTS)/6_final.def --nets $< --out $@
