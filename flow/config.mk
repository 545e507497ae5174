# ==============================================================================
# config.mk                     layout flow settings of rlc_slice
# ==============================================================================

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_SCRIPTS)/..)
export FLOW_SCRIPTS

export DESIGN_NAME         = rlc_slice
export DESIGN_NICKNAME     = rlc_slice
export PLATFORM            = asap7

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rlc_slice.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/rlc_slice.func.sdc

# The first threshold voltage gives the taps, fillers and hold buffers.
export ASAP7_USE_VT        ?= LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                              $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The macros have a typical view only, which stands in at both corners.
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core from the synthesized cells plus macros, width to height 1.6, and a die
# margin of eight rows (forty sites)
export OUTLINE_UTILIZATION  = 0.48
export OUTLINE_ASPECT       = 1.6
export OUTLINE_MARGIN       = 2.16

# Keep-outs around the macros: beside (pin edge) and above and below, in um.
# Four rows above and below.
export MACRO_HALO_PINS      = 3.0
export MACRO_HALO_EDGE      = 1.08

# Chip-level bus on a third of the M7 tracks: 16 of every 48
export M7_RESERVE_PERIOD    = 48
export M7_RESERVE_TRACKS    = 16

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_TAPCELL_TCL     = $(FLOW_SCRIPTS)/root_gates.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# M1 carries cell pins only
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Pins on the north and south edges take the vertical layer, west the horizontal
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
