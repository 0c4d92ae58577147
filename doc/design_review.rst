.. ---------------------------------------------------------------------------
.. design_review.rst : plan review findings and their coverage
.. ---------------------------------------------------------------------------

===============
Design review
===============

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete
failing case, and the plan was changed for each. The last column names the
testbench run (``+test=NAME``), flow run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A bucket read-modify-write fought the key path for the bucket
       register. With the read slot at E12 on edge n and the write two
       cycles later, the key between them had to load its bucket on the
       same edge that the shifted bucket needed, so either the update or
       that key's match was lost.
     - high
     - The shift sits between the bucket register and the SRAM write data,
       and the register is never changed in place. The two slots are exactly
       two cycles apart and paced as one unit.
     - ``+test=bucket_rmw``
   * - 2
     - Latency was counted as 18 while the stage table gave 19, so a key
       accepted in cycle 100 returned in cycle 119.
     - medium
     - The action output goes through the lane merge straight into the
       output flops at E17. Latency is counted from the transfer cycle.
     - exact-latency check on every result in every run, and
       ``FIGURE latency_cycles`` of ``+test=workload``
   * - 3
     - The node cut did not fit one cycle. SRAM output, field select,
       shift, combine, add and bank mux came to about 520 ps of cells at SS
       against about 445 ps available.
     - high
     - The cut is split over two edges. The cut edge registers the indices,
       child base and flags, and the read cycle combines, adds and decodes
       the bank. Latency is unchanged.
     - placed timing at SS of the cut and read paths (runs/), and
       sign-off setup at SS of the routed layout (runs signoff-3 and
       signoff-4), where no path of the node cut or read cycle misses
   * - 4
     - Clock gates blocked the synchronous reset. An idle pipeline kept its
       old root through a reset, so the first key after it could hit, and a
       root cleared to a miss had no encoding.
     - high
     - The synchronized reset is ORed into the enable of every gate of its
       domain that stands above a register with a reset. The node word has
       an empty bit, and a core reset clears the root to an empty leaf.
     - ``+test=core_reset`` (first key after reset misses), four-state
       reset simulation
   * - 5
     - A core reset during a command could run it twice. The core left
       reset with its request synchronizer rising from 0 and took the old
       request as new, while the fabric reported ABORTED.
     - high
     - After its reset the core waits until the fabric has seen
       ``core_ready`` low and dropped its request. The fabric ends a pending
       command as ABORTED by its own view of ``core_ready``.
     - ``+test=core_reset_handshake`` (reset at each handshake phase)
   * - 6
     - The first AHB access after a fabric reset was lost. The synchronized
       reset releases two edges after the port, so an address phase in that
       window was taken by flops still in reset and answered OKAY.
     - high
     - The address phase is sampled without reset, and a transfer that
       arrives while the synchronized reset is active is held with
       ``ahb_hreadyout`` low, then completed.
     - ``+test=fabric_reset``
   * - 7
     - A fabric reset could clear the operands while the core copied them,
       and a stale completion could be taken as the result of a new READ.
     - high
     - Operand and command registers have no reset. After a fabric reset
       the slave takes no command until the core's acknowledge and busy
       are low.
     - ``+test=fabric_reset`` (during NODE_WRITE and RULE_DELETE)
   * - 8
     - Update reads took key slots. A RULE_DELETE cost 257 slots in every
       pipeline and a wildcard RULE_INSERT about 2,800.
     - high
     - Reads use bubbles and cost no key. Only writes are forced, and a read
       is forced only after waiting BUBBLE_LIMIT cycles.
     - ``+test=workload`` (refused keys against forced slots),
       ``+test=bubbles``
   * - 9
     - DUPLICATE was promised for any index already present, but only the
       overlapped buckets are read.
     - medium
     - DUPLICATE covers the overlapped buckets only, and software deletes an
       index before inserting it again.
     - ``+test=tree_updates``
   * - 10
     - The cut width was stated as ``count`` bits while the address formula
       used ``log2 count`` bits, and the bit order was not given.
     - low
     - A cut's index is the ``log2 count`` bits whose least significant bit
       is at the bit position.
     - reference model self-test, ``+test=random_nodes``, ``+test=cases``
   * - 11
     - Macro rows covered the middle of the south edge, and the west
       macro column blocked M4 pins for the AHB slave.
     - medium
     - A macro-free window of about 40 um at the middle of the south edge,
       and AHB and scan pins on M6 over the west column.
     - floorplan check script in CI, first placed layout
   * - 12
     - SRAM clocks 30 to 50 ps early at SS are only 15 to 26 ps early at FF,
       short of the SRAMs' 55 ps input hold.
     - medium
     - Logic in front of the address and write-data pins pays most of the
       hold, and one hold cell is budgeted for each remaining flop-driven
       input.
     - clock table at SS and FF, hold-buffer share script, and sign-off
       hold at FF of the routed layout (run signoff-4)

