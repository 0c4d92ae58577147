.. ---------------------------------------------------------------------------
.. mutants-4.rst : release 1.2 bench against four mutant draws
.. ---------------------------------------------------------------------------

==============================================
mutants-4: the release 1.2 bench at four draws
==============================================

1. Runs
=======

Release 1.2 adds the recut interrupt (IRQ.attention) to the AHB slave, and
its bench brought a run ``interrupts`` (commit 734db6c). A finding of the
release 1.1 review on SRAM address aliasing brought a run ``memories``
(commit 2c714ad). Each made a twelfth run, and the sign-off bench takes 12
at most. The interrupt tests
were therefore moved unchanged into ``ahb_errors``, as its last part, with
the bus master and key driver set back to their usual mix first.
``memories`` stays a run of its own in ``tb/memory_tests.svh``. No test was
dropped. The bench then has the 12 runs listed below with their simulated
time at Verilator seed 1 (``build/bench-merge``).

======================  ===========
Run                     Time (us)
======================  ===========
workload                60
bucket_rmw              265
tree_updates            196
random_nodes            12
cases                   48
tree_shapes             104
core_reset              10
core_reset_handshake    20
fabric_reset            16
bubbles                 58
ahb_errors              44
memories                396
======================  ===========

``ahb_errors`` took 19 us before and the interrupt tests 25 us as a run of
their own, so the longest run is still ``memories``.

The commands are listed below. Each draw had its own output folder and 4
cores, and two draws ran side by side, on a machine that other work kept
at a load of 16 to 19 on 15 cores.

.. code-block:: text

   make model-test
   signoff run signoff/cls_slice.toml --only lock,design,bench,coverage -j 4 --out build/bench-merge
   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 4 --out build/mut-12-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 2 -j 4 --out build/mut-12-seed2
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 3 -j 4 --out build/mut-12-seed3
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 4 -j 4 --out build/mut-12-seed4

The bench check and the default and seed 2 draws started on commit
4e35ee2. Commit f87d7db landed during those two draws and changes the
metal-only patch, its checks and documents, but no file that the design,
bench or mutant checks read. The seed 3 and seed 4 draws ran on f87d7db.
The RTL is that of release 1.2 in every run.

``make model-test`` passed (21 model tests and the check of the generated
cases). The bench check passed all 12 runs, with line coverage 99.78% and
branch coverage 99.69%, as in release 1.1.

2. Results
==========

The caught counts of each draw are listed below. The bars are 26 of 30 over
all modules and 14 of 20 in control logic. Every draw passes both.

=========  ==========  ==========  ============  ==========  ==================
Draw       all         control     proved equal  set aside   survivors
=========  ==========  ==========  ============  ==========  ==================
default    29 of 30    19 of 20    27, 29        15, 106     14, 105
seed 2     28 of 30    17 of 20    none          none        7, 16, 91, 97, 106
seed 3     28 of 30    20 of 20    27, 108       92, 107     2, 29
seed 4     29 of 30    17 of 20    14, 105       16          27, 91, 97, 106
=========  ==========  ==========  ============  ==========  ==================

Mutant numbers belong to their draw. Mutant 106 of seed 2 and mutant 106 of
seed 4 are different changes, for example.

The counts before and after are compared below. Release 1.1 is the bench of
run mutants-3 (``runs/mutants-3.rst``, commit e06ab60). For seed 4 the
figures of the release 1.1 review (commit b26af74) and of the bench branch
with run ``memories`` (commit 2c714ad, release 1.1 RTL) are given.

=========  ============================  ====================  ====================
Draw       release 1.1                   2c714ad               release 1.2
=========  ============================  ====================  ====================
default    29 of 30, 19 of 20            .                     29 of 30, 19 of 20
seed 2     28 of 30, 18 of 20            .                     28 of 30, 17 of 20
seed 3     28 of 30, 20 of 20            .                     28 of 30, 20 of 20
seed 4     28 of 30, 17 of 20 (review)   30 of 30, 17 of 20    29 of 30, 17 of 20
=========  ============================  ====================  ====================

Seed 2 loses one control mutant to survivor 106, which that draw did not
hold in run mutants-3 and which changes no output (section 3.2). At seed 4
the all-modules draw keeps mutant 27 as a survivor, where the run of
2c714ad set the same change (then numbered 26) aside. The command keeps a
mutant whose analysis does not finish on a large design, so this depends on
the load of the machine, as mutant 27 of the default draw does
(``runs/mutants-1.rst``, section 6).

