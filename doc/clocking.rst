.. ---------------------------------------------------------------------------
.. clocking.rst : clock trees of clk_core and clk_fabric
.. ---------------------------------------------------------------------------

=====================
cls_slice clocking
=====================

1. Design
=========

``clk_core`` enters at the middle of the south edge and is carried by a
buffered trunk on M6 and M7 straight north through the south window to the
inner corner of the L. The top of the trunk feeds the three clock gates,
which stand at the corner where the branches for the two legs and the update
engine leave, and the ungated registers. Below each gate the tree builder
makes a balanced register tree. Every SRAM clock pin has a buffer of its own
that hangs on its pipeline's register tree, so that the SRAM clock arrives
about 30 ps ahead of the flops that launch its inputs. ``clk_fabric`` has a
small tree of its own from its pin on the west edge.

The scripts are ``flow/cts.tcl``, which runs before the tree is built,
``flow/cts_post.tcl``, which runs after it, and ``flow/clock_table.tcl``,
which holds the arrival and SRAM window procedures that the clock tree and
final stages share. The settings are in the clock tree section of
``flow/config.mk``.

2. Trunk
========

The trunk is built by script before the tree builder runs, and it is marked
so that neither the tree builder nor repair changes it. Its elements are
listed below.

======================  ===================  =======================  ==========
Element                 Cell                 Place (um)               Layers
======================  ===================  =======================  ==========
``clk_core`` pin        .                    199.26, 0 (south edge)   M7
``clk_core_trunk_0``    BUFx16f SLVT         199.26, 2.0              .
trunk wire              .                    x 199.26, y 2 to 129     M6, M7
``clk_core_trunk_1``    BUFx16f SLVT         199.26, 128.8            .
``clk_core_split``      net of the top       inner corner             M4 to M7
======================  ===================  =======================  ==========

The trunk wire and the short net from the pin carry the non-default rule
``clock_trunk`` (twice the width and twice the spacing on M4 to M7), and the
router keeps them on M6 and M7. At twice the width M6 has about 6 ohm/um
and 0.18 fF/um, so the 127 um run has 0.75 kohm and 23 fF, and its own
delay is about 9 ps. Each buffer adds about 25 ps at SS, and the trunk takes
about 65 ps from the pin to the split net.

3. Clock gates
==============

Each gate is moved by ``flow/cts.tcl`` to the corner where its branch leaves
the trunk top, swapped to the SLVT ICGx2 and held there (FIRM) while the tree
is built. Synthesis gives ICGx1 RVT, whose enable setup at SS is about 60 ps
against 38 ps for the SLVT cell. The gates see the clock some 250 ps before
their flops, and the enable of a pipeline's gate also depends on
``key_valid``, so that setup is paid from a short part of the cycle. The
places are listed below, relative to the inner corner of the core at
(198.18, 131.76) um.

=====================================  =====================  ============  ===================
Gate                                   Net                    Offset (um)   Branch
=====================================  =====================  ============  ===================
``gen_pipe[0].u_pipe.u_clock_gate``    ``clk_core_pipe0``     -6, +4        west leg
``gen_pipe[1].u_pipe.u_clock_gate``    ``clk_core_pipe1``     +6, -4        south leg
``u_update.u_clock_gate``              ``clk_core_update``    -6, -4        update engine
=====================================  =====================  ============  ===================

At the slice, the last two logic levels of each pipeline gate's enable are
placed beside the gate in the same step (``LEVEL_GATE_ENABLE_DEPTH``). In
release 1.4.1 placement had put them some 70 um south of the gate, and the
path from ``key_valid[0]`` to pipeline 0's gate was the worst input path
(run paths-1). With them beside the gate the ECO rounds reached their aim,
and the tree came out 12 ps earlier (run margin-4).

