.. ---------------------------------------------------------------------------
.. margin-6.rst : SRAM window aim of 40 ps in the ECO stage
.. ---------------------------------------------------------------------------

============================================
margin-6: SRAM window aim of 40 ps
============================================

1. Change
=========

In run margin-5 the ECO stage had set pipeline 1's bucket SRAMs 6 to 9 at
windows of 43.9 to 47.9 ps, within its aim of 48 ps, with BUFx12f buffers
in RVT, and the later rounds added up to 7 ps. Run margin-6 is run
margin-5 with the ECO stage and the flavour step after the rounds aiming
at 40 ps (``LEVEL_SRAM_WINDOW_AIM``), so that the ECO stage offers the
smaller sizes where the window calls for them.

2. Result
=========

===================================  ===============  ===============
Figure                               margin-5         margin-6
===================================  ===============  ===============
setup after the threshold steps      +21.7 ps         +21.4 ps
setup at SS, sign-off                +10.8 ps         +6.7 ps
insertion at SS (clock table)        335.2 ps         336.4 ps
core skew at SS                      42.0 ps          42.6 ps
SRAM window, SS and FF               54.9, 48.1 ps    55.9, 52.5 ps
hold buffers                         3.77%            3.80%
===================================  ===============  ===============

The bucket SRAMs 6 to 9 took BUFx6f buffers in RVT and came to windows
of 45.6 to 48.8 ps at the end of the flow, so the aim did what it was for.
The windows moved elsewhere. Pipeline 0's level 1 and 2 SRAMs came to
55.8 and 56.1 ps against ``ret_data`` flops clocked at 336.6 ps: the
flavour step found no flavour within 40 ps with an advance of 20 ps, and
its last rule, the smallest window among flavours that keep the advance,
picked a faster flavour than the ECO stage had. Sign-off setup came out
4 ps lower, at ``key_valid[0]`` into pipeline 0's ``slot_busy`` (+6.7 ps
against +5.0 ps in margin-4 and over +10.8 ps in margin-5), so the key
inputs scatter by some 5 ps from one layout to the next.

3. Kept
=======

The window aim of 40 ps was kept for the ECO stage. The flavour step got a
rule of its own (run margin-7). No picture was kept, and power and wire
were not measured.
