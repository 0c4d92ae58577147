.. ---------------------------------------------------------------------------
.. mutants-3.rst : tests and reasons for the survivors of three draws
.. ---------------------------------------------------------------------------

=================================================
mutants-3: a test or a reason for every survivor
=================================================

1. Runs
=======

The mutant check was run at the default draw and at seeds 2 and 3, first
on the unchanged bench of commit ad03ff1 and then on the bench of commit
e06ab60. The commits after e06ab60 change documents only. Each draw had
its own output folder and 4 cores, and no more than two draws ran at a
time. The bench check and the model tests were run on the final bench.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 4 --out build/mut-base-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 2 -j 4 --out build/mut-base-seed2
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 3 -j 4 --out build/mut-base-seed3
   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 4 --out build/mut-final-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 2 -j 4 --out build/mut-final-seed2
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 3 -j 4 --out build/mut-final-seed3
   signoff run signoff/cls_slice.toml --only lock,design,bench,coverage -j 4 --out build/bench
   make model-test

On the unchanged bench seed 2 left six survivors and seed 3 five, and
eight of them had neither a test nor a written reason. The report lines of
those eight are these (trimmed at the right).

.. code-block:: text

   survivor 7 (all): rtl/cls_bucket.sv:86: bit 1 of a constant inverted in 'probe_q[13]', in the logic of gen_pipe[0].u_pipe.u_bucket.probe
   survivor 9 (all): rtl/cls_region.sv:107: u_update.u_region0.width_q[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)
   survivor 16 (all): rtl/reset_sync.sv:21: u_rst_core.stage2_q stuck at 0 in '~stage2_q', in the logic of u_rst_core.rst_sync
   survivor 25 (all): rtl/cls_bucket.sv:134: gen_pipe[0].u_pipe.u_bucket.gen_rewrite[6].next_rule[147] stuck at 0 in '{RULE_W{take_next}} & next_rule', ...
   survivor 10 (all): rtl/cls_node_read.sv:44: 'shift1[amount] & index0[(bit_index - amount) % 7]' inverted in ..., gen_pipe[1].u_pipe.gen_level[5].u_read.offset
   survivor 28 (all): rtl/cls_update.sv:889: u_update.default_load stuck at 0 as the condition of 'default_delay_q <= 5'(LATENCY - 1);', ...
   survivor 90 (control): rtl/cls_ahb.sv:312: u_ahb.command_ack stuck at 1 in 'command_ack && cmd_opcode_q == OP_READ', in the logic of u_ahb.rdata_q
   survivor 111 (control): rtl/cls_update.sv:582: bit 6 of the value after 'end else if (!force_q) begin' stuck at 0 ..., u_update.pace_count_d

2. Tests added
==============

The tests are written by class from the interface specification, inside
the existing runs, so the bench keeps its 11 runs. Each was first run
against the mutants it answers on a bench built from that draw's own
mutated netlist, and every changed run passes on the unchanged RTL at
Verilator seed 1 and at seeds 2 to 5 with start values 0, 1 and 2. The tests are listed
below with the survivors that they catch.

=============  ==========================================================  ===============
Run            Test                                                        Catches
=============  ==========================================================  ===============
tree_updates   region sweep of both root cuts, every count at every bit    9 (seed 2),
               position of the prefix, port and protocol fields, and       32 (default)
               two-row regions for every split of the two cut counts
tree_shapes    child address at every level for every split of one to      10 (seed 3)
               eight index bits between the cuts, on both lanes
bucket_rmw     empty leaf at every level with key fields of all zeros      25 (seed 2)
               and all ones, slots read back after every delete, a full
               bucket and its inverse moved up by a delete of slot 0
fabric_reset   a fabric reset that finds a READ in CMD clears RDATA        90 (seed 3)
bubbles        forced READs at PACING 2 to 255, RDATA held while waiting   90, 111 (seed 3)
ahb_errors     DEFAULT_WRITE back to back, RDATA over other commands       none
=============  ==========================================================  ===============

