.. ---------------------------------------------------------------------------
.. bench-p1.rst : testbench at one lane and two, release 1.4
.. ---------------------------------------------------------------------------

==============================================
bench-p1: the testbench at one lane and at two
==============================================

1. Change
=========

The testbench serves both the slice and the one-pipeline derivative
cls_slice_p1. It takes its lane count from the define ``TB_LANES``, which
the derivative's design JSON sets to 1 and which is 2 when it is not
defined, and it overrides no parameter of the design. The lane count sets
the port widths, the scan port width, the top module under test, the
expected CONFIG value, the cycles that count as full and every key count
of the runs. The preprocessor can't compare values, so the module name is
formed by pasting the count into a macro name. This is the fix of finding
D1 of the design review, in which the slice's bench drove and scored a
lane 1 that the derivative does not have.

The values that follow from the lane count are listed below.

=============  ========  ==============  ===========  ===========  ================
Level          TB_LANES  Top module      Scan chains  CONFIG       SRAMs in memories
=============  ========  ==============  ===========  ===========  ================
cls_slice      2         cls_slice       24           0x0000_1202  44
cls_slice_p1   1         cls_slice_p1    15           0x0000_1201  22
=============  ========  ==============  ===========  ===========  ================

Each of the 12 runs has its one-lane form. Keys that must reach every
pipeline are queued once per lane instead of twice, and the cycle counts
that follow them divide by the lane count. The lane 1 patterns of runs
bubbles, ahb_errors and bucket_rmw are skipped at one lane, because the
lane does not exist, and the deep case of run cases takes a key in every
other cycle in place of lane 1 alone. At one lane a lane 0 pattern leaves
no bubble, and a dense random pattern can run out a short BUBBLE_LIMIT by
chance, so the bench then accepts a forced read where it expected none.
The memory run writes and reads every word of the 22 SRAMs at one lane
and of the 44 at two, and takes its READ probes from each copy that
exists.

The workload's ``FIGURE keys_per_kcycle`` is now counted from results. A
key accepted in a cycle that offered a key on every lane counts once its
result has left the slice, and the run fails when such a key gives no
result. Verilator 5.046 returns 0 from ``pop_front`` of a queue that is the
only element of an unpacked array, which broke the latency measurement at
one lane, so that array keeps two entries at either lane count.

Run tree_updates gained the insert that mutant 4 of seed 5 breaks (run
record mutants-6, section 3.6). The root cuts dst port bits 13:12 into
four L1 leaves, and a rule with dst port 0x3F00 to 0x4100 is inserted
behind a wildcard rule. The bench checks COUNT 4, reads slot 0 of each of
the four buckets, and sends keys into every leaf, at both ends of the
range and just outside it. The model's self-tests have the same case.

2. The slice's workload
=======================

The two-lane workload was compared before the change (commit 199d6b7) and
after it (commit 4b4f868). Besides the sign-off bench runs, a Verilator
build of the bench under a top that dumps a VCD of the design was run on
both commits, outside the repository. Its hash covers every value change
of the 1,673 signals under the design in time order, and the trace hash
covers every transfer and result that the scoreboard prints with
``+trace_from_ns``. The figures are listed below.

==============================  =====================  =====================
Figure                          before                 after
==============================  =====================  =====================
keys_per_kcycle                 1996                   1996
latency_cycles                  18                     18
cycles in the workload          20,754                 20,754
keys accepted                   40,285                 40,285
forced slots, keys refused      48, 89                 48, 89
full cycles and their keys      19,620, 39,158         19,620, 39,158
trace MD5, first 16 digits      500c4d4451146dcb       500c4d4451146dcb
VCD SHA-256, first 16 digits    baabe209f567572f       baabe209f567572f
VCD value changes               9,590,532              9,590,532
==============================  =====================  =====================

The first six rows come from so-slice-base (``signoff run
signoff/cls_slice.toml --only lock,design,bench`` on commit 199d6b7) and
so-slice-bench, and the hashes from hash/run-before and hash/run-after.

The stimulus, its random sequence and its length are unchanged, so the
activity behind the power figure of release 1.3 stands. The key driver
keeps the two-lane mapping of its random draws to lanes for this reason.

3. Runs and times
=================

Every run was made on commit 4b4f868 with 4 cores, from the worktree's
root, with the output folder as its name. Two runs went side by side each
time (so-slice-bench beside the VCD build of section 2, so-p1-bench beside
so-slice-mut5, and the two default draws together), so the wall times are
those of a shared machine. The runs are listed below.

=================  ========================================  ==================================  ========
Run                Command                                   Verdict line                        Time
=================  ========================================  ==================================  ========
so-slice-bench     ``signoff run signoff/cls_slice.toml      SIGNOFF PARTIAL cls_slice (not      60 s
                   --only lock,design,bench,coverage``       signed off): 4 passed
so-p1-bench        ``signoff run signoff/cls_slice_p1.toml   SIGNOFF PARTIAL cls_slice_p1 (not   54 s
                   --only lock,design,bench,coverage``       signed off): 4 passed
so-slice-mut5      ``signoff run signoff/cls_slice.toml      SIGNOFF PARTIAL cls_slice (not      139 s
                   --only mutants --seed 5``                 signed off): 1 passed
so-slice-mut       ``... cls_slice.toml --only mutants``     SIGNOFF PARTIAL, 1 passed           212 s
so-p1-mut          ``... cls_slice_p1.toml --only mutants``  SIGNOFF PARTIAL, 1 passed           110 s
so-p1-goals        ``... cls_slice_p1.toml --only            SIGNOFF FAIL, goals in ERROR        28 s
                   bench,goals``
