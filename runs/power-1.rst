.. ---------------------------------------------------------------------------
.. power-1.rst : power breakdown of release 1.2 and the measures of 1.3
.. ---------------------------------------------------------------------------

==================================================================
power-1: power breakdown of release 1.2 and the measures of 1.3
==================================================================

1. Runs
=======

The power check of sign-off simulates the testbench's workload run on the
final netlist with its extracted parasitics at SS and the signed-off period.
The workload keeps both pipelines full (1,996 keys per 1,000 cycles), so
the gates of whole pipelines stay open and the saving has to come from the
registers, the clock tree, the wire and the cells' threshold voltages.
Figures in this record come from ``scripts/power_breakdown.py``, which reads
one sign-off run folder. The runs are listed below.

===========  =========  ==============================================================
Run          Commit     What ran
===========  =========  ==============================================================
power-1a     4373bb4    release 1.2's layout on a clean clone, ``signoff run
                        --only power`` with its own ``--out``
power-1b     84c847a    release 1.2's RTL, new layout without the placement region
                        of release 1.1, threshold recovery step; power check
power-1c     6c47414*   RTL with 26 register gates behind the pipeline and engine
                        gates, no placement region; layout to detailed routing
power-1d     6c47414*   as power-1c with the placement region; layout to final
power-1e     3c564e4    register gates beside the pipeline and engine gates
                        (one gate on every clock path); layout to final, power check
power-1f     3c564e4*   as power-1e with placement regions for pipeline 1's key
                        stages of levels 2 to 4; global route
power-1g     3c564e4*   as power-1e with scan chains ordered gate by gate; global
                        route
power-1h     3c564e4*   as power-1g, chains ordered by gate within tiles of 12 um;
                        stopped in detailed routing
power-1i     a145fa5*   return and root gates without the pipeline enable, chains
                        as power-1h; detailed routing
power-1j     a145fa5    as power-1i with the chains of power-1e; layout to final
power-1k     a145fa5*   as power-1j with the HB delay cells free for hold repair;
                        ECO stage
power-1l     29607d4    as power-1j with up to five ECO rounds; layout to final
power-1m     29607d4*   as power-1l with chains ordered by gate within tiles of
                        6 um; layout to final, sign-off timing group
power-1n     e6840ab*   the release's files on power-1m's routed layout from the
                        ECO stage on; sign-off timing group and power check
release-1.3  e6840ab    ``make signoff`` on a clean checkout
                        (``runs/release-1.3.rst``)
===========  =========  ==============================================================

A star marks a commit with an uncommitted change of the flow settings or
scripts, as described in the row.

2. Release 1.2
==============

2.1 Figures
-----------

Sign-off's ``macro_power_mw`` holds the SRAMs' Liberty power (65.2 mW on
the workload) and adds the specification's estimates of 1.5, 0.8 and
0.5 mW for each 256x128, 256x64 and 256x32 SRAM (46.8 mW), so it is
112.0 mW. The power outside the SRAMs, ``power_mw - macro_power_mw``, is
19.942 mW, and the target of release 1.3 is at most 17.94 mW, 10% under
it. Run power-1a gave 131.974 mW, equal to the figure of run release-1.2.

=========================  ==========
Figure (power-1a)          mW
=========================  ==========
power_mw                      131.974
internal_power_mw              70.022
switching_power_mw              8.112
leakage_power_mw                7.041
clock_power_mw                  5.225
sequential_power_mw             8.563
combinational_power_mw          6.154
macro_power_mw                112.033
power outside the SRAMs        19.942
=========================  ==========

2.2 By unit
-----------

Each instance of the power check's table is given a unit. Registers and
SRAMs take the unit of their name, the clock network is every cell reached
from a clock port through buffers and gates (its total equals sign-off's
``clock_power_mw``), and every other cell takes the unit of the register,
SRAM or port that most of its loads lead to. The table below is power-1a's,
in mW.

