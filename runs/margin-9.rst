.. ---------------------------------------------------------------------------
.. margin-9.rst : SRAM buffers set again after the ECO rounds
.. ---------------------------------------------------------------------------

===============================================
margin-9: SRAM buffers set again after rounds
===============================================

1. Change
=========

In run margin-8 the window of pipeline 1's bucket SRAM 7 came to 50.2 ps
with the slowest flavour of its buffer's size. Run margin-9 is run
margin-8 with one more step at the end of the ECO rounds: an SRAM whose
window is over 46 ps takes its buffer again from every size and flavour,
by the ECO stage's rules, and one more round routes the resized buffers.
The round counts only if it routes clean and keeps setup and hold.

2. Result
=========

The final DEF of margin-9 (eaf06055...) was built again byte-equal on a
clean checkout of 82f16de, and the sign-off run of that checkout gave the
figures below.

===================================  ===============  ===============
Figure                               margin-8         margin-9
===================================  ===============  ===============
setup after the threshold steps      +21.4 ps         +21.4 ps
setup at SS, sign-off                +15.3 ps         +15.3 ps
hold at FF, sign-off                 .                +7.3 ps
insertion at SS (clock table)        336.2 ps         336.2 ps
core skew at SS                      42.4 ps          43.0 ps
SRAM window, SS and FF               50.2, 49.0 ps    44.2, 47.5 ps
power outside the SRAMs (workload)   .                15.31 mW
routed wire (sign-off)               .                1,678.0 mm
===================================  ===============  ===============

Every target of the release held at sign-off (SIGNOFF PASS, ``goals`` 7
of 7). The hand-off views then failed their pin window check: a repair
net of the ECO rounds (``net32008``) ran on M7 from 0.640 to 0.864 um
above the die edge, 0.032 um west of clk_core's pin, inside the window
that the abstract keeps beside that pin. The window and the pin are
release 1.4's, so the layout, not the abstract, was mended (run
release-1.5).

3. Correlation
==============

The final netlist of margin-9 was timed at SS with the flow's extraction
and with sign-off's, in one script (``make tool-rc-timing``, as in run
rc-1), and the worst 300 endpoints by sign-off's extraction compared
(``scripts/slack_compare.py``). The flow's extraction read the worst slack
at +21.4 ps against +14.8 ps. Over the 300 endpoints it read 4.3 ps lower
on average (standard deviation 4.3 ps, from 14.8 ps lower to 7.8 ps
higher), and the endpoint where it read highest, 7.8 ps, is sign-off's
worst, a rule write into pipeline 0's bucket SRAM 2. That is within the
10 ps allowed for in the ECO stage's aim of 22 ps.

4. Kept
=======

The step was kept, and the release adds the pin keep-out to it. No
picture of margin-9 was kept, since the release's layout differs from it
in the wires of a few nets.
