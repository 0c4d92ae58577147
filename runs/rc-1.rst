.. ---------------------------------------------------------------------------
.. rc-1.rst : flow extraction against sign-off extraction on final-14
.. ---------------------------------------------------------------------------

=========================================
rc-1: extraction correlation on final-14
=========================================

1. Extractions
==============

On final-14 (commit c759f7e) the flow read a worst setup slack of +0.1 ps at
WC, and sign-off (signoff-6) read -6.5 ps on the same endpoint,
``gen_pipe[1].u_pipe.u_match.terms[13]$_DFF_P_/D``. Run rc-1 compares the
two extractions of that routed layout and their timing. No layout was made.

The two extractions are set up as the following table shows. Both use the
platform's ``rcx_patterns.rules`` and read one SPEF for both corners, so
corner handling is not the cause. The engines differ.

=====================  ==========================================  ==========================================
Item                   Flow (ECO rounds, threshold step, final)    Sign-off (signoff-6)
=====================  ==========================================  ==========================================
Extractor              the layout tool's own engine                OpenRCX in OpenROAD, one thread
Rules                  ``rcx_patterns.rules``, model 0             ``rcx_patterns.rules``, model 0
Via resistance         from the rules                              set on the cut layers first: V1 to V3
                                                                   17.2, V4 and V5 11.8, V6 and V7 8.2,
                                                                   V8 and V9 6.3 ohm
Coupling kept above    default                                     0.1 fF
Corners                one SPEF, read for WC and BC                one SPEF, written as SS, FF and TT
                                                                   (the three files are identical)
Scaling                none                                        none
Size                   57,846 nets, 1,781,307 couplings            57,845 nets, 1,524,668 couplings
=====================  ==========================================  ==========================================

The layout tool's SPEF of ``6_final.odb`` did not change at all with the
cut-layer resistances set in the database, nor with the open extractor's
default reach and threshold given explicitly, nor with exact pricing of
every net. Its extraction has no setting that moves it towards sign-off's.

2. Net by net
=============

``scripts/rc_compare.py`` compared the flow's ``6_final.spef`` with
sign-off's ``SS.spef``. ``FF.spef`` is the same file, so its comparison is
the same. The input port ``ahb_htrans[0]`` has no load and no wire, and
only the flow's SPEF lists it, so it was left out. Every other net is in
both files. The totals and the ratios (flow over sign-off) are given below.

============================  ===========  ===========  ======
Figure                        Flow         Sign-off     Ratio
============================  ===========  ===========  ======
capacitance, all nets         296.5 pF     280.6 pF     1.057
of which coupling             140.3 pF     182.5 pF     0.769
resistance, all nets          41,872 kohm  42,407 kohm  0.987
============================  ===========  ===========  ======

The spread of the per-net ratios is given below. Long nets are those over
10 fF in sign-off's extraction.

=======================  ======  ======  ======  ======  ======  ======
Ratio                    Nets    Median  p5      p95     Min     Max
=======================  ======  ======  ======  ======  ======  ======
capacitance, all         57,845  1.113   1.019   1.402   0.769   3.058
resistance, all          57,845  0.985   0.973   0.994   0.929   1.008
capacitance, long        10,203  1.050   0.970   1.105   0.769   1.325
resistance, long         10,203  0.989   0.983   0.996   0.971   1.001
=======================  ======  ======  ======  ======  ======  ======

The flow puts more capacitance on nearly every net (most on short nets and
on the 478 clock nets, 14% on average), holds less of it as coupling, and
gives about 1.5% less resistance. The long nets scatter by about 5% either
way around a 5% excess.

3. Timing
=========

The flow's netlist (``6_final.odb``) was timed twice at each corner with
``scripts/rc_timing.tcl``, once with each SPEF, in the layout tool
(``make tool-rc-timing``). The setup is sign-off's: the functional SDC
with its 5% derates and 10% on the SRAMs' typical views, propagated
clocks, OCV, the slow or fast cell libraries with the SRAM Liberty, and
the SPEF read before and after the constraints. The same script in
OpenROAD, with sign-off's SPEF, gave sign-off's own slack at every one of
its 52,363 setup and hold checks at SS (largest difference 0.0 ps).

The difference (flow SPEF less sign-off SPEF) at the 300 worst endpoints
by sign-off's SPEF is given below, in ps.

