.. ---------------------------------------------------------------------------
.. margin-3.rst : repair aim before routing back to zero
.. ---------------------------------------------------------------------------

==============================================
margin-3: repair aim before routing at zero
==============================================

1. Change
=========

Run margin-3 is run margin-1 with repair before routing aiming at zero
again (``LEVEL_SETUP_SLACK_MARGIN``). The ECO stage keeps its aim of
+20 ps and the SRAM buffers keep the window rule.

2. Result
=========

Placement, the clock tree and global routing came out exactly as in
release 1.4.1 (placement +30.5 ps, tree latency 303.3 to 324.3 ps, global
route -215.9 ps and TNS -3,682 ps after repair), which shows that the
later tree of margin-1 came from placement repair alone. The ECO rounds
then stalled.

===================================  ===============  ===============
Figure                               release 1.4.1    margin-3
===================================  ===============  ===============
setup after the ECO stage (flow)     +1.1 ps          +0.8 ps
setup at SS, sign-off                +1.6 ps          -0.6 ps
insertion at SS (flow report)        358.8 ps         358.6 ps
SRAM window at SS (flow report)      60.0 ps          52.3 ps
===================================  ===============  ===============

Rounds 3 to 5 each ended at +0.7 to +0.8 ps. The sign-off miss was
pipeline 0's level 4 bank 0 read into its ``index1`` (-0.6 ps), and
pipeline 1's level 4 read followed at +1.1 ps. The gate enable from
``key_valid[0]`` read +9.1 ps. The flow's own worst endpoint at the end
of the rounds was not read. An aim that repair cannot reach adds nothing,
so the next run went after a path that repair could not mend, the gate
enable's detour of run paths-1. No picture was kept, and power and wire
were not measured.
