.. ---------------------------------------------------------------------------
.. integration-1.rst : hand-off views and integration check on final-14
.. ---------------------------------------------------------------------------

=========================================
integration-1: views and top of final-14
=========================================

1. Run
======

The views were built from final-14's results (commit c759f7e) and the
integration check read them, with the scripts of commit 96c854b, on two
threads.

.. code-block:: text

   make views VIEWS_RESULTS=/var/cache/cls_slice/ref14/results
   make integration

``make views`` took about six minutes, most of it for the clock table, and
``make integration`` about half a minute. Both passed. The clock table of
the views equals ``doc/clock_table.rst`` (insertion 312.4 ps at SS and
221.5 ps at FF, skew 41.4 and 33.8 ps, SRAM windows 58.8 and 48.9 ps), so
it rebuilds from any results folder with each corner's own parasitics.

2. Views
========

Three faults of the first views were found and mended before the check
passed.

The abstract writer blocked every layer over the whole box, notch
included, and the Pad layer too. The parser's stand-ins in the notch could
not have been routed, and the small top's generator refuses such an
abstract ("the obstructions leave no notch at the north-east corner").
``flow/views_abstract.tcl`` now cuts each obstruction to the L's two
rectangles and leaves Pad free. The supply pins were already on M9.

The model writer put the 5% derates into the setup and hold arcs but not
into the clock-to-output arcs. Timed alone, the model's outputs came out
short of the block by up to 47 ps at SS and 27 ps at FF, latest and
earliest alike:

.. code-block:: text

   integration: ss model: 898 figures compared, largest gap 47.02 ps (clock-to-output max of ahb_hrdata[20]), tolerance 2 ps
   integration: FAIL ss: clock-to-output max of ahb_hrdata[0] is 811.46 ps in the model and 851.17 ps in the block

``scripts/liberty_derate.py`` scales the late arcs by 1.05 and the early
ones by 0.95. The small top's slack alone would not have shown this fault,
because the outputs have margin: the check found it only by comparing the
model with the block.

With an ideal clock the timer put the model's clock pin 150 to 206 ps ahead
of the edge at FF, by the model's own insertion, which made the model's
port figures disagree with the block's by that much. The integration
scripts time the model with propagated clocks only.

3. Figures
==========

The figures of the passing run are listed below. Slacks are the worst over
the slice's ports in the small top.

=================================  ===============  ===============
Figure                             SS               FF
=================================  ===============  ===============
worst setup slack at a port        +39.74 ps        +206.76 ps
                                   (key_valid[1])   (res_action[24])
worst hold slack at a port         +55.20 ps        +17.84 ps
                                   (key_valid[1])   (ahb_hsize[0])
model against block, largest gap   1.23 ps          0.73 ps
figures compared                   898              898
mean ``clk_core`` latency          258.51 ps        179.97 ps
mean ``clk_fabric`` latency        115.41 ps        83.70 ps
=================================  ===============  ===============

The small top (433.08 x 291.60 um, the slice at 17.28, 17.28 um, 452
stand-in registers, 243 of them in the notch with their drivers) routed with
no router violation, no slice net without wire and no wiring fault.

4. Failing inputs
=================

Each part of the checks was run once on a bad input and failed, as listed
below. ``make integration`` exited 2 on each of the first four, and
``scripts/check_views.py`` was run by hand on a copy of the views.

=====================================  ===========================================================
Bad input                              Result
=====================================  ===========================================================
key input budget of 290 ps             ``FAIL ss: setup slack -0.26 ps at key_valid[1]``
(``INTEGRATION_BUDGETS='key_*:``
``input=0,0.29'``), 40 ps past the
model's figure
models without the derate step         625 figures beyond 2 ps, largest 47.02 ps at SS
``key_tuple[5]`` moved 3 um into the   ``FAIL routing: 3 router violations`` (shorts of
slice, behind the obstruction          ``key_tuple[5]`` with the slice on M4, M5 and M6)
abstract with the box obstructed       the small top's generator stops with an error
a view missing, a LEF pin removed      ``check_views`` exits 2 on the missing SPEF, and 1 on
and the notch obstructed               ``1 ports missing, first key_ready`` and the obstruction
                                       covering 100% of the box
=====================================  ===========================================================

5. Not checked
==============

The shift mode at the top, the top's supply connection and IR drop, DRC
and LVS of a merged top, and placement in the notch by a placer were not
checked (``doc/integration.rst``, section 11). The release layout has not
been run.

One run of the views stopped right after the model was written, with no
message, and one routing run on a bad abstract was terminated from outside
after three minutes. Each passed or failed as expected when run again.
