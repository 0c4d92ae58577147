.. ---------------------------------------------------------------------------
.. floorplan.rst : outline, SRAM columns, pins and power grid
.. ---------------------------------------------------------------------------

=====================
cls_slice floorplan
=====================

1. Design
=========

The slice is an L: a 1.5:1 box with its north-east quarter left to the header
parser. Pipeline 0 fills the west leg and pipeline 1 the south leg. The 44
SRAMs stand in columns along the outer edges, with their pin edges facing
channels of standard cells, and the data flow runs from the key pins on the
notch's west edge to the result pins at the middle of the south edge. The
flow scripts in ``flow/`` place every object by query on master and instance
names, so the same scripts serve any netlist with the hierarchy of the RTL.

.. image:: images/placement.png
   :width: 600

2. Outline
==========

2.1 Macro and cell area
-----------------------

The SRAM area per pipeline is the sum below.

==================  =====  ================  ==========
Macro               Count  Size (um)         Area (um2)
==================  =====  ================  ==========
fakeram_256x64      8      16.72 x 42.00     5,617.9
fakeram_256x128     10     16.72 x 84.00     14,044.8
fakeram7_256x32     4      8.36 x 42.00      1,404.5
pipeline total      22                       21,067.2
==================  =====  ================  ==========

Both pipelines hold 42,134.4 um2 of SRAM. The current synthesis gives
5,950 um2 of standard cells (38,700 cells) by their LEF footprints, and
``make outline`` prints the figures of the last netlist. The SRAMs' Liberty
views give a smaller area than their LEF, so the LEF sizes are used
throughout.

2.2 Box
-------

Utilization counts standard cells and macros over the area of the L, whose
notch is a quarter of the box. With a utilization *u*, cell area *A_c* and
macro area *A_m*, the box height is

    H = sqrt( (A_c + A_m) / (u x 0.75 x 1.5) ),  W = 1.5 H

rounded up to 8 rows (2.16 um). At 63% the current netlist gives a box of
392.04 x 261.36 um. That box cannot hold the SRAM columns of section 3,
because the south leg must stack a bucket SRAM (84 um) over a node SRAM
(42 um) with rows between them and a row pair to each core edge, which needs
130.6 um of core height. The notch is therefore raised to 492 rows
(132.84 um) and the box follows at 1.5:1. The outline is fixed at RTL freeze.

The outline in ``flow/config.mk`` is listed below.

========================  ====================
Item                      Value
========================  ====================
Box (W x H)               398.52 x 265.68 um
Notch (W x H)             199.26 x 132.84 um
Area of the L             79,409.1 um2
Core inset                1.08 um (4 rows)
Utilization, synthesis    60.6%
Utilization, placed       62.5%
========================  ====================

The placed figure includes the scan flops, the port buffers and the
buffers of placement. The die is the L itself (a rectilinear die and core),
so no rows, pins or straps enter the notch.

3. SRAM columns
===============

3.1 Arrangement
---------------

Every SRAM has its pins on one long edge, so SRAMs stand in columns, and a
column that is mirrored (MY) faces its pins east. Columns pair back to back
and each pin edge faces a channel of standard cells. A channel that two pin
edges face is 13 um wide in the west leg and 15.3 um in the south leg.
Nowhere does a pin edge face the back of another macro.

The west leg holds seven full-height columns (MY, then R0 and MY pairs).
Pipeline 0 hangs from the north edge in two rows of slots: its ten bucket
SRAMs in the first five columns, node levels 4 and 5 in the sixth, and node
levels 1 to 3 in the seventh, whose pins face the key logic at the notch.
The bottom row holds buckets 0 to 4 of pipeline 1.

