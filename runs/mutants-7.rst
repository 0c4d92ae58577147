.. ---------------------------------------------------------------------------
.. mutants-7.rst : release 1.4 mutant draws at both levels
.. ---------------------------------------------------------------------------

========================================================
mutants-7: the release 1.4 RTL at five draws, two levels
========================================================

1. Runs
=======

Release 1.4 builds the one-pipeline derivative cls_slice_p1 from the
slice's RTL. The define CLS_SLICE_P1 renames the top and sets ``PIPES`` to
1, and ``rtl/cls_slice.sv`` is the only RTL file that differs from the
release 1.3 commit e6840ab. The testbench serves one lane or two, and run
tree_updates gained the RULE_INSERT that mutant 4 of seed 5 breaks (run
bench-p1). The mutant check was run on commit a6f8d5d at the default draw
and at seeds 2 to 5, at each level, with the commands below.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only mutants -j 4 --out build/mut14-default
   signoff run signoff/cls_slice.toml --only mutants --seed N -j 4 --out build/mut14-N
   signoff run signoff/cls_slice_p1.toml --only mutants -j 4 --out build/mut14-p1-default
   signoff run signoff/cls_slice_p1.toml --only mutants --seed N -j 4 --out build/mut14-p1-N

The slice's five draws ran one after another beside the derivative's five,
so two runs shared the machine at any time. The RTL, testbench, test case
and design JSON hashes in each ``report.json`` equal the files of a6f8d5d.
Every run ended ``SIGNOFF PARTIAL`` with its mutants check passed, 2 of 2
items.

2. Results
==========

The counts of each run are listed below. Mutant numbers belong to their
run. The bars are 85% over all modules (26 of 30) and 70% in control logic
(14 of 20), and every run passes both.

==================  ============  =======  ==========  ==========  ================  ==========  ================
Run                 Level         Draw     all         control     proved equal      set aside   survivors
==================  ============  =======  ==========  ==========  ================  ==========  ================
mut14-default       cls_slice     default  29 of 30    19 of 20    26, 27            16, 106     15, 105
mut14-2             cls_slice     seed 2   29 of 30    17 of 20    none              29          8, 91, 97, 107
mut14-3             cls_slice     seed 3   29 of 30    20 of 20    108               91, 107     2
mut14-4             cls_slice     seed 4   28 of 30    18 of 20    15, 98, 104       9, 17       21, 29, 94, 96
mut14-5             cls_slice     seed 5   29 of 30    20 of 20    24, 97            12          0
mut14-p1-default    cls_slice_p1  default  29 of 30    20 of 20    6, 28             none        14
mut14-p1-2          cls_slice_p1  seed 2   30 of 30    18 of 20    27                106         91, 97
mut14-p1-3          cls_slice_p1  seed 3   29 of 30    19 of 20    106               12, 101     28, 100
mut14-p1-4          cls_slice_p1  seed 4   29 of 30    18 of 20    14, 96, 100, 109  7, 30       21, 93, 110
mut14-p1-5          cls_slice_p1  seed 5   30 of 30    20 of 20    97                11, 12, 26  none
==================  ============  =======  ==========  ==========  ================  ==========  ================

The survivors were printed as below (trimmed at the right).

