.. ---------------------------------------------------------------------------
.. margin-8.rst : port budgets from the routed tree in the ECO stage
.. ---------------------------------------------------------------------------

==================================================
margin-8: port budgets from the routed tree
==================================================

1. Change
=========

Run margin-7 showed that the flow timed the key inputs against a
reference register chosen by the clock tree stage, 11.3 ps earlier at
sign-off than sign-off's own. Run margin-8 is run margin-7 with the ECO
stage reading the functional constraints again once the routed layout is
extracted (``LEVEL_ECO_READ_SDC``), as the clock tree stage does after the
tree is built. The stage writes them out with its result, so the threshold
steps and the final report keep them.

2. Result
=========

The ECO stage now names pipeline 0's ``valid_q[10]`` as the reference,
which sign-off clocks at 295.3 ps, against 294.6 ps for its own reference.
The key inputs read 10.9 ps worse at the start of the stage (-9.6 ps and
TNS -195 ps, where margin-7 started from a positive slack), and the first
two rounds repaired them.

===================================  ===============  ===============
Figure                               margin-7         margin-8
===================================  ===============  ===============
setup after the ECO stage (flow)     +22.5 ps         +22.2 ps
setup after the threshold steps      +21.7 ps         +21.4 ps
setup at SS, sign-off                +7.3 ps          +15.3 ps
insertion at SS (clock table)        336.4 ps         336.2 ps
core skew at SS                      42.6 ps          42.4 ps
SRAM window, SS and FF               48.7, 48.1 ps    50.2, 49.0 ps
===================================  ===============  ===============

Setup met its target with 5.3 ps to spare. The worst path is now a rule
write into pipeline 0's bucket SRAM 2 (+15.3 ps), and every key input
reads more than +20 ps. The flow's reading and sign-off's differ by
6.1 ps at the worst endpoint.

The window of pipeline 1's bucket SRAM 7 came to 50.2 ps at SS. The ECO
stage had set its buffer, BUFx6f in RVT, at a window of about 35 ps, and
the rounds added some 15 ps. The flavour step after the rounds found it at
50.1 ps but had no slower flavour of that size to offer.

3. Kept
=======

The change was kept. The SRAM buffers get one more try at every size after
the rounds (run margin-9). No picture was kept, and power and wire were
not measured.
