.. ---------------------------------------------------------------------------
.. mutants-8.rst : mutant draws at seeds 6 to 9, both levels
.. ---------------------------------------------------------------------------

=====================================================
mutants-8: seeds 6 to 9 at both levels, release 1.4.1
=====================================================

1. Runs
=======

The review of release 1.4 reported survivors of a draw at seed 6 on the
release 1.4 bench (commit bf20a2d): 6, 10, 102, 105 and 108 at the slice
(28 of 30, 17 of 20 in control logic) and 6, 7, 101 and 104 at the
derivative (28 of 30, 18 of 20). Release 1.4.1 changes no RTL and no
layout, and adds tests and proofs until every survivor of seeds 6 to 9 at
both levels is caught, proved equal or has a reason. The mutant check ran
on clean clones of three commits, with the commands below, three runs at a
time with four threads each.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only mutants --seed N -j 4 --out build/X-N
   signoff run signoff/cls_slice_p1.toml --only mutants --seed N -j 4 --out build/X-p1-N

=======  ========  ==============================================================
Draws    Commit    Bench
=======  ========  ==============================================================
b        d97b5db   release 1.4, with the root leaves (tree_shapes) and the CMD
                   writes beside a core reset (core_reset_handshake)
c        84d6629   b, with every key bit at every cut (tree_shapes) and the
                   cut 1 restart of the insert walk (tree_updates)
d        efbffda   c, with the AHB tests of run ahb_errors and the fabric reset
                   helper's release half a cycle later (fabric_reset)
=======  ========  ==============================================================

The d draws are the record. The RTL, testbench, test case and design JSON
hashes in each of their ``report.json`` files equal the files of efbffda
(256 hashes compared). Every run ended ``SIGNOFF PARTIAL`` with its
mutants check passed, 2 of 2 items. Draws on the working tree while the
bench was being edited were discarded, because their bench is not known.

2. Results
==========

The counts of the d draws are listed below. Mutant numbers belong to their
run. The bars are 85% over all modules (26 of 30) and 70% in control logic
(14 of 20), and every draw passes both.

======  ============  ======  ========  ========  ============  ===========  ============
Run     Level         Draw    all       control   proved equal  set aside    survivors
======  ============  ======  ========  ========  ============  ===========  ============
d-6     cls_slice     seed 6  29 of 30  18 of 20  2, 93         13, 20, 110  10, 105, 108
d-7     cls_slice     seed 7  28 of 30  19 of 20  25            11, 13       1, 12, 93
d-8     cls_slice     seed 8  28 of 30  19 of 20  none          91           3, 28, 98
d-9     cls_slice     seed 9  30 of 30  19 of 20  14, 25, 102   18           95
d-p1-6  cls_slice_p1  seed 6  29 of 30  19 of 20  2, 92         10, 19, 20   7, 104
d-p1-7  cls_slice_p1  seed 7  29 of 30  20 of 20  15            11           10
d-p1-8  cls_slice_p1  seed 8  29 of 30  20 of 20  none          91           21
d-p1-9  cls_slice_p1  seed 9  29 of 30  19 of 20  13, 22, 102   17           31, 92
======  ============  ======  ========  ========  ============  ===========  ============

The survivors of the earlier draws that a new test catches are listed
below, with the run of the d draws that caught each.

=======  =====  ======  ==========================================  ================  ===================
Level    Seed   Mutant  Change                                      Survived in       Caught in d by
=======  =====  ======  ==========================================  ================  ===================
slice    6      6       bit 28 of the root's next value at 0        review of 1.4     tree_shapes
slice    6      102     first flop of the core's ``seen_down``      review of 1.4     core_reset_handshake
                        synchronizer at 1
slice    7      22      pipeline 1's key bit 44 at its level 3 cut  b                 tree_shapes
                        stuck at 1
slice    8      110     ``ahb_hready`` at 1 in the load of          b, c              fabric_reset
                        ``phase_size_q``
slice    9      28      ``low1_q[13]`` (stack level 1, bit 6) at 0  b                 tree_updates
p1       6      6       as 6 of the slice                           review of 1.4     tree_shapes
p1       6      101     as 102 of the slice                         review of 1.4     core_reset_handshake
p1       8      29      the IRQ_ENABLE write term of                b, c              ahb_errors
                        ``irq_enable_d`` at 0
p1       8      110     as 110 of the slice                         b, c              fabric_reset
p1       9      27      as 28 of the slice                          b                 tree_updates
=======  =====  ======  ==========================================  ================  ===================

