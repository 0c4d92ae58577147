.. ---------------------------------------------------------------------------
.. checks.rst : the project's own layout and equivalence checks
.. ---------------------------------------------------------------------------

==================
cls_slice checks
==================

1. Design checks
================

The sign-off command judges timing, layout and function of each level of
the design, but a few of the specification's targets lie outside it: the
clock arrivals at the SRAMs against their own flops, the share of hold
buffers and of SLVT cells, and the proof that the last layout netlist still
equals the RTL. Each of these is measured by a short script of the project
on the layout that the flow wrote. Every script exits with 0 when all its
limits hold, 1 when a limit is missed (and names it), and 2 when it cannot
run. A missing file, tool or report line, an unparsed line or a time-out
ends in 2, which counts as a failure.

The checks and their limits are listed below.

============  ===============================================================  ====================
Check         Measures                                                         Limit
============  ===============================================================  ====================
Clock table   insertion of ``clk_core``, skew among core flops, and the        380 ps, 60 ps, 60 ps
              distance of each SRAM clock pin from every flop that launches
              its inputs or captures its read data, at WC and at BC
Hold buffers  area of the cells of hold repair over the standard-cell area     under 7%
SLVT cells    SLVT cells over all standard cells                               at most 25%
Equivalence   the last layout netlist against the RTL, in functional mode      exit 0
Router DRC    markers in the router's last report on the routed layout         none
Wiring        opens and dead ends of the routed wires, after every routing     none
              of the ECO stage and after its threshold repair (section 5.2)
Routed slack  setup at WC and hold at BC after the threshold repair of the     0 ps
              ECO stage
Spare cells   spares by cluster, each with its inputs tied and each flop on    every spare
              its clock tree
Scan shift    a random pattern shifted in and out of every chain of the final  no mismatch
              netlist, and ``scan_out`` low without ``scan_en``
Reset         ``key_ready``, ``res_valid``, ``ahb_hreadyout``, ``ahb_hresp``   none unknown
              and ``upd_irq`` through and after both resets, in a four-state
              simulation of the RTL and of the final netlist
Views         the abstract's pins and obstructions against release 1.2's       equal
Proofs        six invariants of the update engine, the dealer and pipeline     proved, and each
              1 that the reasons of mutant survivors rest on                   false twin fails
Clock gates   edges that each clock gate of the RTL passes while its sampled   none, at least 100
              enable is low, in a simulation with idle periods, keys and       closed cycles, one
              table commands (section 6)                                       opening and one
                                                                               closing per gate
Read-back     each data bit of each table SRAM in each copy, written and read  no mismatch
              back at both values over the bus, and inserts across each cut
              of each field (section 8)
============  ===============================================================  ====================

The checks serve both levels, the slice (``cls_slice``, two pipelines) and
its one-pipeline derivative (``cls_slice_p1``). Make runs them for the slice
by default and for the derivative with ``LEVEL=cls_slice_p1`` on its command
line. The level's settings come from its file in ``flow/levels/``, and make
passes them to the scripts that use them. The settings that the checks take
are listed below.

===============  =======================  ==========================  ===================================
Setting          Slice                    Derivative                  Used for
===============  =======================  ==========================  ===================================
``DESIGN``       ``cls_slice``            ``cls_slice_p1``            top module of every simulation, the
                                                                      clock table's title
``PIPES``        2                        1                           port widths of the harnesses, the
                                                                      SRAM count, the spare clusters and
                                                                      the spoiled inputs of section 6
``SCAN_CHAINS``  24                       15                          scan ports of the harnesses, the
                                                                      chain count of the scan shift
``RTL_DEFINES``  none                     ``CLS_SLICE_P1=1``          every simulation of the RTL
``LEVEL_BUILD``  ``build``                ``build/p1``                work folders and the final layout
clock table      ``doc/clock_table.rst``  ``doc/clock_table_p1.rst``  generated document (section 2)
===============  =======================  ==========================  ===================================

