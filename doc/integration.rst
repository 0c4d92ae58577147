.. ---------------------------------------------------------------------------
.. integration.rst : hand-off views and integration datasheet
.. ---------------------------------------------------------------------------

=======================
cls_slice integration
=======================

1. Design
=========

The slice goes to chip integration as a hard macro on an L-shaped outline,
with the header parser in the notch at its north-east corner. It has two
clock domains (``clk_core`` at 1.41 GHz and ``clk_fabric`` at 400 MHz), its
own clock trees, its supply straps on M9 and signal routing on M1 to M7.
The top sees it through the views below, the clock table among them.

The figures here are those of release 1.0 (commit 67459d0, the layout of
run final-18), whose views and integration check ran on a clean checkout
and are recorded in ``runs/integration-2.rst`` (run integration-3).

2. Views
========

2.1 Building the views
----------------------

``make views`` builds the views into ``build/views`` from the flow's own
final results. ``VIEWS_RESULTS`` points it at another results folder, for
example a copy of an earlier layout's results. The views are build outputs and are not committed. They take about
six minutes on two threads, most of it for the clock table. The
derivative's views are made by ``make views-p1`` into ``build/p1/views``,
named after ``cls_slice_p1`` (section 14).

The views are listed below.

===========================  =====================================================
File                         Contents
===========================  =====================================================
``cls_slice.gds``            merged layout, a copy of the flow's ``6_final.gds``
``cls_slice.lef``            abstract: pins by layer, obstructions on the L,
                             supply pins on M9
``cls_slice_ss.lib``         port timing model of the ``func`` mode at SS
``cls_slice_ff.lib``         port timing model of the ``func`` mode at FF
``cls_slice.v``              final netlist, a copy of the flow's ``6_final.v``
``cls_slice_ss.spef``        parasitics at SS
``cls_slice_ff.spef``        parasitics at FF
``cls_slice_func.sdc``       the block's constraints in ``func``
``cls_slice_shift.sdc``      the block's constraints in ``shift``
``cls_slice_clocks.txt``     mean register latency of each clock at each corner
``cls_slice_clock_table.*``  clock table of the SRAMs at SS and FF (``.rst``,
                             ``.csv``), as ``doc/clock_table.rst`` but from these
                             views' layout and parasitics
===========================  =====================================================

2.2 How they are made
---------------------

The parasitics are extracted from the routed database with the platform's
extraction rules, once in each corner's session, as the flow's final stage
extracts them. ASAP7 has one set of rules, so both files carry the same
wires.

Each timing model is written in a session of its own, with only that
corner's libraries loaded, from the routed netlist, its parasitics and the
functional constraints without their ``set_driving_cell`` line. The clocks
are propagated, so the tree's insertion from the clock pin lies inside
every arc, and the constraints' 5% OCV derates (10% on the SRAMs) are in
force. The model writer carries the derates into the setup and hold arcs
but leaves the clock-to-output arcs at nominal delay, which put the latest
clock-to-output up to 47 ps short of the block at SS and 27 ps at FF. ``scripts/liberty_derate.py`` scales the
late clock-to-output arcs by 1.05 and the early ones by 0.95, to six
significant digits, which matches the block to within the tolerance of
section 6.3.

The abstract blocks every layer from the active layers to M9 over the L
only. Its obstructions are cut from the outline in ``flow/views_abstract.tcl``,
because the abstract writer blocks the whole box, notch included, and also
the Pad layer, on which the slice draws nothing. ``scripts/check_views.py``
then checks that every view is present, that the LEF and both models carry
every port of the netlist with its direction, that the supply pins lie on
M9 alone and that the notch is free on every layer.

``scripts/check_pin_windows.py`` reads the routed DEF and fails when metal
of another net lies in a pin window of the abstract (section 4) or closer
to it than the technology LEF's spacing. Every ``make views`` also runs it
on a bad copy of the abstract in which each window reaches 0.6 um past its
pin. The check must fail there with findings of such metal alone, or
``make views`` fails. On the layout of run views-2 the abstract gave no
finding and the bad copy 8, all in the widened window of ``ahb_hrdata[12]``
on M6.

``cls_slice_clocks.txt`` is measured in the model's session with the
constraints' own reference for the port budgets (the mean of the early and
late latency over the clock's registers).

