# ---------------------------------------------------------------------------
# Makefile : build, layout and check targets of cls_slice
# ---------------------------------------------------------------------------

SHELL := /bin/bash

FLOW_DIR := flow/
include flow/design.mk

FLOW_BUILD    := $(LEVEL_BUILD)/flow
SYNTH_DIR     := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/tools.mk
include releases.mk

.PHONY: all
all: place

# Any target with the suffix -p1 is made at the one-pipeline derivative
# (make signoff-p1, make place-p1).
%-p1: FORCE
	@$(MAKE) --no-print-directory LEVEL=cls_slice_p1 $*

# ===========================================================================
# Sources
# ===========================================================================

# The file list and its order come from the level's design JSON, which
# sign-off reads.
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
SDC          ?= $(CONSTRAINTS)_func.sdc

# ===========================================================================
# Physical flow: synthesis, floorplan, placement
# ===========================================================================

PLACED_DEF    := $(ORFS_RESULTS)/3_place.def
PLACED_IMAGE  := $(FLOW_BUILD)/placement.png

SYNTH_INPUTS     = $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk flow/design.mk flow/levels/$(LEVEL).mk
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.stamp flow/config.mk flow/rc.tcl flow/floorplan.tcl \
                   flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
                   tools/repair_settings.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS     = $(FLOW_BUILD)/floorplan.stamp flow/place_regions.tcl flow/place_post.tcl flow/place_repair.tcl flow/report_place.tcl \
                   $(wildcard flow/scan_stitch.tcl) flow/spares.tcl

# A stage reruns when the hash of its inputs' content (and of its settings)
# differs from its stamp, or when its result is missing. Each stamp is an
# input of the next stage, so a change ripples down.
#   $(1) input files   $(2) targets to make   $(3) settings   $(4) result
define stage
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$@: missing input $$file"; exit 1; }; done
	@hash=$$( { echo '$(3)'; cat $(1) < /dev/null; } | sha256sum | cut -c1-32 ); \
	if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ] && [ -f $(4) ]; then \
	  echo "$(notdir $(basename $@)): up to date"; \
	else \
	  rm -f $@; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(2) || exit 1; \
	  echo "$(notdir $(basename $@)): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $@; \
	fi
endef

.PHONY: synth floorplan place outline image doc-image FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.stamp
floorplan: $(FLOW_BUILD)/floorplan.stamp
place: $(FLOW_BUILD)/place.stamp

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call stage,$(SYNTH_INPUTS),tool-synth synth-summary,$(PIPES) $(SCAN_CHAINS) $(RTL_DEFINES) $(VT_FLAVOURS) $(DONT_USE),$(SYNTH_NETLIST))

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp FORCE
	$(call stage,$(FLOORPLAN_INPUTS),tool-floorplan,$(LAYOUT_DONT_USE),$(ORFS_RESULTS)/2_floorplan.odb)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp FORCE
	$(call stage,$(PLACE_INPUTS),tool-place place-report image,,$(PLACED_DEF))

# Cells by threshold voltage, from the netlist's cell names.
.PHONY: synth-summary
synth-summary:
	@total=$$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) ' $(SYNTH_NETLIST)); \
	for vt in L R SL; do \
	  count=$$(grep -cE "^ *[A-Za-z0-9]+_ASAP7_75t_$$vt " $(SYNTH_NETLIST)); \
	  printf "synthesis: %-3s %6d cells %5.1f%%\n" $$vt $$count $$(echo "100 * $$count / $$total" | bc -l); \
	done; \
	echo "synthesis: $$total standard cells, $$(grep -cE '^ *fakeram' $(SYNTH_NETLIST)) SRAMs"

# Derived outline from the synthesized area; prints the box for config.mk.
outline: $(FLOW_BUILD)/floorplan.stamp
	$(MAKE) --no-print-directory tool-run RUN_SCRIPT=flow/outline.tcl RUN_NAME=outline
	@grep -E "^outline:" $(ORFS_LOGS)/outline.log

.PHONY: place-report
place-report:
	$(MAKE) --no-print-directory tool-run RUN_SCRIPT=flow/report_place.tcl RUN_NAME=report_place
	@grep -E "^report_place:" $(ORFS_LOGS)/report_place.log

# Picture of the placed layout, drawn by OpenROAD from the DEF. doc-image
# copies it into the documents.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
image:
	@rm -f $(PLACED_IMAGE)
	@IMAGE_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(m).lef)' \
	IMAGE_DEF=$(abspath $(PLACED_DEF)) IMAGE_FILE=$(abspath $(PLACED_IMAGE)) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/image.log; exit 1; }
	@test -s $(PLACED_IMAGE) || { echo "image: no picture written"; exit 1; }
	@echo "image: $(PLACED_IMAGE)"

doc-image: $(FLOW_BUILD)/place.stamp
	cp $(PLACED_IMAGE) doc/images/placement.png

# ===========================================================================
# Physical flow: clock tree, routing, ECO, final
# ===========================================================================

ROUTED_DEF   := $(ORFS_RESULTS)/6_final.def
ROUTED_IMAGE := $(FLOW_BUILD)/routed.png