2. Second review
================

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - RULE_INSERT reported success while skipping empty leaves, so keys in
       such a leaf missed a rule that matches them. After a core reset the
       root is an empty leaf, so an insert changed nothing and said OK.
     - high
     - The walk stops at the first overlapping empty leaf, writes nothing
       and returns EMPTY_LEAF with that node's level and address.
     - ``+test=tree_updates`` (empty leaf), ``+test=core_reset``
       (insert after reset)
   * - 14
     - After a 4-cycle core reset the core's reset request synchronizer
       read low, so the core took the old request as new while the fabric
       reported ABORTED. The late acknowledge could then end the next
       command.
     - high
     - The handshake synchronizers have no reset. The core keeps
       ``core_ready`` low and takes no request until the fabric has
       confirmed, through a synchronizer, that it saw ``core_ready`` low
       and dropped its request, and it reads that confirmation only 11
       cycles after its reset, so that one left from an earlier reset is
       not taken (R34).
     - ``+test=core_reset_handshake`` (short reset at each handshake
       phase, two close resets)
   * - 15
     - The default action had no source, crossing or reset value, so a miss
       could return any of three readings.
     - medium
     - A core-domain register set by DEFAULT_WRITE through the handshake
       and read back by READ. It is 0 after a core reset and unchanged by a
       fabric reset.
     - ``+test=core_reset`` (0 after a core reset), ``+test=fabric_reset`` (kept),
       ``+test=ahb_errors`` (written, read back, returned on a miss)

2. Layout findings
==================

A read-only review of commit bdd3152 (the README, the floorplan and check
documents, the run records, the sign-off configuration, the constraints and
the routed picture) raised the findings below. Each names the run or check
that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - No.
     - Finding
     - Change
     - Covered by
   * - L1
     - Pipeline 1's bucket SRAMs stood in two groups of five on either side
       of the window, about 110 um apart, and the paths between them carried
       the worst setup slack of final-1, final-10 and signoff-4 to signoff-6.
       The bottom slots of W1 and W2 held no macro.
     - Both pipelines' buckets fill the west leg, each as one group, and
       the node levels of both stand in the south leg in data-flow order
       (``doc/floorplan.rst``, section 3).
     - runs final-15 to final-17 (``runs/final-17.rst``), the floorplan
       check
   * - L2
     - One update rule register fed the write data of every bucket SRAM of
       both pipelines (final-10, signoff-5).
     - Each pipeline has its own copy, loaded with the same value (commit
       864369e).
     - the testbench, mutants and equivalence on that commit, and the
       synthesized netlist's register count
   * - L3
     - The flow read the worst paths up to 15 ps more optimistic than
       sign-off, and closure rested on the best of three ECO rounds.
     - The two extractions were compared net by net and over the worst
       endpoints. The ECO rounds now count setup as clean from 10 ps.
     - run rc-1 (``scripts/rc_compare.py``, ``scripts/slack_compare.py``)
   * - L4
     - The outline was larger than the 63% box because the south leg was
       to stack a bucket over a node SRAM. The locked limits now bound the
       die area to 102,464 um2.
     - The outline is the 392.04 x 261.36 um box (102,464 um2). The south
       leg holds three node SRAMs to a column, with two rows of supply rails
       through it.
     - the sign-off goal on ``die_area_um2``, run final-17
   * - L5
     - The route check left out 486 router markers on the notch edge.
     - The cause is the router's own obstruction outside a polygon die. The
       exclusion is narrowed to each key pin's end-face Short and
       end-of-line marker.
     - run notch-1, ``make route-drc``
   * - L6
     - Mutants survived (27 of 30 caught, 18 of 20 in control logic).
     - Each survivor has a test, or is listed with the reason no test can
       reach it. Two are now caught, and three are listed.
     - run mutants-1 (``runs/mutants-1.rst``)
   * - L7
     - CI's run script named the four flow tools, the floorplan document
       said the static drop was not measured, and the README gave "met" for
       the fabric clock.
     - The tool check is a target in ``tools/``, the floorplan document and
       README give the figures.
     - ``make tool-check``, the README's target table

3. Release 1.0 findings
=======================