2.3 Integration check
---------------------

``make integration`` reads only the views and fails on any miss below. It
takes about half a minute after ``make views``.

- The slice is placed as a hard macro in a small top beside stand-in
  registers for the parser (in the notch), the queue manager (south) and
  the AHB fabric (west), and the top is routed globally and in detail on
  M2 to M7. Any router violation, any net at a slice pin without wire or
  any open or dead end of the wiring fails.
- The small top is timed at SS and at FF, each in its own session, with
  the stand-ins at the port budgets (section 6). Any negative setup or hold
  slack at a slice port fails.
- Each port figure of the model is compared with the block's own timing of
  its routed netlist and parasitics at the same corner (section 6.3).

3. Outline and pins
===================

The slice's box is 392.04 x 261.36 um with a notch of 196.02 x 130.68 um at
the north-east corner. Pins are placed by ``flow/pins.tcl`` on routing
tracks, each 0.6 um long into the die.

The pins of the release layout are listed below by edge, with their layers
and the range that they cover. x and y are in um from the south-west corner
of the box, at the pins' centres.

======================================  ====  =======================  ==========  ===================
Ports                                   Bits  Edge                     Layers      Range (um)
======================================  ====  =======================  ==========  ===================
``key_valid``, ``key_tag``,             243   notch, west-facing       M4, M6      x 196.02,
``key_tuple``, ``key_ready``                  (x = 196.02)                         y 132.68 to 195.61
``res_*``                               120   south                    M5, M7      x 178.62 to 213.20
``clk_core``                            1     south                    M7          x 196.05
``rst_core_n``                          1     south                    M5          x 197.24
``clk_fabric``, ``rst_fabric_n``        2     west                     M6          y 104.21 to 104.59
``ahb_*``, ``upd_irq``                  87    west                     M6          y 104.98 to 138.00
``scan_en``, ``scan_in``, ``scan_out``  49    west                     M6          y 138.38 to 156.82
``VDD``, ``VSS``                        2     straps over the die      M9          x 2.08 to 389.68
======================================  ====  =======================  ==========  ===================

Pipeline 1's key lane takes the lower part of the key pins and pipeline 0's
the upper part, with ``key_ready`` between them. Lane 0's results lie west
of the middle of the south edge and lane 1's east of it.

4. Notch for the parser
=======================

The parser fills the notch, a quarter of the box. The abstract's
obstructions cover the L alone, so the notch is free for cells and wires on
every layer, and the key pins are reached from it. The two signal pins
that the L's inner edges, carried on across the die, pass (``clk_core`` on
M7 and ``ahb_hrdata[12]`` on M6) also have a window 0.12 um wide round them
in the obstructions of their own layer. The top's router cuts the
obstructions into their largest rectangles, and without the windows those
edges stood too close to the two pins (run integration-2). The technology LEF
defines no OVERLAP layer, so the macro's size is still the whole box. A
top's placer and its placement check therefore take the notch as the
slice's. In the small top the parser's 243 stand-ins and their drivers were
placed in the notch by script and fixed, after which the placement check
reports them as overlaps with the slice, while routing is clean. The chip
must place the parser there in the same way, or as a macro of its own.

5. Clocks
=========

5.1 clk_core
------------

``clk_core`` enters on M7 at the middle of the south edge and reaches the
slice's registers through its own tree, whose insertion and skew at each
corner are given below (release 1.0, from ``doc/clock_table.rst``). The port
budgets count from the mean register latency, which the views give.

=======  ===============  ============  ==================  =====================
Corner   Insertion (ps)   Skew (ps)     SRAM window (ps)    Mean latency (ps)
=======  ===============  ============  ==================  =====================
SS       339.5            43.6          58.0                285.9
FF       240.9            41.5          47.7                198.0
=======  ===============  ============  ==================  =====================

The chip's tree must reach the registers that talk to the slice's ports the
mean latency after it reaches the slice's ``clk_core`` pin, at each corner,
with the 5% OCV derate on its own branch. The model's clock-tree insertion
(``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pin)
spans the SRAM clock pins as well and is written at nominal delay. Its
midpoint lies 7 ps below the mean at SS and 2 ps below it at FF, so a tree
balanced to the model alone takes that much from hold at the inputs and
from setup at the outputs.

