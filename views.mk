# ---------------------------------------------------------------------------
# views.mk : hand-off views and the integration check
# ---------------------------------------------------------------------------

# The views are built from the flow's own final results by default.
# VIEWS_RESULTS points them at another layout's results folder.
VIEWS_RESULTS ?= $(ORFS_RESULTS)
VIEWS_DIR     ?= $(LEVEL_BUILD)/views
VIEWS_WORK    := $(VIEWS_DIR)/work

PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
RC_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
MODEL_SDC       := $(VIEWS_WORK)/$(DESIGN)_model.sdc
SHIFT_MODEL_SDC := $(VIEWS_WORK)/$(DESIGN)_shift_model.sdc

# Liberty of one corner (SS or FF): every threshold voltage of the layout,
# in the releases that the platform's corner lists name, and the SRAMs,
# whose typical view serves both corners.
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

VIEW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

VIEW_CORNERS := ss ff
CORNER_NAME_ss := SS
CORNER_NAME_ff := FF

# ===========================================================================
# Views
# ===========================================================================

.PHONY: views views-copy views-corners views-abstract views-check views-check-widened
views: views-copy views-corners views-abstract views-check views-check-widened views-clock-table
	@echo "views: $(VIEWS_DIR) from $(VIEWS_RESULTS)"

views-copy:
	@for file in 6_final.gds 6_final.v 6_final.odb 6_final.def; do \
	  [ -s $(VIEWS_RESULTS)/$$file ] || { echo "views: no $(VIEWS_RESULTS)/$$file"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(CONSTRAINTS)_func.sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc
	cp $(CONSTRAINTS)_shift.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc

# The timing models are written from each mode's constraints without the
# port driver, which would otherwise be folded into the input arcs.
$(MODEL_SDC): $(CONSTRAINTS)_func.sdc
	@mkdir -p $(@D)
	@grep -v "^set_driving_cell" $< > $@
	@[ $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1 ] \
	|| { echo "views: expected one set_driving_cell line in $<"; rm -f $@; exit 1; }

# The shift constraints hold scan_en at 1, which leaves it without an arc.
# The shift model frees it, so that the top can time scan_en itself at the
# shift period, and adds the exceptions that this needs. The other arcs are
# the same either way.
$(SHIFT_MODEL_SDC): $(CONSTRAINTS)_shift.sdc $(CONSTRAINTS)_shift_model.sdc
	@mkdir -p $(@D)
	@grep -v -e "^set_driving_cell" -e "^set_case_analysis 1 \[get_ports scan_en\]" $< > $@
	@[ $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2 ] \
	|| { echo "views: expected one set_driving_cell and one scan_en case line in $<"; rm -f $@; exit 1; }
	@cat $(CONSTRAINTS)_shift_model.sdc >> $@

# For each corner one session extracts the parasitics, measures the mean
# register latency of each clock and writes the functional model, and a
# second one reads those parasitics and does the same in shift.
views-corners: views-copy $(MODEL_SDC) $(SHIFT_MODEL_SDC)
	@for corner in $(VIEW_CORNERS); do \
	  libs='$(call corner_libs,SS)'; [ $$corner = ff ] && libs='$(call corner_libs,FF)'; \
	  for mode in func shift; do \
	    sdc=$(MODEL_SDC); name=$(DESIGN)_$$corner; \
	    [ $$mode = shift ] && { sdc=$(SHIFT_MODEL_SDC); name=$(DESIGN)_shift_$$corner; }; \
	    VIEW_CELL=$(DESIGN) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(abspath $(VIEWS_RESULTS)/6_final.odb) \
	    VIEW_RC_RULES=$(RC_RULES) VIEW_SDC=$(abspath $$sdc) \
	    VIEW_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN)_$$corner.spef \
	    VIEW_CLOCKS=$(abspath $(VIEWS_WORK))/clocks_$${mode}_$$corner.txt \
	    VIEW_LIB=$(abspath $(VIEWS_WORK))/$$name.lib \
	    $(MAKE) --no-print-directory tool-script SCRIPT=flow/views_corner.tcl SCRIPT_NAME=views_corner \
	      SCRIPT_LOG=$(VIEWS_WORK)/corner_$${mode}_$$corner.log || exit 1; \
	    python3 scripts/liberty_derate.py --sdc $$sdc $(VIEWS_WORK)/$$name.lib $(VIEWS_DIR)/$$name.lib || exit 1; \
	  done; \
	done
	@cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/clocks_func_$(corner).txt) > $(VIEWS_DIR)/$(DESIGN)_clocks.txt
	@cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/clocks_shift_$(corner).txt) > $(VIEWS_DIR)/$(DESIGN)_shift_clocks.txt
	@cat $(VIEWS_DIR)/$(DESIGN)_clocks.txt $(VIEWS_DIR)/$(DESIGN)_shift_clocks.txt

