.. ---------------------------------------------------------------------------
.. final-14.rst : grid rule, port buffers and the ECO stage
.. ---------------------------------------------------------------------------

==================================================
final-6 to final-14: DRC, port buffers and the ECO
==================================================

1. Runs
=======

Sign-off on final-5 (``signoff-3.rst``) left three classes of miss: 130
DRC markers of rule M6.W.2 under the SRAM M8 straps, 43 pins over the
slew limit at SS, and 16 ports without a buffer. The runs below fixed the
first two classes of cause and reworked the ECO stage for the third. Their
figures are the flow's, after the ECO stage, at WC for setup and BC for
hold. ``wt`` marks a run of a working tree whose change was replaced
before it landed.

========  ========  ============================================  ========  =======  ======  =====  =======
Run       Commit    Change                                        Markers   Setup    Hold    Slew   SRAM
                                                                            (ps)     (ps)    pins   (ps)
========  ========  ============================================  ========  =======  ======  =====  =======
final-6   wt        slew and load margins of 10% for all repair   .         .        .       .      .
final-7   wt        no margins, M8 straps 0.544 um, port buffers  0         -46.8    +8.2    10     59.0
final-8   wt        a second ECO round                            0         -20.4    +8.2    19     .
final-9   wt        SRAM clocks first, three rounds, margins 15%  0         -48.2    +7.6    3      58.8
final-10  wt        setup margin 20 ps, best round kept           0         -69.1    +7.6    14     .
final-11  wt        update engine's clock gate at the trunk foot  shorts    -216.6   +7.8    41     .
final-12  be5866a   final-9 with the best round kept              0         -22.4    +7.6    7      58.8
final-13  edb9d1d   a threshold-voltage step after the rounds     0         +0.1     +7.6    0      58.8
final-14  c759f7e   that step aims 15 ps above zero               0         +0.1     +7.6    0      58.8
========  ========  ============================================  ========  =======  ======  =====  =======

Final-6 was stopped in its ECO stage, whose router had swung between 4 and
61 markers for 26 passes. Final-11 was taken back: its detailed routing
took 595 s instead of about 200, and its ECO round left shorts.

2. Causes and fixes
===================

The M6.W.2 markers are the M6 pads of the via stacks from the SRAM M5
straps to the 0.8 um M8 straps, 0.74 um tall against at most 640 nm. The
SRAM M8 straps are now 0.544 um wide.

The 24 ``scan_out`` gates come after the flow's port buffering, and
repair had folded a few port buffers into the logic behind them.
``flow/port_buffers.tcl`` gives every signal port whose net meets anything
but one buffer a buffer of its own, after scan stitching and again in the
ECO stage. The repair settings also ask repair to keep port buffers.

Slew margins for every repair (final-6) moved the placement and did not
help: the routed layout still had 85 pins over the limit. The slew misses
come from the routes that detour around the SRAM columns, so the ECO
stage now repairs slew on the extracted layout, with margins of 15% of the
slew and load limits for its own repair only.

The ECO's repair works on estimated wires for the cells that it adds, and
routing them moved the worst slack by up to 50 ps either way from one
round to the next, in both directions (final-9: -72.7, -22.4, -48.2 ps).
A setup margin of 20 ps for repair did not damp that (final-10). The
stage therefore retunes the SRAM clocks first, runs up to three rounds,
and keeps the best round that routed clean.

In final-10 the worst path ran from the update engine's rule register to
the write data of bucket SRAM 7 of pipeline 1, whose clock arrived 78 ps
before the register's. Final-11 moved the update engine's clock gate to
the foot of the trunk to bring its registers earlier. The placement and
route that followed were worse in every figure, so the gate stays at the
trunk top.

3. Threshold-voltage step
=========================

Final-12 missed setup by 22.4 ps at WC on two endpoints and had 7 pins
over the slew limit, by the flow's extraction. The paths that missed cross
pipeline 1's two bucket groups or run from the update engine to the far
bucket SRAMs, along routes that detour around the SRAM columns. Any
further round of placement and routing would move them again, so the ECO
stage ends with a step that changes threshold voltages alone
(``flow/eco_vt.tcl``). The flavours of a cell share its layout, so no cell
moves and no wire changes. The step runs setup repair restricted to Vt
swaps, gives the drivers of nets over their slew limit their SLVT flavour,
and undoes every change if hold then fails at BC.

On final-13, which rebuilt final-12's layout unchanged up to this step, it
changed three cells. The flow's figures after it are listed below.

=====================  ==========  ==========
Figure                 final-12    final-13
=====================  ==========  ==========
setup WNS at WC        -22.4 ps    +0.1 ps
setup TNS at WC        -22.9 ps    0
hold WNS at BC         +7.6 ps     +7.6 ps
pins over slew limit   7           0
router markers         0           0
SLVT cells             19.6%       19.6%
=====================  ==========  ==========

Sign-off read three paths of final-13 short by up to 6.5 ps that the
flow's extraction put at +0.1 ps or more (``signoff-6.rst``). Final-14's
step therefore aims 15 ps above zero. It changed 11 cells, and the flow's
figures stayed as final-13's, since its worst path could not be raised by
Vt swaps.

A ``make signoff`` in a clean clone of commit f058723 rebuilt final-12
with the same flow figures to the last digit, which shows that the flow
repeats exactly at its fixed thread count. Its sign-off run passed every
check that it reached except the two open ones (slack and electrical) and
was stopped before DRC, when final-13 replaced the layout. The sign-off
figures of final-12 are in ``signoff-4.rst`` and those of final-13 and
final-14 in ``signoff-6.rst``.