5.2 clk_fabric
--------------

``clk_fabric`` enters on M6 at the west edge and has a small tree of its
own, with a mean register latency of 144.0 ps at SS and 106.4 ps at FF
(release 1.0). It is asynchronous to ``clk_core``. Every crossing lies inside
the slice, so the top needs no phase relation between the two clocks, and
the fabric period must be at most 4.67 core periods (interface
specification, section 7.1).

6. Port budgets and timing model
================================

6.1 Budgets
-----------

The outside delays that the slice allows are those of the specification,
against the mean register latency of the port's clock. The driver of every
input is a BUFx4_ASAP7_75t_R, and every output drives 5 fF. The budgets and
the worst slack of each interface in the small top (release 1.0, run
integration-3) are listed below.

==================  ==========  ==========  ===========  ==============  ============
Ports               Clock       Input (ps)  Output (ps)  Setup SS / FF   Hold SS / FF
                                min, max    min, max     (ps)            (ps)
==================  ==========  ==========  ===========  ==============  ============
``key_valid``,      clk_core    0, 250      .            40.4 / 193.8    54.4 / 20.2
``key_tuple``,
``key_tag``
``key_ready``       clk_core    .           0, 355       63.2 / 197.3    159.1 / 66.2
``res_*``           clk_core    .           0, 355       53.2 / 204.0    124.1 / 40.8
``ahb_*`` inputs    clk_fabric  0, 1100     .            577.6 / 931.8   178.8 / 89.0
``ahb_*`` outputs,  clk_fabric  .           0, 1100      336.5 / 780.2   329.2 / 181.8
``upd_irq``
==================  ==========  ==========  ===========  ==============  ============

``ahb_htrans[0]`` is not read by the slice and has no arc.

6.2 Model
---------

The models are of the ``func`` mode at the SS corner (0.63 V, 100 C) and
the FF corner (0.77 V, 0 C) of the ASAP7 libraries, with the SRAMs' typical
view derated by 10%. Every arc counts from the clock pin and already holds
the slice's own 5% OCV derates, so the top must not derate the slice's
instance again. The top must time the model with propagated clocks. An
ideal clock is taken by the timer as already balanced to the model's
insertion, which moves the slice's pin ahead by the insertion and no
longer matches the delivery of section 5.1. Setup at SS and hold at FF
bind, but the check covers both at both corners.

The resets are asynchronous. The block bounds them by one period without
clock latency and checks no hold, which a model cannot state, so the model
gives them a plain setup arc. The top needs only the rules of section 9.

6.3 Model against the block
---------------------------

For each port the integration check times the model alone and the routed
block on its own netlist and parasitics, each with a delay of zero from
the clock pin and no uncertainty. It compares setup and hold at the inputs
and the latest and earliest clock-to-output at the outputs. Every figure
must agree within 2 ps. On release 1.0 the largest gap was 1.51 ps at SS
and 0.68 ps at FF, over 898 figures at each corner.

7. Power
========

The supply pins ``VDD`` and ``VSS`` are the slice's vertical M9 straps,
1.6 um wide at a pitch of 7.2 um per net, 54 of each. Those over the south
leg end at the notch. The top joins them from above.

The worst power of the slice is 130.7 mW at SS on the workload of the
testbench (release 1.0). Fed over its M9 pins, the slice's own static IR
drop at that power is 1.12% (7.1 mV) of the 0.63 V supply, on VSS, and
1.11% (7.0 mV) on VDD. The chip allows 3% per rail (18.9 mV), and the drops
of the levels add, so the top's grid may drop at most 1.88% (11.8 mV) per
rail from its bumps to the slice's M9 pins at 130.7 mW. The SRAMs' power in these figures is the
specification's estimate.

8. Layers over the slice
========================

Over the L the slice uses M1 to M7 for signals, M8 for straps over the
SRAMs and M9 for its supply pins, and the abstract blocks all of them. The
top may route over the slice on the Pad layer only, and join the M9 supply
pins from there. In the notch every layer is free.

9. Resets
=========

Each domain has its own asynchronous active-low reset, synchronized inside
the slice by two flops. A reset must be held low for at least 4 cycles of
its own clock, with that clock running, and may be asserted and released at
any time. Its pin needs no timing relation to either clock at the top.