views-abstract: views-copy
	VIEW_DB=$(abspath $(VIEWS_RESULTS)/6_final.odb) VIEW_LEF=$(abspath $(VIEWS_DIR)/$(DESIGN).lef) \
	VIEW_RAW_LEF=$(abspath $(VIEWS_WORK)/$(DESIGN)_raw.lef) \
	$(MAKE) --no-print-directory tool-script SCRIPT=flow/views_abstract.tcl SCRIPT_NAME=views_abstract \
	  SCRIPT_LOG=$(VIEWS_WORK)/abstract.log
	@grep -E "^views_abstract:" $(VIEWS_WORK)/abstract.log

# The pin windows are checked against the routed DEF, read by OpenROAD
PIN_WINDOW_CHECK = openroad -python -no_splash -threads 2 scripts/check_pin_windows.py --design $(DESIGN) \
  --tech-lef $(firstword $(VIEW_LEFS)) $(foreach lef,$(wordlist 2,$(words $(VIEW_LEFS)),$(VIEW_LEFS)),--lef $(lef)) \
  --def $(VIEWS_RESULTS)/6_final.def

views-check:
	python3 scripts/check_views.py $(VIEWS_DIR) --design $(DESIGN) --pipes $(PIPES) --scan-chains $(SCAN_CHAINS)
	@$(PIN_WINDOW_CHECK) --abstract $(VIEWS_DIR)/$(DESIGN).lef \
	  --report $(VIEWS_WORK)/pin_windows.rpt > $(VIEWS_WORK)/pin_windows.log 2>&1; \
	status=$$?; grep -E "^check_pin_windows:" $(VIEWS_WORK)/pin_windows.log || tail -20 $(VIEWS_WORK)/pin_windows.log; \
	[ $$status -eq 0 ] && tail -1 $(VIEWS_WORK)/pin_windows.log | grep -q "PASS$$" \
	|| { echo "views: pin window check failed (status $$status), see $(VIEWS_WORK)/pin_windows.log"; exit 1; }

# Bad abstract for the pin window check. Its windows reach 0.6 um past the
# pin, five times the abstract's own and inside the check's 1 um reach, so
# that the check judges the metal in them and not their extent.
WIDENED_WINDOW := 0.6
WIDENED_LEF    := $(VIEWS_WORK)/$(DESIGN)_widened.lef
WIDENED_LOG    := $(VIEWS_WORK)/pin_windows_widened.log
WIDENED_REPORT := $(VIEWS_WORK)/pin_windows_widened.rpt
METAL_FINDING  := ^FAIL M[0-9]+ [^ ]+: (wire|via|special wire|special via|cell pin|cell obstruction) of .+ um from the window, spacing

