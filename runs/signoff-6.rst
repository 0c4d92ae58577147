.. ---------------------------------------------------------------------------
.. signoff-6.rst : whole sign-off runs on final-13 and final-14
.. ---------------------------------------------------------------------------

==============================================
signoff-5 and signoff-6: final-13 and final-14
==============================================

1. Runs
=======

Final-13 and final-14 share final-12's placement and wires. They differ
from it, and from each other, only in the threshold voltage of a few
cells, which the ECO stage's last step changed (3 cells on final-13, 11 on
final-14). The whole sign-off command ran on each, in both modes, on
copies of the flow's results.

.. code-block:: text

   signoff run signoff/cls_slice.toml -D results=build/snap13 -j 10 --record --out build/signoff/full5
   SIGNOFF FAIL cls_slice (not signed off): 26 passed; failed: electrical; open: slack

   signoff run signoff/cls_slice.toml -D results=build/snap14 -j 4 --only slack,electrical --out build/signoff/quick14
   SIGNOFF PARTIAL cls_slice (not signed off): 1 passed; open: slack

   signoff run signoff/cls_slice.toml -D results=build/snap14 -j 12 --record --out build/signoff/full6
   SIGNOFF OPEN cls_slice (not signed off): 27 passed; open: slack

In signoff-5 the electrical check itself passed (no pin over its slew
limit, every port buffered). It failed only because its row in
``signoff/pending``, written for final-12, had nothing left to cover, and
the row has since been removed.

2. Figures
==========

The main figures of the two whole runs are listed below.

===============================  ===================  ===================  ============
Figure                           signoff-5            signoff-6            Limit
===============================  ===================  ===================  ============
setup slack, func, SS            -6.5 ps (3 ends)     -6.5 ps (1 end)      0
setup slack, shift, SS           +115.0 ps            +115.0 ps            0
hold slack, FF (both modes)      +7.5 ps              +7.5 ps              0
pins over the slew limit         0                    0                    0
ports without a buffer           0                    0                    0
clock latency (mean, SS)         272.8 ps             272.8 ps             .
clock skew                       33.8 ps              33.8 ps              .
static IR drop                   1.95% (12.3 mV)      1.95% (12.3 mV)      3%
power (workload, SS)             129.1 mW             129.1 mW             .
router markers                   0                    0                    0
DRC markers (judged rules)       0 (216 windows)      0 (216 windows)      0
throughput                       2,815 Mpps           2,815 Mpps           2,380 Mpps
line and branch coverage         99.6% and 99.1%      99.6% and 99.1%      90%
===============================  ===================  ===================  ============

3. Misses
=========

The flow's extraction put every path of final-13 at +0.1 ps or more, and
sign-off's own read three of them short: pipeline 1's bucket register to
a match term (-6.5 ps), its node return register to the returned data
(-1.5 ps), and the update engine's rule register to bucket SRAM 9 of
pipeline 1 (-0.1 ps). The threshold-voltage step of final-14 aims 15 ps
above zero, which closed the last two. The first stays 6.5 ps short in
sign-off's reading. Every cell on it already has its SLVT flavour (sign-off's
path report lists each), and its last three stages drive 20 to 32 fF of
wire, so only a change of size or place, which moves wires, could take it
further.

4. Own checks
=============

The project's own checks (``make own-checks``) passed on both layouts.
On final-14 they gave the results below.

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
clock table            insertion 312.4 ps, skew 41.4 ps, SRAM         pass
                       windows up to 58.8 ps at SS
hold buffers           3.11% of cell area (limit under 7%)           pass
SLVT cells             19.58% of 53,616 cells (limit 25%)            pass
floorplan and scan     63.3% of the L, 24 chains, scan_en fanout 42   pass
scan shift             24 chains, 10,885 flops, longest 470           pass
four-state reset       no control output unknown after reset          pass
equivalence            final netlist equal to the RTL                 pass
=====================  ============================================  =======
