.. ---------------------------------------------------------------------------
.. margin-5.rst : threshold steps at the ECO aim
.. ---------------------------------------------------------------------------

==========================================
margin-5: threshold steps at the ECO aim
==========================================

1. Change
=========

Run margin-5 is run margin-4 with three changes:

- The threshold repair and the threshold recovery after the ECO rounds
  keep the ECO aim as their floor, where they kept 15 ps. In margin-4 the
  recovery took the flow from +20.7 to +15.0 ps, and sign-off read 10 ps
  less.
- The ECO aim is +22 ps: the 10 ps sign-off aim, the 10 ps by which the
  flow read high in rc-1 and margin-4, and 2 ps for the threshold steps.
- The threshold step sets each SRAM buffer's flavour again after the ECO
  rounds, by the ECO stage's rules, since the rounds had widened the
  windows.

2. Result
=========

===================================  ===============  ===============
Figure                               margin-4         margin-5
===================================  ===============  ===============
setup after the ECO stage (flow)     +20.7 ps         +22.0 ps
setup after the threshold steps      +15.0 ps         +21.7 ps
setup at SS, sign-off                +5.0 ps          +10.8 ps
insertion at SS (clock table)        335.9 ps         335.2 ps
core skew at SS                      42.6 ps          42.0 ps
SRAM window, SS and FF               56.6, 49.4 ps    54.9, 48.1 ps
power outside the SRAMs (workload)   .                15.35 mW
wire after detailed routing          .                1,677.6 mm
===================================  ===============  ===============

Setup met its target at sign-off, with ``key_valid[0]`` into pipeline 0's
``key_q[0]`` as the worst path (+10.8 ps). Power outside the SRAMs fell
from release 1.4.1's 15.80 mW to 15.35 mW, mostly in the clock network
(4.23 to 3.90 mW), and leakage from 6.69 to 6.63 mW.

The flavour step changed six SRAM buffers, but not those of pipeline 1's
bucket SRAMs 6 to 9. Their buffers were BUFx12f in RVT, the slowest
flavour of that size, and a smaller size needs new wires, which the
threshold step does not route. Their windows stayed at 51.6 to 54.9 ps.
The ECO stage had set them at 43.9 to 47.9 ps, so the aim of 48 ps left no
room for the 7 ps that the rounds added.

3. Kept
=======

All three changes were kept. No picture was kept.