.. code-block:: text

   mut14-default     survivor 15 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine...
   mut14-default     survivor 105 (control): rtl/cls_update.sv:532: the case match for 'S_DECODE: begin' stuck at 1, in the logic of u_update.copy_any_d
   mut14-2           survivor 8 (all): rtl/cls_bucket.sv:86: bit 1 of a constant inverted in 'probe_q[13]', in the logic of gen_pipe[0].u_pipe.u_bucket.prob...
   mut14-2           survivor 91 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.en...
   mut14-2           survivor 97 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.busy_q stuck at 1 in 'busy_q & ~ack_q', in the logic of u_update.u_c...
   mut14-2           survivor 107 (control): rtl/cls_pipe.sv:126: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[1].u_pipe.slot_next
   mut14-3           survivor 2 (all): rtl/cls_pipe.sv:425: gen_pipe[1].u_pipe.occupied stuck at 1 in 'busy <= 1'b0;', in the logic of gen_pipe[1].u_pipe.busy
   mut14-4           survivor 21 (all): rtl/cls_update.sv:813: u_update.state_q[3] stuck at 0 in 'S_WRITE_NEXT: begin', in the logic of u_update.map_load (Y...
   mut14-4           survivor 29 (all): rtl/cls_pipe.sv:362: bit 3 of 'op_q[12]' stuck at 0, in the logic of gen_pipe[1].u_pipe.bucket_return (Yosys's $me...
   mut14-4           survivor 94 (control): rtl/cls_pipe.sv:419: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   mut14-4           survivor 96 (control): rtl/cls_pipe.sv:126: 'slot_next | (op_q[stage] != SLOT_NONE)' stuck at 1 in 'slot_next | (op_q[stage] != SLOT_NO...
   mut14-5           survivor 0 (all): rtl/cls_pipe.sv:303: bit 1 of a constant inverted in 'bucket_q[10]', in the logic of gen_pipe[1].u_pipe.u_bucket.slot_b...
   mut14-p1-default  survivor 14 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.eng...
   mut14-p1-2        survivor 91 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.en...
   mut14-p1-2        survivor 97 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.busy_q stuck at 1 in 'busy_q & ~ack_q', in the logic of u_update.u_c...
   mut14-p1-3        survivor 28 (all): rtl/cls_bucket.sv:130: 'insert_q & ~insert_run[slot]' stuck at 0 in '(insert_q & ~insert_run[slot]) | (delete_q & ~...
   mut14-p1-3        survivor 100 (control): rtl/cls_pipe.sv:402: gen_pipe[0].u_pipe.ret_found stuck at 0 in 'if (bucket_return) begin', in the logic of gen...
   mut14-p1-4        survivor 21 (all): rtl/cls_update.sv:813: u_update.state_q[3] stuck at 0 in 'S_WRITE_NEXT: begin', in the logic of u_update.map_load (Y...
   mut14-p1-4        survivor 93 (control): rtl/cls_pipe.sv:419: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   mut14-p1-4        survivor 110 (control): rtl/cls_pipe.sv:130: gen_pipe[0].u_pipe.slot_busy stuck at 1

The operand that a mutant changes was read from the run's mutated netlist
(``mutants/mutated.v``). Mutant 107 of seed 2 holds stage 12 of pipeline 1,
mutant 94 of seed 4 and mutant 93 of the derivative's seed 4 hold stage 5
of pipeline 0, and mutant 96 of seed 4 holds the OR that takes in stage 8
of pipeline 1. Mutant 28 of the derivative's seed 3 acts in slot 7
(``gen_rewrite[7].keep``).

The slice's counts are compared below with those of release 1.3 (run
mutants-6) and with the derivative's.

=========  ====================  ====================  ====================
Draw       slice, release 1.3    slice, release 1.4    derivative
=========  ====================  ====================  ====================
default    28 of 30, 19 of 20    29 of 30, 19 of 20    29 of 30, 20 of 20
seed 2     29 of 30, 17 of 20    29 of 30, 17 of 20    30 of 30, 18 of 20
seed 3     29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 19 of 20
seed 4     28 of 30, 18 of 20    28 of 30, 18 of 20    29 of 30, 18 of 20
seed 5     28 of 30, 20 of 20    29 of 30, 20 of 20    30 of 30, 20 of 20
=========  ====================  ====================  ====================

At the slice every draw keeps the survivors of run mutants-6 with their
numbers and changes, and the numbers of the mutants set aside and proved
equal, with three differences. Mutant 4 of seed 5, the RULE_INSERT
fault of the wrap bit, is now caught by run tree_updates. Mutant 26 of the
default draw was proved equal by the command, as on commits 633d2f0 and
6c47414, where on e6840ab both of its proofs ended without a verdict.
Mutants 24 and 97 of seed 5 were proved equal, as on 633d2f0, where on
e6840ab no mutant of seed 5 was. The proofs of mutant 29 of seed 4 ended
without a verdict again (``Reached limit on the number of timeframes``).

3. Survivors
============

3.1 Reasons
-----------

The reason for each survivor is listed below. The slice's RTL is that of
e6840ab apart from the define, so each reason of run mutants-6 still rests
on the same lines. Every survivor was run in all 12 runs on its run's own
mutated bench, with and without the mutant, at the command's seed and
start values and with the trace of key transfers and results
(``+trace_from_ns=0``), as in run mutants-6.

=======  =======  ======  ========================================  ==================================================
Level    Draw     Mutant  Change                                    Reason
=======  =======  ======  ========================================  ==================================================
slice    default  15      ``~ack_q`` stuck at 0 in the engine       as 15 of the default draw in run mutants-6. It
                          clock enable                              moves only the spacing of forced units that
                                                                    PACING leaves open (section 3.2)
slice    default  105     decode state match stuck at 1 in the      as 105 of the default draw in run mutants-6. No
                          copy flag                                 output changes, proved (job copy_flag)
slice    seed 2   8       constant 13 of ``probe_q[13]`` read as    as 8 of seed 2 in run mutants-6. The index lies
                          15                                        outside the array
slice    seed 2   91, 97  ``ack_q`` stuck at 0 and ``busy_q``       as 91 and 97 of seed 2 in run mutants-6
                          stuck at 1 in the engine clock enable     (section 3.2)
slice    seed 2   107     stage 12 held as holding a slot in        gate held open. ``make gate-check`` fails on
                          pipeline 1's ``slot_next``                pipeline 1's slot gate (section 3.3)
slice    seed 3   2       pipeline 1's ``occupied`` stuck at 1 in   gate held open. ``make gate-check`` fails on
                          its busy flag                             pipeline 1's gate (section 3.3)
slice    seed 4   21      code 25 matched as S_WRITE_NEXT in        as 21 of seed 4 in run mutants-6. The engine
                          ``map_load``                              never holds code 25, proved (job state_codes)
slice    seed 4   29      bit 3 of pipeline 1's ``op_q[12]`` at 0   as 29 of seed 4 in run mutants-6. No slot carries
                          in the bucket read compare                code 11, proved (job slot_codes)
slice    seed 4   94      stage 5 held as holding a slot in         gate held open. ``make gate-check`` fails on
                          pipeline 0's ``occupied``                 pipeline 0's gate (section 3.3)
slice    seed 4   96      the OR at stage 8 of pipeline 1's         gate held open, the change of 107 of seed 2
                          ``slot_next`` stuck at 1                  (section 3.3)
slice    seed 5   0       pipeline 1 takes the bucket address       as 0 of seed 5 in run mutants-6. Only an idle
                          from stage 8 in place of stage 10         SRAM's address moves, proved (job slot_bucket)
p1       default  14      ``~ack_q`` stuck at 0 in the engine       the change of 15 of the slice's default draw.
                          clock enable                              Its reason holds at one pipeline (section 3.2)
p1       seed 2   91, 97  ``ack_q`` stuck at 0 and ``busy_q``       the changes of 91 and 97 of the slice's seed 2
                          stuck at 1 in the engine clock enable     (section 3.2)
p1       seed 3   28      the keep term of an insert stuck at 0     new. No input reaches it, because an insert never
                          for slot 7                                writes a full bucket (section 3.5)
p1       seed 3   100     the pipeline's found flag cleared         new. No output changes, proved (job
                          wherever the RTL holds it                 found_return, section 3.4)
p1       seed 4   21      code 25 matched as S_WRITE_NEXT in        the change of 21 of the slice's seed 4. The
                          ``map_load``                              engine never holds code 25 at ``PIPES`` = 1
                                                                    either, proved (job state_codes_p1, section 3.4)
p1       seed 4   93      stage 5 held as holding a slot in         gate held open, the change of 94 of the slice's
                          pipeline 0's ``occupied``                 seed 4. ``make gate-check-p1`` fails (section 3.3)
p1       seed 4   110     pipeline 0's ``slot_busy`` stuck at 1     gate held open. ``make gate-check-p1`` fails on
                                                                    the slot gate (section 3.3)
=======  =======  ======  ========================================  ==================================================

No survivor of either level can be caught by an input, so no test was
added and the bench of a6f8d5d stands. The trace comparisons printed the
lines below.

.. code-block:: text

   mut14-default 15: 12 runs pass with and without: True, 1228669 trace lines, differ in workload, fabric_reset, bubbles
   mut14-default 105: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-2 8: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-2 91: 12 runs pass with and without: True, 1228669 trace lines, differ in workload, fabric_reset, bubbles
   mut14-2 97: 12 runs pass with and without: True, 1228669 trace lines, differ in workload, fabric_reset, bubbles
   mut14-2 107: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-3 2: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-4 21: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-4 29: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-4 94: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-4 96: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-5 0: 12 runs pass with and without: True, 1228669 trace lines, differ in none
   mut14-p1-default 14: 12 runs pass with and without: True, 637189 trace lines, differ in workload, fabric_reset, bubbles
   mut14-p1-2 91: 12 runs pass with and without: True, 637189 trace lines, differ in workload, fabric_reset, bubbles
   mut14-p1-2 97: 12 runs pass with and without: True, 637189 trace lines, differ in workload, fabric_reset, bubbles
   mut14-p1-3 28: 12 runs pass with and without: True, 637189 trace lines, differ in none
   mut14-p1-3 100: 12 runs pass with and without: True, 637189 trace lines, differ in none
   mut14-p1-4 21: 12 runs pass with and without: True, 637189 trace lines, differ in none
   mut14-p1-4 93: 12 runs pass with and without: True, 637189 trace lines, differ in none
   mut14-p1-4 110: 12 runs pass with and without: True, 637189 trace lines, differ in none

3.2 Engine clock enable
-----------------------

Mutants 15 of the slice's default draw and 14 of the derivative's hold
``~ack_q`` at 1 in the engine clock enable, as do mutants 91 of seed 2 at
both levels. The engine clock then also runs from the acknowledge until
the request falls. Mutants 97 of seed 2 hold ``busy_q`` at 1 there, and the
engine clock runs in every cycle that is not acknowledged. The engine is
in S_IDLE in those extra cycles, where every next-state value equals its
register except the saturating pacing count. Every register gate of the
engine ANDs the engine enable with an own enable that is low in S_IDLE, and
the ungated return flags load a 0, since no read is in flight outside
S_RETURN (at one pipeline this is the helper ``pending_returning`` of job
found_return). So only the pacing count moves, and the first forced unit
of the next command can come sooner, still PACING cycles after the unit
before. The interface specification, section 6.4, asks only that the
starts of two forced units be at least PACING cycles apart, so no test can
ask for the RTL's later slot.

At one pipeline the traces differ in ``workload``, ``fabric_reset`` and
``bubbles`` alone, as at the slice, and in each the first difference is a
key that the RTL takes and the mutant refuses. The first ones are listed
below (times in ps).

.. code-block:: text

   p1 14 and 91, workload:      without: 60106538 transfer lane 0 tag 4c47 ...   with: 60107247 result lane 0 tag 4c36 ...
   p1 14 and 91, fabric_reset:  without: 9664024 transfer lane 0 tag 03b7 ...    with: 9664733 result lane 0 tag 03aa ...
   p1 97, bubbles:              without: 15590555 transfer lane 0 tag 1d39 ...   with: 15591264 result lane 0 tag 1d28 ...
   slice 15, workload:          without: 60071088 transfer lane 0 tag 4e3e ...   with: 60071797 result lane 0 tag 4e2d ...

The clock gate check passes on copies of the RTL with each change at one
pipeline, as it did at the slice in run mutants-6. The engine gate is
closed in 9,271 of the counted cycles with 14 and 91 and in 148 with 97,
against 9,420 on the RTL. The check asks only that a unit gate close again
after it has opened, so it cannot see these mutants, and their reason
rests on the traces and on the RTL.

3.3 Gates held open
-------------------

Six survivors hold a clock gate open and change only power. Each change
was applied to a copy of the RTL in ``build/mutant-rtl``, with a flag that
is 1 only in the named pipeline's instance, and the clock gate check was
run on each copy at its level (``scripts/gate_check.py`` with the level's
arguments of ``make gate-check`` or ``make gate-check-p1``). It failed on
every copy with one fault, as below, and every other gate passed.

.. code-block:: text

   slice seed 3, 2:           gate_check: gen_pipe[1].u_pipe.u_clock_gate     401   0   21305    0      .   FAULT never closes after it opened
   slice seed 4, 94:          gate_check: gen_pipe[0].u_pipe.u_clock_gate     401   0   21305    0      .   FAULT never closes after it opened
   slice seed 2, 107 (96):    gate_check: gen_pipe[1].u_pipe.u_slot_gate    4870   0   16836   19      1   FAULT closed in fewer than 100 cycles while its unit gate is open
   p1 seed 4, 93:             gate_check: gen_pipe[0].u_pipe.u_clock_gate     401   0   21305    0      .   FAULT never closes after it opened
   p1 seed 4, 110:            gate_check: gen_pipe[0].u_pipe.u_slot_gate    4752   0   16954   16      0   FAULT closed in fewer than 100 cycles while its unit gate is open

Mutants 107 and 96 of the slice's seed 2 and 4 both hold ``slot_next`` of
pipeline 1 at 1, so one copy serves both. Mutant 110 of the derivative
holds ``slot_busy`` itself at 1, so the slot gate opens whenever the
pipeline gate does. On the RTL, ``make gate-check`` passes 29 gates and
``make gate-check-p1`` 25, with the slot gates closed in 9,659 and 10,833
cycles (slice) and 8,251 cycles (derivative) while their pipeline gates are
open. The check covers these six survivors and the bench does not.

3.4 Proofs at one pipeline
--------------------------

The jobs of ``make formal`` before this release model the slice
(``PIPES`` = 2), so two jobs were added for the derivative.

Job state_codes_p1 is job state_codes with the engine read at ``PIPES`` =
1 (``read_slang -G PIPES=1``, seen in the model as a return register of one
bit). It proves that the state never holds a code above 23, which is the
reason for mutant 21 of seed 4 at both levels (run mutants-6, section 3.4).

Job found_return is for mutant 100 of the derivative's seed 3. The mutant
clears pipeline 0's ``ret_found`` in every pipeline cycle without a bucket
return, where the RTL holds it. That flag reaches only the engine's
``ret_found_q`` and then ``found_q``, which the engine reads in
S_CHECK_TEST and S_DELETE_TEST alone. The job's model is cls_slice_p1
itself. The command crossing, the read data, the root node and the
bucket's full and found flags are cut to free values, which leaves no
SRAM, AHB slave or key path in the model, and the core reset comes from its
free port through its synchronizer. A checker holds copies of the three registers as the
mutant loads them and proves that the copy of ``found_q`` equals the RTL's
in both test states. The helpers say that a test state follows a bucket
return, that a read is pending only while the engine waits in S_RETURN,
that the pipeline clock runs while a slot or a return is inside, that the
engine's write flag matches its slot code, and the handshake helpers of
job copy_flag. The proof holds by k-induction at depth 24 and fails the
induction step at depth 20. The false property of the negative task is
that the found flag is 0 in a test state, and it fails at step 24 in
S_DELETE_TEST. A variant run outside the repository with the false
property that the copy of ``found_q`` always equals the RTL's failed at
step 31, after a node READ that followed a bucket READ whose found flag was
1, so the copy does differ from the RTL outside the test states.

The reader (yosys-slang) hands one flattened module to the proof script,
so the ``cutpoint t:cls_region`` lines and the like in the earlier jobs
cut nothing. Their proofs hold for the real logic of the units named
there, which is stronger than the comments said. Commit 8b97b8a removes
those lines, and ``make formal`` passes 16 of 16 runs after it. Job found_return cuts
nets by name for this reason, and drops the top's outputs, which would
otherwise keep the SRAMs in the model (704,613 cells against 744).

``make formal`` on commit d13a153 printed the lines below in 42 s.

.. code-block:: text

   formal: take_idle       prove PASS      1.2 s   negative FAIL   1.1 s  false_no_take_in_idle at step 3
   formal: copy_flag       prove PASS      1.2 s   negative FAIL   1.2 s  false_copy_next_set at step 4
   formal: slot_codes      prove PASS      0.9 s   negative FAIL   1.1 s  false_slot_code_0 at step 7
   formal: level_hold      prove PASS      1.0 s   negative FAIL   1.2 s  false_level_zero at step 7
   formal: slot_bucket     prove PASS      2.4 s   negative FAIL   8.0 s  false_bucket_zero at step 17
   formal: state_codes     prove PASS      0.9 s   negative FAIL   1.1 s  false_state_below_16 at step 5
   formal: state_codes_p1  prove PASS      1.3 s   negative FAIL   1.3 s  false_state_below_16 at step 5
   formal: found_return    prove PASS      7.9 s   negative FAIL   8.1 s  false_found_clear at step 24
   formal: 0 of 16 runs failed, logs in build/formal

3.5 Mutant 28 of the derivative's seed 3
----------------------------------------

The mutant holds ``insert_q & ~insert_run[7]`` at 0 in the keep term of
bucket slot 7. It differs from the RTL only in an insert write for which
``insert_run[7]`` is 0, where the RTL writes slot 7 back unchanged and the
mutant clears it. ``insert_run[7]`` is 0 only when slot 7 holds a valid
rule (its mark is the inverted valid bit, or an index above the new
rule's), and slot 7 valid is the full flag on which RULE_INSERT stops with
FULL. The engine reads every marked bucket before it writes any, and it
writes only after all of them were read not full and without the index.
Between that read and the read half of the bucket's write pair no write
reaches the bucket, because one command runs at a time, each bucket is
marked once, and keys never write. At one pipeline both reads use the one
copy. So no insert write meets a full bucket, and no input reaches the
mutant. The trace comparison agrees. The reason rests on the RTL and the
traces, and no proof was made.

4. Run times
============

The times of the runs are listed below, as the wall time of each command
and the time that the mutants check reported. The machine carried a load
of 10 to 39 on its 15 cores from other work during the runs.

==================  =========  ==============
Run                 wall time  mutants check
==================  =========  ==============
mut14-default       282 s      280 s
mut14-2             257 s      255 s
mut14-3             174 s      172 s
mut14-4             227 s      225 s
mut14-5             141 s      140 s
mut14-p1-default    152 s      150 s
mut14-p1-2          138 s      137 s
mut14-p1-3          157 s      155 s
mut14-p1-4          201 s      200 s
mut14-p1-5          113 s      111 s
==================  =========  ==============

The trace comparisons and the clock gate checks of the copies ran after
the draws, with at most 4 simulations at a time, and were not timed.

5. Not checked
==============

Each draw ran once at each level, and the command keeps a mutant whose
analysis does not finish, so a quieter machine can prove a survivor of
this record. No test was added, so the bench, the coverage, the
``--only lock,design,bench,coverage`` runs and the two-lane workload
comparison were not run again. The reasons for 8, 15, 91 and 97 at the
slice, and for 14, 28, 91 and 97 at the derivative, rest on the RTL and the
traces, not on a proof. The traces cover key transfers and results, not
bus read data. The argument for mutant 28 is made at one pipeline. At the
slice the check read may use either copy, so it would also need the two
copies equal. The proofs rest on their models, with ``scan_en`` held at 0
and, in job found_return, the read data and bucket flags free. The jobs
copy_flag, slot_codes and slot_bucket model the slice alone, which is
where their survivors were drawn. The gate check judges each gate against
its own enable and its unit gate's with no delays. The mutant copies of the
RTL, the trace comparison and the gate check driver are in the build
folder, not in the checkout. No layout, gate-level simulation or power run
was made for this record.
