# ==============================================================================
# eco_dictoff.mk                dictionary-off change as a metal-only ECO
# ==============================================================================

# Tool commands, when this file is run on its own
ifndef ECO_MAP_CMD
include tools/eco.mk
endif

# The base is the routed layout of the timing repair round, and the change
# goes into a variant of its own, so that the base stays as it is.
ECO_DICTOFF_VARIANT  := dictoff
ECO_DICTOFF_WORK     := $(abspath $(BUILD)/eco/dictoff)
ECO_DICTOFF_BASE      = $(FLOW_ECO_RESULTS)
ECO_DICTOFF_RESULTS   = $(FLOW_WORK)/results/asap7/rlc_slice/$(ECO_DICTOFF_VARIANT)
ECO_DICTOFF_REPORTS   = $(FLOW_WORK)/reports/asap7/rlc_slice/$(ECO_DICTOFF_VARIANT)
ECO_DICTOFF_LOGS      = $(FLOW_WORK)/logs/asap7/rlc_slice/$(ECO_DICTOFF_VARIANT)
ECO_DICTOFF_NETLIST  ?= $(abspath $(ECO_NETLIST))
ECO_DICTOFF_LIB_ARGS  = $(addprefix --lib ,$(SYNTH_LIBS))
ECO_DICTOFF_LEF_ARGS  = $(addprefix --lef ,$(LEFS))

# Nets routed again beside the touched ones, where the router stops on a pin
# without access (DRT-1231)
ECO_DICTOFF_REROUTE  ?=

.PHONY: flow-dictoff dictoff-patch dictoff-layers dictoff-timing dictoff-patch-test dictoff-windows

flow-dictoff: $(ECO_DICTOFF_RESULTS)/6_final.gds $(ECO_DICTOFF_WORK)/layers.txt \
    $(ECO_DICTOFF_REPORTS)/6_dictoff_endpoints_after.rpt

dictoff-patch: $(ECO_DICTOFF_WORK)/changes.txt

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

$(ECO_DICTOFF_BASE)/6_final.v $(ECO_DICTOFF_BASE)/6_final.def $(ECO_DICTOFF_BASE)/6_final.odb $(ECO_DICTOFF_BASE)/6_final.spef:
	@echo "make: $@ is missing; the base comes from make flow-final flow-eco"; exit 1

$(ECO_DICTOFF_WORK)/patch.json: $(ECO_DICTOFF_NETLIST) $(ECO_DICTOFF_BASE)/6_final.v scripts/eco_patch.py scripts/eco_logic.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(ECO_DICTOFF_BASE)/6_final.v --patched $(ECO_DICTOFF_NETLIST) \
	  $(ECO_DICTOFF_LIB_ARGS) --constant scan_en=0 --skip-output 'scan_out*' --skip-output scan_ring_out --out $(@D)

$(ECO_DICTOFF_WORK)/spare_types.txt: $(ECO_DICTOFF_BASE)/6_final.def $(ECO_DICTOFF_BASE)/6_final.v scripts/eco_assign.py
	@mkdir -p $(@D)
	python3 scripts/eco_assign.py --base $(ECO_DICTOFF_BASE)/6_final.v --def $(ECO_DICTOFF_BASE)/6_final.def \
	  $(ECO_DICTOFF_LIB_ARGS) $(ECO_DICTOFF_LEF_ARGS) --spare-types $@

# Synthesis maps the patch onto the types of the free spares alone.
$(ECO_DICTOFF_WORK)/mapped.v: $(ECO_DICTOFF_WORK)/patch.json $(ECO_DICTOFF_WORK)/spare_types.txt tools/eco_synth.tcl
	$(ECO_MAP_CMD) -top rlc_slice_eco -out $@ -spares "$$(cat $(ECO_DICTOFF_WORK)/spare_types.txt)" \
	  $(addprefix -lib ,$(SLOW_LIBS)) $(ECO_DICTOFF_WORK)/patch.v > $(ECO_DICTOFF_WORK)/mapped.log 2>&1 \
	  || { tail -20 $(ECO_DICTOFF_WORK)/mapped.log; exit 1; }
	@grep -A30 "===" $(ECO_DICTOFF_WORK)/mapped.log | grep -E "cells|_ASAP7_"

$(ECO_DICTOFF_WORK)/changes.txt: $(ECO_DICTOFF_WORK)/mapped.v scripts/eco_assign.py
	python3 scripts/eco_assign.py --base $(ECO_DICTOFF_BASE)/6_final.v --def $(ECO_DICTOFF_BASE)/6_final.def \
	  $(ECO_DICTOFF_LIB_ARGS) $(ECO_DICTOFF_LEF_ARGS) --patch $(ECO_DICTOFF_WORK)/patch.json \
	  --mapped $< --name eco_dictoff --skip-output 'scan_out*' --skip-output scan_ring_out \
	  --changes $@ > $(ECO_DICTOFF_WORK)/assign.log
	@cat $(ECO_DICTOFF_WORK)/assign.log

# ------------------------------------------------------------------------------
# Routing, report and GDS
# ------------------------------------------------------------------------------

