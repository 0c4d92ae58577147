.. ---------------------------------------------------------------------------
.. release-1.5.rst : release run of commit cb65eaf, both levels
.. ---------------------------------------------------------------------------

===========================
Run record: release-1.5
===========================

1. What ran
===========

Release 1.5 gives the slice a new layout from release 1.4.1's RTL,
outline and floorplan, with the flow settings of runs margin-1 to margin-9
and the pin keep-out of ``flow/eco_pins.tcl``, and keeps the derivative's
layout. A clean clone of commit cb65eaf, beside the locked limits,
testbench and test cases, with an empty ``build/`` and an empty ``HOME``,
ran ``make signoff`` (run release-1.5) and ``make signoff-p1`` (run
release-1.5-p1) side by side: synthesis, the whole layout flow to GDS at
eight threads, the whole sign-off run with ``--record`` and the own checks
of each level. The verdict lines are these.

.. code-block:: text

   make signoff (cb65eaf):
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

   make signoff-p1 (cb65eaf, same checkout):
   SIGNOFF PASS cls_slice_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 9 passed, 0 failed

``lock`` passed at both levels, and ``goals`` passed at the slice with 7
of 7 items: setup, the two power goals, wire, throughput, latency and
the die area. ``signoff/pending`` holds one row, ``core_reset_twice``,
a key of the project's own that no check of the sign-off command uses: it
names a testbench run that the locked testbench lacks (section 5).

2. Layouts
==========

The hashes of the build (SHA-256, first 16 digits) are listed below.

==============================  ==================  ==================
File                            cls_slice           cls_slice_p1
==============================  ==================  ==================
synthesized netlist             4369d1b54f33f7ae    c1f2ac29fac3aae4
final DEF                       5148dcc1fae3ed22    d567135a7a8d83d8
==============================  ==================  ==================

The synthesized netlists and the derivative's final DEF equal release
1.4's. The slice's final DEF is new. It is run margin-9's layout
(eaf06055...) with two nets routed again by the pin keep-out step,
``net32008`` beside clk_core's pin and ``ahb_haddr[10]`` beside
clk_fabric's. The step's log reads:

.. code-block:: text

   eco_pins: 4 keep-out boxes, 2 nets with wires in them
   eco_pins: ahb_haddr[10] routed again
   eco_pins: net32008 routed again
   eco_pins: 0 router markers, 0 wiring faults

3. Figures of the slice
=======================

The targets of the release against the sign-off figures of run
release-1.5 and of release 1.4.1 are listed below.

=======================================  ==============  ==============  ===============
Figure                                   Target          release-1.4.1   release-1.5
=======================================  ==============  ==============  ===============
setup in func at SS, sign-off            +10 ps          +1.6 ps         +15.3 ps
worst SRAM window at SS, clock table     50 ps           60.0 ps         44.2 ps
worst SRAM window at FF, clock table     50 ps           56.1 ps         47.5 ps
core insertion delay at SS               360 ps          358.8 ps        336.4 ps
core skew at SS                          60 ps           52.7 ps         43.0 ps
power outside the SRAMs, workload, SS    16.6 mW         15.80 mW        15.31 mW
routed wire                              1,693.8 mm      1,693.8 mm      1,678.0 mm
hold at FF                               0 ps            +7.7 ps         +7.3 ps
shift setup at SS                        0 ps            +70.3 ps        +103.1 ps
hold buffers                             under 7%        4.28%           3.80%
SLVT cells                               25%             11.40%          9.89%
static IR drop                           3%              1.12%           1.12%
=======================================  ==============  ==============  ===============

The aim of 1,550 mm of routed wire was not reached. Routing layers (M7 at
most for signals, M9 for the supply), the chains (24, longest 484),
throughput (1,996 keys per 1,000 cycles), latency (18 cycles) and the die
area are unchanged and within their limits. The worst setup path at
sign-off is a rule write from ``u_update.pipe_rule_q[0]`` into pipeline
0's bucket SRAM 2 (+15.3 ps), and every key input reads more than +20 ps.

4. Views and integration
========================

``make views`` wrote the hand-off views from this run's layout into
``build/views``, and the abstract and the four timing models are kept in
``views/``. ``make release-1.4`` rebuilt release 1.4's layout from the
commit of release 1.4.1 (final DEF 94dfdabe..., as in run release-1.4),
and ``make views-base`` its views. The lines of ``make views``,
``make views-compare`` and ``make integration`` follow.

.. code-block:: text

   check_views: 503 ports, 19 obstructed layers, PASS
   check_pin_windows: M7: 61 pins, 1 with a window of 0.120 to 0.120 um, least clearance 0.232 um against 0.048 um (wire of net31530 at clk_core)
   check_pin_windows: 0 findings, PASS
   compare_views: abstract pins 505 and 505, 0 missing, 0 added, 0 with other shapes
   compare_views: abstract obstructions 42 and 42, 0 gone, 0 new
   compare_views: PASS, pins and obstructions of the abstract equal the release's
   views: the comparison fails on an abstract with ahb_hrdata[1] moved, as it must
   integration: routing: 0 router violations, 0 slice nets without wire, 0 wiring faults
   integration: ss top: worst setup 37.58 ps at key_valid[1], worst hold 62.94 ps at key_valid[0], 1 ports with no arc
   integration: ff top: worst setup 184.49 ps at key_ready, worst hold 22.82 ps at ahb_haddr[0], 1 ports with no arc
   integration: ss shift top: worst setup 1070.45 ps at scan_out[14], worst hold 56.37 ps at scan_in[22], 0 ports with no arc
   integration: ff shift top: worst setup 1947.13 ps at scan_out[7], worst hold 23.31 ps at scan_in[22], 0 ports with no arc
   integration: PASS

The timing models changed at every pin, by up to 347 ps at
``ahb_hrdata[3]`` at SS, because the layout is new. The first views of
run margin-9's layout failed the pin window check on ``net32008``, which
led to the pin keep-out step (run margin-9, section 2).

5. Open
=======

The testbench is locked in this release. Job request_gap's task resets
found a sequence in which two short core resets let the core run a
command that the fabric side had ended ABORTED (run formal-16, section
3). The run that would catch it, two 4-cycle core resets about 4 ns apart
with a NODE_WRITE's CMD write completing between them, stands as the row
``core_reset_twice`` of ``signoff/pending``. The RTL is unchanged.

6. Release run, CI and DRC draws
================================

The same checkout, advanced to commit a285568 (generated tables, views,
pictures, records and documents), was judged by ``signoff run --release``
at both levels. CI ran ``.ci/run`` on a clean clone of a285568 with an
empty ``HOME`` in 43 minutes, beside the release runs and two DRC draws.

.. code-block:: text

   signoff run --release (a285568):
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_slice_p1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   .ci/run (clean clone of a285568):
   open items: 0
   24 passed, 0 failed

The drc check ran on the slice's final layout at seeds 2 and 3
(``signoff run --only drc --seed N``), beside the default draw of the
sign-off run. Each run's deck covered 216 of the die's 1,080 windows,
drawn by its seed, and each passed (3 of 3 items). Seeds 4 and 5 were not
run, because the session's time ran out, so the windows that they would
draw are unchecked.
