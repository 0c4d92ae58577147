.. ---------------------------------------------------------------------------
.. mutants-6.rst : release 1.3 RTL at five mutant draws
.. ---------------------------------------------------------------------------

==============================================
mutants-6: the release 1.3 RTL at five draws
==============================================

1. Runs
=======

Release 1.3 adds 26 clock gates for registers that hold their value
(commit 29a3d41). Commit 3f08ebe then moved every register gate of the
pipelines and the update engine off its unit gate's clock. Each now takes
``clk_core`` and the unit gate's enable ANDed with its own (clocking
document, section 3). The testbench and the test cases are those of
release 1.2 and are locked, so the mutant check was run on the release RTL
at the default draw and at seeds 2 to 5 to find what the bench no longer
sees. Each draw ran on commit 633d2f0 with the command below, in its own
output folder with 2 cores.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 2 --out build/mut-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed N -j 2 --out build/mut-sN

The default and seed 2 draws ran together, then seeds 3 and 4. Seed 5 ran
last, with the trace comparisons, the clock gate checks and ``make formal``
of sections 3 and 4 beside it on 2 more cores. In every draw the design
check passed 14 of 14 items, the bench check passed 16 of 16, and the bench
printed ``FIGURE keys_per_kcycle`` 1996 and ``FIGURE latency_cycles`` 18,
as in release 1.2. The later commits of this record change the clock gate check
and ``formal/`` but no file that the design, bench or mutant checks read.

2. Results
==========

The counts of each draw on commit 633d2f0 are listed below. Mutant numbers
belong to their draw. The bars are 26 of 30 over all modules and 14 of 20
in control logic, and every draw passes both.

=========  ==========  ==========  ====================  ==========  ==================
Draw       all         control     proved equal          set aside   survivors
=========  ==========  ==========  ====================  ==========  ==================
default    29 of 30    19 of 20    26, 27                16, 106     15, 105
seed 2     29 of 30    17 of 20    none                  29          8, 91, 98, 108
seed 3     29 of 30    20 of 20    108                   91, 107     2
seed 4     29 of 30    18 of 20    15, 29, 99, 105       9, 17       21, 94, 97
seed 5     29 of 30    20 of 20    24, 97                0, 12       4
=========  ==========  ==========  ====================  ==========  ==================

The command reports each mutant that it set aside as changing only a RAM's
idle pins, unused reads or order of words, or scan mode. Mutant 99 of seed
4 holds ``stack_enable`` at 1, so that ``u_update.u_stack_gate`` opens with
the engine gate, and the command proved that it changes no output.

The first draws were made on commit 6c47414, whose register gates still
stood behind their unit gates, and gave the counts below.

=========  ==========  ==========  ====================  ==========  ==================
Draw       all         control     proved equal          set aside   survivors
=========  ==========  ==========  ====================  ==========  ==================
default    29 of 30    19 of 20    26, 27                106         15, 105
seed 2     29 of 30    17 of 20    none                  29          8, 91, 97, 106
seed 3     29 of 30    20 of 20    107                   91, 106     2
seed 4     30 of 30    18 of 20    9, 15, 28, 98, 104    17          94, 96
seed 5     28 of 30    20 of 20    24, 98                12          0, 4
=========  ==========  ==========  ====================  ==========  ==================

The counts of two draws changed. At seed 4 mutant 21 is a new survivor (section 3.4),
and no survivor of that draw on 6c47414 was the same change. At seed 5 the
command now sets mutant 0 aside by its rule, where on 6c47414 it survived
and job slot_bucket of ``make formal`` gave its reason. That job still
passes on this commit (section 4). Every other survivor is the change of a
survivor of the first draws, some under another number or line. The
counts on the release 1.2 RTL with the same bench (runs mutants-4 and
mutants-5) are compared below.

