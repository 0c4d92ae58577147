.. ---------------------------------------------------------------------------
.. release-1.6.1.rst : release run of commit d47df69, both levels
.. ---------------------------------------------------------------------------

=============================
Run record: release-1.6.1
=============================

1. What ran
===========

Release 1.6.1 changes neither RTL, constraints, flow nor layout. It takes
the locked testbench's mend of run core_reset_handshake and empties
``signoff/pending``. Its documents state the fabric clock's limit of the
core's confirmation wait, and it carries the work landed after release
1.6: the timing models written with six digits (run integration-7), the
read-back check (run mutants-10), the proof of run formal-17 and the DRC
draws of run drc-1.

Two clean clones beside the locked limits, testbench and test cases, one
for each level, were given ``build/`` folders copied from the release 1.6
runs, and ran with an empty ``HOME``. ``make final`` found every stage up
to date at both levels (``synth: up to date`` to ``final: up to date``),
so the layouts are release 1.6's, and each run was the whole sign-off run
with ``--record`` and the level's own checks. The hashes of the build
(SHA-256, first 16 digits) are release 1.6's.

==============================  ==================  ==================
File                            cls_slice           cls_slice_p1
==============================  ==================  ==================
synthesized netlist             dd887e15ecf69452    0e434c46bc530c6b
final DEF                       430f073b69df60a3    e5a3f99a15b04b3e
==============================  ==================  ==================

The runs, in order:

=====================  ========  ======================================================
Run                    Commit    What it gave
=====================  ========  ======================================================
release-1.6.1a         4889f63   ``make signoff``, with the pending row still in:
                                 SIGNOFF FAIL, gatesim alone failed, on the row
release-1.6.1-p1       4889f63   ``make signoff-p1``: SIGNOFF PASS, own checks 9 of 9
release-1.6.1          d47df69   ``make signoff``: SIGNOFF PASS, own checks 8
                                 of 9 (clock table failed)
=====================  ========  ======================================================

4889f63 copies the testbench in. d47df69 drops the pending row and
changes nothing else, and the row names the slice alone, so the
derivative's run at 4889f63 stands for d47df69.

2. The testbench's mend
=======================

The part ``run_reset_before_command`` of the locked testbench now waits
``2 * u_bus.wait_max + 2`` fabric edges after it stops the bus traffic,
where it waited 2, before it takes the edge from which the CMD write and
the core reset are timed. No other line changed. Run
core_reset_handshake was run alone at RTL, with the bench of the sign-off
command's testbench check and the random start of its gate-level check
(``+verilator+rand+reset+2 +verilator+seed+N``):

==========================  ===============  ======================================
Testbench                   Seeds            Result
==========================  ===============  ======================================
release 1.6's copy, slice   1 to 24          fails at 2, 3, 15, 17 and 22, each
                                             with "bench fault: the CMD write
                                             before the core reset was not issued
                                             in time"; passes at the others
locked copy, slice          1 to 32          passes at every seed
locked copy, derivative     1 to 24          passes at every seed
==========================  ===============  ======================================

.. code-block:: text

   release 1.6's copy, seed 2:
   ERROR             25026650 bench fault: the CMD write before the core reset was not issued in time
   BENCH FAIL

The whole testbench then passed at both levels in ``signoff run --only
bench``.

3. Sign-off
===========

In run release-1.6.1a the pending row was still listed, and every run
of ``gatesim`` passed from every start on both netlists, so the command
failed the check on the row itself:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 994 s
           fail pending/final/test=core_reset_handshake: nothing fails under the pending row cls_slice:gatesim:final/test=core_reset_handshake: remove the row

The row was dropped in d47df69, and run release-1.6.1 judged that commit.