Registers that hold their value on most cycles have gates of their own
(specification, section 7). Every register gate takes the root clock of
its domain, so that no flop has more than one gate in its clock path. The
slot gate of each pipeline ANDs its pipeline gate's enable with its own,
and the gates in ``u_update`` the engine gate's enable, except
``u_default_merge_gate``. Since each gate's latch holds its enable from the
low phase before the edge, that gives exactly the clock of the two gates in
series. The return and root gates of a pipeline take their own enables
alone, which are set only while the pipeline's ``busy`` or reset is, so
the late ``key_valid`` term of the pipeline enable stays off them. With the gates in series the tree builder raised every branch to
the gated ones, and the routed insertion delay reached 425 ps (run
power-1d). The layout swaps each gate to the SLVT ICGx2 of the pipeline
gates and leaves it where placement put it, beside its flops, and the tree
builder treats it as a node of the register tree. Every enable comes from
flops through a few gates of decode, and the parent enables of the
pipeline gates also depend on ``key_valid``. At synthesis, with ideal
clocks and no wires, the latest enable reaches its gate 363 ps after the
edge (``u_update.u_rdata_gate``), so at SS a gate may stand up to 265 ps
ahead of its flops before its enable check fails. The gates are listed
below, with the flops behind each in the synthesized netlist.

==========================================  ==============================================  ===============
Gate                                        Enable                                          Flops
==========================================  ==============================================  ===============
``gen_pipe[*].u_pipe.u_slot_gate``          pipeline enable, and a slot may enter           310 in each
                                            (``slot_hint``) or a stage of E0 to E13 holds
                                            one (``slot_busy``)
``gen_pipe[*].u_pipe.u_return_gate``        a node, bucket or action return flag            160 in each
``gen_pipe[*].u_pipe.u_root.u_root_gate``   reset, or a root write at E0                    64 in each
``u_update.u_operand_gate``                 engine enable, and a command taken (``start``)  629
``u_update.u_return_gate``                  a ``ret_valid`` bit                             324
``u_update.u_map_gate``                     ``map_load``                                    256
``u_update.u_stack_gate``                   the push or next state of the walk              235
``u_update.u_cut_gate``                     the node state or either cut state              216
``u_update.u_rdata_gate``                   ``rdata_load``                                  160
``u_update.u_walk_gate``                    ``walk_load``                                   41
``u_update.u_default_gate``                 reset, or DEFAULT_WRITE decoded                 32
``u_update.u_detail_gate``                  ``detail_load``                                 25
``u_update.u_child_gate``                   the child state of the walk                     18
``u_update.u_default_merge_gate``           reset, or the last cycle of the default delay   32
``u_dealer.u_request_gate``                 a forced slot accepted                          32
``u_ahb.u_rule_gate``                       a write to RULE0 to RULE4                       160
``u_ahb.u_rdata_gate``                      reset, or a READ acknowledged                   160
``u_ahb.u_node_gate``                       a write to NODE_LO or NODE_HI                   64
``u_ahb.u_result_gate``                     reset, an acknowledge or an abort               38
``u_ahb.u_action_gate``                     a write to ACTION                               32
``u_ahb.u_taken_gate``                      a CMD write that starts a command               24
``u_ahb.u_addr_gate``                       a write to ADDR                                 21
``u_ahb.u_limit_gate``                      reset, or a write to BUBBLE_LIMIT               16
==========================================  ==============================================  ===============

Registers under about 16 flops stay as they were, because a gate costs
about as much as two flops' clock pins. So do the result merge's output
flops, whose load condition holds in every cycle of a full workload, the
AHB address phase, which loads whenever the bus is ready, and the bubble
wait counter, whose load depends on ``key_valid`` in the same cycle.

4. Register trees
=================

The tree builder runs on both clocks with SLVT buffers (BUFx4, BUFx8,
BUFx12f and BUFx16f) and a skew limit of 30 ps. It keeps the trunk and the
gates, builds a tree below the split net for the ungated registers and one
below each gate, and balances the branches behind the gates against the
others. LVT buffers gave about 40 ps more insertion, and their trees reached
380 ps at SS once the wires were routed. The clock wires are estimated on
M5 (``set_wire_rc -clock -layer M5`` in ``flow/rc.tcl``), which the router
uses for them, and not at the platform's average.

5. SRAM clocks
==============

