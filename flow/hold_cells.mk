# ==============================================================================
# hold_cells.mk                 hold cells and padded paths of a layout
# ==============================================================================

# HOLD_CELLS_WORK is a flow work folder, possibly a kept copy that must stay
# as it is. Every stage's database is listed, and the final layout (variant
# leak unless HOLD_CELLS_VARIANT says otherwise) is timed with its extracted
# parasitics in each mode. The reports and
# tables go to HOLD_CELLS_OUT and the logs to FLOW_WORK.
HOLD_CELLS_WORK    ?= $(FLOW_WORK)
HOLD_CELLS_OUT     ?= $(FLOW_WORK)/hold_cells
HOLD_CELLS_THREADS ?= 4
HOLD_CELLS_RESULTS  = $(HOLD_CELLS_WORK)/results/asap7/rlc_slice

# The timed layout: leak (final), eco or base, each with its own parasitics
HOLD_CELLS_VARIANT ?= leak

# Stages in flow order as name=database. The tree and its repair share one
# database (4_1_cts and 4_cts are the same file).
HOLD_CELLS_STAGES ?= 3_3_place_gp=base/3_3_place_gp 3_4_place_resized=base/3_4_place_resized \
  3_place=base/3_place 4_1_cts=base/4_1_cts 4_cts=base/4_cts 5_1_grt=base/5_1_grt \
  6_final=base/6_final eco=eco/6_final leak=leak/6_final

HOLD_CELLS_MODES     ?= func shift
HOLD_CELLS_SDC_func  := constraints/rlc_slice_1g2.func.sdc
HOLD_CELLS_SDC_shift := constraints/rlc_slice.shift.sdc
HOLD_CELLS_FIRST      = $(firstword $(HOLD_CELLS_MODES))

HOLD_CELLS_RUN = $(FLOW_MAKE) run NUM_CORES=$(HOLD_CELLS_THREADS) FLOW_VARIANT=hold_cells \
  RUN_SCRIPT=$(abspath scripts/hold_cells.tcl)

HOLD_CELLS_LISTS = $(foreach entry,$(HOLD_CELLS_STAGES),\
  $(word 1,$(subst =, ,$(entry)))=$(HOLD_CELLS_OUT)/$(word 1,$(subst =, ,$(entry))).tsv)

.PHONY: flow-hold-cells flow-hold-cells-bad

# ------------------------------------------------------------------------------
# Instances of each stage
# ------------------------------------------------------------------------------

define hold_cells_list
	$(HOLD_CELLS_RUN) RUN_LOG_NAME_STEM=list_$(word 1,$(subst =, ,$(1))) HOLD_CELLS_STEP=list \
	  HOLD_CELLS_DATABASE=$(HOLD_CELLS_RESULTS)/$(word 2,$(subst =, ,$(1))).odb \
	  HOLD_CELLS_LIST=$(HOLD_CELLS_OUT)/$(word 1,$(subst =, ,$(1))).tsv > /dev/null

endef

# ------------------------------------------------------------------------------
# Timing of each mode
# ------------------------------------------------------------------------------

define hold_cells_mode
	$(HOLD_CELLS_RUN) RUN_LOG_NAME_STEM=time_$(1) HOLD_CELLS_STEP=time HOLD_CELLS_MODE=$(1) \
	  FLOW_CONSTRAINTS=$(abspath $(or $(HOLD_CELLS_SDC_$(1)),$(error no constraints for mode $(1)))) \
	  HOLD_CELLS_DATABASE=$(HOLD_CELLS_RESULTS)/$(HOLD_CELLS_VARIANT)/6_final.odb \
	  HOLD_CELLS_SPEF=$(HOLD_CELLS_RESULTS)/$(HOLD_CELLS_VARIANT)/6_final.spef \
	  HOLD_CELLS_NETLIST=$(HOLD_CELLS_RESULTS)/$(HOLD_CELLS_VARIANT)/6_final.v \
	  HOLD_CELLS_STAGES="$(strip $(HOLD_CELLS_LISTS))" HOLD_CELLS_OUT=$(HOLD_CELLS_OUT) \
	  $(if $(filter-out $(HOLD_CELLS_FIRST),$(1)),HOLD_CELLS_FIRST=$(HOLD_CELLS_FIRST)=$(HOLD_CELLS_OUT)) \
	  > /dev/null

endef

flow-hold-cells:
	mkdir -p $(HOLD_CELLS_OUT)
	$(foreach entry,$(HOLD_CELLS_STAGES),$(call hold_cells_list,$(entry)))
	$(foreach mode,$(HOLD_CELLS_MODES),$(call hold_cells_mode,$(mode)))
	@grep -h "^PASS" $(foreach mode,$(HOLD_CELLS_MODES),$(HOLD_CELLS_OUT)/hold_cells_$(mode).rpt)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A stage database that does not exist must end the run with the script's
# own message.
flow-hold-cells-bad:
	mkdir -p $(HOLD_CELLS_OUT)/bad
	$(HOLD_CELLS_RUN) RUN_LOG_NAME_STEM=list_bad HOLD_CELLS_STEP=list \
	  HOLD_CELLS_DATABASE=$(HOLD_CELLS_RESULTS)/base/missing.odb \
	  HOLD_CELLS_LIST=$(HOLD_CELLS_OUT)/bad/missing.tsv > $(HOLD_CELLS_OUT)/bad/database.log 2>&1; \
	  test $$? -ne 0
	grep -q "FLW-0981.*missing.odb is missing or empty" $(HOLD_CELLS_OUT)/bad/database.log
	@echo "hold cell report rejects a missing stage database"

# ------------------------------------------------------------------------------
# Worst setup paths of a placement
# ------------------------------------------------------------------------------

# PLACE_PATHS_STAGE names a placement database (3_3_place_gp,
# 3_4_place_resized or 3_place), timed as placement timed it. PLACE_PATHS_TO
# (a pin pattern) limits the report to those endpoints.
PLACE_PATHS_STAGE ?= 3_place
PLACE_PATHS_COUNT ?= 12
PLACE_PATHS_TO    ?=
PLACE_PATHS_NAME   = $(PLACE_PATHS_STAGE)$(if $(PLACE_PATHS_TO),_to)

.PHONY: flow-place-paths

flow-place-paths:
	mkdir -p $(HOLD_CELLS_OUT)
	$(FLOW_MAKE) run NUM_CORES=$(HOLD_CELLS_THREADS) FLOW_VARIANT=hold_cells \
	  RUN_SCRIPT=$(abspath scripts/place_paths.tcl) RUN_LOG_NAME_STEM=paths_$(PLACE_PATHS_NAME) \
	  FLOW_CONSTRAINTS=$(abspath $(HOLD_CELLS_SDC_func)) PLACE_PATHS_COUNT=$(PLACE_PATHS_COUNT) \
	  PLACE_PATHS_TO='$(PLACE_PATHS_TO)' \
	  PLACE_PATHS_DATABASE=$(HOLD_CELLS_RESULTS)/base/$(PLACE_PATHS_STAGE).odb \
	  PLACE_PATHS_REPORT=$(HOLD_CELLS_OUT)/$(PLACE_PATHS_NAME)_paths.rpt > /dev/null
