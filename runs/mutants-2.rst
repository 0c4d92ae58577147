.. ---------------------------------------------------------------------------
.. mutants-2.rst : mutant draws 2 and 3 against the wider bench
.. ---------------------------------------------------------------------------

=================================================
mutants-2: the bench against draws 2 and 3
=================================================

1. Runs
=======

The mutant check at seed 2 caught 25 of 30 mutants over all modules
(83.3%, under the bar of 26) and 17 of 20 in control logic. The bench was
widened by class at commit 2dc3286, and the check was run on that commit,
each draw with its own output folder, at 4 cores.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 2 -j 4 --out build/mut-seed2
   signoff run signoff/cls_slice.toml --only design,bench,mutants -j 4 --out build/mut-default
   signoff run signoff/cls_slice.toml --only design,bench,mutants --seed 3 -j 4 --out build/mut-seed3

The seed 3 draw was also run once on the unchanged bench (commit 6089809,
``build/mut-base3``, 2 cores). ``make model-test`` passed on commit 2dc3286
(20 model tests and the check of the generated cases).

2. Tests added
==============

The tests are written by class, from the interface, in existing runs, so
that the bench keeps 11 runs.

- ``tree_shapes``: every rule of the 33 buckets gets a key equal to both of
  its addresses and 64 keys with one address bit flipped, so every slot of
  both pipelines meets every prefix length from 0 to 32 at every bit.
- ``bucket_rmw``: keys to an empty leaf follow keys that read a bucket
  holding a wildcard rule, in random order and on both lanes, so each
  pipeline sees every order back to back.
- ``bucket_rmw``: random rules, and their bitwise inverse, are inserted at
  each of the eight positions of a bucket of seven, every slot is read back
  from both copies, and the rule is deleted again.
- ``bucket_rmw``: a core reset 0 to 20 cycles after the first forced slot
  of a RULE_WRITE, after which both copies must hold the same rule, old or
  new.
- ``bubbles``: TABLE_CLEAR under full load at PACING 100.

3. Results
==========

The figures of each draw are listed below.

==============================  ===============  ===============  ===============
Figure                          seed 2, before   seed 2, 2dc3286  seed 3, before
==============================  ===============  ===============  ===============
caught, all modules             25 of 30         26 of 30         27 of 30
caught, control logic           17 of 20         18 of 20         18 of 20
bench check                     .                31 s             68 s
mutants check                   .                302 s            502 s
==============================  ===============  ===============  ===============

At seed 2 the prefix compare of pipeline 1 (``cls_match_lane.sv:24``) and
the slot clear of pipeline 1's operation pipe (``cls_pipe.sv:75``) are now
caught. The survivors of seed 2 on commit 2dc3286 are listed below.

======  ============================================  ==============================================
Mutant  Change                                        Reason
======  ============================================  ==============================================
7       ``cls_bucket.sv:86``, bit 1 of the constant   not yet caught, and not analysed in this run
        13 in ``probe_q[13]``, pipeline 0             (the index 15 lies outside the array)
9       ``cls_region.sv:107``, ``width_q[2]`` of      no insert yet cuts a region of that width
        ``u_region0`` stuck at 0
16      ``reset_sync.sv:21``, ``stage2_q`` of         not analysed in this run
        ``u_rst_core`` stuck at 0 in ``~stage2_q``
25      ``cls_bucket.sv:134``, ``next_rule[147]``     the bucket is read back after each insert but
        stuck at 0 in slot 6, pipeline 0              not after the delete that shifts slot 7 down
91      ``cls_cmd_core.sv:72``, ``ack_q`` stuck at 0  only the spacing that PACING leaves open
        in the engine clock enable                    changes (``runs/mutants-1.rst``, mutant 14)
97      ``cls_cmd_core.sv:72``, ``busy_q`` stuck at   the engine clock runs while idle, which moves
        1 in the engine clock enable                  only that spacing and adds power
======  ============================================  ==============================================

The release draw's survivors are 14, 32 and 103. Survivor 32
(``cls_update.sv:386``, bit 6 of ``u_update.top_low1``) took the place of
27 when the rule register was copied for each pipeline, and it needs a cut
of 128 or more children on cut 1, which no insert of the bench reaches.

The seed 3 draw on the unchanged bench left 2 (``cls_pipe.sv:361``,
pipeline 1's ``occupied`` stuck at 1 in its busy flag, which keeps its clock
gate open and changes only power), 10 (``cls_node_read.sv:44``, an offset
term of pipeline 1 at L5), 28 (``cls_update.sv:889``, the delay of a
DEFAULT_WRITE), 90 (``cls_ahb.sv:312``, the read-data capture) and 111
(``cls_update.sv:582``, bit 6 of the pacing count, which PACING 100 now
exercises).

4. Open points
==============

The default draw and the seed 3 draw on commit 2dc3286 finished after
the first version of this record. The default draw caught 28 of 30 (2
proved equivalent, 1 set aside) and 19 of 20 in control logic, with
survivors 14, 32 and 103, and the release run of commit 287facd gave the
same figures. Seed 3 caught 27 of 30 (1 proved equivalent) and 18 of 20,
with the survivors of the unchanged bench (2, 10, 28, 90 and 111), so
every draw meets the bar of 85%. Coverage and lock, which ``make bench``
also runs, were judged by the release run of commit 287facd and passed.
Survivors 7 and 16 of seed 2 were not analysed, and the region computation
was not swept over every cut count and bit position.
