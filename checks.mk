# ---------------------------------------------------------------------------
# checks.mk : testbench, sign-off and own checks for CI
# ---------------------------------------------------------------------------

include tools/equiv.mk
include tools/sim.mk
include tools/check.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CHECK_LOG      := build/checks/ci.log

# The level's top, sizes and defines, for the own checks' simulations. Each
# level keeps its own check folders under its build folder.
LEVEL_ARGS     := --top $(DESIGN) --pipes $(PIPES) --scan-chains $(SCAN_CHAINS) \
                  $(foreach define,$(RTL_DEFINES),--define $(define))
CHECK_BUILD    := $(LEVEL_BUILD)/checks
SCAN_BUILD     := $(LEVEL_BUILD)/scan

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

.PHONY: check-floorplan early place-slack reset-sim gate-check gate-check-bad-inputs readback readback-bad-inputs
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
	python3 scripts/reset_4state_sim.py $(LEVEL_ARGS) --build $(SCAN_BUILD)/reset

# Every clock gate of the RTL, found by a bind to the wrapper, against the
# enable that it sampled. GATE_WRAPPER runs it with another wrapper.
GATE_WRAPPER ?=

gate-check:
	python3 scripts/gate_check.py $(LEVEL_ARGS) --build $(CHECK_BUILD)/gate_check $(if $(GATE_WRAPPER),--gate $(GATE_WRAPPER))

# The gate check must fail with every gate held open, with the last
# pipeline's gate alone held open, with no gate found, with every
# pipeline's busy flag held at 1 and with the last pipeline's slot busy
# flag held at 1. The last pipeline is pipeline 1 of the slice and
# pipeline 0 of the derivative.
gate-check-bad-inputs:
	python3 scripts/gate_check_bad_inputs.py $(LEVEL_ARGS) --work $(CHECK_BUILD)/gate_bad_inputs

# A pattern and its complement through every table SRAM of every copy,
# written and read back over the bus.
readback:
	python3 scripts/readback_check.py $(LEVEL_ARGS) --build $(CHECK_BUILD)/readback/check

# The read-back check must fail on the one entry that each fault spoils:
# L4 bank 0 write bit 19 at 0, L2 read bit 45 at 0 and slot 4's shift on a
# delete mark in the last pipeline, bucket SRAM 3 write bit 40 and action
# bank 2 write bit 13 at 1 in pipeline 0, and cut 1's region without the
# open bits of a dst IP prefix.
readback-bad-inputs:
	python3 scripts/readback_bad_inputs.py $(LEVEL_ARGS) --work $(CHECK_BUILD)/readback/bad_inputs

# Router markers and slack of the routed layout, after the ECO stage.
.PHONY: route-drc route-slack
route-drc: $(FLOW_BUILD)/eco.stamp
	python3 scripts/route_check.py --drc $(ORFS_REPORTS)/5_4_eco_drc.rpt --def $(ORFS_RESULTS)/5_route.def

route-slack: $(FLOW_BUILD)/eco.stamp
	python3 scripts/route_check.py --slack $(ORFS_LOGS)/5_6_power.log

# Worst paths of the walk's last leg, from the level 5 banks to the bucket
# SRAMs, on the final layout with the SS parasitics of the level's sign-off
# run (make signoff first).
.PHONY: return-paths
return-paths:
	@for file in $(ORFS_RESULTS)/6_final.def build/signoff/$(DESIGN)/parasitics/SS.spef; do \
	  [ -f $$file ] || { echo "return-paths: missing $$file"; exit 1; }; done
	PATH_CORNER=SS PATH_SPEF=$(abspath build/signoff/$(DESIGN)/parasitics/SS.spef) \
	PATH_DEF=$(abspath $(ORFS_RESULTS)/6_final.def) PATH_OUT=$(abspath $(CHECK_BUILD)/return_paths_SS.txt) \
	FLOW_HOME=$(FLOW_HOME) $(MAKE) --no-print-directory tool-script SCRIPT=scripts/return_paths.tcl \
	  SCRIPT_NAME=return_paths SCRIPT_LOG=$(CHECK_BUILD)/return_paths_SS.log
	@grep "^return_paths: SS" $(CHECK_BUILD)/return_paths_SS.log

# ===========================================================================
# Continuous integration
# ===========================================================================

# Steps with the suffix -p1 run at the derivative. Its layout goes as far
# as placement, with the checks that a placed layout allows.
CI_STEPS ?= model-test bench bench-p1 formal gate-check gate-check-p1 gate-check-bad-inputs \
            readback readback-p1 readback-bad-inputs readback-bad-inputs-p1 \
            synth place place-slack check-floorplan early \
            synth-p1 place-p1 place-slack-p1 check-floorplan-p1 early-p1 \
            final route-drc route-slack spare-cells check-final scan-shift equiv reset-sim

# A failing step whose name stands as a row of signoff/pending is an open
# item: it is printed and counted, and does not fail the run.
.PHONY: ci
ci:
	@mkdir -p $(dir $(CHECK_LOG))
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  elif grep -qE "^$$step( |$$)" signoff/pending; then open=$$((open + 1)); \
	    echo "=== $$step: open, listed in signoff/pending: $$(grep -E "^$$step( |$$)" signoff/pending | cut -c1-200)"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "open items: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ===========================================================================
# Sign-off
# ===========================================================================

FINAL_DEF     := $(ORFS_RESULTS)/6_final.def
FINAL_NETLIST := $(ORFS_RESULTS)/6_final.v

OWN_CHECKS ?= clock-table hold-share slvt-share spare-cells check-final scan-shift reset-sim-netlist equiv \
              gate-check

.PHONY: clock-table hold-share slvt-share spare-cells check-final scan-shift reset-sim-netlist own-checks signoff

# Each level writes its own generated table, doc/clock_table.rst for the
# slice and doc/clock_table_p1.rst for the derivative.
CLOCK_TABLE_RST := doc/clock_table$(DESIGN:cls_slice%=%).rst

clock-table:
	python3 scripts/clock_table.py $(FINAL_DEF) --design $(DESIGN) --pipes $(PIPES) --sdc $(CONSTRAINTS)_func.sdc \
	  --work $(CHECK_BUILD)/clock_table --rst $(CLOCK_TABLE_RST) $(LEVEL_CLOCK_AIMS)

hold-share:
	python3 scripts/hold_share.py $(FINAL_DEF)

slvt-share:
	python3 scripts/slvt_share.py $(FINAL_DEF)

spare-cells:
	python3 scripts/spare_cells.py $(FINAL_DEF) --pipes $(PIPES)

check-final:
	python3 scripts/check_floorplan.py $(FINAL_DEF)

scan-shift:
	python3 scripts/scan_shift_sim.py $(FINAL_NETLIST) --top $(DESIGN) --scan-chains $(SCAN_CHAINS) \
	  --build $(SCAN_BUILD)/shift

reset-sim-netlist:
	python3 scripts/reset_4state_sim.py --netlist $(FINAL_NETLIST) $(LEVEL_ARGS) --build $(SCAN_BUILD)/reset

# Every own check runs, and the target fails if any of them failed.
own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole layout from a clean checkout, the full sign-off run and the own
# checks. The sign-off verdict is its last line; a failing run still lets
# the own checks run, so that every miss is known. The run records its
# figures in runs/signoff.csv.
SIGNOFF_ARGS ?= --record

signoff:
	$(MAKE) --no-print-directory final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]
