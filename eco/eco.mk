# ==============================================================================
# eco.mk            patched RTL of a metal-only change
# ==============================================================================

# A metal-only change is a patch that is applied to a copy of rtl/, so that
# the base RTL and its layout stay as they are. No patch is kept in the tree
# between changes: give it as ECO_PATCH=eco/NAME.patch, whose name also
# names the layout variant of the change.
ECO_PATCH     ?=
ECO_NAME       = $(basename $(notdir $(ECO_PATCH)))
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-rtl eco-synth eco-eq eco-patch-given

eco-patch-given:
	@test -n "$(ECO_PATCH)" || { echo "make: give the change's patch as ECO_PATCH=eco/NAME.patch"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "make: $(ECO_PATCH) does not exist"; exit 1; }

eco-rtl: $(ECO_DIR)/rtl.done

# Stamps follow the content of the inputs, not their dates
$(ECO_DIR)/rtl.sha256: eco-patch-given FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL_FILES) $(ECO_PATCH) eco/design.py design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p0 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design.py --prefix $(ECO_SRC) design.json > $(ECO_DESIGN)
	@touch $@

# Synthesis of the patched RTL, with the base's script and settings
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/rtl.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc) > $@.new
	@echo "$(SYNTH_SETTINGS)" | sha256sum >> $@.new
	@$(SYNTH_VERSION) >> $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched $(TOP), log in $(ECO_SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) -top $(TOP) -out $(ECO_SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(SYNTH_THREADS) \
	    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -lef ,$(LEFS)) \
	    $(addprefix -include ,$(RTL_INCLUDES)) $(addprefix -param ,$(SYNTH_PARAMS)) \
	    $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt

# Proof of the patched netlist against the patched RTL
eco-eq: $(ECO_DIR)/eq/synth.pass

$(ECO_DIR)/eq/synth.pass: $(ECO_NETLIST) tools/eq.tcl
	@mkdir -p $(@D)
	@$(EQ_CMD) -top $(TOP) $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -include ,$(RTL_INCLUDES)) \
	    $(addprefix -param ,$(SYNTH_PARAMS)) $(ECO_RTL_FILES) \
	    -netlist $(ECO_NETLIST) -hints $(ECO_SYNTH_DIR)/hints -work $(ECO_DIR)/eq/synth
	@touch $@
