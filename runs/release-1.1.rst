.. ---------------------------------------------------------------------------
.. release-1.1.rst : release run of commit 03a80b4
.. ---------------------------------------------------------------------------

=============================
Run record: release-1.1
=============================

1. What ran
===========

A clean clone of commit 03a80b4 with an empty ``build/`` and an empty
``HOME`` ran ``make signoff``. The flow rebuilt every stage from synthesis
at eight threads, and its layout equals that of run final-22d in the
working build (the flow's final report and the clock table agree to the
last figure). The run recorded its figures, which the commit that adds
this record holds with the README (commit c50537b, with the verdict lines
added after the run). The same checkout was advanced to that commit,
which changes no input of any layout stage or bench (only
``README.rst``, ``doc/`` and ``runs/``), and ``signoff run
signoff/cls_slice.toml --release`` judged it. No locked files stood beside
the clone, so the lock check had nothing to compare there. ``make views``
and ``make integration`` ran on the same layout in a clean clone of
d374cc9, whose layout stages and views inputs equal those of 03a80b4. The
verdict lines are these.

.. code-block:: text

   make signoff (03a80b4):
   SIGNOFF PASS cls_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed

   signoff run --release (c50537b, same checkout and layout):
   SIGNOFF PASS cls_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   .ci/run (clean clone of 03a80b4):
   open items: 0
   10 passed, 0 failed

   make views and make integration (d374cc9, same layout):
   check_views: 503 ports, 19 obstructed layers, PASS
   check_pin_windows: 0 findings, PASS
   views: pin window check fails on the widened abstract, 11 findings of block metal
   integration: ss top: worst setup 28.02 ps at key_valid[0], worst hold 64.35 ps at ahb_haddr[0], 1 ports with no arc
   integration: ff top: worst setup 179.36 ps at key_valid[0], worst hold 27.22 ps at ahb_haddr[0], 1 ports with no arc
   integration: ss shift top: worst setup 565.89 ps at scan_en, worst hold 126.38 ps at scan_in[15], 0 ports with no arc
   integration: ff shift top: worst setup 2165.40 ps at scan_out[7], worst hold 47.56 ps at scan_in[11], 0 ports with no arc
   integration: PASS

An earlier clean-checkout ``make signoff`` of commit 2d745d4, the same
layout before the bench of run mutants-3 was merged, also gave SIGNOFF
PASS with 27 checks and eight own checks passing (run signoff-10).

2. Changes and figures
======================

The figures of release 1.0, of the first sign-off of release 1.1 (run
signoff-9, a clean-checkout ``make signoff`` of commit 5d665d8 that left
place-slack open) and of this release are compared below.

==============================  ===============  ===============  ===============
Figure                          release-1.0      signoff-9        release-1.1
==============================  ===============  ===============  ===============
setup at SS, func               +22.1 ps         +12.3 ps         +16.9 ps
hold at FF                      +7.3 ps          +7.8 ps          +7.4 ps
setup at SS, shift              +147.7 ps        +146.8 ps        +97.8 ps
setup after placement           -28.9 ps         -21.8 ps         +23.3 ps
core insertion at SS            339.5 ps         367.3 ps         371.4 ps
core skew at SS                 43.6 ps          50.5 ps          46.3 ps
worst SRAM window at SS         58.0 ps          49.8 ps          55.7 ps
hold buffers                    4.75%            4.99%            5.55%
SLVT cells                      19.17%           20.73%           18.71%
static IR drop                  1.12%            1.32%            1.38%
power, workload at SS           130.7 mW         131.1 mW         132.0 mW
wire length                     .                1,529 mm         1,687 mm
cells after routing             58,965           60,128           62,307
standard-cell area              8,664.9 um2      8,780.2 um2      8,938.2 um2
==============================  ===============  ===============  ===============

The tap step runs with no halo in y, so the two band rows between the
lower and middle SRAMs of the south leg stay whole and get taps and M1 to
M2 vias. The restored rows and their soft blockage are gone. The threshold
of the tap step is written into the floorplan document, section 5.

