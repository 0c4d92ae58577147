.. ---------------------------------------------------------------------------
.. mutants-9.rst : release 1.4.1 bench at six draws, both levels
.. ---------------------------------------------------------------------------

===========================================================
mutants-9: the release 1.4.1 bench at six draws, two levels
===========================================================

1. Runs
=======

Release 1.4.1 keeps the RTL of release 1.4 and adds tests to the bench
(run mutants-8). The default draw and seeds 2 to 5 were last drawn on the
release 1.4 bench (run mutants-7), and seed 10 had not been drawn. The
mutant check ran on a clean clone of commit 1485ee6, which nothing edited,
with the commands below, three runs at a time with two threads each.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only mutants [--seed N] -j 2 --out build/s-N
   signoff run signoff/cls_slice_p1.toml --only mutants [--seed N] -j 2 --out build/p1-N

The runs of the default draw are ``build/s-default`` and
``build/p1-default``. The RTL, testbench, test case and design JSON hashes
in each of the 12 ``report.json`` files equal the files of 1485ee6 (384
hashes compared). Every run ended ``SIGNOFF PARTIAL`` with its mutants
check passed, 2 of 2 items.

2. Results
==========

The counts of each run are listed below. Mutant numbers belong to their
run. The bars are 85% over all modules (26 of 30) and 70% in control logic
(14 of 20), and every run passes both.

==========  ============  =======  ========  ========  ======================  ==========  ============
Run         Level         Draw     all       control   proved equal            set aside   survivors
==========  ============  =======  ========  ========  ======================  ==========  ============
s-default   cls_slice     default  29 of 30  19 of 20  26, 27                  16, 106     15, 105
s-2         cls_slice     seed 2   29 of 30  17 of 20  none                    29          8, 91, 97,
                                                                                           107
s-3         cls_slice     seed 3   29 of 30  20 of 20  108                     91, 107     2
s-4         cls_slice     seed 4   28 of 30  18 of 20  15, 98, 104             9, 17       21, 29, 94,
                                                                                           96
s-5         cls_slice     seed 5   29 of 30  20 of 20  24, 97                  12          0
s-10        cls_slice     seed 10  29 of 30  20 of 20  14, 28, 97, 103, 110    none        12
p1-default  cls_slice_p1  default  29 of 30  20 of 20  6, 28                   none        14
p1-2        cls_slice_p1  seed 2   30 of 30  18 of 20  27                      106         91, 97
p1-3        cls_slice_p1  seed 3   29 of 30  19 of 20  106                     12, 101     28, 100
p1-4        cls_slice_p1  seed 4   29 of 30  18 of 20  14, 96, 100, 109        7, 30       21, 93, 110
p1-5        cls_slice_p1  seed 5   30 of 30  20 of 20  97                      11, 12, 26  none
p1-10       cls_slice_p1  seed 10  28 of 30  20 of 20  14, 24, 102, 110, 112   111         9, 31
==========  ============  =======  ========  ========  ======================  ==========  ============

At the default draw and seeds 2 to 5 every run repeats run mutants-7 at
its level: the same counts, the same numbers proved equal and set aside,
and the same survivors with the same changes. The tests added in release
1.4.1 catch none of these survivors, which agrees with their reasons. The
survivors of seed 10
are new and were printed as below (trimmed at the right).

.. code-block:: text

   s-10   survivor 12 (all): rtl/cls_merge.sv:63: u_merge.lane_valid[0] stuck at 1 as the condition of 'if (lane_valid[lane]) begin', in the logic of u_merge.res_index
   p1-10  survivor 9 (all): rtl/cls_merge.sv:63: u_merge.lane_valid stuck at 1 as the condition of 'if (lane_valid[lane]) begin', in the logic of u_merge.res_index
   p1-10  survivor 31 (all): rtl/cls_pipe.sv:262: bit 3 of a constant inverted in 'addr_q[2*level]', in the logic of gen_pipe[0].u_pipe.gen_level[4].gen_cut.u_cut.slot_addr ...

