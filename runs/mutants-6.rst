.. ---------------------------------------------------------------------------
.. mutants-6.rst : release 1.3 RTL at five mutant draws
.. ---------------------------------------------------------------------------

==============================================
mutants-6: the release 1.3 RTL at five draws
==============================================

1. Runs
=======

Release 1.3 adds 26 clock gates for registers that hold their value
(commit 29a3d41, clocking document, section 3). The testbench and the test
cases are those of release 1.2 and are locked, so the mutant check was run
on the new RTL at the default draw and at seeds 2 to 5 to find what the
bench no longer sees. Each draw ran on commit 6c47414 with the command
below, in its own output folder with 2 cores, two draws at a time.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 2 --out build/mut-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed N -j 2 --out build/mut-sN

The default and seed 2 draws ran together, then seeds 3 and 4. Seed 5
started when seed 3 ended and shared the machine with seed 4 for its first
45 s. In every draw the design check passed, the bench check passed 16 of
16 items, and the bench printed ``FIGURE keys_per_kcycle`` 1996 and
``FIGURE latency_cycles`` 18, as in release 1.2. The later commits of this
record change the clock gate check and ``formal/`` but no file that the
design, bench or mutant checks read.

2. Results
==========

The counts of each draw are listed below. Mutant numbers belong to their
draw. The bars are 26 of 30 over all modules and 14 of 20 in control logic,
and every draw passes both.

=========  ==========  ==========  ====================  ==========  ==================
Draw       all         control     proved equal          set aside   survivors
=========  ==========  ==========  ====================  ==========  ==================
default    29 of 30    19 of 20    26, 27                106         15, 105
seed 2     29 of 30    17 of 20    none                  29          8, 91, 97, 106
seed 3     29 of 30    20 of 20    107                   91, 106     2
seed 4     30 of 30    18 of 20    9, 15, 28, 98, 104    17          94, 96
seed 5     28 of 30    20 of 20    24, 98                12          0, 4
=========  ==========  ==========  ====================  ==========  ==================

The command reports each mutant that it set aside as changing only a RAM's
idle pins, unused reads or order of words, or scan mode. Mutant 98 of seed
4 holds the enable of ``u_update.u_stack_gate`` at 1, and the command
proved that it changes no output.

The counts on the release 1.2 RTL with the same bench (runs mutants-4 and
mutants-5) are compared below.

=========  ====================  ====================
Draw       release 1.2           release 1.3
=========  ====================  ====================
default    29 of 30, 19 of 20    29 of 30, 19 of 20
seed 2     28 of 30, 17 of 20    29 of 30, 17 of 20
seed 3     28 of 30, 20 of 20    29 of 30, 20 of 20
seed 4     29 of 30, 17 of 20    30 of 30, 18 of 20
seed 5     28 of 30, 19 of 20    28 of 30, 20 of 20
=========  ====================  ====================

The survivors were printed as below (trimmed at the right).