The counts of the b draws were 29, 27, 28 and 29 of 30 at the slice and
29, 29, 28 and 28 of 30 at the derivative for seeds 6 to 9. The survivors
were printed as below in the d draws (trimmed at the right).

.. code-block:: text

   d-6     survivor 10 (all): rtl/cls_pipe.sv:331: bit 3 of a constant inverted in 'addr_q[14]', in the logic of gen_pipe[0].u_pipe.u_action.slot_addr ...
   d-6     survivor 105 (control): rtl/cls_dealer.sv:254: u_dealer.forced_first_q inverted in 'upd_req | forced_first_q', in the logic of gen_pipe[0].u_pipe.slot_hint
   d-6     survivor 108 (control): rtl/cls_pipe.sv:126: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[1].u_pipe.slot_next
   d-7     survivor 1 (all): rtl/cls_dealer.sv:161: u_dealer.copy_any_q stuck at 0
   d-7     survivor 12 (all): rtl/clock_gate.sv:12: gen_pipe[0].u_pipe.u_root.u_root_gate.test_enable stuck at 1 at pin SE of gen_pipe[0].u_pipe.u_clock_gate.u_icg
   d-7     survivor 93 (control): rtl/cls_pipe.sv:126: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[1].u_pipe.slot_next
   d-8     survivor 3 (all): rtl/cls_dealer.sv:253: '|key_valid' stuck at 1 in '(|key_valid) | upd_req', in the logic of gen_pipe[0].u_pipe.gate_hint
   d-8     survivor 28 (all): rtl/cls_dealer.sv:161: u_dealer.copy_q inverted
   d-8     survivor 98 (control): rtl/cls_update.sv:532: the case match for 'S_DECODE: begin' inverted, in the logic of u_update.copy_d
   d-9     survivor 95 (control): rtl/cls_pipe.sv:419: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   d-p1-6  survivor 7 (all): rtl/cls_pipe.sv:331: bit 3 of a constant inverted in 'addr_q[14]', in the logic of gen_pipe[0].u_pipe.u_action.slot_addr ...
   d-p1-6  survivor 104 (control): rtl/cls_dealer.sv:254: u_dealer.forced_first_q inverted in 'upd_req | forced_first_q', in the logic of gen_pipe[0].u_pipe.slot_hint
   d-p1-7  survivor 10 (all): rtl/clock_gate.sv:12: gen_pipe[0].u_pipe.u_root.u_root_gate.test_enable stuck at 1 at pin SE of gen_pipe[0].u_pipe.u_clock_gate.u_icg
   d-p1-8  survivor 21 (all): rtl/cls_dealer.sv:253: u_dealer.key_valid stuck at 1 in '(|key_valid) | upd_req', in the logic of gen_pipe[0].u_pipe.gate_hint
   d-p1-9  survivor 31 (all): rtl/cls_pipe.sv:126: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.slot_next
   d-p1-9  survivor 92 (control): rtl/cls_pipe.sv:419: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied

3. Survivors
============

3.1 Reasons
-----------

The reason for each survivor of the d draws is listed below. The operand
that a mutant changes was read from the run's mutated netlist
(``mutants/mutated.v``).

=======  =====  ======  ========================================  ==================================================
Level    Seed   Mutant  Change                                    Reason
=======  =====  ======  ========================================  ==================================================
slice    6      10      the action unit's slot address from       no input makes stage 6 differ from stage 14 while
                        stage 6 in place of stage 14              an action slot is at stage 14, proved (job
                                                                  action_address, section 3.2)
slice    6      105     ``forced_first_q`` inverted in            gate held open. The one net feeds both pipelines'
                        ``slot_hint``                             slot gates, and the gate check fails on both
                                                                  (section 3.3)
slice    6      108     stage 2 of pipeline 1 held as holding a   gate held open. The gate check fails on pipeline
                        slot in ``slot_next``                     1's slot gate (section 3.3)
slice    7      1       the dealer's ``copy_any_q`` at 0          a forced read for any copy goes to the copy named
                                                                  by the CMD word. Both copies hold the same words
                                                                  and the engine ORs the returns (section 3.4)
slice    7      12      SE of pipeline 0's pipeline gate at 1     gate held open. The gate check fails on it
                                                                  (section 3.3)
slice    7      93      stage 0 of pipeline 1 held as holding a   gate held open, as 108 of seed 6 (section 3.3)
                        slot in ``slot_next``
