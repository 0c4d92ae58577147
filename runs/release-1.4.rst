.. ---------------------------------------------------------------------------
.. release-1.4.rst : release run of commit 4b5d431, both levels
.. ---------------------------------------------------------------------------

=============================
Run record: release-1.4
=============================

1. What ran
===========

A clean clone of commit 4b5d431, beside the locked limits, with an empty
``build/`` and an empty ``HOME``, ran ``make signoff`` (run release-1.4)
and ``make signoff-p1`` (run release-1.4-p1) side by side: synthesis, the
whole layout flow to GDS at eight threads, the whole sign-off run with
``--record`` and the own checks of each level. They took 30 and 15
minutes. ``make views``, ``make integration``, ``make views-p1`` and
``make integration-p1`` then ran in the same checkout. The checkout,
advanced to the commit that adds the runs' generated records
(``runs/signoff.csv``, ``doc/clock_table.rst``, ``doc/clock_table_p1.rst``)
and the documents (commit 96882ec), was judged by ``signoff run
--release`` at both levels, in 20 and 14 minutes. CI ran ``.ci/run`` on a clean clone of fde92d1, whose layout and
bench inputs are those of 4b5d431, in 23 minutes, and on a clean clone of
96882ec in 25 minutes, beside the two release runs. The verdict lines are
these.

.. code-block:: text

   make signoff (4b5d431):
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

   make signoff-p1 (4b5d431, same checkout):
   SIGNOFF PASS cls_slice_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

   signoff run --release (96882ec, same checkout and layouts):
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_slice_p1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   .ci/run (clean clone of fde92d1, empty HOME, beside the locked files):
   open items: 0
   24 passed, 0 failed

   .ci/run (clean clone of 96882ec):
   open items: 0
   24 passed, 0 failed

   make views and integration (4b5d431, slice):
   check_views: 503 ports, 19 obstructed layers, PASS
   views: pin window check fails on the widened abstract, 13 findings of block metal
   integration: PASS

   make views-p1 and integration-p1 (4b5d431, derivative):
   check_views: 304 ports, 19 obstructed layers, PASS
   views: pin window check fails on the widened abstract, 4 findings of block metal
   integration: ss top: worst setup 35.58 ps at key_valid[0], worst hold 74.27 ps at ahb_hsel, 1 ports with no arc
   integration: ff top: worst setup 222.76 ps at key_valid[0], worst hold 23.51 ps at ahb_hsel, 1 ports with no arc
   integration: ss shift top: worst setup 2125.69 ps at scan_out[7], worst hold 64.43 ps at scan_in[8], 0 ports with no arc
   integration: ff shift top: worst setup 2536.24 ps at scan_out[7], worst hold 28.49 ps at scan_in[5], 0 ports with no arc
   integration: PASS

2. The slice
============

The slice's synthesized netlist (SHA-256 4369d1b54f33...) and final DEF
(94dfdabeba03...) are byte-equal to those of run release-1.3, so its
layout is release 1.3's. Its views (GDS aside), LEF abstract, the four
timing models and the netlist are byte-equal to release 1.3's, and so are
the integration check's figures. With the bench of this release the power
check measured 127.882 mW and 15.802 mW outside the SRAMs, as in release
1.3, so the workload run kept its activity. Excerpts of the sign-off
report follow (notes trimmed).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1062 s
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   figures: setup_slack_ns=0.001565 hold_slack_ns=0.007677 power_mw=127.88 logic_power_mw=15.80 ir_drop_pct=1.12
   clock_table: WC insertion 358.8 ps, core skew 52.7 ps, worst SRAM window 60.0 ps, 10704 core flops
   clock_table: BC insertion 245.9 ps, core skew 47.1 ps, worst SRAM window 56.1 ps, 10704 core flops
   hold_share: PASS 4.28% of cell area, limit under 7%
   slvt_share: PASS 11.40% of 57298 cells are SLVT, limit 25%

3. The derivative
=================

Excerpts of the derivative's sign-off report follow (notes trimmed).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 614 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_keys_per_kcycle=998 bench_latency_cycles=18 synth_cells=21992 die_area_um2=52971 power_mw=66.443
            setup_slack_ns=0.010984 hold_slack_ns=0.011673
   clock_table: WC insertion 264.9 ps, core skew 26.0 ps, worst SRAM window 36.2 ps, 6092 core flops
   clock_table: BC insertion 177.5 ps, core skew 21.5 ps, worst SRAM window 32.7 ps, 6092 core flops
   hold_share: PASS 3.23% of cell area, limit under 7%
   slvt_share: PASS 3.02% of 28348 cells are SLVT, limit 25%
   spare_cells: 300 of 300 spares, 61.38 um2 with their tie cells, 1.29% of 4741.9 um2 of standard cells
   scan_shift: PASS, 15 chains, 6610 flops, longest 465, 60 spare flops on no chain