.. code-block:: text

   default  survivor 15 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine_enable
   default  survivor 105 (control): rtl/cls_update.sv:527: the case match for 'S_DECODE: begin' stuck at 1, in the logic of u_update.copy_any_d
   seed 2   survivor 8 (all): rtl/cls_bucket.sv:86: bit 1 of a constant inverted in 'probe_q[13]', in the logic of gen_pipe[0].u_pipe.u_bucket.probe ...
   seed 2   survivor 91 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine_enable
   seed 2   survivor 97 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.busy_q stuck at 1 in 'busy_q & ~ack_q', in the logic of u_update.u_cmd_core.engine_...
   seed 2   survivor 106 (control): rtl/cls_pipe.sv:114: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[1].u_pipe.slot_next
   seed 3   survivor 2 (all): rtl/cls_pipe.sv:412: gen_pipe[1].u_pipe.occupied stuck at 1 in 'busy <= 1'b0;', in the logic of gen_pipe[1].u_pipe.busy
   seed 4   survivor 94 (control): rtl/cls_pipe.sv:406: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   seed 4   survivor 96 (control): rtl/cls_pipe.sv:114: 'slot_next | (op_q[stage] != SLOT_NONE)' stuck at 1 in 'slot_next | (op_q[stage] != SLOT_NONE)', ...
   seed 5   survivor 0 (all): rtl/cls_pipe.sv:290: bit 1 of a constant inverted in 'bucket_q[10]', in the logic of gen_pipe[1].u_pipe.u_bucket.slot_bucket ...
   seed 5   survivor 4 (all): rtl/cls_region.sv:97: u_update.u_region0.position[0] stuck at 1 in '{1'b0, position} + {3'b000, width}', in the logic of ...

3. Survivors
============

3.1 Reasons
-----------

Each survivor was run in all 12 runs on its draw's own mutated bench, with
and without the mutant, at the command's seed and start values and with
the trace of key transfers and results (``+trace_from_ns``). Every run
passed. The traces (1,215,567 lines for the 12 runs) were equal for every
survivor except those of the engine clock enable (section 3.2). The reason
for each survivor is listed below.

=======  =======  ========================================  ==================================================
Draw     Mutant   Change                                    Reason
=======  =======  ========================================  ==================================================
default  15       ``~ack_q`` stuck at 0 in the engine       the engine clock also runs through the acknowledge,
                  clock enable                              which moves only the spacing of forced units that
                                                            PACING leaves open (section 3.2)
default  105      decode state match stuck at 1 in the      as mutant 105 of the default draw in run mutants-4.
                  copy flag                                 No output changes, proved (``make formal``, job
                                                            copy_flag)
seed 2   8        constant 13 of ``probe_q[13]`` read as    as mutant 7 of seed 2 in run mutants-4. The index
                  15                                        lies outside the array
seed 2   91       the change of mutant 15 of the default    as mutant 15 of the default draw
                  draw
seed 2   97       ``busy_q`` stuck at 1 in the engine       the engine clock also runs while idle, which moves
                  clock enable                              only that spacing and adds power (section 3.2)
seed 2   106      stage 12 held as holding a slot in        holds pipeline 1's slot gate open, which changes
                  pipeline 1's ``slot_next``                only power. ``make gate-check`` fails (section 3.3)
seed 3   2        pipeline 1's ``occupied`` stuck at 1 in   holds pipeline 1's clock gate open, which changes
                  its busy flag                             only power. ``make gate-check`` fails (section 3.3)
seed 4   94       stage 5 held as holding a slot in         holds pipeline 0's clock gate open, which changes
                  pipeline 0's ``occupied``                 only power. ``make gate-check`` fails (section 3.3)
seed 4   96       the OR at stage 8 of pipeline 1's         as mutant 106 of seed 2
                  ``slot_next`` stuck at 1
seed 5   0        pipeline 1's bucket slot address taken    changes the bucket SRAM address only while it is
                  from stage 8 in place of stage 10         idle, proved (``make formal``, job slot_bucket,
                                                            section 3.4)
seed 5   4        bit 0 of the cut position held at 1 in    a real fault of RULE_INSERT that no insert of the
                  region 0's wrap bit                       bench reaches, open (section 3.5)
=======  =======  ========================================  ==================================================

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
refuses, for example in ``workload`` at 60,071 ns. The gates behind the
engine gate open on their own enables, which are all low in the idle
state, so the extra engine edges load no register but the pacing count.

The clock gate check passes on copies of the RTL with each change. With
97 the engine gate is closed in 152 of the 21,642 counted cycles, against
9,591 on the RTL. The check asks only that each gate closes again after it
has opened and is closed in 100 cycles or more, so it cannot see these
mutants. Their reason rests on the traces and on the RTL.

3.3 Gates held open
-------------------

Four survivors hold a gate open and change only power. Mutants 2 of seed 3
and 94 of seed 4 hold the busy flag of pipeline 1 and of pipeline 0 at 1,
so that pipeline's clock gate stays open once a key has passed. Mutants 106
of seed 2 and 96 of seed 4 hold ``slot_next`` of pipeline 1 at 1, so its
``u_slot_gate`` stays open whenever the pipeline clock runs. These are the
enables of the new slot gate that were expected to survive. Every read of
a slot field is qualified by the slot code of its stage, so the extra
shifts change only the fields of stages that hold no slot, which nothing
reads. The traces of all 12 runs are equal.

Each change was applied to a copy of the RTL in ``build/mutant-rtl``, with
a flag that is 1 only in the named pipeline's instance, and the clock gate
check (``make gate-check``, checks document, section 6) was run on each
copy. It fails on all four, as below.

.. code-block:: text

   seed 3, 2:    gate_check: gen_pipe[1].u_pipe.u_clock_gate           401        0      21305        0   FAULT never closes after it opened
   seed 4, 94:   gate_check: gen_pipe[0].u_pipe.u_clock_gate           401        0      21305        0   FAULT never closes after it opened
   seed 2, 106:  gate_check: gen_pipe[1].u_pipe.u_slot_gate              1        0      16836        0   FAULT closed in fewer than 100 cycles, never closes after it opened
   seed 4, 96:   gate_check: gen_pipe[1].u_pipe.u_slot_gate              1        0      16836        0   FAULT closed in fewer than 100 cycles, never closes after it opened

Every other gate of each copy passed, and the RTL itself passes (section
4). ``make gate-check-bad-inputs`` now holds pipeline 1's slot busy flag at
1 as a fifth spoiled input, which the check fails as it fails on 106 and
96. The check covers these survivors and the bench does not. The bench is
locked in this release, so they stay survivors of the sign-off draws until
a later bench can see a gate held open.

3.4 Mutant 0 of seed 5
----------------------

The mutant gives pipeline 1's bucket unit the bucket field of stage 8 in
place of stage 10. That field is used only as the bucket SRAM address
when no key is at stage 10, and the SRAM is enabled only for a key or a
bucket slot (read, read of a pair, insert, delete, slot write or clear).
For every other stage 10 content the mutant moves the address of an idle
SRAM alone.

For a bucket slot the two fields are equal. When the slot is at stage 10,
stage 8 holds what entered stage 0 two cycles after it, and in those two
cycles the dealer offers the same bucket. The engine's bucket field holds
while its request is pending, the state after a grant is the resume state
or the return state, and no resume state sets the field, so it changes
three cycles after the grant at the earliest. The
second slot of a pair carries the dealer's copy of the same field, and no
other request can be granted in those two cycles.

The proof is job slot_bucket of ``make formal``. Its model joins the
engine, the dealer and pipeline 1 (``formal/update_dealer_pipe.sv``), with
the tree, bucket, match and action units cut out so that their outputs are
free, and takes every clock gate as an enable of ``clk_core``. It proves
by k-induction at depth 12 that every bucket slot at stage 10 has the same
bucket field as stage 8. The helper properties
are listed below.

- Every bucket slot two stages on has the field of the stage behind it,
  and the dealer offers the field of a bucket slot at stage 0 or 1.
- The slot gate is open while a slot is in stages 0 to 13, and the
  pipeline gate while a slot is anywhere in the pipeline.
- Through a forced unit the request stays up with the bucket and pair
  flag that the dealer took, and the gap and second slot come only for a
  pair.
- The engine requests only in its grant state, holds its bucket field
  while a request is pending, and never holds a resume state that sets
  the field.

The false property of the negative task is that no bucket slot with a
bucket above 0 reaches stage 10. It fails at step 17. A copy of the job
with stage 7 in place of stage 8, run once outside ``make formal``, fails
at step 19 on a TABLE_CLEAR, whose next bucket enters stage 0 three cycles
after the slot before, so the proof has the margin that the RTL has and no
more. The model rests on the assumptions of run mutants-4, section 3.2,
with pipeline 1's returns and root node left free at the engine.

3.5 Mutant 4 of seed 5
----------------------

The mutant is the change of mutant 4 of seed 5 in run mutants-5, section
3, on a line that release 1.3 left as it was. Only the registers after it
moved to the gated ``clk_cut``. It is a real fault. A port range whose ends
differ at the bit above an even-positioned cut 0 and at no higher bit is
read as lying inside one block, so RULE_INSERT loses the children that the
range reaches. The locked bench has no such insert, and its 12 traces are
equal with and without the mutant.

The test named in run mutants-5 was run on the release 1.3 RTL in a copy
of the clock gate harness in ``build/mutant-rtl/seed5-4``, with the root
cutting dst port bits 13:12 into four L1 leaves and the rule's dst port
range 0x3F00 to 0x4100. On the RTL the insert wrote all four buckets and
the check passed. On a copy of the RTL with the mutant in region 0 alone
it failed as below.

.. code-block:: text

   gate_check: FAULT RULE_INSERT wrote 0 buckets, expected 4 (5959.150 ns)
   gate_check: FAULT RULE_DELETE ended with code 4 (10284.150 ns)
   gate_check: FAULT RULE_INSERT wrote 0 buckets, expected 4 (11049.150 ns)

The bench is locked in this release, so mutant 4 stays open. The next
bench needs that RULE_INSERT, with its COUNT of 4 and the results of keys
in each of the four leaves checked.

4. Checks mended
================

Two own checks failed on the release 1.3 RTL before any mutant was tried.
``make gate-check`` failed with ``u_ahb.u_limit_gate`` as never opening,
because its enable is high only in reset or on a write to BUBBLE_LIMIT,
which the harness never made. The harness now writes BUBBLE_LIMIT with its
reset value in step 7, and the check passes on all 29 gates. Its spoiled
input with every gate held open still expected the three gates of release
1.2, and now expects every gate that the check lists. ``make formal`` ended
in ERROR for job level_hold, whose model had only one declockgate pass and
so left the gates behind the engine gate as derived clocks. It now has the
second pass of the other jobs.

The figures before and after are listed below.

===============================  ==============================  ==============================
Check                            before                          after
===============================  ==============================  ==============================
``make gate-check``              FAIL, 1 fault over 29 gates     PASS, 29 gates
``make gate-check-bad-inputs``   FAIL, 3 of 4 judged wrong       PASS, 5 of 5 fail as they must
``make formal``                  2 of 8 runs failed              0 of 10 runs failed
===============================  ==============================  ==============================

``make formal`` with the files of this record printed the lines below in
25 s.

.. code-block:: text

   formal: take_idle    prove PASS      1.6 s   negative FAIL   1.4 s  false_no_take_in_idle at step 3
   formal: copy_flag    prove PASS      1.6 s   negative FAIL   1.3 s  false_copy_next_set at step 4
   formal: slot_codes   prove PASS      1.0 s   negative FAIL   1.2 s  false_slot_code_0 at step 7
   formal: level_hold   prove PASS      1.2 s   negative FAIL   1.3 s  false_level_zero at step 7
   formal: slot_bucket  prove PASS      3.1 s   negative FAIL  10.7 s  false_bucket_zero at step 17
   formal: 0 of 10 runs failed, logs in build/formal

5. Run times
============

The wall times of the draws are listed below.

=========  ============  =============  ==========
Draw       bench check   mutants check  whole run
=========  ============  =============  ==========
default    98 s          430 s          431 s
seed 2     101 s         430 s          431 s
seed 3     110 s         328 s          330 s
seed 4     107 s         386 s          387 s
seed 5     66 s          370 s          371 s
=========  ============  =============  ==========

The trace comparisons took 11 to 25 s for each draw at 2 to 4 runs at a
time, the clock gate check about 1 s for each copy and
``make gate-check-bad-inputs`` 4 s.

6. Not checked
==============

Each draw ran once, and the command keeps a mutant whose analysis does not
finish, so a draw on a quieter machine can set aside or prove a survivor
of this record. The traces cover key transfers and results, not bus read
data. The reasons for 8, 15, 91 and 97 rest on the RTL and the traces, not
on a proof. The gate check judges each gate against its own enable with no
delays, so it does not see an enable that stays high longer than the logic
needs while it still closes now and then, as with 15, 91 and 97. The proof
of mutant 0 rests on the model of section 3.4, and no proof compares the
design with the mutant. The mutant copies of the RTL and the harness copy
of section 3.5 are in the build folder, not in the checkout. No layout,
gate-level simulation or power run was made of the release 1.3 RTL.