======================================  ======  ========  =========  =======  ======
Unit                                    Cells   Internal  Switching  Leakage  Total
======================================  ======  ========  =========  =======  ======
SRAMs (Liberty tables)                      44    58.635      0.926    5.672  65.233
clock buffers and gates                    570     2.312      2.750    0.163   5.226
update engine                             7359     2.140      0.155    0.061   2.356
pipeline 0 bucket read                    6903     0.957      0.694    0.195   1.845
pipeline 1 bucket read                    7570     0.816      0.623    0.229   1.668
pipeline 0 key stages                     3143     1.103      0.462    0.016   1.580
pipeline 1 key stages                     3010     0.921      0.310    0.014   1.245
pipeline 0 slot fields and read return    4241     0.346      0.247    0.227   0.820
pipeline 0 match lanes                    3607     0.282      0.394    0.065   0.741
pipeline 1 match lanes                    3194     0.228      0.393    0.048   0.669
pipeline 0 node stages                    3049     0.335      0.240    0.049   0.624
pipeline 1 node stages                    2803     0.316      0.173    0.110   0.600
pipeline 1 slot fields and read return    2978     0.256      0.134    0.104   0.495
hold buffers                              6963     0.313      0.109    0.028   0.449
port buffers                              1283     0.084      0.262    0.021   0.367
AHB slave                                 2207     0.232      0.079    0.005   0.316
merge                                      651     0.197      0.059    0.007   0.263
pipeline 0 tag and valid stages            617     0.176      0.009    0.002   0.187
pipeline 1 tag and valid stages            606     0.141      0.009    0.002   0.151
pipeline 0 action                          327     0.043      0.051    0.014   0.108
spares                                     874     0.103      0.001    0.001   0.106
pipeline 1 action                          250     0.033      0.029    0.008   0.071
dealer                                      95     0.049      0.000    0.000   0.049
reset synchronizers                          7     0.006      0.000    0.001   0.006
======================================  ======  ========  =========  =======  ======

The cells of the netlist by threshold voltage are listed below, in mW.

=======  ======  ========  =========  =======  ======
Flavour  Cells   Internal  Switching  Leakage  Total
=======  ======  ========  =========  =======  ======
RVT       44282     7.326      2.599    0.086  10.011
SLVT      11501     3.253      3.896    1.189   8.338
LVT        6524     0.809      0.690    0.094   1.593
=======  ======  ========  =========  =======  ======

Of the 8.112 mW of switching power, 4.384 mW (54.0%) charges wire
capacitance, by each net's share of wire in its extracted capacitance. Of
the 11,278 flops, 5,296 toggle less than once in 50 cycles and take
3.681 mW of internal power, almost all of it at the clock pin (about
0.67 uW for an SDFHx1). 2,673 flops hold their value through a feedback
multiplexer (tables, root nodes, copies of configuration, operands, read
data), 2.203 mW, and 2,551 of those toggle less than once in 50 cycles.
The key stages toggle 0.12 times a cycle a bit and the bucket register
0.06, so they load new data on most cycles.

3. Plan
=======

Each measure was taken only where the breakdown shows power to save, and
measured at placement or after the clock tree before it was kept.

====  =========================================  ==========  =============================================
No.   Measure                                    Expected    Risk
====  =========================================  ==========  =============================================
1     clock gates on the registers that hold     2.0 to      enable timing at the gate, scan shift through
      their value (about 3,000 flops)            2.6 mW      gated branches, skew and insertion delay of
                                                             gated against free branches, hold
2     threshold voltage raised by setup slack    0.3 to      setup at SS on paths near the margin, slew
      on the routed layout (SLVT to LVT, LVT     0.6 mW      limits; hold at FF can only gain
      to RVT), clock cells kept
3     placement without release 1.1's region     0.2 to      setup after placement, the node-to-cut paths
      (wire 1,688 mm against 1,529 mm)           0.4 mW      that the region was made for
4     clock tree leaf sizes                      not         insertion delay (371.4 ps of 380)
                                                 planned
====  =========================================  ==========  =============================================

Measure 4 was not taken: release 1.2's insertion delay leaves 8.6 ps of
margin, and smaller leaf buffers add delay to every branch.

4. Measures
===========

