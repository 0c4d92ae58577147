.. ---------------------------------------------------------------------------
.. eco-1.rst : the recut interrupt as a metal-only patch
.. ---------------------------------------------------------------------------

================================================
eco-1: the recut interrupt as a metal-only patch
================================================

1. Change
=========

Release 1.2 of the interface specification adds IRQ bit 1 (attention),
which is set with IRQ.done when a command completes with FULL or
EMPTY_LEAF, its enable in IRQ_ENABLE bit 1, a second term of ``upd_irq``,
and revision 2 in the low byte of the ID register (interface
specification, sections 5.7 and 5.8). The specification, the reference
model and the testbench changed first, then the RTL of the AHB slave
(commit 6b9a247). Release 1.1 was ready for masks, so the change is made
on its layout with metal and vias alone, on the spare cells that it
placed (floorplan document, section 8).

The runs of this record are listed below. Each ran with the base layout
built by ``make base`` from release 1.1's own commit, and with the patch
and flow files of the commit named. eco-1a ran beside a testbench of
release 1.1, so its bench, coverage, mutant and gate-level checks failed
on the new ID and IRQ values and are not counted here.

============  ========  ========================================================
Run           Commit    What ran
============  ========  ========================================================
eco-1a        3e26c50   first patch: ``make patch final``, own checks, whole
                        sign-off run (``build/signoff-eco1``)
eco-1b        f87d7db   second patch: ``make patch final``, sign-off timing
                        group (``build/so-timing``), clock tables of base
                        and patch
release-1.2   f87d7db   ``make signoff`` on a clean checkout
                        (``runs/release-1.2.rst``)
============  ========  ========================================================

2. Patch
========

The patch is the gate-level netlist ``eco/recut.v``. It takes 21 of the 60
spares of the AHB cluster and rewires four cells of release 1.1: the
``upd_irq`` flop's data input, the first AND gate of the word mux of read
data bit 1, the first inverter of read data bit 0 after its mux, and the
scan input of ``u_ahb.rdata_q[132]``. No other cluster is used. The spares
used and left per cluster, from the spare-cells check of release-1.2, are
listed below.

=========  ====  ====  ======================================================
Cluster    Used  Left  Used by kind
=========  ====  ====  ======================================================
ahb        21    39    flop 2, NAND3 2, NOR3 2, AOI22 1, AO22 1, AOI21 1,
                       NAND2 3, NOR2 5, INV1 4
update     0     60    none
pipe0      0     60    none
pipe1      0     60    none
bucket0    0     60    none
bucket1    0     60    none
merge      0     60    none
=========  ====  ====  ======================================================

Every input of the 21 spares is used, so their 21 tie cells now drive no
load. The gates of release 1.1 that the new function bypasses stay where
they were and keep their inputs. The two spare flops take IRQ.attention
and IRQ_ENABLE.attention, each on the fabric clock leaf that it hung on
since release 1.1, and join scan chain 22 between its positions 271 and
272, which grows from 282 to 284 flops.