slice    8      3       ``|key_valid`` at 1 in ``gate_hint``      gate held open. The one net feeds both pipelines'
                                                                  gates, and the gate check fails on both
                                                                  (section 3.3)
slice    8      28      the dealer's ``copy_q`` inverted          a forced READ of one copy goes to the other.
                                                                  Both copies hold the same words (section 3.4)
slice    8      98      the decode state match inverted in the    the flag differs from the RTL's only while no
                        load of ``copy_q``                        request is up, proved (job copy_request, section
                                                                  3.4)
slice    9      95      stage 14 of pipeline 0 held as holding    gate held open. The gate check fails on pipeline
                        a slot in ``occupied``                    0's gate (section 3.3)
p1       6      7       as 10 of the slice's seed 6               proved at one pipeline (job action_address_p1,
                                                                  section 3.2)
p1       6      104     as 105 of the slice's seed 6              gate held open (section 3.3)
p1       7      10      as 12 of the slice's seed 7               gate held open (section 3.3)
p1       8      21      ``key_valid`` at 1 in ``gate_hint``       gate held open, as 3 of the slice's seed 8
                                                                  (section 3.3)
p1       9      31      stage 3 held as holding a slot in         gate held open (section 3.3)
                        ``slot_next``
p1       9      92      stage 14 held as holding a slot in        gate held open, as 95 of the slice's seed 9
                        ``occupied``                              (section 3.3)
=======  =====  ======  ========================================  ==================================================

Every survivor was run in all 12 runs on its run's own compiled bench,
with and without the mutant, at the command's seed and start values and
with the trace of key transfers and results (``+trace_from_ns=0
+trace_to_ns=1000000000``). All runs passed with and without every
survivor, and no trace differed (1,261,819 trace lines at the slice and
653,558 at the derivative). As a check that the comparison sees a change,
mutant 0 of seed 8, which is caught, fails tree_shapes and shows a
differing result line.

3.2 Action address
------------------

Mutants 10 of the slice and 7 of the derivative at seed 6 feed the action
unit's slot address (``cls_action``) from ``addr_q[6]`` in place of
``addr_q[14]``. The unit reads it only when stage 14 holds an action read
or write. Only ACTION_WRITE and READ of target 7 issue action slots, one
each. The address offered with a slot is the dealer's latched request
address or the engine's ``addr_field_q``, and either changes only after a
new command starts. The next command cannot be decoded before the action
slot reaches stage 7, so the value that stage 6 holds when the slot is at
stage 14 is still the slot's own address. The margin is zero cycles.

Job action_address proves ``addr_q[6] == addr_q[14]`` whenever stage 14 of
pipeline 1 holds an action slot, on the model of job slot_bucket (engine,
dealer and one pipeline, free inputs, every flop at zero), by k-induction
at depth 15. It assumes that the command request rises only after the
core's busy flag has been low for three core cycles. The fabric side
raises its request only while its synchronized busy is low, and that
synchronizer sampled ``busy_q`` two fabric edges (5 ns, seven core
periods) earlier, so the assumption holds at the clock periods of the
specification. Without it the proof fails: a request that falls before the
acknowledge and rises two cycles later lets a RULE_INSERT be decoded
early. Job action_address_p1 is the same proof at ``PIPES`` = 1, on
pipeline 0. Variants run outside the repository fail as they should:
stage 5 in place of stage 6 (BMC at step 22), and two cycles of busy low
in place of three (step 22). Stage 7 also holds the slot's address and
passes.

3.3 Gates held open
-------------------

Eleven survivors hold a clock gate open. Each change was applied to a copy
of the RTL outside the checkout, with a flag that is 1 only in the named
pipeline's instance where the RTL is shared, and the clock gate check was
run on each copy at its level (``scripts/gate_check.py`` with the
arguments of ``make gate-check`` or ``make gate-check-p1``). It failed on
every copy with the lines below, and every other gate passed. On the
unchanged RTL it passes 29 gates at the slice and 25 at the derivative.
Mutant pairs with the same operand share a copy (105 and 104, 12 and 10,
3 and 21, 95 and 92).