The effect of each reset alone at the ports is listed below. The full rules
are in ``doc/interface.rst``, section 7.

=================  ======================================================  ==================================================
Reset              Effect at the ports                                      Rule for the top
=================  ======================================================  ==================================================
``rst_core_n``     ``key_ready`` and ``res_valid`` low, keys in flight      keys may still transfer in the cycle in which
                   dropped, every key misses until the root is written      ``rst_core_n`` falls and in the two cycles after
                   again, a running command ends ABORTED                    it, and are dropped without a result
``rst_fabric_n``   AHB control state reset, a transfer during the           the first access after the reset is held with
                   synchronized reset held with ``ahb_hreadyout`` low       ``ahb_hreadyout`` low and completed, never lost
                   and then completed, lookups untouched
=================  ======================================================  ==================================================

10. Scan and shift mode
=======================

The slice has 24 scan chains, 22 on ``clk_core`` and the last two on
``clk_fabric``, with 11,194 flops and at most 484 in a chain (release 1.0).
Their ports ``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]`` are on
the west edge. In ``func`` the top must hold ``scan_en`` and every
``scan_in`` low. In ``shift`` both clocks run at 5.0 ns (200 MHz) with
``scan_en`` high, and every port has an outside budget of 0 to 1.0 ns
against its clock (``cls_slice_shift.sdc``). Each chain must be driven and
read on the clock of its own domain.

11. Not checked
===============

The following were not checked by the views or the integration check.

- The top's supply connection to the M9 pins and its IR drop, because the
  small top has no power grid.
- The chip's own clock tree. The small top delivers each clock as section
  5.1 states, by a source latency on the stand-ins' clock.
- DRC and LVS of a merged top, and the GDS against the abstract.
- Placement in the notch by a placer, which takes the whole box as the
  slice's (section 4).
- The views of any layout other than the release's. ``make views`` must
  be run again on a new layout.

12. Views of release 1.2
========================

Release 1.2 is the release 1.1 layout with a metal-only patch (floorplan
document, section 8), so its views were compared with those of the base
layout, which ``make views-base`` of that release built from release 1.1's
own commit. ``make views-compare`` requires the abstract's pins and
obstructions to equal the base's, and fails on a copy with one pin moved
by 0.054 um. The changes found in run integration-4 are listed below.

==================  ==========================================================
View                Change from release 1.1
==================  ==========================================================
abstract (LEF)      none: the same 505 pins with the same shapes and the
                    same 42 obstructions
layout (GDS)        wires on M2 to M5 and vias V1 to V4 of the 60 patch nets
                    (``runs/eco-1.rst``, section 4), nothing on M1 or M6 to M9
netlist             21 spares of the AHB cluster wired, 21 new nets, two more
                    flops on scan chain 22
timing models       AHB ports: the setup tables of ``ahb_hwdata[0]`` and
                    ``ahb_hwdata[1]`` grow by up to 335 and 296 ps at SS at
                    their widest points, the output tables of
                    ``ahb_hrdata[1]`` and ``ahb_hrdata[0]`` by up to 180 and
                    161 ps, the other AHB outputs by up to 24 ps. Core ports
                    move by 0.1 ps at most and the clock pins by 1.8 ps.
clock table         at most 0.1 ps on any SRAM or flop group
constraints         unchanged
==================  ==========================================================

The AHB changes come from the decode nets that the patch taps and from
its spare gates. The largest values of a table sit at its widest input
slew and load, and at the budgets of section 6 every AHB path of the
slice meets setup by 406 ps at SS. The interface change itself (IRQ bit 1
and the ID revision) is in the interface specification, sections 5.7 and
5.8, and needs no new port.

13. Views of release 1.3
========================

Release 1.3 is a new layout of the function of release 1.2, so its views
are compared with those of release 1.2. ``make views-base`` builds release
1.2's views from the layout that ``make release-1.2`` rebuilds from that
release's own commit, and ``make views-compare`` compares the two folders.
The abstract's pins and obstructions must equal those of release 1.2, and
the comparison must fail on a copy with ``ahb_hrdata[1]`` moved by
0.054 um. The changes of the timing models are listed by port and are not
judged. The GDS, netlist, parasitics and clock table come from a new
layout and are not compared.

