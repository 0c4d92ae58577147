# ---------------------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ---------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := /usr/local/bin/laypnr
THREADS      := 8
FLOW_HOME    ?= /opt/orfs/flow

# ===========================================================================
# Synthesis
# ===========================================================================

ASAP7_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS       := $(foreach vt,$(VT_FLAVOURS),$(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
SYNTH_MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(ASAP7_LIB_DIR)/$(m).lib)
SDC_HELPERS      := /opt/signoff

.PHONY: tool-synth
tool-synth:
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_TOOL) on $(words $(RTL_FILES)) files, log $(SYNTH_DIR)/synth.log"
	@DESIGN_NAME='$(DESIGN)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_SDC='$(SDC)' SYNTH_SDC_HELPERS='$(SDC_HELPERS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_PARAMETERS='PIPES=$(PIPES) SCAN_CHAINS=$(SCAN_CHAINS)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_FILES='$(RTL_FILES)' \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(Note|Warning): \[FLOW-04[0-2]\]" $(SYNTH_DIR)/synth.log || { echo "synthesis: no result note in log"; exit 1; }

# ===========================================================================
# Layout (ORFS on the layout tool)
# ===========================================================================

ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

# The tree builder of the layout tool spends skew on timing unless
# -max_skew bounds it, an option that plain OpenROAD lacks. At 30 ps the
# routed skew came to 47 ps and late leaves put SRAM windows at 78 ps, so
# the bound is 20. The flow settings add these options to CTS_ARGS.
CTS_TOOL_ARGS := -max_skew 20

# The netlist and SDC are copied in by hand, so make never reruns synthesis.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) LEVEL=$(LEVEL) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SDC)) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CLOCK_TRUNK_LAYERS_TCL=$(abspath tools/trunk_layers.tcl) \
	REPAIR_SETTINGS_TCL=$(abspath tools/repair_settings.tcl) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: tool-floorplan tool-place tool-cts tool-grt tool-route tool-eco tool-final tool-run
tool-floorplan:
	@mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/[2-6]_* $(ORFS_RESULTS)/route.guide
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

tool-place:
	rm -f $(ORFS_RESULTS)/[3-6]_* $(ORFS_RESULTS)/route.guide
	$(ORFS) place

# The stage stamps of the top makefile decide what is up to date, so each
# call marks the result of the stage before as old, and ORFS, which goes by
# dates, never builds an earlier stage again. Each call also removes the
# results of its own and every later stage, which it makes stale.
tool-cts:
	rm -f $(ORFS_RESULTS)/[4-6]_* $(ORFS_RESULTS)/route.guide
	$(ORFS) -o $(ORFS_RESULTS)/3_place.odb -o $(ORFS_RESULTS)/3_place.sdc cts

tool-grt:
	rm -f $(ORFS_RESULTS)/[5-6]_* $(ORFS_RESULTS)/route.guide
	$(ORFS) -o $(ORFS_RESULTS)/4_cts.odb -o $(ORFS_RESULTS)/4_cts.sdc grt

tool-route:
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS) -o $(ORFS_RESULTS)/5_1_grt.odb -o $(ORFS_RESULTS)/5_1_grt.sdc route

# The ECO rounds work on the routed and filled layout and write the flow's
# routed result in its place, and the threshold-voltage step then works on
# that result. The final stage reads it.
tool-eco:
	rm -f $(ORFS_RESULTS)/6_*
	cp $(ORFS_RESULTS)/5_3_fillcell.odb $(ORFS_RESULTS)/5_route.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory tool-run RUN_SCRIPT=flow/eco.tcl RUN_NAME=5_4_eco
	$(MAKE) --no-print-directory tool-run RUN_SCRIPT=flow/eco_vt.tcl RUN_NAME=5_5_vt
	@grep -E "^5_5_vt:" $(ORFS_LOGS)/5_5_vt.log
	$(MAKE) --no-print-directory tool-run RUN_SCRIPT=flow/eco_power.tcl RUN_NAME=5_6_power
	@grep -E "^5_6_power:" $(ORFS_LOGS)/5_6_power.log

# The final report stops where extraction finds shorts. The GDS is then
# still merged from the DEF that it wrote, for inspection, and the stage
# fails.
tool-final:
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc finish \
	|| { $(ORFS) do-gds; echo "final: report failed, GDS merged from 6_final.def"; exit 1; }

# Runs one of the flow's own scripts on the results; the script must print
# its last line for the run to count.
tool-run:
	@rm -f $(ORFS_LOGS)/$(RUN_NAME).log
	@$(ORFS) run RUN_SCRIPT=$(abspath $(RUN_SCRIPT)) RUN_LOG_NAME_STEM=$(RUN_NAME) > /dev/null
	@grep -q "^$(RUN_NAME): done" $(ORFS_LOGS)/$(RUN_NAME).log \
	|| { tail -20 $(ORFS_LOGS)/$(RUN_NAME).log; echo "$(RUN_NAME): did not finish"; exit 1; }

# ===========================================================================
# Timing of a routed layout from a given SPEF
# ===========================================================================

# Endpoint slacks of RC_LAYOUT (.odb or DEF) at RC_CORNER, timed with the
# parasitics of RC_SPEF, into RC_OUT. Used to correlate extractions.
RC_THREADS ?= 2

.PHONY: tool-rc-timing
tool-rc-timing:
	@mkdir -p $(dir $(RC_OUT))
	RC_CORNER=$(RC_CORNER) RC_SPEF=$(abspath $(RC_SPEF)) RC_LAYOUT=$(abspath $(RC_LAYOUT)) \
	RC_OUT=$(abspath $(RC_OUT)) FLOW_HOME=$(FLOW_HOME) \
	$(LAYOUT_TOOL) -no_splash -threads $(RC_THREADS) -exit scripts/rc_timing.tcl \
	> $(basename $(RC_OUT)).log 2>&1 || { tail -20 $(basename $(RC_OUT)).log; exit 1; }
	@grep -q "^rc_timing: done" $(basename $(RC_OUT)).log || { echo "rc_timing: did not finish"; exit 1; }
	@grep "^rc_timing:" $(basename $(RC_OUT)).log

# ===========================================================================
# Project scripts in the layout tool
# ===========================================================================

SCRIPT_THREADS := 2

# Runs one of the project's own scripts in the layout tool, outside the ORFS
# makefile, with the settings in the environment. The script must print
# "$(SCRIPT_NAME): done" last for the run to count.
.PHONY: tool-script
tool-script:
	@mkdir -p $(dir $(SCRIPT_LOG))
	@rm -f $(SCRIPT_LOG)
	@$(LAYOUT_TOOL) -no_splash -threads $(SCRIPT_THREADS) -exit $(abspath $(SCRIPT)) > $(SCRIPT_LOG) 2>&1 \
	|| { tail -20 $(SCRIPT_LOG); echo "$(SCRIPT_NAME): failed, see $(SCRIPT_LOG)"; exit 1; }
	@grep -q "^$(SCRIPT_NAME): done" $(SCRIPT_LOG) \
	|| { tail -20 $(SCRIPT_LOG); echo "$(SCRIPT_NAME): did not finish, see $(SCRIPT_LOG)"; exit 1; }

# The wiring check, which the ECO stage and the integration route source
export WIRING_CHECK_TCL := $(abspath tools/wiring_check.tcl)
