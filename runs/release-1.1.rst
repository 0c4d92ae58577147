=============================
Run record: release-1.1
=============================

1. What ran
===========

A clean clone of commit 5d665d8 with an empty ``build/`` and an empty
``HOME`` ran ``make signoff``. The flow rebuilt every stage from synthesis
at eight threads, and its layout equals that of run final-21 in the working
build (the clock table of both is the same to the last figure). The same
checkout was then advanced to commit 287facd, which adds the widened
testbench and the hand-off view changes only. ``make -n final`` showed no
layout stage to redo, and ``signoff run signoff/cls_slice.toml --release``
judged it. No locked files stood beside the clone, so the lock check had
nothing to compare there. The verdict lines are these.

.. code-block:: text

   make signoff (5d665d8):
   SIGNOFF PASS cls_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed

   signoff run --release (287facd, same checkout and layout):
   SIGNOFF PASS cls_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views`` and ``make integration`` ran in the working build on the
final-21 layout at commit 287facd. Their verdict lines are these.

.. code-block:: text

   check_views: 503 ports, 19 obstructed layers, PASS
   check_pin_windows: 0 findings, PASS
   integration: ss top: worst setup 26.43 ps at key_valid[0], worst hold 64.25 ps at ahb_haddr[1], 1 ports with no arc
   integration: ff top: worst setup 188.35 ps at key_valid[0], worst hold 24.07 ps at ahb_haddr[1], 1 ports with no arc
   integration: ss shift top: worst setup 534.29 ps at scan_en, worst hold 95.39 ps at scan_in[12], 0 ports with no arc
   integration: ff shift top: worst setup 2255.51 ps at scan_out[9], worst hold 43.23 ps at scan_in[20], 0 ports with no arc
   integration: PASS

2. Changes and figures
======================

The figures of release 1.0 and release 1.1 are compared below, each from
its clean-checkout ``make signoff``.

==============================  ===============  ===============
Figure                          release-1.0      release-1.1
==============================  ===============  ===============
setup at SS, func               +22.1 ps         +12.3 ps
hold at FF                      +7.3 ps          +7.8 ps
setup at SS, shift              +147.7 ps        +146.8 ps
core insertion at SS            339.5 ps         367.3 ps
core skew at SS                 43.6 ps          50.5 ps
worst SRAM window at SS         58.0 ps          49.8 ps
hold buffers                    4.75%            4.99%
SLVT cells                      19.17%           20.73%
static IR drop                  1.12%            1.32%
power, workload at SS           130.7 mW         131.1 mW
cells after routing             58,965           60,128
standard-cell area              8,664.9 um2      8,780.2 um2
setup after placement           -28.9 ps         -21.8 ps
==============================  ===============  ===============

The tap step now runs with no halo in y, so the two band rows between the
lower and middle SRAMs of the south leg stay whole and get taps and M1 to
M2 vias. The restored rows and their soft blockage are gone. The threshold
of the tap step is written into the floorplan document, section 5.

Placement sees each SRAM clock pin 20 ps early. The worst placed paths
still run from pipeline 0's level-3 and level-4 node SRAMs to their cut
index registers (-21.8 ps at ``index1[0]`` of level 4), which is the
node-read-to-next-address path that the specification names as a risk.
Repair at placement cannot shorten the SRAM's own read delay, and the
routed layout meets timing, so place-slack stays open.

3. SRAM clock windows
=====================

In run final-19 the worst window was 70.1 ps, because the register tree
of pipeline 1's bucket grew by about 25 ps in routing while no flavour of
its SRAM buffers could delay the SRAM clocks as much. The ECO stage now
offers every buffer size where no flavour keeps the window within 48 ps,
and legalizes and reroutes the resized buffers. In final-21 it resized 14
of the 44 buffers. The worst window is 49.8 ps at SS, at pipeline 1's
bucket SRAM 7, whose clock arrives at 316.8 ps against launch and capture
flops from 327.2 to 366.7 ps. The latest of them are the bucket registers
of pipeline 1 on leaf buffers behind a 67 ps branch. The SRAM advance
cannot shrink further without costing the SRAM's input hold, so the window
meets the aim of 50 ps with 0.2 ps to spare.

4. DRC draws
============

The drc check ran on the release layout at the default draw (in the
working build's sign-off run of final-21) and at seeds 2 and 3, each with
its own output folder. All three passed with no judged marker. The places
that no stock block has were matched against the drawn windows by
``scripts/drc_places.py``, and are listed below.

========================  ===========  ===========  ===========
Place                     default      seed 2       seed 3
========================  ===========  ===========  ===========
0.53 um SRAM gaps (6)     0            2            1
1.06 um SRAM gap (1)      0            0            0
1.10 um SRAM gaps (8)     3            2            2
1.92 um band gaps (4)     2            3            2
notch edge, upright       yes          yes          yes
notch edge, level         yes          yes          yes
inner corner of the L     yes          yes          no
key pins in a window      161 of 243   169 of 243   187 of 243
========================  ===========  ===========  ===========

Three of the six 0.53 um gaps and the single 1.06 um gap were covered by
none of the three draws, so they remain unjudged by the deck.

5. Bench
========

The mutant runs at the default draw and at seeds 2 and 3 are in
``runs/mutants-2.rst``. On commit 2dc3286 the default draw caught 28 of
30 (19 of 20 in control logic), seed 2 caught 26 of 30 (18 of 20) and
seed 3 caught 27 of 30 (18 of 20). The release run gave the default
draw's figures again. Each meets the bar of 85%.

6. Open and unchecked
=====================

* place-slack stays open (-21.8 ps after placement, ``signoff/pending``).
* Survivors of seeds 2 and 3 without a test or a written reason: the
  bucket probe constant (seed 2, mutant 7), a region width bit (9), the
  core reset synchronizer output (16), the delete shift into slot 6 (25),
  a node-read offset term (seed 3, 10), the DEFAULT_WRITE delay (28), the
  AHB read-data capture (90) and a pacing count bit (111).
* The ``--release`` run judged commit 287facd on the layout built from
  5d665d8 in the same checkout. ``make signoff`` was not repeated at
  287facd.
* The integration check finds one port with no timing arc in the func
  mode at each corner. The judge allows it, and the port was not named.
* The pin-window check was seen to fail on a copy of the abstract with a
  widened window round ``clk_core`` (run integration-3), and that input is
  not committed as a test.
