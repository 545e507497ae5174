# ==============================================================================
# flow.mk                       layout flow targets
# ==============================================================================

# Tool commands, when this file is run on its own
ifndef PNR_EXE
include tools/tools.mk
endif

FLOW_CONFIG   := $(abspath flow/config.mk)
FLOW_WORK     := $(abspath build/flow)
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/rlc_slice/base
FLOW_NETLIST  ?= $(abspath build/synth/rlc_slice.v)
FLOW_SDC      ?= $(abspath constraints/rlc_slice.func.sdc)
FLOW_THREADS  ?= 8
FLOW_STAGE    ?= 3_3_place_gp

# The platform sets its own list of cells not to use, so this one goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-place flow-check flow-check-test flow-picture

# ------------------------------------------------------------------------------
# Through global placement
# ------------------------------------------------------------------------------

flow-place:
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(dir $(FLOW_SDC))*.sdc $(FLOW_RESULTS)/
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_RESULTS)/$(FLOW_STAGE).odb

# ------------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ------------------------------------------------------------------------------

# The netlist copy of the run, since synthesis may have moved on since
FLOW_PLACED  = $(FLOW_RESULTS)/3_3_place_gp.def
FLOW_USED    = $(FLOW_RESULTS)/1_2_yosys.v
FLOW_CHECK   = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash \
  scripts/check_floorplan.tcl
FLOW_BAD_DEF = $(FLOW_WORK)/check/bad.def

flow-check:
	CHECK_DEF=$(FLOW_PLACED) CHECK_NETLIST=$(FLOW_USED) CHECK_CONFIG=$(FLOW_CONFIG) \
	  $(FLOW_CHECK)

# The check must find the faults of both bad cases, and end with 1 (faults)
# rather than 2 (could not run).
flow-check-test:
	mkdir -p $(dir $(FLOW_BAD_DEF))
	sed -f tests/cases/floorplan_bad_def.sed $(FLOW_PLACED) > $(FLOW_BAD_DEF)
	CHECK_DEF=$(FLOW_BAD_DEF) CHECK_NETLIST=$(FLOW_USED) CHECK_CONFIG=$(FLOW_CONFIG) \
	  $(FLOW_CHECK) > $(FLOW_WORK)/check/bad_def.log; test $$? -eq 1
	grep -q "orientation R90" $(FLOW_WORK)/check/bad_def.log
	grep -q "port clk is on the south edge" $(FLOW_WORK)/check/bad_def.log
	grep -q "M7 reservation strips" $(FLOW_WORK)/check/bad_def.log
	grep -q "leads back to" $(FLOW_WORK)/check/bad_def.log
	CHECK_DEF=$(FLOW_PLACED) CHECK_NETLIST=$(FLOW_USED) \
	  CHECK_CONFIG=$(abspath tests/cases/floorplan_bad_settings.mk) \
	  $(FLOW_CHECK) > $(FLOW_WORK)/check/bad_settings.log; test $$? -eq 1
	grep -q "starting utilization .* is not within one point" $(FLOW_WORK)/check/bad_settings.log
	grep -q "MAX_ROUTING_LAYER M8 is above M7" $(FLOW_WORK)/check/bad_settings.log
	grep -q "is not a third" $(FLOW_WORK)/check/bad_settings.log
	@echo "floorplan check rejects both bad cases"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

flow-picture:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_PLACED) \
	  PICTURE_FILE=$(FLOW_WORK)/rlc_slice_placed.png \
	  openroad -exit -no_init -no_splash flow/picture.tcl
