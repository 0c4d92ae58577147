.. ---------------------------------------------------------------------------
.. release-1.2.rst : release run of commit f87d7db
.. ---------------------------------------------------------------------------

=============================
Run record: release-1.2
=============================

1. What ran
===========

A clean clone of commit f87d7db with an empty ``build/`` and an empty
``HOME`` ran ``make signoff``. It built the base layout from release 1.1's
own commit (03a80b4) with that commit's makefile, checked that the base's
final DEF hashes to release 1.1's, synthesized the new RTL, applied the
metal-only patch and ran the final stage of the eco flow variant, the
whole sign-off run and the own checks, at eight threads. The run recorded
its figures, which commit 7ab5272 holds with the README and run record
eco-1. The same checkout was then advanced to commit 4373bb4, which
changes no input of any layout stage or bench (only ``README.rst``,
``doc/``, ``runs/``, ``views.mk`` and ``scripts/compare_views.py``), and
``make -n final`` found every stage up to date. ``signoff run
signoff/cls_slice.toml --release`` judged it there. ``make views`` ran on
the same layout before the advance, and ``make views-base``, ``make
views-compare`` and ``make integration`` after it. No locked files stood beside the clone, so the lock
check had nothing to compare there. CI ran ``.ci/run`` on a clean clone
of commit 9c672ef in 10 minutes, and again on commit 7687dcb, which adds
the proofs of ``make formal`` to its steps, in 11 minutes. The commits
between them change documents, pictures, the patch picture's script and
make target and the proofs, none of them an input of the layout or the
sign-off run. The verdict lines are these.

.. code-block:: text

   make signoff (f87d7db):
   base: final DEF equals release 1.1's (f26b589bacc4e7e07b2e810741e57a7b8d158665637aece956353d7fab6a0f63)
   SIGNOFF PASS cls_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own checks: 11 passed, 0 failed

   signoff run --release (4373bb4, same checkout and layout):
   SIGNOFF PASS cls_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   make views (f87d7db), views-base, views-compare and integration (4373bb4), same layout:
   check_views: 503 ports, 19 obstructed layers, PASS
   views: pin window check fails on the widened abstract, 11 findings of block metal
   compare_views: PASS, pins and obstructions of the abstract equal the release's
   views: the comparison fails on an abstract with ahb_hrdata[1] moved, as it must
   integration: ss top: worst setup 28.01 ps at key_valid[0], worst hold 64.46 ps at ahb_haddr[0], 1 ports with no arc
   integration: ff top: worst setup 179.35 ps at key_valid[0], worst hold 27.27 ps at ahb_haddr[0], 1 ports with no arc
   integration: ss shift top: worst setup 565.87 ps at scan_en, worst hold 126.37 ps at scan_in[15], 0 ports with no arc
   integration: ff shift top: worst setup 2165.40 ps at scan_out[7], worst hold 47.57 ps at scan_in[11], 0 ports with no arc
   integration: PASS

   .ci/run (clean clone of 9c672ef, empty HOME):
   open items: 0
   14 passed, 0 failed

   .ci/run (clean clone of 7687dcb, which adds make formal to CI):
   open items: 0
   15 passed, 0 failed

Unlike release 1.1, whose ``frozen`` check had nothing to judge, the
``frozen`` check passes here against the release 1.1 database, and
``equiv`` and ``rtl`` compare the patched layout with the new RTL. Their
items in the report of the release run read as follows.

.. code-block:: text

   frozen: ports, pins, pin_order, outline, base_layers, clock_tree, layer/M8, layer/V8, layer/M9: 0 changes each
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 60
   equiv: 156 of 156 outputs proved equal to the synthesised netlist
   equiv: 11198 of 11198 registers' next states proved equal to the synthesised netlist
   rtl: 156 of 156 outputs proved equal to the RTL
   rtl: 11198 of 11198 registers' next states proved equal to the RTL
   electrical: slew/func/SS: 0 pins over; worst load_slew42976/A 0.2892 ns (at most 0.32)

2. Figures
==========

The sign-off figures of release 1.1 and of this release are listed below.

==============================  ===============  ===============
Figure                          release-1.1      release-1.2
==============================  ===============  ===============
setup at SS, func               +16.9 ps         +16.9 ps
hold at FF                      +7.4 ps          +7.4 ps
setup at SS, shift              +97.8 ps         +97.0 ps
setup after placement           +23.3 ps         +23.3 ps (base)
core insertion at SS            371.4 ps         371.4 ps
core skew at SS                 46.3 ps          46.3 ps
worst SRAM window at SS         55.7 ps          55.7 ps
hold buffers                    5.55%            5.55%
SLVT cells                      18.71%           18.70%
static IR drop                  1.38%            1.38%
power, workload at SS           132.0 mW         132.0 mW
wire length                     1,687.1 mm       1,688.0 mm
vias                            977,270          978,466
cells after routing             62,307           62,307
standard-cell area              8,938.2 um2      8,938.2 um2
spares in use                   0 of 420         21 of 420
registers                       11,194           11,196
scan chain 22                   282 flops        284 flops
cells added, removed, moved     .                0, 0, 0 (frozen)
nets rerouted                   .                60 (frozen)
==============================  ===============  ===============

The SLVT share and the hold-buffer share count the 21 used spares as
logic, since the patch took them. The clock table equals release 1.1's to
0.1 ps (``runs/eco-1.rst``, section 5).

3. Bench
========

The release run's default draw caught 29 of 30 mutants and 19 of 20 in
control logic, with line and branch coverage of 99.78% and 99.69%. The
draws of run mutants-4 on the same bench are in ``runs/mutants-4.rst``.

4. DRC draws
============

The drc check ran on the release layout at the default draw (in the
release run) and at seeds 2 and 3 in the same checkout (``--only drc
--seed N``, each with its own output folder). It drew 216 of the 1,080
windows of the die in each, and no draw left a judged marker. The places that no stock block has and the
wire of the patch nets were matched against the drawn windows by
``scripts/drc_places.py`` (with ``--patch-base``), and are listed below.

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
patch nets in a window    39 of 39     39 of 39     39 of 39
patch wire in windows     1,007 um     1,040 um     1,124 um
========================  ===========  ===========  ===========

The patch has 1,183 um of wire on 39 nets, 21 of them new. The 21 tie
nets that lost their loads have no wire left. In the default draw, 25
windows lay in the box from x = 170 to 200 um and y = 20 to 100 um that
holds the AHB cluster and the patch, nearly every window of that box. The
windows of the default draw and seed 2 together cover all 1,183 um of the
patch's wire, counted along the centre lines of its segments.

5. Not checked
==============

The four SRAM gaps that no draw of release 1.1 reached stay unjudged by
the deck, since the patch changed nothing there and the sign-off command
cannot aim its windows. The gate-level simulation of sign-off ran the
bench on the patched netlist, and no other gate-level run was made.
