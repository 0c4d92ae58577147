# ---------------------------------------------------------------------------
# releases.mk : earlier releases built from their own commits
# ---------------------------------------------------------------------------

# Release 1.2 is release 1.1's layout with a metal-only patch on its spare
# cells, judged with its own [frozen] table. Its commit builds the base
# layout from release 1.1's commit, applies the patch and runs its sign-off,
# so it is rebuilt from a tree exported out of its commit by that commit's
# own makefile. The export needs the repository's history, which a clone
# has, and the nested build reads the same history for release 1.1.

RELEASE_12_COMMIT  := d8b3668
RELEASE_12_TREE    := build/release-1.2/tree
RELEASE_12_RESULTS := $(RELEASE_12_TREE)/build/flow/orfs/results/asap7/$(DESIGN)/eco
RELEASE_12_GIT     = $(shell git rev-parse --absolute-git-dir 2>/dev/null)

.PHONY: release-1.2 release-1.2-tree release-1.2-signoff

release-1.2: $(FLOW_BUILD)/release-1.2.stamp

$(FLOW_BUILD)/release-1.2.stamp: FORCE
	$(call stage,,release-1.2-tree,$(RELEASE_12_COMMIT) $(THREADS),$(RELEASE_12_RESULTS)/6_final.def)

release-1.2-tree:
	@git cat-file -e $(RELEASE_12_COMMIT)^{commit} 2>/dev/null \
	|| { echo "release-1.2: commit $(RELEASE_12_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(RELEASE_12_TREE)
	mkdir -p $(RELEASE_12_TREE)/build
	git archive $(RELEASE_12_COMMIT) | tar -x -C $(RELEASE_12_TREE)
	GIT_DIR=$(RELEASE_12_GIT) $(MAKE) --no-print-directory -C $(RELEASE_12_TREE) final THREADS=$(THREADS) \
	  > $(FLOW_BUILD)/release-1.2.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/release-1.2.log; echo "release-1.2: did not build, see $(FLOW_BUILD)/release-1.2.log"; exit 1; }

# The whole sign-off of release 1.2, its [frozen] check among them, and its
# own checks, in the exported tree.
release-1.2-signoff: $(FLOW_BUILD)/release-1.2.stamp
	GIT_DIR=$(RELEASE_12_GIT) $(MAKE) --no-print-directory -C $(RELEASE_12_TREE) signoff THREADS=$(THREADS) \
	  SIGNOFF_ARGS= 2>&1 | tee $(FLOW_BUILD)/release-1.2-signoff.log; exit $${PIPESTATUS[0]}

# Release 1.4.1 holds release 1.4's layouts byte for byte. Its commit builds
# them with its own makefile in an exported tree, so that this release's
# views can be compared with release 1.4's abstract.
RELEASE_14_COMMIT  := 1485ee6
RELEASE_14_TREE    := build/release-1.4/tree
RELEASE_14_RESULTS := $(RELEASE_14_TREE)/build/flow/orfs/results/asap7/$(DESIGN)/base

.PHONY: release-1.4 release-1.4-tree

release-1.4: $(FLOW_BUILD)/release-1.4.stamp

$(FLOW_BUILD)/release-1.4.stamp: FORCE
	$(call stage,,release-1.4-tree,$(RELEASE_14_COMMIT) $(THREADS),$(RELEASE_14_RESULTS)/6_final.def)

release-1.4-tree:
	@git cat-file -e $(RELEASE_14_COMMIT)^{commit} 2>/dev/null \
	|| { echo "release-1.4: commit $(RELEASE_14_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(RELEASE_14_TREE)
	mkdir -p $(RELEASE_14_TREE)/build
	git archive $(RELEASE_14_COMMIT) | tar -x -C $(RELEASE_14_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_14_TREE) final THREADS=$(THREADS) LEVEL=$(LEVEL) \
	  > $(FLOW_BUILD)/release-1.4.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/release-1.4.log; echo "release-1.4: did not build, see $(FLOW_BUILD)/release-1.4.log"; exit 1; }
