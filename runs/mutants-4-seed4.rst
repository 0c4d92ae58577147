.. ---------------------------------------------------------------------------
.. mutants-4-seed4.rst : seed 4 draw and the SRAM address test
.. ---------------------------------------------------------------------------

==============================================
mutants-4: seed 4 and the SRAM address space
==============================================

1. Runs
=======

The release 1.1 review ran the mutant check at seed 4 on a clean clone of
commit b26af74. It caught 28 of 30 over all modules and 17 of 20 in control
logic. Survivors 9 and 26 stood for classes that no test reached, and
survivors 91, 97 and 106 for classes that already had reasons. The draw was
run again here on the unchanged bench of b26af74 and on commit 2c714ad,
which adds the run ``memories``. Each run had its own output folder and 4
cores. The first ran alone, and the other two ran side by side.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 4 -j 4 --out build/mut-seed4-base
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 4 -j 4 --out build/mut-seed4-new
   signoff run signoff/cls_slice.toml --only lock,design,bench,coverage -j 4 --out build/bench-addr

The RTL is that of release 1.1 in all three, so both draws hold the same
mutants.

2. The unchanged bench
======================

On b26af74 the draw caught 29 of 30 over all modules and 17 of 20 in
control logic. The report gave these lines.

.. code-block:: text

   note: all: set aside by rule, without proof, and redrawn: 16, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 9 (all): rtl/sram_256x128.sv:14: gen_pipe[0].u_pipe.u_bucket.address_q[7] stuck at 0 at pin addr_in of gen_pipe[0].u_pipe.u_bucket.gen_sram[6].u_sram.u_macro
   note: survivor 91 (control): rtl/cls_update.sv:128: u_update.u_cmd_core.start inverted as the condition of 'if (start) begin', in the logic of u_update.node_q
   note: survivor 97 (control): rtl/cls_pipe.sv:355: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   note: survivor 106 (control): rtl/cls_update.sv:128: u_update.u_cmd_core.start inverted as the condition of 'if (start) begin', in the logic of u_update.index_q

Mutant 26 was set aside here and stayed a survivor in the review's run. The
command keeps a mutant as a survivor when its analysis does not finish on a
large design, so the outcome can depend on the load of the machine, as it does
for mutant 27 of the default draw (run record mutants-1, section 6). The
cause in the review's run was not checked. Section 4 gives the reason for
26 whichever way it is drawn.

3. The address test
===================

3.1 Test
--------

Mutant 9 holds bit 7 of one bucket SRAM's address at 0, so buckets b and
b + 128 share its words. No earlier run told the two apart. The new
run ``memories`` writes every word of every node, bucket and action SRAM of
both copies through the slave, each with contents that no other word of the
same SRAM has, and reads every word back. It uses only the key ports and the
AHB slave (*cls_slice interface*, sections 4 and 5.3).

The tree gives each pair of root index (8 bits) and L2 cut bit a walk of its
own. The root cuts src port bits 6:0 and protocol bit 7, L2 cuts protocol
bit 0, L1, L3 and L4 have no cut, and every L5 node is a leaf. Each level
forms its child's address from its own by an XOR with a constant, so the 512
walks pass every node of L1 to L5, and a change of one address bit in any
node SRAM moves a walk to another bucket. The two L5 leaves of a bucket
differ in address bits 7 and 8, never in one bit alone. The reserved bits
of each node hold its level and address.

Every bucket slot holds a rule with an exact source address, destination
address and destination port, each unique to the slot. Every 128-bit word of
a bucket SRAM therefore holds bits that only its own slots have and that
their keys must match. The index 128 x slot + bucket / 2 keeps each bucket in
ascending order and reaches all 1,024 actions, and each action holds its own
index.

The steps of the run are listed below with their simulated time.