The checks run from the root of the checkout with the commands below. The
layout checks read the level's final layout, ``6_final.def`` and
``6_final.v`` in ``LEVEL_BUILD/flow/orfs/results/asap7/DESIGN/base``, and
``FINAL_DEF=FILE`` and ``FINAL_NETLIST=FILE`` point them at another. The
derivative's work folders are the slice's with ``build/p1`` in place of
``build`` (``build/p1/checks/gate_check``, ``build/p1/scan/shift``).

============  =====================================================
Check         Command
============  =====================================================
Clock table   ``make clock-table``
Hold buffers  ``make hold-share``
SLVT cells    ``make slvt-share``
Spare cells   ``make spare-cells``
Scan shift    ``make scan-shift``
Reset         ``make reset-sim`` (RTL), ``make reset-sim-netlist``
Equivalence   ``make equiv``
Router DRC    ``make route-drc``
Routed slack  ``make route-slack``
Wiring        ``make eco``, as part of the stage
Clock gates   ``make gate-check``, ``make gate-check-bad-inputs``
Read-back     ``make readback``, ``make readback-bad-inputs``
============  =====================================================

Release 1.2 was a metal-only patch of the release 1.1 layout. Its checks
of the patch (the layers that it changed, its scratch route and their
spoiled inputs) and the renaming of its spare flops in the equivalence
check stay in that release's tree, where ``make release-1.2-signoff`` runs
them with the rest of its sign-off (floorplan document, section 8).

2. Clock table
==============

``scripts/clock_table.py`` runs ``scripts/clock_table.tcl`` in OpenROAD once
for each corner, each in its own session with that corner's Liberty alone:
WC with the SS views and BC with the FF views of every threshold voltage,
and the SRAMs' typical view in both. The layout is read from a DEF with the
functional SDC, and the clocks are propagated. Parasitics come from ``--spef CORNER=FILE``, or else from the
SPEF beside the DEF (ORFS writes ``6_final.spef`` with its extraction rules
in the final report). ASAP7 has a single set of extraction rules, so one
SPEF serves both corners. Sign-off extracts its own SPEF for each corner in
the same way, and that file can be given with ``--spef``. Without any SPEF
the wires are estimated from the placement, and the output says so.

Every arrival is the late arrival of the rising edge at the clock pin, with
the SDC's derates. The quantities are defined as follows.

====================  ===================================================================
Quantity              Definition
====================  ===================================================================
Core flops            every flop clocked by ``clk_core``, clock gates and SRAMs excluded
Insertion             the latest arrival at a core flop or an SRAM clock pin
Core skew             the latest minus the earliest arrival among core flops
Launch flops          flops in the fan-in of ``addr_in``, ``we_in``, ``ce_in`` and ``wd_in``
Capture flops         flops in the fan-out of ``rd_out``
SRAM window           the largest distance, either way, between the SRAM's clock arrival
                      and the arrival at any of its launch or capture flops
====================  ===================================================================

The level must have 22 SRAMs for each pipeline (44 in the slice and 22 in
the derivative). Each of them must have a clock arrival, at least one
launch and one capture flop, and no path to or from a port or another
macro. A design whose core flops hang on fewer than ten clock nets has no
clock tree, and the check stops with 2. Both levels are timed with the
same functional SDC (``constraints/cls_slice_func.sdc``), which make
passes. The script writes ``clock_table.csv`` in
``LEVEL_BUILD/checks/clock_table`` and the level's generated document,
``doc/clock_table.rst`` for the slice and ``doc/clock_table_p1.rst`` for
the derivative. Its title names the level, and its header names the DEF,
its date and the checkout it was made from. The options ``--insertion``,
``--skew`` and ``--window`` change the limits, for a trial only.

3. Hold buffers and SLVT cells
==============================

Both scripts read the COMPONENTS of a DEF and the cells' LEF sizes and
classes. Fill, decap, tap and end-cap cells (LEF classes ``CORE SPACER``,
``CORE WELLTAP`` and ``ENDCAP``) are left out of every count and area,
because they carry no logic and the kit gives them in every threshold
voltage. Counting them would lower both shares. Tie cells are counted.