=====================  ========  ========  ========  ========  ========  ========  ========
Check                  WNS flow  WNS s/o   Mean      Std dev   p5        p95       Max
=====================  ========  ========  ========  ========  ========  ========  ========
setup, SS              +0.1      -7.1      -2.7      5.4       -13.8     +4.7      +10.1
hold, FF               +7.6      +7.5      +0.4      0.4       0.0       +1.0      +4.7
=====================  ========  ========  ========  ========  ========  ========  ========

OpenROAD gave the same picture (setup mean -2.4 ps, std 5.3 ps, max
+10.1 ps, WNS +0.9 against -6.5 ps). The layout tool's timer read sign-off's
SPEF 0.3 ps lower on average (std 2.4 ps, WNS -7.1 against -6.5 ps).

4. Diagnosis
============

The flow's extraction is not optimistic on average. It is pessimistic by
about 2.5 ps on the worst setup paths, with a scatter of about 5 ps that
follows the per-net capacitance differences. Repair pushes each endpoint
until the flow reads it at zero or above, so the endpoints left near zero
are those where the flow's extraction happens to read high. On
``terms[13]`` the extraction accounts for 7.3 ps of the 6.6 ps gap, and the
timer for -0.8 ps. Its capture clock leaf
(``clknet_leaf_52_clk_core_pipe1``) carries 24.9 fF in the flow and 22.9 fF
at sign-off, which makes the capture clock later in the flow.

A scale on capacitance or resistance can move the mean but not this
scatter, and the mean already errs to the safe side. The layout tool
offers no other extraction setting that moves its result. What remains is
a margin. Against sign-off's reading, the flow's setup slack was high by
the amounts below, in ps, for endpoints grouped by the flow's own slack.

=====================  =========  ======  =======  ======  ======  ======  ======
Flow setup slack       Endpoints  Mean    Std dev  p99     p99.9   Max     Over 10
=====================  =========  ======  =======  ======  ======  ======  ======
under 50 ps            224        -6.0    7.9      +8.3    +10.0   +10.0   1
all                    26,185     .       .        +6.3    +9.8    +16.1   26
=====================  =========  ======  =======  ======  ======  ======  ======

For hold at FF the flow read high by 2.0 ps at most on the 903 endpoints
under 20 ps (mean +0.4 ps), well inside the hold margin of 5 ps that
repair keeps.

5. Change
=========

The ECO rounds (``flow/eco.tcl``) now count setup as clean only from
10 ps and repair to that margin, where they counted it from 0 ps. That is
the largest optimism seen on endpoints within 50 ps of zero, and covers
99.9% of all endpoints. The threshold-voltage step keeps its aim of
15 ps, which covers all but 2 endpoints. The hold margin stays at 5 ps.

The effect on final-14's database is given below. It compares how many
endpoints the flow passes with how many of them sign-off fails.

=====================  ================  ===================  ========================
Flow passes setup at   Endpoints passed  Failing at sign-off  Worst sign-off slack
=====================  ================  ===================  ========================
0 ps (before)          26,185            1                    -6.5 ps (``terms[13]``)
10 ps (after)          26,180            0                    +5.4 ps
=====================  ================  ===================  ========================

6. Checks of the scripts
========================

``rc_compare.py`` was run on cut and damaged copies of the flow's SPEF, and
failed on each, as shown below.

.. code-block:: text

   rc_compare: FAIL bad/cut.spef: last net has no *END
   rc_compare: FAIL bad/garbled.spef:112040: could not convert string to float: 'junk': 1 *86799:QN 2.7e-05 junk
   rc_compare: net _00001_ only in bad/whole.spef
   rc_compare: FAIL 1 nets only in the first file, 0 only in the second
   rc_compare: FAIL bad/none.spef: No such file or directory

``slack_compare.py`` fails in the same way on an unreadable line or an
endpoint missing from the run under test. That case was not tried.

7. Not checked
==============

The change was not run through the layout flow. Whether the ECO rounds can
reach 10 ps, and what that costs in area, routing and run time, is
unknown. On ``terms[13]`` every cell is already SLVT, so only sizing or a
move can add slack there. The margin comes from one layout. A new layout
puts other endpoints near zero, and 26 endpoints of final-14 read more
than 10 ps high (16.1 ps at most). The flow's reported slack still differs
from sign-off's by the scatter above, and only sign-off's figure decides.
Using the open extractor in the flow, which would remove the scatter, was
not tried. The shift mode and the TT corner were not compared.