=================  ========================================  ==================================  ========

In so-slice-bench and so-p1-bench every check that was selected passed:
lock, design (14 of 14 items), bench (16 of 16) and coverage (3 of 3).
The 12 runs took 6.27 s of simulation together at the slice and 4.50 s at
the derivative (figure ``rtl_simulation_s``), well under the design
JSON's 40 s. Before the change the slice's runs took 7.14 s
(so-slice-base, 33 s of wall time for lock, design and bench). The wall time of each run is listed below.

======================  ==============  ===========
Run                     so-slice-bench  so-p1-bench
======================  ==============  ===========
workload                0.30 s          0.21 s
bucket_rmw              1.28 s          0.90 s
tree_updates            1.17 s          0.93 s
random_nodes            0.12 s          0.07 s
cases                   0.36 s          0.27 s
tree_shapes             0.83 s          0.59 s
core_reset              0.04 s          0.03 s
core_reset_handshake    0.12 s          0.08 s
fabric_reset            0.11 s          0.06 s
bubbles                 0.37 s          0.24 s
ahb_errors              0.30 s          0.22 s
memories                1.27 s          0.91 s
======================  ==============  ===========

At one lane the workload printed the lines below (so-p1-bench). The
figure gives 998 / 0.709 = 1,407.6 Mpps at the specification's period,
against the goal of 1,380 Mpps, which needs 979 keys per 1,000 cycles
(978 give 1,379.4 Mpps).

.. code-block:: text

   workload: 20853 cycles, 19649 keys, 48 forced slots (commands cost 48), 44 keys refused
   workload: 19649 keys accepted and 19649 results in the 19693 cycles that offered a key on every lane
   FIGURE keys_per_kcycle 998
   FIGURE latency_cycles 18

The workload, tree_updates and memories runs were also run in the team's
simulator at both levels, outside sign-off, and passed with the same
figures.

4. Coverage
===========

The coverage of both levels is listed below. The branches that the
derivative misses cannot be reached with one pipeline, since its route
target and the copy of a READ are constant there.

==============  ====================  ====================  ==============================================
Run             Lines                 Branches              Not reached
==============  ====================  ====================  ==============================================
so-slice-bench  99.794% (969 of 971)  99.684% (315 of 316)  ``cls_update.sv`` 876 and 877 (default of the
                                                            state case)
so-p1-bench     99.794% (967 of 969)  98.730% (311 of 315)  the same, ``cls_dealer.sv`` 72 and 77 (else)
                                                            and ``cls_update.sv`` 234 (copy 1)
==============  ====================  ====================  ==============================================

5. Mutants
==========

The new insert catches mutant 4 of seed 5, which the locked bench of
release 1.3 let survive. Its run in so-slice-mut5 failed as below (spaces
trimmed).

.. code-block:: text

   4,all,caught,test=tree_updates,"rtl/cls_region.sv:97: u_update.u_region0.position[0] stuck at 1 in '{1'b0, position} + {3'b000, width}', ..."
   ERROR 59341650 RULE_INSERT 150 COUNT: register 014 reads 00000000, expected 00000004
   ERROR 59341650 RULE_INSERT 150 took 0 forced slots, expected 8
   ERROR 59357125 lane 1 key aa917cecff6732dac941413ff9: expected tag 436b hit 1 index 150 action 00ac0096, got tag 436b hit 1 index 151 action 00ac0097

The counts before and after are listed below. The default draws were run
as well, at both levels, to see that the change lost nothing.

=========================  ==========  ==========  ================  ==========  ===========
Run                        all         control     proved equal      set aside   survivors
=========================  ==========  ==========  ================  ==========  ===========
mutants-6, seed 5          28 of 30    20 of 20    none              12          0, 4
so-slice-mut5, seed 5      29 of 30    20 of 20    24, 97            12          0
mutants-6, default         28 of 30    19 of 20    27                16, 106     15, 26, 105
so-slice-mut, default      29 of 30    19 of 20    26, 27            16, 106     15, 105
so-p1-mut, default         29 of 30    20 of 20    6, 28             none        14
=========================  ==========  ==========  ================  ==========  ===========

Survivor 0 of seed 5 and survivors 15 and 105 of the default draw keep
their reasons from run record mutants-6. Survivor 14 of the derivative is
the change of the slice's survivor 15 (``ack_q`` stuck at 0 in the engine
clock enable), which was not analysed again at one lane.

6. Failures and open items
==========================

No RTL fault was found at one lane. The first bench run of the
derivative (so-p1-try1, on a bench before commit 75db2e9) failed three
runs, all on the bench's side. The latency measurement read 0 from the
one-entry queue array, and runs bubbles and ahb_errors counted on no
forced read while a lane 0 pattern or a dense one-lane pattern left no
bubble. Both were mended as section 1 describes.

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: ERROR 60246920 measured latency 1000 to 84955 cycles
   fail run/test=bubbles: BENCH FAIL, after: ERROR 9164150 READ target 7 copy 1 address 000002bc took 1 forced slots, expected 0
   ERROR 38319150 RULE_INSERT 70 took 2 forced slots, expected 0          (run ahb_errors)

The throughput goal was not judged by sign-off. Run so-p1-goals ended its
goals check in ERROR, because ``period_ns`` is measured only on a layout,
which this work did not build. Its latency goal passed (18, at most 20).

.. code-block:: text

   error throughput_mpps: this run measured no figure period_ns; it has bench_keys_per_kcycle, ...
   pass bench_latency_cycles: 18 (at most 20)

The gate-level runs, the power check and the derivative's mutants at
other seeds were not run.