``scripts/hold_share.py`` counts the cells that the hold repair inserted,
which it names ``hold`` followed by a number (``hold21947``). Every such cell
must be a buffer or delay cell. Clock buffers, port buffers and the SRAM
clock buffers of the clock tree are not hold cells and are not counted.

``scripts/slvt_share.py`` counts cells by the suffix of their master
(``_L``, ``_R``, ``_SL``) and judges the share of SLVT cells by number, as
the specification states it. The share by area is printed beside it.

4. Equivalence
==============

``make equiv`` (``tools/equiv.mk``) proves the last netlist of the layout
equal to the RTL. The netlist is ``6_final.v`` of the final stage. Before
that stage has run, ``scripts/write_netlist.tcl`` writes one without fill,
tap and decap cells from the ECO stage's ``5_route.def``, or else from
``3_place.def``. ``EQ_NETLIST=FILE`` checks another netlist. The reference
is written from the RTL files of the level's design JSON with its
``PIPES``, ``SCAN_CHAINS`` and defines, and the synthesis stages serve as
hints. The check runs in ``LEVEL_BUILD/equiv/last``. Both clocks are
listed, with no check of glitches on clocks and resets, because the two
clocks are asynchronous. Scan is compared in functional mode with
``scan_en`` held at 0, and ``scan_out`` is taken off the reference and off
a copy of the netlist (``scripts/drop_outputs.py``). The SRAMs are compared
at their pins. Only exit 0 passes, and 2 means that no answer was found in
the time budget of one hour.

5. Routed layout
================

The ECO stage takes the routed layout through three steps: rounds of
repair and incremental routing (``flow/eco.tcl``), a threshold repair
(``flow/eco_vt.tcl``) and a threshold recovery (``flow/eco_power.tcl``).
The last two change only the threshold voltage of cells, and the final
stage reads what the third one writes.

5.1 Router markers and slack
----------------------------

``scripts/route_check.py`` judges the layout that the ECO stage leaves for
the final stage, and CI runs it. With ``--drc`` it reads the router's last
report (``5_4_eco_drc.rpt``) with the die and pins of the stage's DEF
(``5_route.def``), and fails on any marker. The router counts the notch of
the L as an obstruction, so each pin that ends on the notch edge carries
two markers against it, which no wire can mend and which the sign-off
router check does not report (run notch-1). These are counted and printed
but not judged. With ``--slack`` it reads the last slack line of the
threshold recovery's log (``5_6_power.log``), the stage's last step, taken
with that step's extraction, and fails on negative setup or hold slack, or
on a log without such a line.

A marker is left out only if its sources are exactly the net of one pin
and ``obstruction:``, the pin is placed in orientation N on M4 or M6 with
its east end on the notch edge, between the notch's foot and the top of
the die, and the marker has one of the two forms below. Each pin may have
one marker of each form.

=========================  =========================================  ==========================================
Rule                       x                                          y
=========================  =========================================  ==========================================
``Short``                  the notch edge, one database unit either   the pin's own span
                           side
``Lef58SpacingEndOfLine``  the notch edge                             the pin's span and 0.04 um (the rule's
                                                                      ``WITHIN``) beyond each side
=========================  =========================================  ==========================================

A pin that stops short of the edge gets other markers, which are judged.
A pin that stops 0.072 um or more short of it gets none, and
``scripts/check_floorplan.py`` fails it because it no longer reaches the
edge.

5.2 Wiring
----------

The router's report does not list every fault of the wiring. The detailed
route of run power-1b left 308 opens and dead ends on 40 nets that its
report did not show, and only the ECO stage's rerouting of those nets
mended them. The ECO stage therefore runs the layout tool's wiring
check (``tools/wiring_check.tcl``) on the routed layout before its first
round and after every routing of each round. Each fault counts as a
router violation, and its net joins those whose wires are removed and
routed again. A round with a fault left is never taken as the stage's
result.