The findings on release 1.0 and what covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding
     - Response
     - Covered by
   * - R1
     - The bench was judged on one draw of mutants. Seed 2 caught 25 of
       30 (83.3%) and 17 of 20 in control logic.
     - Tests by class: every address bit against every prefix length in
       each slot of both pipelines, random rules at every insert position,
       core resets through a rule write's slots, every cut count at every
       bit position of the region computation, child addresses at every
       level, deletes read back, and read data over resets and pacing.
       The default draw catches 29 of 30, seeds 2 and 3 28 of 30 each, and
       every remaining survivor is listed with its reason.
     - runs mutants-2 and mutants-3 (``runs/mutants-3.rst``)
   * - R2
     - The south leg's restored supply rows had no M1 to M2 vias and sat
       under a soft blockage, and placement slack fell to -28.9 ps.
     - The tap step runs with no halo in y, so the band rows stay whole,
       get taps and vias. The threshold (0.42 to 0.43 um) is in the
       floorplan document, section 5. Placement sees the planned SRAM
       advance. The remaining -21.8 ps came from pipeline 0's key stages,
       placed 100 um from its level SRAMs. A placement region beside the
       level 3 and 4 SRAMs guides those stages in global placement, and
       placement reads +23.3 ps (floorplan document, section 6).
     - runs final-20, final-21 and final-22, ``make place-slack``
   * - R3
     - SRAM clock windows stood at 58.0 ps at SS against 60.
     - The ECO stage retunes each SRAM clock buffer by size as well as
       flavour, and since run final-22d by the slack of the SRAM's own
       paths. The worst window was 49.8 ps at SS in run final-21 and is
       55.7 ps in the release layout, within the limit but over the aim
       of 50 ps. It is pipeline 1's bucket SRAM 7, whose launch and
       capture registers arrive from 327.6 to 371.4 ps. The SRAM's input
       hold needs its clock at least 20 ps ahead of its launch mean of
       342.1 ps, so no buffer brings the window under 49.3 ps there.
     - runs final-22 and release-1.1, ``make clock-table``
   * - R4
     - Nothing checked the LEF abstract's pin windows against the routed
       metal, and the views modelled the func mode only.
     - Pin window check against the routed layout, which every
       ``make views`` also runs on an abstract with widened windows, where
       it must fail. Shift-mode port models at SS and FF, and the
       integration check times the shift mode with stand-in scan
       registers.
     - runs integration-3, release-1.1 and views-2, ``make views``,
       ``make integration``
   * - R5
     - Nothing recorded whether DRC draws covered the SRAM gaps, the
       notch edge with the key pins or the L's inner corner.
     - The drc check ran at the default draw and at seeds 2 and 3, and
       ``scripts/drc_places.py`` lists the places that each draw covered.
       Windows drawn at seeds 4 to 13 reached one more 0.53 um gap. Four
       SRAM gaps (three of 0.53 um, one of 1.06 um) stay unjudged,
       because the sign-off command's windows cannot be aimed.
     - run release-1.1, section 4
   * - R6
     - Release 1.2 needs spare cells for a metal-only change.
     - Seven clusters of 60 spares with tie cells, 0.98% of the
       standard-cell area.
     - floorplan document section 7, ``make spare-cells``

4. Release 1.1 findings and risks of the patch
==============================================

