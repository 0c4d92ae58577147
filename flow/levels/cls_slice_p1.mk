# ---------------------------------------------------------------------------
# cls_slice_p1.mk : level settings of the one-pipeline derivative
# ---------------------------------------------------------------------------

DESIGN          := cls_slice_p1
DESIGN_JSON     := designs/cls_slice_p1.json
PIPES           := 1
SCAN_CHAINS     := 15
RTL_DEFINES     := CLS_SLICE_P1=1
LEVEL_BUILD     := build/p1

# Outline from the derivative's first synthesis at 63% (doc/floorplan.rst,
# section 9). Box 281.88 x 187.92 um, notch 140.94 x 93.96 um at the
# north-east corner, core 1.08 um inside the die.
LEVEL_DIE_AREA  := 0 0  281.88 0  281.88 93.96  140.94 93.96  140.94 187.92  0 187.92
LEVEL_CORE_AREA := 1.08 1.08  280.8 1.08  280.8 92.88  139.86 92.88  139.86 186.84  1.08 186.84

# SRAM clocks 20 to 30 ps ahead of their launch flops at SS once routed
# (clocking document, section 9). The tree aims lower, because routing
# lengthens the flops' leaf wires more than the SRAMs' own.
LEVEL_SRAM_ADVANCE_AIM := 22
LEVEL_SRAM_ADVANCE_MAX := 30

# Hold repair margin of the clock tree and global routing stages, in ps.
# With the SRAM clocks held to 30 ps ahead, 5 ps left a scan hop from the
# root cut to the root node 0.8 ps over its hold at SS once routed (run
# p1-layout-2).
LEVEL_HOLD_SLACK_MARGIN := 10

# Hold slack at FF that the ECO stage keeps in hand on the routed layout.
# Routing took up to 8 ps from the hold margin of global routing (run
# p1-layout-3), and hold across the block's boundary reads some ps worse
# at the top.
LEVEL_ECO_HOLD_MARGIN   := 6

# Repair aims of the flow's defaults, and the SRAM advance floor first
LEVEL_SETUP_SLACK_MARGIN := 0
LEVEL_ECO_SETUP_MARGIN   :=
LEVEL_SRAM_WINDOW_FIRST  :=

# The clock table judges the specification's limits.
LEVEL_CLOCK_AIMS :=
LEVEL_GATE_ENABLE_DEPTH :=
LEVEL_SRAM_WINDOW_AIM   :=
LEVEL_ECO_READ_SDC      :=