.. code-block:: text

   make signoff (d47df69), run release-1.6.1:
   PASS  gatesim      24 of 24 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 774 s
           all 93.333 %, 28 of 30 caught; control 95 %, 19 of 20 caught
   figures: setup_slack_ns=0.018095 hold_slack_ns=0.007419 power_mw=126.87 logic_power_mw=15.579
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_table: WC insertion 359.7 ps, core skew 43.0 ps, worst SRAM window 45.2 ps, 10712 core flops
   clock_table: BC insertion 243.6 ps, core skew 39.0 ps, worst SRAM window 50.1 ps, 10712 core flops
   clock_table: FAIL
   own checks: 8 passed, 1 failed

   make signoff-p1 (4889f63), run release-1.6.1-p1:
   PASS  gatesim      24 of 24 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 947 s
   figures: setup_slack_ns=0.018923 hold_slack_ns=0.008633 power_mw=65.625 die_area_um2=52971
   SIGNOFF PASS cls_slice_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_table: WC insertion 279.1 ps, core skew 28.8 ps, worst SRAM window 38.8 ps, 6100 core flops
   clock_table: BC insertion 184.5 ps, core skew 23.2 ps, worst SRAM window 32.0 ps, 6100 core flops
   own checks: 9 passed, 0 failed

Every figure of both runs equals release 1.6's (``runs/release-1.6.rst``,
sections 3 and 4): setup at SS +18.1 and +18.9 ps, hold at FF +7.4 and
+8.6 ps, power 126.87 and 65.625 mW, throughput 2,813.8 and 1,407.6 Mpps,
and the clock tables. The slice's own clock table check fails, as in
release 1.6, on the window of 50.1 ps at FF between pipeline 1's level 3
bank 1 and ``ret_data[29]`` against the aim of 50 ps.

The coverage figures equal release 1.6's. The derivative's mutant draw
left survivor 14 alone, as in release 1.6. The slice's default draw left
survivors 15 and 105, those of release 1.6 with the reasons of run
mutants-9, section 3, and in runs release-1.6.1a and release-1.6.1 also
survivor 26, which release 1.6's run had proved equal. Mutant 26 inverts bit 1 of
the length in a prefix compare of pipeline 0's lane 5 against bit index
3, and a length above 3 is one with any of bits 5 to 2 set, so no input
changes the result (run mutants-6, section 3.5). The command's two
proofs for it ended without a verdict within their time limits, as on
commit e6840ab in run mutants-6:

.. code-block:: text

   proofs/proof26.log:   No output failed in 7 frames.  Time =     0.54 sec
                         Reached limit on the number of timeframes (8).
   proofs/spread26.log:  31 : ... 1092   433   472     29.96 sec

The slice's score of all mutants is therefore 93.3%, where release 1.6's
run gave 96.7%, against the bar of 85%. Why the proofs ended without a
verdict in these two runs and not in release 1.6's run or in the release
run of section 4 was not looked into.

4. Release run and CI
=====================

The two checkouts, advanced to commit 2e29cf1, which adds the records,
the documents and the runs' generated clock tables (their header lines
alone), were judged by ``signoff run --release`` with an empty ``HOME``,
side by side, in 22 and 17 minutes. CI ran ``.ci/run`` on a clean clone of
d47df69, beside the locked files and with an empty ``HOME``, in 35
minutes, beside the sign-off runs of the slice.

.. code-block:: text

   signoff run --release (2e29cf1, same checkouts and layouts):
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_slice_p1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   .ci/run (clean clone of d47df69):
   open items: 0
   29 passed, 0 failed

In the slice's release run the command proved mutant 26 equal, and its
default draw left survivors 15 and 105 alone: 29 of 30 caught (96.7%)
and 19 of 20 in control logic. The derivative's release run left
survivor 14 alone. ``record`` passed at both levels, with the figures of
``runs/signoff.csv``.

5. Not checked
==============

The views and the integration check were not run again, since both
layouts are release 1.6's and the views in ``views/`` were made from them
in run integration-7. The DRC deck drew its default windows only. The
mutant seeds of run mutants-10 were not drawn again with the new
testbench. ``make release-1.2-signoff`` was not run.