The findings of the release 1.1 review and the risks of the metal-only
patch of release 1.2 are listed below with the test or run that covers
each. The patch's make targets belong to release 1.2's commit, which
``make release-1.2`` rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding or risk
     - Response
     - Covered by
   * - R7
     - Memory address aliasing. A mutant held bit 7 of pipeline 0's bucket
       address at 0 on bucket SRAM 6 alone, so buckets b and b+128 shared
       that SRAM's words, and no test told them apart.
     - A bench run writes every word of every node, bucket and action
       SRAM of both copies with contents unlike every other word of its
       SRAM, in one order, and reads each back through keys on both
       pipelines and through READ in another order. A stuck address bit
       of any one SRAM fails it, and the run caught the surviving mutant
       on the bench of release 1.1. It takes 396 us of simulated time,
       about 1 s.
     - ``+test=memories``, run mutants-4
   * - R8
     - A mutant held bit 3 of pipeline 1's ``op_q[12]`` at 0, and no test
       reached it.
     - The slot kinds that reach stage 12 with bit 3 set are action read,
       action write and the read half of a bucket write (codes 8 to 10).
       The compare changes only for code 11, which no slot ever carries,
       so no defined sequence reaches the mutant. On the RTL of release
       1.2 it is mutant 27 of seed 4, and a k-induction proof shows that
       every slot entering a pipeline has a code of 10 or less.
     - run mutants-4, ``make formal``
   * - R9
     - Survivors 91, 97 and 106 of seed 4 repeat classes with reasons
       already written.
     - Listed under seed 4 with their reasons: 97 holds a pipeline clock
       gate open, which costs only power, and 91 and 106 load the operand
       copy in cycles in which the fabric holds the operands and nothing
       reads the copy.
     - run mutants-4
   * - E1
     - The base of the patch is not the release 1.1 layout, for example
       built from the changed RTL or with a later flow script.
     - The base is built by release 1.1's own makefile from a tree
       exported out of its commit, and its final DEF must hash to the
       release's.
     - ``make base``, floorplan document section 8.1
   * - E2
     - The patch does not implement the new RTL.
     - The patched netlist is proved equal to the new RTL by the own
       equivalence check and by sign-off's equiv and rtl checks, and the
       bench runs on it in sign-off's gate-level simulation.
     - ``make equiv``, run eco-1
   * - E3
     - The router moves wires that the patch does not touch, clock trunks
       and the grid among them.
     - Every other net is frozen as special wiring in the scratch route.
       The patch-layers check fails on any change of a cell, a pin, the
       grid, a clock net or a shape on M8, V8 or M9, and sign-off's frozen
       check compares the layout with the release database.
     - ``make patch-layers``, run eco-1
   * - E4
     - A spare gate drives a long wire past the slew limit.
     - The first patch drove read data bit 1 across 142 um of M2 to M5 to
       the port's inverter chain, and its slew reached 414 ps at SS
       against 320. The patch now enters the word mux at its first gate
       beside the cluster, and the release chain carries the bit to the
       port as before.
     - run eco-1, sign-off electrical check
   * - E5
     - The two new flops break a scan chain or its order.
     - They join chain 22 of ``clk_fabric`` in the order that the patch
       wires, and the chain description is written from the patch. The
       scan-shift simulation passes with the new order and fails with two
       places swapped.
     - ``make scan-shift``, ``make patch-bad-inputs``
   * - E6
     - An input of a used spare is left floating, or a spare is wired
       other than the patch says.
     - The spare-cells check requires each used spare to carry exactly
       the patch's nets and every other spare to stay tied.
     - ``make spare-cells``, ``make patch-bad-inputs``
   * - E7
     - A rule is broken where the patch's wires run.
     - The sign-off DRC draws are matched against the changed nets, and
       the router's markers of the scratch route must be the release's
       own at the notch.
     - ``make patch-route``, run eco-1 section 5
   * - E8
     - The patch's wires and loads move timing or the clock table beyond
       release 1.1's margins.
     - Sign-off times the patched layout in func and shift at SS, TT and
       FF, and the clock tables of the base and the patched layout are
       compared at SS and FF. Setup at SS stays at +16.9 ps, hold at FF
       at +7.4 ps, and no clock figure moves by more than 0.1 ps.
     - run eco-1 section 5, run release-1.2
   * - E9
     - The hand-off views change where the top relies on them.
     - The abstract's pins and obstructions must equal those of the base
       layout's views, and the comparison fails on a moved pin. The
       timing models' changes are listed in the integration document,
       section 12, and the integration check passes at SS and FF in func
       and shift.
     - ``make views-compare``, ``make integration``, run release-1.2

5. Release 1.2 findings and risks of the power measures
========================================================

The findings of the release 1.2 review and the risks of the power measures
of release 1.3 are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding or risk
     - Response
     - Covered by
   * - R10
     - Mutant 105 of the seed 5 draw inverts ``forced_accept`` as the
       load condition of the dealer's ``level_q`` alone, and survives.
     - Harmless. The update engine holds ``upd_level`` from the cycle
       before its request to the last slot of a forced unit, so the
       mutated register equals the real one in every cycle that reads
       it. Proved by k-induction, with a false property that fails at
       step 7.
     - ``make formal`` (job ``level_hold``), run mutants-5
   * - R11
     - Mutant 4 of the seed 5 draw holds bit 0 of ``position`` at 1 in
       region 0's top sum, and survives.
     - A real fault: for a port cut at an even bit position it moves the
       wrap test up one bit, and an insert whose port range wraps there
       loses children. None of the bench's 956 inserts has such a range.
       The testbench is locked in this release, so the test (a root that
       cuts dst port bits 13:12 and an insert of 0x3F00 to 0x4100) is
       listed as open for the next.
     - run mutants-5, ``scripts/region_top_sweep.py``; open
   * - R12
     - Mutant 18 of the seed 5 draw holds pipeline 1's clock-gate enable
       at 1. The bench cannot tell a gate held open from a working one,
       and this release saves power by gating.
     - An own check simulates the RTL with idle periods and counts, for
       every instance of the clock-gate wrapper, the edges passed while
       its enable was low, and requires every gate to open and to close
       again. It fails on a gate held open.
     - ``make gate-check``, ``make gate-check-bad-inputs``
   * - R13
     - ``CTS_ARGS`` in the flow settings held ``-max_skew``, an option of
       the installed router alone.
     - The option moves to ``tools/tools.mk`` as ``CTS_TOOL_ARGS``, which
       the flow settings add to ``CTS_ARGS``.
     - ``flow/config.mk``, ``tools/tools.mk``
   * - R14
     - The clocking document's budget and measured table described an
       earlier layout.
     - Sections 7 and 8 are derived again from the layout of release
       1.3, with its run.
     - clocking document, sections 7 and 8
   * - R15
     - Release 1.2's metal-only patch was judged only by the ``[frozen]``
       table of the main sign-off configuration, which now judges the
       new layout.
     - ``make release-1.2`` builds release 1.2 from its own commit, the
       base layout and the patch included, and ``make
       release-1.2-signoff`` runs its own sign-off, ``[frozen]`` check
       included, in that tree. The build ran in run release-1.3 and its
       base hashed to release 1.1's; release 1.2's sign-off was not run
       again, and its run of record stays release-1.2.
     - ``releases.mk``, run release-1.3
   * - P1
     - A new clock gate stops scan shift, or breaks hold on the chains.
     - Every gate's test enable is ``scan_en``. The scan-shift
       simulation runs every chain through the routed netlist, and
       sign-off times the shift mode at SS and FF.
     - ``make scan-shift``, run release-1.3
   * - P2
     - A gated branch arrives later than the free ones, raising the
       insertion delay, the skew or the SRAM windows.
     - Each register gate takes the root clock with its parent's enable
       ANDed in, so no flop has two gates on its clock path, and the
       gates are SLVT ICGx2. Gates in series raised the insertion delay
       to 425 ps (run power-1d).
     - ``make clock-table``, run release-1.3
   * - P3
     - A gate's enable arrives after the gate's clock, which leads its
       flops by the depth of the branch.
     - Sign-off times every gate's enable at SS in func and shift.
     - run release-1.3
   * - P4
     - A threshold swap on the routed layout breaks setup at SS, a slew
       limit or hold at FF.
     - The recovery step keeps every path through a swapped cell above
       15 ps of setup slack, keeps the worst and total negative slack,
       takes back the drivers of nets over their slew limit, and undoes
       every swap if hold at FF fails. Sign-off times the result.
     - ``flow/eco_power.tcl``, run release-1.3
   * - P5
     - Flops behind different gates next to each other on a chain need
       hold buffers on their scan inputs.
     - The chains keep the flops of one gate together within each tile of
       12 um along the curve.
     - ``flow/scan_stitch.tcl``, ``make hold-share``

