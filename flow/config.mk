# ==============================================================================
# config.mk                     layout flow settings of rlc_slice
# ==============================================================================

FLOW_SCRIPTS    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_SCRIPTS)/..)
PROJECT_SCRIPTS := $(PROJECT_DIR)/scripts
export FLOW_SCRIPTS PROJECT_SCRIPTS

export DESIGN_NAME         = rlc_slice
export DESIGN_NICKNAME     = rlc_slice
export PLATFORM            = asap7

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rlc_slice.v
# The layout is built with the 1.2 GHz grade's constraints and signed off
# with both grades'.
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/rlc_slice_1g2.func.sdc

# The flow drops SDC_FILE after the floorplan, and the steps after the tree
# read the project's file again under this name.
export FLOW_CONSTRAINTS    ?= $(SDC_FILE)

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

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core from the synthesized cells plus macros, width to height 1.6, and a die
# margin of eight rows (forty sites)
export OUTLINE_UTILIZATION  = 0.48
export OUTLINE_ASPECT       = 1.6
export OUTLINE_MARGIN       = 2.16

# A later synthesis starts between one point under the planned utilization
# and this bound (specification 7.1: 51% for the 1.2 GHz grade's netlist).
export OUTLINE_UTILIZATION_MAX = 0.51

# Outline frozen at RTL freeze, from the synthesized area of commit 93f88b3
# (7,299 um2 of cells and 7,491 um2 of macros at 47.99%)
export DIE_AREA             = 0 0 226.368 143.100
export CORE_AREA            = 2.160 2.160 224.208 140.940

# Keep-outs around the macros: beside (pin edge) and above and below, in um.
# Four rows above and below.
export MACRO_HALO_PINS      = 3.0
export MACRO_HALO_EDGE      = 1.08

# Chip-level bus on a third of the M7 tracks: 16 of every 48
export M7_RESERVE_PERIOD    = 48
export M7_RESERVE_TRACKS    = 16

# Macro plan of the landscape outline: each direction's history stack and
# dictionary on the two sides of its column (flow/macros.tcl)
export MACRO_PLAN           = beside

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

# Spare cells for metal-only changes, in percent of the placed cells
export SPARE_PERCENT        = 1.5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair runs in the hook, after the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl

# Macro clock pins lead the registers that drive them, in ps at the slow corner
export MACRO_CLOCK_LEAD       = 40

# Hold is repaired to this margin in ps at both corners, for the difference
# between estimated and extracted wires.
export HOLD_SLACK_MARGIN      = 5

# Setup is repaired to this margin in ps after the tree, so that the routed
# layout keeps some of it: the 1.2 GHz grade's trial, repaired to 0 ps, ended
# at +4.3 ps after its repair round.
export SETUP_SLACK_MARGIN     = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_post.tcl

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The fake macros have no layout, so the GDS merge leaves them empty.
export GDS_ALLOW_EMPTY        = fake.*
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_post.tcl

# Extractor of the final report, the same as sign-off's
export EXTRACT_EXE           ?= openroad

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold margin in ps of the repair round on extracted wires
export ECO_HOLD_MARGIN        = 0

# Setup margin in ps to which the repair round first mends setup on the
# extracted wires, before it recovers power
export ECO_SETUP_MARGIN       = 5

# Setup slack in ps that the power recovery of the repair round leaves on
# every path. Legalizing and routing the resized cells take a few ps of it.
export ECO_RECOVER_MARGIN     = 18

# ------------------------------------------------------------------------------
# Outline variant
# ------------------------------------------------------------------------------

# FLOW_OUTLINE names a variant of the outline, whose settings file
# outline_NAME.mk overrides the settings above. Empty is the landscape
# outline; tall is the portrait outline.
export FLOW_OUTLINE        ?=
ifneq ($(FLOW_OUTLINE),)
include $(FLOW_SCRIPTS)/outline_$(FLOW_OUTLINE).mk
endif