CTS_INPUTS   = $(FLOW_BUILD)/place.stamp flow/cts.tcl flow/cts_post.tcl flow/clock_table.tcl
GRT_INPUTS   = $(FLOW_BUILD)/cts.stamp flow/route_global.tcl flow/route_global_post.tcl tools/trunk_layers.tcl
ROUTE_INPUTS = $(FLOW_BUILD)/grt.stamp
ECO_INPUTS   = $(FLOW_BUILD)/route.stamp flow/eco.tcl tools/wiring_check.tcl flow/eco_vt.tcl flow/eco_power.tcl flow/port_buffers.tcl flow/route_global.tcl flow/clock_table.tcl \
               $(if $(filter $(LEVEL),$(PIN_KEEPOUT_LEVELS)),flow/eco_pins.tcl)
FINAL_INPUTS = $(FLOW_BUILD)/eco.stamp flow/final_post.tcl flow/clock_table.tcl

.PHONY: cts grt route eco final routed-image doc-routed-image
cts: $(FLOW_BUILD)/cts.stamp
grt: $(FLOW_BUILD)/grt.stamp
route: $(FLOW_BUILD)/route.stamp
eco: $(FLOW_BUILD)/eco.stamp
final: $(FLOW_BUILD)/final.stamp

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp FORCE
	$(call stage,$(CTS_INPUTS),tool-cts stage-summary STAGE_LOG=4_1_cts STAGE_KEY=cts_post.tcl,,$(ORFS_RESULTS)/4_cts.odb)

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.stamp FORCE
	$(call stage,$(GRT_INPUTS),tool-grt grt-summary,,$(ORFS_RESULTS)/5_1_grt.odb)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/grt.stamp FORCE
	$(call stage,$(ROUTE_INPUTS),tool-route route-summary,,$(ORFS_RESULTS)/5_3_fillcell.odb)

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.stamp FORCE
	$(call stage,$(ECO_INPUTS),tool-eco $(if $(filter $(LEVEL),$(PIN_KEEPOUT_LEVELS)),eco-pins) stage-summary STAGE_LOG=5_4_eco STAGE_KEY=5_4_eco,,$(ORFS_LOGS)/5_4_eco.log)

# Wires of other nets are kept clear of the clock pins' windows by one more
# routing of the nets in them (flow/eco_pins.tcl). The derivative keeps
# release 1.4's layout, whose views passed the pin window check.
PIN_KEEPOUT_LEVELS := cls_slice

.PHONY: eco-pins
eco-pins:
	$(MAKE) --no-print-directory tool-run RUN_SCRIPT=flow/eco_pins.tcl RUN_NAME=eco_pins
	@grep -E "^eco_pins:" $(ORFS_LOGS)/eco_pins.log

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.stamp FORCE
	$(call stage,$(FINAL_INPUTS),tool-final final-summary routed-image,,$(ORFS_RESULTS)/6_final.gds)

# Summary lines that a stage's own scripts print into its log.
.PHONY: stage-summary grt-summary route-summary final-summary
stage-summary:
	@grep -E "^$(STAGE_KEY):" $(ORFS_LOGS)/$(STAGE_LOG).log \
	|| { echo "$(STAGE_LOG): no summary in the log"; exit 1; }

final-summary:
	@grep -E "^final:" $(ORFS_LOGS)/6_report.log | grep -v "scan_en level" \
	|| { echo "final: no summary in the log"; exit 1; }

grt-summary:
	@grep -E "^route_global_post.tcl:" $(ORFS_LOGS)/5_1_grt.log \
	|| { echo "5_1_grt: no repair figures in the log"; exit 1; }
	@grep -A12 "Final congestion report" $(ORFS_LOGS)/5_1_grt.log | grep -E "^Total" | tail -1 \
	|| { echo "5_1_grt: no congestion report in the log"; exit 1; }

route-summary:
	@test -f $(ORFS_REPORTS)/5_route_drc.rpt || { echo "5_2_route: no DRC report"; exit 1; }
	@echo "5_2_route: $$(grep -c "violation" $(ORFS_REPORTS)/5_route_drc.rpt) router DRC violations"

# Picture of the routed layout, as for the placed one. doc-routed-image
# copies it into the documents.
routed-image:
	@rm -f $(ROUTED_IMAGE)
	@IMAGE_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(m).lef)' \
	IMAGE_DEF=$(abspath $(ROUTED_DEF)) IMAGE_FILE=$(abspath $(ROUTED_IMAGE)) IMAGE_WIDTH=1000 IMAGE_SIGNALS=false QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/routed_image.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/routed_image.log; exit 1; }
	@test -s $(ROUTED_IMAGE) || { echo "routed-image: no picture written"; exit 1; }
	@echo "routed-image: $(ROUTED_IMAGE)"

doc-routed-image: $(FLOW_BUILD)/final.stamp
	cp $(ROUTED_IMAGE) doc/images/routed.png

# ===========================================================================
# Checks
# ===========================================================================

include checks.mk
include views.mk
include formal.mk