3. Survivors
============

3.1 Reasons
-----------

The reason for each survivor is listed below. The RTL is that of release
1.4, so each reason of run mutants-7 still rests on the same lines, and
the table names the record that holds each argument. The operands were
read from each run's mutated netlist (``mutants/mutated.v``).

=======  =======  ======  ========================================  ==================================================
Level    Draw     Mutant  Change                                    Reason
=======  =======  ======  ========================================  ==================================================
slice    default  15      ``~ack_q`` stuck at 0 in the engine       moves only the spacing of forced units that
                          clock enable                              PACING leaves open (run mutants-7, section 3.2)
slice    default  105     decode state match stuck at 1 in the      no output changes, proved (job copy_flag, run
                          copy flag                                 mutants-6)
slice    seed 2   8       constant 13 of ``probe_q[13]`` read as    the index lies outside the array (run mutants-3,
                          15                                        section 4)
slice    seed 2   91, 97  ``ack_q`` stuck at 0 and ``busy_q``       as 15 of the default draw (run mutants-7, section
                          stuck at 1 in the engine clock enable     3.2)
slice    seed 2   107     stage 12 held as holding a slot in        gate held open. The gate check fails on pipeline
                          pipeline 1's ``slot_next``                1's slot gate (section 3.3)
slice    seed 3   2       pipeline 1's ``occupied`` stuck at 1 in   gate held open. The gate check fails on pipeline
                          its busy flag                             1's gate (section 3.3)
slice    seed 4   21      code 25 matched as S_WRITE_NEXT in        the engine never holds code 25, proved (job
                          ``map_load``                              state_codes, run mutants-6, section 3.4)
slice    seed 4   29      bit 3 of pipeline 1's ``op_q[12]`` at 0   no slot carries code 11, proved (job slot_codes,
                          in the bucket read compare                run mutants-6, section 3.5)
slice    seed 4   94      stage 5 held as holding a slot in         gate held open. The gate check fails on pipeline
                          pipeline 0's ``occupied``                 0's gate (section 3.3)
slice    seed 4   96      the OR at stage 8 of pipeline 1's         gate held open, the change of 107 of seed 2
                          ``slot_next`` stuck at 1                  (section 3.3)
slice    seed 5   0       pipeline 1 takes the bucket address       only an idle SRAM's address moves, proved (job
                          from stage 8 in place of stage 10         slot_bucket, run mutants-6, section 3.6)
slice    seed 10  12      lane 0's ``res_index`` loaded in every    the result fields are undefined while
                          cycle                                     ``res_valid`` is low (section 3.2)
p1       default  14      ``~ack_q`` stuck at 0 in the engine       as 15 of the slice's default draw (run
                          clock enable                              mutants-7, section 3.2)
p1       seed 2   91, 97  ``ack_q`` stuck at 0 and ``busy_q``       as 91 and 97 of the slice's seed 2 (run
                          stuck at 1 in the engine clock enable     mutants-7, section 3.2)
p1       seed 3   28      the keep term of an insert stuck at 0     no input reaches it, because an insert never
                          for slot 7                                writes a full bucket (run mutants-7, section 3.5)
p1       seed 3   100     the pipeline's found flag cleared         no output changes, proved (job found_return, run
                          wherever the RTL holds it                 mutants-7, section 3.4)
p1       seed 4   21      code 25 matched as S_WRITE_NEXT in        proved at one pipeline (job state_codes_p1, run
                          ``map_load``                              mutants-7, section 3.4)
p1       seed 4   93      stage 5 held as holding a slot in         gate held open, the change of 94 of the slice's
                          pipeline 0's ``occupied``                 seed 4 (section 3.3)
p1       seed 4   110     pipeline 0's ``slot_busy`` stuck at 1     gate held open. The gate check fails on the slot
                                                                    gate (section 3.3)