Before any layout work the patch was applied to the release 1.1 netlist
by ``scripts/eco_patch.py``, and the equivalence check proved the result
equal to the synthesized new RTL in 8 s. With the spare flops under their
own names the same proof stayed undecided after 9 minutes ("no relation
between the registers was found"), so the check's copy of the netlist now
names them after their RTL registers.

3. Routing and its first failure
================================

In release-1.2 the scratch route froze 66,077 nets as 2,067,038 special
shapes and routed the 60 nets whose pins change on M2 to M5: 21 new nets,
18 nets of release 1.1 that gain or lose a pin, and the 21 tie nets of the
used spares, which keep only their driver and need no wire. Its router
report holds only the release's own markers at the notch.

.. code-block:: text

   eco_route: 74 pins moved, 60 nets to route
   eco_route: 66077 nets frozen as 2067038 special shapes
   eco_splice: 39 nets rewired and 21 added, 66088 kept as released
   route-drc: 486 markers, 486 of them the router's own on the end faces of 243 notch-edge pins
   route-drc: pass, no router marker

In eco-1a the whole
sign-off run passed every layout check but electrical. Read data bit 1
had been fed into its port chain 140 um from the cluster, and the spare
BUFx4 that drove that wire on M2 to M5 gave a slew of 414 ps at SS
against the limit of 320. The INVx1 of the word 7 write term, whose wire
now also ran 50 um to the cluster, reached 362 ps.

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst remap30443/A 0.4145 ns (at most 0.32),
        spare_ahb_aoi22_0/A1 0.3625 ns (at most 0.32)

The spare netlist of eco-1b therefore enters the word mux of bit 1 at its
first gate, 12 um from the cluster, and lets the inverter chain of release
1.1 carry the bit to the port on M6 and M7 as before. The word 7 term is
taken from the OR2 that drives its complement, through a spare inverter
inside the cluster. The electrical check then passed (36 of 36 slack items
and 13 of 13 electrical items in ``build/so-timing``), and the patch no
longer needed a shape on M6 or M7.

4. Layers
=========

The shapes removed and added on each layer, from the patch-layers check
of release-1.2, are listed below. Cells, pins, the supply grid and every
clock net are unchanged, and 39 nets were rerouted besides the 21 new
ones. The layout equals that of eco-1b (the final DEFs hash alike).

=====  =======  =====  ========  =====  =======  =====
Layer  Removed  Added  Changed   Layer  Removed  Added
=====  =======  =====  ========  =====  =======  =====
M1     0        0      no        V1     88       86
M2     132      336    yes       V2     105      473
M3     104      544    yes       V3     39       502
M4     41       547    yes       V4     20       387
M5     14       201    yes       V5     0        0
M6     0        0      no        V6     0        0
M7     0        0      no        V7     0        0
M8     0        0      no        V8     0        0
M9     0        0      no
=====  =======  =====  ========  =====  =======  =====

M2 to M5 and V1 to V4 changed because the patch nets are routed there. M1
carries only the cells' own pins, which did not move. Sign-off's frozen
check found 0 cells added, removed, resized or moved and 60 nets rerouted,
with ports, pins, pin order, outline, base layers, clock tree and the M8,
V8 and M9 shapes all unchanged.

5. Timing and clocks
====================

The sign-off figures of release 1.1 and of the patched layout are listed
below (runs release-1.1 and release-1.2).

============================  ============  ============
Figure                        release 1.1   release 1.2
============================  ============  ============
setup at SS, func             +16.9 ps      +16.9 ps
setup at FF, func             +164.9 ps     +164.8 ps
setup at SS, shift            +97.8 ps      +97.0 ps
setup at FF, shift            +418.1 ps     +418.1 ps
hold at SS                    +22.7 ps      +22.7 ps
hold at FF                    +7.4 ps       +7.4 ps
mean core latency at FF       225.3 ps      225.3 ps
mean fabric latency at SS     196.4 ps      196.6 ps
worst fabric setup at SS      .             +406 ps
mean core latency at SS       327.1 ps      327.2 ps
power at SS                   131.97 mW     131.97 mW
wire                          1,687.1 mm    1,688.0 mm
vias                          977,270       978,466
============================  ============  ============

The clock tables (``scripts/clock_table.py``) of the base and of the
patched layout are listed below. They differ by at most 0.1 ps on any
SRAM or flop group (eco-1b, and the clock-table check of release-1.2).

==========================  =============  =============  =============  =============
Figure                      base, SS       patched, SS    base, FF       patched, FF
==========================  =============  =============  =============  =============
core insertion              371.4 ps       371.4 ps       257.5 ps       257.5 ps
core skew                   46.3 ps        46.3 ps        47.0 ps        47.0 ps
worst SRAM window           55.7 ps        55.7 ps        49.7 ps        49.7 ps
==========================  =============  =============  =============  =============

No clock net was rerouted, and the small moves come from the coupling
of the new wires in extraction.

The paths that the patch lengthened have slack to spare, since the fabric
clock runs at 400 MHz. The worst fabric path at SS, from the address phase
register to ``ahb_hrdata[0]``, meets setup by 406 ps, and the one from
``ahb_hwdata[0]`` to the ``upd_irq`` flop through the spare AO22 by 430 ps.
That AO22 drives 70 um of wire to the flop with a slew of 271 ps at SS,
the slowest of the patch against the limit of 320 ps.

6. Stage times
==============

The stage times of the clean checkout of release-1.2 on 8 threads are
listed below.

===============================  ========
Stage                            Time
===============================  ========
base, release 1.1 from its tree  372 s
synthesis of the new RTL         17 s
patch (scratch route, splice)    20 s
final stage of the eco variant   33 s
whole sign-off run               14 min
own checks                       3 min
all of ``make signoff``          24 min
===============================  ========

7. Not checked
==============

The patch was not simulated at gate level beyond sign-off's gatesim
check, which runs the bench on the patched netlist. DRC covers only the
windows that each draw takes (release-1.2 record, section 4).
