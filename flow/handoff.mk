# ==============================================================================
# handoff.mk                    hand-off views of the final layout
# ==============================================================================

# The views come from the final database of the repair round. The placed
# DEF still holds the M7 routing blockages, which the final DEF drops.
HANDOFF_DIR         ?= $(LAYOUT_BUILD)/handoff
HANDOFF_ODB         ?= $(FLOW_FINAL_RESULTS)/6_final.odb
HANDOFF_GDS         ?= $(FLOW_FINAL_RESULTS)/6_final.gds
HANDOFF_DEF         ?= $(FLOW_FINAL_RESULTS)/6_final.def
HANDOFF_SPEF        ?= $(FLOW_FINAL_RESULTS)/6_final.spef
HANDOFF_RESERVE_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
HANDOFF_CORNERS     := slow typical fast
HANDOFF_TECH_LEF    := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CASES       := tests/cases/handoff

# Libraries of each corner in every Vt flavour. The release of each group is
# named, since the kit holds two of one group at FF. The macros have their
# typical views only, which stand in at every corner.
HANDOFF_RELEASES := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
corner_libs = $(foreach vt,$(VT_LIST),$(foreach release,$(HANDOFF_RELEASES),$(wildcard \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(release)).lib*)))
HANDOFF_LIBS_slow    = $(call corner_libs,SS)
HANDOFF_LIBS_typical = $(call corner_libs,TT)
HANDOFF_LIBS_fast    = $(call corner_libs,FF)

# Functional constraints of each speed grade, and scan shift, which is the
# same in both
HANDOFF_SDCS := $(notdir $(foreach grade,$(GRADES),$(GRADE_SDC_$(grade)))) $(TOP).shift.sdc

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(TOP).$(corner),.lib .spef)) \
                 $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS))

HANDOFF_SESSION = HANDOFF_DESIGN=$(TOP) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_SPEF=$(HANDOFF_SPEF) $(PNR_EXE) -exit -no_init -no_splash flow/handoff.tcl

# The writers put the router's name and version on the first line of each
# file. The line is dropped from the abstract, the timing views and the
# constraints, because they are committed and sign-off compares the abstract
# and the constraints byte for byte with the ones built here.
HANDOFF_UNSTAMP = sed -i '1{/generated-by: /d}'

.PHONY: handoff handoff-views check-lef-reserve check-lef-reserve-bad liberty-table check-liberty-table-bad \
        check-output-drive check-output-drive-bad

handoff: $(HANDOFF_VIEWS) check-lef-reserve check-output-drive
	@ls -l $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# Layout, abstract and netlist
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/$(TOP).lef

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_ODB) flow/handoff.tcl flow/handoff.mk
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "abstract and netlist, log in $(HANDOFF_DIR)/logs/abstract.log"
	@HANDOFF_STEP=abstract HANDOFF_LIBS= $(HANDOFF_SESSION) \
	  > $(HANDOFF_DIR)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }
	@grep '^Hand-off LEF' $(HANDOFF_DIR)/logs/abstract.log
	@$(HANDOFF_UNSTAMP) $@

# ------------------------------------------------------------------------------
# Timing views and parasitics
# ------------------------------------------------------------------------------

# The timing views and the hand-off constraints are written from copies of
# the constraints without the port driver, which the chip top gives instead.
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/model_sdc

$(HANDOFF_SDC_DIR)/$(TOP).func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	for file in $^; do sed '/^\s*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@! grep -q set_driving_cell $(@D)/*.sdc

$(HANDOFF_DIR)/$(TOP).%.spef: $(HANDOFF_DIR)/$(TOP).%.lib ;