The layout is that of run p1-layout-4 (``runs/derivative-1.rst``), rebuilt
from the checkout. Its main figures are listed below beside the slice's.

=====================================  ============  ==============
Figure                                 release-1.4   release-1.4-p1
=====================================  ============  ==============
setup at SS (func)                     +1.6 ps       +11.0 ps
hold at FF                             +7.7 ps       +11.7 ps
setup at SS (shift)                    +70.3 ps      +202.0 ps
throughput on the workload             2,815 Mpps    1,407.6 Mpps
latency                                18 cycles     18 cycles
power                                  127.9 mW      66.4 mW
power outside the SRAMs                15.8 mW       7.0 mW
insertion delay at SS                  358.8 ps      264.9 ps
core skew at SS                        52.7 ps       26.0 ps
worst SRAM window at SS                60.0 ps       36.2 ps
hold buffers                           4.28%         3.23%
SLVT cells                             11.40%        3.02%
static IR drop                         1.12%         1.63%
routed wire                            1,693.8 mm    540.9 mm
cells, routed                          58,138        28,948
cells, synthesized                     37,585        21,992
coverage, lines and branches           99.79, 99.68  99.79, 98.73
mutants caught (default draw)          96.7%, 95.0%  96.7%, 100%
=====================================  ============  ==============

The derivative's power by unit on its workload (``scripts/power_breakdown.py``
on the sign-off run, mW) is listed below. The SRAM row is the Liberty
tables alone, without the specification's estimates of 23.4 mW that
``macro_power_mw`` adds.

======================================  ======  ========  =========  =======  ======
Group                                   Cells   Internal  Switching  Leakage  Total
======================================  ======  ========  =========  =======  ======
SRAMs (Liberty tables)                      22    33.034      0.202    2.836  36.072
clock buffers and gates                    391     0.818      1.005    0.108   1.931
pipeline 0 bucket read                    6327     0.911      0.510    0.046   1.468
pipeline 0 key stages                     2811     1.074      0.232    0.009   1.315
pipeline 0 match lanes                    2994     0.217      0.287    0.021   0.525
pipeline 0 node stages                    2364     0.279      0.089    0.034   0.402
update engine                             5147     0.254      0.024    0.016   0.294
pipeline 0 slot fields and read return    2408     0.158      0.060    0.016   0.234
pipeline 0 tag and valid stages            546     0.168      0.007    0.001   0.177
hold buffers                              2557     0.113      0.047    0.010   0.170
merge                                      304     0.093      0.013    0.000   0.106
port buffers                               797     0.051      0.049    0.001   0.102
AHB slave                                 1426     0.049      0.049    0.003   0.101
spares                                     600     0.069      0.000    0.000   0.070
pipeline 0 action                          220     0.034      0.026    0.001   0.062
dealer                                      44     0.007      0.000    0.000   0.007
reset synchronizers                          7     0.006      0.000    0.001   0.006
total                                    92797    37.336      2.600    3.107  43.043
======================================  ======  ========  =========  =======  ======

Note of 2026-12-23: the ``total`` row counts 92,797 cells, while the rows
above it add up to 28,965. The script printed only the groups with some
power. It left out two groups without power, 5 tap, fill and tie cells of
the netlist and the 63,827 fill and decap cells that only the layout holds,
while its total counted them.
The figures above are kept as they were measured. ``scripts/power_breakdown.py``
now lists every group with cells, and run again on this release's sign-off
folder of the derivative it adds the two rows below and changes no figure.

======================================  ======  ========  =========  =======  ======
Group                                   Cells   Internal  Switching  Leakage  Total
======================================  ======  ========  =========  =======  ======
taps, fill and ties                          5     0.000      0.000    0.000   0.000
fill and decap (layout only)             63827     0.000      0.000    0.000   0.000
======================================  ======  ========  =========  =======  ======

The workload keeps the one pipeline full (998 keys per 1,000 cycles), so
the pipeline gate stays open and the bucket read, the key stages and the
clock tree take most of the power outside the SRAMs, as in the slice.

4. Not checked
==============

The DRC deck drew its default windows only, 216 of 1,080 at the slice and
111 of 551 at the derivative. ``make release-1.2-signoff`` was not run in
this release. The slice's setup at SS has 1.6 ps of slack and its worst
SRAM window is at its limit of 60 ps, as in release 1.3. The derivative's
views were not compared with any earlier set, because it has none.
