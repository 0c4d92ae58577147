# ---------------------------------------------------------------------------
# design.mk : names and settings shared by make and the flow
# ---------------------------------------------------------------------------

DESIGN          := cls_slice
PIPES           := 2
SCAN_CHAINS     := 24

# LVT gives the flops and clock buffers; SLVT stays under a quarter of cells
VT_FLAVOURS     := LVT RVT SLVT

MACRO_MASTERS   := fakeram_256x64 fakeram_256x128 fakeram7_256x32

# Cells barred in synthesis and layout. DFFHQx4 has no scan twin, and the
# ICG, latches and negative-edge flops come only from instantiation.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Layout swaps in the scan flops itself, and repair may size them
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*
