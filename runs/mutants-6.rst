.. ---------------------------------------------------------------------------
.. mutants-6.rst : release 1.3 RTL at five mutant draws
.. ---------------------------------------------------------------------------

==============================================
mutants-6: the release 1.3 RTL at five draws
==============================================

1. Runs
=======

Release 1.3 adds 26 clock gates for registers that hold their value
(commit 29a3d41). Every register gate takes ``clk_core``, so that no flop
has two gates on its clock path. The gates of the update engine and the
slot gates of the pipelines AND the unit gate's enable with their own.
Since commit a145fa5 the return and root gates of the pipelines take their
own enables alone (clocking document, section 3), and the RTL is unchanged
from there up to the release commit e6840ab. The testbench and the test
cases are those of release 1.2 and are locked, so the mutant check was run
on the release RTL at the default draw and at seeds 2 to 5 to find what
the bench no longer sees.

Each draw ran on commit e6840ab with the command below, in its own output
folder with 2 cores. The RTL, testbench and test case hashes in each
``report.json`` equal those of e6840ab.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 2 --out build/mut13-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed N -j 2 --out build/mut13-N

In every draw the design check passed 14 of 14 items, the bench check
passed 16 of 16, and the bench printed ``FIGURE keys_per_kcycle`` 1996 and
``FIGURE latency_cycles`` 18, as in release 1.2. The first mutant check of
seed 5 ended in ERROR, because the disk filled while it wrote a proof file.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 380 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))

The trace comparisons of section 3 were running beside it and had written
1.4 GB of logs into the build folder, which took part of the last free
space. Those logs were removed, and the comparisons of seed 4 were run
again with their output kept in memory. Seed 5 was run again once space
had been freed, with the same command and folder, and passed.

2. Results
==========

The counts of each draw on commit e6840ab are listed below. Mutant numbers
belong to their draw. The bars are 85% over all modules (26 of 30) and 70%
in control logic (14 of 20), and every draw that finished passes both.

=========  ==========  ==========  ====================  ==========  ==================
Draw       all         control     proved equal          set aside   survivors
=========  ==========  ==========  ====================  ==========  ==================
default    28 of 30    19 of 20    27                    16, 106     15, 26, 105
seed 2     29 of 30    17 of 20    none                  29          8, 91, 97, 107
seed 3     29 of 30    20 of 20    108                   91, 107     2
seed 4     28 of 30    18 of 20    15, 98, 104           9, 17       21, 29, 94, 96
seed 5     28 of 30    20 of 20    none                  12          0, 4
=========  ==========  ==========  ====================  ==========  ==================

The release sign-off run (``make signoff`` on a clean clone of e6840ab)
drew the default mutants too and kept 15, 26 and 105. The survivors were
printed as below (trimmed at the right).

