# ---------------------------------------------------------------------------
# design.mk : names and settings shared by make and the flow
# ---------------------------------------------------------------------------

# LEVEL picks the slice (two pipelines) or its one-pipeline derivative.
# Both are built from the same RTL and flow scripts, each in its own build
# folder, and flow/levels/ holds what differs.
LEVEL           ?= cls_slice
export LEVEL
include $(FLOW_DIR)levels/$(LEVEL).mk

# Both levels have the same ports by name, clocks and modes, and the
# derivative keeps the slice's instance names, so one set of constraints
# serves both.
CONSTRAINTS     := constraints/cls_slice

# LVT gives the flops and clock buffers; SLVT stays under a quarter of cells
VT_FLAVOURS     := LVT RVT SLVT

MACRO_MASTERS   := fakeram_256x64 fakeram_256x128 fakeram7_256x32

# Cells barred in synthesis and layout. DFFHQx4 has no scan twin, and the
# ICG, latches and negative-edge flops come only from instantiation.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Layout swaps in the scan flops itself, and repair may size them
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*