# The old database is removed first, so that a failed run cannot leave it
# in place for the next step.
$(ECO_DICTOFF_RESULTS)/6_1_fill.odb: $(ECO_DICTOFF_WORK)/changes.txt $(ECO_DICTOFF_BASE)/6_final.odb \
    $(ECO_DICTOFF_BASE)/6_final.spef flow/eco_dictoff.tcl
	mkdir -p $(ECO_DICTOFF_RESULTS)
	rm -f $@ $(ECO_DICTOFF_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_DICTOFF_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_dictoff.tcl) \
	  RUN_LOG_NAME_STEM=6_dictoff ECO_DATABASE=$(ECO_DICTOFF_BASE)/6_final.odb \
	  ECO_SPEF=$(ECO_DICTOFF_BASE)/6_final.spef ECO_CHANGES=$(ECO_DICTOFF_WORK)/changes.txt \
	  $(if $(strip $(ECO_DICTOFF_REROUTE)),ECO_REROUTE="$(ECO_DICTOFF_REROUTE)")
	@test -f $@ -a -f $(ECO_DICTOFF_RESULTS)/6_1_fill.sdc || \
	  { echo "make: the ECO run wrote no database, see $(ECO_DICTOFF_LOGS)/6_dictoff.log"; exit 1; }

$(ECO_DICTOFF_RESULTS)/6_final.gds: $(ECO_DICTOFF_RESULTS)/6_1_fill.odb
	rm -f $(ECO_DICTOFF_RESULTS)/6_final.*
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_DICTOFF_VARIANT) do-6_report do-gds
	@test -f $(ECO_DICTOFF_RESULTS)/6_final.def -a -f $@ || \
	  { echo "make: the final report or GDS of the ECO is missing"; exit 1; }
	python3 scripts/gds_dates.py $@

# ------------------------------------------------------------------------------
# Slack of the changed registers and wiring against the base
# ------------------------------------------------------------------------------

dictoff-timing: $(ECO_DICTOFF_REPORTS)/6_dictoff_endpoints_after.rpt

$(ECO_DICTOFF_REPORTS)/6_dictoff_endpoints_after.rpt: $(ECO_DICTOFF_RESULTS)/6_final.gds
	rm -f $@
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_DICTOFF_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_dictoff.tcl) \
	  RUN_LOG_NAME_STEM=6_dictoff_timing ECO_STEP=report ECO_CHANGES=$(ECO_DICTOFF_WORK)/changes.txt
	@test -f $@ || { echo "make: no endpoint report, see $(ECO_DICTOFF_LOGS)/6_dictoff_timing.log"; exit 1; }

dictoff-layers: $(ECO_DICTOFF_WORK)/layers.txt

$(ECO_DICTOFF_WORK)/layers.txt: $(ECO_DICTOFF_RESULTS)/6_final.gds scripts/eco_layers.py
	python3 scripts/eco_layers.py $(ECO_DICTOFF_BASE)/6_final.def $(ECO_DICTOFF_RESULTS)/6_final.def --report $@

# ------------------------------------------------------------------------------
# Bad input of the patch computation
# ------------------------------------------------------------------------------

# The patched netlist with one register that the change does not touch tied
# to 0 must be refused (exit 2), since the patch would not cover it, and so
# must a mapped patch with one gate of another function.
ECO_DICTOFF_BAD := $(ECO_DICTOFF_WORK)/bad

dictoff-patch-test: $(ECO_DICTOFF_NETLIST) $(ECO_DICTOFF_BASE)/6_final.v $(ECO_DICTOFF_WORK)/mapped.v
	mkdir -p $(ECO_DICTOFF_BAD)
	awk '/u_ring\.enables\[0\]\$$/ { held = 1 } held && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); held = 0 } { print }' \
	  $(ECO_DICTOFF_NETLIST) > $(ECO_DICTOFF_BAD)/patched.v
	! cmp -s $(ECO_DICTOFF_NETLIST) $(ECO_DICTOFF_BAD)/patched.v
	python3 scripts/eco_patch.py --base $(ECO_DICTOFF_BASE)/6_final.v --patched $(ECO_DICTOFF_BAD)/patched.v \
	  $(ECO_DICTOFF_LIB_ARGS) --constant scan_en=0 --out $(ECO_DICTOFF_BAD) > $(ECO_DICTOFF_BAD)/patch.log 2>&1; \
	  test $$? -eq 2
	grep -q "u_ring.enables\[0\]" $(ECO_DICTOFF_BAD)/patch.log
	@echo "the patch computation refuses a register that differs outside the change"
	sed '0,/AND2x2_/s//OR2x2_/' $(ECO_DICTOFF_WORK)/mapped.v > $(ECO_DICTOFF_BAD)/mapped.v
	! cmp -s $(ECO_DICTOFF_WORK)/mapped.v $(ECO_DICTOFF_BAD)/mapped.v
	python3 scripts/eco_assign.py --base $(ECO_DICTOFF_BASE)/6_final.v --def $(ECO_DICTOFF_BASE)/6_final.def \
	  $(ECO_DICTOFF_LIB_ARGS) $(ECO_DICTOFF_LEF_ARGS) --patch $(ECO_DICTOFF_WORK)/patch.json \
	  --mapped $(ECO_DICTOFF_BAD)/mapped.v --name eco_dictoff --skip-output 'scan_out*' \
	  --skip-output scan_ring_out --changes $(ECO_DICTOFF_BAD)/changes.txt > $(ECO_DICTOFF_BAD)/assign.log 2>&1; \
	  test $$? -eq 2
	grep -q "differs from the patched netlist" $(ECO_DICTOFF_BAD)/assign.log
	@echo "the change list check refuses a patch cell of the wrong function"

# ------------------------------------------------------------------------------
# drc windows that the change's nets cross
# ------------------------------------------------------------------------------

dictoff-windows: $(ECO_DICTOFF_WORK)/windows.csv

$(ECO_DICTOFF_WORK)/windows.csv: $(ECO_DICTOFF_WORK)/layers.txt scripts/eco_windows.py
	python3 scripts/eco_windows.py --def $(ECO_DICTOFF_RESULTS)/6_final.def --nets $< --out $@