The threshold repair runs the check before and after its swaps, and stops
the stage with an error that names the nets if any fault is left after
them, so a layout with an open never reaches the final stage. The repair
also takes back every change of cell size that it made, because the
routed wires may miss the pins of a cell of another size. In power-1b it
made a BUFx4f LVT into a BUFx5 SLVT, whose input wire then missed its pin
and stopped the final extraction. The threshold recovery keeps every
cell's size, so no wire changes there.

5.3 Threshold recovery
----------------------

The recovery raises the threshold voltage of cells that have setup slack
to spare, first from SLVT to LVT and then from LVT to RVT, which lowers
their leakage and internal power. Each pass is judged on the step's own
extraction, with setup at WC and hold at BC. Its guards are listed below.

===========  ================================================  =============================================
Guard        Rule                                              When broken
===========  ================================================  =============================================
Kept cells   cells with a pin on a clock net, clock gates,     never swapped
             flops, SRAM clock buffers and dont_touch cells
Candidates   worst setup slack through the cell's outputs of   the cell keeps its flavour
             25 ps or more, and a slower flavour of the same
             size in the kit
Setup floor  no path through a swapped cell under 15 ps of     the swapped cells on such paths go back, for
             setup slack, judged on the worst path of every    up to 12 rounds
             endpoint under the floor
Each pass    worst setup slack no lower than the lesser of     every swap of the pass is undone
             15 ps and its value before the step, and total
             negative slack no more than 0.1 ps worse
Slew         no more pins over their slew limit than before    the swapped drivers of the nets over their
                                                               limit go back
Whole step   hold slack not negative, and setup and slew as    every change of the step is undone
             above
===========  ================================================  =============================================

The floor is the 15 ps setup margin of the threshold repair before it.
In run power-1d the floor followed a negative worst slack down, every swap
stood, and the total negative slack grew from -1,508 to -11,813 ps. In run
power-1j the endpoints that already missed filled the list of paths that
the step read, and every SLVT swap was undone. The step now reads one path
for each endpoint under the floor.

The last guard leaves setup no lower than the lesser of 15 ps and its value
after the threshold repair, and hold not negative. The recovery prints its
figures in ``5_6_power.log``, which the routed slack check reads.

6. Clock gates
==============

Every clock gate of either level is an instance of the ``clock_gate``
wrapper, whose ICG cell takes ``enable`` and ``test_enable`` (``scan_en``)
and drives ``gated_clk``. ``make gate-check`` (``scripts/gate_check.py``)
simulates the RTL with the kit's model of the cell and binds a monitor
(``scripts/gate_monitor.sv``) to the wrapper module. Every instance is
found this way, so a gate added to the RTL later is checked with no edit to
the check. The monitor holds both enables while the clock is low, as the
cell's latch does, and judges each rising edge by the values held. Edges
with ``test_enable`` high are not judged.

The harness (``scripts/gate_check_tb.sv``) instantiates the level's top
module, which the script names by the macro ``DESIGN_TOP``, with the
level's ``PIPES`` and ``SCAN_CHAINS``. It drives the top's ports alone, and
its bus master models the interconnect's HREADY. It runs the steps below
after both resets, with 400 idle core cycles after each.

======  =============================================================================
Step    Traffic
======  =============================================================================
1       no keys and no commands
2       keys on every lane in every cycle for 200 cycles
3       keys on 30% of lanes for 300 cycles
4       TABLE_CLEAR (256 forced slots)
5       NODE_WRITE of four L1 leaves and of a root that cuts dst port bits 15:14,
        then ACTION_WRITE
6       RULE_INSERT of a wildcard rule into the four buckets
7       BUBBLE_LIMIT written with its reset value, then READ, DEFAULT_WRITE,
        RULE_DELETE and RULE_INSERT while keys come on 50% of lanes for 12,000
        cycles
8       ``scan_en`` high for 16 cycles
======  =============================================================================

The counts kept for each gate are listed below.

==========  ==================================================================
Count       Definition
==========  ==================================================================
closed      core cycles whose rising edge found the held enable and test
            enable low
