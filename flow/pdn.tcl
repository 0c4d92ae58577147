# ---------------------------------------------------------------------------
# pdn.tcl : M1/M2 rails, M8/M9 mesh and SRAM M5 straps
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails follow the rows, and a via stack drops from each M9 strap to every
# rail of its net that it crosses. Stacks are two cuts wide at a 114 nm
# pitch, so that M3 to M8 lose only a few tracks under each strap and no cut
# layer breaks its spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M9 straps are the only links between the rails of a channel and the
# rest of the grid, because the SRAM columns cut the rows into short pieces.
# Every channel's rows, 6.3 um wide at the least, must therefore lie under a
# strap of each net, and so must each 8.36 um action SRAM. At 10.8 um no
# offset served all of them: in run final-16, 15,261 cells of the south leg
# and three pieces of a west channel were cut off (PSM-0069). At 7.2 um and
# this offset each of them has 1.35 um of strap of each net at the least.
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 7.2 -spacing 2.0 -offset 1.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# M5 straps cross each SRAM's M4 supply pins, and M8 straps over the macro
# join them to M9. M8 stays within the macros, because M8 straps across the
# rows run parallel to the rails and join nothing there. Every M5 to M8 via
# stack takes M6 tracks, and M6 is the only horizontal layer that signals
# have over an SRAM, so the M8 straps are narrow and far apart. At 1.6 um
# every 10.8 um they took 30% of the M6 tracks over the columns, and global
# routing overflowed there. The M8 straps are 0.544 um wide, because the M6
# pads of the M5 to M8 stacks under 0.8 um straps broke the M6 rule of at
# most 640 nm across. The M5 straps start 2.5 um inside the macro. At
# 1 um, the via stacks of the first strap stood in the way of the wires to
# the signal pins along the long edge, and the router left shorts there.
#
# The halo is 0.54 um above and below the macros, so that the rows between
# the bucket and node SRAMs of the south leg keep their rails. Those rails
# join the channels of the south leg, whose other rows the SRAM columns cut
# into islands that hung from their own M9 straps alone.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo {2.0 0.54 2.0 0.54} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.216 -pitch 4.0 -spacing 1.784 -offset 2.5
add_pdn_stripe -grid sram -layer M8 -width 0.544 -pitch 21.6 -spacing 4.856 -offset 2.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