# The check must fail on the widened abstract with exit status 1, and every
# finding must be metal of another net at a window. A pass, an error, a
# missing report or a finding of any other kind fails this step. A widened
# window that touches the next pin is that pin's window too, so findings
# may name the neighbours of a widened pin.
views-check-widened:
	@rm -f $(WIDENED_LEF) $(WIDENED_LOG) $(WIDENED_REPORT)
	@python3 scripts/widen_pin_windows.py --design $(DESIGN) --window $(WIDENED_WINDOW) $(VIEWS_DIR)/$(DESIGN).lef $(WIDENED_LEF)
	@$(PIN_WINDOW_CHECK) --abstract $(WIDENED_LEF) \
	  --report $(WIDENED_REPORT) > $(WIDENED_LOG) 2>&1; \
	status=$$?; grep -E "^check_pin_windows:" $(WIDENED_LOG) || tail -20 $(WIDENED_LOG); \
	findings=$$(sed -nE 's/^check_pin_windows: ([0-9]+) findings, FAIL$$/\1/p' $(WIDENED_LOG)); \
	metal=$$(grep -cE '$(METAL_FINDING)' $(WIDENED_REPORT)); \
	others=$$(grep -E '^FAIL ' $(WIDENED_REPORT) | grep -cvE '$(METAL_FINDING)'); \
	[ $$status -eq 1 ] && [ "$${findings:-0}" -gt 0 ] && [ "$$metal" = "$$findings" ] && [ "$$others" = 0 ] \
	&& echo "views: pin window check fails on the widened abstract, $$metal findings of block metal" \
	|| { echo "views: pin window check did not fail on block metal at the widened windows" \
	       "(status $$status), see $(WIDENED_LOG)"; exit 1; }

# ===========================================================================
# Kept views
# ===========================================================================

# The abstract, the four timing models and the clock files are kept in
# views/. The generator's comment on the first line, which names the tool
# and its version, gives way to the project's own, since tools/README.rst
# names the tools; nothing else changes.
KEPT_VIEWS_DIR ?= views
KEPT_VIEWS     := $(DESIGN).lef $(foreach model,ss ff shift_ss shift_ff,$(DESIGN)_$(model).lib) \
                  $(DESIGN)_clocks.txt $(DESIGN)_shift_clocks.txt
KEPT_COMMENT   := generated by make views (tools/README.rst gives the tools and their versions)

.PHONY: views-keep
views-keep:
	@mkdir -p $(KEPT_VIEWS_DIR)
	@for file in $(KEPT_VIEWS); do \
	  test -f $(VIEWS_DIR)/$$file || { echo "views-keep: no $(VIEWS_DIR)/$$file"; exit 1; }; \
	  sed -E -e '1s;^# generated-by: .*$$;# $(KEPT_COMMENT);' \
	         -e '1s;^/\* generated-by: .*\*/$$;/* $(KEPT_COMMENT) */;' \
	    $(VIEWS_DIR)/$$file > $(KEPT_VIEWS_DIR)/$$file || exit 1; \
	  ! grep -q "generated-by" $(KEPT_VIEWS_DIR)/$$file \
	  || { echo "views-keep: a generator comment is left in $(KEPT_VIEWS_DIR)/$$file"; exit 1; }; \
	done
	@echo "views-keep: $(words $(KEPT_VIEWS)) files in $(KEPT_VIEWS_DIR)"

# ===========================================================================
# Integration check
# ===========================================================================

INTEGRATION_DIR ?= $(LEVEL_BUILD)/integration
INTEGRATION_BUDGETS ?=
INTEGRATION_SHIFT_BUDGETS ?=

.PHONY: integration integration-top integration-route integration-timing integration-arcs
integration: integration-top integration-route integration-timing integration-arcs
	python3 scripts/integration_judge.py $(INTEGRATION_DIR)

integration-top:
	@rm -rf $(INTEGRATION_DIR) && mkdir -p $(INTEGRATION_DIR)
	python3 scripts/integration_top.py --design $(DESIGN) --lef $(VIEWS_DIR)/$(DESIGN).lef --limits signoff/$(DESIGN).limits.toml \
	  --shift-model $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib \
	  $(foreach budget,$(INTEGRATION_BUDGETS),--budget '$(budget)') \
	  $(foreach budget,$(INTEGRATION_SHIFT_BUDGETS),--shift-budget '$(budget)') --out $(INTEGRATION_DIR)