6. Derivative cls_slice_p1
==========================

The derivative of the specification, section 8, was reviewed in one pass
that had the requirements, the plan, the derivative's limits and the
released slice's documents and RTL, and that looked for what fails when
the design is built and run with ``PIPES`` = 1. Each finding was checked
against the files that it names.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The slice's bench fails every run at ``PIPES`` = 1. It expects
       CONFIG 0x0000_1202 where the RTL returns 0x0000_1201, drives and
       scores two lanes of ``key_valid``, so lane 1's keys are counted but
       never reach the design, and counts two keys for each full cycle,
       which doubles ``FIGURE keys_per_kcycle``.
     - high
     - The bench takes its lane count from the bench define ``TB_LANES``
       of the derivative's design JSON, and its port widths, expected
       CONFIG, full-cycle tests and key count follow from it.
     - every bench run at both levels, and the workload's key count
       checked against the keys that reached the results (run bench-p1,
       ``runs/bench-p1.rst``)
   * - D2
     - The slice's planned SRAM clock advance of 30 to 50 ps, with about
       22 ps of spread among the launch and capture flops and routing,
       leaves the 60 ps window. The slice measured 74 ps with a 53 ps
       advance (run final-4).
     - high
     - Each SRAM clock of the derivative is planned 20 to 30 ps ahead of
       its flops at SS, with the windows aimed at 50 ps.
     - the derivative's clock table at SS and FF, with the advance of each
       SRAM at SS (runs p1-layout-1 to p1-layout-4,
       ``runs/derivative-1.rst``, and release-1.4)
   * - D3
     - A throughput goal of 1,190 Mpps would pass a design that loses
       15.6% of its slots, while the rate may fall short of one key per
       cycle only by the slots that update writes take.
     - medium
     - The goal is at least 1,380 Mpps on the workload, above the
       1.19 Gpps of two 400G ports. At 709 ps that needs 979 keys per
       1,000 cycles, so at most 2.1% of the slots may be forced (interface
       specification, section 8.3).
     - the derivative's workload run and its throughput goal (runs
       bench-p1 and release-1.4)
   * - D4
     - The outline fits only just in width. The south leg's channels of
       14.5 um do not fit east of the window with two action and four
       node columns, and five bucket columns with 13 um channels take
       about 110 of the 120 um west of it.
     - medium
     - Channel widths are fixed first by the floorplan check. If the 22
       SRAMs and their channels can't stand in the 63% L, the box grows
       by whole rows to the smallest L of the same shape, and the
       utilization is recorded.
     - the floorplan check on the derivative's first floorplan (run
       p1-layout-1, ``runs/derivative-1.rst``), on every later one in CI,
       and on its final layout (run release-1.4)
   * - D5
     - The setting ``cells`` lets synthesis pass up to 1.5 times its
       value, so the ceiling of 90,000 lets through 135,000 cells.
     - low
     - Kept. ``cells`` is a ceiling of twice the level's estimate of
       45,000, as for the slice, because synthesis settings alone move the
       count by half. The measured size is recorded against the estimate
       (specification, section 8.2).
     - the sign-off size check, and the synthesis record (run
       p1-synth-1, ``runs/derivative-1.rst``)

