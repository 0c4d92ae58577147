# ---------------------------------------------------------------------------
# config.mk : flow settings of both levels on ASAP7
# ---------------------------------------------------------------------------

FLOW_DIR := $(dir $(DESIGN_CONFIG))
include $(FLOW_DIR)design.mk

export DESIGN_NAME     = $(DESIGN)
export DESIGN_NICKNAME = $(DESIGN)
export PLATFORM        = asap7
export ASAP7_USE_VT    = $(VT_FLAVOURS)

# ===========================================================================
# Libraries and corners
# ===========================================================================

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)

# Synthesis and the first reading of the netlist use the slow corner.
export CORNER          = WC
export CORNERS         = WC BC
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)rc.tcl

# DONT_USE_CELLS is DONT_USE of design.mk. It goes on make's command line,
# because the platform's settings overwrite this file's.

# The flow drops SDC_FILE after synthesis, and hooks that read the
# constraints again need its path.
export CONSTRAINTS_SDC = $(SDC_FILE)

# The constraints leave scan_en and scan_in free in the flow, so that repair
# sees the shift paths from the scan ports too.
export LAYOUT_SCAN_FREE = 1

# Planned SRAM clock advance at SS, in ps, seen by placement with ideal
# clocks (flow/cts_post.tcl aims at 30 ps with a floor of 15).
export LAYOUT_SRAM_ADVANCE = 20

# The level may aim the tree's SRAM advance elsewhere and bound it from
# above after routing (flow/levels/).
export LAYOUT_SRAM_ADVANCE_AIM = $(LEVEL_SRAM_ADVANCE_AIM)
export LAYOUT_SRAM_ADVANCE_MAX = $(LEVEL_SRAM_ADVANCE_MAX)

# ===========================================================================
# Floorplan
# ===========================================================================

# The outline is the level's (flow/levels/).
export DIE_AREA        = $(LEVEL_DIE_AREA)
export CORE_AREA       = $(LEVEL_CORE_AREA)

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO    = 2 0.54
export TAPCELL_TCL         = $(FLOW_DIR)tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ===========================================================================
# Placement
# ===========================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)place_regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)place_repair.tcl

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = $(LEVEL_SETUP_SLACK_MARGIN)
export TIE_SEPARATION         = 5

# ===========================================================================
# Clock tree
# ===========================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SLVT tree buffers keep the insertion near 340 ps at SS, where LVT ones
# gave about 380. They are a few hundred cells against the SLVT limit.
# CTS_TOOL_ARGS holds the options of the layout tool's own tree builder
# (tools/tools.mk).
export CTS_ARGS = $(CTS_TOOL_ARGS) \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

export HOLD_SLACK_MARGIN = $(LEVEL_HOLD_SLACK_MARGIN)
export LAYOUT_ECO_HOLD_MARGIN = $(LEVEL_ECO_HOLD_MARGIN)
export LAYOUT_ECO_SETUP_MARGIN = $(LEVEL_ECO_SETUP_MARGIN)
export LAYOUT_ECO_READ_SDC = $(LEVEL_ECO_READ_SDC)
export LAYOUT_SRAM_WINDOW_FIRST = $(LEVEL_SRAM_WINDOW_FIRST)
export LAYOUT_SRAM_WINDOW_AIM = $(LEVEL_SRAM_WINDOW_AIM)
export LAYOUT_GATE_ENABLE_DEPTH = $(LEVEL_GATE_ENABLE_DEPTH)

# ===========================================================================
# Global routing
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)route_global.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)route_global_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ===========================================================================
# Final
# ===========================================================================

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_post.tcl
