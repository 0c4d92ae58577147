.. ---------------------------------------------------------------------------
.. floorplan.rst : outline, SRAM columns, pins and power grid
.. ---------------------------------------------------------------------------

=====================
cls_slice floorplan
=====================

1. Design
=========

The slice is an L: a 1.5:1 box with its north-east quarter left to the header
parser. The 44 SRAMs stand in columns along the outer edges, with their pin
edges facing channels of standard cells. The west leg holds the bucket SRAMs
of both pipelines, each pipeline's ten as one group, and the south leg holds
the node SRAMs of both pipelines in data-flow order from the key pins. The
data flow runs from the key pins on the notch's west edge through the node
levels to the buckets and match lanes, and then to the action SRAMs and the
result pins at the middle of the south edge. The flow scripts in ``flow/``
place every object by query on master and instance names, so the same
scripts serve any netlist with the hierarchy of the RTL.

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

Both pipelines hold 42,134.4 um2 of SRAM. The frozen netlist gives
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

rounded up to 8 rows (2.16 um). At 63% the netlist gives a box of
392.04 x 261.36 um, and this is the outline. Its core, 1.08 um inside the
die, leaves the SRAM columns the heights below.

==========  ===========  ==========================================  =======
Leg         Core height  Stack                                       Spare
==========  ===========  ==========================================  =======
west        259.20 um    three buckets, 2 x 1.08 um apart            5.0 um
south       128.52 um    three node SRAMs, 0.54 and 1.92 um apart    0.0 um
==========  ===========  ==========================================  =======

The south leg is one bucket high, so ten buckets of one pipeline cannot
stand together there on either side of the window. Section 3 therefore puts
all twenty buckets in the west leg, whose seven columns hold 21 bucket
slots. The south leg's columns must also leave rows through the whole leg,
because the M9 straps run north and south and only the rails join the
channels and SRAM columns of the leg to one another (section 5). The two
upper SRAMs of a south column therefore stand 0.54 um apart, which leaves
two rows between the middle and lower ones. The outline in ``flow/config.mk`` is listed below.

========================  ====================
Item                      Value
========================  ====================
Box (W x H)               392.04 x 261.36 um
Notch (W x H)             196.02 x 130.68 um
Area of the L             76,847.7 um2
Core inset                1.08 um (4 rows)
Utilization, synthesis    62.6%
Utilization, placed       65.2% (run final-18)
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
edges face is 13 um wide in the west leg and 14.5 um in the south leg.
Nowhere does a pin edge face the back of another macro, except the last
west column's, which faces pipeline 0's action SRAMs across 10.5 um.

The buckets of a pipeline are more than ten independent memories. Match
lanes 0 to 3 read bucket SRAMs 0 to 4 and lanes 4 to 7 read SRAMs 5 to 9,
the bucket write shift moves rules between neighbouring SRAMs, and the
returned rule and the match terms are gathered from all ten. In the first
routed layouts pipeline 1's buckets stood in two groups of five on either
side of the window, about 110 um apart, and the paths between the groups
carried the worst setup slack (runs final-1, final-10 and signoff-4 to
signoff-6). Each pipeline's buckets now form one group around its own
channels.

The west leg holds seven full-height columns (MY, then R0 and MY pairs),
each with three bucket slots: two hang from the north edge and one stands on
the south edge, and a band of rows about 5 um deep runs between them across
the whole leg. Pipeline 0 fills the two upper rows of columns W1 to W5, its
buckets in pairs down each column. Pipeline 1 fills the columns W6 and W7
beside the key logic and the bottom slots of W2 to W5, in the order of the
bucket write shift: bucket 0 at W2's foot, along the bottom to bucket 5 at
W7's foot, then up W7 and down W6. The bottom slot of W1 stays free of
macros and holds rows.