The region sweep writes L1 as a ladder. Node 127 is an empty leaf, and
node a from 128 to 255 is a leaf of bucket 255 - a, which holds a wildcard
rule with index 1000. Every insert of the sweep uses that index, so it
writes nothing. For each root configuration the root is written twice. With
the child base set so that the region's lowest child lands on node 127 the
insert must end with EMPTY_LEAF at that node. With the highest child on
node 254 it must end with DUPLICATE in bucket 1, because the scan reports
the lowest marked bucket. A low index too high or too low, or a high index
one step too far, then gives another DETAIL. The 329 root configurations
pair the 329 configurations of cut 0 with those of cut 1, at most 8 index
bits together. The rules cover one to four indices of a cut, now and then
the whole cut, a wrapping port range or no index at all. A further 56
inserts give each split of the two counts a region of two rows or more,
whose second row starts on an empty leaf at cut 1's low index, with the
top bit of that index set in one rule and clear in the other.

The child address test fixes 16 children below each level at offsets 0,
every power of two and every run of low ones (1 to 255). Their bases
(0x0E0, 0x039, 0x0F5, 0x1C3 and 0x17D for L1 to L5) take them over the
bank boundary of L3 to L5 and past the end of each level. Each child is a
leaf of its own bucket with a wildcard rule, so a key that reaches any
other node returns another index or a miss. The 44 splits run at every
level (220 test nodes), and every key is offered twice in a row, which
puts it into both pipelines.

The failing lines below come from the new bench on each draw's mutated
netlist.

.. code-block:: text

   mutant 9:   ERROR  65464150 RULE_INSERT 1000 COUNT: register 014 reads 00000008, expected 00000080
   mutant 32:  ERROR 196304150 RULE_INSERT 1000 DETAIL: register 010 reads 00270100, expected 00670100
   mutant 10:  ERROR 103580291 lane 0 key 67c2e02b01f79650da7eacf2dd: expected tag 76e1 hit 1 index 32 ..., got tag 76e1 hit 0 index 0 ...
   mutant 25:  ERROR  73880281 lane 0 key 634fcee3518418c62506283482: expected tag b8f6 hit 1 index 160 ..., got tag b8f6 hit 0 index 0 ...
   mutant 90:  ERROR   9136650 RDATA after a fabric reset with a READ in CMD: register 060 reads 0d0d0d0d, expected 00000000
   mutant 111: ERROR  34024150 command still busy after 2000 polls

3. Results
==========

The caught counts of each draw before and after are listed below. The bars
are 26 of 30 over all modules and 14 of 20 in control logic.

=========  ===============  ===============  ===============  ===============
Draw       all, before      control, before  all, after       control, after
=========  ===============  ===============  ===============  ===============
default    28 of 30         19 of 20         29 of 30         19 of 20
seed 2     26 of 30         18 of 20         28 of 30         18 of 20
seed 3     27 of 30         18 of 20         28 of 30         20 of 20
=========  ===============  ===============  ===============  ===============

The first run of the default draw on e06ab60 shared the machine with the
seed 2 draw and with other simulations. There the proof of mutant 27
(``cls_match_lane.sv:24``) did not finish in its time, so 27 stayed a
survivor and mutant 32 was not drawn, and the draw caught 28 of 30. In
the run of the table, with no second draw beside it, the proof finished,
27 was replaced and 32 was caught. Which of the two is drawn therefore
depends on the load of the machine, which other sign-off runs also shared
during some of the draws.

The bench check (lock, design, bench and coverage) passed with line
coverage 99.78% and branch coverage 99.69%, as before. ``make
model-test`` passed (20 model tests and the check of the generated cases).

4. Survivors
============

The survivors after the change are listed below with their reasons. Each
reason names the run that shows it.

======  ===========================================  ==========================================================
Mutant  Change                                       Reason
======  ===========================================  ==========================================================
14      default, ``cls_cmd_core.sv:72``, ``~ack_q``  the engine clock runs from the acknowledge until the
        stuck at 0 in the engine clock enable        request falls, which moves only the spacing that PACING
                                                     leaves open (``runs/mutants-1.rst``)
103     default, ``cls_update.sv:475``, decode       no output changes (``runs/mutants-1.rst``)
        state match stuck at 1 in the copy flag
7       seed 2, ``cls_bucket.sv:86``, constant 13    the index lies outside the array, see below. All 11 runs
        of ``probe_q[13]`` read as 15                give the same key transfers and results with and
                                                     without the mutant