The comparison ran on run release-1.3 and passed. Its findings are
listed below.

==================  ==========================================================
View                Change from release 1.2
==================  ==========================================================
abstract (LEF)      505 pins and 42 obstructions, all equal; the copy with
                    ``ahb_hrdata[1]`` moved fails, as it must
timing models       every arc changed with the new layout; the largest
                    changes at SS are ``ahb_hwdata[0]`` (414.9 ps) and
                    ``upd_irq`` (353.4 ps), at FF ``upd_irq`` (437.6 ps),
                    and in shift mode ``scan_en`` (1,489.4 ps at SS)
==================  ==========================================================

The integration check passed on the same views at SS and FF in func and
shift. In func mode the top's worst setup is 26.74 ps at SS and its worst
hold 18.87 ps at FF, against 28.01 and 27.27 ps with release 1.2's views;
the timing models agree with flat timing of the top within 1.02 ps, under
the tolerance of 2 ps. One func port has no arc at each corner, as in
release 1.2. A top that was closed against release 1.2's models must be
timed again, since every arc of the models changed.

The same views and integration check were made again after the scripts
learned the level's settings (section 14), with release 1.3's layout as
``VIEWS_RESULTS`` (runs views-3 and integration-6). The GDS, abstract,
netlist, both parasitics files, the four timing models, the clock files,
the constraints and the clock table's ``.csv`` are byte-equal to those of
release 1.3, and so are the small top, its routing reports and every
table of the integration check. Only the comment lines at the head of the
clock table's ``.rst`` differ, which name the file, its layout path and
the checkout.

14. Derivative cls_slice_p1
===========================

14.1 Views and check
--------------------

The one-pipeline derivative ``cls_slice_p1`` is handed off with the same
views, made by the same scripts. ``make views-p1`` and ``make
integration-p1`` run them at ``LEVEL=cls_slice_p1``, which gives the
level's name, ``PIPES`` = 1 and ``SCAN_CHAINS`` = 15, the derivative's
limits for the port budgets, and ``build/p1/views`` and
``build/p1/integration`` as work folders. Every view file is named after
``cls_slice_p1``, and the derivative keeps the slice's constraints, whose
copies in the views are renamed to match. The views check holds the lane
buses to ``PIPES`` and the scan buses to ``SCAN_CHAINS``, and it fails on
the derivative's views when given the slice's 2 and 24 (ten buses
reported, exit 1).

The figures below come from the derivative's first routed layout (runs
p1-views-1 and p1-integration-1). The views took 85 s and the
integration check 12 s, each session on two threads.

``make views-base`` and ``make views-compare`` stop with an error at the
derivative, because no release before 1.4 has it and there are no earlier
views to compare with.

14.2 Ports and pins
-------------------

The ports have the slice's names with one lane. The pins of layout
p1-views-1 are listed below by edge, with x and y in um from the
south-west corner of the box at the pins' centres.

==================================================  ====  ==========================  ========  ====================
Ports                                               Bits  Edge                        Layers    Range (um)
==================================================  ====  ==========================  ========  ====================
``key_valid[0:0]``, ``key_tuple[103:0]``,           122   notch, west-facing          M4, M6    x 140.94,
``key_tag[15:0]``, ``key_ready``                          (x = 140.94)                          y 95.96 to 127.44
``res_valid[0:0]``, ``res_tag[15:0]``,              60    south                       M5, M7    x 123.52 to 137.68
``res_hit[0:0]``, ``res_index[9:0]``,
``res_action[31:0]``
``clk_core``                                        1     south                       M7        x 140.94
``rst_core_n``                                      1     south                       M5        x 142.14
``clk_fabric``, ``rst_fabric_n``                    2     west                        M6        y 70.93 to 71.31
``ahb_*``, ``upd_irq``                              87    west                        M6        y 71.70 to 104.72
``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``  31    west                        M6        y 105.10 to 116.62
``VDD``, ``VSS``                                    2     straps over the die         M9        x 2.08 to 280.88
==================================================  ====  ==========================  ========  ====================

The one result lane lies west of the middle of the south edge. Chains 0 to
12 shift on ``clk_core`` and chains 13 and 14 on ``clk_fabric``.

14.3 Abstract
-------------