The south leg holds pipeline 1. Its action SRAMs stand two high and back to
back at the east side of the window, hanging from the notch, so that the
rows under them join the window to the first channel of the south leg.
Six columns follow to the east, each with a bucket on the south edge and a
node level hanging from the notch, in data-flow order (levels 1 to 4). The
last column holds the second bank of level 4 at the notch and level 5 on the
south edge. Between the bucket and node SRAMs of every column lies a band of
rows about 2.5 um deep, which runs through the whole south leg to the east
channel. Its supply rails are the only ones that join the channels of the
south leg, whose other rows the SRAM columns cut short. With level 5
hanging from the notch, that band stopped at the last column, and the east
channel had no supply path to the rest of the grid but its own M9 straps.

The ten buckets of a pipeline split between two groups of five. Match lanes
0 to 3 read bucket SRAMs 0 to 4 and lanes 4 to 7 read SRAMs 5 to 9. More
than the first-hit select crosses between the groups, though. The bucket
write shift moves rules between neighbouring SRAMs, and the returned rule
and the match terms are gathered from both groups. In pipeline 1, whose
groups stand on either side of the window, these paths carried the worst
setup slack of the first routed layout (run final-1, about -12 ps at SS on
the write data of bucket SRAMs 7 and 9).

3.2 Positions
-------------

The placed positions (lower left corner, in um) are listed below. Bucket and
bank numbers follow the instance names in dictionary order.

=========  ========  ==========================================  ============  ======
Column     x         Pipeline 0 (from the north edge down)       Pipeline 1    Orient
=========  ========  ==========================================  ============  ======
W1         1.08      bucket 0, 1                                 .             MY
W2         30.80     bucket 2, 3                                 .             R0
W3         47.52     bucket 4, 5                                 bucket 0      MY
W4         77.24     bucket 6, 7                                 bucket 1      R0
W5         93.96     bucket 8, 9                                 bucket 2      MY
W6         123.68    level 4 bank 0, 1, level 5 bank 0, 1        bucket 3      R0
W7         140.40    level 1, level 2, level 3 bank 0, 1         bucket 4      MY
A0         170.90    action 0, 1 (south edge), 2, 3 (north)      .             MY
A1         219.26    .                                           action 0, 1   R0
A2         227.62    .                                           action 2, 3   MY
S1         251.26    .                                           bucket 5, L1  R0
S2         267.99    .                                           bucket 6, L2  MY
S3         299.99    .                                           bucket 7, L3  R0
S4         316.71    .                                           bucket 8, L3  MY
S5         348.71    .                                           bucket 9, L4  R0
S6         365.44    .                                           L5 x 2, L4    MY
=========  ========  ==========================================  ============  ======

SRAMs in one column stand 1.08 um apart. The M4 supply stripes along their
short edges broke the wide-metal spacing rule where two SRAMs abutted.
Pipeline 0's bucket slots start 95.47 um and 180.58 um above the die's south
edge, and its node SRAMs at 93.31, 136.42, 179.47 and 222.58 um. Pipeline
1's buckets and level 5 start at 1.10 um (the second bank of level 5 at
44.16 um), its actions at 46.66 and 89.71 um, and its node levels 1 to 4 at
89.71 um. Rows between the two pipelines' slots in the west leg are 8.2 um
deep.

3.3 Window and keep-outs
------------------------

The south edge keeps a window from 179.26 to 219.26 um (the middle
± 20 um) free of macros up to the notch. It holds the clock root, the core
reset synchronizer, the result merge and output flops, and the result pins.
Each pipeline's action SRAMs stand at one side of it. Pipeline 0's four
stand in two pairs, one on the south edge and one hanging from the north
edge, because a single stack made a wall 168 um high beside the window.
Every wire between the south-west quarter and the window then had to cross
it on M6, and global routing took long detours around it. The rows between
the two pairs are open on every layer. Rows stop 2 um from the long edges
of every macro and 0.54 um from its short edges, which carry no signal pins,
and the south leg's channels are spread evenly from the action SRAMs to the
east edge.