integration-route: integration-top
	TOP_LEFS='$(VIEW_LEFS)' TOP_SLICE_LEF=$(abspath $(VIEWS_DIR)/$(DESIGN).lef) \
	TOP_LIBS='$(call corner_libs,SS)' TOP_SLICE_LIB=$(abspath $(VIEWS_DIR)/$(DESIGN)_ss.lib) \
	TOP_NETLIST=$(abspath $(INTEGRATION_DIR)/top.v) TOP_NOTCH_PLACES=$(abspath $(INTEGRATION_DIR)/notch_places.txt) \
	TOP_DRC_REPORT=$(abspath $(INTEGRATION_DIR)/route_drc.rpt) TOP_CONGESTION_REPORT=$(abspath $(INTEGRATION_DIR)/congestion.rpt) TOP_DEF=$(abspath $(INTEGRATION_DIR)/top.def) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(MAKE) --no-print-directory tool-script SCRIPT=scripts/integration_route.tcl SCRIPT_NAME=integration_route \
	  SCRIPT_LOG=$(INTEGRATION_DIR)/route.log
	@grep -E "^integration_route:" $(INTEGRATION_DIR)/route.log

# Settings of each mode: the slice's model, its clock file, the top's
# constraints, the ports judged, the block's constraints and the file
# suffix
MODE_MODEL_func     = $(DESIGN)_$(1)
MODE_MODEL_shift    = $(DESIGN)_shift_$(1)
MODE_CLOCKS_func   := $(VIEWS_DIR)/$(DESIGN)_clocks.txt
MODE_CLOCKS_shift  := $(VIEWS_DIR)/$(DESIGN)_shift_clocks.txt
MODE_TOP_SDC_func  := constraints/integration_top.sdc
MODE_TOP_SDC_shift := constraints/integration_top_shift.sdc
MODE_PORTS_func    := $(INTEGRATION_DIR)/ports.txt
MODE_PORTS_shift   := $(INTEGRATION_DIR)/ports_shift.txt
MODE_SDC_func      := $(MODEL_SDC)
MODE_SDC_shift     := $(SHIFT_MODEL_SDC)
MODE_SUFFIX_func   :=
MODE_SUFFIX_shift  := shift_

# The small top in each mode at each corner, in its own session, on the
# views alone
integration-timing: integration-top
	@$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS), \
	  TOP_CORNER=$(corner) TOP_LIBS='$(call corner_libs,$(CORNER_NAME_$(corner)))' \
	  TOP_SLICE_LIB=$(abspath $(VIEWS_DIR)/$(call MODE_MODEL_$(mode),$(corner)).lib) \
	  TOP_NETLIST=$(abspath $(INTEGRATION_DIR)/top.v) TOP_SDF=$(abspath $(INTEGRATION_DIR)/stand_ins.sdf) \
	  TOP_SDC=$(abspath $(MODE_TOP_SDC_$(mode))) TOP_CLOCKS=$(abspath $(MODE_CLOCKS_$(mode))) \
	  TOP_PORTS=$(abspath $(MODE_PORTS_$(mode))) \
	  TOP_OUT=$(abspath $(INTEGRATION_DIR)/top_$(MODE_SUFFIX_$(mode))$(corner).txt) \
	  $(MAKE) --no-print-directory tool-script SCRIPT=scripts/integration_timing.tcl SCRIPT_NAME=integration_timing \
	    SCRIPT_LOG=$(INTEGRATION_DIR)/timing_$(MODE_SUFFIX_$(mode))$(corner).log || exit 1;))

# Port figures of each mode's model against the block's routed netlist, at
# each corner, each in its own session
integration-arcs: integration-top
	@$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS), \
	  ARCS_DESIGN=$(DESIGN) ARCS_SOURCE=block ARCS_LIBS='$(call corner_libs,$(CORNER_NAME_$(corner)))' \
	  ARCS_NETLIST=$(abspath $(VIEWS_DIR)/$(DESIGN).v) ARCS_SDC=$(abspath $(MODE_SDC_$(mode))) \
	  ARCS_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) ARCS_PORTS=$(abspath $(MODE_PORTS_$(mode))) \
	  ARCS_OUT=$(abspath $(INTEGRATION_DIR)/arcs_block_$(MODE_SUFFIX_$(mode))$(corner).txt) \
	  $(MAKE) --no-print-directory tool-script SCRIPT=scripts/port_arcs.tcl SCRIPT_NAME=port_arcs \
	    SCRIPT_LOG=$(INTEGRATION_DIR)/arcs_block_$(MODE_SUFFIX_$(mode))$(corner).log || exit 1; \
	  ARCS_DESIGN=$(DESIGN) ARCS_SOURCE=model ARCS_LIBS=$(abspath $(VIEWS_DIR)/$(call MODE_MODEL_$(mode),$(corner)).lib) \
	  ARCS_NETLIST=$(abspath $(INTEGRATION_DIR)/wrapper.v) ARCS_PORTS=$(abspath $(MODE_PORTS_$(mode))) \
	  ARCS_OUT=$(abspath $(INTEGRATION_DIR)/arcs_model_$(MODE_SUFFIX_$(mode))$(corner).txt) \
	  $(MAKE) --no-print-directory tool-script SCRIPT=scripts/port_arcs.tcl SCRIPT_NAME=port_arcs \
	    SCRIPT_LOG=$(INTEGRATION_DIR)/arcs_model_$(MODE_SUFFIX_$(mode))$(corner).log || exit 1;))

