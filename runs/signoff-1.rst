.. ---------------------------------------------------------------------------
.. signoff-1.rst : first whole sign-off run on a routed layout
.. ---------------------------------------------------------------------------

=========================================
signoff-1: first whole sign-off run
=========================================

1. Run
======

The whole sign-off command ran on the first routed layout (``6_final.def``
and ``6_final.v`` of the flow, copied aside at 18:01 so that later flow runs
could not change them under it), with the RTL at commit 2969723 and the
flow's clock tree and routing scripts as they stood before commit ab38d53
landed them. The flow's final stage had stopped in its extraction report
before the GDS merge, so the run had no GDS. It took 26 minutes on six
cores.

.. code-block:: text

   signoff run signoff/cls_slice.toml -D results=build/snap1 -j 6 --out build/signoff/full1
   SIGNOFF FAIL cls_slice (not signed off): 6 passed; failed: placement,
   antenna, corners, clocks, sdc, constrained, exceptions, goals; open: ...

Every check that failed outright failed only because its pending row had
nothing left to cover. Those rows were removed.

2. Figures
==========

The main figures of the run are listed below.

===============================  ==========================  =================
Figure                           Value                       Limit
===============================  ==========================  =================
setup slack, func, SS            -0.8 ps (1 endpoint)        0
hold slack, shift, SS            -47.1 ps (6 endpoints)      0
clock latency (mean, SS)         260.0 ps                    .
clock skew                       31.5 ps                     .
clock slew at registers          40.0 ps                     60 ps
port skew                        18.5 ps                     30 ps
throughput                       2,815 Mpps                  2,380 Mpps
latency                          18 cycles                   20
router markers                   68 and 39 shorts            0
placed cells                     54,584                      .
cell area                        8,101.7 um2                 .
===============================  ==========================  =================

3. Misses and causes
====================

The final netlist named a clock trunk buffer and its output net alike
(``clk_core_trunk_0``). The netlist reader of the sign-off tools refuses
that, so gate simulation, equivalence, the RTL comparison, structure,
crossings, power and IR drop could not run, and the trunk net had no
parasitics. The tree script now gives the nets names of their own, and the
next run must show these checks.

Ten supply pins of pipeline 1's level 1 and action SRAMs do not reach the
grid, after the SRAM straps were narrowed to open the columns to routing.
The router left 68 rule markers and 39 shorts, most of them on M4 and M6
near the south window and the pipeline 1 columns. Hold in shift mode fails
on six paths from ``scan_in`` ports into the bucket register's scan inputs,
and the same scan inputs carry the 17 slew violations at SS.

4. Own checks on the same layout
================================

The project's own checks on the same DEF and netlist gave the results below.

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
hold buffers           3.05% of cell area (limit under 7%)           pass
SLVT cells             16.75% of 54,584 cells (limit 25%)            pass
utilization of the L   63.3% of 79,409 um2                           pass
scan shift             24 chains, 10,885 flops, longest 470           pass
floorplan and scan     a scan_en net drives 102 loads (rule 100)      fail
=====================  ============================================  =======

The clock table was not run on this layout. On the clock-tree database with
wires estimated from placement it gave 405.8 ps of insertion at SS against
380 ps, and ten pipeline 1 SRAMs up to 67.0 ps from their flops against
60 ps (``doc/clock_table.rst``).
