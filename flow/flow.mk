# ==============================================================================
# flow.mk                       layout flow targets
# ==============================================================================

# Tool commands, when this file is run on its own
ifndef PNR_EXE
include tools/tools.mk
endif

# The outline's own settings (OUTLINE, see the Makefile) are read by the
# flow's settings file after its own.
LAYOUT_BUILD  ?= build
FLOW_CONFIG   := $(abspath flow/config.mk)
FLOW_SETTINGS := $(FLOW_CONFIG) $(if $(OUTLINE),$(abspath flow/outline_$(OUTLINE).mk))
FLOW_WORK     := $(abspath $(LAYOUT_BUILD)/flow)
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/rlc_slice/base
FLOW_NETLIST  ?= $(abspath build/synth/rlc_slice.v)
FLOW_SDC      ?= $(abspath constraints/rlc_slice_1g2.func.sdc)
FLOW_THREADS  ?= 8
FLOW_STAGE    ?= 3_3_place_gp

# The platform sets its own list of cells not to use, so this one goes on the
# command line. DFFHQx4 has no scan twin. The platform's list bars every xp
# cell, and this one bars only the families below. The hold cells HB1xp67 to
# HB4xp67 are among them and are freed for hold repair alone (HOLD_CELLS). At
# the fast corner HB2xp67 to HB4xp67 give 1.3 to 2.3 times a BUFx2's delay in
# one cell, and HB1xp67 about the same delay in 20% less area.
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* N*xp*_ASAP7* \
                 X*xp*_ASAP7* MAJIxp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4* HB*xp67_ASAP7*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_OUTLINE=$(OUTLINE) WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_TOOL_HOOKS=$(abspath $(PNR_HOOKS)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# FLOW_FROM=stage runs that stage again and every later one, where its
# settings or hooks changed: resize, cts, grt, route, fill or final.
FLOW_FROM    ?=
FLOW_REDO_resize = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
FLOW_REDO_cts    = do-4_1_cts do-4_cts
FLOW_REDO_grt    = do-5_1_grt
FLOW_REDO_route  = do-5_2_route
FLOW_REDO_fill   = do-5_3_fillcell do-5_route do-5_route.sdc
FLOW_REDO_final  = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
FLOW_REDO        = $(if $(FLOW_FROM),$(or $(FLOW_REDO_$(FLOW_FROM)),\
                     $(error FLOW_FROM=$(FLOW_FROM) is not a stage)))

.PHONY: flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-clocks flow-paths
.PHONY: flow-check flow-check-test flow-picture flow-picture-routed flow-picture-clock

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
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

# Each target runs only the stages whose inputs are newer than their results.
flow-cts:
	$(if $(FLOW_REDO),$(FLOW_MAKE) $(FLOW_REDO))
	$(FLOW_MAKE) $(FLOW_RESULTS)/4_cts.odb

# Through global route, where a floorplan is judged before detailed routing
flow-grt:
	$(if $(FLOW_REDO),$(FLOW_MAKE) $(FLOW_REDO))
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb

flow-route:
	$(if $(FLOW_REDO),$(FLOW_MAKE) $(FLOW_REDO))
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_route.odb

# The stream writer stamps the time of the run into the GDS; zeroed dates
# make two builds of one commit byte-identical.
flow-final:
	$(if $(FLOW_REDO),$(FLOW_MAKE) $(FLOW_REDO))
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds
	python3 scripts/gds_dates.py $(FLOW_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# ECO on the final database
# ------------------------------------------------------------------------------

# The round reads the routed design and its extracted parasitics, and writes
# the database of the next step into a variant of its own, from which the
# flow's final report and GDS merge make 6_final.* there.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/rlc_slice/eco

# The final layout is that of the leakage stage after the repair round.
FLOW_FINAL_RESULTS = $(FLOW_WORK)/results/asap7/rlc_slice/leak

flow-eco:
	mkdir -p $(FLOW_ECO_RESULTS)
	$(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_DATABASE=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	python3 scripts/gds_dates.py $(FLOW_ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Leakage recovery on the repaired database
# ------------------------------------------------------------------------------

# The stage reads the repair round's final database and its parasitics, and
# moves cells to slower threshold voltages in a variant of its own. The old
# results go first, so that a failed run leaves none behind.
FLOW_LEAKAGE_RESULTS = $(FLOW_WORK)/results/asap7/rlc_slice/leak

.PHONY: flow-leakage

flow-leakage:
	rm -rf $(FLOW_LEAKAGE_RESULTS)
	mkdir -p $(FLOW_LEAKAGE_RESULTS)
	$(FLOW_MAKE) FLOW_VARIANT=leak run RUN_SCRIPT=$(abspath flow/leakage.tcl) RUN_LOG_NAME_STEM=6_leakage \
	  LEAKAGE_DATABASE=$(FLOW_ECO_RESULTS)/6_final.odb LEAKAGE_SPEF=$(FLOW_ECO_RESULTS)/6_final.spef
	$(FLOW_MAKE) FLOW_VARIANT=leak do-6_report do-gds
	python3 scripts/gds_dates.py $(FLOW_LEAKAGE_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Clock report of a database
# ------------------------------------------------------------------------------

# FLOW_CLOCKS_STAGE names the database (4_cts, 5_route, 6_final); the final
# one is timed with its extracted parasitics, the others with estimates.
FLOW_CLOCKS_STAGE   ?= 6_final
FLOW_CLOCKS_VARIANT ?= base
FLOW_CLOCKS_DIR      = $(FLOW_WORK)/results/asap7/rlc_slice/$(FLOW_CLOCKS_VARIANT)

flow-clocks:
	$(FLOW_MAKE) run FLOW_VARIANT=$(FLOW_CLOCKS_VARIANT) RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=$(FLOW_CLOCKS_STAGE)_clocks CLOCK_REPORT_NAME=$(FLOW_CLOCKS_STAGE) \
	  CLOCK_REPORT_DATABASE=$(FLOW_CLOCKS_DIR)/$(FLOW_CLOCKS_STAGE).odb \
	  $(if $(filter 6_final,$(FLOW_CLOCKS_STAGE)),CLOCK_REPORT_SPEF=$(FLOW_CLOCKS_DIR)/6_final.spef)

# ------------------------------------------------------------------------------
# Setup slack by path group of a database
# ------------------------------------------------------------------------------

# FLOW_PATHS_STAGE names the database (3_place, 4_cts, 5_1_grt, 6_final); the
# final one is timed with its extracted parasitics, the others with estimates.
# The report goes to the variant's reports folder as STAGE_path_groups.rpt.
FLOW_PATHS_STAGE   ?= 3_place
FLOW_PATHS_VARIANT ?= base
FLOW_PATHS_DIR      = $(FLOW_WORK)/results/asap7/rlc_slice/$(FLOW_PATHS_VARIANT)

flow-paths:
	$(FLOW_MAKE) run FLOW_VARIANT=$(FLOW_PATHS_VARIANT) RUN_SCRIPT=$(abspath scripts/path_groups.tcl) \
	  RUN_LOG_NAME_STEM=$(FLOW_PATHS_STAGE)_path_groups PATH_GROUPS_NAME=$(FLOW_PATHS_STAGE) \
	  PATH_GROUPS_DATABASE=$(FLOW_PATHS_DIR)/$(FLOW_PATHS_STAGE).odb \
	  PATH_GROUPS_CLOCKS=$(if $(filter 2_% 3_%,$(FLOW_PATHS_STAGE)),ideal,propagated) \
	  PATH_GROUPS_ESTIMATE=$(if $(filter 5_%,$(FLOW_PATHS_STAGE)),global_routing,placement) \
	  $(if $(filter 6_final,$(FLOW_PATHS_STAGE)),PATH_GROUPS_SPEF=$(FLOW_PATHS_DIR)/6_final.spef)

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
	CHECK_DEF=$(FLOW_PLACED) CHECK_NETLIST=$(FLOW_USED) CHECK_CONFIG="$(FLOW_SETTINGS)" \
	  $(FLOW_CHECK)

# The check must find the faults of both bad cases of the outline, and end
# with 1 (faults) rather than 2 (could not run). The portrait outline's bad
# settings are read after its own.
flow-check-test:
	mkdir -p $(dir $(FLOW_BAD_DEF))
ifeq ($(OUTLINE),tall)
	sed -f tests/cases/floorplan_bad_def_tall.sed $(FLOW_PLACED) > $(FLOW_BAD_DEF)
	CHECK_DEF=$(FLOW_BAD_DEF) CHECK_NETLIST=$(FLOW_USED) CHECK_CONFIG="$(FLOW_SETTINGS)" \
	  $(FLOW_CHECK) > $(FLOW_WORK)/check/bad_def.log; test $$? -eq 1
	grep -q "columns are not enc0, dec0, dec1, enc1 from west to east" $(FLOW_WORK)/check/bad_def.log
	grep -q "lane 1 dec dictionary is not above its history banks" $(FLOW_WORK)/check/bad_def.log
	grep -q "orientation R90" $(FLOW_WORK)/check/bad_def.log
	grep -q "lane 1 enc stack is split" $(FLOW_WORK)/check/bad_def.log
	grep -q "port clk is on the south edge" $(FLOW_WORK)/check/bad_def.log
	grep -q "port scan_in.8. at .* is beside the west macro stack" $(FLOW_WORK)/check/bad_def.log
	grep -q "pix_dec1 pins lie outside the dec1 column span" $(FLOW_WORK)/check/bad_def.log
	grep -q "placed die width 143.824 um is not a whole number of 1.728 um steps" $(FLOW_WORK)/check/bad_def.log
	grep -q "die margin on the east side is 2.560 um, not 2.16 um" $(FLOW_WORK)/check/bad_def.log
	CHECK_DEF=$(FLOW_PLACED) CHECK_NETLIST=$(FLOW_USED) \
	  CHECK_CONFIG="$(FLOW_SETTINGS) $(abspath tests/cases/floorplan_bad_settings_tall.mk)" \
	  $(FLOW_CHECK) > $(FLOW_WORK)/check/bad_settings.log; test $$? -eq 1
	grep -q "placed die .* is not the DIE_AREA die" $(FLOW_WORK)/check/bad_settings.log
	grep -q "DIE_AREA die width to height 1 to 1.505 is outside" $(FLOW_WORK)/check/bad_settings.log
	grep -q "placed die area .* um2 is over 32000 um2" $(FLOW_WORK)/check/bad_settings.log
	@echo "floorplan check rejects both bad cases of the portrait outline"
else
	sed -f tests/cases/floorplan_bad_def.sed $(FLOW_PLACED) > $(FLOW_BAD_DEF)
	CHECK_DEF=$(FLOW_BAD_DEF) CHECK_NETLIST=$(FLOW_USED) CHECK_CONFIG="$(FLOW_SETTINGS)" \
	  $(FLOW_CHECK) > $(FLOW_WORK)/check/bad_def.log; test $$? -eq 1
	grep -q "orientation R90" $(FLOW_WORK)/check/bad_def.log
	grep -q "port clk is on the south edge" $(FLOW_WORK)/check/bad_def.log
	grep -q "M7 reservation strips" $(FLOW_WORK)/check/bad_def.log
	grep -q "leads back to" $(FLOW_WORK)/check/bad_def.log
	grep -q "spare flop .* has an input that no spare tie-low cell holds" $(FLOW_WORK)/check/bad_def.log
	CHECK_DEF=$(FLOW_PLACED) CHECK_NETLIST=$(FLOW_USED) \
	  CHECK_CONFIG=$(abspath tests/cases/floorplan_bad_settings.mk) \
	  $(FLOW_CHECK) > $(FLOW_WORK)/check/bad_settings.log; test $$? -eq 1
	grep -q "starting utilization .* is outside 54% to 56.0%" $(FLOW_WORK)/check/bad_settings.log
	grep -q "MAX_ROUTING_LAYER M8 is above M7" $(FLOW_WORK)/check/bad_settings.log
	grep -q "is not a third" $(FLOW_WORK)/check/bad_settings.log
	@echo "floorplan check rejects both bad cases"
endif

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

flow-picture:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_PLACED) \
	  PICTURE_FILE=$(FLOW_WORK)/rlc_slice_placed.png \
	  openroad -exit -no_init -no_splash flow/picture.tcl

# The router draws no picture, so the DEF goes to OpenROAD.
FLOW_ROUTED_DEF ?= $(FLOW_FINAL_RESULTS)/6_final.def

flow-picture-routed:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_ROUTED_DEF) \
	  PICTURE_FILE=$(FLOW_WORK)/rlc_slice_routed.png \
	  openroad -exit -no_init -no_splash flow/picture.tcl

# Clock nets and the cells that drive them, over the macros
flow-picture-clock:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_ROUTED_DEF) \
	  PICTURE_FILE=$(FLOW_WORK)/rlc_slice_clock.png \
	  openroad -exit -no_init -no_splash flow/picture_clock.tcl
