.. ---------------------------------------------------------------------------
.. release-1.6.rst : release run of commit cf647b4, both levels
.. ---------------------------------------------------------------------------

===========================
Run record: release-1.6
===========================

1. What ran
===========

Release 1.6 takes the RTL of run handshake-1, in which the update engine
acknowledges a write only once its last slot has reached its memory and
the core reads ``seen_down`` only 11 cycles after its reset, into a new
layout at each level. Two clean clones beside the locked limits,
testbench and test cases, one for each level, started with an empty
``build/`` at commit f3c89c4 and were advanced to cf647b4, and each
``make signoff`` (run release-1.6) and ``make signoff-p1`` (run
release-1.6-p1) redid the stages whose inputs had changed: the ECO stage
and what follows it, at eight threads, the whole sign-off run with
``--record`` and the own checks, with an empty ``HOME``. The flow, RTL and
constraints of cf647b4 equal those of f3c89c4, and the derivative's final
DEF and figures came out the same at both commits. The verdict lines are
these.

.. code-block:: text

   make signoff (cf647b4):
   SIGNOFF OPEN cls_slice (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 1 failed

   make signoff-p1 (cf647b4):
   SIGNOFF PASS cls_slice_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

``lock`` passed at both levels, and ``goals`` passed at the slice with 7
of 7 items: setup, the two power goals, wire, throughput, latency and the
die area. The slice's ``gatesim`` check failed on one run, which stands in
``signoff/pending`` (section 6), so its verdict is OPEN and the slice is
not signed off. Its own check of the clock table failed on one SRAM
window at FF (section 5.2), and its other eight own checks passed. The
mutant draws of both runs left the survivors of release 1.5's default
draws, slice 15 and 105 and derivative 14, each with the reason of run
mutants-9, section 3.

2. Layouts
==========

The hashes of the build (SHA-256, first 16 digits) are listed below.

==============================  ==================  ==================
File                            cls_slice           cls_slice_p1
==============================  ==================  ==================
synthesized netlist             dd887e15ecf69452    0e434c46bc530c6b
final DEF                       430f073b69df60a3    e5a3f99a15b04b3e
==============================  ==================  ==================

Both layouts are new, because the RTL changed. The slice's flow settings
are those of release 1.5, and the derivative's its own. The derivative's
first layout kept the router's wires in the ECO stage, since it had no
violation (setup +55.8 ps and hold +8.2 ps in the flow). Its final DEF
and every sign-off figure came out the same from commits f3c89c4, 64277cb
and cf647b4, whose flows differ only in steps that the derivative does not
take.

3. Figures of the slice
=======================

The targets of release 1.5 against the sign-off figures of runs
release-1.5 and release-1.6 are listed below.

=======================================  ==============  ==============  ===============
Figure                                   Target          release-1.5     release-1.6
=======================================  ==============  ==============  ===============
setup in func at SS, sign-off            +10 ps          +15.3 ps        +18.1 ps
worst SRAM window at SS, clock table     50 ps           44.2 ps         45.2 ps
worst SRAM window at FF, clock table     50 ps           47.5 ps         50.1 ps
core insertion delay at SS               360 ps          336.4 ps        359.7 ps
core skew at SS                          60 ps           43.0 ps         43.0 ps
power outside the SRAMs, workload, SS    16.6 mW         15.31 mW        15.58 mW
routed wire                              1,693.8 mm      1,678.0 mm      1,672.3 mm
hold at FF                               0 ps            +7.3 ps         +7.4 ps
shift setup at SS                        0 ps            +103.1 ps       +80.1 ps
hold buffers                             under 7%        3.80%           3.60%
SLVT cells                               25%             9.89%           9.96%
static IR drop                           3%              1.12%           1.11%
=======================================  ==============  ==============  ===============

The FF window misses its aim by 0.1 ps (section 5), and the insertion
delay meets its aim by 0.3 ps. Placement gave +21.9 ps of setup with
ideal clocks, against +30.5 ps in release 1.5, and the ECO rounds reached
+22.3 ps in the flow. Routing layers, the chains (24, longest 484),
throughput (1,995 keys per 1,000 cycles), latency (18 cycles) and the die
area are unchanged and within their limits.

4. Figures of the derivative
============================

=======================================  ==============  ===============
Figure                                   release-1.5-p1  release-1.6-p1
=======================================  ==============  ===============
setup in func at SS, sign-off            +11.0 ps        +18.9 ps
hold at FF                               +11.7 ps        +8.6 ps
shift setup at SS                        +202.0 ps       +201.5 ps
worst SRAM window at SS, clock table     36.2 ps         38.8 ps
worst SRAM window at FF, clock table     32.7 ps         32.0 ps
core insertion delay at SS               264.9 ps        279.1 ps
core skew at SS                          26.0 ps         28.8 ps
power outside the SRAMs, workload, SS    6.97 mW         6.82 mW
routed wire                              540.9 mm        531.5 mm
hold buffers                             3.23%           2.29%
SLVT cells                               3.02%           3.93%
static IR drop                           1.63%           1.61%
=======================================  ==============  ===============

The SRAM clocks stand 20.0 to 26.3 ps ahead of their launch flops in the
ECO stage's figures. Placement gave +45.9 ps of setup with ideal clocks,
against +23.6 ps in release 1.4.

5. Runs on the way
==================

5.1 The derivative's ECO stage and slews
----------------------------------------

The derivative's first layout of this release (commit ca639ea) had no
router violation and met its setup and hold aims after routing, so the
ECO stage took its branch that keeps the wires, which no layout had
taken before. The branch ended with ``return`` outside a procedure, and
the stage stopped with an error. Commit 5112c30 lets the branch fall
through the rest of the script with no round.

Its sign-off run then failed the electrical check in func and shift:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer7181/Y 0.3373 ns (at most 0.32)

``rebuffer7181`` is a BUFx2 that drives 155 um of M7 to a data pin of
pipeline 0's bucket SRAM 7. The flow's extraction and sign-off's give the
net 34.2 and 36.4 fF and 2,451 and 2,472 ohm. The ECO stage read the worst
slew of the layout at 78.5% of its limit, and the same query on the stage's
final database read 318.7 ps at that pin: the threshold recovery after the
ECO rounds had swapped the buffer from SLVT to LVT and RVT, and its guard
counted pins over the limit only. A first guard, in the ECO stage, looked
at the wrong step and was dropped before any sign-off run. Commit f3c89c4
makes the recovery take back the
changed drivers of any pin that it takes over 90% of its limit. On the
derivative one cell went back, the buffer returned to SLVT, and the worst
checked slew came to 267 ps in the flow.

5.2 The slice's SRAM window at FF
---------------------------------

The slice's layout at commit f3c89c4 passed every sign-off check but
``gatesim`` (section 6), and its clock table failed the aim of 50 ps at FF:

.. code-block:: text

   clock_table: WC insertion 359.7 ps, core skew 43.0 ps, worst SRAM window 45.2 ps, 10712 core flops
   clock_table: BC insertion 243.6 ps, core skew 39.0 ps, worst SRAM window 50.1 ps, 10712 core flops
   clock_table: BC: gen_pipe[1].u_pipe.gen_level[3].u_read.gen_two_banks.u_sram_bank1.u_macro clock is 50.1 ps from gen_pipe[1].u_pipe.ret_data[29]$_DFF_P_, over 50 ps

The window rules of the ECO stage and of the threshold repair judge the
windows at WC only. Two changes that judged them at both corners were
tried and taken back.

========================================  ====================================================
Change                                    Result
========================================  ====================================================
ECO window round at WC and BC             every SRAM over 46 ps at either corner retuned
                                          towards the 40 ps aim, setup 5.7 ps in the flow,
                                          the round not kept, run stopped
threshold repair trim at WC and BC        level 3 bank 1 stays at 50.1 ps with the slowest
(ea19cc3)                                 flavour of its size, level 4 bank 1 from 48.8 to
                                          42.2 ps, setup 22.3 to 9.7 ps in the flow, run stopped
========================================  ====================================================

Commit cf647b4 takes the second change back, so the slice's flow is that
of f3c89c4, and its layout and figures are those of that run. The window
stays open: the read return's flops of pipeline 1 are late at FF against
the bank's clock, and a fix needs the buffer's size and its wires, or a
shorter return branch.

6. A fault of the testbench
===========================

The slice's ``gatesim`` check fails on run core_reset_handshake of the
final netlist from random starts 2 and 3, on a bench fault of the locked
testbench: a transfer to its second slave with wait states holds HREADY
at the edge where ``run_reset_before_command`` schedules its CMD write.
The synthesized netlist passes from every start, and the derivative's
netlists pass too. Run handshake-1, section 4, gives the trace. The item
stands in ``signoff/pending``, so the slice's verdict is OPEN.

7. Views and integration
========================

``make views`` wrote the slice's hand-off views from this run's layout into
``build/views``, and the abstract, the four timing models and the clock
latencies are kept in ``views/``. The abstract is byte-equal to release
1.5's. ``make views-compare BASE_VIEWS_DIR=views`` compared them with the
views of release 1.5 in the repository, in place of a rebuild of release
1.4's layout, whose abstract equals release 1.5's (run release-1.5,
section 4). The derivative's views and integration check ran on the build
of commit 64277cb, whose final DEF equals that of cf647b4.

.. code-block:: text

   check_views: 503 ports, 19 obstructed layers, PASS
   check_pin_windows: 0 findings, PASS
   compare_views: abstract pins 505 and 505, 0 missing, 0 added, 0 with other shapes
   compare_views: abstract obstructions 42 and 42, 0 gone, 0 new
   compare_views: PASS, pins and obstructions of the abstract equal the release's
   views: the comparison fails on an abstract with ahb_hrdata[1] moved, as it must
   integration: ss top: worst setup 36.95 ps at key_valid[0], worst hold 50.22 ps at ahb_hsize[2], 1 ports with no arc
   integration: ff top: worst setup 186.37 ps at key_valid[0], worst hold 19.70 ps at ahb_haddr[0], 1 ports with no arc
   integration: ss shift top: worst setup 839.93 ps at scan_out[15], worst hold 41.87 ps at scan_in[22], 0 ports with no arc
   integration: ff shift top: worst setup 1892.83 ps at scan_out[2], worst hold 18.71 ps at scan_in[22], 0 ports with no arc
   integration: ss shift model: 98 figures compared, largest gap 2.33 ps (setup of scan_en), tolerance 2 ps
   integration: FAIL ss shift: setup of scan_en is 2076.09 ps in the model and 2073.76 ps in the block
   integration: FAIL

   derivative:
   check_views: 304 ports, 19 obstructed layers, PASS
   check_pin_windows: 0 findings, PASS
   integration: PASS

The slice's top has positive setup and hold at every port in both modes
and at both corners, but its integration check fails: in shift at SS four
figures of the model (the setup of ``scan_en`` and the clock-to-output of
``scan_out[2]``, ``[7]`` and ``[15]``) lie 2.26 to 2.33 ps above the
block's, against the tolerance of 2 ps. In func the largest gaps are 0.95
ps at SS and 0.73 ps at FF over 898 figures. The cause was not looked
into in this release.

8. Release run and CI
=====================

CI ran ``.ci/run`` on a clean clone of cf647b4 with an empty ``HOME`` in
38 minutes (2,298 s), beside the two sign-off runs. The routed slack check
is back among its steps.

.. code-block:: text

   route-drc: pass, no router marker
   route-slack: after the ECO round, setup WNS 22.2 ps (TNS 0.0 ps) at WC, hold WNS 7.3 ps at BC
   route-slack: pass
   open items: 0
   25 passed, 0 failed

The same checkouts, advanced to commit 905825c (generated tables,
pictures, views and records), were judged by ``signoff run --release`` at
both levels, after CI had ended. A release allows no open item, so the slice's
pending gatesim run fails it there.

.. code-block:: text

   signoff run --release (905825c):
   SIGNOFF FAIL cls_slice (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_slice_p1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

9. Not checked
==============

No further DRC seed was drawn on either layout, beyond the default draw
of each sign-off run. The power breakdown by unit was not made for these
layouts. Only the default mutant draw of each sign-off run was made on
this RTL.
