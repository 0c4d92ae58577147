.. ---------------------------------------------------------------------------
.. formal-17.rst : request gap proved with core resets at any time
.. ---------------------------------------------------------------------------

====================================================
formal-17: request gap by induction with free resets
====================================================

1. Cause
========

Job request_gap proves that a command request reaches the core no sooner
than 3 core cycles after core busy falls (``request_rise_idle``), which
the action and node address proofs assume. With core resets at any time it
held only by bounded model checking to step 199 (task resets), because
its helper assertions were switched off whenever core resets were free.

2. Fix
======

The first induction counterexample of a proof task with free resets, at
depth 60, was a loop that no run reaches: the fabric and the core one
command out of step, with the core running a command that the fabric had
dropped, so that the acknowledge synchronizer stood stale for the next
command. The helper ``running_requested`` (a command that the core runs
is still requested unless a fabric reset came) excludes that loop, and it
holds with core resets at any time. It now stands outside the one-reset
guard, where only ``ready_for_good`` remains, which a bounded run with
free resets fails at step 42. Task ``resets_prove`` proves the property
with every helper asserted and none assumed, with the resets as free as in
task resets and ``READY_WAIT`` at 11. The induction needs 46 steps. It
failed at depth 40 and closes at 48, and the task runs at depth 60.

Task ``nowait_prove`` is the same with ``READY_WAIT`` at 0, and it must
fail on ``running_requested``. After a second core reset close to the
first, the core comes up on a stale ``seen_down`` and takes a request in
the same fabric edge in which the fabric aborts it.

3. Run
======

``make formal`` on the files of commit e86c67f printed the lines below, and 0
of 33 runs failed.

.. code-block:: text

   formal: request_gap        prove PASS      1.7 s   negative FAIL   4.0 s  false_request_seven at step 82
   formal: request_gap        fast         FAIL   2.9 s  request_rise_idle at step 92
   formal: request_gap        nowait       FAIL   2.3 s  request_rise_idle at step 68
   formal: request_gap        nowait_prove FAIL   2.4 s  running_requested at step 62
   formal: request_gap        resets_prove PASS   1.9 s  by induction
   formal: request_gap        resets       PASS 126.6 s  to step 199

The model's clocks give a fabric edge every 5 to 9 steps, with the core's
every 2, so the proof covers fabric periods of 2.5 to 4.5 core periods
that may vary from edge to edge. A faster fabric clock fails (task fast).
Periods between 4.5 and the 4.67 core periods up to which the wait was
derived are not covered by the model, and no check measures the clocks.
Task resets is kept as the same check without helpers.