The south leg holds the node SRAMs in six columns east of pipeline 1's
actions, in data-flow order from the key pins eastwards. Pipeline 0's
levels hang from the notch two high in the first four columns (levels 1
and 2, then the two banks of levels 3, 4 and 5). Pipeline 1's stand on the
south edge, one a column, with the second banks of its levels 4 and 5
hanging from the notch in the last two columns, whose middle slots open a
band of rows 42 um deep between the two east channels. From the last level
of each pipeline the bucket address and the key travel west to the bucket
group, one registered stage that pays for the wire with its own cycle.

Two arrangements came before this one. The first (run final-15) had the
same columns with the usual 1.08 um between stacked SRAMs, and no row
crossed the south leg, so its power grid fell into parts (section 5). The
second (run final-16) held two node SRAMs to a column in seven columns,
with a band of rows 44 um deep through the leg, and put pipeline 0's level
5 in the free bottom slot of W1. Its key and level-4 traffic then ran along
the south edge under the bottom row of buckets, and global routing
overflowed there and over pipeline 0's action SRAMs (21% of the die over
capacity against 17%, and -709 ps after repair against -94 ps).

3.2 Positions
-------------

The placed positions (lower left corner, in um) are listed below. Bucket and
bank numbers follow the instance names in dictionary order. P0 and P1 name
the pipelines.

=======  ========  ==================  ==================  ==================  ======
Column   x         Upper slot          Middle slot         Lower slot          Orient
=======  ========  ==================  ==================  ==================  ======
W1       1.08      P0 bucket 0         P0 bucket 1         .                   MY
W2       30.80     P0 bucket 2         P0 bucket 3         P1 bucket 0         R0
W3       47.52     P0 bucket 4         P0 bucket 5         P1 bucket 1         MY
W4       77.24     P0 bucket 6         P0 bucket 7         P1 bucket 2         R0
W5       93.96     P0 bucket 8         P0 bucket 9         P1 bucket 3         MY
W6       123.68    P1 bucket 8         P1 bucket 9         P1 bucket 4         R0
W7       140.40    P1 bucket 7         P1 bucket 6         P1 bucket 5         MY
A0       167.66    P0 action 2, 3      .                   P0 action 0, 1      MY
A1       216.02    P1 action 0         P1 action 1         .                   R0
A2       224.38    P1 action 2         P1 action 3         .                   MY
S1       247.22    P0 level 1          P0 level 2          P1 level 1          R0
S2       263.94    P0 level 3 bank 0   P0 level 3 bank 1   P1 level 2          MY
S3       295.13    P0 level 4 bank 0   P0 level 4 bank 1   P1 level 3 bank 0   R0
S4       311.85    P0 level 5 bank 0   P0 level 5 bank 1   P1 level 3 bank 1   MY
S5       343.05    P1 level 4 bank 1   .                   P1 level 4 bank 0   R0
S6       359.76    P1 level 5 bank 1   .                   P1 level 5 bank 0   MY
=======  ========  ==================  ==================  ==================  ======

SRAMs in one column stand 1.08 um apart. The M4 supply stripes along their
short edges broke the wide-metal spacing rule where two SRAMs abutted. In
the west leg the slots start at 176.26, 91.15 and 1.10 um above the die's
south edge. In the south leg the hanging slots start at 87.55 and 45.02 um
and the standing one at 1.10 um. Pipeline 1's actions hang at the same
heights.

3.3 Window and keep-outs
------------------------

The south edge keeps a window from 176.02 to 216.02 um (the middle
± 20 um) free of macros up to the notch. It holds the clock root, the core
reset synchronizer, the result merge and output flops, and the result pins.
Each pipeline's action SRAMs stand at one side of it. Pipeline 0's four
stand in two pairs, one on the south edge and one hanging from the north
edge, because a single stack made a wall 168 um high beside the window.
Every wire between the south-west quarter and the window then had to cross
it on M6, and global routing took long detours around it. Pipeline 1's four
stand two high and back to back, hanging from the notch, so that the rows
under them join the window to the first channel of the south leg. Rows stop
2 um from the long edges of every macro and 0.54 um from its short edges,
which carry no signal pins, and the south leg's channels are spread evenly
from the action SRAMs to the east edge.

