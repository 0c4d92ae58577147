.. ---------------------------------------------------------------------------
.. place-1.rst : first full-size placement
.. ---------------------------------------------------------------------------

=====================================
place-1 and place-2: first placement
=====================================

1. Run
======

The full design (``PIPES`` = 2, 38,688 synthesized cells, 44 SRAMs) was
placed on the L at 709 ps with scan flops and clock gates in. The first
placement (place-1) missed setup by 371.5 ps with 168.7 ns of TNS at the
slow corner.

2. Cause
========

Two faults stood behind the figure. The scan swap in the floorplan stage
destroys and re-creates every flop, which silently dropped every exception
that names a flop. All 16 ``set_max_delay`` bounds of the crossing operand
and result words were missing from the floorplan's SDC, so the crossings
were timed as synchronous paths (-243 ps). Second, the placed netlist had
had no setup repair, and the worst path ran from the update engine's rule
register across about 280 um to the write data of a bucket SRAM of
pipeline 1.

.. code-block:: text

   Startpoint: u_update.rule_q[27]
   Endpoint:   gen_pipe[1].u_pipe.u_bucket.gen_sram[8].u_sram.u_macro
   slack (VIOLATED)                                    -371.52

3. Fix
======

The floorplan hook reads the constraints again after the swap, and a setup
repair runs once after detailed placement. Pipeline 1's buckets were split
five and five, so that match lanes 0 to 3 read SRAMs 0 to 4 and lanes 4 to 7
read SRAMs 5 to 9.

4. Result
=========

The figures before and after are listed below (place-2 at commit afc6020).

=====================  ===========  ===========
Figure                 place-1      place-2
=====================  ===========  ===========
WNS clk_core (ps)      -371.5       +23.0
TNS (ps)               -168,742     0
Hold WNS, ideal (ps)   .            -4.1
Placed cells           .            49,940
Cell area (um2)        .            7,516
Utilization of the L   .            62.5%
SLVT share             .            13.9%
=====================  ===========  ===========

The worst paths of place-2 are the level 4 cut of pipeline 0 (+23.0 ps),
the level 3 cut of pipeline 1 (+25.8 ps) and the bucket register to the
match terms of pipeline 1 (+28.9 ps). The rule-to-bucket write path still
depends on repair buffering and is a candidate for a register in the
pipeline. Hold, the clock tree and routing were not run.
