.. ---------------------------------------------------------------------------
.. margin-1.rst : higher repair aims and SRAM windows first
.. ---------------------------------------------------------------------------

==============================================
margin-1: higher repair aims, windows first
==============================================

1. Change
=========

Run margin-1 starts from release 1.4.1 (RTL, outline and floorplan
unchanged) with three changes of the slice's settings, each from a
reading of run paths-1 or rc-1:

- The ECO stage aims at +20 ps of setup in the flow, where it aimed at
  +10 ps. Near zero slack the flow's extraction read up to 10 ps higher
  than sign-off's (run rc-1), and release 1.4.1 ended at +1.1 ps in the
  flow against +1.6 ps at sign-off.
- Repair before routing (placement, clock tree, global route) aims at
  +10 ps, where it aimed at zero.
- An SRAM buffer that cannot keep both its 48 ps window and its 20 ps
  advance keeps the window (``LEVEL_SRAM_WINDOW_FIRST``).

A first try (margin-1a) also held the cut registers of levels 3 and 4 of
both pipelines in the channels beside their SRAM pins during global
placement. Placement then read -73.6 ps (TNS -1,977 ps) against +30.5 ps
for release 1.4.1. The region moved the index flops but not the cut's
select logic, which stayed between the key stages and the SRAMs, so both
wires grew: the path into pipeline 1's level 4 ``index0[0]`` passed eight
inverters of repair buffering from the SRAM pin. The try was stopped in
the clock tree stage and the regions dropped.

2. Result
=========

The figures against release 1.4.1 are given below. Sign-off figures are
from ``signoff run --only slack,electrical,clocks``, and the clock table
from ``make clock-table`` with the level's aims.

===================================  ===============  ===============
Figure                               release 1.4.1    margin-1
===================================  ===============  ===============
setup after placement (flow)         +30.5 ps         +22.8 ps
tree latency at the tree stage       303.3 to 324.3   328.5 to 346.5
setup after the ECO stage (flow)     +1.1 ps          +11.8 ps
setup at SS, sign-off                +1.6 ps          +0.4 ps
insertion at SS (clock table)        358.8 ps         380.1 ps
core skew at SS                      52.7 ps          49.5 ps
SRAM window, SS and FF               60.0, 56.1 ps    51.6, 47.2 ps
hold buffers                         4.28%            4.22%
===================================  ===============  ===============

The node reads into pipeline 1's level 4 cut (1.6 ps at release 1.4.1)
read +11.8 ps at sign-off, so the aim alone moved them. The whole tree,
however, came 25 ps later. Repair to +10 ps in placement upsized flops,
and their larger clock pins deepened every branch. Input budgets count
from the mean clock arrival, while the pipeline gates are clocked at the
trunk top, so the later tree took 7.6 ps from the worst of them,
``key_valid[0]`` to pipeline 0's gate enable, which set the sign-off
slack at +0.4 ps. The insertion of 380.1 ps was at the specification's
limit.

3. Kept
=======

The ECO aim and the window rule were kept. Repair before routing went
back to zero (run margin-3). No picture was kept, and power and wire were
not measured.