p1       seed 10  9       ``res_index`` loaded in every cycle       as 12 of the slice's seed 10 (section 3.2)
p1       seed 10  31      level 4 cut's slot address from           job node_address_p1 (section 3.5)
                          ``addr_q[0]`` in place of ``addr_q[8]``
=======  =======  ======  ========================================  ==================================================

Every survivor but 31 of the derivative's seed 10 was run in all 12 runs
on its run's own compiled bench, with and without the mutant, at the
command's seed and start values and with the trace of key transfers and
results (``+trace_from_ns=0 +trace_to_ns=1000000000``). All runs passed
with and without every survivor. The traces differ only for the engine
clock enable mutants, in ``workload``, ``fabric_reset`` and ``bubbles``,
and in each the first difference is a key that the RTL takes and the
mutant refuses because a forced slot comes sooner, at the same times as in
run mutants-7. The counted lines are those of key transfers and results,
1,266,981 at the slice and 656,492 at the derivative, and the traces
without a mutant are equal in every run of a level that has a survivor.
As a check that the comparison sees a change, mutant 0 of seed 10 at the
slice, which is caught, fails five runs and shows a differing result line
in each.

.. code-block:: text

   slice 15, 91 and 97:          workload  without: 60071088 transfer lane 0 tag 4e3e ...   with: 60071797 result lane 0 tag 4e2d ...
   p1 14, 91 and 97:             workload  without: 60106538 transfer lane 0 tag 4c47 ...   with: 60107247 result lane 0 tag 4c36 ...
   slice 0 of seed 10, caught:   workload  without: 45489085 result lane 1 tag 8036 hit 1 index 696 ...   with: ... hit 0 index 0 ...

3.2 Result registers
--------------------

Mutant 12 of the slice's seed 10 ORs the mutant flag into lane 0's
``lane_valid`` where it enables the load of ``res_index``, and mutant 9 of
the derivative's seed 10 does the same at its one lane. Each acts on the
ten index flops of lane 0 alone, and the tag, hit and action registers
keep their enable. In a cycle without a result on the lane no pipeline
claims it, so ``lane_hit`` is 0 and the register loads 0 where the RTL
holds the last index. ``res_valid`` is not changed, and in every cycle in
which it is high the register loads the same value as in the RTL. The
interface specification, section 3.1, gives ``res_tag``, ``res_hit``,
``res_index`` and ``res_action`` a meaning only while ``res_valid`` is
high, so no test written from it can see the mutant, and the traces agree.
Holding the whole load enable of the result registers at 1 would be
equally invisible, and costs power, which section 4 measures.

3.3 Gates held open
-------------------

Six survivors hold a clock gate open. Each change was applied to a copy of
the RTL in the build folder, with a flag that is 1 only in the named
pipeline's instance, and the clock gate check was run on each copy at its
level (``scripts/gate_check.py`` with the arguments of ``make gate-check``
or ``make gate-check-p1`` and the simulator command of the make include).
It failed on every copy with one fault, as below, and every other gate
passed. On the RTL of 1485ee6 it passes 29 gates at the slice and 25 at
the derivative.

.. code-block:: text

   slice 2, 107 and 4, 96:  gen_pipe[1].u_pipe.u_slot_gate    4870  0  16836  19  1  FAULT closed in fewer than 100 cycles while its unit gate is open
   slice 3, 2:              gen_pipe[1].u_pipe.u_clock_gate    401  0  21305   0  .  FAULT never closes after it opened
   slice 4, 94:             gen_pipe[0].u_pipe.u_clock_gate    401  0  21305   0  .  FAULT never closes after it opened
   p1 4, 93:                gen_pipe[0].u_pipe.u_clock_gate    401  0  21305   0  .  FAULT never closes after it opened
   p1 4, 110:               gen_pipe[0].u_pipe.u_slot_gate    4752  0  16954  16  0  FAULT closed in fewer than 100 cycles while its unit gate is open