4. Pins
=======

Pins are placed by port name in ``flow/pins.tcl``. The groups are listed
below with their places in run final-15.

=====================  ===================================  ========  =========
Ports                  Edge and range                       Layers    Pitch
=====================  ===================================  ========  =========
``key_*`` lane 1       notch west edge, y 132.7 to 163.9    M4, M6    0.26 um
``key_ready``          notch west edge, y 164.1             M6        .
``key_*`` lane 0       notch west edge, y 164.4 to 195.6    M4, M6    0.26 um
``clk_core``           south edge, x 196.05                 M7        .
``rst_core_n``         south edge, x 197.24                 M5        .
``res_*`` lane 0       south edge, x 178.6 to 192.8         M5, M7    0.24 um
``res_*`` lane 1       south edge, x 199.0 to 213.2         M5, M7    0.24 um
AHB, fabric, scan      west edge, y 104.2 to 156.8          M6        0.384 um
=====================  ===================================  ========  =========

Every pin lies on a routing track of its layer and has the layer's width,
so that the router's wire covers it exactly. The notch edge is the die edge
at x 196.02 um. Lane 1 takes the lower part of it, nearer the south leg.
The west pins (AHB, ``upd_irq``, the fabric clock and reset, and the scan
ports) sit on M6 over column W1, whose obstructions end at M4, with the
fabric logic in the channel east of W1.

5. Power grid
=============

The grid is built by ``flow/pdn.tcl``. Its layers are listed below.

=======  ==========  ===========  ==========  =================================
Layer    Direction   Width (um)   Pitch (um)  Use
=======  ==========  ===========  ==========  =================================
M1, M2   horizontal  0.018        0.54        rails along the rows
M5       vertical    0.216        4.0         over each SRAM, on its M4 pins
M8       horizontal  0.8          21.6        over each SRAM
M9       vertical    1.6          7.2         whole core, block supply pins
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

The M9 straps run north and south and the M8 straps stay over the SRAMs,
so a channel between two SRAM columns joins the rest of the grid only
through the M9 straps that cross its rows, and the south leg as a whole
only through rows that cross it. Two rules follow.

* Every channel's rows, 6.3 um wide at the least, must lie under an M9
  strap of each net, and so must each 8.36 um action SRAM, whose M8 straps
  reach an M9 strap only where it lies over the macro or over a free edge.
  At a pitch of 10.8 um no offset served all of them (in final-16's first
  run a west channel and the whole south leg were cut off). At 7.2 um and
  an offset of 1.8 um each has at least 1.35 um of strap of each net.
* Two rows pass through the south leg in the 1.92 um band between the
  lower and middle SRAMs of every column (y 43.74 and 44.01 um), 0.636 um
  above the lower SRAM and 0.744 um below the upper one. The row cut keeps
  them, but the tap step cut the rows again by its own halo and, at the
  0.54 um halo that the flow had used, dropped both over every south
  column. Probes of the tap step on the floorplan of run final-19 kept
  both rows at a halo in y of 0.42 um or less (0, 0.1, 0.27, 0.40, 0.41
  and 0.42 um) and dropped both at 0.43 um or more (0.43 to 0.54 um), so
  the threshold lies between 0.42 and 0.43 um and the two rows always go
  together. ``flow/tapcell.tcl`` therefore cuts the rows with a halo of
  0.54 um in y and runs the tap step with none. The two rows then stay
  whole from x 178.04 to 390.96 um, get their taps, and the grid joins
  each rail to the straps that cross it with one M1 to M2 via array.
  The earlier restored rows made rails that the grid refused to via
  ("Overlapping - core - M1 -> M2", nine candidates in its failed-via
  report), so cells on them were fed along M1 from the band's ends, and
  a soft blockage kept global placement off them. Both are gone since run
  final-20.