$(HANDOFF_DIR)/$(TOP).%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SDC_DIR)/$(TOP).func.sdc flow/handoff.tcl \
    flow/handoff.mk
	@mkdir -p $(HANDOFF_DIR)/logs
	@test $(words $(HANDOFF_LIBS_$*)) -eq 15 || { echo "handoff: expected 15 libraries at corner $*"; exit 1; }
	@echo "timing view and parasitics at corner $*, log in $(HANDOFF_DIR)/logs/$*.log"
	@HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(TOP).func.sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*) $(MACRO_LIBS)" $(HANDOFF_SESSION) \
	  > $(HANDOFF_DIR)/logs/$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	@test -s $(HANDOFF_DIR)/$(TOP).$*.spef
	@$(HANDOFF_UNSTAMP) $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_ODB) \
    $(HANDOFF_SDC_DIR)/$(TOP).func.sdc flow/handoff.tcl flow/handoff.mk
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "constraints $*, log in $(HANDOFF_DIR)/logs/sdc_$*.log"
	@HANDOFF_STEP=sdc HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$*.sdc HANDOFF_SDC_OUT=$@ \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(MACRO_LIBS)" $(HANDOFF_SESSION) \
	  > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }
	@grep -q '^create_clock -name clk ' $@ || { echo "handoff: $@ has no clock clk"; rm -f $@; exit 1; }
	@! grep -q set_driving_cell $@ || { echo "handoff: $@ sets a driving cell"; rm -f $@; exit 1; }
	@$(HANDOFF_UNSTAMP) $@

# ------------------------------------------------------------------------------
# M7 reservation in the abstract
# ------------------------------------------------------------------------------

LEF_RESERVE = python3 scripts/check_lef_reserve.py --tech-lef $(HANDOFF_TECH_LEF) \
  --def $(HANDOFF_DEF) --reserve-def $(HANDOFF_RESERVE_DEF)

check-lef-reserve: $(HANDOFF_DIR)/$(TOP).lef
	$(LEF_RESERVE) --lef $<

# Both bad abstracts must fail, each for its own reason.
check-lef-reserve-bad: $(HANDOFF_DIR)/$(TOP).lef
	@mkdir -p $(HANDOFF_DIR)/bad
	awk -f $(HANDOFF_CASES)/lef_strips_closed.awk $< > $(HANDOFF_DIR)/bad/strips_closed.lef
	awk -f $(HANDOFF_CASES)/lef_m7_open.awk $< > $(HANDOFF_DIR)/bad/m7_open.lef
	$(LEF_RESERVE) --lef $(HANDOFF_DIR)/bad/strips_closed.lef > $(HANDOFF_DIR)/bad/strips_closed.log; \
	  test $$? -eq 1
	grep -q 'reserved strip .* is obstructed' $(HANDOFF_DIR)/bad/strips_closed.log
	$(LEF_RESERVE) --lef $(HANDOFF_DIR)/bad/m7_open.lef > $(HANDOFF_DIR)/bad/m7_open.log; \
	  test $$? -eq 1
	grep -q 'M7 wire of .* is not obstructed' $(HANDOFF_DIR)/bad/m7_open.log
	@echo "LEF reserve check fails on both bad abstracts, as it must"

# ------------------------------------------------------------------------------
# Timing model figures
# ------------------------------------------------------------------------------

HANDOFF_LIB_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).lib)
LIBERTY_TABLE      = python3 scripts/liberty_table.py --cell $(TOP)

liberty-table: $(HANDOFF_DIR)/liberty_table.rst

$(HANDOFF_DIR)/liberty_table.rst: $(HANDOFF_LIB_VIEWS) scripts/liberty_table.py
	$(LIBERTY_TABLE) $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF_DIR)/$(TOP).$(corner).lib) > $@.tmp
	@mv $@.tmp $@
	@echo "timing model figures in $@"

# Every output must allow the load of a BUFx2 port cell. The views of
# release 1.9's landscape layout, with 27 outputs behind HB1xp67 cells,
# must fail.
OUTPUT_LOAD_MIN := 92.16
DRIVE_BAD_COMMIT := 13f31e5629ae2ced1370e2d55e282baa1e931669