======================================================  ==========  =========
Step                                                    Commands    Time (us)
======================================================  ==========  =========
NODE_WRITE of L1 to L5 in shuffled order, then root     2,049       122.6
RULE_WRITE of every slot in another shuffled order      2,048       138.2
ACTION_WRITE of every index in shuffled order           1,024       58.9
4,096 keys, one for each slot, twice in a row           .           1.5
READ of 18 probe addresses of every SRAM, both copies   720         74.6
======================================================  ==========  =========

Each key is offered twice in a row, so that both pipelines take it. The
probe addresses are all zeros, all ones and their one-bit neighbours, taken
in descending order. Each stuck address bit has a pair among them, and READ
then returns one word at both addresses of the pair, whichever of the two
was written last. Bucket probes read all eight slots. The bus master's idle
cycles and its transfers to the other slave are turned off in this run to
keep it short, because the other runs cover them.

The scoreboard's tables are changed in place during the 5,121 writes and
not copied for each command, because the copies took two thirds of the
run's time. No key is in flight while the writes run.

3.2 Mutants caught
------------------

On the new bench the draw caught mutant 9 in ``memories`` and no other run,
with these lines.

.. code-block:: text

   ERROR  319775661 lane 0 key 7785c9defd7a4c77d55b64ec77: expected tag 0007 hit 1 index 571 action 712faa3b, got tag 0007 hit 0 index 0 action 00000000
   ERROR  319783460 lane 0 key 12ad8feeda2ead1294e01dc512: expected tag 0012 hit 1 index 649 action 5d989689, got tag 0012 hit 0 index 0 action 00000000

The bench of 2c714ad was also built on that draw's mutated netlist outside
the checkout, and every run was started with ``+signoff_mutant=9`` as the
command does. The other 11 runs passed, and all 12 passed with no mutant.

The class was checked on copies of the three SRAM wrappers outside the
checkout, in which a plusarg holds one address bit of one named SRAM at 0 or
1. Every one of the 704 cases (44 SRAMs, 8 bits, 2 values) failed in
``memories``, each through wrong key results and through wrong READ data,
with the error limit raised so that both steps ran. For mutant 9 the first
READ that failed was this one.

.. code-block:: text

   ERROR  324836650 READ target 6 copy 0 address 057f0000 returns 7fb6bef9...fb6ffdff, expected 7fb6bef9...fb2bfd7f

Two address bits swapped in one SRAM, or one bit inverted, change its
address at every access, reads and writes alike, and so only rename its
words. No port can show that. Four swaps on the same copies (bits 7 and 0 of
pipeline 0's bucket SRAM 6, 5 and 2 of pipeline 1's L3 bank 1, 6 and 1 of
pipeline 0's action bank 3, 7 and 3 of pipeline 1's L1) passed, and the
command sets aside such mutants by rule, as it did mutant 16.

4. Mutant 26
============

Mutant 26 holds bit 3 of ``op_q[12]`` at 0 in pipeline 1's compare with the
bucket read code (3). The compare then differs only for code 11, which it
would read as 3. The slot kinds that carry bit 3 are the action read (8),
the action write (9) and the read half of a bucket write (10). They read as
0, 1 and 2, which never match. Code 11 is no slot operation
(*cls_slice specification*, section 6). The update engine sets its slot code
only from the defined constants, and only in states from which it then
requests a slot, and the dealer adds only the read half of a pair, so no
defined sequence of commands and keys brings code 11 into a pipeline.

A monitor bound to each pipeline in a build outside the checkout counted
the codes at stage 12 and the cycles in which the two compares differed, over
all 12 runs on the RTL of 2c714ad. The counts are listed below.

====================  =============  =============  =============  ==========
Runs                  action read    action write   pair read      differ
====================  =============  =============  =============  ==========
``memories``          72 and 72      1,024 each     2,048 each     0
the other 11          8 and 10       598 each       1,064 each     0
====================  =============  =============  =============  ==========