4.1 Placement without the region and threshold recovery (power-1b)
------------------------------------------------------------------

Release 1.2's RTL was laid out again without the region and with the new
threshold recovery step (``flow/eco_power.tcl``). The step swapped 20,987
SLVT cells to LVT and 5,145 LVT cells to RVT, setup stayed at +9.0 ps and
hold at +7.8 ps, and 4,478 SLVT cells were left. Routed wire fell to
1,566 mm. The power outside the SRAMs fell from 19.942 to 18.266 mW
(-1.676 mW, -8.4%): combinational power from 6.154 to 4.748 mW and SLVT
leakage from 1.189 to 0.559 mW. The clock tree of this layout missed its
limits (insertion 381.5 ps, skew 59.9 ps, SRAM window 61.2 ps), so the
layout was not kept.

The run found two faults that no report had caught. The detailed route
left 308 opens and dead ends on 40 nets, which only the ECO stage's
rerouting happened to mend, and the threshold repair of stage 5_5_vt
swapped a BUFx4f LVT for a BUFx5 SLVT, a cell of another size, whose
routed input wire then missed its pin and stopped the final extraction.
The ECO stage now runs the wiring check after every routing and routes
faulty nets again, and stage 5_5_vt takes back any change of size.

4.2 Register clock gates behind the parent gates (power-1c, power-1d)
---------------------------------------------------------------------

The RTL gave 26 groups of registers a clock gate of their own behind the
clock-gate wrapper (clocking document, section 3), 3,583 flops in all,
with the test enable on ``scan_en``. Synthesis went from 39,827 to 37,563
cells, since 1,946 feedback multiplexers went away. The gates of the
pipelines and the update engine stood behind those units' own gates.

Without the region (power-1c), detailed routing did not close: 1,602
violations were left after 828 s, over pipeline 0's action SRAMs, where
pipeline 1's bucket data ran from its SRAMs to its bucket register past
them. With the region (power-1d) it routed clean, but the tree builder
raised every branch to the gated ones: latency after the tree was 352 to
371 ps against 309 to 328 ps in power-1b, and the final layout had an
insertion delay of 425.2 ps, 8.47% hold buffers and setup at -123.3 ps.
The threshold recovery step let that layout's total negative slack grow
from -1,508 to -11,813 ps, since its floor followed the negative worst
slack; the step now keeps every path through a swapped cell above 15 ps
and the worst and total negative slack unchanged.

4.3 One gate on every clock path (power-1e)
-------------------------------------------

Each register gate now takes ``clk_core`` and the enable of its parent
gate ANDed with its own, which gives the same clock as two gates in
series, and the layout gives every register gate the SLVT ICGx2 of the
pipeline gates. The latency after the tree returned to 317 to 335 ps.
The power check of power-1e gave 16.407 mW outside the SRAMs, 3.535 mW
(17.7%) under release 1.2, although that layout missed setup by 47.0 ps
and its threshold recovery had undone its SLVT swaps. The breakdown moved
as listed below, in mW.

=============================  ========  ========  =======
Group                          power-1a  power-1e  Change
=============================  ========  ========  =======
clock buffers and gates           5.226     4.220   -1.006
update engine                     2.356     0.349   -2.007
AHB slave                         0.316     0.157   -0.159
dealer                            0.049     0.008   -0.041
slot fields and read return       1.315     1.040   -0.275
sequential (sign-off figure)      8.563     6.249   -2.314
combinational (sign-off)          6.154     5.944   -0.210
=============================  ========  ========  =======

That layout's flops behind different gates stood next to each other on
the scan chains, and 6,879 of its 8,392 hold buffers (7.79% of the cell
area, against the limit of 7%) sat on scan inputs. Its setup misses were
pipeline 0's bucket SRAM write data from the rule copy (-47.0 ps) and a
few node-to-cut paths.

4.4 Placement regions for pipeline 1 (power-1f)
-----------------------------------------------

Pipeline 1's key stages sat by the inner corner, up to 150 um from its
level 2 to 4 SRAMs at the south edge. Regions beside those SRAMs, like
release 1.1's region for pipeline 0, made placement worse (-95.8 ps, on
read return and level 1 address paths) and global routing overflowed in
the south leg's channels. They were dropped.

