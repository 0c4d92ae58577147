.. ---------------------------------------------------------------------------
.. notch-1.rst : router markers where the key pins meet the notch
.. ---------------------------------------------------------------------------

=====================================
notch-1: router markers on the notch
=====================================

1. Markers
==========

The 243 key pins (``key_valid``, ``key_tag`` and ``key_tuple`` of both
lanes, and ``key_ready``) sit on the notch's west-facing edge at
x 199.260 um, from y 134.832 to 197.784 um, alternating M4 and M6 every
0.26 um. Final-14's router reports after detailed routing
(``5_route_drc.rpt``) and after the ECO stage (``5_4_eco_drc.rpt``) are
the same file, and hold 486 markers and no others. Each key pin has
exactly two, as these lines for ``key_valid[1]`` show.

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:key_valid[1] obstruction:
           bbox = (199.2600, 134.7920) - (199.2600, 134.8960) on Layer M4
   violation type: Short
           srcs: net:key_valid[1] obstruction:
           bbox = (199.2590, 134.8320) - (199.2610, 134.8560) on Layer M4

The markers of final-14 are counted by rule and layer below.

=========================  ======  ======
Rule                       M4      M6
=========================  ======  ======
``Short``                  122     121
``Lef58SpacingEndOfLine``  122     121
=========================  ======  ======

2. Pins and rules
=================

Every key pin is a rectangle of 0.6 um along x, ending on the notch edge,
of the layer's own width, centred on a track. The pin's shape is compared
with the rules of the technology LEF in the following table.

=====================  ======================  ======================
Item                   M4                      M6
=====================  ======================  ======================
pin                    0.600 x 0.024 um        0.600 x 0.032 um
width table, first     0.024 um                0.032 um
area, least            0.002 um2               0.0021875 um2
pin area               0.0144 um2              0.0192 um2
track                  y 0.012 + k x 0.048     y 0.016 + k x 0.064
spacing                0.024 um                0.032 um
end of line            0.024 um within 0.04    0.032 um within 0.04
spacing to wide metal  0.072 um                0.072 um
=====================  ======================  ======================

No marker names a second net, so the pins keep their spacing to all metal
of the layout. The obstruction named in the markers is not an object of
the layout either: the DEF written from final-14's ``5_route.odb`` has no
blockage, and none of its wire or via points lies in the notch. The router
builds it from the polygon die, counting all of the bounding box outside
the L as an obstruction on every layer, wide for its spacing rules
(``tools/README.rst``, section 5). A pin that ends on the edge touches it,
which the router reports as a Short drawn one database unit either side
of the edge, and the pin's line end faces it at no distance, which breaks
the end-of-line rule.

3. Test layout
==============

A full detailed route of cls_slice takes too long on two threads, so the
markers were reproduced on a test layout in a scratch folder, not
committed. Its netlist holds the 503 signal ports of final-14's DEF under
their own names, each joined to one BUFx2 (an output is driven from a tie
cell through its buffer). The layout tool ran the script below on two
threads, with ``DIE_AREA`` and ``CORE_AREA`` set as in ``flow/config.mk``
and ``PINS_TCL`` naming ``flow/pins.tcl`` or a copy of it with a changed
pin shape. A run took about 4 s.

.. code-block:: tcl

   set platform /opt/orfs/flow/platforms/asap7
   read_lef $platform/lef/asap7_tech_1x_201209.lef
   read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
   read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
   read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
   read_verilog $::env(NETLIST)
   link_design cls_slice
   initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
   source $platform/openRoad/make_tracks.tcl
   source $::env(PINS_TCL)
   set_routing_layers -signal M2-M7
   global_placement -skip_io -density 0.3 -skip_initial_place
   detailed_placement
   global_route
   detailed_route -output_drc drc.rpt -droute_end_iter 8 -verbose 1
   write_def notch_test.def

