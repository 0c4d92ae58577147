.. ---------------------------------------------------------------------------
.. mutants-5.rst : release 1.2 bench at mutant draw seed 5
.. ---------------------------------------------------------------------------

================================================
mutants-5: the release 1.2 bench at seed 5
================================================

1. Run
======

The seed 5 draw was made on a clean clone of commit d8b3668, the release 1.2
record, and run again on the same commit with the command below, in its own
output folder with 4 cores. The RTL and the bench are those of release 1.2.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 5 -j 4 --out build/mut5

Both runs gave the same counts and survivors. The design and bench checks
passed (16 of 16 bench items, ``FIGURE keys_per_kcycle`` 1996 and
``FIGURE latency_cycles`` 18). The mutant check printed the lines below
(trimmed at the right).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 261 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
   survivor 4 (all): rtl/cls_region.sv:96: u_update.u_region0.position[0] stuck at 1 in '{1'b0, position} + {3'b000, width}', in the logic of u_update.u_region0.top ...
   survivor 18 (all): rtl/clock_gate.sv:12: gen_pipe[1].u_pipe.u_clock_gate.enable stuck at 1 at pin ENA of gen_pipe[1].u_pipe.u_clock_gate.u_icg
   survivor 105 (control): rtl/cls_dealer.sv:151: u_dealer.forced_accept inverted as the condition of 'if (forced_accept) begin', in the logic of u_dealer.level_q

The counts of the draw are listed below. Mutant numbers belong to this
draw.

=========  ==========  ==========  ============  ==========  ==========
Draw       all         control     proved equal  set aside   survivors
=========  ==========  ==========  ============  ==========  ==========
seed 5     28 of 30    19 of 20    24, 97, 98    0, 91       4, 18, 105
=========  ==========  ==========  ============  ==========  ==========

Both bars (26 of 30 and 14 of 20) are met. Each survivor now has a reason,
and the state of each before and after this record is listed below.

=======  ======================  ==============================================================
Mutant   Before                  After
=======  ======================  ==============================================================
105      survivor, no reason     changes no output, proved (``make formal``, job level_hold)
4        survivor, no reason     a real fault that no insert of the bench reaches (section 3),
                                 open until the bench may change
18       survivor, no reason     a gate held open, which the bench cannot see and
                                 ``make gate-check`` fails (section 4), open in the bench
=======  ======================  ==============================================================

2. Mutant 105
=============

The mutant loads the dealer's ``level_q`` in every cycle except the one in
which a forced unit is accepted, in place of that cycle alone. The dealer
reads ``level_q`` only in a forced slot, where it becomes the slot's level.
The update engine sets its level field (``upd_level``) in the decode or walk
address state, and holds it through the issue state and while its request
is pending. The request stays up until the grant, which comes in the first
slot of a single and in the second slot of a pair. The field therefore has
the same value in the cycle before the accept, at the accept and in every
cycle of the unit, and the mutated register, loaded in the cycle before,
holds the value that the real one takes at the accept.

The proof is job level_hold of ``make formal`` (``formal/level_hold.sby``
and ``formal/level_hold.sv``), on the engine and dealer joined as in job
slot_codes. It binds into the dealer a copy of ``level_q`` that is loaded
as the mutant loads it, and proves by k-induction at depth 8 that the copy
equals ``level_q`` in every cycle of a forced unit (first slot, gap and
second slot). The mutated register is thus compared with the real one
directly, and the dealer reads it in no other cycle. The helper properties
are listed below.

- The copy already holds ``upd_level`` while a request is pending.
- Through a forced unit the request stays up, with the level and pair flag
  that the dealer took at the accept, and the gap and second slot come only
  for a pair.
- The engine requests only in its grant state, and its level field holds
  while a request is pending.

The false property of the negative task is that no forced slot carries a
level above 0. It fails at step 7 on the first slot of a NODE_WRITE of
level 4, whose level the copy and the register both hold. In the step
before, the copy holds 4 and the register still 0, so the model reaches
cycles in which the mutated register differs from the real one. A copy
loaded only in the gap cycle fails the prove task in its induction step, on
the first helper. The model rests on the assumptions of run mutants-4,
section 3.2 (``PIPES`` = 2, the engine gate as an enable, free region
outputs and inputs, ``scan_en`` at 0, zeros at the start of the base
case).

``make formal`` with the files of commit e5c4c0d printed the lines below in
8.5 s.

.. code-block:: text

   formal: take_idle    prove PASS      1.1 s   negative FAIL   1.1 s  false_no_take_in_idle at step 3
   formal: copy_flag    prove PASS      1.3 s   negative FAIL   1.1 s  false_copy_next_set at step 4
   formal: slot_codes   prove PASS      0.8 s   negative FAIL   1.0 s  false_slot_code_0 at step 7
   formal: level_hold   prove PASS      0.9 s   negative FAIL   1.1 s  false_level_zero at step 7
   formal: 0 of 8 runs failed, logs in build/formal

3. Mutant 4
===========

3.1 Cause
---------

A port cut's region is the range of its window bits that the rule's port
range covers. When the two ends of the range differ above the window, the
region is the whole cut, because the range then wraps around the window.
The bit above the window is ``top``, the sum of the cut's position and its
log2 count. The mutant holds bit 0 of the position at 1 in that sum of
region 0 alone, so at an even position the wrap test starts one bit higher.
At an odd position the sum is unchanged, and for the address and protocol
fields the sum is not used.

A range whose ends differ at bit ``top`` and at no higher bit is then read
as lying inside one block of the window. The region becomes the window
bits of the low end to those of the high end, or no child when the low end's
are the larger, in place of the whole cut. The two agree only where the low
end's window bits are all 0 and the high end's all 1. Otherwise the mutant
loses children that the range reaches, with their buckets.

3.2 Inserts of the bench
------------------------

The 12 runs of the bench were simulated at seed 1 with a monitor bound into
the update engine, once on the RTL and once on a copy of it with the
mutant in region 0, both outside the checkout. The monitor wrote each
region 0 result with its cut and rule, and each insert's map of marked
buckets, bucket writes, code and COUNT. All 24 runs passed. The figures
are listed below.

==========================================================  ===========
Item                                                        Count
==========================================================  ===========
RULE_INSERT commands decoded                                956
region 0 results                                            1,208
at an even position                                         607
at an even position of a port field, count above 0          204
with position + count of 16                                 87
with position + count of 15 or less                         117
of these, range inside one block above the window           105
of these, ends that differ above bit ``top``                12
of these, ends that differ at bit ``top`` alone             0
==========================================================  ===========

The 204 results come from 204 inserts in 9 runs, which ended with 99 OK,
3 FULL, 44 DUPLICATE and 58 EMPTY_LEAF. Of the 117 that the mutant could
change, 98 are in ``tree_updates``, 10 in ``workload`` and 9 in ``cases``.
The other 87 have windows that end at bit 15, the top of the port (82 of
them cut dst port bits 15:14), so no range can differ above them. The model's region (``model/update.py``) equals the RTL's in all
1,208 results. The monitor's lines of the RTL and of the mutant are equal
in every run, so no insert of the bench changes a region, a marked bucket,
a bucket written, a code or a COUNT.

3.3 Sweep with the model
------------------------

``scripts/region_top_sweep.py`` takes the model's region and a copy of it
with the wrap bit moved as the mutant moves it. Both depend only on the
window bits of each end and on whether the ends agree above the window and
above bit ``top``, so the script takes one port range for each pair of
window values and each of those three relations. It sweeps both port
fields, every log2 count from 0 to 7 and every position up to 16 less the
count. For each changed region it walks a tree of one level, whose root
makes the cut and whose leaves each name a bucket of their own, with both
regions. The last lines it printed are below (2 minutes).

.. code-block:: text

   region_top_sweep: field 4 count 2: position 0, ports 0x0001 to 0x0004 reach 4 buckets in the model and 0 with the moved bit
   region_top_sweep: field 4 count 7: position 0, ports 0x0001 to 0x0080 reach 128 buckets in the model and 0 with the moved bit
   region_top_sweep: 1000372 ranges, 221256 regions changed (0 same block, 221256 wraps at the top bit, 0 wraps above it), 221256 with other buckets written, 0 against the stated condition

A region changes at every even position with position + count of 15 or
less, and at no other, for exactly the ranges of section 3.1, and each
changed region changes the buckets written. A copy of the region unit with
the mutant, simulated beside the real one outside the checkout, gave the
regions of the script for six ranges, for example dst port 0x3F00 to
0x4100 at position 12 and count 2: 0 to 3 in the RTL and no child with the
mutant.

3.4 Reason
----------

Mutant 4 is a real fault. It survives because no insert of the bench has a
port range whose ends differ at the bit above an even-positioned cut 0 and
at no higher bit. A test that catches it is a RULE_INSERT under a root that
cuts dst port bits 13:12 into four L1 leaves, of a rule with dst port
0x3F00 to 0x4100. The RTL writes all four buckets (COUNT 4), and the mutant
reaches no child and writes none. The testbench is locked in this release,
so the survivor stays open, and the test is for the next bench.

4. Mutant 18
============

The mutant holds the ``ENA`` pin of pipeline 1's gate cell at 1. The
gate's own enable is unchanged, but every edge of ``clk_core`` reaches
pipeline 1. The extra edges come only while the pipeline holds no key and
no slot, so they load stage registers whose valid bits are 0 and reach the
SRAMs with no enable. The ports do not change, as every bench run with the
mutant shows, and only the power rises. The bench sees the ports alone and
cannot tell the two apart.

``make gate-check`` (``doc/checks.rst``, section 6) binds a monitor to
every instance of the ``clock_gate`` wrapper and counts the edges that a
gate passes while its sampled enable is low. On the RTL it passes with the
lines below.

.. code-block:: text

   gate_check: gate                                   closed   passed       open closings
   gate_check: u_update.u_clock_gate                    9599        0      12107       12
   gate_check: gen_pipe[0].u_pipe.u_clock_gate          4749        0      16957       16
   gate_check: gen_pipe[1].u_pipe.u_clock_gate          4866        0      16840       19
   gate_check: 12552 keys taken, 12552 results, 12 commands
   gate_check: PASS, 3 gates, seed 1

``make gate-check-bad-inputs`` runs it with a copy of the wrapper that
holds ``ENA`` at 1 in pipeline 1's instance alone, which is mutant 18, and
the check fails as below. With ``ENA`` tied to 1 in every instance all
three gates fail.

.. code-block:: text

   gate_check: gen_pipe[1].u_pipe.u_clock_gate          4866     4866      16840       19   FAULT edges passed while closed
   gate_check: FAIL, 1 fault over 3 gates, seed 1

The check covers the mutant, and the bench does not. The bench is locked
in this release, so 18 stays a survivor of the sign-off draw until a later
bench can see it.

5. Run times
============

The wall times are listed below.

=============================================  ============
Run                                            Time
=============================================  ============
seed 5 draw, whole run (bench check 49 s)      262 s
mutant check                                   261 s
``make formal``, eight tasks                   8.5 s
``make gate-check``                            under 1 s
``make gate-check-bad-inputs``, four runs      2 s
``scripts/region_top_sweep.py``                119 s
bench with the monitor, 24 runs, 2 at a time   16 s
=============================================  ============

6. Not checked
==============

The bench survey ran at seed 1 alone, and the model sweep judges regions
and the buckets of a one-level tree, not deeper trees. The test of section
3.4 was not run, because the bench cannot change. The proof of 105 rests
on the model of section 2. The gate check judges each gate against its own
enable with no delays, so it does not judge glitches, the enable's timing
at the cell, or whether an enable is as low as the logic allows beyond one
closing after each opening. A pipeline busy flag held at 1 is caught only
by that closing. The monitor of section 3.2 and the region copies are not
in the checkout.