4.5 Scan chains by clock gate (power-1g to power-1i)
----------------------------------------------------

Chains that took each gate's flops in turn overflowed global routing
(power-1g). Chains ordered by gate within tiles of 12 um along the curve
cut the hold buffers of global routing from 3,884 to 1,752 (power-1i), but
detailed routing then started at 175,748 violations against 34,256, and
ended with 1,782 over pipeline 1's level 3 SRAMs. Both orders were dropped.

4.6 Return and root gates off the pipeline enable (power-1j)
------------------------------------------------------------

With the pipeline enable ANDed into all three register gates of a
pipeline, the ``key_valid`` port reached the scattered gates and missed
setup at the pipeline gate by 113 ps at global route (power-1h). The return
and root gates now take their own enables, which imply the pipeline
enable. Placement slack came to +24.3 ps. After the ECO stage setup missed
by 27.9 ps (TNS -729.7 ps) at the pipeline 0 gate's enable, match terms and
node-to-cut paths, with insertion 367.4 ps, skew 50.8 ps, SRAM windows
51.1 ps and hold buffers at 7.75%. The threshold recovery undid all its
SLVT swaps, because the endpoints that already missed filled its list of
paths; it now reads the worst path of every endpoint under its floor.

4.7 HB delay cells for hold (power-1k)
--------------------------------------

Freeing the HB delay cells, which the pattern ``*xp*`` bars with the small
cells, gave more hold buffers at global route (4,685), and detailed routing
left 5,637 violations on 2,543 nets. It was dropped.

4.8 More ECO rounds and chains by gate within 6 um tiles (power-1l to power-1n)
-------------------------------------------------------------------------------

Up to five ECO rounds left power-1l at -27.9 ps, where power-1j ended. With
the chains ordered by gate within tiles of 6 um, routing closed and the
ECO stage reached +0.9 ps at its third round (power-1m). The hold buffers
fell from 8,244 (7.75%) to 4,331 (4.24%). Sign-off's timing group on that
layout read setup +1.6 ps at SS and hold +7.7 ps at FF, and failed one pin
over its slew limit (454 ps at ``load_slew40410/A``), a 41 um net that the
router had taken 55 um out of its way. Its driver was a BUFx24 already.
The ECO stage now takes the wires off nets over their slew limit after a
round, so that the next one routes them from new guides, and the threshold
recovery tries cells with 40 ps of slack, takes back the cells on or
beside a path under its floor, and lets the worst and total slack move by
1 ps at most. On power-1m's routed layout (power-1n) round 4 left no slew
miss and setup at +1.1 ps, and the recovery turned 22,842 SLVT cells to
LVT and 74,991 LVT cells to RVT. Sign-off's power check on power-1n gave
127.882 mW, 15.802 mW outside the SRAMs. The release run rebuilt that
layout from a clean checkout and gave the same figures.

5. Result
=========

The power outside the SRAMs fell from 19.942 mW (power-1a) to 15.802 mW
(release-1.3), by 4.140 mW or 20.8%, against the target of 10%. The
sign-off figures and the breakdown are listed below, in mW.

=============================  ========  ===========  =======
Figure                         power-1a  release-1.3  Change
=============================  ========  ===========  =======
power_mw                        131.974      127.882   -4.092
internal_power_mw                70.022       67.113   -2.909
switching_power_mw                8.112        7.282   -0.830
leakage_power_mw                  7.041        6.687   -0.354
clock_power_mw                    5.225        4.225   -1.000
sequential_power_mw               8.563        6.190   -2.373
combinational_power_mw            6.154        5.386   -0.768
macro_power_mw                  112.033      112.080   +0.047
power outside the SRAMs          19.942       15.802   -4.140
=============================  ========  ===========  =======