Without these, the final report of final-15 found ten parts of VDD cut off
east of the window (PSM-0069). The floorplan stage's power grid now passes
the layout tool's connectivity check for both nets.

Sign-off measures the static drop at SS with the SRAMs at 1.5, 0.8 and
0.5 mW each against the limit of 18.9 mV (3% of 0.63 V).

6. Placement
============

Taps stand every 25 um in every row, which keeps every cell within 12.5 um
of one against the 30 um rule. Flops are swapped for scan flops after the
floorplan and chains are stitched by location after global placement.
The swap puts a new instance of the same name in place of each flop, so the
floorplan log warns that the exceptions naming the old flops are dropped.
The constraints are read again right after the swap, and the maximum delays
and false paths of the synchronizers and the AHB and update operand
registers stand in the placed and final constraints of run final-22. Global
placement is timing and routability driven at a target density of 0.55.
Setup is repaired once after detailed placement, with ideal clocks, and
hold is left to the clock tree stage. Placement sees each SRAM clock pin
20 ps early, the advance that the clock tree will give it (clocking
document, section 5), so that the node read paths are judged as they will
be clocked.

Each tree level's cut selects key bits by the field and position that its
node has just brought out of the SRAM, so the node fields arrive late
while the key stages have most of a cycle to spare. Left alone, global
placement kept pipeline 0's key stages by the key ports and its bucket,
about 100 um west of that pipeline's level SRAMs, and the node fields of
levels 3 and 4 ran some 350 um to the cut logic and back to the index
registers. Placement then read -21.8 ps (run final-22). A placement region
in the channel between the level 3 and level 4 columns (x 280.65 to
295.13 um, y 45.02 to 129.55 um) now holds pipeline 0's key stages 6 to 8
during global placement (``flow/place_regions.tcl``). The region is
removed before legalization, because detailed placement and the clock tree
keep every other cell out of a region. Kept, it left the key flops on long
clock leaf wires, with 60.2 ps of skew (run final-22a). With the region,
placement reads +23.3 ps and the clock tree keeps its skew (run final-22d).
The gated RTL of release 1.3 keeps this one region. Without it detailed
routing did not close over pipeline 0's action SRAMs (run power-1c), and
regions for pipeline 1's key stages made placement worse and overflowed
global routing in the south leg (run power-1f).

The stages rebuild from ``make synth``, ``make floorplan`` and ``make place``
when the content of their inputs changes, and ``make place`` writes the
placed DEF, the reports and the picture above.

7. Spare cells
==============

Spare cells are placed for a later metal-only change. ``flow/spares.tcl``
creates them after global placement, once the scan chains are stitched, so
that no spare flop joins a chain. Each of the seven clusters sits at the
centre of the registers of its group, in free sites within 30 um of it, and
every spare has its own tie cell on its inputs. Gates and tie cells are
dont_touch. Flops are not, because a dont_touch flop stops the clock tree
builder at its clock pin, so they hang on the tree of their group's clock
like any register. The clusters are listed below.

=========  ===================================  ==========
Cluster    Group                                Clock
=========  ===================================  ==========
pipe0      pipeline 0 control registers         clk_core
pipe1      pipeline 1 control registers         clk_core
bucket0    pipeline 0 bucket and match stage    clk_core
bucket1    pipeline 1 bucket and match stage    clk_core
merge      result merge                         clk_core
update     update engine                        clk_core
ahb        AHB-Lite slave                       clk_fabric
=========  ===================================  ==========

Every cluster holds the same 60 spares, listed below. The kit has no mux
cell, so an AO22 with a spare inverter on its select serves as a 2:1 mux.

