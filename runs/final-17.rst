.. ---------------------------------------------------------------------------
.. final-17.rst : the 63% outline and its three floorplans
.. ---------------------------------------------------------------------------

==========================================
final-15 to final-17: the 63% outline
==========================================

1. Change
=========

The locked limits bound the die area to 102,464 um2, the 392.04 x 261.36 um
box that 63% of the frozen netlist gives. The earlier outline, 398.52 x
265.68 um, had been taken larger so that the south leg could stack a bucket
over a node SRAM, while pipeline 1's buckets stood in two groups of five on
either side of the window (runs final-1 to final-14). The south leg of the
new box is one bucket high, so no pipeline's ten buckets fit together there.
All three floorplans below put both pipelines' buckets in the west leg,
pipeline 0 in the upper two rows of W1 to W5 and pipeline 1 in W6, W7 and
the bottom row, and the node levels of both pipelines in the south leg.
They differ in the south leg and the power grid (``doc/floorplan.rst``,
sections 3 and 5). The netlist of final-16 and final-17 is commit 864369e's,
with one rule register per pipeline.

2. Runs
=======

The runs are listed below with their figures at the stage each reached.
Slacks are the flow's own, at WC, in ps. "Over 100%" is the share of the
die where global routing asks for more than detailed routing can fill.

=========  ==========================================  ==========  =========  =========  =========
Run        South leg and grid                          Over 100%   GR before  GR after   Stopped at
=========  ==========================================  ==========  =========  =========  =========
final-15   6 columns of 3, M9 10.8 um                  16.8%       -139.8     -77.8      final
final-16a  7 columns of 2, P0 level 5 in W1, M9 10.8   .           .          .          placement
final-16b  as final-16a, M9 7.2 um                     21.1%       -599.6     -709.4     global route
fp-1       as final-16a, M9 10.8 um at offset 2.0      21.2%       .          .          global route
fp-2       as final-16b, one-cut via stacks            21.0%       -718.8     .          global route
final-17a  6 columns of 3, 0.81 um gap, M9 7.2 um      17.3%       -199.0     -94.1      global route
final-17   6 columns of 3, 0.54 um gap, M9 7.2 um      16.4%       -275.2     -77.5      final
final-18   as final-17, soft blockage on the band      .           -213.2     -164.6     final
=========  ==========================================  ==========  =========  =========  =========

fp-1 and fp-2 ran at four threads in a scratch checkout, only to find the
cause of final-16b's congestion.

3. Findings
===========

final-15 routed clean apart from the notch markers and closed at +1.8 ps
in the flow, but its final report stopped on the power grid::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 10 part(s)
    with 31775 cell and 20 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Its south columns held three node SRAMs each, 1.08 um apart, so no row
crossed the leg, and the M9 straps, which run north and south, joined each
channel to nothing else. Pipeline 1's back-to-back action SRAMs had an M9
VDD strap over their seam, which joined neither.

final-16 held two node SRAMs to a column in seven columns with a band of
rows through the leg, and put pipeline 0's level 5 in the free bottom slot
of W1. At an M9 pitch of 10.8 um no offset put a strap of each net over
every channel's rows and every action SRAM (final-16a: 15,261 cells of the
south leg and a west channel cut off at placement). At 7.2 um the grid was
whole, but global routing overflowed at the foot of W6 and W7 and over
pipeline 0's action SRAMs, and repair ended at -709 ps on a write-data net
of pipeline 1's bucket SRAM 3 whose wire detoured over 97 fF. fp-1 and fp-2
were as crowded with the old pitch and with one-cut stacks, so the grid was
not the cause. Pipeline 0's level 5 in W1 sent its key and address along
the south edge under the bottom row of buckets.

final-17 keeps final-15's six columns. The two upper SRAMs of each south
column stand 0.54 um apart, so that two rows pass between the middle and
lower ones, and pipeline 1's second banks of levels 4 and 5 hang from the
notch. In final-17a, with a 0.81 um gap, the row cut kept no row between
the SRAMs. With 0.54 um the row cut kept two, but the tap step dropped
them, as it drops any thin strip of rows between two SRAMs of a column
(three rows went as well). ``flow/tapcell.tcl`` now puts such rows back for
their rails alone, under a placement blockage. With the M9 pitch at 7.2 um,
the layout tool's power grid check passes for both nets at the floorplan.

The routed figures of final-17 and final-18 are listed below. They are the
flow's own, with its own extraction, except the sign-off rows.

==============================  ==========  ==========  ===========
Figure                          final-17    final-18    Limit
==============================  ==========  ==========  ===========
setup after the ECO stage, WC   +2.5 ps     +16.2 ps    0
hold after the ECO stage, BC    +7.7 ps     +7.3 ps     0
router markers (notch aside)    0           0           0
insertion, SS                   326.0 ps    339.5 ps    380 ps
core skew, SS                   34.1 ps     43.6 ps     60 ps
SRAM windows, SS                53.2 ps     58.0 ps     60 ps
hold buffers                    4.68%       4.75%       7%
SLVT cells                      19.8%       19.2%       25%
setup at sign-off, SS           +3.7 ps     see below   0
static drop at sign-off         3.38%       see below   3%
==============================  ==========  ==========  ===========

Sign-off on final-17 (run signoff-7) failed only on the static drop, on the
rails of the two rows restored between the south leg's SRAMs, which the
grid left without M1 to M2 vias (``runs/signoff-7.rst``). Final-18 keeps
global placement off those rows and the row on each side with a soft
blockage: the cells on them east of x = 170 um fell from 397 to 138.
Its placement read -28.9 ps with ideal clocks, against +5.2 ps for
final-17, and the routed layout +16.2 ps.

4. Not checked
==============

fp-1, fp-2 and final-17a ran with a power grid that was not whole, only to
judge routing. The threshold at which the tap step keeps a strip of rows
between two SRAMs was not found. It dropped one, two and three rows, and
kept the five of final-14's band.