passed      rising edges of ``gated_clk`` in such cycles
open        rising edges of ``gated_clk`` with the held enable high
closings    closed cycles that follow an open one
in unit     closed cycles in which the unit gate was open, for a gate that
            has one
==========  ==================================================================

The unit gate of a gate is the one named ``u_clock_gate`` in the nearest
enclosing instance that has one (a pipeline or the update engine). A
register gate takes ``clk_core`` and its unit gate's enable ANDed with its
own, so an own enable stuck high leaves it closing whenever the unit gate
closes. The ``in unit`` count judges it by the cycles in which the unit
gate is open, as the closed count did while it stood behind that gate.

The check fails (exit 1) if a gate passes an edge while closed, is closed
in fewer than 100 cycles, or in fewer than 100 while its unit gate is open,
never opens, or never closes again after it has opened, if an enable is
unknown in a counted cycle, or if no gate is found.
It also fails if a command ends with a code other than OK or with another
COUNT than the table gives, or if the keys taken and the results differ in
number. A bus transfer or command that does not end stops the run at once.
A missing file or model, or a simulation that ends without a verdict or
takes over 600 s, ends in 2. ``GATE_WRAPPER=FILE`` runs the check with
another copy of the wrapper.

The BUBBLE_LIMIT write of step 7 is there for the limit gate of the slave,
whose enable is otherwise high only in reset. Without it the check failed
on the RTL of release 1.3 with that gate as never opening. On the release
RTL (commit 633d2f0) it printed the lines below in about a second (21 rows
of the register gates left out).

.. code-block:: text

   gate_check: gate                                   closed   passed       open closings  in unit
   gate_check: u_ahb.u_limit_gate                       6164        0          1        1        .
   gate_check: u_update.u_clock_gate                    9591        0      12115       12        .
   gate_check: u_dealer.u_request_gate                 21432        0        274      274        .
   gate_check: gen_pipe[0].u_pipe.u_clock_gate          4750        0      16956       16        .
   gate_check: gen_pipe[0].u_pipe.u_slot_gate          14409        0       7297      278     9659
   gate_check: gen_pipe[1].u_pipe.u_clock_gate          4869        0      16837       19        .
   gate_check: gen_pipe[1].u_pipe.u_slot_gate          15702        0       6004      280    10833
   gate_check: gen_pipe[1].u_pipe.u_root.u_root_gate      21705        0          1        1    16836
   gate_check: 12547 keys taken, 12547 results, 12 commands
   gate_check: PASS, 29 gates, seed 1

The derivative has 25 gates, the slice's without the four of pipeline 1.
With ``LEVEL=cls_slice_p1``, on the same RTL and the checks of commit
866e1f0, it printed the lines below in under a second (19 rows of the
register gates left out). Its single lane takes about half the keys of the
slice's two.

.. code-block:: text

   gate_check: gate                                   closed   passed       open closings  in unit
   gate_check: u_ahb.u_limit_gate                       6164        0          1        1        .
   gate_check: u_update.u_clock_gate                    9420        0      12286       12        .
   gate_check: u_dealer.u_request_gate                 21432        0        274      274        .
   gate_check: gen_pipe[0].u_pipe.u_clock_gate          4752        0      16954       16        .
   gate_check: gen_pipe[0].u_pipe.u_slot_gate          13003        0       8703      276     8251
   gate_check: gen_pipe[0].u_pipe.u_root.u_root_gate      21705        0          1        1    16953
   gate_check: 6258 keys taken, 6258 results, 12 commands
   gate_check: PASS, 25 gates, seed 1

``make gate-check-bad-inputs`` (``scripts/gate_check_bad_inputs.py``) runs
the check on five spoiled copies of the wrapper, the monitor or the
pipeline, and fails unless the check fails on each with exit 1, on the
gates and for the reason that the case expects. The cases that spoil one
pipeline take the level's last one, which is pipeline 1 of the slice and
pipeline 0 of the derivative. The cases are listed below.

