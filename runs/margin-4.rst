.. ---------------------------------------------------------------------------
.. margin-4.rst : pipeline gate enables beside their gates
.. ---------------------------------------------------------------------------

=============================================
margin-4: gate enables beside their gates
=============================================

1. Change
=========

The pipeline gates stand at the trunk top, where ``flow/cts.tcl`` puts
them, but their enables are placed with the pipeline logic. In release
1.4.1 the path from ``key_valid[0]`` to pipeline 0's gate ran from the
port buffer at (194.3, 164.0) um to a NAND2 at (205.5, 63.9) um and an
OR2 at (207.1, 50.4) um, and back 80 um to the gate at (189.5, 133.8) um
(run paths-1, section 4). Run margin-4 is run margin-3 with the last two
logic levels of each pipeline gate's enable moved beside the gate before
the tree is built (``LEVEL_GATE_ENABLE_DEPTH``, 4 cells). The other
inputs of those cells are flops with most of a cycle to spare.

2. Result
=========

===================================  ===============  ===============
Figure                               margin-3         margin-4
===================================  ===============  ===============
tree latency at the tree stage       303.3 to 324.3   291.9 to 311.0
setup after the ECO stage (flow)     +0.8 ps          +20.7 ps
setup after the threshold steps      +0.3 ps          +15.0 ps
setup at SS, sign-off                -0.6 ps          +5.0 ps
hold at FF, sign-off                 +7.7 ps          +7.3 ps
insertion at SS (clock table)        .                335.9 ps
core skew at SS                      .                42.6 ps
SRAM window, SS and FF               .                56.6, 49.4 ps
hold buffers                         4.24%            3.76%
===================================  ===============  ===============

With the enables beside the gates, the ECO rounds reached their aim in
round 3, and the tree came out 12 ps earlier, which every input path
gains. The node reads into the cuts and the read returns all read more
than +12 ps at sign-off. The worst paths are now the key inputs:
``key_valid[0]`` into pipeline 0's ``slot_busy`` (+5.0 ps) and
``key_q[0]`` (+9.9 ps). The flow read +15.0 ps for the same layout,
because the threshold recovery after the rounds lets paths down to its
floor of 15 ps, and the flow reads 10 ps high as in run rc-1.

Windows over 50 ps were left at pipeline 1's bucket SRAMs 6 to 9 (53.3 to
56.6 ps, against bucket register flops clocked up to 332 ps) and at
pipeline 0's level 3 bank 0 (51.5 ps, against ``ret_data[46]``). The ECO
stage had set those buffers at windows of 44 to 48 ps, within its aim of
48 ps, and its later rounds widened them.

3. Kept
=======

The enable placement was kept. No picture was kept, and power and wire
were not measured.
