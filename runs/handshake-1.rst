.. ---------------------------------------------------------------------------
.. handshake-1.rst : core reset faults of the command handshake
.. ---------------------------------------------------------------------------

=============
handshake-1
=============

1. Faults
=========

The testbench's run ``core_reset_handshake`` gained two parts, a core reset
of 4 cycles 0 to 48 cycles after a write's last forced slot
(``run_reset_after_write``) and two core resets of 4 cycles 6 to 17 core
cycles apart with CMD writes offered back to back
(``run_close_resets``). On the RTL of release 1.5 the run fails at both
levels (``signoff run --only bench``, before the change):

.. code-block:: text

   slice       ACTION_WRITE ended OK after a core reset 1 cycles after its last forced slot, but copy 0 holds the old entry
   slice       SUMMARY run core_reset_handshake: 33457 results checked, ... 270 commands, 20 errors
   derivative  ACTION_WRITE ended OK after a core reset 0 cycles after its last forced slot, but copy 0 holds the old entry
   derivative  SUMMARY run core_reset_handshake: 16823 results checked, ... 308 commands, 20 errors

The run stops at 20 errors, before the close resets. They were run on a
copy of the mended RTL with the core's confirmation wait set to 0, which
is the earlier handshake:

.. code-block:: text

   slice       DEFAULT_WRITE ended ABORTED with core resets 12 cycles apart, yet READ returns ...5d000006: it ran after the reset
   slice       SUMMARY run core_reset_handshake: 34957 results checked, ... 1624 commands, 11 errors
   derivative  root NODE_WRITE ended ABORTED with core resets 13 cycles apart, yet READ returns ...8000000016000000: it ran after the reset
   derivative  SUMMARY run core_reset_handshake: 17427 results checked, ... 1609 commands, 14 errors

2. Causes and mends
===================

2.1 A write acknowledged before it reached its memory
------------------------------------------------------

A write resumed to ``S_DONE`` in the cycle of its grant, so ``done`` and
then the core's acknowledge rose while the slot was still on its way to
its memory (E1 for the root, E2 to E10 for the node levels, E12 for the
buckets, E16 for the actions). A core reset in that time clears every
stage's slot code, and the fabric side, which had already sampled the
acknowledge, reported OK. The last bucket write of RULE_INSERT,
RULE_DELETE and TABLE_CLEAR had the same cause.

The update engine now loads a count of 15 at each write grant and holds
``done`` until it has run out, so the acknowledge rises at E16 of the last
write slot. The action banks write at that edge and every other memory
earlier, and the acknowledge flop loads only outside a reset, so a
command that the fabric side sees acknowledged has made all its writes.
Every write command takes 15 core cycles (10.6 ns) more.

2.2 A stale seen_down taken after a second reset
------------------------------------------------

The fabric side clears ``seen_down`` only once it has seen ``core_ready``
high. After a second core reset close to the first, the core found the
flag still high from the first handshake, raised ``core_ready`` at once,
and took a request that the fabric side had accepted on the first ready
and then ended ABORTED on seeing the second reset.

The core now reads ``seen_down`` only ``READY_WAIT`` = 11 cycles after its
synchronized reset ends. A ``core_ready`` from before the reset is held in
the fabric's synchronizer, possibly after a metastable sample at the
first fabric edge after the reset, and clears the flag no later than the
third fabric edge after the reset. With the reset's 4 cycles and one core
cycle of sampling, the core reads the flag at least 14 core periods after
the reset began, which covers fabric periods up to 4.67 core periods
(3.53 at the rated clocks). A single reset's handshake keeps its length,
because the fabric's own answer takes 3 to 4 fabric periods. At power-up
the core is ready 11 cycles after its reset ends at the earliest.

3. Results
==========

3.1 Testbench
-------------

``signoff run --only bench`` on the mended RTL (commit e8432ac):

.. code-block:: text

   slice       PASS  bench        16 of 16 items passed, 47 s
   slice       core resets close together: 19 of 240 commands ended ABORTED
   slice       SUMMARY run core_reset_handshake: 35004 results checked, ... 1628 commands, 0 errors
   derivative  PASS  bench        16 of 16 items passed, 49 s
   derivative  core resets close together: 23 of 240 commands ended ABORTED
   derivative  SUMMARY run core_reset_handshake: 17462 results checked, ... 1610 commands, 0 errors

Of the 63 writes cut by a reset at each level, 45 ended ABORTED and 18 OK
with the new entry in both copies, the same split at both levels. The
wait shortens the window of the close resets, so 19 and 23 of 240 commands
end ABORTED against 88 and 90 without it. The bench asks for at least one.

3.2 Proofs
----------

Job request_gap's task resets lets the core reset come at any time, and
its property (a request rises 3 or more core cycles after core busy
falls) had failed at step 68. The table below gives the task against the
confirmation wait, by bounded model checking to step 200 (199 in ``make
formal``).

===========  ====================================
Wait         Result
===========  ====================================
0            FAIL at step 68 (task nowait)
1            FAIL at step 68
2            FAIL at step 70
3            PASS to step 200
4, 6, 8      PASS to step 200
11 (RTL)     PASS to step 199, 124 s
===========  ====================================

The model samples a value that changes in the step of an edge as the old
one, and so leaves out the metastable sample that the RTL's wait is sized
for. Task resets now stands in ``FORMAL_BOUNDED`` of ``formal.mk``, whose
tasks must pass, and task nowait in ``FORMAL_FAILS``. ``FORMAL_BOUNDED``
was seen to fail the target on task nowait. The negative tasks of the
engine's jobs run 16 steps deeper, since the core takes its first request
11 cycles later, and task fast 40 steps deeper. ``make formal``: 0 of 31
runs failed.

4. A fault of the testbench
===========================

The sign-off run of the slice's first layout of this release failed
``gatesim`` on the final netlist, run core_reset_handshake from random
starts 2 and 3, and passed it from start 1 and from all ones and on the
synthesized netlist. The same run on the RTL with those seeds fails the
same way:

.. code-block:: text

   ERROR             25026650 bench fault: the CMD write before the core reset was not issued in time

The part ``run_reset_before_command`` sets the bus traffic of the
testbench to zero and posts its CMD write for the fourth fabric edge
after. A copy of the testbench with a print in the AHB master (outside the
repository) shows two transfers to the testbench's second slave issued at
edges 10000 and 10001, before the traffic was stopped, whose random wait
states (up to 3 each) held HREADY low at edge 10007, the edge of the
write. The slice's design takes no part in it. Over 16 seeds of the RTL
testbench the fault shows in 3 with this RTL and in 1 with the
confirmation wait set to 0, because the random stream of the testbench
depends on how long each of its polls lasts. The testbench is locked, so
the item stands in ``signoff/pending`` as
``cls_slice:gatesim:final/test=core_reset_handshake``, and the slice's
sign-off is OPEN rather than PASS. The derivative passed every gatesim
start.

5. Not checked
==============

Task resets is bounded at 199 steps (about 100 core cycles), and is not
an inductive proof. The wait rests on the fabric clock staying within
4.67 core periods, which no check measures, and the model's fabric range
of 2.5 to 4.5 core periods is that of run formal-16. The derivation of
the flag's latest clear is from the RTL and was not simulated with a
metastable sample.