=====================================  ==========================================  ======================================
Spoiled input                          Gates expected to fail                      Reason
=====================================  ==========================================  ======================================
``ENA`` of the wrapper tied to 1       every gate listed                           edges passed while closed
``ENA`` held at 1 in the last          the last pipeline's ``u_clock_gate``        edges passed while closed
pipeline's gate alone
the monitor without its ``bind``       none                                        no ``clock_gate`` instance found
every pipeline's busy flag held at 1   every pipeline's ``u_clock_gate``           never closes after it opened
once set
the last pipeline's slot busy flag     the last pipeline's ``u_slot_gate``         closed in fewer than 100 cycles while
held at 1                                                                          its unit gate is open
=====================================  ==========================================  ======================================

The simulation has no delays, so the check judges the function of each gate
against its own enable. It does not judge glitches or the timing of the
enable at the cell, which the timing checks of the clock gates cover, nor
whether an enable is as low as the logic allows, beyond the closings asked
for above.

7. Checks seen to fail
======================

Each check was run on a bad input once, with the result below.

==============  ========================================================  ======================================
Check           Bad input                                                 Result
==============  ========================================================  ======================================
Clock table     a DEF with one SRAM clock pin taken off its net           exit 1, the SRAM named as unclocked
Clock table     the placed DEF, before the clock tree                     exit 2, no clock tree
Hold buffers    a DEF with every buffer and inverter named as a hold      exit 1, 16.64% of cell area
                cell
Hold buffers    a DEF with NAND gates named as hold cells                 exit 2
Hold buffers    a DEF cut short                                           exit 2, components missing
SLVT cells      a DEF with every RVT cell made SLVT                       exit 1, 84.92% of cells
Equivalence     the placed netlist with one NOR2 changed to an OR2        exit 1, not equivalent
Equivalence     a placed netlist older than the RTL                       exit 1, not equivalent
Router DRC      final-14's report with an end-of-line marker of a signal  exit 1, 1 marker judged, 486 on the
                wire on the notch edge added                              notch edge left out
Router DRC      final-14's report with a second Short on one key pin      exit 1, 1 marker judged
Router DRC      the report of a test layout whose key pins stop 1 nm      exit 1, 486 markers judged
                short of the notch edge
Router DRC      final-14's report cut short inside a marker               exit 2, a marker not parsed
Router DRC      a DEF cut short before its pins                           exit 2
Wiring          the detailed route of run power-1b                        308 opens and dead ends on 40 nets,
                                                                          none of them in the router's report
Routed slack    the ECO log of run final-1                                exit 1, setup -46.6 ps
Views           a LEF without the ``key_ready`` pin and with the notch    exit 1, the pin named as missing and
                obstructed                                                the obstruction at 100% of the box
Views           the views without the FF parasitics                       exit 2, the file named
Integration     a key input budget of 290 ps                              exit 1, setup -0.26 ps at
                                                                          ``key_valid[1]`` at SS
Integration     timing models without the derate step                     exit 1, 625 figures past 2 ps
Integration     ``key_tuple[5]`` moved 3 um into the slice in the LEF     exit 1, 3 router violations
Spare cells     a final DEF with one input of a NAND2 spare left open     exit 1
Scan shift      release 1.2's chain order with the patch's two flops      exit 1, 2 mismatches
                swapped
Views           the abstract with ``ahb_hrdata[1]`` moved by 0.054 um     exit 1, the pin named
Clock gates     a wrapper with ``ENA`` tied to 1                          exit 1, edges passed while closed in
                                                                          all 29 gates of the slice and all 25
                                                                          of the derivative, and every command
                                                                          ABORTED
Clock gates     a wrapper that holds ``ENA`` at 1 in the last pipeline's  exit 1, 4,869 edges passed in pipeline
                gate alone                                                1's gate of the slice and 4,752 in
                                                                          pipeline 0's of the derivative, the
                                                                          others clean
Clock gates     the monitor without its ``bind``                          exit 1, no gate found
Clock gates     the RTL with every pipeline's busy flag held at 1         exit 1, every pipeline gate never
                                                                          closes after it opened, at both levels