==================================  ========  ===========  =======
Unit                                power-1a  release-1.3  Change
==================================  ========  ===========  =======
clock buffers and gates                5.226        4.232   -0.994
update engine                          2.356        0.334   -2.022
pipeline 0 and 1 bucket read           3.513        3.245   -0.268
pipeline 0 and 1 key stages            2.825        2.919   +0.094
pipeline 0 and 1 match lanes           1.410        1.225   -0.185
pipeline 0 and 1 node stages           1.224        1.114   -0.110
slot fields and read return            1.315        0.861   -0.454
hold buffers                           0.449        0.543   +0.094
port buffers                           0.367        0.291   -0.076
AHB slave                              0.316        0.169   -0.147
merge, dealer and the rest             0.941        0.870   -0.071
==================================  ========  ===========  =======

By measure, the register gates gave most of it: the update engine, the
AHB slave, the dealer and the slot and return registers fell by 2.66 mW,
and the clock network by 0.99 mW, since the branches behind closed gates
stand still. The threshold recovery took SLVT leakage from 1.189 to
0.821 mW. The routed wire grew from 1,688 to 1,694 mm, so the wire gave
nothing. The hold buffers count by instance name, so the unit table's
hold buffer row also holds buffers of other repairs named ``hold``.

6. Aims and what was not checked
================================

Insertion delay came to 358.8 ps at SS (aim 360 ps, met). The worst SRAM
window is 60.0 ps at SS, at the limit of 60 ps and over the aim of 50 ps.
It is pipeline 0's level 3 bank 0 node SRAM, clocked at 298.8 ps, against
``gen_pipe[0].u_pipe.ret_data[35]`` at 358.8 ps, which is also the latest
flop of the layout and so sets the insertion delay. That flop is bit 35 of
the pipeline's read return register behind ``u_return_gate``, whose input
multiplexer takes the read data of every node SRAM of the pipeline, so it
is a capture flop of all eight. Pipeline 0's bucket SRAMs have windows of
38.5 to 52.1 ps. The flop was found among the capture flops of the clock
table and its clock path was read with OpenROAD on the release's routed
DEF and SPEF at SS, with the functional constraints. The late arrival at
each cell's output along that path is listed below.

=====================================  ============  =============  ============
Cell                                   Place (um)    Master         Arrival (ps)
=====================================  ============  =============  ============
``clkbuf_leaf_0_clk_core_split``       177.4, 96.7   BUFx16f SLVT   133.7
``u_return_gate``                      143.3, 89.9   ICGx2 SLVT     165.7
``clkbuf_0__15057_``                   144.6, 90.2   BUFx12f SLVT   194.5
``clkbuf_2_0_0__15057_``               97.5, 90.2    BUFx12f SLVT   234.1
``clkbuf_3_1_0__15057_``               112.8, 120.2  BUFx12f SLVT   265.4
``clkbuf_4_2__f__15057_``              164.1, 79.4   BUFx12f SLVT   315.2
``clkbuf_leaf_7__15057_``              150.1, 89.9   BUFx8 SLVT     352.9
``ret_data[35]`` (clock pin)           162.9, 81.8   SDFHx2 RVT     358.8
=====================================  ============  =============  ============

The flop stands 20 um east and 8 um south of its gate, but the register's
160 flops are spread over 310 x 258 um, and the gate's own tree of 38
buffers takes 193.1 ps from the gate's output to this flop. The wires of
that path add 47.8 ps, 22.0 ps of it between ``clkbuf_3_1_0__15057_`` and
``clkbuf_4_2__f__15057_``, which stand 92 um apart. The last stage hangs
the flop on a leaf buffer 13 um west and 8 um north of it, while the
buffer before that one stands 3 um from the flop. The gate itself hangs
on a leaf buffer of the ungated tree, whose output reaches its clock pin
at 144.3 ps.

Routed wire is 1,694 mm against the aim of 1,550 mm: the placement region
of release 1.1 stays, since without it detailed routing of the gated RTL
did not close (power-1c). Setup at SS has 1.6 ps of slack at sign-off.

Leaf buffer sizes of the clock tree were not tried. The power breakdown
by unit rests on the script's attribution of unnamed cells to the
register that most of their loads lead to, which was not checked against
another method. Each experiment ran once, with eight threads.