The interrupt tests catch mutants of the new logic in ``ahb_errors``. At
seed 4, mutant 21 holds the next value of IRQ.attention at 0, and the run
fails as follows.

.. code-block:: text

   ERROR             27606650 FULL: IRQ after the command: register 018 reads 00000001, expected 00000003
   ERROR             27704150 EMPTY_LEAF: IRQ after the command: register 018 reads 00000001, expected 00000003

3. Survivors
============

3.1 Reasons
-----------

The report lines of the survivors are listed below (trimmed at the right).

.. code-block:: text

   default  survivor 14 (all): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine_enable
   default  survivor 105 (control): rtl/cls_update.sv:475: the case match for 'S_DECODE: begin' stuck at 1, in the logic of u_update.copy_any_d
   seed 2   survivor 7 (all): rtl/cls_bucket.sv:86: bit 1 of a constant inverted in 'probe_q[13]', in the logic of gen_pipe[0].u_pipe.u_bucket.probe ...
   seed 2   survivor 16 (all): rtl/reset_sync.sv:21: u_rst_core.stage2_q stuck at 0 in '~stage2_q', in the logic of u_rst_core.rst_sync
   seed 2   survivor 91 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.ack_q stuck at 0 in '~ack_q', in the logic of u_update.u_cmd_core.engine_enable
   seed 2   survivor 97 (control): rtl/cls_cmd_core.sv:72: u_update.u_cmd_core.busy_q stuck at 1 in 'busy_q & ~ack_q', in the logic of u_update.u_cmd_core.engine_...
   seed 2   survivor 106 (control): rtl/cls_update.sv:464: the case match for 'if (start) begin' stuck at 1, in the logic of u_update.detail_d
   seed 3   survivor 2 (all): rtl/cls_pipe.sv:361: gen_pipe[1].u_pipe.occupied stuck at 1 in 'busy <= 1'b0;', in the logic of gen_pipe[1].u_pipe.busy
   seed 3   survivor 29 (all): rtl/cls_update.sv:889: u_update.default_load stuck at 0 as the condition of 'default_delay_q <= 5'(LATENCY - 1);', ...
   seed 4   survivor 27 (all): rtl/cls_pipe.sv:312: bit 3 of 'op_q[12]' stuck at 0, in the logic of gen_pipe[1].u_pipe.bucket_return ...
   seed 4   survivor 91 (control): rtl/cls_update.sv:128: u_update.u_cmd_core.start inverted as the condition of 'if (start) begin', in the logic of u_update.node_q
   seed 4   survivor 97 (control): rtl/cls_pipe.sv:355: 'op_q[stage] != SLOT_NONE' stuck at 1, in the logic of gen_pipe[0].u_pipe.occupied
   seed 4   survivor 106 (control): rtl/cls_update.sv:128: u_update.u_cmd_core.start inverted as the condition of 'if (start) begin', in the logic of u_update.index_q

Each survivor was run in all 12 runs on its draw's own mutated bench, with
and without the mutant, at the command's seed and start values and with
the trace of key transfers and results (``+trace_from_ns``). Every run
passed. The traces were equal for every survivor except those that move
the engine's pacing count (14, and 16, 91 and 97 of seed 2). Their traces
differ in ``workload``, ``fabric_reset`` and ``bubbles`` only, and in each
the first difference is a cycle in which the keys transfer without the
mutant and are refused with it, that is, a forced slot that comes sooner.

The reason for each survivor is listed below.

=======  =======  ========================================  ==================================================
Draw     Mutant   Change                                    Reason
=======  =======  ========================================  ==================================================
default  14       ``~ack_q`` stuck at 0 in the engine       as mutant 14 of run mutants-3, section 4. The
                  clock enable                              engine clock runs from the acknowledge until the
                                                            request falls, which moves only the spacing of
                                                            forced units that PACING leaves open
default  105      decode state match stuck at 1 in the      class of mutant 103 of run mutants-3 (same line).
                  copy flag                                 No output changes, now proved (section 3.2)
seed 2   7        constant 13 of ``probe_q[13]`` read as    as mutant 7 of run mutants-3, section 4. The index
                  15                                        lies outside the array
seed 2   16       core synchronizer's ``stage2_q`` stuck    as mutant 16 of run mutants-3, section 4. Every
                  at 0 in ``~stage2_q``                     core clock gate is held open, and a forced unit
                                                            can come sooner, still PACING cycles after the
                                                            one before
seed 2   91, 97   engine clock enable                       as 91 and 97 of run mutants-3 (seed 2). The engine
                                                            clock runs while idle, which moves only that
                                                            spacing and adds power