Clock gates     the RTL with the last pipeline's slot busy flag at 1      exit 1, its slot gate closed in one
                                                                          cycle while the pipeline gate was
                                                                          open, at both levels
Clock table     the derivative's first final DEF judged with the slice's  exit 1, 22 SRAMs found, 44 expected
                two pipelines
Spare cells     the same DEF judged with the slice's two pipelines        exit 1, the 120 spares of pipeline 1's
                                                                          clusters missing
Reset           the RTL with the dealer's ``key_ready`` flop holding its  exit 1, ``key_ready`` unknown in 24
                value in reset                                            samples, at both levels
Scan shift      release 1.3's final netlist judged with the derivative's  exit 2, 24 chains in the chain file
                15 chains
Scan shift      release 1.3's final netlist with its chain file cut to    exit 2, ``scan_in`` 24 bits wide
                15 chains, judged with 15
Views           the derivative's first views judged with the slice's two  exit 1, the eight lane buses and both
                pipelines and 24 chains                                   scan buses of the wrong width
Integration     the derivative's first views with a key input budget of   exit 1, setup -5.79 ps at
                300 ps                                                    ``key_valid[0]`` at SS
==============  ========================================================  ======================================

The first scan shift row was seen on release 1.2's layout, and
``make release-1.2-signoff`` rebuilds and judges that input again in the
release's own tree. The abstract with ``ahb_hrdata[1]`` moved is judged by
every ``make views-compare``, and the five spoiled inputs of the clock
gates by every ``make gate-check-bad-inputs``, at the level that it runs. Each job of ``make formal``
carries a false property of its own, which must fail for the target to
pass (runs mutants-4 to mutants-7).

The views check (``scripts/check_views.py``) and the integration check
(``make integration``) are described in the integration document, section
2, and their failing runs in run integration-1.

8. Table read-back
==================

``make readback`` (``scripts/readback_check.py``) writes a pattern and its
complement into each table SRAM of each copy over the AHB slave, reads
each entry back from each copy with READ and compares. The harness
(``scripts/readback_tb.sv``) instantiates the level's top with the SRAM
models of ``sim/macros``, as the gate check does, and offers no keys. After
both resets and a TABLE_CLEAR it writes the entries listed below. The two
entries of each SRAM hold a random pattern from the seed and its
complement, so each data bit is written and read at both values.

========  ===============  ==================================================  ==========================
Table     SRAMs of a copy  Entries written                                     Commands
========  ===============  ==================================================  ==========================
L1, L2    one each         two addresses                                       NODE_WRITE, READ target 1
                                                                               or 2
L3 to L5  two banks each   two addresses in each bank (bank = address bit 8)   NODE_WRITE, READ target 3
                                                                               to 5
buckets   ten              all eight slots of two buckets, written twice       RULE_WRITE, READ target 6
actions   four banks       two indices in each bank (bank = index bits 9:8)    ACTION_WRITE, READ target 7
========  ===============  ==================================================  ==========================

The first bucket holds eight valid rules in ascending index, as software
keeps a bucket, and the second their complements, which are all invalid.
After the first read-back every rule is written again over itself, from
slot 7 of the second bucket down, and the rules are read back once more.
Such a rewrite reads a valid rule with the new rule's own index, so the
bucket's delete marks are set while the other slots must keep their rules.
Last, after a second TABLE_CLEAR, the root is written ten times to cut
each of the five fields into four, with cut 0 and then with cut 1, on the
field's top two bits. Its four children are L1 leaves to buckets of their
own. A wide rule (every field open) must then insert with COUNT 4 into
slot 0 of all four buckets, and a narrow one (the cut field's top bits at
2) with COUNT 1 into slot 1 of child 2's bucket alone. Both slots of the
four buckets are read back from every copy. The slice reads entries back
272 times in 399 commands, and the derivative 136 times in 263. Each
command is polled until STATUS.busy falls and must end with code OK. Each read compares all five RDATA words, so the bits above an
entry's width must read 0. A mismatch names the entry, the copy, the bits
that differ and both values, as below.

