.. ---------------------------------------------------------------------------
.. margin-7.rst : SRAM flavours set again only where a window is wide
.. ---------------------------------------------------------------------------

===================================================
margin-7: flavours set again only on wide windows
===================================================

1. Change
=========

In run margin-6 the flavour step after the ECO rounds had made two
windows wider than the ECO stage left them. Run margin-7 gives that step
a rule of its own: an SRAM whose window is over 48 ps after the rounds
takes the flavour of its buffer that gives the smallest window, and every
other SRAM keeps its buffer. The threshold step's hold guard takes back
every change of the step if hold fails at FF.

2. Result
=========

No window was over 48 ps after the rounds, so the step changed nothing,
and the windows stayed as the ECO stage with its aim of 40 ps had set
them. The figures are below.

===================================  ===============  ===============
Figure                               margin-6         margin-7
===================================  ===============  ===============
setup after the threshold steps      +21.4 ps         +21.7 ps
setup at SS, sign-off                +6.7 ps          +7.3 ps
insertion at SS (clock table)        336.4 ps         336.4 ps
core skew at SS                      42.6 ps          42.6 ps
SRAM window, SS and FF               55.9, 52.5 ps    48.7, 48.1 ps
clock table against its aims         FAIL             PASS
===================================  ===============  ===============

The clock targets of the release hold. Setup missed its target on one
path, ``key_valid[0]`` into pipeline 0's ``slot_busy`` (+7.3 ps), with
pipeline 0's ``key_q[0]`` next (+11.2 ps). The flow read at least +21.7 ps
for the same path. The input budgets count from the register nearest the
mean clock arrival. The flow's constraints name the one that the clock
tree stage chose, pipeline 1's ``tag_q[8][3]``, and sign-off clocks it at
283.0 ps, while its own reference, pipeline 1's ``ret_data[1]``, is
clocked at 294.3 ps. So the flow timed every key input 11.3 ps too early,
on top of the scatter of its extraction. That is why the key inputs
scattered from one layout to the next (+5.0 to over +10.8 ps in runs
margin-4 to margin-7).

3. Kept
=======

The flavour rule was kept. The next run reads the constraints again on
the extracted layout (run margin-8). No picture was kept, and power and
wire were not measured.