The abstract's size is 281.88 x 187.92 um with a notch of 140.94 x
93.96 um at the north-east corner, and it has 306 pins, 304 of them
signals. Its obstructions cover the L on 19 layers, from the implant and
well layers to M9, as 42 rectangles. Two pins lie where the outline's
inner edges, carried across the die, pass (``ahb_hrdata[3]`` on M6 and
``clk_core`` on M7), and each has a window of 0.12 um in the obstructions
of its layer, as in section 4. The supply pins are 39 M9 straps of each
net, 1.6 um wide at a pitch of 7.2 um per net.

The pin window check gave no finding on the abstract. On the copy with
0.6 um windows it failed, as it must, with 4 findings, all wire and via of
``ahb_hrdata[3]`` in the widened windows of ``ahb_hrdata[2]`` and
``ahb_hrdata[4]`` on M6.

14.4 Clocks and timing models
-----------------------------

The clock figures of the views' clock table and the timing models of
layout p1-views-1 are listed below. Figures that touch an SRAM rest on
its typical view and are estimates.

===============================================  ===============  ===============
Figure                                           SS               FF
===============================================  ===============  ===============
``clk_core`` insertion (ps)                      266.9            178.5
skew among core flops (ps)                       27.8             21.5
worst SRAM window (ps)                           47.3             35.2
``clk_core`` mean register latency (ps)          224.17           149.82
``clk_fabric`` mean register latency (ps)        165.49           112.59
model clock-tree insertion of ``clk_core``,      181.0 to 243.9   119.1 to 165.3
rising, at zero input slew (ps)
model minimum period of ``clk_core`` (ps)        693.7            498.2
model minimum period of ``clk_fabric`` (ps)      997.2            513.1
===============================================  ===============  ===============

The mean latency in shift is the same as in ``func``. The midpoint of the
model's clock-tree insertion lies 11.7 ps below the mean register latency
at SS and 7.6 ps below it at FF, so a top balanced to the model alone
takes that much from hold at the inputs and from setup at the outputs, as
section 5.1 describes for the slice.

14.5 Integration
----------------

The small top of the derivative is 316.44 x 213.84 um, with 243 stand-in
cells in the notch (121 launching registers with their drivers and the
register that captures ``key_ready``). Its routing had no router
violation, no slice net without wire and no wiring fault. The worst slack
of each interface at the derivative's budgets, which equal the slice's,
is listed below (run p1-integration-1).

==================  ==========  ==========  ===========  ==============  ============
Ports               Clock       Input (ps)  Output (ps)  Setup SS / FF   Hold SS / FF
                                min, max    min, max     (ps)            (ps)
==================  ==========  ==========  ===========  ==============  ============
``key_valid``,      clk_core    0, 250      .            44.2 / 219.6    74.7 / 31.4
``key_tuple``,
``key_tag``
``key_ready``       clk_core    .           0, 355       120.1 / 232.2   123.4 / 47.9
``res_*``           clk_core    .           0, 355       99.6 / 220.7    96.0 / 35.0
``ahb_*`` inputs    clk_fabric  0, 1100     .            855.6 / 1078.0  84.7 / 29.1
``ahb_*`` outputs,  clk_fabric  .           0, 1100      497.4 / 898.9   211.4 / 104.1
``upd_irq``
==================  ==========  ==========  ===========  ==============  ============

As at the slice, ``ahb_htrans[0]`` has no arc. In shift the worst setup is
2,163.6 ps at SS and the worst hold 26.5 ps at FF (``scan_in[5]``), with
every scan port timed. The model agreed with the block within 0.83 ps at
SS and 0.54 ps at FF over 536 figures in ``func``, and within 0.95 ps and
0.40 ps over 62 figures in shift, against the tolerance of 2 ps. The
check passed.

With the key input budget raised to 300 ps
(``INTEGRATION_BUDGETS='key_*:input=0,0.3'``) the same check failed at SS
with a setup slack of -5.79 ps at ``key_valid[0]``, as it must.

14.6 Not checked at the derivative
----------------------------------

The views and the check cover layout p1-views-1 only, which has not been
signed off, and must be made again on each new layout. The power and IR
figures of section 7 are the slice's, and none were measured for the
derivative here. The items of section 11 are unchecked at the derivative
as well, and its views have no earlier release to be compared with.