7. Release 1.3 findings
=======================

The findings on release 1.3 and what covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding
     - Response
     - Covered by
   * - R16
     - The README and run record power-1 named pipeline 0's bucket SRAMs
       against the update engine's rule copy as the 60.0 ps SRAM window at
       SS. The clock table of release 1.3 shows it at pipeline 0's level
       3 bank 0 node SRAM, clocked at 298.8 ps, against a capture flop at
       358.8 ps that every node SRAM of the pipeline shares, while the
       bucket SRAMs' windows are 38.5 to 52.1 ps.
     - The flop is ``gen_pipe[0].u_pipe.ret_data[35]``, bit 35 of the
       pipeline's read return register behind ``u_return_gate``, whose
       input takes the read data of every node SRAM, and it is the latest
       flop of the layout. Both records name it, with its clock path in
       the routed layout and what would pull it in on a next layout of
       the slice, and so does the clocking document, section 8. The
       slice's layout stays as released, so the window stays at 60.0 ps.
       The derivative has the same register behind the same gate. There
       it arrives at 257.0 ps at SS at the most, 7.9 ps before the latest
       flop, a bucket register flop (run p1-layout-4).
     - the clock table of run release-1.3 (``make clock-table``), run
       power-1 section 6
   * - R17
     - Mutant 4 of the seed 5 draw is a real RULE_INSERT fault (R11),
       and no test of the locked bench reached it.
     - The bench is not locked in this release. A test inserts a rule
       with a dst port range of 0x3F00 to 0x4100 under a root that cuts
       dst port bits 13:12, and checks keys in each of the four leaves,
       in the bench of both levels.
     - that test in run tree_updates at both levels (run bench-p1,
       ``runs/bench-p1.rst``), and the mutant check at seed 5, which
       catches mutant 4 (runs bench-p1 and mutants-7)
   * - R18
     - The README's open list carried the mutant figures of release 1.2
       (runs mutants-4 and mutants-5) beside those of release 1.3.
     - The open list names the current release's items only, and the
       history stays in the run records.
     - the README, section 1
   * - R19
     - Setup at SS has 1.6 ps of slack on the slice at sign-off, against
       16.9 ps in release 1.2, on pipeline 1's level 4 node read into its
       cut index registers.
     - Kept open for the slice's next layout. The slice's layout,
       synthesized netlist and workload power stay as in release 1.3 in
       this release.
     - sign-off setup at SS (run release-1.3); open

8. Release 1.4 findings
=======================

