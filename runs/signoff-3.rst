.. ---------------------------------------------------------------------------
.. signoff-3.rst : whole sign-off run on the cleanly routed layout
.. ---------------------------------------------------------------------------

=========================================
signoff-3: whole sign-off on final-5
=========================================

1. Run
======

The whole sign-off command ran on the layout of run final-5 (commit
5619230), copied aside so that later flow runs could not change it under
it. It took 35 minutes on eight cores and recorded its figures in
``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/cls_slice.toml -D results=build/snap5 -j 8 --record --out build/signoff/full3
   SIGNOFF FAIL cls_slice (not signed off): 13 passed; failed: gatesim, equiv, rtl,
   structure, crossings, macros, grid, routing, power, ir, lvs, parasitics, slack,
   record; open: drc, electrical

Every check in the failed list failed only because its row in
``signoff/pending`` had nothing left to cover, and those rows were removed.
The checks themselves passed: gate simulation, equivalence and the RTL
comparison on the final netlist, structure, crossings, macros and their
supplies, the grid, routing (no marker, no short, no open), power, IR drop,
LVS, parasitics and setup and hold in both modes at every corner.

An earlier whole run (signoff-2) on the layout of final-2 was stopped in
its DRC step once final-5 had replaced that layout. Before it stopped it
had found ``ahb_htrans[0]`` unread (now listed under ``[[allow]]``, since
the slave decodes only bit 1), 18 ports without a buffer, 102 pins over
the slew limit at SS, setup -150.7 ps at SS and 17 shorts in LVS on that
layout.

2. Figures
==========

The main figures of the run are listed below.

===============================  ==========================  =================
Figure                           Value                       Limit
===============================  ==========================  =================
setup slack, func, SS            +11.3 ps                    0
hold slack, FF (both modes)      +7.2 ps                     0
setup slack, shift, SS           +120.8 ps                   0
clock latency (mean, SS)         310.9 ps                    .
clock skew                       38.3 ps                     .
clock slew at registers          36.3 ps                     60 ps
port skew                        15.4 ps                     30 ps
throughput                       2,815 Mpps                  2,380 Mpps
latency                          18 cycles                   20
power (workload, SS)             129.8 mW                    .
static IR drop                   1.43% (9.0 mV)              3%
router markers                   0                           0
DRC markers (judged rules)       130 in 216 of 1,080 windows 0
placed cells                     54,060                      .
cell area                        8,355.1 um2                 .
line and branch coverage         99.6% and 99.1%             90%
===============================  ==========================  =================

3. Misses and causes
====================

DRC found 130 markers of rule M6.W.2 (an M6 shape at most 640 nm across)
in the windows that it drew. They are the M6 pads of the via stacks from
the SRAM M5 straps to the 0.8 um M8 straps above them, which are 0.74 um
tall. The SRAM M8 straps are now 0.544 um wide. The remaining 110,398
markers lie in rules that stock blocks break too, which the command does
not judge.

The electrical check found 43 pins over the 320 ps slew limit at SS (worst
414 ps on a gate input of pipeline 1's match logic) and 16 ports whose net
meets logic without a buffer: the 24 ``scan_out`` gates of the chains come
after the flow's port buffering, and repair had folded a few port buffers
into the logic behind them. The flow now gives every bare port a buffer
after stitching and again in the ECO stage, and the ECO stage repairs slew
on the extracted layout.

4. Own checks on the same layout
================================

The project's own checks (``make own-checks``) on the same layout gave the
results below.

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
clock table            insertion 347.6 ps, skew 37.8 ps, SRAM         pass
                       windows up to 57.3 ps at SS
hold buffers           3.21% of cell area (limit under 7%)           pass
SLVT cells             17.93% of 54,060 cells (limit 25%)            pass
floorplan and scan     63.6% of the L, 24 chains, scan_en fanout 40   pass
scan shift             24 chains, 10,885 flops, longest 470           pass
four-state reset       no control output unknown after reset          pass
equivalence            final netlist equal to the RTL                 pass
=====================  ============================================  =======
