.. ---------------------------------------------------------------------------
.. paths-1.rst : sign-off path classes of release 1.4.1
.. ---------------------------------------------------------------------------

==========================================
paths-1: worst path classes of release 1.4.1
==========================================

1. Reading
==========

Release 1.4.1 signs off with +1.6 ps of setup at SS in func. Run paths-1
reads its worst paths by class, from the sign-off run's endpoint slacks
(``timing/func/SS/sta.tsv`` of the release build) and from full paths
timed again in OpenROAD on the final DEF with sign-off's SS parasitics, the
functional SDC and its derates. No layout was made. Endpoints whose start
and end differ only in a bit index form one class. The classes within 15 ps
of the worst are listed below, with the worst slack of each.

======  =========  ==========================================================  ===========================
Slack   Endpoints  Start, end                                                  Class
======  =========  ==========================================================  ===========================
1.6     7          pipeline 1, level 4 bank 1 read, level 4 cut index1         node read into cut
5.7     7          pipeline 0, level 4 bank 0 read, level 4 cut index1         node read into cut
7.3     4          pipeline 1, bucket registers, ``ret_data``                  read return
8.0     1          ``key_valid[0]``, pipeline 0 clock gate enable               gate enable
8.9     5          pipeline 1, level 4 bank 1 read, level 4 cut index0         node read into cut
9.4     4          pipeline 0, level 3 bank 0 read, level 3 cut index0         node read into cut
10.8    1          pipeline 1, level 4 cut index0, level 5 bank 1 address      node address
11.6    1          ``key_valid[1]``, pipeline 1 ``busy``                        key input
13.2    1          pipeline 1, bucket registers, bucket SRAM 4 write data      bucket write
13.5    1          pipeline 1, level 1 read, level 1 cut index1                node read into cut
13.5    1          pipeline 1, level 3 cut index0, level 4 bank 1 chip enable  node address
14.5    1          pipeline 0, level 4 bank 0 read, ``ret_data``               read return
14.6    2          pipeline 1, level 4 bank 1 read, ``ret_data``               read return
14.8    1          pipeline 1, bucket SRAM 0 read, ``delete_mark_q``           bucket read
14.9    4          pipeline 1, level 3 bank 1 read, level 3 cut index1         node read into cut
15.4    1          ``key_valid[1]``, pipeline 1 ``slot_busy``                   key input
15.5    17         ``key_valid[0]``, pipeline 1 ``key_q[0]``                    key input
15.9    1          ``key_valid[0]``, pipeline 1 clock gate enable               gate enable
16.2    2          ``key_valid[0]``, pipeline 1 ``tag_q[0]``                    key input
======  =========  ==========================================================  ===========================

2. Node read into the cut index registers
=========================================

The worst path runs from pipeline 1's level 4 bank 1 SRAM to
``gen_pipe[1].u_pipe.gen_level[4].gen_cut.u_cut.index1[0]``. Its parts at
SS are listed below.

=========================================  ============  =================================
Part                                       Delay (ps)    Note
=========================================  ============  =================================
SRAM clock                                 299.3         behind ``sram_clock_buffer_27``
SRAM clock to read data                    239.8         typical view with its 10% derate
bank select (AO22x2) into 25 fF            82.3          slew 145 ps, at (331.0, 7.2) um
cut logic, 10 cells                        367.3         from x 291.7 to 227.9 um
capture clock, early, with pessimism back  316.2         index flop at (228.9, 8.0) um
=========================================  ============  =================================

The SRAM's pins face west at x 343 um. The cut's select logic starts at the
pins, but the index flops of levels 3 and 4 stand at x 227 to 241 um, beside
pipeline 1's key stages (``key_q[6]`` and ``key_q[8]``, median x 230 and
222 um), so the node fields cross about 110 um of the south leg to reach
them. An index flop drives only the next level's address logic, back at the
SRAM columns, and its own scan neighbour. Pipeline 0's levels 3 and 4 read
from the channel at x 280.7 to 295.1 um, where release 1.1's region holds
their key stages, but their index flops stand in the next channel east (x
333 to 341 um), across a column of SRAMs.

3. Read return register
=======================

``gen_pipe[0].u_pipe.ret_data`` gathers the reads of every node SRAM, the
bucket rule and the action of pipeline 0 behind ``u_return_gate``. The gate
stands at (144, 90) um, and its 160 flops span x 22 to 331 um and y 2 to
259 um, each near one of its sources. The branch below the gate is balanced
to its farthest flop, so every one of the 160 flops is clocked 349 to 361 ps
after the pin (SS, sign-off parasitics), bit 35 at (163.6, 81.9) um last at
361.3 ps (358.8 ps in the flow's clock table). The core flops' mean is
310.6 ps. This late branch sets the worst SRAM windows (60.0 ps at pipeline
0's level 3 bank 0), and it also gives the read return paths their setup
margin. A branch pulled in by 15 ps would put the bucket and node read
returns (7.3 to 16.7 ps) below zero, unless their wires shrink with it.

4. Gate enable and key inputs
=============================

Input budgets count from the mean clock arrival at the registers. The
pipeline gates stand at the trunk top (clocked at 64.8 ps) and need 39.5 ps
of setup, so their enables have least time of any path from the key ports.
The path from ``key_valid[0]`` to pipeline 0's gate leaves the port buffer
at (194.3, 164.0) um, runs to a NAND2 at (205.5, 63.9) um and an OR2 at
(207.1, 50.4) um, and returns 80 um to the gate at (189.5, 133.8) um. Any
delay added to the mean arrival of the tree is lost on these paths one for
one.

5. Not read
===========

Hold paths, the shift mode and the fast corner were not read by class here.