With the pins of ``flow/pins.tcl`` the report was identical to final-14's
(all three files have the SHA-256 that starts ``ff2ca9a9``), so the
markers depend on the pins and the outline alone. A rule check of the routed test layout
afresh (``drt::check_drc``) gave the same 486. The variants below changed
one thing each.

=============================================  =======  ============================================
Variant                                        Markers  Kinds
=============================================  =======  ============================================
pins of ``flow/pins.tcl`` (0.6 um, on edge)    486      243 Short, 243 end of line
pins 0.1 um long, on the edge                  486      243 Short, 243 end of line
pins 1.2 um long, on the edge                  486      243 Short, 243 end of line
pins ending 1 nm short of the edge             486      243 metal spacing, 243 end of line
pins ending 24 nm short                        364      243 metal spacing, 121 end of line (M6)
pins ending 32 nm short                        243      243 metal spacing
pins ending 71 nm short                        243      243 metal spacing
pins ending 72 nm short                        0        .
pins ending 80 nm short                        0        .
router's edge spacing off, or counted          486      243 Short, 243 end of line
new outline, box 392.04 x 261.36 um            486      243 Short, 243 end of line, at x 196.020
``place_pin -force_to_die_boundary``           .        pins moved to the west edge of the box,
                                                        where global routing refused them
=============================================  =======  ============================================

4. Cause and decision
=====================

The markers come from the router's model of the notch, not from the pins.
A pin that reaches the notch edge touches the notch obstruction whatever
its length, and the markers go only when the pin ends at least 0.072 um
(the spacing to wide metal) short of the edge. Such a pin no longer
touches the block's boundary. The LEF abstract would show it 72 nm inside
the outline, where the top's router cannot reach it from the notch, and
the floorplan check's pin rule failed all 243 key pins of the 72 nm test
layout. The sign-off router check, which reads the layout afresh with the
technology LEF's rules, found no marker on final-14, and the DRC deck
found none either (``signoff-6.rst``).

The pins therefore stay as ``flow/pins.tcl`` draws them, and the script is
unchanged. It reads the notch corner from ``DIE_AREA``, and on the new
outline it placed all 243 key pins on the notch edge at x 196.020 um, with
0.16 um to spare below the middle of that edge.

The exclusion in ``scripts/route_check.py`` is narrowed to exactly these
markers (``doc/checks.rst``, section 5). It now reads the pin shapes from
the ECO stage's DEF and leaves out a marker only if it names one pin's net
and the obstruction, the pin ends on the notch edge, and the marker lies
exactly on that pin's end face, once for each rule. The results of the
former and the narrowed check are compared below. The DEF of final-14 was
written from its ``5_route.odb``, the file that ``make route-drc`` reads.

======================================================  =====================  =====================
Input                                                   Former exclusion       Narrowed
======================================================  =====================  =====================
final-14's report                                       pass, 486 left out     pass, 486 left out
final-14's report and an end-of-line marker of signal   pass, 487 left out     exit 1, 1 judged
net ``_10765_`` on the notch edge
final-14's report and a second Short on                 pass, 487 left out     exit 1, 1 judged
``key_valid[1]``
final-14's report and a metal spacing marker of         pass, 487 left out     exit 1, 1 judged
``key_tag[16]`` on the notch edge
test layout, pins ending 1 nm short of the edge         pass, 486 left out     exit 1, 486 judged
test layout, new outline                                .                      pass, 486 left out
final-14's report cut short inside a marker             .                      exit 2
======================================================  =====================  =====================

5. Not run
==========

No layout of cls_slice itself was routed, because no script of the layout
changed. The narrowed check ran by hand on the files named above, not
through ``make route-drc`` after a fresh ECO stage. OpenROAD's own rule
check was not run on the test layout, so the sign-off figures of final-14
stand for it. No LEF abstract was written, and the statement about the
top's router rests on the pin geometry alone.

The ECO stage (``flow/eco.tcl``) still passes over every marker that names
an obstruction when it picks the nets to route again. It only chooses
nets, and the route check judges what it leaves, so it was not changed.
