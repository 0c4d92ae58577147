# ---------------------------------------------------------------------------
# sim.mk : simulator commands for the project's own checks
# ---------------------------------------------------------------------------

SIM_TOOL := poppy

# The check scripts fill in {files}, {top} and {seed}. Netlists run with the
# kit's cell models and without their specify blocks.
export SIM_RTL     = $(SIM_TOOL) sim -f {files} --top {top} --seed {seed}
export SIM_NETLIST = $(SIM_TOOL) sim -nospecify -f {files} --top {top} --seed {seed}