seed 2   106      idle state match stuck at 1 in DETAIL's   the clear that it spreads to other states needs a
                  next value                                take, which happens only in the idle state. No
                                                            output changes, proved (section 3.2)
seed 3   2        pipeline 1's ``occupied`` stuck at 1 in   as mutant 2 of run mutants-3. It keeps the
                  its busy flag                             pipeline's clock gate open, which costs only power
seed 3   29       the load of the DEFAULT_WRITE delay       class of mutant 28 of run mutants-3 (same line).
                  stuck at 0 in the merge logic             It matters only for two DEFAULT_WRITEs decoded 17
                                                            cycles apart, which the handshake excludes
seed 4   27       bit 3 of pipeline 1's ``op_q[12]`` at 0   no slot carries code 11, proved (section 4.2)
                  in the bucket read compare
seed 4   91, 106  ``start`` inverted as the load of the     the copy is loaded in every engine cycle from the
                  engine's ``node_q`` and ``index_q``       one after the take, and not at the take, see below
seed 4   97       ``op_q[stage] != SLOT_NONE`` stuck at 1   class of mutant 2 of seed 3. It holds pipeline 0's
                  in pipeline 0's ``occupied``              clock gate open, which costs only power
=======  =======  ========================================  ==================================================

Mutants 91 and 106 of seed 4 load the engine's copy of NODE and of the
index in every engine cycle except the one that takes the command. The
copy then holds the old value during the decode cycle and the operands
from the next cycle on. The fabric holds the operands from the CMD write
until the command has completed, because it refuses operand writes while
STATUS.busy is 1 (*cls_slice interface*, sections 5.6 and 6.1). Nothing
reads the copy in the decode cycle. The first slot is requested from the
issue state after it, and the engine compares the index only when a bucket
read returns. The copy is also loaded during a core reset, which drops
every slot in flight. No output changes, and the traces of all 12 runs are
equal with and without each mutant. Run record mutants-3 gives no reason
for this line by name.

3.2 Proofs
----------

The reasons for mutants 105 of the default draw, 106 of seed 2 and 27 of
seed 4 rest on k-induction proofs (SymbiYosys 0.68 on Yosys 0.69 with its
slang front end, and Yices 2.7.0). The proofs are ``make formal``, with one
job for each mutant in ``formal/``. Each job reads the RTL from ``rtl/`` as
it stands, binds a property module into it and runs twice. Its ``prove``
task must end PASS. Its ``negative`` task adds a deliberately false
property (named ``false_*``) to the same model and must end FAIL on that
property alone in a bounded check, which shows that the model reaches the
commands that the proof is about. Any other end, such as UNKNOWN, a
time-out or an error, fails the target. Each proof needs a few helper
properties, which are proved with it. The jobs are listed below.

==========  ===============  ===============================================  =====
Job         Mutant           Property                                         Depth
==========  ===============  ===============================================  =====
take_idle   106 of seed 2    a take happens only in the idle state            6
copy_flag   105 of default   outside idle the copy flag's next value is its   10
                             decode value, and a slot request is pending
                             only in the grant state
slot_codes  27 of seed 4     every slot that enters a pipeline carries a      6
                             code of 10 or less
==========  ===============  ===============================================  =====

The models rest on the assumptions listed below.

- ``PIPES`` is 2. take_idle and copy_flag hold the update engine alone, and
  the dealer's grant is a free input. slot_codes joins the engine and the
  dealer (``formal/update_dealer.sv``), with the keys free.
- The engine's clock gate is modelled as a clock enable on ``clk_core``.
  The gate cell is a latch and an AND gate (``formal/clock_gate_cell.sv``),
  and ``formalff -declockgate`` moves every flop behind it onto ``clk_core``
  with the gate's enable. ``scan_en`` is held at 0.
- The region units are cut out, so their outputs are free in every cycle.
- Every other input is free in every cycle. This includes the core reset,
  the request, operands and seen-down level from the fabric side, the
  pipeline returns and the root nodes. The fabric side is not modelled, and
  its levels pass the two synchronizer flops without metastability.
- Every flop starts at 0, as in the command's own proofs. This holds for
  the base case only, and the induction step starts from any state in
  which the properties held for the job's depth.

``make formal`` on a clean copy of commit 8bb90c0 (``git archive``) ran the
six tasks one at a time in 7.7 s and printed the lines below.