The findings on release 1.4, and on the mutant draws at seeds 6 to 9 that
followed it, are listed below with what covers each. The mutant numbers
belong to their draw (run mutants-8).

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding
     - Response
     - Covered by
   * - R20
     - The derivative's outline stood as a goal of the project's own
       sign-off configuration.
     - The locked limits now hold it (``die_area_um2`` of 52,971 um2 at
       most). The locked file is copied in unchanged and the project's
       own goal is dropped.
     - sign-off ``lock`` and ``goals`` at the derivative (run
       release-1.4.1-p1)
   * - R21
     - Mutant 6 of seed 6, at both levels, holds bit 28 of the root's
       next value at 0, which is bit 5 of a root leaf's bucket pointer.
       No run wrote a root leaf whose bucket number sets bit 5.
     - Run tree_shapes ends with root leaves to buckets whose numbers
       set each pointer bit alone (0x01 to 0x80) and in its complement
       (0xFE to 0x7F), and 0xA5 and 0x5A, each bucket holding a wildcard
       rule with an index of its own, with keys checked at each.
     - run tree_shapes at both levels; the mutant check at seed 6 catches
       mutant 6 at both levels (run mutants-8)
   * - R22
     - Mutants 10 (slice) and 7 (derivative) of seed 6 feed the action
       unit's slot address from stage 6 of the slot pipeline in place of
       stage 14.
     - No input can make them differ. Every action command issues one
       slot, and the next command can change the address offered to the
       pipeline no sooner than the cycle after the slot's address
       reaches stage 6. Proved with an assumption on the command
       request that the fabric side's busy synchronizer gives at these
       clock periods.
     - ``make formal``, jobs action_address and action_address_p1 (run
       mutants-8, section 3.2)
   * - R23
     - Mutants 102 (slice) and 101 (derivative) of seed 6 hold the first
       flop of the core's ``seen_down`` synchronizer at 1, so the core
       leaves its down state after a reset without waiting for the
       fabric side to see it.
     - A real fault. After a short core reset the core could take a
       request that the fabric side then ends as ABORTED, and run it
       after the reset. Run core_reset_handshake now places the CMD
       write in each core cycle from about 7 ns before to 13 ns after a
       4-cycle core reset begins, and requires each write that completes
       within 10 ns after it to end ABORTED with the root still the
       empty leaf.
     - run core_reset_handshake at both levels; the mutant check at seed
       6 catches both mutants (run mutants-8)
   * - R24
     - Mutants 105 and 108 (slice) and 104 (derivative) of seed 6 change
       the slot gate's hint and its busy flag.
     - Each holds a clock gate open and moves no slot and no result (the
       traces of all 12 runs are equal with and without). The gate check
       fails on a copy of the RTL with each change.
     - ``make gate-check`` and ``make gate-check-p1`` on the copies, and
       the trace comparison (run mutants-8, section 3.3)
   * - R25
     - The draws at seeds 7 to 9 left survivors at both levels, among
       them real faults: a key bit stuck at one level's cut, the restart
       of cut 1 in the insert walk, the bus HREADY in the slave's address
       phase and the same-cycle IRQ_ENABLE write.
     - Each survivor has a test that catches it, a proof, or a reason.
       New tests: every key bit at every level's cut (tree_shapes), the
       cut 1 restart at every level from a low index with each bit set
       (tree_updates), and the AHB tests of run ahb_errors. New proof:
       job copy_request.
     - run mutants-8, with both bars held at every draw
   * - R26
     - The derivative's power breakdown counted 92,797 cells in its total
       row, while its rows add up to 28,965.
     - The script left out groups without power, fill and decap among
       them. It now lists every group with cells. Release 1.4's table
       keeps its figures, with a dated note and the missing rows.
     - ``scripts/power_breakdown.py``; run release-1.4, section 3
   * - R27
     - The derivative's walk runs east through the node levels and back
       west to the buckets, 150 to 250 um, at +11.0 ps of setup.
     - The worst path of each leg is named in the floorplan document,
       section 9.4: 139.6 ps from level 5 to the bucket registers and
       118.6 ps from the bucket address to the SRAMs at SS. The worst
       setup path is the rule write into the west leg. The layout does
       not change.
     - ``make return-paths-p1`` on the layout of run release-1.4-p1

9. Release 1.4.1 findings
=========================

The findings on release 1.4.1, from the mutant check at seed 10 and from
the review of its proofs and DRC, are listed below with what covers each.
The mutant numbers belong to their draw (run mutants-9).

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding
     - Response
     - Covered by
   * - R28
     - Slice survivor 12 of seed 10 (and derivative survivor 9) holds the
       load enable of the result registers in ``rtl/cls_merge.sv`` at 1,
       so lane 0's ``res_index`` loads 0 in cycles without a result.
     - The interface specification, section 3.1, leaves the result
       fields undefined while ``res_valid`` is low, so no test can see
       it, and the traces of all 12 runs are equal with and without it.
       The result flops have no clock gate, and the enable sits in their
       data logic, so no clock edge is added. Measured on the release
       layout with the workload's activity, the change costs 2.27 uW at
       SS for all 118 result flops (0.014% of the 15.80 mW outside the
       SRAMs).
     - run mutants-9, sections 3.2 and 4
   * - R29
     - Derivative survivor 31 of seed 10 takes level 4's slot address
       from ``addr_q[0]`` in place of ``addr_q[8]``.
     - Proved equal: both stages hold the same address whenever stage 8
       holds a level 5 node slot, in every pipeline of both levels. The
       proof rests on the assumption of R30.
     - ``make formal``, jobs node_address and node_address_p1 (run
       formal-16, section 2)
   * - R30
     - The proofs action_address, action_address_p1 and those of R29
       assume that a command request rises only 3 or more core cycles
       after core busy falls, and nothing checked that.
     - Job request_gap proves it on the slave, the core's command side
       and both reset synchronizers, with a fabric period of 2.5 to 4.5
       core periods, while the core reset comes only at the start. It
       fails on a fabric clock faster than the core's (task fast), as it
       must. With core resets at any time it is proved by induction
       once the core waits for its confirmation (R34, task
       resets_prove), and fails without the wait (tasks nowait and
       nowait_prove).
     - ``make formal``, job request_gap with its tasks fast, nowait,
       resets, resets_prove and nowait_prove (runs formal-16, section 3,
       handshake-1, section 3.2, and formal-17)
   * - R31
     - The default draw and seeds 2 to 5 had not been drawn on the
       release 1.4.1 bench, nor seed 10 at all.
     - All 12 draws pass both bars. The five older draws give the
       survivors of run mutants-7, and each survivor has a proof, a gate
       check failure or a reason.
     - run mutants-9
   * - R32
     - The DRC deck runs on a sample of 216 of the slice's 1,080 windows at
       each draw.
     - On the final layout of release 1.5, the drc check passed at the
       default draw (in the sign-off run) and at seeds 2 and 3, each on
       216 windows drawn by its seed. On release 1.6's layout it passed at
       the default draw and at seeds 2 to 5, with 0 violations at each.
       So did the derivative's at seeds 2 to 5. The draws may overlap,
       and the number of windows judged at least once was not counted.
     - sign-off ``drc`` with ``--seed 2`` and ``--seed 3`` on the layout of
       run release-1.5 (``runs/release-1.5.rst``, section 6), and with
       ``--seed 2`` to ``--seed 5`` on that of run release-1.6 (run drc-1,
       ``runs/drc-1.rst``)

