.. ---------------------------------------------------------------------------
.. derivative-1.rst : first layouts of the one-pipeline derivative
.. ---------------------------------------------------------------------------

==============================================================
derivative-1: first layouts of the one-pipeline derivative
==============================================================

1. Runs
=======

The derivative ``cls_slice_p1`` is the slice's RTL with ``PIPES`` = 1,
built by the slice's flow scripts with ``LEVEL=cls_slice_p1``. Its first
synthesis fixed the outline, and four layouts followed. Each took under
three minutes from synthesis to the final report on 8 threads. The runs
are listed below.

===============  =========  ==============================================================
Run              Commit     What ran
===============  =========  ==============================================================
p1-synth-1       199d6b7    ``make synth LEVEL=cls_slice_p1``, the first synthesis
p1-layout-1      8cdb083    ``make final LEVEL=cls_slice_p1``, the slice's clock
                            settings
p1-signoff-a     8cdb083    sign-off of p1-layout-1 before the bench served one lane
p1-signoff-b     a6f8d5d    sign-off of p1-layout-1 with the one-lane bench, recorded
p1-layout-2      53722ec*   SRAM advance aimed at 22 ps by the tree and held to 30 ps
                            by the ECO stage; sign-off slack and clocks (p1-signoff-c)
p1-layout-3      53722ec*   as p1-layout-2 with hold repaired to 10 ps at the tree and
                            global route
p1-layout-4      e60f4a7    as p1-layout-3 with 6 ps of hold kept at FF by the ECO
                            stage; sign-off slack, clocks, electrical and routing
                            (p1-signoff-d)
final-23         8cdb083    ``make final`` of the slice with the scripts that serve both
                            levels
signoff-10       a6f8d5d    sign-off of final-23 with the one-lane bench merged
===============  =========  ==============================================================

A star marks a commit with an uncommitted change of the flow settings, as
described in the row.

2. Size and outline
===================

Run p1-synth-1 gave 21,992 standard cells, 6,610 flops (566 on
``clk_fabric``) and 22 SRAMs, against the plan's estimate of 45,000 cells
and the specification's ceiling of 90,000. The slice's RTL synthesizes to
37,585 cells, so one pipeline saves 41% of the cells. The cells take
3,445.8 um2 by LEF footprint beside 21,067.2 um2 of SRAM, and the slice's
box formula at 63% gives a height of 185.97 um, rounded up to 187.92 um,
and a box of 281.88 x 187.92 um with an L of 39,728.2 um2 (61.7% at
synthesis). The 22 SRAMs and their channels stood in it at the first try
(floorplan document, section 9), so the box did not grow. The scan chain
count of 15 (13 on ``clk_core`` of at most 465 flops and 2 on
``clk_fabric``) follows from the same run.

3. First layout
===============

Run p1-layout-1 placed with +23.6 ps of setup slack under ideal clocks at
64.2% of the L, routed with no router marker, and signed off in run
p1-signoff-b with SIGNOFF PASS (28 checks). The clock table gave SRAM
windows of 47.3 ps at SS, but the SRAM clocks stood 20.3 to 45.6 ps ahead
of their launch flops, against the plan's 20 to 30 ps (review finding D2).
The ECO stage had taken, for every SRAM buffer, the flavour that gave the
SRAM's read paths the most slack, which is the fastest one, and the action
SRAMs ended 42 to 46 ps ahead.

.. code-block:: text

   final: WC setup WNS    15.3 ps TNS       0.0 ps, hold WNS    18.9 ps TNS       0.0 ps
   final: BC setup WNS   210.8 ps TNS       0.0 ps, hold WNS     7.0 ps TNS       0.0 ps
   final: SRAM clocks within 47.3 ps of their launch and capture flops

4. SRAM advance and hold
========================

Run p1-layout-2 aimed the tree at 22 ps of advance, since routing adds
about 10 ps, and let the ECO stage take no buffer that puts an SRAM more
than 30 ps ahead. The advances came to 20.1 to 29.4 ps, and sign-off's
setup slack at SS fell from 20.2 to 17.6 ps, because the node cut paths
read from the SRAMs with less time. Hold, however, fell to 0.8 ps at SS
and 2.2 ps at FF. The worst path was a scan hop from the root cut's
``shift1[1]`` to ``root_node[56]``, whose flops hang on different gates.

.. code-block:: text

   Startpoint: gen_pipe[0].u_pipe.u_root.u_cut.shift1[1]$_DFF_P_
   Endpoint: gen_pipe[0].u_pipe.u_root.root_node[56]$_DFF_P_
                                           0.0008   slack (MET)

Run p1-layout-3 repaired hold with a margin of 10 ps at the tree and global
route, where the slice uses 5 ps. Global routing ended with 10.4 ps of hold,
but detailed routing took it to 2.2 ps at FF again in the flow's own
extraction. Run p1-layout-4 therefore lets the ECO stage repair until 6 ps
of hold are left at FF on the routed layout. One round did it, with 360
more hold buffers. Sign-off's figures on the layouts are listed below.

=====================================  ============  ============  ============
Figure                                 p1-layout-1   p1-layout-2   p1-layout-4
=====================================  ============  ============  ============
setup at SS (ps)                       +20.2         +17.6         +11.0
hold, worst corner (ps)                +7.0 FF       +0.8 SS       +11.7 FF
SRAM advance at SS (ps)                20.3 to 45.6  20.1 to 29.4  20.3 to 30.0
SRAM window at SS (ps)                 47.3          37.1          36.2
core insertion at SS (ps)              266.9         266.2         264.9
core skew at SS (ps)                   27.8          24.6          26.0
hold buffers (share of cell area)      2.66%         2.61%         3.19%
cells, routed                          28,685        28,612        28,948
=====================================  ============  ============  ============

The clock figures of p1-layout-2 come from its ECO stage and the flow's
final report, and those of the other two from ``scripts/clock_table.py``.
The settings of p1-layout-4 stand in ``flow/levels/cls_slice_p1.mk``, and
its setup slack keeps the aim of 10 ps by 1.0 ps. A lower ceiling would
give the node cut paths still less time, and was not tried.

5. The slice with the shared scripts
====================================

The scripts that now serve both levels were run on the slice in run
final-23. Its synthesized netlist (SHA-256 4369d1b5...) and final
DEF (94dfdabe...) are byte-equal to those of release 1.3's release run.
The GDS has the same size and differs in 1,920 bytes, all of them in the
date fields of its library and cell header records (BGNLIB and BGNSTR),
which the merge writes anew on every run. The equivalence check of release 1.3's final netlist
against the RTL with the derivative's define ended EQUIVALENT (exit 0, in
8 s), so the top module's define leaves the slice's netlist as it was.
Sign-off of the same layout with the one-lane bench (run signoff-10)
passed 29 checks, and the power check gave 127.882 mW and 15.802 mW outside
the SRAMs, equal to release 1.3's.

6. Not done
===========

The derivative's layout was not tried with a placement region, with other
channel widths, or with advances below 20 ps. DRC ran on 111 of the die's
551 windows in run p1-signoff-b. The power figures of the derivative are
those of p1-signoff-b on p1-layout-1, until its release run measures
p1-layout-4.
