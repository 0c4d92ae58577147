.. ---------------------------------------------------------------------------
.. final-5.rst : from the first routed layout to a clean route
.. ---------------------------------------------------------------------------

=============================================
final-2 to final-5: a clean route and timing
=============================================

1. Runs
=======

Four runs of the whole flow, from the floorplan to the final stage, took
the layout from the router's 122 markers of run final-1 to none. Each run
took 8 to 12 minutes on eight threads. Figures are the flow's own, at WC
for setup and BC for hold, with the final stage's extraction read one
corner at a time.

========  ========  ======================================  ========  =======  =======  ======  ======  =======
Run       Commit    Change                                  Markers   Setup    Hold     Skew    SRAM    Cells
                                                            (ECO)     (ps)     (ps)     (ps)    (ps)
========  ========  ======================================  ========  =======  =======  ======  ======  =======
final-1   cfd2f0f   first routed layout                     122       -11.9    +7.7     37.0    60.2    53,965
final-2   da2a57f*  grid, stacks, floors, scan ports free   48 (31)   .        .        .       .       .
final-3   87708d0*  pipeline 1's actions off the south      0         -105.8   +10.6    47.2    78.2    56,371
                    edge
final-4   87708d0   scan flops sized, repair price, skew    0         +1.5     +7.1     41.1    74.3    53,659
                    bound 20 ps
final-5   5619230   one SRAM clock placeholder              0         +1.2     +7.3     37.9    57.4    54,060
========  ========  ======================================  ========  =======  =======  ======  ======  =======

Markers leave out the 486 where the key ports meet the router's blockage
outside the die on the notch edge (``doc/checks.rst``, section 5). The
final stage of final-2 stopped in its extraction on the remaining shorts,
so that run has no timing or clock figures of its own.

2. Causes and fixes
===================

In final-1 most shorts lay on M6 over bucket SRAMs 6 and 7 of pipeline 1,
at the floor of the channel between them. The global router put 139% of
what detailed routing can fill there, at the read data pins of both SRAMs.
A few M4 spacing markers stood where two SRAMs of a column abutted, between
the M4 supply stripes along their short edges. The sign-off grid check of
the same layout also found the south leg's channels cut off from the rest
of the grid, each hanging from its own M9 straps. Run final-2 therefore
added the following.

* SRAMs in a column stand 1.08 um apart.
* The SRAM M5 straps start 2.5 um inside the pin edge, not 1 um.
* Rows and the SRAM grid keep 0.54 um from the short edges of a macro, so
  that the rows between the bucket and node SRAMs of the south leg carry
  rails from the window to the east channel, and level 5 of pipeline 1
  stands on the south edge so that those rows reach the east channel. The
  grid check of the floorplan then found each supply net in one piece.
* The floors of the three south-leg channels that hold bucket pins take
  cells at 50% density during global placement.
* The functional constraints leave ``scan_en`` and ``scan_in`` free in the
  flow, so that repair buffers the scan ports and mends shift hold.

Detailed routing of final-2 left 48 markers and the ECO round 31, all
between the window and bucket SRAM 5 of pipeline 1. M6 over pipeline 1's
action SRAMs, which stood on the south edge there, was full, because the
logic of pipeline 1's two bucket groups crosses between them in those
rows. In final-3 those SRAMs hang from the notch, and node levels 1 to 4
move one column east. Detailed routing ended with no marker.

Final-3 missed setup by 105.8 ps on one match path of pipeline 1, from a
bucket register whose SDFHx1 scan flop drove seven loads with a 165 ps
slew. Repair could not size the scan flops, which the layout barred with
the rest of the scan cells, and stopped where its default price of area
against period said that further steps did not pay. Final-4 lets repair
size SDFH flops, sets that price to 20% of area for 1% of the period,
keeps a buffer at every port (sign-off had found 18 ports without one),
and bounds the tree builder's skew at 20 ps. Setup then met by 1.5 ps.

The SRAM windows of final-4 reached 74.3 ps. Routing had grown the SRAM
clocks' advance to up to 53 ps, and the latest launch flops, most of them
in the update engine, arrive 22 ps after the mean. Final-5 puts one
placeholder in front of each SRAM buffer instead of two, and the ECO stage
retunes the advance to 30 ps. The worst window is 57.4 ps.

3. Not checked here
===================

The figures above are the flow's. Sign-off's own figures on final-5 are in
``signoff-3.rst``. Final-3 and final-4 had no sign-off run.