.. code-block:: text

   formal: take_idle    prove PASS      1.2 s   negative FAIL   1.3 s  false_no_take_in_idle at step 3
   formal: copy_flag    prove PASS      1.5 s   negative FAIL   1.4 s  false_copy_next_set at step 4
   formal: slot_codes   prove PASS      1.0 s   negative FAIL   1.2 s  false_slot_code_0 at step 7
   formal: 0 of 6 runs failed, logs in build/formal

Before ``formal/`` existed, the same proofs ran on edited copies of the RTL
outside the checkout, in which the gate was written into ``cls_update.sv``
as an enable and the region module was an empty stub. They ended the same
way, with the false properties failing at steps 3, 4 and 7. This section
then gave 20 to 30 steps, which were the bounds of those checks and not the
failing steps.

Mutant 106 of seed 2 is in the engine's command sequence. The report names
the idle state's case item by its first statement. The mutant applies that
item's ``if (start) detail_d = 0`` in every state that does not write
DETAIL itself. It can therefore change DETAIL only in a cycle with a take
(``start``) outside the idle state. The proof (take_idle) holds that a take
happens only in the idle state, with three helper properties: outside idle
the engine is busy and not acknowledged, an acknowledge implies busy, and
busy implies ready. Its false property, that no take happens in the idle
state, fails at the first take. A sweep of core resets at every cycle
across the acknowledge of an EMPTY_LEAF and a FULL insert, run on a copy of
the bench outside the checkout, checked DETAIL after each and passed with
and without the mutant.

Mutant 105 of the default draw sets the copy flag to its decode value
(clear for READ, set otherwise) in every state but idle. The proof
(copy_flag) holds that outside idle the flag's next value already equals
that decode value, and that a slot request is pending only in the grant
state. The mutated flag can therefore differ only in the idle and decode
cycles, where no request is pending, and the dealer reads the flag only
with a request. The helper properties are those of mutant 106 of seed 2,
that the flag holds its decode value in every state after the decode, and
that a READ never leaves the issue, grant, return and done states and
resumes to done. Its false property, that the flag's next value is set in
every state but idle, fails in the decode cycle of a READ.

4. Release 1.1 review findings
==============================

4.1 SRAM address aliasing
-------------------------

The finding was mutant 9 of seed 4 (``sram_256x128.sv:14``), which holds
bit 7 of pipeline 0's bucket address at 0 on bucket SRAM 6, so buckets b
and b + 128 share that SRAM's words. No run told the two apart. Run
``memories`` writes every word of every node, bucket and action SRAM of
both copies through the slave, each with contents that no other word of
its SRAM has, and reads every word back through the key ports and through
READ. It uses only the ports (*cls_slice interface*, sections 4 and 5.3).

The tree gives each pair of root index (8 bits) and L2 cut bit a walk of
its own. The root cuts src port bits 6:0 and protocol bit 7, L2 cuts
protocol bit 0, L1, L3 and L4 have no cut, and every L5 node is a leaf.
Each level forms its child's address from its own by an XOR with a
constant, so the 512 walks pass every node of L1 to L5 and a change of one
address bit in any node SRAM moves a walk to another bucket. The two L5
leaves of a bucket differ in address bits 7 and 8, never in one bit alone.
Every bucket slot holds a rule with an exact source address, destination
address and destination port, each unique to the slot, so every 128-bit
word of a bucket holds bits that only its own slots have. The index
128 x slot + bucket / 2 keeps each bucket in ascending order and reaches
all 1,024 actions.

The steps of the run are listed below with their simulated time (commit
2c714ad, unchanged since).

======================================================  ==========  =========
Step                                                    Commands    Time (us)
======================================================  ==========  =========
NODE_WRITE of L1 to L5 in shuffled order, then root     2,049       122.6
RULE_WRITE of every slot in another shuffled order      2,048       138.2
ACTION_WRITE of every index in shuffled order           1,024       58.9
4,096 keys, one for each slot, twice in a row           .           1.5
READ of 18 probe addresses of every SRAM, both copies   720         74.6
======================================================  ==========  =========

Each key is offered twice in a row, so that both pipelines take it. The
probe addresses are all zeros, all ones and their one-bit neighbours,
taken in descending order, so that each stuck address bit has a pair among
them and READ returns one word at both addresses of the pair. The bus
master's idle cycles and its transfers to the other slave are turned off
in this run to keep it short, since the other runs cover them. The
scoreboard's tables are changed in place during the 5,121 writes instead
of copied for each command, which took two thirds of the run's time.

On release 1.2 the seed 4 draw catches mutant 9 in ``memories`` again. On
commit 2c714ad it failed as follows.