=========  ====================  ====================
Draw       release 1.2           release 1.3
=========  ====================  ====================
default    29 of 30, 19 of 20    29 of 30, 19 of 20
seed 2     28 of 30, 17 of 20    29 of 30, 17 of 20
seed 3     28 of 30, 20 of 20    29 of 30, 20 of 20
seed 4     29 of 30, 17 of 20    29 of 30, 18 of 20
seed 5     28 of 30, 19 of 20    29 of 30, 20 of 20
=========  ====================  ====================

The survivors were printed as below (trimmed at the right).

.. code-block:: text

   default  survivor 15 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine...
   default  survivor 105 (control): rtl/cls_update.sv:532: the case match for 'S_DECODE: begin' stuck at 1, in the logic of u_update.copy_any_d
   seed 2   survivor 8 (all): rtl/cls_bucket.sv:86: bit 1 of a constant inverted in 'probe_q[13]', in the logic of gen_pipe[0].u_pipe.u_bucket.prob...
   seed 2   survivor 91 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.en...
   seed 2   survivor 98 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.busy_q stuck at 1 in 'busy_q & ~ack_q', in the logic of u_update.u_c...
   seed 2   survivor 108 (control): rtl/cls_pipe.sv:122: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[1].u_pipe.slot_next
   seed 3   survivor 2 (all): rtl/cls_pipe.sv:422: gen_pipe[1].u_pipe.occupied stuck at 1 in 'busy <= 1'b0;', in the logic of gen_pipe[1].u_pipe.busy
   seed 4   survivor 21 (all): rtl/cls_update.sv:813: u_update.state_q[3] stuck at 0 in 'S_WRITE_NEXT: begin', in the logic of u_update.map_load (Y...
   seed 4   survivor 94 (control): rtl/cls_pipe.sv:416: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   seed 4   survivor 97 (control): rtl/cls_pipe.sv:122: 'slot_next | (op_q[stage] != SLOT_NONE)' stuck at 1 in 'slot_next | (op_q[stage] != SLOT_NO...
   seed 5   survivor 4 (all): rtl/cls_region.sv:97: u_update.u_region0.position[0] stuck at 1 in '{1'b0, position} + {3'b000, width}', in the logic...

The stage that a slot code mutant holds was read from the command's
mutated netlist (``mutants/mutated.v``). Mutant 108 of seed 2 holds stage
12, mutant 94 of seed 4 stage 5, and mutant 97 of seed 4 the OR that takes
in stage 8.

3. Survivors
============

3.1 Reasons
-----------

Each survivor was run in all 12 runs on its draw's own mutated bench, with
and without the mutant, at the command's seed and start values and with
the trace of key transfers and results (``+trace_from_ns``). All 264 runs
passed. The traces (1,215,567 lines for the 12 runs) were equal for every
survivor except those of the engine clock enable (section 3.2). The reason
for each survivor is listed below. Ten of the eleven are the changes of
survivors of the first draws, and their reasons carry over. The eleventh,
mutant 21 of seed 4, is new.

=======  =======  ========================================  ==================================================
Draw     Mutant   Change                                    Reason
=======  =======  ========================================  ==================================================
default  15       ``~ack_q`` stuck at 0 in the engine       as 15 of the default draw on 6c47414, same line.
                  clock enable                              The engine clock also runs through the
                                                            acknowledge, which moves only the spacing of
                                                            forced units that PACING leaves open (section 3.2)
default  105      decode state match stuck at 1 in the      as 105 of the default draw on 6c47414, line 527
                  copy flag                                 then. No output changes, proved (``make formal``,
                                                            job copy_flag)
seed 2   8        constant 13 of ``probe_q[13]`` read as    as 8 of seed 2 on 6c47414, same line. The index
                  15                                        lies outside the array
seed 2   91       the change of mutant 15 of the default    as 91 of seed 2 on 6c47414 and 15 of the default
                  draw                                      draw
seed 2   98       ``busy_q`` stuck at 1 in the engine       as 97 of seed 2 on 6c47414, same line. The engine
                  clock enable                              clock also runs while idle, which moves only that
                                                            spacing and adds power (section 3.2)
seed 2   108      stage 12 held as holding a slot in        as 106 of seed 2 on 6c47414, line 114 then. It
                  pipeline 1's ``slot_next``                holds pipeline 1's slot gate open whenever the
                                                            pipeline gate is open, which changes only power.
                                                            ``make gate-check`` fails (section 3.3)
seed 3   2        pipeline 1's ``occupied`` stuck at 1 in   as 2 of seed 3 on 6c47414, line 412 then. It holds
                  its busy flag                             pipeline 1's clock gate open, which changes only
                                                            power. ``make gate-check`` fails (section 3.3)
seed 4   21       code 25 matched as S_WRITE_NEXT in        new. The engine never holds code 25, proved
                  ``map_load``                              (``make formal``, job state_codes, section 3.4)
seed 4   94       stage 5 held as holding a slot in         as 94 of seed 4 on 6c47414, line 406 then. It
                  pipeline 0's ``occupied``                 holds pipeline 0's clock gate open, which changes
                                                            only power. ``make gate-check`` fails (section 3.3)
seed 4   97       the OR at stage 8 of pipeline 1's         as 96 of seed 4 on 6c47414, line 114 then, and as
                  ``slot_next`` stuck at 1                  108 of seed 2
seed 5   4        bit 0 of the cut position held at 1 in    as 4 of seed 5 on 6c47414, same line. A real fault
                  region 0's wrap bit                       of RULE_INSERT that no insert of the bench
                                                            reaches, open (section 3.5)
=======  =======  ========================================  ==================================================

3.2 Engine clock enable
-----------------------

Mutants 15 of the default draw, 91 of seed 2 and 98 of seed 2 are the
changes of mutant 14 of the default draw and mutants 91 and 97 of seed 2 in
run mutants-4, on a line that release 1.3 left as it was. With 15 and 91 the
engine clock also runs from the acknowledge until the request falls, and
with 98 it runs in every cycle that is not acknowledged. The pacing count
then runs in cycles in which the RTL holds it, so the first forced unit of
a command can come sooner, still PACING cycles after the unit before. The
traces differ in ``workload``, ``fabric_reset`` and ``bubbles`` alone, and
in each the first difference is a key that the RTL takes and the mutant
refuses, for example in ``workload`` at 60,071 ns. Since commit 3f08ebe
every register gate of the engine ANDs the engine enable with its own, and
the own enables are all low in the idle state, so the extra engine cycles
still load no register but the pacing count.

The clock gate check passes on copies of the RTL with each change. The
engine gate is closed in 9,450 of the 21,642 counted cycles with 15 and 91,
and in 152 with 98, against 9,591 on the RTL. The check asks only that a
unit gate closes again after it has opened and is closed in 100 cycles or
more, so it cannot see these mutants. Their reason rests on the traces and
on the RTL.

3.3 Gates held open
-------------------

Four survivors hold a gate open and change only power. Mutants 2 of seed 3
and 94 of seed 4 hold the busy flag of pipeline 1 and of pipeline 0 at 1,
so that pipeline's clock gate stays open once a key has passed. Mutants 108
of seed 2 and 97 of seed 4 hold ``slot_next`` of pipeline 1 at 1. Its
``u_slot_gate`` then opens in every cycle in which the pipeline gate is
open. Every read of a slot field is qualified by the slot code of its
stage, so the extra shifts change only the fields of stages that hold no
slot, which nothing reads. The traces of all 12 runs are equal.

Each change was applied to a copy of the RTL in ``build/mutant-rtl``, with
a flag that is 1 only in the named pipeline's instance, and the clock gate
check (``make gate-check``, checks document, section 6) was run on each
copy. The check as it stood at commit 633d2f0 failed on 2 and 94 but
passed the copy for 108 and 97, because the slot gate now closes whenever
the pipeline gate closes (4,870 closed cycles). The check now also counts
the closed cycles of each register gate in which its unit gate is open
(section 4), and fails on all four, as below.

.. code-block:: text

   seed 3, 2:        gate_check: gen_pipe[1].u_pipe.u_clock_gate           401        0      21305        0        .   FAULT never closes after it opened
   seed 4, 94:       gate_check: gen_pipe[0].u_pipe.u_clock_gate           401        0      21305        0        .   FAULT never closes after it opened
   seed 2, 108 (97): gate_check: gen_pipe[1].u_pipe.u_slot_gate           4870        0      16836       19        1   FAULT closed in fewer than 100 cycles while its unit gate is open

Every other gate of each copy passed, and the RTL itself passes (section
4). The check covers these survivors and the bench does not. The bench is
locked in this release, so they stay survivors of the sign-off draws until
a later bench can see a gate held open.

3.4 Mutant 21 of seed 4
-----------------------

The engine state ``state_q`` has 24 codes, from S_IDLE (0) to S_DONE (23),
and S_WRITE_NEXT is code 17. The mutant holds bit 3 of the state at 0 in
the case compare of S_WRITE_NEXT in the logic of ``map_load`` alone, so
that compare also matches code 25. No state has that code. In code 25 the
RTL would take the default item (next state S_IDLE, ``map_load`` low), and
the mutant would turn the bucket map by one. The two differ only if the
state register ever holds 25.

The proof is job state_codes of ``make formal`` (``formal/state_codes.sby``
and ``formal/state_codes.sv``), on the engine alone with the assumptions
of run mutants-4, section 3.2. It proves by k-induction at depth 4 that the
state never holds a code above 23, with the resume state as its helper
(every ``state_d`` is a named state, the resume state, or S_IDLE by the
default item). Without the helper the induction step fails. The false
property of the negative task is that the state stays below 16. It fails
at step 5 in S_DONE, after a command with an undefined code, so the model
reaches the codes whose bit 4 is set. The traces of all 12 runs are equal
with and without the mutant.

3.5 Mutant 4 of seed 5
----------------------

The mutant is the change of mutant 4 of seed 5 in run mutants-5, section
3, on a line that release 1.3 left as it was. Only the registers after it
moved to the gated ``clk_cut``. It is a real fault. A port range whose ends
differ at the bit above an even-positioned cut 0 and at no higher bit is
read as lying inside one block, so RULE_INSERT loses the children that the
range reaches. The locked bench has no such insert, and its 12 traces are
equal with and without the mutant.

The test named in run mutants-5 was run again on this commit, in a copy of
the clock gate harness in ``build/mutant-rtl/s5-4``, with the root cutting
dst port bits 13:12 into four L1 leaves and the rule's dst port range
0x3F00 to 0x4100. On the RTL the insert wrote all four buckets and the
check passed. On a copy of the RTL with the mutant in region 0 alone it
failed as below.

.. code-block:: text

   gate_check: FAULT RULE_INSERT wrote 0 buckets, expected 4 (5959.150 ns)
   gate_check: FAULT RULE_DELETE ended with code 4 (10284.150 ns)
   gate_check: FAULT RULE_INSERT wrote 0 buckets, expected 4 (11049.150 ns)
   gate_check: u_update.u_child_gate                   21526        0          0        0    11751   FAULT never opens

The bench is locked in this release, so mutant 4 stays open. The next
bench needs that RULE_INSERT, with its COUNT of 4 and the results of keys
in each of the four leaves checked.

4. Checks mended
================

On commit 6c47414 two own checks failed before any mutant was tried.
``make gate-check`` failed with ``u_ahb.u_limit_gate`` as never opening,
because its enable is high only in reset or on a write to BUBBLE_LIMIT,
which the harness never made. The harness now writes BUBBLE_LIMIT with its
reset value in step 7. ``make formal`` ended in ERROR for job level_hold,
whose model left the gates behind the engine gate as derived clocks, and
it now has the second declockgate pass of the other jobs.

On commit 633d2f0 ``make gate-check-bad-inputs`` failed. The spoiled input
that holds pipeline 1's slot busy flag at 1 came from the first draws, and
commit 3f08ebe, which landed beside it, lets the slot gate close whenever
the pipeline gate closes, so the check passed that input.

.. code-block:: text

   gate_bad_inputs: pipeline 1's slot busy flag held at 1: exit 0, expected 1 (gate_check: PASS, 29 gates, seed 1)
   gate_bad_inputs: FAIL, the check passed or broke on 1 spoiled inputs: pipeline 1's slot busy flag held at 1

The monitor now notes the held enable of every gate, and a register gate
also counts the closed cycles in which the ``u_clock_gate`` of its nearest
enclosing instance is open. The check fails a gate with fewer than 100 of
them. On the RTL the slot gates give 9,659 and 10,833, the counts they had
while they stood behind the pipeline gates, and the other register gates
11,081 or more. The spoiled input gives 1. Job state_codes was added for
mutant 21 of seed 4. The figures before and after are listed below.

===============================  ==============================  ==============================
Check                            before                          after
===============================  ==============================  ==============================
``make gate-check``              PASS, 29 gates                  PASS, 29 gates
``make gate-check-bad-inputs``   FAIL, 4 of 5 fail as they must  PASS, 5 of 5 fail as they must
``make formal``                  0 of 10 runs failed             0 of 12 runs failed
===============================  ==============================  ==============================

``make formal`` with the files of this record printed the lines below in
26 s.

.. code-block:: text

   formal: take_idle    prove PASS      1.3 s   negative FAIL   1.4 s  false_no_take_in_idle at step 3
   formal: copy_flag    prove PASS      1.5 s   negative FAIL   1.4 s  false_copy_next_set at step 4
   formal: slot_codes   prove PASS      1.1 s   negative FAIL   1.5 s  false_slot_code_0 at step 7
   formal: level_hold   prove PASS      1.6 s   negative FAIL   1.6 s  false_level_zero at step 7
   formal: slot_bucket  prove PASS      3.1 s   negative FAIL   9.1 s  false_bucket_zero at step 17
   formal: state_codes  prove PASS      1.2 s   negative FAIL   1.3 s  false_state_below_16 at step 5
   formal: 0 of 12 runs failed, logs in build/formal

5. Run times
============

The wall times of the draws are listed below.

=========  ============  =============  ==========
Draw       bench check   mutants check  whole run
=========  ============  =============  ==========
default    103 s         437 s          439 s
seed 2     110 s         450 s          451 s
seed 3     105 s         307 s          308 s
seed 4     70 s          468 s          469 s
seed 5     117 s         354 s          356 s
=========  ============  =============  ==========

Each trace comparison took about 22 s for the 24 runs of one survivor, at
two survivors at a time. The clock gate check took about 1 s for each copy
and ``make gate-check-bad-inputs`` 6 s.

6. Not checked
==============

Each draw ran once, and the command keeps a mutant whose analysis does not
finish, so a draw on a quieter machine can set aside or prove a survivor
of this record. The draws on 6c47414 were not repeated, so whether mutant
21 of seed 4 was drawn there, and what became of it, is not known. The
traces cover key transfers and results, not bus read data. The reasons
for 8, 15, 91 and 98 rest on the RTL and the traces, not on a proof. The
gate check judges each gate against its own enable and its unit gate's
with no delays, so it does not see an enable that stays high longer than
the logic needs while it still closes now and then, as with 15, 91 and 98.
The proofs of 21 and 105 rest on their models, and no proof compares the
design with the mutant. The mutant copies of the RTL and the harness copy
of section 3.5 are in the build folder, not in the checkout. No layout,
gate-level simulation or power run was made for this record.