10. Release 1.5 findings
========================

The findings on release 1.5, on the core reset in the command handshake
and on the checks of CI, are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding
     - Response
     - Covered by
   * - R33
     - A write ended OK and was lost when a core reset came 0 to 11
       cycles after its forced slot. The engine acknowledged in the
       cycle of the grant, while the slot was still on its way to its
       memory, and the reset cleared the slot codes.
     - The engine holds ``done`` until the cycle that ends at E16 of its
       last write slot, where the action banks write and every other
       memory has written, for every write command and the last bucket
       write of RULE_INSERT, RULE_DELETE and TABLE_CLEAR.
     - run core_reset_handshake (``run_reset_after_write``) at both
       levels, failing before the change (run handshake-1)
   * - R34
     - After a second core reset close to the first, the core took a
       ``seen_down`` still high from the first handshake as its
       confirmation and ran a command that the fabric ended ABORTED.
     - The core reads ``seen_down`` only 11 cycles after its reset, by
       which time a ready from before the reset has cleared the flag,
       for fabric periods up to 4.67 core periods.
     - run core_reset_handshake (``run_close_resets``) at both levels,
       failing with the wait set to 0; job request_gap, tasks resets and
       nowait (run handshake-1), and resets_prove and nowait_prove (run
       formal-17)
   * - R35
     - CI judged no slack after placement. The routed slack check was not
       among its steps, so a routed slice with negative setup or hold
       slack passed CI.
     - CI runs ``route-slack`` after ``route-drc``. The check reads the
       last step of the ECO stage and fails on negative slack and on a
       log without a slack line, which was seen on such logs.
     - ``make ci``; ``doc/checks.rst``, section 5.1

11. Release 1.6 findings
========================

The findings on release 1.6's views, on its RTL's further mutant draws
and on the locked testbench are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Item
     - Finding
     - Response
     - Covered by
   * - R36
     - The slice's integration check failed in shift at SS, with four
       figures of the timing model 2.26 to 2.33 ps above the block's. The
       scaled output arcs were written with four significant digits,
       which rounds a 2 ns arc to 1 ps.
     - The models are written with six digits. The largest gap is now
       1.97 ps, 0.03 ps inside the tolerance, on arcs whose tables have
       three load points.
     - ``make views`` and ``make integration`` on release 1.6's layout
       (run integration-7)
   * - R37
     - Three mutants of the release 1.6 RTL change the tables and survive
       the locked testbench: node write bit 19 of pipeline 1's level 4
       bank 0, slot 4's shift on a delete mark, and cut 1's open bits of
       a dst IP prefix.
     - A project check writes a pattern and its complement through every
       table SRAM of every copy, rewrites each rule over itself from slot
       7 down, and inserts across each cut of each field. Each of the
       three, forced in its harness, fails it at both levels. The mutant
       check's scores are unchanged, since it runs only the testbench.
     - ``make readback`` and ``make readback-bad-inputs`` at both levels,
       in CI (run mutants-10)
   * - R38
     - The kept views carried the generator's comment, which names the
       tool, and a make include outside ``tools/`` named the equivalence
       checker.
     - ``make views-keep`` replaces the comment on copying, and the
       include is ``tools/equiv.mk``.
     - ``make views-keep``, which stops on a comment left over, seen on
       a bad copy; CI's ``equiv`` step
   * - R39
     - The locked testbench's run core_reset_handshake stopped on a bench
       fault in the slice's gate-level simulation. Its part
       ``run_reset_before_command`` posted the CMD write 4 fabric edges
       after it stopped the bus traffic, while two transfers to the
       testbench's own second slave, each with up to 3 wait states, could
       still hold HREADY low. The design takes no part in it.
     - The locked testbench waits ``2 * wait_max + 2`` fabric edges after
       it stops the traffic, and the project's copy is that testbench.
       The timing of the CMD write against the core reset is unchanged.
     - run core_reset_handshake at RTL, failing with the old copy at
       random seeds 2, 3, 15, 17 and 22 of 1 to 24 and passing with the
       new one at seeds 1 to 32 of the slice and 1 to 24 of the
       derivative; ``gatesim`` at both levels from every start (run
       release-1.6.1)