An SRAM clock pin takes 25 fF, forty times a flop's, and the tree builder
would otherwise give the SRAMs a tree of their own that is balanced
separately. Before the tree is built, ``flow/cts.tcl`` takes every SRAM
clock pin off its gate's net and gives it a buffer (BUFx12f) four microns
from the pin, fed through a placeholder buffer (BUFx2 RVT) from the gate's
net. The tree builder balances the SRAM pin with the flops through both
cells. ``flow/cts_post.tcl`` then removes the placeholder and joins the
buffer to the tree net that fed it, so that the SRAM clock arrives earlier
by the placeholder's delay, about 20 ps at SS. Each buffer finally takes the
size and threshold voltage (BUFx8 or BUFx12f, SLVT, LVT or RVT) that brings
its SRAM closest to 30 ps ahead of the mean arrival at the flops that
launch the SRAM's address, control and write data.

Routing adds about 10 ps to the advance, because the register tree's wires
grow more than the short nets of the SRAM buffers. The ECO stage
(``flow/eco.tcl``) therefore tunes each SRAM buffer again on the routed
layout. Of the masters that keep the SRAM's window within 48 ps and its
advance at 20 ps or more, it takes the one that gives the SRAM's own read
and write paths the best worst setup slack at SS. The buffer first keeps
its size and changes only its threshold voltage, which touches no wire.
Where no flavour keeps the window or 10 ps of slack, every size from BUFx2
to BUFx16f is offered, and a resized buffer's two nets are routed again.
Tuned by the advance alone, pipeline 1's bucket SRAM 0 was clocked 62 ps
ahead of a late write-data flop, and that write path missed by 21.9 ps
(run final-22c). Tuned by slack, the same layout met setup with 11.4 ps to
spare (run final-22d).

At the slice the ECO stage aims at windows of 40 ps
(``LEVEL_SRAM_WINDOW_AIM``), and a buffer that cannot keep both the window
and the advance of 20 ps keeps the window (``LEVEL_SRAM_WINDOW_FIRST``).
The later rounds move the register tree's arrivals, by up to 15 ps at
pipeline 1's bucket SRAMs, so after the rounds an SRAM whose window is
over 46 ps takes its buffer again from every size and flavour, and one
more round routes the resized buffers. The threshold step then gives an
SRAM still over 48 ps the flavour with the smallest window. With the ECO
stage's aim of 48 ps alone the windows came to 54.9 ps (run margin-5),
and with the later steps to 44.2 ps at SS (run margin-9).

The advance is derived as follows. The SRAM inputs need 50 ps of hold in
Liberty, 55 ps with the 10% derate of a typical-only view, and the hold
uncertainty adds 8 ps. An advance of 30 ps pays about half of that, and the
flop's clock-to-output and the logic in front of the pins pay the rest. The
same advance is taken from the SRAM read paths. The latest launch or
capture flop of an SRAM comes up to 22 ps after the mean of its launch
flops, most of them in the update engine, whose branch of the tree spans
both legs. An advance of 30 ps therefore keeps the SRAM clock within about
52 ps of its flops, against the limit of 60 ps. With two placeholders the
routed advance reached 53 ps, and the windows 74 ps (run final-4). At FF
the placeholder is faster, and the advance is smaller.

6. Fabric clock
===============

``clk_fabric`` enters on the west edge beside the AHB pins and clocks the
AHB slave, its operand and status registers and the fabric halves of the
synchronizers, about 560 flops in the channel east of column W1. The tree
builder gives it a tree of its own with the same buffers and skew limit.

7. Budget
=========

The insertion budget at SS (late, with the 5% derate) is built up below
from the routed layout of release 1.3 (run release-1.3). Every path from
the pin to a flop passes one clock gate at most.

=====================================  ===========  ==========================================
Stage                                  Delay (ps)   Note
=====================================  ===========  ==========================================
pin and trunk to the split net         68           two BUFx16f SLVT
clock gate                             20           ICGx2 SLVT, 15 to 22 ps each
register tree                          271          SLVT buffers; a register gate stands 130
                                                    to 287 ps down it, beside its flops