.. code-block:: text

   slice 6, 105:  gen_pipe[0].u_pipe.u_slot_gate    4750     0 16956 16 0 FAULT closed in fewer than 100 cycles while its unit gate is open
                  gen_pipe[1].u_pipe.u_slot_gate    4869     0 16837 19 0 FAULT (the same)
   slice 6, 108:  gen_pipe[1].u_pipe.u_slot_gate    4870     0 16836 19 1 FAULT closed in fewer than 100 cycles while its unit gate is open
   slice 7, 12:   gen_pipe[0].u_pipe.u_clock_gate   4750  4750 16956 16 . FAULT edges passed while closed
   slice 7, 93:   gen_pipe[1].u_pipe.u_slot_gate    4870     0 16836 19 1 FAULT closed in fewer than 100 cycles while its unit gate is open
   slice 8, 3:    gen_pipe[0].u_pipe.u_clock_gate      0     0 21706  0 . FAULT closed in fewer than 100 cycles, never closes after it opened
                  gen_pipe[1].u_pipe.u_clock_gate   (the same)
   slice 9, 95:   gen_pipe[0].u_pipe.u_clock_gate    401     0 21305  0 . FAULT never closes after it opened
   p1 6, 104:     gen_pipe[0].u_pipe.u_slot_gate    4752     0 16954 16 0 FAULT closed in fewer than 100 cycles while its unit gate is open
   p1 7, 10:      gen_pipe[0].u_pipe.u_clock_gate   4752  4752 16954 16 . FAULT edges passed while closed
   p1 8, 21:      gen_pipe[0].u_pipe.u_clock_gate      0     0 21706  0 . FAULT closed in fewer than 100 cycles, never closes after it opened
   p1 9, 31:      gen_pipe[0].u_pipe.u_slot_gate    4753     0 16953 16 1 FAULT closed in fewer than 100 cycles while its unit gate is open
   p1 9, 92:      gen_pipe[0].u_pipe.u_clock_gate    401     0 21305  0 . FAULT never closes after it opened

Mutants 105 and 104 change the slot gate's hint alone. ``forced_first_q``
is 1 only while ``upd_req`` or ``forced_second_q`` is also 1, because a
forced slot needs a request that drops only at its grant, so the mutant
only opens the slot gate more often and moves no slot or result. A count
on a bench built from the unchanged RTL with the command's flags found no
cycle with ``forced_first_q`` high and both others low. Mutants 12 and 10
tie the SE pin of the pipeline gate's ICG high (``scan_en | on[12]`` in the
mutated netlist), so that gate never closes.

3.4 Table copies
----------------

Mutant 1 of seed 7 holds the dealer's ``copy_any_q`` at 0, so a forced
read that may use any copy (the reads of RULE_INSERT and RULE_DELETE) goes
to the pipeline that the CMD word's copy bit names instead of pipeline 0.
Mutant 28 of seed 8 inverts the dealer's ``copy_q``, so a forced READ of
one copy goes to the other. Every write goes to both pipelines (forced
writes pick every pipeline, and a bubble is never a write), the copies sit
at the same stages, and the engine ORs the two pipelines' return data and
valid flags. So both copies return the same word in the same cycle, and
no output changes. The interface specification gives no content for a
word that was never written, so the bench cannot read one. This reason
rests on the RTL and the traces, and no proof was made. Mutant 28's change
was exercised 13 times in the runs (12 in bubbles, 1 in workload) with
every READ checked against the model. Mutant 1's change was never
exercised, because no run forces an insert or delete read while the CMD
word's copy bit is 1.

Mutant 98 of seed 8 inverts the decode state match in the load of the
engine's ``copy_q``, so the flag loads ``read_copy_q`` in every engine
cycle but the decode cycle, where it holds. The dealer reads the flag only
with a request. Job copy_request binds a copy of the flag loaded as the
mutant loads it into the engine and proves that it equals ``copy_q``
whenever ``req_q`` is high, by k-induction at depth 8 with the helpers of
job copy_flag. Variants in which the copy is never loaded, loaded only in
idle, or held in S_ISSUE too fail at step 6.

``make formal`` on efbffda printed the lines below.

.. code-block:: text

   formal: slot_bucket        prove PASS      2.9 s   negative FAIL  13.3 s  false_bucket_zero at step 17
   formal: found_return       prove PASS      9.4 s   negative FAIL  12.3 s  false_found_clear at step 24
   formal: action_address     prove PASS      3.6 s   negative FAIL   8.7 s  false_action_zero at step 21
   formal: action_address_p1  prove PASS      4.8 s   negative FAIL  12.0 s  false_action_zero at step 21
   formal: copy_request       prove PASS      1.4 s   negative FAIL   1.5 s  false_copy_zero at step 6
   formal: 0 of 22 runs failed, logs in build/formal

3.5 New tests
-------------