.. code-block:: text

   default  survivor 15 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine...
   default  survivor 26 (all): rtl/cls_match_lane.sv:24: gen_pipe[0].u_pipe.u_bucket.bucket[923] inverted in 'length > 6'(bit_index)', in the logic o...
   default  survivor 105 (control): rtl/cls_update.sv:532: the case match for 'S_DECODE: begin' stuck at 1, in the logic of u_update.copy_any_d
   seed 2   survivor 8 (all): rtl/cls_bucket.sv:86: bit 1 of a constant inverted in 'probe_q[13]', in the logic of gen_pipe[0].u_pipe.u_bucket.prob...
   seed 2   survivor 91 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.en...
   seed 2   survivor 97 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.busy_q stuck at 1 in 'busy_q & ~ack_q', in the logic of u_update.u_c...
   seed 2   survivor 107 (control): rtl/cls_pipe.sv:126: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[1].u_pipe.slot_next
   seed 3   survivor 2 (all): rtl/cls_pipe.sv:425: gen_pipe[1].u_pipe.occupied stuck at 1 in 'busy <= 1'b0;', in the logic of gen_pipe[1].u_pipe.busy
   seed 4   survivor 21 (all): rtl/cls_update.sv:813: u_update.state_q[3] stuck at 0 in 'S_WRITE_NEXT: begin', in the logic of u_update.map_load (Y...
   seed 4   survivor 29 (all): rtl/cls_pipe.sv:362: bit 3 of 'op_q[12]' stuck at 0, in the logic of gen_pipe[1].u_pipe.bucket_return (Yosys's $me...
   seed 4   survivor 94 (control): rtl/cls_pipe.sv:419: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   seed 4   survivor 96 (control): rtl/cls_pipe.sv:126: 'slot_next | (op_q[stage] != SLOT_NONE)' stuck at 1 in 'slot_next | (op_q[stage] != SLOT_NO...

The operand that a mutant changes was read from the command's mutated
netlist (``mutants/mutated.v``). Mutant 26 of the default draw inverts the
bit in the compare of the length with 3, mutant 107 of seed 2 holds stage
12, mutant 94 of seed 4 stage 5, and mutant 96 of seed 4 the OR that takes
in stage 8.

2.1 Earlier draws
-----------------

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

The draws were made again on commit 633d2f0, on which every register gate
took ``clk_core`` and the unit gate's enable ANDed with its own, the return
and root gates included. They gave the counts below.

=========  ==========  ==========  ====================  ==========  ==================
Draw       all         control     proved equal          set aside   survivors
=========  ==========  ==========  ====================  ==========  ==================
default    29 of 30    19 of 20    26, 27                16, 106     15, 105
seed 2     29 of 30    17 of 20    none                  29          8, 91, 98, 108
seed 3     29 of 30    20 of 20    108                   91, 107     2
seed 4     29 of 30    18 of 20    15, 29, 99, 105       9, 17       21, 94, 97
seed 5     29 of 30    20 of 20    24, 97                0, 12       4
=========  ==========  ==========  ====================  ==========  ==================

On 633d2f0 mutant 21 of seed 4 was new, and the command set mutant 0 of
seed 5 aside by its rule, where on 6c47414 it survived and job slot_bucket
of ``make formal`` gave its reason. Every other survivor was the change of
a survivor of the first draws.

On e6840ab every survivor is the change of a survivor or of a mutant that
was proved equal on 633d2f0, at the same line or moved by the edits of
a145fa5. Two draws lost one mutant each to a proof that ended without a
verdict (section 3.5). Mutant 26 of the default draw was proved equal on
both earlier commits, and mutant 29 of seed 4 on 633d2f0. The counts on
the release 1.2 RTL with the same bench (runs mutants-4 and mutants-5) are
compared below.

=========  ====================  ====================
Draw       release 1.2           release 1.3
=========  ====================  ====================
default    29 of 30, 19 of 20    28 of 30, 19 of 20
seed 2     28 of 30, 17 of 20    29 of 30, 17 of 20
seed 3     28 of 30, 20 of 20    29 of 30, 20 of 20
seed 4     29 of 30, 17 of 20    28 of 30, 18 of 20
seed 5     28 of 30, 19 of 20    not run to its end
=========  ====================  ====================

3. Survivors
============

3.1 Reasons
-----------

Each survivor was run in all 12 runs on its draw's own mutated bench, with
and without the mutant, at the command's seed and start values and with
the trace of key transfers and results (``+trace_from_ns``). The traces
were equal for every survivor except those of the engine clock enable
(section 3.2). The reason for each survivor is listed below. Every one is
carried over from the draws on 633d2f0, and no survivor is a new change.

=======  =======  ========================================  ==================================================
Draw     Mutant   Change                                    Reason
=======  =======  ========================================  ==================================================
default  15       ``~ack_q`` stuck at 0 in the engine       as 15 of the default draw on 633d2f0, same line.
                  clock enable                              The engine clock also runs through the
                                                            acknowledge, which moves only the spacing of
                                                            forced units that PACING leaves open (section 3.2)
default  26       bit 1 of slot 5's src length inverted     as 26 of the default draw on 633d2f0 and 6c47414,
                  in its compare with 3 (pipeline 0)        same line, which the command proved equal there.
                                                            The compare reads bits 5:2 alone (section 3.5)
default  105      decode state match stuck at 1 in the      as 105 of the default draw on 633d2f0, same line.
                  copy flag                                 No output changes, proved (``make formal``, job
                                                            copy_flag)
seed 2   8        constant 13 of ``probe_q[13]`` read as    as 8 of seed 2 on 633d2f0, same line. The index
                  15                                        lies outside the array
seed 2   91       the change of mutant 15 of the default    as 91 of seed 2 on 633d2f0 and 15 of the default
                  draw                                      draw
seed 2   97       ``busy_q`` stuck at 1 in the engine       as 98 of seed 2 on 633d2f0, same line. The engine
                  clock enable                              clock also runs while idle, which moves only that
                                                            spacing and adds power (section 3.2)
seed 2   107      stage 12 held as holding a slot in        as 108 of seed 2 on 633d2f0, line 122 then. It
                  pipeline 1's ``slot_next``                holds pipeline 1's slot gate open whenever the
                                                            pipeline gate is open, which changes only power.
                                                            ``make gate-check`` fails (section 3.3)
seed 3   2        pipeline 1's ``occupied`` stuck at 1 in   as 2 of seed 3 on 633d2f0, line 422 then. It holds
                  its busy flag                             pipeline 1's clock gate open, which changes only
                                                            power. ``make gate-check`` fails (section 3.3)
seed 4   21       code 25 matched as S_WRITE_NEXT in        as 21 of seed 4 on 633d2f0, same line. The engine
                  ``map_load``                              never holds code 25, proved (``make formal``, job
                                                            state_codes, section 3.4)
seed 4   29       bit 3 of pipeline 1's ``op_q[12]`` at 0   as 29 of seed 4 on 633d2f0, line 359 then, which
                  in the bucket read compare                the command proved equal there, and 27 of seed 4
                                                            in run mutants-4. No slot carries code 11, proved
                                                            (``make formal``, job slot_codes, section 3.5)
seed 4   94       stage 5 held as holding a slot in         as 94 of seed 4 on 633d2f0, line 416 then. It
                  pipeline 0's ``occupied``                 holds pipeline 0's clock gate open, which changes
                                                            only power. ``make gate-check`` fails (section 3.3)
seed 4   96       the OR at stage 8 of pipeline 1's         as 97 of seed 4 on 633d2f0, line 122 then, and as
                  ``slot_next`` stuck at 1                  107 of seed 2
=======  =======  ========================================  ==================================================

The trace comparisons printed the lines below.

.. code-block:: text

   mut13-default 15: 12 runs pass with and without: True, 1215567 trace lines, differ in workload, fabric_reset, bubbles
   mut13-default 26: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-default 105: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-2 8: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-2 91: 12 runs pass with and without: True, 1215567 trace lines, differ in workload, fabric_reset, bubbles
   mut13-2 97: 12 runs pass with and without: True, 1215567 trace lines, differ in workload, fabric_reset, bubbles
   mut13-2 107: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-3 2: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-4 21: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-4 29: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-4 94: 12 runs pass with and without: True, 1215567 trace lines, differ in none
   mut13-4 96: 12 runs pass with and without: True, 1215567 trace lines, differ in none

3.2 Engine clock enable
-----------------------

Mutants 15 of the default draw, 91 of seed 2 and 97 of seed 2 are the
changes of mutant 14 of the default draw and mutants 91 and 97 of seed 2 in
run mutants-4, on a line that release 1.3 left as it was. With 15 and 91 the
engine clock also runs from the acknowledge until the request falls, and
with 97 it runs in every cycle that is not acknowledged. The pacing count
then runs in cycles in which the RTL holds it, so the first forced unit of
a command can come sooner, still PACING cycles after the unit before. The
traces differ in ``workload``, ``fabric_reset`` and ``bubbles`` alone, and
in each the first difference is a key that the RTL takes and the mutant
refuses, for example in ``workload`` at 60,071 ns. Every register gate of
the engine ANDs the engine enable with its own, and the own enables are
all low in the idle state, so the extra engine cycles still load no
register but the pacing count.

The clock gate check passes on copies of the release RTL with each change.
The engine gate is closed in 9,450 of the 21,642 counted cycles with 15 and
91, and in 152 with 97, against 9,591 on the RTL. The check asks only that
a unit gate closes again after it has opened and is closed in 100 cycles or
more, so it cannot see these mutants. Their reason rests on the traces and
on the RTL.

3.3 Gates held open
-------------------

Four survivors hold a gate open and change only power. Mutants 2 of seed 3
and 94 of seed 4 hold the busy flag of pipeline 1 and of pipeline 0 at 1,
so that pipeline's clock gate stays open once a key has passed. Mutants 107
of seed 2 and 96 of seed 4 hold ``slot_next`` of pipeline 1 at 1. Its
``u_slot_gate`` then opens in every cycle in which the pipeline gate is
open. Every read of a slot field is qualified by the slot code of its
stage, so the extra shifts change only the fields of stages that hold no
slot, which nothing reads. Commit a145fa5 left the slot gate with its AND
and the busy flags as they were.

Each change was applied to a copy of the release RTL in
``build/mutant-rtl``, with a flag that is 1 only in the named pipeline's
instance, and the clock gate check (``make gate-check``, checks document,
section 6) was run on each copy. It failed on every copy, as below.

.. code-block:: text

   seed 3, 2:        gate_check: gen_pipe[1].u_pipe.u_clock_gate           401        0      21305        0        .   FAULT never closes after it opened
   seed 4, 94:       gate_check: gen_pipe[0].u_pipe.u_clock_gate           401        0      21305        0        .   FAULT never closes after it opened
   seed 2, 107 (96): gate_check: gen_pipe[1].u_pipe.u_slot_gate           4870        0      16836       19        1   FAULT closed in fewer than 100 cycles while its unit gate is open

Every other gate of each copy passed, and the release RTL passes with the
slot gates closed in 9,659 and 10,833 cycles while their pipeline gates are
open. The check covers these survivors and the bench does not. The bench
is locked in this release, so they stay survivors of the sign-off draws
until a later bench can see a gate held open.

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
reaches the codes whose bit 4 is set.

3.5 Proofs cut short
--------------------

The command tries to prove a mutant equal in two checks, each under a CPU
time limit. For mutant 26 of the default draw and mutant 29 of seed 4 both
checks ended without a verdict on e6840ab. On 633d2f0 the first check
ended ``Networks are equivalent`` after 2.6 s for 26, and the second
``Property proved`` after 0.5 s for 29. The last lines of the logs in
``mutants/proofs`` are below. The second check for 26 had run 43 s when it
stopped, and that for 29 left no line.

.. code-block:: text

   default, proof26.log:   No output failed in 7 frames.  Time =     0.25 sec
                           Reached limit on the number of timeframes (8).
   default, spread26.log:   19 : ... 236 298 352 367 368 391 336 303 256 284 284 299 154 159 498   737   391     43.20 sec
   seed 4, proof29.log:    No output failed in 7 frames.  Time =     0.25 sec
                           Reached limit on the number of timeframes (8).
   seed 4, spread29.log:   (empty)

Mutant 26 changes the mask bit of bit index 3 in ``prefix_match`` for the
src prefix of slot 5 in pipeline 0, which compares the 6-bit length with 3
(``length > 3``). A value above 3 is one with any of bits 5:2 set, so bit 1
does not enter the result, and the mutated netlist computes the same
function. All 64 lengths give the same mask bit with and without the
inversion. The same holds for the compares with 7, 11 and every further
index one below a multiple of 4.

Mutant 29 holds bit 3 of pipeline 1's ``op_q[12]`` at 0 in the compare
with the bucket read code (3), so the compare differs from the RTL only for
code 11. The slot kinds with bit 3 set are the action read (8), the action
write (9) and the read half of a bucket write (10), which read as 0, 1 and
2 and never match. Job slot_codes of ``make formal`` proves that every slot
that enters a pipeline carries a code of 10 or less (run mutants-4, section
4.2). Commit a145fa5 changed no slot code path.

3.6 Mutants 0 and 4 of seed 5
-----------------------------

The second run of seed 5 on e6840ab kept mutants 0 and 4.

.. code-block:: text

   survivor 0 (all): rtl/cls_pipe.sv:303: bit 1 of a constant inverted in 'bucket_q[10]', in the logic of gen_pipe[1].u_pipe.u_bucket.slot_bucket
   survivor 4 (all): rtl/cls_region.sv:97: u_update.u_region0.position[0] stuck at 1 in '{1'b0, position} + {3'b000, width}', in the logic of u_update.u_region0.top

Mutant 0 is the change that survived seed 5 on 6c47414: pipeline 1 takes
the bucket address from stage 8 in place of stage 10. Job slot_bucket of
``make formal`` proves that the two fields are equal at every bucket
access, so only an idle SRAM's address moves, and the reason carries
over. Mutant 4 is the survivor 4 of seed 5 on 633d2f0. It holds bit 0 of
the cut position at 1 in region 0's wrap bit (``rtl/cls_region.sv``, line
97), a line that neither a145fa5 nor any later commit touched. It is a
real fault. A port range whose ends differ at the bit above an
even-positioned cut 0 and at no higher bit is read as lying inside one
block, so RULE_INSERT loses the children that the range reaches. The
locked bench has no such insert.

The test was run on 633d2f0 in a copy of the clock gate harness, with the
root cutting dst port bits 13:12 into four L1 leaves and the rule's dst
port range 0x3F00 to 0x4100. On the RTL the insert wrote all four buckets,
and on a copy with the mutant in region 0 alone the check failed as below.

.. code-block:: text

   gate_check: FAULT RULE_INSERT wrote 0 buckets, expected 4 (5959.150 ns)
   gate_check: FAULT RULE_DELETE ended with code 4 (10284.150 ns)
   gate_check: FAULT RULE_INSERT wrote 0 buckets, expected 4 (11049.150 ns)
   gate_check: u_update.u_child_gate                   21526        0          0        0    11751   FAULT never opens

The bench is locked in this release, so the fault stays open. The next
bench needs that RULE_INSERT, with its COUNT of 4 and the results of keys
in each of the four leaves checked.

4. Checks mended
================

On commit 6c47414 two own checks failed before any mutant was tried.
``make gate-check`` failed with ``u_ahb.u_limit_gate`` as never opening,
because its enable is high only in reset or on a write to BUBBLE_LIMIT,
which the harness never made. The harness now writes BUBBLE_LIMIT with its
reset value in step 7. ``make formal`` ended in ERROR for job level_hold,
whose model left the gates behind the engine gate as derived clocks.

On commit 633d2f0 ``make gate-check-bad-inputs`` failed, because the slot
gate closed whenever the pipeline gate closed and the check passed the
spoiled input that holds pipeline 1's slot busy flag at 1. A register gate
now also counts the closed cycles in which the ``u_clock_gate`` of its
nearest enclosing instance is open, and the check fails a gate with fewer
than 100 of them. Job state_codes was added for mutant 21 of seed 4. Since
no gate stands behind another, one ``formalff -declockgate`` pass turns
every gate of each formal model into an enable (commit 7cae14c). The
figures before and after are listed below.

===============================  ==============================  ==============================
Check                            before                          after
===============================  ==============================  ==============================
``make gate-check``              PASS, 29 gates                  PASS, 29 gates
``make gate-check-bad-inputs``   FAIL, 4 of 5 fail as they must  PASS, 5 of 5 fail as they must
``make formal``                  0 of 10 runs failed             0 of 12 runs failed
===============================  ==============================  ==============================

``make formal`` on the release RTL printed the lines below in 40 s.

.. code-block:: text

   formal: take_idle    prove PASS      2.3 s   negative FAIL   2.2 s  false_no_take_in_idle at step 3
   formal: copy_flag    prove PASS      2.5 s   negative FAIL   2.2 s  false_copy_next_set at step 4
   formal: slot_codes   prove PASS      1.7 s   negative FAIL   2.3 s  false_slot_code_0 at step 7
   formal: level_hold   prove PASS      2.1 s   negative FAIL   2.0 s  false_level_zero at step 7
   formal: slot_bucket  prove PASS      4.3 s   negative FAIL  14.3 s  false_bucket_zero at step 17
   formal: state_codes  prove PASS      1.6 s   negative FAIL   2.4 s  false_state_below_16 at step 5
   formal: 0 of 12 runs failed, logs in build/formal

5. Run times
============

The times of the checks of each draw on e6840ab are listed below.

=========  ============  ============  ==============
Draw       design check  bench check   mutants check
=========  ============  ============  ==============
default    25 s          159 s         771 s
seed 2     24 s          161 s         809 s
seed 3     46 s          275 s         673 s
seed 4     39 s          278 s         846 s
seed 5     24 s          131 s         380 s, ERROR
seed 5     7 s           198 s         641 s (second run)
=========  ============  ============  ==============

The mutant checks took 1.5 to 2 times as long as on 633d2f0 (307 to 468 s),
on a machine with a load of about 18 on 15 cores. The clock gate check took
about 2 s for each copy.

6. Not checked
==============

Seed 5 ran twice on the release RTL, the first time to an ERROR on the
full disk. Each other draw ran once, and the command keeps a mutant whose
analysis does not finish, so a draw on a quieter machine can prove a
survivor of this record, as 26 and 29 were proved on 633d2f0. The reason
for 26 rests on the RTL and the traces, and that for 29 on the proof of
job slot_codes, not on a proof that compares the design with the mutant.
The traces cover key transfers and results, not bus read data. The
reasons for 8, 15, 91 and 97 rest on the RTL and the traces, not on a
proof. The gate check judges each gate against its own enable and its unit
gate's with no delays, so it does not see an enable that stays high longer
than the logic needs while it still closes now and then, as with 15, 91 and
97. The proofs of 21, 29 and 105 rest on their models. The test of mutant 4
of seed 5 was not run again on e6840ab. The mutant copies of the RTL are in
the build folder, not in the checkout. No layout, gate-level simulation or
power run was made for this record.
