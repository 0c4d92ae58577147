.. ---------------------------------------------------------------------------
.. release-1.3.rst : release run of commit e6840ab
.. ---------------------------------------------------------------------------

=============================
Run record: release-1.3
=============================

1. What ran
===========

A clean clone of commit e6840ab, beside the locked limits, testbench and
test cases, with an empty ``build/`` and an empty ``HOME``, ran ``make
signoff``: synthesis, the whole layout flow to GDS at eight threads, the
whole sign-off run with ``--record`` and the own checks. It took 35
minutes. Commit 22aebb7 adds the run's generated records
(``runs/signoff.csv``, ``doc/clock_table.rst``), and the same checkout,
advanced to it, was judged by ``signoff run signoff/cls_slice.toml
--release``. A first ``--release`` run stopped when the disk filled and
was run again. ``make release-1.2`` rebuilt release 1.2 in the same
checkout from its commit, and ``make views``, ``make views-base``, ``make
views-compare`` and ``make integration`` ran on the two layouts. CI ran
``.ci/run`` on a clean clone of e6840ab in 23 minutes, and again on
595c2fe, which adds records and documents only, in 14 minutes; a first
CI run also stopped on the full disk. The verdict lines are these.

.. code-block:: text

   make signoff (e6840ab):
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

   signoff run --release (22aebb7, same checkout and layout):
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   .ci/run (clean clone of e6840ab, empty HOME, beside the locked files):
   open items: 0
   16 passed, 0 failed

   .ci/run (clean clone of 595c2fe, which adds records and documents only):
   open items: 0
   16 passed, 0 failed

   make release-1.2 (e6840ab):
   base: final DEF equals release 1.1's (f26b589bacc4e7e07b2e810741e57a7b8d158665637aece956353d7fab6a0f63)

   make views, views-base, views-compare and integration (22aebb7, same layout):
   check_views: 503 ports, 19 obstructed layers, PASS
   views: pin window check fails on the widened abstract, 13 findings of block metal
   compare_views: PASS, pins and obstructions of the abstract equal the release's
   views: the comparison fails on an abstract with ahb_hrdata[1] moved, as it must
   integration: ss top: worst setup 26.74 ps at key_valid[0], worst hold 59.51 ps at key_valid[1], 1 ports with no arc
   integration: ff top: worst setup 166.51 ps at key_valid[0], worst hold 18.87 ps at ahb_haddr[0], 1 ports with no arc
   integration: ss shift top: worst setup 1095.45 ps at scan_out[14], worst hold 55.83 ps at scan_in[22], 0 ports with no arc
   integration: ff shift top: worst setup 1959.09 ps at scan_out[7], worst hold 23.25 ps at scan_in[22], 0 ports with no arc
   integration: PASS

Excerpts of the sign-off report of ``make signoff`` follow (notes
trimmed).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 478 s
   PASS  clocks       16 of 16 items passed, 1317 s
   PASS  power        4 of 4 items passed, 930 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1410 s
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   figures: setup_slack_ns=0.001565 hold_slack_ns=0.007677 power_mw=127.88 logic_power_mw=15.80 ir_drop_pct=1.12
   clock_table: WC insertion 358.8 ps, core skew 52.7 ps, worst SRAM window 60.0 ps, 10704 core flops
   clock_table: BC insertion 245.9 ps, core skew 47.1 ps, worst SRAM window 56.1 ps, 10704 core flops
   hold_share: 4331 hold cells of 57298 standard cells, 361.7 of 8450.5 um2
   slvt_share: PASS 11.40% of 57298 cells are SLVT, limit 25%

2. Figures
==========

The main figures of the run are listed below beside release 1.2's (run
release-1.2).

=====================================  ============  ============
Figure                                 release-1.2   release-1.3
=====================================  ============  ============
setup at SS (func)                     +16.9 ps      +1.6 ps
hold at FF                             +7.4 ps       +7.7 ps
setup at SS (shift)                    +97.0 ps      +70.3 ps
power                                  132.0 mW      127.9 mW
power outside the SRAMs                19.9 mW       15.8 mW
insertion delay at SS                  371.4 ps      358.8 ps
core skew at SS                        46.3 ps       52.7 ps
worst SRAM window at SS                55.7 ps       60.0 ps
hold buffers                           5.55%         4.28%
SLVT cells                             18.70%        11.40%
static IR drop                         1.38%         1.12%
routed wire                            1,688.0 mm    1,693.8 mm
cells                                  62,307        58,138
mutants caught (default draw)          96.7%, 95.0%  93.3%, 95.0%
=====================================  ============  ============

3. Not checked
==============

``make release-1.2-signoff``, release 1.2's own sign-off in its rebuilt
tree, was not run in this release; release 1.2's run of record is
release-1.2. The DRC deck drew its default 216 windows only. Setup at SS
has 1.6 ps of slack at sign-off, and the worst SRAM window is at its limit
of 60 ps.