===========  =====  ===========  =====  ===========  =====
Cell         Count  Cell         Count  Cell         Count
===========  =====  ===========  =====  ===========  =====
SDFHx1       12     AOI22x1      3      NOR2x1       6
XOR2x1       2      OAI22x1      3      BUFx4        2
XNOR2x1      2      AO22x1       4      BUFx2        4
NAND3x1      2      AOI21x1      3      INVx2        2
NOR3x1       2      OAI21x1      3      INVx1        4
NAND2x1      6
===========  =====  ===========  =====  ===========  =====

In run final-21 the 420 spares and their 420 tie cells take 85.9 um2, 0.98%
of the standard-cell area. The spare-cells check (``scripts/spare_cells.py``)
counts them by cluster and fails on a missing spare, an untied input, a
driven output or a flop off its clock tree. It failed on a copy of the
final DEF with one input of a NAND2 spare left open. Hold-buffer, SLVT and
chain figures count the spares apart.

8. Metal-only patch
===================

Release 1.3 is a new layout of the function of release 1.2, and release
1.2 itself is rebuilt from its own commit (d8b3668) by
``make release-1.2``. This section describes the patch of release 1.2, and
the targets and files that it names are those of that commit's tree.

Release 1.2 adds the recut interrupt (interface specification, section
5.7) and revision 2 of the ID register (section 5.8) to the release 1.1
layout with metal and vias alone. No cell is added, removed, moved or
resized. The change is wired on spares of the AHB cluster, and the grid,
the clock tree and every other net keep the wiring of release 1.1.

8.1 Base layout
---------------

``make base`` exports the tree of the release 1.1 commit (03a80b4) with
``git archive`` and builds it with that tree's own makefile. The base thus
takes the RTL, constraints, flow scripts and tool settings of the release
as they were, and no later change in this repository can reach it. A
revision parameter in the RTL was the other way. It would carry only the
RTL over, and it rests on synthesis mapping two elaborations of changed
source into the same netlist, which is not known until a layout has been
built from it. The stage fails unless the final DEF of the base hashes to
that of release 1.1 (SHA-256 f26b589b...). The build needs the
repository's history, which a clone has, and takes about six minutes at
eight threads.

8.2 Patch
---------

The patch is a gate-level netlist, ``eco/recut.v``. It lists every
instance whose connections change with all of its pins after the change:
21 spares of the AHB cluster and four cells of release 1.1 whose inputs
move onto the new nets. Its ports are nets of the release netlist. The
spares that it takes are listed below.

==================  ==========================================  ================================
Function            Spares                                      Taps of release 1.1
==================  ==========================================  ================================
IRQ.attention       flop 0, NAND3 0 and 1, INV 0, AOI21 0,      write_done, word 6 decode,
                    NOR3 0, NOR2 0 and 1                        ahb_hwdata[1], drain_q, ack_seen,
                                                                code_q, fabric reset
IRQ_ENABLE bit 1    flop 1, INV 1 and 3, AOI22 0, NOR2 2         write_done with word 7
upd_irq             AO22 0 as an OR2                            next state of release 1.1
read data bit 1     NAND2 0 and 1, NOR2 3 and 4, NOR3 1         word decode, read data mux
read data bit 0     INV 2, NAND2 2                              word 0 decode, read data mux
==================  ==========================================  ================================

The new terms of read data bits 0 and 1 enter the word mux at its first
gates, which lie beside the cluster, and the inverter chains of release 1.1
carry both bits across the 300 um to the ports on M6 and M7 as before. A
first patch fed bit 1 into that chain 140 um away, and a spare buffer
could not drive that wire on M2 to M5 within the slew limit (run eco-1).

The two flops take the clock leaves that they hung on since release 1.1,
and join scan chain 22 of ``clk_fabric`` between its
positions 271 and 272 (``u_ahb.rdata_q[75]`` and ``u_ahb.rdata_q[132]``),
which lie beside the cluster. The chain then holds 284 flops.
``scripts/eco_chains.py`` writes the new order from the patch.

8.3 Routing
-----------

