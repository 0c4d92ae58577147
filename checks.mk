# ---------------------------------------------------------------------------
# checks.mk : testbench, sign-off and own checks for CI
# ---------------------------------------------------------------------------

include tools/eqcheck.mk
include tools/sim.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CHECK_LOG      := build/checks/ci.log

# ===========================================================================
# Function
# ===========================================================================

.PHONY: model-test bench
model-test:
	python3 tests/test_model.py
	python3 model/gen_cases.py --check

# Lock, design.json and every testbench run on the RTL.
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# ===========================================================================
# Layout checks
# ===========================================================================

.PHONY: check-floorplan early place-slack reset-sim
check-floorplan: $(FLOW_BUILD)/place.stamp
	python3 scripts/check_floorplan.py $(PLACED_DEF)

early: $(FLOW_BUILD)/place.stamp
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Worst setup slack of each clock after placement must not be negative.
place-slack: $(FLOW_BUILD)/place.stamp
	@grep -E "^report_place: .*worst setup slack" $(ORFS_LOGS)/report_place.log \
	|| { echo "place-slack: no slack lines in the placement report"; exit 1; }
	@! grep -E "^report_place: .*worst setup slack +-[0-9]" $(ORFS_LOGS)/report_place.log \
	|| { echo "place-slack: negative setup slack after placement"; exit 1; }

reset-sim:
	python3 scripts/reset_4state_sim.py

# ===========================================================================
# Continuous integration
# ===========================================================================

CI_STEPS ?= model-test bench place place-slack check-floorplan early equiv reset-sim

.PHONY: ci
ci:
	@mkdir -p $(dir $(CHECK_LOG))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