The tests added for the real faults are listed below. Each was run on a
copy of the RTL with the change, outside the checkout, at both levels, and
failed there, while the bench passes on the RTL at both levels in all 12
runs.

- Root leaves (tree_shapes): the root is a leaf to buckets 0x01 to 0x80,
  0xFE to 0x7F, 0xA5 and 0x5A in turn, each with a wildcard rule of its
  own index, with keys at each. With root bit 28 held at 0 the first key
  under the leaf to 0xFE gets a miss in place of index 601.
- CMD writes beside a core reset (core_reset_handshake): a 4-cycle core
  reset, the shortest that the interface specification allows (section
  7), begins from 13.2 ns before to 7.4 ns after the CMD write of a root
  NODE_WRITE completes, in 27 steps. Every accepted write that completes
  less than 10 ns after the reset began must end ABORTED, and the root
  must be the empty leaf afterwards. In the event-driven simulator's run
  of the slice on d97b5db, the write that completed 13.2 ns after the
  reset began got ERROR, those from 10.3 ns after to 1.6 ns before it
  ended ABORTED, and those from 2.7 to 7.4 ns before it ended OK. With
  ``seen_down``'s first flop at 1 the command ran after the reset, and
  keys hit through the written root where the reset left it empty.
- Key bits (tree_shapes): each level's cut takes seven bits of one field
  and one bit of the next in 18 windows that cover all 104 key bits, with
  keys at 0, each bit alone and all 1 on every lane. Pipeline 1's bit 44
  held at 1 at level 3 sends keys to the wrong leaf.
- Cut 1 restart (tree_updates): a test node at each level cuts source
  port bit 0 and destination port bits 6:0, and a rule takes both rows
  and ports low and low + 1, with low = 1 to 64. Child (1, 0) is an empty
  leaf. With ``low1_q`` of stack level 1 bit 6 held at 0, RULE_INSERT 713
  ended EMPTY_LEAF in place of OK with a count of 4.
- Bus (ahb_errors): upd_irq is judged in the data phase of every read of
  IRQ against the flags read and IRQ_ENABLE as written (interface
  specification, section 5.2), in the first cycle after each enable write
  and flag clear, and in the cycle in which a completion sets a flag.
  Address phases change during another slave's wait states, and six
  transfers are held through a fabric reset while the IDLE or a new
  transfer behind them changes size. With the IRQ_ENABLE term of
  ``irq_enable_d`` at 0: ``upd_irq is 0 in a read of IRQ that returns 11,
  with IRQ_ENABLE 01``. With ``phase_size_q`` loading while HREADY is low:
  ``transfer 0 held through a fabric reset (size 2 to 044): ERROR,
  expected OKAY``.
- Fabric reset helper (fabric_reset): the release of ``rst_fabric_n`` at
  the edge at which the first access was issued let the compiled bench's
  synchronizer see it at that edge, so the access was not held through the
  reset there, although it was in the event-driven simulator. The helper
  now releases half a cycle later, and a guard fails the run when the
  access ends before edge 5 after its launch. The guard was seen to fail on
  a release one cycle early. In the d draws this run catches mutant 110 at
  both levels before ahb_errors does.

4. Run times
============

The mutants check reported the times below for the d draws, which ran
three at a time beside other simulations.

==========  ======  ==========  ======
Run         time    Run         time
==========  ======  ==========  ======
d-6         276 s   d-p1-6      188 s
d-7         240 s   d-p1-7      98 s
d-8         202 s   d-p1-8      106 s
d-9         193 s   d-p1-9      132 s
==========  ======  ==========  ======

5. Not checked
==============

The assumption of jobs action_address and action_address_p1 stands in for
the fabric side, which is not in the model, and no test checks it. It
holds only for a fabric clock no faster than the specification's, since
a fabric reset clears the request while the core may still be busy and
only the busy synchronizer's delay keeps the next request late. The jobs
and copy_request hold ``scan_en`` at 0, and copy_request models the slice
alone (at one pipeline ``read_copy_q`` is a constant 0). The reason for
mutants 1 and 28 of the slice rests on the RTL and the traces, and mutant
1's change was never exercised by a run. The traces cover key transfers
and results, not bus read data. The bench's ``measure_irq_lag`` still
accepts 0 to 3 edges where the specification is exact. Before this
release the fabric_reset run held no transfer through the reset in the
compiled bench, so the sign-off runs of earlier releases did not test that
hold there. Each draw ran once at each level, and the default draw and
seeds 2 to 5 were not run again on this bench apart from the default draw
of each release sign-off.