.. code-block:: text

   ERROR  319775661 lane 0 key 7785c9defd7a4c77d55b64ec77: expected tag 0007 hit 1 index 571 action 712faa3b, got tag 0007 hit 0 index 0 action 00000000
   ERROR  324836650 READ target 6 copy 0 address 057f0000 returns 7fb6bef9...fb6ffdff, expected 7fb6bef9...fb2bfd7f

The class was checked on commit 2c714ad with copies of the three SRAM
wrappers outside the checkout, in which a plusarg holds one address bit of
one named SRAM at 0 or 1. Every one of the 704 cases (44 SRAMs, 8 bits, 2
values) failed in ``memories``, both through key results and through READ
data. Two address bits swapped in one SRAM, or one bit inverted, rename its
words at every access and cannot be seen at the ports. Four such swaps
passed, and the command sets an inverted address bit aside by rule (mutant
16 of seed 4 here).

4.2 Mutant 26 of seed 4
-----------------------

The finding was mutant 26 of seed 4 on the release 1.1 bench, which no
test reached. On release 1.2 the same change is mutant 27 of seed 4. It
holds bit 3 of ``op_q[12]`` at 0 in pipeline 1's compare with the bucket
read code (3), so the compare differs from the RTL only for code 11. The
slot kinds with bit 3 set are the action read (8), the action write (9)
and the read half of a bucket write (10), which read as 0, 1 and 2 and
never match. Code 11 is no slot operation (*cls_slice specification*,
section 6). The engine sets its slot code only from named constants, the
dealer passes on that code or the read half of a pair, and each stage of
the pipeline holds no slot or the stage before, so no defined sequence of
commands and keys brings code 11 into a pipeline.

The evidence is listed below.

- Proof. With the update engine and the dealer together, k-induction holds
  that every slot that enters a pipeline carries a code of 10 or less, with
  the engine's and the dealer's slot code registers at 10 or less as helper
  properties (job slot_codes, section 3.2). A bounded check that the code
  stays at 9 or less fails at step 7 on the read half of a RULE_WRITE's
  pair, so the model issues slots.
- Counts. A monitor bound to each pipeline on commit 2c714ad counted the
  codes at stage 12 over all 12 runs of that bench. ``memories`` carried
  72 and 72 action reads, 1,024 action writes and 2,048 pair reads in each
  pipeline, and no code from 11 to 15 entered a pipeline in any run.
- Traces. On release 1.2 all 12 runs pass with the mutant, and their
  traces of key transfers and results equal those without it.

5. Run times
============

The wall times of the checks at 4 cores are listed below. The draws ran in
pairs (default with seed 2, then seed 3 with seed 4).

===================  ==============  ==============  ==============
Run                  bench check     mutants check   whole run
===================  ==============  ==============  ==============
bench-merge          54 s            .               56 s
mut-12-default       66 s            257 s           259 s
mut-12-seed2         67 s            276 s           277 s
mut-12-seed3         61 s            218 s           219 s
mut-12-seed4         60 s            274 s           276 s
===================  ==============  ==============  ==============

The coverage check of bench-merge took 54 s beside the bench check, and
``make formal`` took 7.7 s (section 3.2). RTL simulation of the 12 runs
took 5.1 to 5.4 s, and their simulated time is 1,229 us (808 us for the 11
runs of release 1.1). The longest run is still ``memories`` at about 1 s.
The trace comparisons took 82 s for 204 runs at 4 at a time.

6. Not checked
==============

Gate-level simulation of ``memories`` and of the longer ``ahb_errors`` was
not run. The proofs rest on the clock gate modelled as an enable, free
region outputs, free inputs through clean synchronizers and a start of
zeros (section 3.2). The gate cell in them is the project's own latch
model, not the library's. They prove properties of the RTL as it stands,
and no proof compares the design with a mutant. That each of the three
mutants then changes no output is argued from those properties and the RTL
in sections 3.2 and 4.2. After a reset from any other start the engine's
slot code register, which has no reset, was not covered. The reasons for 7,
16, 91 and 97 of seed 2, 2 and 29 of seed 3, 91, 97 and 106 of seed 4 and
14 of the default draw rest on the RTL and on the traces of the 12 runs,
not on a proof, and the bound of 23 cycles between two DEFAULT_WRITE
decodes is derived in run mutants-3, not measured here. The 704 stuck
address cases and the stage 12 counts were run on commit 2c714ad with the
release 1.1 RTL and were not repeated on release 1.2. The spacing of forced
units is still judged only against its floor (*cls_slice interface*,
section 6.4).

This record replaces the draft of the seed 4 section, whose runs it
cites.