The first figure of a pair is pipeline 0's. No run entered a code from 11 to
15 into a pipeline. ``memories`` takes all three kinds through both
pipelines. The action reads of the other runs came only from ``bubbles``,
``core_reset`` and ``fabric_reset``. With ``+signoff_mutant=26`` on the
draw's mutated netlist all 12 runs passed, and their traces of key transfers
and results (``+trace_from_ns``) equalled those with no mutant.

5. Survivors with reasons
=========================

The survivors of the new bench are listed below with their reasons. Each was
run on the draw's mutated netlist in all 12 runs, which all passed with
traces of key transfers and results equal to those with no mutant.

======  ============================================  ==============================================
Mutant  Change                                        Reason
======  ============================================  ==============================================
91      ``cls_update.sv:128``, ``start`` inverted as  the operand copy is loaded from the cycle after
        the load of ``node_q``                        the take until the acknowledge. The fabric holds
                                                      the operands over that time, and no slot reads
                                                      the copy in the decode cycle, so no output
                                                      changes. This is the class of mutant 103 of the
                                                      default draw (run record mutants-3, section 4)
106     ``cls_update.sv:128``, ``start`` inverted as  as 91, for the index that RULE_DELETE and the
        the load of ``index_q``                       duplicate check compare
97      ``cls_pipe.sv:355``, ``op_q[stage] !=         holds pipeline 0's clock gate open, which costs
        SLOT_NONE`` stuck at 1 in ``occupied``        only power. This is the class of mutant 2 of
                                                      seed 3 (run record mutants-3, section 4)
======  ============================================  ==============================================

Run record mutants-3 gives no reason for an inverted load enable of
``cls_update.sv:128`` by name. Its survivors 91 and 97 of seed 2 are in the
engine clock enable of ``cls_cmd_core.sv``, and the reason above rests on
the handshake of *cls_slice interface*, section 6.1, which refuses operand
writes while a command runs.

6. Results
==========

The caught counts of the draw before and after are listed below. The bars
are 26 of 30 over all modules and 14 of 20 in control logic.

===============================  ===============  ===============  ===============
Figure                           review, b26af74  b26af74          2c714ad
===============================  ===============  ===============  ===============
caught, all modules              28 of 30         29 of 30         30 of 30
caught, control logic            17 of 20         17 of 20         17 of 20
survivors                        9, 26, 91, 97,   9, 91, 97, 106   91, 97, 106
                                 106
set aside                        .                16, 26           16, 26
===============================  ===============  ===============  ===============

The bench and coverage check of 2c714ad (``build/bench-addr``) passed all 12
runs, with line coverage 99.78% and branch coverage 99.69%, as before.

7. Figures
==========

The cost of the new run is listed below. Wall times are at 4 cores, and the
runs of 2c714ad shared the machine with each other.

==============================  ==============================  ==============================
Figure                          b26af74 (mut-seed4-base)        2c714ad
==============================  ==============================  ==============================
simulated time, all runs        808 us                          1,204 us
``memories``                    .                               396 us, 1.06 s (bench-addr)
RTL simulation of all runs      4.1 s                           5.9 s (bench-addr), 7.3 s
                                                                (mut-seed4-new)
bench check                     50.5 s                          56.1 s (bench-addr), 36.9 s
                                                                (mut-seed4-new)
mutants check                   266 s                           264 s
==============================  ==============================  ==============================

``memories`` also passed at Verilator seeds 2 to 5 with random start values
(``+verilator+rand+reset+2``), in 1.1 to 1.3 s each.

8. Not checked
==============

Gate-level simulation of ``memories`` was not run. At gate level it repeats
396 us of simulated time on each netlist and start state. The default draw
and seeds 2 and 3 were not run again on 2c714ad. The bench now has 12 runs,
which is all that the sign-off command allows, so a further run must join an
existing one. The reasons for 26, 91, 97 and 106 rest on the RTL and on the
traces of the 12 runs, not on a proof. The swap and inversion cases of
section 3.2 cannot be seen at the ports and are not caught. The review's
figure of 28 of 30 was not reproduced, since here mutant 26 was set aside.
