.. ---------------------------------------------------------------------------
.. formal-16.rst : node address proof and the command request gap
.. ---------------------------------------------------------------------------

===========================================================
formal-16: node address proof and the command request gap
===========================================================

1. Runs
=======

The mutant check of the derivative at seed 10 on release 1.4.1 (1485ee6)
left two survivors. This record covers survivor 31, and the assumption on
which the action address proofs of mutants-8 rest. Survivor 9 of the same
draw (``u_merge.lane_valid`` stuck at 1 in ``cls_merge.sv:63``) is not
covered here. The draw was taken on a clean clone of 1485ee6 with the
command below and passed its mutants check, 2 of 2 items, in 307 s.

.. code-block:: text

   signoff run signoff/cls_slice_p1.toml --only mutants --seed 10 -j 2 --out build/m10p1

.. code-block:: text

   survivor 31 (all): rtl/cls_pipe.sv:262: bit 3 of a constant inverted in 'addr_q[2*level]', in the
   logic of gen_pipe[0].u_pipe.gen_level[4].gen_cut.u_cut.slot_addr (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)

The mutated netlist reads ``addr_q[{_3244_, 3'h0}]`` with ``_3244_`` the
inverse of the mutant's select, so the level 4 cut takes its slot address
from ``addr_q[0]`` in place of ``addr_q[8]``. No RTL, bench or test case
changed.

2. Survivor 31, node address
============================

2.1 Reason
----------

The cut reads the slot address only when stage 8 holds a node read or
write of level 5. Such a slot comes from NODE_WRITE or READ of level 5, or
from a node read of the insert walk. Stage 0 is loaded from the dealer's
slot address in every slot clock, and holds the slot's own address for as
long as the engine offers it. A node read is followed by nothing until its
return reaches the engine, at about stage 12. After a NODE_WRITE the next
command is decoded no sooner than the action write of mutants-8, section
3.2, so the margin is again zero cycles and rests on the same assumption
on the rise of the command request.

2.2 Jobs node_address and node_address_p1
-----------------------------------------

The jobs prove ``addr_q[0][8:0] == addr_q[8][8:0]`` whenever stage 8
holds a level 5 node slot, by k-induction at depth 24, in every pipeline
of the slice and in the derivative's one pipeline. The checker adds to
action_address's and is read with it, so its assumption and helpers apply,
and action_address_equal is proved in every pipeline too. The proof model
(``update_dealer_pipe`` with ``ALL_PIPES``) takes every pipeline with its
return flag into the engine as in the slice. A free return flag, as in the
other jobs, lets a walk read return at once and change the address while
its slot is in flight. The return data and root nodes stay free. The
helpers added are listed below.

=====================  ==========================================================
Helper                 Property
=====================  ==========================================================
return_gate_open       the pipeline clock runs while a slot or a return is inside
pending_returning      a read is in flight only while the engine is in S_RETURN
write_code             a requested slot is a write exactly when its code is one
node_write_done        a node write resumes to S_DONE
node_read_resume       a node read resumes to S_DONE or S_WALK_NODE
busy_outside_idle      outside S_IDLE the core is busy and not acknowledged
busy_ready             busy only once ready
flight_pair            the dealer's pair flag equals the engine's during a unit
second_pair            the gap and second slots belong to a pair
pair_write             a pair is a write
=====================  ==========================================================

Two variants were run outside the repository in BMC at depth 40, and both
failed at step 16: the dealer's slot address (one cycle newer than stage 0)
in place of stage 0, and two cycles of busy low in place of three in the
assumption. At depth 15 the proof ends UNKNOWN.

3. The command request gap
==========================

3.1 Model
---------

Job request_gap takes the AHB slave (``cls_ahb``), the core side of the
handshake (``cls_cmd_core``) and both reset synchronizers, with the bus,
the engine's ``done`` and the result free. One cycle of the step clock is
half a core period. Each design clock is the step clock behind a gate
cell, which the gate pass turns into an enable, so the model has one clock
and k-induction applies. A core edge comes every second step. A fabric
edge comes 5 to 9 steps after the one before, as a free input picks, and
can fall in the step of a core edge, where each side samples the other's
old value.

The specification gives 709 ps and 2.5 ns and no range for ``clk_fabric``.
The setup uncertainties of the constraints (21 ps and 75 ps) were taken as
the tolerance, which gives a ratio of 3.32 to 3.74 core periods. Each
fabric edge then lies within one step of its true time, also where it
coincides with a core edge and the sampling flop is taken to resolve to
either value, so 5 to 9 steps (2.5 to 4.5 core periods) covers the range.
Each reset starts asserted and stays low for at least four edges of its
own clock, the shortest that the interface specification allows.

3.2 Results
-----------

The property is the term of the action_address assumption: when the core
first samples the request high, ``busy_q`` was low in that cycle and the
two before. The tasks and their results are listed below.

========  ====================================================  ============================
Task      Setting                                               Result
========  ====================================================  ============================
prove     core reset at the start alone, fabric reset free      PASS, k-induction at depth 60
negative  as prove, with false_request_seven                    FAIL at step 82
fast      fabric period 0.5 to 0.75 core periods, no helpers    FAIL at step 48
resets    core reset at any time, no helpers                    FAIL at step 68
========  ====================================================  ============================

The negative task shows a rise six core cycles after busy falls. The same
check with six in place of seven passed BMC to step 200 outside the
repository, so six cycles is the shortest gap of the model, against the
three that the proofs need. Task fast shows that the property depends on
the clock ratio. The prove task also holds helpers on the step counters,
the reset synchronizers, the exclusion of request, drain and seen_down,
and a request held while the core runs a command unless a fabric reset
came.

3.3 Core resets at any time
---------------------------

With the core reset free the property fails, so the assumption of jobs
action_address, action_address_p1, node_address and node_address_p1 is
not met by every input that the interface allows. In the trace of task
resets three core resets of four cycles follow each other, the second
starting as soon as the core is ready after the first and the third about
3.9 ns after the second ends. The second reset takes hold while
``seen_down`` from the first is still high at the core, so the core is
ready again at once. The fabric answers the first ready with a command
(request raised at step 57), sees ``core_ready`` low from the second reset
and ends it ABORTED, while the core, ready again, takes the request and
runs the command. The fabric then sees ``core_ready`` high, takes a new
CMD write and raises the request (step 67), which the core samples two
core cycles after the third reset dropped ``busy_q``. In a run of the same
model outside the repository, without the third reset, the new request
rose at step 69 while the core was still busy with the aborted command. From the RTL the core's acknowledge of that command would then
complete the new one with the old command's result; this was read and not
run.

This is a fault of the reset handshake beside finding 5 of the plan
review, and no RTL change is made in this release. A bench test that
catches it would issue two core resets of four cycles about 4 ns apart,
with a CMD write of a NODE_WRITE completing between them, and check that
an ABORTED command left the tables unchanged and that every later command
runs. The bench is locked in this release, so the test stands for the
pending list.

4. Run times
============

``make formal`` on the branch printed the lines below, trimmed to the
jobs of this record. The other
eleven jobs ended as before, and the target reported 0 of 30 runs failed
in 149 s.

.. code-block:: text

   formal: node_address       prove PASS     40.9 s   negative FAIL   8.8 s  false_node_zero at step 15
   formal: node_address_p1    prove PASS     22.9 s   negative FAIL   4.9 s  false_node_zero at step 15
   formal: request_gap        prove PASS      1.3 s   negative FAIL   3.0 s  false_request_seven at step 82
   formal: request_gap        fast     FAIL   1.1 s  request_rise_idle at step 48
   formal: request_gap        resets   FAIL   2.0 s  request_rise_idle at step 68
   formal: 0 of 30 runs failed, logs in build/formal

The new list ``FORMAL_FAILS`` of ``formal.mk`` holds the tasks that must
end FAIL on one named property. It was seen to fail the target on a wrong
property name and on a task that passes (2 of 2 runs failed).

5. Not checked
==============

The proofs of survivor 31 and of the action address rest on the request
gap, which is proved only while the core reset comes at the start alone.
With core resets close together the gap is lost, and whether the mutants
then differ from the RTL was not checked. The request gap model leaves out
the engine, whose ``done`` is free, and the case of two flops that sample
each other at one instant and both take the new value. The fabric clock
range rests on the setup uncertainties, since the specification gives
none. The node address jobs hold ``scan_en`` at 0, start every flop at
zero and keep the return data free. No bench run was made for this
record, and survivor 9 of the draw has no reason yet.