The copies set ``slot_next`` to 1 in pipeline 1 (107 and 96), load 1 into
pipeline 1's ``busy`` (2), set ``occupied`` to 1 in pipeline 0 (94 and
93), and OR 1 into the slot gate enable in place of ``slot_busy`` (110).
The lines equal those of run mutants-7.

3.4 Proofs
----------

The proofs that the reasons cite were run again on the clone. ``make
formal`` printed the lines below.

.. code-block:: text

   formal: take_idle          prove PASS      1.1 s   negative FAIL   1.1 s  false_no_take_in_idle at step 3
   formal: copy_flag          prove PASS      1.2 s   negative FAIL   1.0 s  false_copy_next_set at step 4
   formal: slot_codes         prove PASS      0.8 s   negative FAIL   1.1 s  false_slot_code_0 at step 7
   formal: level_hold         prove PASS      1.0 s   negative FAIL   1.2 s  false_level_zero at step 7
   formal: slot_bucket        prove PASS      2.4 s   negative FAIL   6.5 s  false_bucket_zero at step 17
   formal: state_codes        prove PASS      0.9 s   negative FAIL   1.0 s  false_state_below_16 at step 5
   formal: state_codes_p1     prove PASS      0.8 s   negative FAIL   1.1 s  false_state_below_16 at step 5
   formal: found_return       prove PASS      6.4 s   negative FAIL   8.7 s  false_found_clear at step 24
   formal: action_address     prove PASS      3.3 s   negative FAIL   7.1 s  false_action_zero at step 21
   formal: action_address_p1  prove PASS      2.9 s   negative FAIL   9.6 s  false_action_zero at step 21
   formal: copy_request       prove PASS      1.1 s   negative FAIL   1.2 s  false_copy_zero at step 6
   formal: 0 of 22 runs failed, logs in build/formal

3.5 Level 4 cut address
-----------------------

Mutant 31 of the derivative's seed 10 feeds the slot address of level 4's
cut from ``addr_q[0]`` in place of ``addr_q[8]``. Jobs node_address and
node_address_p1 prove the two stages equal whenever stage 8 holds a level
5 node slot (run formal-16, section 2). The proof rests on the same
assumption on the command request as action_address, which job
request_gap shows to hold only while the core reset comes at the start
(run formal-16, section 3).

4. Cost of the result registers' load enable
============================================

4.1 Clocking of the result registers
------------------------------------

The result registers have no clock gate of their own. In the routed
netlist of release 1.4.1 (``6_final.v``) the 118 flops of ``res_tag``,
``res_hit``, ``res_index`` and ``res_action`` (117 SDFHx1 and 1 SDFHx2,
with the two ``res_valid`` flops 120 in all) hang on 19 leaf buffers of
the ungated branch ``clk_core_split``, which leaves the trunk behind
``clk_core_trunk_1``, and each clock path from the port holds buffers
alone. Synthesis folded the load enable into the data logic in front of
each D pin (AO332, AO222, AO21 and similar cells that take the flop's own
output back). So every result flop is already clocked in every cycle, and
holding the enable at 1 removes no gate and adds no clock edge. What it
adds is data toggles in cycles without a result, in which the registers
load the idle lane value (tag, hit and index 0, action the default
action).

4.2 Method
----------

The toggle counts were measured on the workload run. A copy of
``cls_merge.sv`` with the condition of line 63 set to 1, and an unchanged
copy, were each run in the workload test of the bench (seed 1, 0.709 ns)
with a counter bound to ``cls_merge`` that counts the toggles of each
result bit at every core edge. Without the change the counts equal the
sign-off activity of release 1.4.1 for the same flops, which came from the
routed netlist (9,798 toggles of ``res_action[0]`` and 630 of
``res_tag[5]`` over the 60.194 us of the run, as the sign-off's rates
give). The run spans 84,901 core cycles, and lane 0 carries no result in
64,734 of them, because keys are offered in only 20,754 cycles of the run.