# The clock table of the views' layout, with each corner's own parasitics.
# It is written beside the views, and doc/clock_table.rst is left as it is.
.PHONY: views-clock-table
views-clock-table:
	python3 scripts/clock_table.py $(VIEWS_RESULTS)/6_final.def --design $(DESIGN) --pipes $(PIPES) \
	  --sdc $(CONSTRAINTS)_func.sdc \
	  --spef WC=$(VIEWS_DIR)/$(DESIGN)_ss.spef --spef BC=$(VIEWS_DIR)/$(DESIGN)_ff.spef \
	  --work $(VIEWS_WORK)/clock_table --csv $(VIEWS_DIR)/$(DESIGN)_clock_table.csv \
	  --rst $(VIEWS_DIR)/$(DESIGN)_clock_table.rst

# ===========================================================================
# Views against release 1.4
# ===========================================================================

# The views of release 1.4's layout, built from the commit of release
# 1.4.1, which holds it unchanged (releases.mk), are made the same way into
# their own folder, and the abstract's pins and obstructions must equal
# them. The comparison must also fail against a copy of the abstract with
# one pin moved by a track.
BASE_VIEWS_DIR := build/views-release-1.4
MOVED_PIN_LEF  := $(VIEWS_WORK)/moved_pin/$(DESIGN).lef

.PHONY: views-base views-compare

# Only the slice has views of release 1.4 to compare with. Both targets
# stop at the derivative rather than pass without a comparison.
ifneq ($(LEVEL),cls_slice)
views-base views-compare:
	@echo "$@: $(DESIGN) has no views of release 1.4 to compare with, and only the slice's views are compared"; exit 1
else
views-base: $(FLOW_BUILD)/release-1.4.stamp
	$(MAKE) --no-print-directory views-copy views-corners views-abstract \
	  VIEWS_RESULTS=$(RELEASE_14_RESULTS) VIEWS_DIR=$(BASE_VIEWS_DIR)

views-compare:
	python3 scripts/compare_views.py --design $(DESIGN) $(BASE_VIEWS_DIR) $(VIEWS_DIR)
	@mkdir -p $(dir $(MOVED_PIN_LEF))
	@cp $(VIEWS_DIR)/*.lib $(dir $(MOVED_PIN_LEF))
	@awk '/^ *PIN ahb_hrdata\[1\]/ {pin = 1} pin && $$1 == "RECT" && !moved {$$2 = sprintf("%.3f", $$2 + 0.054); \
	  $$4 = sprintf("%.3f", $$4 + 0.054); moved = 1} {print}' $(VIEWS_DIR)/$(DESIGN).lef > $(MOVED_PIN_LEF)
	@python3 scripts/compare_views.py --design $(DESIGN) $(BASE_VIEWS_DIR) $(dir $(MOVED_PIN_LEF)) > $(VIEWS_WORK)/moved_pin.log; \
	status=$$?; grep -E "FAIL|pins with" $(VIEWS_WORK)/moved_pin.log; \
	[ $$status -eq 1 ] && echo "views: the comparison fails on an abstract with ahb_hrdata[1] moved, as it must" \
	|| { echo "views: the comparison did not fail on the moved pin (status $$status)"; exit 1; }
endif