``make patch`` applies the patch to a scratch copy of the release
database. Every net that the patch leaves alone is turned there into
special wiring with exactly its shapes, so the router can neither move nor
reroute it. The 40 nets whose pins change and the 21 new ones are then
routed on M2 to M5, so that M6 and M7 need no new mask. The router's
markers left in the scratch route must be only the release's own at the
notch (``runs/notch-1.rst``). ``scripts/eco_splice.py`` takes the wiring of
those nets into the release DEF and leaves the rest of it as it was, and
the final stage of the eco flow variant reads the result.

The picture below shows the patch from x = 170 to 205 um and y = 20 to
100 um, drawn by ``make doc-patch-image`` from the layout of release 1.2.
Cells are grey, the spares left blue, the spares used orange and the four
rewired cells of release 1.1 red, and the patch's wires are drawn on M2
(blue), M3 (green), M4 (violet) and M5 (ochre). The cluster is at the top,
the ``upd_irq`` flop at the bottom and the SRAMs of pipeline 0's action
banks on the left.

.. image:: images/patch.png
   :width: 350

8.4 Checks
----------

``scripts/eco_layers.py`` compares the patched DEF with the release DEF.
It fails if a cell, a pin, the grid or a clock net changed, or if any
shape on M8, V8 or M9 did, and it lists the shapes removed and added on
each layer. The spare-cells check takes the patch and requires each spare
that it uses to carry exactly the patch's nets and every other spare to
stay tied. The chain and scan-shift checks count the two flops as scan
flops. Sign-off's frozen check compares the layout with the release
database as well. ``make release-1.2-signoff`` runs these checks and the
sign-off of release 1.2 in the exported tree of its commit.

9. Derivative cls_slice_p1
==========================

9.1 Outline
-----------

The derivative has one pipeline with its 22 SRAMs and the same L. Its
outline comes from its first synthesis (run p1-synth-1) by the box formula
of section 2.2 at 63%, and is fixed in ``flow/levels/cls_slice_p1.mk``.
The figures are listed below.

=======================  =======================================
Item                     Value
=======================  =======================================
standard cells           21,992 cells, 3,445.8 um2 by LEF footprint
SRAMs                    22, 21,067.2 um2
height H                 185.97 um, rounded up to 187.92 um (87 rows of 2.16 um)
box (W x H)              281.88 x 187.92 um (52,970.9 um2)
notch (W x H)            140.94 x 93.96 um
area of the L            39,728.2 um2
core inset               1.08 um
utilization, synthesis   61.7%
=======================  =======================================

The plan estimated a box of about 280 x 187 um from 3,600 um2 of cells.
The SRAMs and their channels stand in this L at the pin edges of section 4
(section 9.2), so the box did not grow.

9.2 SRAM columns
----------------

The channel widths were fixed first, from the core's widths. The west leg
is 138.78 um wide, and west of the south window (x 120.94 to 160.94 um)
five bucket columns with two 13 um channels end at x 110.68 um, which
leaves 10.26 um to the window for the last column's pin edge. East of the
window, 119.86 um hold two action columns, four node columns, two 13 um
channels and 10.26 um at the east edge. Every pin edge therefore faces at
least 10 um of standard cells, which the floorplan check requires.

The west leg holds the ten buckets in five columns (MY, then R0 and MY
pairs), one hanging from the north edge and one standing on the south edge,
with a band of rows 17.7 um deep between them across the whole leg. The
buckets follow the write shift in a serpentine (down W1, along the foot to
W2, up W2, across to W3 and so on), so that every pair of neighbouring
bucket SRAMs stands in one column or across one channel. The last column
faces its pins east, to the match lanes and the key logic beside the window
and the notch.

East of the window stand the four action SRAMs in two columns back to
back, the first facing the window and the second the first south channel.
The node levels follow in data-flow order from the key pins eastwards, two
SRAMs a column: levels 1 and 2, then the banks of levels 3, 4 and 5. In
every south column one SRAM hangs from the notch and one stands on the
south edge, which leaves a band of rows 7.75 um deep through the leg. Its
rails join the south channels to one another and to the window, as the two
rows of section 5 do in the slice.

