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
