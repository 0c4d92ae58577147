.. ---------------------------------------------------------------------------
.. final-22.rst : placement slack of the node read paths
.. ---------------------------------------------------------------------------

=============================================
final-22: the node read paths at placement
=============================================

1. Cause
========

Run final-22 rebuilt commit ad03ff1 from an empty build folder on a new
machine and repeated run final-21 exactly: -21.8 ps after placement, +9.9 ps
after the ECO stage and +15.1 ps at the end of the flow, with the same
clock figures. The worst placed paths run from pipeline 0's level 3 and
level 4 node SRAMs to their cut index registers. The placement report reads
as follows.

.. code-block:: text

   gen_pipe[0].u_pipe.gen_level[4].gen_cut.u_cut.index1[0]$_DFF_P_/D   -21.75 (VIOLATED)
   gen_pipe[0].u_pipe.gen_level[3].gen_cut.u_cut.index1[1]$_DFF_P_/D   -16.32 (VIOLATED)
   gen_pipe[0].u_pipe.gen_level[4].gen_cut.u_cut.index1[1]$_DFF_P_/D   -13.98 (VIOLATED)
   gen_pipe[0].u_pipe.u_match.terms[5]$_DFF_P_/D                       -13.40 (VIOLATED)

The worst path leaves the SRAM's read port at x 295 um, reaches its cut
logic at x 187 to 192 um, y 145 to 170 um, and returns to the index
register at x 283 um: 82 um between its ends, 357 um of wire, 93 ps of wire
delay against 26 ps for a straight route, and four repeaters. The cut
selects key bits by a field and a position held in the node, so the node
fields are its late select and the key its early data. Placement had put
the cut logic by the key stages that feed it, and it had put pipeline 0's
whole key pipeline (stages 0 to 13 at x 164 to 192 um, y 134 to 178 um) on
the way from the key ports to pipeline 0's bucket in the west leg.
Pipeline 1's key pipeline passes its own level SRAMs on the way to its
bucket, and its cut paths met.

2. Runs
=======

Each run below changed what the one before it showed to be the cause. The
slacks are the flow's own at WC, in ps.

==========  ===============================================  =========  =========  =========  ======  =======  ==========
Run         Change                                           Placed     ECO        Final      Skew    Window   Hold cells
==========  ===============================================  =========  =========  =========  ======  =======  ==========
final-22    none (commit ad03ff1)                            -21.8      +9.9       +15.1      50.5    49.8     4.94%
place-22w   timing weights of global placement at 15         -14.3      .          .          .       .        .
final-22a   region for key stages 6 to 8, kept               +18.7      +10.4      +10.4      60.2    58.7     6.16%
final-22b   as final-22a, leaf clusters of 16 within 40 um   +18.7      .          .          60.0    .        .
final-22c   region removed after global placement            +23.3      -50.7      -21.9      45.9    55.4     5.47%
final-22d   as final-22c, SRAM buffers tuned by slack        +23.3      +9.9       +11.4      46.2    55.7     5.50%
==========  ===============================================  =========  =========  =========  ======  =======  ==========

Raising the placer's timing weights (place-22w) pulled the cut logic only
part of the way, because the key's 104 nets per stage still outweighed the
node fields. A placement region in the channel between the level 3 and
level 4 columns, holding pipeline 0's key stages 6 to 8 (312 flops), moved
the cut logic of both levels beside the SRAM pins (final-22a). Kept through
the flow, the region barred every other cell from the channel in detailed
placement and the clock tree: no clock buffer stood in it, a register saw
96 ps of clock slew, and the skew grew to 60.2 ps. Smaller leaf clusters
(final-22b) gave 60.0 ps of skew already at the tree stage and the run was
stopped there. Removed after global placement (final-22c), the region left
the tree at 18.6 ps of skew at the tree stage and 45.9 ps routed.

Final-22c missed setup by 21.9 ps on one write path, from pipeline 1's
bucket replace index to its bucket SRAM 0. The ECO stage had set that
SRAM's clock buffer by its advance over the mean of its launch flops, which
left the SRAM clocked 62 ps ahead of this late launch flop. The ECO stage
now scores each master by the worst setup slack of the SRAM's own read and
write paths, within the same window and advance limits, and final-22d met
setup with 11.4 ps to spare.

3. Result
=========

Final-22d is the layout of commit 4f4a4e0. Its placement reads +23.3 ps
with TNS 0, so the place-slack check passes. The routed clock has 46.2 ps
of skew at SS (50.5 before) and 371.4 ps of insertion (367.3 before). The
worst SRAM window grew from 49.8 to 55.7 ps at SS, still within the limit
of 60 ps but over the aim of 50 ps. It is pipeline 1's bucket SRAM 7
against its bucket registers at 371.4 ps, the latest flops of the tree,
as in release 1.1. Hold buffers rose from 4.94% to 5.50% of cell area and
the cell count from 60,128 to 62,307.

4. Not checked
==============

Only one placement region was tried, and its box is the channel between
the two columns. Key stages 2 and 4 of pipeline 0 and all key stages of
pipeline 1 are placed without guidance. Routed wire grew from 1,529 mm
(signoff-9) to 1,687 mm (release-1.1), and power from 131.1 to 132.0 mW.
How much of that is pipeline 0's key bus was not measured.
