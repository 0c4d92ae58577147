.. ---------------------------------------------------------------------------
.. mutants-10.rst : release 1.6 RTL at five more draws, both levels
.. ---------------------------------------------------------------------------

==========================================================
mutants-10: the release 1.6 RTL at five more draws
==========================================================

1. Runs
=======

Release 1.6 changed the update engine and the command core (commit
e8432ac), and only the default draw of each sign-off run had been made on
that RTL. The mutant check drew seeds 2, 3, 4, 5 and 10 at both levels
with the commands below, from clean clones beside the locked files, with
an empty ``HOME``. The slice's runs were made at commit 4bb2e75 and the
derivative's at 9c12121. Both commits hold the RTL, testbench, test cases
and design JSON of release 1.6 (cf647b4), and the 34 input hashes in each
run's ``report.json`` equal those files.

.. code-block:: text

   signoff run signoff/cls_slice.toml --only mutants --seed N -j 2 --out .../mut17_sN
   signoff run signoff/cls_slice_p1.toml --only mutants --seed N -j 2 --out .../mut17_pN

Every run ended ``SIGNOFF PARTIAL`` with its mutants check passed, 2 of 2
items, its check taking 4 to 10 minutes. The bars are 85% over all modules and 70% in
control logic.

==========  ============  =======  ========  ========  ===================
Run         Level         Draw     all       control   survivors
==========  ============  =======  ========  ========  ===================
s-2         cls_slice     seed 2   29 of 30  17 of 20  8, 91, 97, 107
s-3         cls_slice     seed 3   28 of 30  20 of 20  2, 14
s-4         cls_slice     seed 4   28 of 30  18 of 20  21, 29, 94, 96
s-5         cls_slice     seed 5   28 of 30  20 of 20  0, 23
s-10        cls_slice     seed 10  29 of 30  20 of 20  12
p1-2        cls_slice_p1  seed 2   30 of 30  18 of 20  91, 97
p1-3        cls_slice_p1  seed 3   29 of 30  19 of 20  28, 100
p1-4        cls_slice_p1  seed 4   28 of 30  18 of 20  21, 31, 93, 111
p1-5        cls_slice_p1  seed 5   30 of 30  20 of 20  none
p1-10       cls_slice_p1  seed 10  28 of 30  20 of 20  9, 24
==========  ============  =======  ========  ========  ===================

Mutant numbers belong to their run, and a changed RTL draws its sites
afresh, so a number of run mutants-9 (release 1.5's RTL) may name another
change here. Survivors are therefore matched by their change.

2. Survivors
============

The survivors whose change matches one of run mutants-9 keep its reason,
since the lines that each reason rests on are outside the update engine's
done hold and the command core's wait, or, for the proofs, since ``make
formal`` passed on this RTL in run release-1.6. They are listed below.

=======  =======  ===========  ================================================
Level    Draw     Mutants      Reason as in run mutants-9, section 3
=======  =======  ===========  ================================================
slice    seed 2   8            index outside the array (run mutants-3)
slice    seed 2   91, 97       engine clock enable (run mutants-7)
slice    seed 2   107          gate held open, gate check fails on a copy
slice    seed 3   2            gate held open, gate check fails on a copy
slice    seed 4   21, 29       jobs state_codes and slot_codes
slice    seed 4   94, 96       gate held open, gate check fails on a copy
slice    seed 5   0            job slot_bucket
slice    seed 10  12           result fields undefined while res_valid is low
p1       seed 2   91, 97       engine clock enable (run mutants-7)
p1       seed 3   28, 100      no insert writes a full bucket; job found_return
p1       seed 4   21           job state_codes_p1
p1       seed 4   93, 111      gate held open (111 is mutants-9's 110)
p1       seed 10  9            result fields undefined while res_valid is low
=======  =======  ===========  ================================================

Four survivors have changes that are not among the survivors of run
mutants-9. They are listed below.

=======  ======  ==================================================  ==========================================
Draw     Mutant  Change                                              Outcome
=======  ======  ==================================================  ==========================================
s-3      14      ``u_update.node_q[19]`` stuck at 0 at ``wd_in`` of  real fault, caught by ``make readback``
                 pipeline 1's level 4 bank 0 SRAM
s-5      23      ``delete_q`` stuck at 1 in slot 4's ``take_next``   real fault, caught by ``make readback``
                 of pipeline 1's bucket rewrite
p1-10    24      the dst IP arm of cut 1's open-bit select moved to  real fault, caught by ``make readback``
                 field 3
p1-4     31      the reset write of ``probe_q[13]`` moved outside    reason below, not proved
                 the array
=======  ======  ==================================================  ==========================================

The first three change what the tables hold, and the testbench misses
them. Its memories run fills node bits 22:0 with the level, the address
and random bits, so bit 19 is address bit 8, which is 0 in every bank 0
node of levels 3 to 5. Slot 4's shift acts only on a write whose bucket
read holds the new rule's index in slots 0 to 4, which a rule written over
itself gives. No insert of the testbench puts a dst IP prefix under a
cut 1. The testbench is locked, so the project's read-back check (checks
document, section 8) now covers each of them, and each, applied to the
RTL by a force in that check's harness, fails the check at both levels
(``make readback-bad-inputs``, faults ``node_write_bit19_low``,
``bucket_shift_slot4`` and ``region1_dst_open``). The sign-off mutant
check runs only the testbench, so these three still count as survivors
there.

Mutant 31 of p1-4 drops the reset write of ``probe_q[13]``, whose
address ``4'hd`` loses bit 3 in the mutated netlist. The flop then keeps
its value through a core reset and takes ``probe_q[12]``, which the reset
clears, in the first cycle after it. ``probe`` masks the match of a key on
an empty leaf at the bucket stage, and no key reaches that stage until
many cycles after the reset, since keys in flight are dropped and
``key_ready`` stays low for up to 4 cycles after ``rst_core_n`` rises.
This reason rests on reading the RTL and the mutated netlist, and no
proof or trace comparison was made for it.

3. What stays
=============

- The three real faults are caught by a project check, not by the locked
  testbench, so the mutant check's scores above stand as they are.
- The reason for mutant 31 of p1-4 is not proved.
- The reasons carried over rest on the records named, on this RTL only
  where ``make formal`` and the gate check reran (run release-1.6 and CI).
