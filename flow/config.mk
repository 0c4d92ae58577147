# ---------------------------------------------------------------------------
# config.mk : flow settings for cls_slice on ASAP7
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

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline frozen from the synthesized area (doc/floorplan.rst, section 2).
# Box 408.24 x 272.16 um, notch 204.12 x 136.08 um at the north-east corner.
export DIE_AREA        = 0 0  408.24 0  408.24 136.08  204.12 136.08  204.12 272.16  0 272.16
export CORE_AREA       = 1.08 1.08  407.16 1.08  407.16 135.0  203.04 135.0  203.04 271.08  1.08 271.08

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(FLOW_DIR)tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ===========================================================================
# Placement
# ===========================================================================


export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_post.tcl

export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100
export SETUP_SLACK_MARGIN  = 0
export TIE_SEPARATION      = 5