.. code-block:: text

   readback: MISMATCH L4 bank 0 address 52, copy 1, bits 19, wrote 0x38c1ec143c487450, read 0x38c1ec143c407450

The check fails (exit 1) on a mismatch, a code other than OK, an ERROR
response, a transfer or command that does not end, or the harness's
watchdog of 200 us of simulated time. A missing file, a log with no
verdict or more than one, a line of the log that is not understood, or a
simulation that takes over 600 s ends in 2. On the RTL of release 1.6 the
slice and the derivative printed the lines below, each in about a second.
Seeds 2 to 4 passed at both levels too, as did the bad inputs below at
each of them.

.. code-block:: text

   readback: 40 entries written, 272 read back from 2 copies, 399 commands
   readback: PASS, 40 entries in 2 copies, seed 1

   readback: 40 entries written, 136 read back from 1 copy, 263 commands
   readback: PASS, 40 entries in 1 copy, seed 1

``make readback-bad-inputs`` (``scripts/readback_bad_inputs.py``) runs the
check with each fault that the harness applies on ``+fault=NAME``, and
fails unless the check fails on the expected entry and copy alone. A stuck
bit must differ in that bit alone, with the written value opposite to the
stuck one, once for a node or action entry and once or twice for a rule,
which is read before and after the rewrite. The faults are listed below. The last pipeline is pipeline 1 of
the slice and pipeline 0 of the derivative.

===========================  ====================================  ========  ===================================
Fault                        Stuck bit                             Pipeline  Mismatch expected
===========================  ====================================  ========  ===================================
``node_write_bit19_low``     ``wd_in[19]`` of L4 bank 0 at 0       last      bit 19 of the L4 bank 0 entry
                                                                             written with 1
``bucket_write_bit40_high``  ``wd_in[40]`` of bucket SRAM 3 at 1   0         bit 104 of slot 2 of the bucket
                                                                             written with 0
``action_write_bit13_high``  ``wd_in[13]`` of action bank 2 at 1   0         bit 13 of the bank 2 action
                                                                             written with 0
``node_read_bit45_low``      ``rdata[45]`` of L2 at 0              last      bit 45 of the L2 entry written
                                                                             with 1
``bucket_shift_slot4``       slot 4's ``take_next`` set by the     last      slot 4 of the first bucket, once,
                             delete marks on every write                     with only bits of slot 5 added
``region1_dst_open``         cut 1's region takes dst IP's open    engine    the wide insert of cut 1 on dst IP
                             bits for field 3 and none for dst IP            short of 4 buckets, and mismatches
                                                                             in its buckets alone
===========================  ====================================  ========  ===================================

The first and the last two are mutants that survive the testbench. The
testbench's memories run fills node bits 22:0 with the level, the address
and random bits, so bit 19 is address bit 8, which is 0 in all bank 0
nodes of L3 to L5. The last holds ``delete_q`` at 1 in slot 4's
``take_next``, which no write sees unless the bucket read before it holds
the new rule's index in slots 0 to 4, as a rule written over itself does.
Written from slot 0 up, slot 4 was repaired by its own rewrite and the
check passed, so the rewrite runs from slot 7 down. The last moves the
case arm of dst IP in the open-bit select of cut 1's region to field 3,
so a dst IP prefix under cut 1 is taken as full length. The testbench
inserts no such rule. Each fault failed as expected at both levels.

A force on a macro's ``wd_in`` pin holds the whole net behind the port in
the simulator, which reaches all node SRAMs of the pipeline, or all four
action banks. Forced so, the first fault gave 8 mismatches (L1 to L5 of
pipeline 1) and the action fault 4. The harness therefore holds each write
fault only while its macro has ``ce_in`` and ``we_in`` high, which no other
macro on the same write bus has in that cycle, and forces a read fault on
the wrapper's ``rdata``.

The check judges data bits only. Address bits are covered by the
testbench's memories run, and the lookup's own reads of the SRAMs by its
key traffic.