Placement sees each SRAM clock pin 20 ps early. In signoff-9 the worst
placed paths ran from pipeline 0's level 3 and level 4 node SRAMs to their
cut index registers through cut logic that stood 100 um away by the key
stages. A placement region now holds pipeline 0's key stages 6 to 8 beside
those SRAMs during global placement, and the ECO stage tunes the SRAM
clock buffers by the slack of each SRAM's own paths (``runs/final-22.rst``).
Setup after placement reads +23.3 ps with TNS 0, so place-slack passes and
``signoff/pending`` is empty. The shift-mode setup figure is set by a
different path than before, from the AHB rule register to the update
engine's rule copy, which the func mode bounds by a maximum delay.

3. SRAM clock windows
=====================

In run final-19 the worst window was 70.1 ps, because the register tree
of pipeline 1's bucket grew by about 25 ps in routing while no flavour of
its SRAM buffers could delay the SRAM clocks as much. The ECO stage offers
every buffer size where no flavour keeps the window within 48 ps, and
legalizes and reroutes the resized buffers. In signoff-9 the worst window
was 49.8 ps. In this release it is 55.7 ps at SS, again at pipeline 1's
bucket SRAM 7. Its clock arrives at 315.7 ps against launch and capture
registers from 327.6 to 371.4 ps, and the mean of its launch registers is
342.1 ps. The SRAM's input hold needs its clock at least 20 ps ahead of
that mean, so its clock can come no later than 322.1 ps, and the latest
bucket register then leaves a window of 49.3 ps at best. The tree that
the placement of run final-22d gave puts those registers 4.7 ps later
than in signoff-9, so the window meets the limit of 60 ps but misses the
aim of 50 ps.

4. DRC draws
============

The drc check ran on the release layout at the default draw (in the
release run) and at seeds 2 and 3 in the same checkout, each with its own
output folder. All three passed with no judged marker. The places that no
stock block has were
matched against the drawn windows by ``scripts/drc_places.py``, and are
listed below.

========================  ===========  ===========  ===========
Place                     default      seed 2       seed 3
========================  ===========  ===========  ===========
0.53 um SRAM gaps (6)     0            2            0
1.06 um SRAM gap (1)      0            0            0
1.10 um SRAM gaps (8)     3            2            3
1.92 um band gaps (4)     3            3            1
notch edge, upright       yes          yes          yes
notch edge, level         yes          yes          yes
inner corner of the L     no           yes          no
key pins in a window      150 of 243   94 of 243    150 of 243
========================  ===========  ===========  ===========

The windows of a seed differ from those it drew on the layout of
signoff-9, so the draws above are not those of release 1.0 or signoff-9.

To look for draws that reach the uncovered gaps, the drc check was also
started at seeds 4 to 13 on the layout of run final-22d and stopped once it
had written its 216 windows, without running the deck. Of those, seeds 4
and 7 drew the 0.53 um gap under pipeline 0's level 3 column, seed 6 and
seed 13 the gap under pipeline 1's second action column, and all but
seeds 9 and 13 the gap under pipeline 0's level 5 column. None drew the gaps under
pipeline 0's level 1 and 2 column, its level 4 column and pipeline 1's
first action column, or the 1.06 um gap between pipeline 0's action banks
0 and 1. The sign-off command offers no way to aim its windows, so these
four gaps remain unjudged by the deck.

5. Bench
========

The mutant runs at the default draw and at seeds 2 and 3 are in
``runs/mutants-2.rst`` and ``runs/mutants-3.rst``. With the tests of
mutants-3 the default draw caught 29 of 30 (19 of 20 in control logic),
seed 2 28 of 30 (18 of 20) and seed 3 28 of 30 (20 of 20), and every
survivor is listed there with its reason. The release run's default draw
caught 29 of 30 again (19 of 20), with survivors 14 and 103.

6. Open and unchecked
=====================

* The worst SRAM window (55.7 ps) misses the aim of 50 ps (section 3).
* Four SRAM gaps were drawn by no DRC window (section 4).
* The reasons for mutants 2, 7 and 16 rest on comparing traces and
  reading the mutated netlist, not on a proof (``runs/mutants-3.rst``).
  On a loaded machine the default draw can keep mutant 27 in place of 32,
  because its proof runs out of time.
* The ``--release`` run judged commit c50537b on the layout built from
  03a80b4 in the same checkout. ``make signoff`` was not repeated at
  c50537b.
* The integration check finds one port with no timing arc in the func
  mode at each corner, ``ahb_htrans[0]``, which the slice does not read
  (``doc/integration.rst``).