total to a core flop                   359          limit 380, aim 360
=====================================  ===========  ==========================================

The skew among core flops is held by the tree builder's limit of 20 ps,
which leaves two thirds of the 60 ps target to routing and to the
difference between the corners. With a limit of 30 ps the routed skew came
to 47 ps at SS (run final-3). With register gates behind the pipeline and
engine gates, two gates on a path raised the whole tree by some 45 ps and
the routed insertion to 425 ps (run power-1d).

8. Measured
===========

The figures below were measured on the routed layout of run release-1.6,
in the 392.04 x 261.36 um outline, by ``scripts/clock_table.py``
(``doc/clock_table.rst``), with parasitics extracted from its wires and
read one corner at a time.

=====================================  ==========  ==========  ============
Figure                                 SS          FF          Limit (aim)
=====================================  ==========  ==========  ============
latest arrival at a core flop          359.7 ps    243.6 ps    380 (360) ps
spread of core flop arrivals           43.0 ps     39.0 ps     60 ps
SRAM clock to its flops, worst         45.2 ps     50.1 ps     60 (50) ps
=====================================  ==========  ==========  ============

The worst window at FF is between pipeline 1's level 3 bank 1 and the
read return register ``gen_pipe[1].u_pipe.ret_data[29]``, 0.1 ps over the
aim. The ECO stage's window rules of section 5 judge the windows at SS
alone, and judging them at FF as well cost 12.6 to 16.6 ps of setup on
this layout (run release-1.6, section 5.2). Release 1.5's layout had
336.4, 43.0 and 44.2 ps at SS and a worst window of 47.5 ps at FF.

9. Derivative cls_slice_p1
==========================

The derivative's tree is built by the same scripts from the same places.
The trunk runs up the middle of its south window to its inner corner, and
the pipeline gate and the engine gate stand 6 um west of the trunk top,
4 um north and 4 um south of it. The one pipeline spans both legs, so its
gate's branch feeds the buckets of the west leg and the actions and node
levels of the south leg. The register gates take the root clock as in the
slice. The derivative has 25 clock gates against the slice's 29, because
pipeline 1's four gates are gone.

The SRAM clocks are planned 20 to 30 ps ahead of the mean of their launch
flops at SS, so that the windows stay near 50 ps, where the slice's 30 ps
aim left 60.0 ps (review finding D2). The level settings
(``flow/levels/cls_slice_p1.mk``) aim the tree at 22 ps, because routing
adds about 10 ps, and the ECO stage tunes each SRAM buffer on the routed
layout within a ceiling of 30 ps as well as the floor of 20 ps. With the
slice's aim alone (run p1-layout-1) the routed advances came to 20.3 to
45.6 ps at SS, the action SRAMs' over 42 ps, because the ECO stage chose
for each SRAM the buffer that gave its read paths the most slack.

Holding the advance down costs the SRAM inputs hold. In run p1-layout-2
a scan hop from the root cut to the root node met hold by only 0.8 ps at
SS, so the derivative repairs hold with a margin of 10 ps at the clock
tree and global route (5 ps in the slice), and its ECO stage keeps 6 ps of
hold slack at FF on the routed layout. The layout then has 1,787 hold
buffers, 3.19% of cell area, against 1,544 (2.66%) in run p1-layout-1.

The figures measured on the routed layout of run p1-layout-4 by
``scripts/clock_table.py`` (``doc/clock_table_p1.rst``) are listed below.

======================================  ===============  ===============  =======
Figure                                  SS               FF               Limit
======================================  ===============  ===============  =======
latest arrival at a core flop           264.9 ps         177.5 ps         380 ps
spread of core flop arrivals            26.0 ps          21.5 ps          60 ps
SRAM clock to its flops, worst          36.2 ps          32.7 ps          60 ps
SRAM clock ahead of its launch flops    20.3 to 30.0 ps  12.1 to 25.6 ps  .
======================================  ===============  ===============  =======

The latest flop of the derivative is a bucket register flop at 264.8 ps at
SS. Pipeline 0's read return register, whose bit 35 is the slice's latest
flop, arrives at 257.0 ps at the most.
