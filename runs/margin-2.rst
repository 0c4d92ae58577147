.. ---------------------------------------------------------------------------
.. margin-2.rst : key stage region for pipeline 1's level 4
.. ---------------------------------------------------------------------------

===============================================
margin-2: key stage region for pipeline 1
===============================================

1. Change
=========

Run margin-2 is run margin-1 with one more placement region, which holds
pipeline 1's key stage 8 (the key of its level 4 cut, 104 flops) during
global placement in the channel beside that level's SRAM pins (x 328.57 to
343.05 um, over the height of the south leg). It mirrors release 1.1's
region for pipeline 0. The run used 4 threads, where the flow's pinned
count is 8, since it only had to decide whether the region helps.

2. Result
=========

The region moved what paths-1 had asked for: pipeline 1's level 4 index
flops went from x 227 to 241 um to x 383 to 385 um, beside level 5's
address pins, and the level 3 index flops and key stage 6 followed. The
timing did not. The figures are below.

===================================  ===============  ===============
Figure                               margin-1         margin-2
===================================  ===============  ===============
setup after placement (flow)         +22.8 ps         +15.9 ps
tree latency at the tree stage       328.5 to 346.5   333.1 to 350.3
setup after global route repair      -163.6 ps        -206.1 ps
TNS after global route repair        -7,301 ps        -1,031 ps
setup after the ECO stage (flow)     +11.8 ps         -4.0 ps
===================================  ===============  ===============

The ECO stage could not close the layout, so the region was dropped and
the run was not signed off. As in run power-1f, pipeline 1's key stages
are shared by the cuts of several levels, and moving one stage lengthens
the stages before and after it. No picture was kept.
