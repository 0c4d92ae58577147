# ---------------------------------------------------------------------------
# check.mk : presence of the installed tools
# ---------------------------------------------------------------------------

# Synthesis, layout, simulation, equivalence, and the open layout tool that
# writes netlists and views
INSTALLED_TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQ_TOOL) openroad

.PHONY: tool-check
tool-check:
	@missing=""; \
	for command in $(INSTALLED_TOOLS); do \
	  command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing tool:$$missing"; exit 1; fi; \
	echo "tools: $(words $(INSTALLED_TOOLS)) found"
