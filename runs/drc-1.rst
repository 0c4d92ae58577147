.. ---------------------------------------------------------------------------
.. drc-1.rst : further DRC draws on release 1.6's layouts
.. ---------------------------------------------------------------------------

===============================================
DRC 1: seeds 2 to 5 on release 1.6's layouts
===============================================

1. Runs
=======

The sign-off deck runs on 216 of the slice's 1,080 windows at each draw.
The release 1.6 sign-off run drew the default windows. Run drc-1 is
``signoff run signoff/cls_slice.toml --only drc --seed N -j 3`` with N = 2,
3, 4 and 5, each with its own ``--out``, on the final layout of run
release-1.6 (the build of that run, from a clean checkout at commit
5f2c81f, whose flow, RTL and constraints equal cf647b4's, with an empty
``HOME``). The four ran side by side. The derivative's layout of run
rel-1.6-p1 was drawn the same way at seeds 2 to 5 with ``-j 4``, one after
another, on its own release build at commit 9c12121.

2. Results
==========

====  ======  ==========  ===========  ============  =================
Seed  Check   Violations  GDS wires    GDS cells     Not judged
====  ======  ==========  ===========  ============  =================
2     pass    0           0 missing    0 differ      122,223 markers
3     pass    0           0 missing    0 differ      125,188 markers
4     pass    0           0 missing    0 differ      118,316 markers
5     pass    0           0 missing    0 differ      124,898 markers
====  ======  ==========  ===========  ============  =================

At the derivative each deck covered 111 of the die's 551 windows, and the
four draws are listed below.

====  ======  ==========  ===========  ============  =================
Seed  Check   Violations  GDS wires    GDS cells     Not judged
====  ======  ==========  ===========  ============  =================
2     pass    0           0 missing    0 differ      56,021 markers
3     pass    0           0 missing    0 differ      56,167 markers
4     pass    0           0 missing    0 differ      55,638 markers
5     pass    0           0 missing    0 differ      57,638 markers
====  ======  ==========  ===========  ============  =================

Each slice draw ran the deck's 258 rules in 28 to 30 minutes, and each
derivative draw in 12 to 15. The markers not judged
lie in the 13 rules that the command says stock blocks break too. Excerpt
of seed 5:

.. code-block:: text

   note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   note: 124898 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL cls_slice (not signed off): 1 passed; not run: lock, design, ...

3. What stays
=============

Five draws of 216 windows were judged on this layout, the default and
seeds 2 to 5. The draws may overlap, and which windows each drew was not
read out (the clips' bounding boxes all give the whole die), so the number
of windows judged at least once is not known and may be below 1,080 at
the slice and 551 at the derivative.
