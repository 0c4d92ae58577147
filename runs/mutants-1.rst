.. ---------------------------------------------------------------------------
.. mutants-1.rst : better tests for the survivors of signoff-6
.. ---------------------------------------------------------------------------

===============================================
mutants-1: tests for the survivors of signoff-6
===============================================

1. Runs
=======

The mutant check of signoff-6 caught 27 of 30 mutants over all modules
(survivors 14, 27 and 28) and 18 of 20 in control logic (survivors 103 and
105). The function checks were run again on the unchanged testbench and
then on the testbench with the tests below, each with its own output
folder.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/mutants1
   signoff run signoff/cls_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/mutants2
   SIGNOFF PARTIAL cls_slice (not signed off): 4 passed; not applicable: lock; ...

Both runs drew the same mutants as signoff-6, because the RTL did not
change. Lock was not applicable in this checkout, which has no locked copy
beside it. ``make model-test`` passed (20 model tests and the check of the
generated cases) before and after.

2. Survivors
============

Each survivor and its answer are listed below.

======  =============================================  ==================================================
Mutant  Change                                         Answer
======  =============================================  ==================================================
105     ``cls_update.sv:686``, state match of the      caught by ``+test=tree_updates`` (one-bucket tree)
        bucket check stuck at 0 in the write flag
28      ``cls_ahb.sv:239``, bit 2 of the PACING copy   caught by ``+test=bubbles`` (exact spacing)
        stuck at 1
14      ``cls_cmd_core.sv:72``, ``~ack_q`` stuck at 0  survives, no outcome that the interface defines
        in the engine clock enable                     changes
27      ``cls_match_lane.sv:24``, source length bit 1  survives, logically redundant
        of pipeline 0 slot 5 inverted in one compare
103     ``cls_update.sv:466``, decode state match      survives, no output changes
        stuck at 1 in the copy flag
======  =============================================  ==================================================

Mutant 105 leaves the write flag of the decode set when RULE_INSERT issues
its first bucket check. The check is then forced as a write slot, and the
engine goes on with the full and found flags of an earlier read. Node reads
of the walk clear the flag, and every tree of the testbench had an inner
root, so the mutant showed only with a root that is a leaf. The
``tree_updates`` run now builds such a one-bucket tree and inserts into it
up to FULL and DUPLICATE, deletes and inserts again, and reads the bucket
back from both copies. With the mutant the run fails as follows.

.. code-block:: text

   ERROR             38181650 RULE_INSERT 144 took 3 forced slots, expected 2
   ERROR             44845400 RULE_INSERT 148: code 0, expected 1

Mutant 28 raises every PACING value whose bit 2 is clear by 4 on its way to
the core (16 acts as 20, 3 as 7). The testbench held forced units only to a
floor of PACING, which a longer spacing always passes. The ``bubbles`` run
now clears the table under full load at PACING 3, 2, 1, 0, 7, 10 and 16.
The spacing at PACING 3 is the engine's own step (5 cycles). Values below
3 must give that same spacing (*cls_slice interface*, section 6.4), and
larger values must set the spacing exactly (the PACING register in section
5.2). With the mutant the run fails as follows.

.. code-block:: text

   ERROR             24744150 TABLE_CLEAR at PACING 2: forced units 6 to 6 cycles apart, expected 7
   ERROR             34301650 TABLE_CLEAR at PACING 16: forced units 20 to 20 cycles apart, expected 16

Mutant 14 keeps the engine clock running from the acknowledge until the
request falls. The engine then sits in its idle state, and only its pacing
count moves, so the first forced unit of the next command comes 10 to 27
cycles sooner. It still comes at least PACING cycles after the last forced
unit, which is all that section 6.4 asks, so no check written from the
interface can fail on it. Two NODE_WRITEs at PACING 200 were timed on a
copy of the RTL outside the checkout, once as written and once with the
change made by hand, as the following table shows.

==============  ==================  ==================
Idle cycles     Slots apart, RTL    Slots apart,
                                    mutant 14
==============  ==================  ==================
0               269                 259
500             765                 752
1,000           1,280               1,253
==============  ==================  ==================

Mutant 27 inverts bit 1 of a source length only in the compare for bit
index 3 (``length > 3``). That moves the length by 2 inside its group of
four (0 to 3, 4 to 7 and so on), and the threshold between 3 and 4 is the
border of such a group, so the compare gives the same result for all 64
values. The command's proof of this did not finish in its time. Of the 192
pairs of length bit and bit index, 31 are redundant in this way, and the
prefix keys of ``tree_shapes`` already separate every other pair.

Mutant 103 makes the copy flag take its decode value (set unless the
command is READ) in every state. The dealer reads the flag only while the
engine requests a slot, which happens only in the grant state, and there
the flag already holds that value, because the decode sets it and every
later read of a non-READ command sets it to 1. No output changes. The
command's proof did not finish here either. An assertion of this on a copy
of the RTL held in all 11 runs, and it failed once the delete's read was
made to clear the flag.

3. Coverage
===========

The inserts of ``tree_updates`` now also walk a chain of inner nodes down
to a cut at L4, which uses the engine's last stack entry, and insert a rule
with an empty source port range, which reaches no bucket and ends OK with
COUNT 0. These were the two branches of the update engine that no run
reached. The only code left uncovered is the default arm of the engine's
state case, which no state code reaches.

4. Figures
==========

The figures of the three runs are listed below. Times are those of the
checks, at 3 cores for mutants1 and mutants2 and at 12 for signoff-6.

===============================  ==============  ==============  ==============
Figure                           signoff-6       mutants1        mutants2
===============================  ==============  ==============  ==============
mutants caught, all modules      27 of 30        27 of 30        28 of 30
mutants caught, control logic    18 of 20        18 of 20        19 of 20
line coverage                    99.56%          99.56%          99.78%
branch coverage                  99.06%          99.06%          99.69%
simulated time, 11 runs          374 us          374 us          401 us
bench check                      116 s           215 s           196 s
coverage check                   190 s           216 s           199 s
mutants check                    1,388 s         683 s           667 s
===============================  ==============  ==============  ==============

5. Open points
==============

Mutants 14, 27 and 103 stay survivors, and the bars (85% and 70%) are met
without them. No new test failed on the unchanged RTL.

The exact spacing of forced units rests on the register map's description
of PACING ("cycles between the starts of forced units"). Section 6.4 gives
only the floor, and could state the spacing of units that the engine has
ready.

The pacing count runs on the engine's gated clock, so idle time never
counts toward PACING. A command's first forced unit therefore waits out
nearly the whole of PACING after its decode even when the last forced unit
was long ago (765 cycles apart after 500 idle cycles at PACING 200). The
interface allows this, but every command that writes is delayed by up to
PACING cycles.

6. Correction
=============

The survivor table of section 2 lists mutant 27 as this run saw it. In
the default draw on the current RTL the proof of mutant 27 finishes and 27
is replaced by mutant 32 (``cls_update.sv:386``, bit 6 of
``u_update.top_low1``), which the bench of release 1.1 left as a survivor.
On a loaded machine the proof can run out of time, and 27 then stays a
survivor instead of 32. Mutant 32 is now caught by the region sweep of
``tree_updates`` (run mutants-3, ``runs/mutants-3.rst``, sections 2 and 3).