The placed positions (lower left corner, in um) are listed below.

=======  ========  ======================  ======================  ======
Column   x         Upper slot (y 102.82)   Lower slot (y 1.10)     Orient
=======  ========  ======================  ======================  ======
W1       1.08      bucket 0                bucket 1                MY
W2       30.80     bucket 3                bucket 2                R0
W3       47.52     bucket 4                bucket 5                MY
W4       77.24     bucket 7                bucket 6                R0
W5       93.96     bucket 8                bucket 9                MY
A1       160.94    action 0 (y 50.83)      action 1                R0
A2       169.30    action 2 (y 50.83)      action 3                MY
S1       190.66    level 1 (y 50.83)       level 2                 R0
S2       207.38    level 3 bank 0          level 3 bank 1          MY
S3       237.10    level 4 bank 0          level 4 bank 1          R0
S4       253.82    level 5 bank 0          level 5 bank 1          MY
=======  ========  ======================  ======================  ======

The placed derivative is shown below (run p1-layout-4).

.. image:: images/placement_p1.png
   :width: 500

9.3 Pins, grid and placement
----------------------------

Pins follow section 4 by port name. The key pins of lane 0 stand on the
notch's west edge above ``key_ready``, from y 95.96 um, and the result pins
of lane 0 on the south edge just west of ``clk_core`` at the middle
(x 140.94 um). The AHB, fabric and scan pins sit on M6 over column W1,
centred on the west edge. The grid is that of section 5, with its M9 straps
every 7.2 um, and the rows, taps and spare clusters follow sections 6 and 7.
The derivative has five spare clusters (pipe0, bucket0, merge, update and
ahb), 300 spares in all. Placement uses no region, because the key stages
of the node levels were placed beside their SRAMs without one.

Placement reads +23.6 ps with ideal clocks at 64.2% of the L, and the
routed layout holds 28,948 cells in 4,741.9 um2, 64.9% of the L (run
p1-layout-4). The floorplan check passes on the placed and the final DEF
(pins on their edges, 10 um at every pin edge, the south window free,
15 chains of at most 465 flops, each on one clock).

9.4 Walk to the buckets
-----------------------

The walk runs east from the key pins through the node columns and ends at
the level 5 banks in column S4, by the east edge. From there it turns back
west to the buckets in the west leg, in two pipeline stages. The level 5
read drives the bucket unit's enable and address registers, which the
placer put between the window and the buckets, and those registers drive
the bucket SRAMs. The worst path of each leg at SS is listed below, with
the centres of the cells at its ends. The figures come from
``make return-paths-p1`` (``scripts/return_paths.tcl``) on the layout of
run release-1.4-p1 with the SS parasitics of its sign-off run, and the
release 1.4.1 checkout (run release-1.4.1-p1), whose layout is the same,
printed the same lines.

===========================  ============================================  ===========================================  ========
Leg                          Start, centre in um                           End, centre in um                            Slack
===========================  ============================================  ===========================================  ========
level 5 to bucket registers  level 5 bank 0 ``rd_out[62]``, (262.2, 71.8)  ``u_bucket.enable_q``, (138.5, 37.9)         139.6 ps
bucket address to SRAMs      ``u_bucket.address_q[5]``, (114.9, 31.5)      bucket SRAM 7 ``addr_in[5]``, (85.6, 144.8)  118.6 ps
===========================  ============================================  ===========================================  ========

Both legs cover about 150 um each and keep over 118 ps of slack, so the
return does not limit the derivative. The same script reads its worst
setup path at 10.7 ps (sign-off gives +11.0 ps), from the update engine's
rule copy ``u_update.pipe_rule_q[0][9]`` at (117.0, 6.3) um to the write
data of bucket SRAM 3 at (39.2, 144.8) um. That is the rule write into the
west leg, not the walk.
