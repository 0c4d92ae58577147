# ---------------------------------------------------------------------------
# cls_slice.mk : level settings of the slice, two pipelines
# ---------------------------------------------------------------------------

DESIGN          := cls_slice
DESIGN_JSON     := design.json
PIPES           := 2
SCAN_CHAINS     := 24
RTL_DEFINES     :=
LEVEL_BUILD     := build

# Outline from the synthesized area and the SRAM columns (doc/floorplan.rst,
# section 2). Box 392.04 x 261.36 um, notch 196.02 x 130.68 um at the
# north-east corner, core 1.08 um inside the die.
LEVEL_DIE_AREA  := 0 0  392.04 0  392.04 130.68  196.02 130.68  196.02 261.36  0 261.36
LEVEL_CORE_AREA := 1.08 1.08  390.96 1.08  390.96 129.6  194.94 129.6  194.94 260.28  1.08 260.28

# The SRAM clocks keep the flow's own aim and have no ceiling.
LEVEL_SRAM_ADVANCE_AIM :=
LEVEL_SRAM_ADVANCE_MAX :=

# Hold repair margin of the clock tree and global routing stages, in ps
LEVEL_HOLD_SLACK_MARGIN := 5
LEVEL_ECO_HOLD_MARGIN   :=

# Setup slack that repair aims at in the ECO stage, in ps: the 10 ps
# sign-off aim, the 10 ps by which the layout tool's extraction read high
# near zero slack (runs rc-1 and margin-4) and 2 ps for the threshold
# steps after the rounds. Placement repairs to zero, because a
# 10 ps aim there upsized flops and made the clock tree 25 ps later
# (run margin-1).
LEVEL_SETUP_SLACK_MARGIN := 0
LEVEL_ECO_SETUP_MARGIN   := 22

# The ECO stage reads the constraints again on the extracted layout, so that
# the port budgets count from the routed tree's mean (flow/eco.tcl).
LEVEL_ECO_READ_SDC       := 1

# The ECO stage sets each SRAM buffer for a window of 40 ps on the routed
# layout, because its later rounds widened windows of 44 to 48 ps to 52 to
# 55 ps (run margin-5). A buffer that cannot keep both the window and the
# 20 ps advance keeps the window (clocking document, section 5).
LEVEL_SRAM_WINDOW_AIM    := 40
LEVEL_SRAM_WINDOW_FIRST  := 1

# Clock table aims of the slice at SS and FF, in ps, tighter than the
# specification's 380, 60 and 60 (scripts/clock_table.py)
LEVEL_CLOCK_AIMS := --insertion 360 --skew 60 --window 50

# Logic levels of each pipeline gate's enable placed beside the gate before
# the tree is built (flow/cts.tcl)
LEVEL_GATE_ENABLE_DEPTH := 2
