.. ---------------------------------------------------------------------------
.. release-1.4.1.rst : release run of commit efbffda, both levels
.. ---------------------------------------------------------------------------

=============================
Run record: release-1.4.1
=============================

1. What ran
===========

Release 1.4.1 changes neither RTL nor layout. It adds bench tests and
proofs for the survivors of the mutant draws at seeds 6 to 9 (run
mutants-8), copies in the locked limits that hold the derivative's outline,
and corrects the power breakdown script. A clean clone of commit efbffda,
beside the locked limits, with an empty ``build/`` and an empty ``HOME``,
ran ``make signoff`` (run release-1.4.1) and ``make signoff-p1`` (run
release-1.4.1-p1) side by side: synthesis, the whole layout flow to GDS at
eight threads, the whole sign-off run with ``--record`` and the own checks
of each level. They took 28 and 12 minutes. ``make return-paths-p1`` then
ran in the same checkout. The verdict lines are these.

.. code-block:: text

   make signoff (efbffda):
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

   make signoff-p1 (efbffda, same checkout):
   SIGNOFF PASS cls_slice_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

The checkout, advanced to commit 057d439, which adds the runs' generated
clock tables, the records and the documents (and a comment of the bench),
was judged by ``signoff run --release`` at both levels, in 21 and 15
minutes. CI ran ``.ci/run`` on a clean clone of 057d439, beside the locked
files and with an empty ``HOME``, in 28 minutes, beside the two release
runs.

.. code-block:: text

   signoff run --release (057d439, same checkout and layouts):
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_slice_p1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   .ci/run (clean clone of 057d439):
   open items: 0
   24 passed, 0 failed

``lock`` passed at both levels (2 of 2 items), with
``signoff/cls_slice_p1.limits.toml`` now holding the outline goal of
52,971 um2, and ``goals`` passed at both levels. ``signoff/pending`` is
empty.

2. Layouts
==========

The layouts of both levels are release 1.4's. The hashes below were
compared between this run's build folder and that of run release-1.4
(SHA-256, first 16 digits).

==============================  ==================  ==================
File                            cls_slice           cls_slice_p1
==============================  ==================  ==================
synthesized netlist             4369d1b54f33f7ae    c1f2ac29fac3aae4
final DEF                       94dfdabeba034dd1    d567135a7a8d83d8
==============================  ==================  ==================

Every figure of the sign-off runs equals release 1.4's: setup at SS +1.6
and +11.0 ps, hold at FF +7.7 and +11.7 ps, shift setup +70.3 and +202.0
ps, power 127.88 and 66.443 mW, throughput 2,815.2 and 1,407.6 Mpps, and
``runs/signoff.csv`` was written with the same figures. The clock tables
differ from release 1.4's in their header line alone. Excerpts of the two
reports and of the own checks follow (notes trimmed).

.. code-block:: text

   cls_slice
   PASS  coverage     3 of 3 items passed
           lines 99.794 % (969 of 971), branches 99.684 % (315 of 316)
   PASS  mutants      2 of 2 items passed, 754 s
           all 96.667 %, 29 of 30 caught; control 95 %, 19 of 20 caught
           note: survivor 15 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q' ...
           note: survivor 105 (control): rtl/cls_update.sv:532: the case match for 'S_DECODE: begin' stuck at 1 ...
   PASS  drc          3 of 3 items passed
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   figures: setup_slack_ns=0.001565 hold_slack_ns=0.007677 power_mw=127.88 logic_power_mw=15.802
   clock_table: WC insertion 358.8 ps, core skew 52.7 ps, worst SRAM window 60.0 ps, 10704 core flops
   hold_share: PASS 4.28% of cell area, limit under 7%

   cls_slice_p1
   PASS  coverage     3 of 3 items passed
           lines 99.794 % (967 of 969), branches 98.73 % (311 of 315)
   PASS  mutants      2 of 2 items passed, 494 s
           all 96.667 %, 29 of 30 caught; control 100 %, 20 of 20 caught
           note: survivor 14 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q' ...
   PASS  drc          3 of 3 items passed
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   figures: setup_slack_ns=0.010984 hold_slack_ns=0.011673 power_mw=66.443 die_area_um2=52971
   clock_table: WC insertion 264.9 ps, core skew 26.0 ps, worst SRAM window 36.2 ps, 6092 core flops
   hold_share: PASS 3.23% of cell area, limit under 7%
   slvt_share: PASS 3.02% of 28348 cells are SLVT, limit 25%
   scan_shift: PASS, 15 chains, 6610 flops, longest 465, 60 spare flops on no chain

The survivors of the default draws are those of release 1.4, with the
reasons of run mutants-7. The walk's last leg of the derivative, from
``make return-paths-p1`` on this checkout, is listed in the floorplan
document, section 9.4 (139.6 and 118.6 ps at SS).

3. Not checked
==============

The views and the integration check were not run again, since both
layouts and their netlists are byte-equal to release 1.4's, whose views
passed (run integration-6). The DRC deck drew its default windows only.
``make release-1.2-signoff`` was not run in this release. The slice's setup
at SS has 1.6 ps of slack and its worst SRAM window is at its limit of 60
ps, as in release 1.3, and both stay for the next layout of the slice.
