.. ---------------------------------------------------------------------------
.. signoff-4.rst : whole sign-off run on the layout of final-12
.. ---------------------------------------------------------------------------

=========================================
signoff-4: whole sign-off on final-12
=========================================

1. Run
======

The whole sign-off command ran in both modes on the layout of run final-12
(commit be5866a), copied aside first. It took 42 minutes on eight cores,
while the project's own checks and a CI run on a clean clone shared the
machine, and recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/cls_slice.toml -D results=build/snap12 -j 8 --record --out build/signoff/full4
   SIGNOFF FAIL cls_slice (not signed off): 13 passed; failed: gatesim, equiv, rtl,
   structure, crossings, macros, grid, routing, power, ir, drc, lvs, parasitics,
   record; open: slack, electrical

The run read the rows of ``signoff/pending`` as they stood before
signoff-3's results were written into it. Every check in the failed list
failed only because its row had nothing left to cover, and the rows have
since been removed. With the present rows the same results are open, not
failed. DRC, which found 130 markers on final-5, found none in the windows
that it drew.

2. Figures
==========

The main figures of the run are listed below.

===============================  ==========================  =================
Figure                           Value                       Limit
===============================  ==========================  =================
setup slack, func, SS            -8.5 ps (4 endpoints)       0
setup slack, shift, SS           +115.0 ps                   0
hold slack, FF (both modes)      +7.5 ps                     0
clock latency (mean, SS)         272.8 ps                    .
clock skew                       33.8 ps                     .
clock slew at registers          47.2 ps                     60 ps
port skew                        11.1 ps                     30 ps
throughput                       2,815 Mpps                  2,380 Mpps
latency                          18 cycles                   20
power (workload, SS)             129.1 mW                    .
static IR drop                   1.95% (12.3 mV)             3%
router markers                   0                           0
DRC markers (judged rules)       0 in 216 of 1,080 windows   0
slew at SS                       7 pins over, worst 339 ps   320 ps
placed cells                     53,616                      .
cell area                        8,156.1 um2                 .
line and branch coverage         99.6% and 99.1%             90%
mutants killed                   90%                         .
===============================  ==========================  =================

3. Misses
=========

Setup misses on four endpoints at SS, all in pipeline 1 or into it: from
its bucket register to the write data of bucket SRAM 6 (-8.5 ps), from its
bucket register to a match term (-6.5 ps), from its node return register
to the returned data (-1.5 ps), and from the update engine's rule register
to the write data of bucket SRAM 9 (-0.1 ps). These are the paths that
cross between pipeline 1's two bucket groups, or reach its far bucket
SRAMs, along routes that detour around the SRAM columns
(``final-14.rst``). Seven pins stay over the 320 ps slew limit at SS, the
worst at 339 ps.

4. Own checks on the same layout
================================

The project's own checks (``make own-checks``) on the same layout gave the
results below.

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
clock table            insertion 312.4 ps, skew 41.4 ps, SRAM         pass
                       windows up to 58.8 ps at SS
hold buffers           3.11% of cell area (limit under 7%)           pass
SLVT cells             19.57% of 53,616 cells (limit 25%)            pass
floorplan and scan     63.3% of the L, 24 chains, scan_en fanout 42   pass
scan shift             24 chains, 10,885 flops, longest 470           pass
four-state reset       no control output unknown after reset          pass
equivalence            final netlist equal to the RTL                 pass
=====================  ============================================  =======
