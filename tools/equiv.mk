# ---------------------------------------------------------------------------
# equiv.mk   : equivalence of the last layout netlist with the RTL
# ---------------------------------------------------------------------------

EQ_TOOL     := eqcheck
EQ_BUDGET_S := 3600
EQ_THREADS  := 4

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
EQ_DIR      := $(shell realpath -m $(LEVEL_BUILD))/equiv/last
EQ_INPUTS   := $(EQ_DIR)/in

# The flow's last netlist: 6_final.v once the final stage has run, else a
# netlist written from the ECO stage's routed DEF, else from 3_place.def.
# EQ_NETLIST overrides them.
EQ_FINAL    := $(ORFS_RESULTS)/6_final.v
EQ_ROUTED   := $(ORFS_RESULTS)/5_route.def
EQ_PLACED   := $(ORFS_RESULTS)/3_place.def
EQ_LAYOUT   := $(if $(wildcard $(EQ_ROUTED)),$(EQ_ROUTED),$(EQ_PLACED))
EQ_NETLIST  ?= $(if $(wildcard $(EQ_FINAL)),$(EQ_FINAL),$(EQ_DIR)/$(basename $(notdir $(EQ_LAYOUT))).v)

# Scan is compared in functional mode only, with scan_en held low, and the
# scan outputs are taken off both sides.
EQ_CLOCKS    := clk_core clk_fabric
EQ_CONSTANTS := {scan_en: 0}
EQ_REMOVED   := scan_out

EQ_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
          $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
          $(foreach m,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
EQ_LIBS = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

.PHONY: equiv
equiv:
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_INPUTS)
	@test -d $(SYNTH_DIR)/stages || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 2; }

# Netlist
	@if [ "$(EQ_NETLIST)" = "$(EQ_DIR)/$(basename $(notdir $(EQ_LAYOUT))).v" ]; then \
	  test -f $(EQ_LAYOUT) || { echo "equiv: none of $(EQ_FINAL), $(EQ_ROUTED) and $(EQ_PLACED) exists"; exit 2; }; \
	  NETLIST_LEFS='$(EQ_LEFS)' NETLIST_DEF=$(EQ_LAYOUT) NETLIST_FILE=$(EQ_NETLIST) \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(EQ_DIR)/write_netlist.log; exit 2; }; \
	fi
	@python3 scripts/drop_outputs.py $(EQ_NETLIST) $(EQ_INPUTS)/netlist.v --top $(DESIGN) \
	  $(foreach port,$(EQ_REMOVED),--port $(port))

# Reference and hints
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  -G PIPES=$(PIPES) -G SCAN_CHAINS=$(SCAN_CHAINS) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  $(foreach folder,$(RTL_INCLUDES),-I $(folder)) \
	  $(foreach port,$(EQ_REMOVED),--remove-port $(port)) \
	  --findings $(EQ_INPUTS)/findings.txt -o $(EQ_INPUTS)/reference.v $(RTL_FILES) \
	  > $(EQ_DIR)/reference.log 2>&1 || { tail -5 $(EQ_DIR)/reference.log; exit 2; }
	@cp -r $(SYNTH_DIR)/stages $(EQ_INPUTS)/stages

# Job
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(call quoted,$(EQ_LIBS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call quoted,$(EQ_CLOCKS))]"; \
	   echo "control_rule: off"; \
	   echo "constants: $(EQ_CONSTANTS)"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml

# Proof, where only exit 0 passes and 2 is no answer
	@echo "equiv: $(EQ_NETLIST) against the RTL, in $(EQ_DIR)"
	@cd $(EQ_DIR) && start=$$(date +%s); \
	$(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict:" run.log | sed 's/^.*Verdict:/equiv: verdict/' | cut -c1-400; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