The power was then computed in OpenROAD as the sign-off computes it, on
the routed database of the release with the SS Liberty of the cells, the
SS parasitics, the port loads and the workload activity of the release
sign-off. For each result flop, the activity of its D and QN nets and of
the buffers and inverters that carry its output to the port was set to the
toggle count with the enable at 1, and the power of every cell on those
nets was summed before and after. The data logic in front of each D pin is kept
as routed, with the mutant's toggles, where synthesis would drop the hold
term of the enable, so the figure leans high.

4.3 Figures
-----------

The toggle counts of the workload run are listed below, with the toggle
rate per flop and cycle when the enable is held at 1.

=================  ======  ==========  ============  =========
Registers          flops   RTL         enable at 1   rate at 1
=================  ======  ==========  ============  =========
``res_tag``        32      80,705      96,522        0.036
``res_hit``        2       14,636      15,930        0.094
``res_index``      20      187,524     191,006       0.113
``res_action``     64      585,079     594,912       0.110
all                118     867,944     898,370       0.090
lane 0 index       10      94,268      95,968        0.113
=================  ======  ==========  ============  =========

The power at SS is listed below beside the slice's 15.80 mW outside the
SRAMs (sign-off of release 1.4.1, workload).

==========================================  ==========  ======
Item                                        power (uW)  share
==========================================  ==========  ======
result flops (118), release                 176.04      1.1%
result flops, data held still               155.05      1.0%
added by the enable at 1 (118 flops)        2.27        0.014%
of which internal power                     1.00
of which switching power                    1.27
added by mutant 12 of seed 10 (10 flops)    0.13        0.001%
==========================================  ==========  ======

The figure is a measurement on the workload, not a bound. With their data
held still the result flops draw only clock pin power and leakage, 1.31 uW
per flop at 1.41 GHz and the routed slews, and that is paid in the release
already, because the flops are clocked in every cycle. No leaf clock net
changes, since no gate is removed. The enable at 1 adds 30,426 toggles
(1,700 for mutant 12 alone), about 4.5 fJ each. A flop toggles at most once
a cycle, so on any traffic the enable at 1 adds no more than one toggle per
bit and cycle, which at 4.5 fJ a toggle bounds its cost at 0.75 mW (4.7% of
15.80 mW). The bound is approached only where results and idle cycles
alternate and every result bit differs from its idle value.

5. Run times
============

The mutants check reported the times below, with three runs at a time and
two threads each.

==========  ======  ==========  ======
Run         time    Run         time
==========  ======  ==========  ======
s-default   409 s   p1-default  223 s
s-2         428 s   p1-2        223 s
s-3         286 s   p1-3        238 s
s-4         483 s   p1-4        344 s
s-5         335 s   p1-5        183 s
s-10        342 s   p1-10       308 s
==========  ======  ==========  ======

6. Open and not checked
=======================

Mutant 31 of the derivative's seed 10 is proved equal under the
assumption of run formal-16, which holds only without later core resets.
No test was
added, and these draws ask for no bench change, because every other
survivor has a proof or a reason. The reasons carried over from runs
mutants-3, mutants-6 and mutants-7 were not argued again, and only their
traces, gate checks and proofs were run again. Those for 8, 15, 91 and 97 at the
slice, and for 14, 28, 91 and 97 at the derivative, rest on the RTL and the
traces, not on a proof. The traces cover key transfers and results, not
bus read data or the result fields while ``res_valid`` is low. The gate
check judges each gate against its own enable with no delays.

The power figure rests on the release layout and its workload activity,
changed only on the nets of the result bits, and not on a netlist
synthesized with the enable at 1. The duty of each changed pin was kept at
the release's value, which leaves the leakage as it was. The figure covers
the slice at SS alone, and the derivative's cost was not measured. The worst-pattern bound takes the
mean energy of a toggle from the workload, and no such pattern was run.

Each draw ran once at each level. The copies of the RTL, the toggle
counter, the trace comparison and the power script are in the build
folder, not in the checkout.
