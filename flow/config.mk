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

# 1 adds an M5 strap of each net at the row ends beside the history banks'
# clock pins where the mesh has none (flow/pdn.tcl). The landscape outline's
# worst drop stays 0.5 points under the limit without them.
export PDN_TAP_STRAPS      ?= 0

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

# Scan chains keep each gate domain's flops together within a lane, so that
# few shift paths cross from one branch of the tree to another.
export SCAN_GROUP_DOMAINS   = 1

# 1 orders each domain's scan flops again by clock arrival once the tree
# stands (flow/scan_restitch.tcl).
export SCAN_ORDER_BY_ARRIVAL ?= 1

# Placement lines registers up along their clock (router's price of clock
# power against area, 0 for none).
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/pre_place.tcl
export CLOCK_PLACEMENT_POWER = 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair runs in the hook, after the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl

# Tree cells. LVT buffers give the tree about 50 ps less insertion delay and
# less internal power than the stock RVT set, whose leakage is negligible on
# either flavour.
export CLOCK_BUFFERS          = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                                BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Skew over all register sinks in ps, the release target at sign-off
export CLOCK_SKEW_LIMIT       = 25

# The tree is balanced on the clock alone, with no skew spent on data paths.
export CLOCK_TIMING_DRIVEN    = 0

# The standing tree is evened out to this skew in ps before the macro taps.
export CLOCK_EVEN_SKEW        = 20

# Rounds of the evening-out. A round that makes the skew worse is taken back
# and tried again, and counts only once it is kept.
export CLOCK_EVEN_ROUNDS     ?= 2

# The earliest and latest register groups are moved towards each other by
# threshold-voltage swaps on their clock paths, up to this skew in ps or this
# many tries, on the routed layout in the leakage stage. A swap may not take
# setup at the slow corner under the floor in ps. A trim right after the
# tree as well (CLOCK_TRIM_AT_TREE 1) was undone by routing in the trials.
export CLOCK_TRIM_SKEW        = 20
export CLOCK_TRIM_MOVES       = 300
export CLOCK_TRIM_SETUP_FLOOR = 16
export CLOCK_TRIM_AT_TREE     = 0

# 1 lets the trim move cells above macro clock pins that also feed
# registers, judged by the same setup and hold floors.
export CLOCK_TRIM_ABOVE_MACROS ?= 1

# Non-default rule (double spacing) on the upper half of the tree's levels,
# never on the leaf nets
export CLOCK_NDR              = half

# Inferred clock gates drive their registers as leaves of the tree (1), or
# through a leaf buffer of their own (0).
export CLOCK_GATES_AS_LEAVES  = 0

# Macro clock pins lead the registers that drive them, in ps at the slow corner
export MACRO_CLOCK_LEAD       = 40

# Hold is repaired to this margin in ps at both corners. Just under 0 the
# repair no longer pads ends that meet hold narrowly, but the repair round
# then added 550 to 650 hold buffers on the extracted wires, on the pixel
# input paths among others, and setup after routing fell by up to 12 ps.
export HOLD_SLACK_MARGIN      = 0

# The kit's hold cells, barred but for hold repair (flow/hold_pads.tcl)
export HOLD_CELLS             = HB*xp67_ASAP7*

# Stages whose hold repair pads only the ends that miss the margin (tree,
# grt, eco). Elsewhere it also pads ends that meet it narrowly.
export HOLD_MISSED_ONLY      ?= grt eco

# Setup is repaired to this margin in ps after the tree, so that the routed
# layout keeps some of it: the 1.2 GHz grade's trial, repaired to 0 ps, ended
# at +4.3 ps after its repair round.
export SETUP_SLACK_MARGIN     = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_post.tcl

# The tree is routed below M7, whose free tracks run beside the reserved
# strips of the chip's bus.
export CLOCK_ROUTING_LAYERS  ?= M4-M6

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

# Hold margin in ps of the repair round on extracted wires. The round pads
# only the ends under it (HOLD_MISSED_ONLY), so it is what the ends keep
# against the rerouting of the changed nets and the sign-off timer.
export ECO_HOLD_MARGIN        = 5

# Setup margin in ps to which the repair round first mends setup on the
# extracted wires. Its hold repair and the rerouting of the changed nets
# took 4 to 5 ps of it on the portrait layout (trial K4 against K5).
export ECO_SETUP_MARGIN       = 25

# 1 mends setup again after the round's hold repair.
export ECO_SETUP_AFTER_HOLD  ?= 1

# The round's hold repair sees scan shift too.
export ECO_SHIFT_CONSTRAINTS  = $(PROJECT_DIR)/constraints/rlc_slice.shift.sdc

# Setup slack in ps that the power recovery of the repair round leaves on
# every path. Legalizing and routing the resized cells take a few ps of it.
export ECO_RECOVER_MARGIN     = 18
export ECO_RECOVER_POWER      = 0

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------

# A cell moves to a slower threshold voltage only where every path through it
# keeps this setup slack in ps at the slow corner in the functional mode: the
# 1.2 GHz grade's target of 15 ps at sign-off, plus 5 ps because sign-off
# timed release 1.6's landscape layout 1.4 ps below the flow's final report
# and the stage's own timer reads port paths up to 3.4 ps apart from it.
export LEAKAGE_SETUP_MARGIN      = 20

# Hold slack in ps that every path keeps at both corners in both modes, in
# the skew trim as well
export LEAKAGE_HOLD_MARGIN       = 2

# Extra setup slack in ps on port paths, whose budgets are timed against a
# register that each timer run picks anew near the mean clock arrival. The
# picks of sign-off and of this stage put the worst input path of release
# 1.6's portrait layout 2.3 ps apart.
export LEAKAGE_PORT_GUARD        = 4

# Scan shift is timed beside the functional mode.
export LEAKAGE_SHIFT_CONSTRAINTS = $(PROJECT_DIR)/constraints/rlc_slice.shift.sdc

# 1 moves the worst setup path to slower cells after the recovery, so that
# the end check can be seen to fail
export LEAKAGE_TEST_BREAK       ?= 0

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