Three channels of the south leg hold bucket pins on their floor (east of
the actions, of S2 and of S4). The lowest 37 um of a bucket's pin edge hold
its read data pins, and in the first routed layout (run final-1) the floors
of the channels that two bucket pin edges face, filled with logic by global
placement, held most of the router's shorts. Global placement
now sees a partial blockage of 50% over the lowest 30 um of each of these
channels, which ``flow/place_post.tcl`` removes before detailed placement.

4. Pins
=======

Pins are placed by port name in ``flow/pins.tcl``. The groups are listed
below.

=====================  ===================================  ========  =========
Ports                  Edge and range                       Layers    Pitch
=====================  ===================================  ========  =========
``key_*`` lane 1       notch west edge, y 134.8 to 166.0    M4, M6    0.26 um
``key_ready``          notch west edge, y 166.3             M6        .
``key_*`` lane 0       notch west edge, y 166.6 to 197.8    M4, M6    0.26 um
``clk_core``           south edge, x 199.26                 M7        .
``rst_core_n``         south edge, x 200.46                 M5        .
``res_*`` lane 0       south edge, x 181.9 to 196.0         M5, M7    0.24 um
``res_*`` lane 1       south edge, x 202.3 to 216.4         M5, M7    0.24 um
AHB, fabric, scan      west edge, y 106.3 to 159.0          M6        0.384 um
=====================  ===================================  ========  =========

Every pin lies on a routing track of its layer and has the layer's width,
so that the router's wire covers it exactly. The notch edge is the die edge
at x 199.26 um. Lane 1 takes the lower part of it, nearer the south leg. The west pins (AHB, ``upd_irq``, the fabric
clock and reset, and the scan ports) sit on M6 over column W1, whose
obstructions end at M4, with the fabric logic in the channel east of W1.

5. Power grid
=============

The grid is built by ``flow/pdn.tcl``. Its layers are listed below.

=======  ==========  ===========  ==========  =================================
Layer    Direction   Width (um)   Pitch (um)  Use
=======  ==========  ===========  ==========  =================================
M1, M2   horizontal  0.018        0.54        rails along the rows
M5       vertical    0.216        4.0         over each SRAM, on its M4 pins
M8       horizontal  0.8          21.6        over each SRAM
M9       vertical    1.6          10.8        whole core, block supply pins
=======  ==========  ===========  ==========  =================================

Pitches are for one VDD and one VSS strap. A via stack joins every rail to
each M9 strap of its net that crosses it. The stacks are two cuts wide at a
cut pitch of 0.114 um, which keeps every cut layer inside its spacing rule
and takes only about three tracks from M3 to M7 under each strap. M8 stays
over the SRAMs, because M8 straps over the rows run parallel to the rails
and join nothing there. M5 to M8 and M8 to M9 connections use the same cut
pitch. Over an SRAM, M6 is the only horizontal layer left to signals, and
each M5 to M8 via stack takes M6 tracks, so the M8 straps there are narrow
and far apart. At 1.6 um every 10.8 um they took 30% of the M6 tracks over
the columns. The first M5 strap over an SRAM stands 2.5 um inside its pin
edge. At 1 um, its via stacks stood among the wires that dive to the signal
pins, and the router left shorts there. The SRAM grid keeps 2 um from the
long edges of a macro and 0.54 um from its short edges, as the rows do. The
platform gives M8 and M9 no resistance, so ``flow/rc.tcl`` sets the
extraction figures for them. Signal routing stays on M2 to M7.

The static drop at SS has not been measured yet. Sign-off measures it with
the SRAMs at 1.5, 0.8 and 0.5 mW each against the limit of 18.9 mV.

6. Placement
============

Taps stand every 25 um in every row, which keeps every cell within 12.5 um
of one against the 30 um rule. Flops are swapped for scan flops after the
floorplan and chains are stitched by location after global placement. Global
placement is timing and routability driven at a target density of 0.55.
Setup is repaired once after detailed placement, with ideal clocks, and
hold is left to the clock tree stage.
The stages rebuild from ``make synth``, ``make floorplan`` and ``make place``
when the content of their inputs changes, and ``make place`` writes the
placed DEF, the reports and the picture above.