check-output-drive: $(HANDOFF_LIB_VIEWS)
	$(LIBERTY_TABLE) $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF_DIR)/$(TOP).$(corner).lib) \
	  --output-capacitance $(OUTPUT_LOAD_MIN) > $(HANDOFF_DIR)/output_drive.txt
	@tail -n $(words $(HANDOFF_CORNERS)) $(HANDOFF_DIR)/output_drive.txt

check-output-drive-bad:
	@mkdir -p $(BUILD)/output_drive
	git show $(DRIVE_BAD_COMMIT):views/rlc_slice/rlc_slice.slow.lib > $(BUILD)/output_drive/small.slow.lib
	$(LIBERTY_TABLE) --view slow=$(BUILD)/output_drive/small.slow.lib --output-capacitance $(OUTPUT_LOAD_MIN) \
	  > /dev/null 2> $(BUILD)/output_drive/small.log; test $$? -eq 1
	grep -q 'output lnk_enc1_tdata\[12\] allows 23.04 fF' $(BUILD)/output_drive/small.log
	test $$(grep -c 'allows 23.04 fF' $(BUILD)/output_drive/small.log) -eq 27
	@echo "27 outputs under $(OUTPUT_LOAD_MIN) fF found in the views of $(DRIVE_BAD_COMMIT)"

# Each bad view must fail for its own reason, the empty one included.
LIBERTY_GOOD = --view typical=$(HANDOFF_DIR)/$(TOP).typical.lib --view fast=$(HANDOFF_DIR)/$(TOP).fast.lib

check-liberty-table-bad: $(HANDOFF_LIB_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/bad
	awk -f $(HANDOFF_CASES)/lib_short_table.awk $< > $(HANDOFF_DIR)/bad/short_table.lib
	awk -f $(HANDOFF_CASES)/lib_pin_dropped.awk $< > $(HANDOFF_DIR)/bad/pin_dropped.lib
	: > $(HANDOFF_DIR)/bad/empty.lib
	$(LIBERTY_TABLE) --view slow=$(HANDOFF_DIR)/bad/short_table.lib $(LIBERTY_GOOD) \
	  > /dev/null 2> $(HANDOFF_DIR)/bad/short_table.log; test $$? -eq 1
	grep -q 'is not 8 rows of 8 values' $(HANDOFF_DIR)/bad/short_table.log
	$(LIBERTY_TABLE) --view slow=$(HANDOFF_DIR)/bad/pin_dropped.lib $(LIBERTY_GOOD) \
	  > /dev/null 2> $(HANDOFF_DIR)/bad/pin_dropped.log; test $$? -eq 1
	grep -q 'lacks pin lnk_enc1_tready' $(HANDOFF_DIR)/bad/pin_dropped.log
	$(LIBERTY_TABLE) --view slow=$(HANDOFF_DIR)/bad/empty.lib $(LIBERTY_GOOD) \
	  > /dev/null 2> $(HANDOFF_DIR)/bad/empty.log; test $$? -eq 1
	grep -q 'the view is empty' $(HANDOFF_DIR)/bad/empty.log
	@echo "timing model table fails on every bad view, as it must"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The abstract, the timing view of each corner and the constraints are kept
# in views/, one folder per outline, and sign-off holds them equal to the
# ones just built. The target only copies, so it runs after make handoff
# with the same layout.
VIEWS_DIR   := views/$(LEVEL)
VIEWS_FILES := $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP).$(corner).lib) $(HANDOFF_SDCS)

handoff-views:
	@for file in $(VIEWS_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff-views: no $(HANDOFF_DIR)/$$file, run make handoff first"; exit 1; }; \
	  ! grep -q 'generated-by: ' $(HANDOFF_DIR)/$$file || \
	    { echo "handoff-views: $(HANDOFF_DIR)/$$file keeps the writer's stamp, run make handoff"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.sdc
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)