16      seed 2, ``reset_sync.sv:21``, core           holds every core clock gate open, see below. All runs
        synchronizer's ``stage2_q`` stuck at 0 in    pass, and in each run whose trace differs the first
        ``~stage2_q``                                difference is a forced slot that comes sooner
91, 97  seed 2, ``cls_cmd_core.sv:72``, engine       the engine clock runs while idle, which moves only that
        clock enable                                 spacing and adds power (``runs/mutants-2.rst``)
2       seed 3, ``cls_pipe.sv:361``, pipeline 1's    keeps pipeline 1's clock gate open, which changes only
        ``occupied`` stuck at 1 in its busy flag     power. All 11 runs give the same key transfers and results
28      seed 3, ``cls_update.sv:889``, the load of   changes the default action only when a DEFAULT_WRITE is
        the DEFAULT_WRITE delay in the merge logic   decoded exactly 17 cycles after the one before, which the
                                                     handshake excludes, see below
======  ===========================================  ==========================================================

Mutant 7 reads ``probe_q[15]`` of an array that holds entries 11 to 13.
The value is undefined, and the two-state simulation of the check gives a
fixed 1, so pipeline 0 loses the mask that makes a key on an empty leaf
miss. Such a key is then compared with the bucket register, but no bucket
was read for it, and the SRAM model returns undefined data after an edge
without a read, which the simulation also fixes to a pattern of its own.
No key chosen from the specification can aim at that pattern. The new
empty-leaf keys with fields of all zeros and all ones at every level pass
with the mutant, and the traces of key transfers and results of all 11
runs are equal with and without it.

Mutant 16 leaves the flops' own reset as it is, because synthesis takes the
reset of the register arrays through a write port that the data port
overrides whenever the synchronizer's output is high. What it changes is
the reset term of every core clock gate enable, which stays at 1. The
pipelines then clock in every cycle, which costs only power, and the
engine's pacing count also runs while the engine is idle, so the first
forced unit of a command can come sooner. It still comes at least PACING
cycles after the unit before, as mutants 14, 91 and 97 also do. In the
workload run the unit came 10 cycles sooner, and in fabric_reset and
bubbles one cycle sooner, and every check passed.

Mutant 28 changes the merge register only in a cycle in which a
DEFAULT_WRITE is decoded while the delay of the DEFAULT_WRITE before it
stands at 1, that is exactly 17 cycles after that one's decode.
Between two decodes the acknowledge and the request each cross a two-flop
synchronizer in both directions, which takes at least 23 core cycles for
any phase of the two clocks. The new ahb_errors test issues twelve
DEFAULT_WRITEs back to back, repeating each ACTION write until the slave
takes it. On a copy of the RTL outside the checkout that printed the cycle
of each decode, the closest two decodes were 49 cycles apart over
Verilator seeds 1 to 12.

5. Figures
==========

The cost of the new tests is listed below. Simulated time is that of the
11 runs at seed 1. Check times are wall time at 4 cores.

==============================  ===============  ===============
Figure                          before           after
==============================  ===============  ===============
simulated time, 11 runs         615 us           808 us
tree_updates                    56 us            196 us
tree_shapes                     80 us            104 us
bucket_rmw                      240 us           265 us
bench check in the mutant runs  25 to 31 s       40 to 87 s
mutants check                   237 to 284 s     211 to 342 s
==============================  ===============  ===============

The bench check took 40 to 48 s in a draw that ran alone and up to 87 s
beside another draw, and 60 s with coverage beside it. The region sweep
is most of the added time, and gate-level simulation at sign-off repeats
it on both netlists.

6. Not checked
==============

The draws after the change ran on commit e06ab60, and the later commits
change documents only. The seed 2 draw shared the machine with the first
default draw, and its proofs may have had less time than in a draw of its
own.
Gate-level simulation of the new runs was not run.
The reasons for mutants 7 and 16 rest on the traces of the 11 runs and on
reading the mutated netlist, not on a proof, and the bound of 23 cycles
for mutant 28 is derived from the handshake, not measured. The spacing of
forced units across commands is still judged only against its floor,
because *cls_slice interface*, section 6.4, gives no more.
