# ---------------------------------------------------------------------------
# patch.mk : release 1.1 base layout and its metal-only patch
# ---------------------------------------------------------------------------

# Release 1.2 is the release 1.1 layout with a metal-only patch on its
# spare cells. The base is built by release 1.1's own makefile from a tree
# exported out of its commit, so that no later change of RTL, constraints or
# flow can reach it, and its final DEF must hash to the DEF of the release.

BASE_COMMIT     := 03a80b4
BASE_DEF_SHA256 := f26b589bacc4e7e07b2e810741e57a7b8d158665637aece956353d7fab6a0f63
BASE_TREE       := build/base/tree
BASE_RESULTS    := $(BASE_TREE)/build/flow/orfs/results/asap7/$(DESIGN)/base

PATCH_FILE      := eco/recut.v
PATCH_LAYERS    := M2-M5
PATCH_WORK      := $(FLOW_BUILD)/patch
PATCH_RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
PATCH_LOGS      := $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco
PATCH_REPORTS   := $(ORFS_WORK)/reports/asap7/$(DESIGN)/eco

.PHONY: base patch final base-tree base-check patch-chains final-summary final-synth

base: $(FLOW_BUILD)/base.stamp
patch: $(FLOW_BUILD)/patch.stamp
final: $(FLOW_BUILD)/final.stamp

# ===========================================================================
# Base
# ===========================================================================

$(FLOW_BUILD)/base.stamp: FORCE
	$(call stage,,base-tree base-check,$(BASE_COMMIT) $(BASE_DEF_SHA256) $(THREADS),$(BASE_RESULTS)/6_final.def)

# The export needs the repository's history, which a clone has.
base-tree:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	|| { echo "base: commit $(BASE_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	$(MAKE) --no-print-directory -C $(BASE_TREE) final THREADS=$(THREADS) > $(FLOW_BUILD)/base.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/base.log; echo "base: release $(BASE_COMMIT) did not build, see $(FLOW_BUILD)/base.log"; exit 1; }

base-check:
	@test -f $(BASE_RESULTS)/6_final.def || { echo "base: no final DEF"; exit 1; }
	@sum=$$(sha256sum $(BASE_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	  echo "base: final DEF hashes to $$sum, release 1.1 to $(BASE_DEF_SHA256)"; exit 1; \
	fi; echo "base: final DEF equals release 1.1's ($(BASE_DEF_SHA256))"

# ===========================================================================
# Patch
# ===========================================================================

PATCH_INPUTS = $(FLOW_BUILD)/base.stamp $(PATCH_FILE) scripts/eco_patch.py flow/eco_route.tcl \
               scripts/eco_splice.py flow/eco_load.tcl scripts/eco_chains.py

$(FLOW_BUILD)/patch.stamp: $(FLOW_BUILD)/base.stamp FORCE
	$(call stage,$(PATCH_INPUTS),tool-patch patch-chains,$(PATCH_LAYERS),$(PATCH_RESULTS)/5_route.odb)

# The chain order follows the patch: each spare flop goes behind the flop
# that drives its scan input.
patch-chains:
	python3 scripts/eco_chains.py --chains $(BASE_RESULTS)/scan_chains.txt --netlist $(BASE_RESULTS)/6_final.v \
	  --patch $(PATCH_FILE) --out $(PATCH_RESULTS)/scan_chains.txt

# ===========================================================================
# Final
# ===========================================================================

FINAL_INPUTS = $(FLOW_BUILD)/patch.stamp $(FLOW_BUILD)/synth.stamp flow/final_post.tcl flow/clock_table.tcl

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/patch.stamp $(FLOW_BUILD)/synth.stamp FORCE
	$(call stage,$(FINAL_INPUTS),tool-patch-final final-summary final-synth routed-image,,$(PATCH_RESULTS)/6_final.gds)

final-summary:
	@grep -E "^final:" $(PATCH_LOGS)/6_report.log | grep -v "scan_en level" \
	|| { echo "final: no summary in the log"; exit 1; }

# The equivalence checks compare the patched layout with the synthesized
# new RTL.
final-synth:
	cp $(SYNTH_NETLIST) $(PATCH_RESULTS)/1_2_yosys.v

# Picture of the patch for the documents: cells, spares left and used,
# the cells that it rewires and its wires by layer.
.PHONY: doc-patch-image
doc-patch-image: $(FLOW_BUILD)/final.stamp
	$${PYTHON_EXE:-python3} scripts/patch_image.py $(BASE_RESULTS)/6_final.def $(PATCH_RESULTS)/6_final.def \
	  --patch $(PATCH_FILE) --width 700 --out doc/images/patch.png
