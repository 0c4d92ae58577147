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
