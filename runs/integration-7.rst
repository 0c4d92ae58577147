.. ---------------------------------------------------------------------------
.. integration-7.rst : timing models written to six significant digits
.. ---------------------------------------------------------------------------

=====================================================
Integration 7: rounding of the models' output arcs
=====================================================

1. Cause
========

On release 1.6's layout the slice's integration check failed in shift at
SS. Four figures of the timing model lay 2.26 to 2.33 ps above the block's
against the tolerance of 2 ps (integration document, section 6.3): the
setup of ``scan_en`` and the latest clock-to-output of ``scan_out[2]``,
``[7]`` and ``[15]``. All four run through the arc from ``scan_en`` to
``scan_out``, about 2,070 ps at SS, the longest arcs of the model.

``scripts/liberty_derate.py`` scales each output arc of the model by the
constraints' OCV derate, and it wrote the scaled tables with four
significant digits. At 2 ns that rounds to 1 ps: the arc from ``scan_en``
to ``scan_out[15]``, 1,963.39 ps in the model as written, became 2062
after the late derate of 1.05 in place of 2,061.56. The raw models keep
about six digits (0.01 ps at 2 ns).

2. Fix
======

Commit 5f2c81f writes the scaled tables with six significant digits. Only
the derated output arcs change, each by at most 0.5 ps. The raw models,
the abstract and the clock files are unchanged.

Before the views were rebuilt, the shift model at SS was scaled again
from the raw model kept in ``build/views/work`` and timed alone with
``scripts/port_arcs.tcl``. Against the block's figures of the release run
its largest gap fell from 2.33 to 1.97 ps.

3. Runs
=======

Run integration-7 is ``make views`` and ``make integration`` at commit
5f2c81f on the release 1.6 layout of the slice (the build of the release
run, started empty at f3c89c4, whose flow, RTL and constraints equal
5f2c81f's). Run p1-integration-2 is ``make views-p1`` and ``make
integration-p1`` on the derivative's release 1.6 layout in the same way.
Both ran on clean checkouts with an empty ``HOME``. The views checks
passed at both levels, and the pin window check failed on the widened
abstract, as it must.

The four models now in ``views/`` are those of run integration-7. The
abstract and the clock files are byte-equal to those of release 1.6.

======================  =================  ================  ==============
Largest gap             Release 1.6 run    integration-7     Tolerance
======================  =================  ================  ==============
slice, func at SS       0.95 ps            0.75 ps           2 ps
slice, func at FF       0.73 ps            0.74 ps           2 ps
slice, shift at SS      2.33 ps            1.97 ps           2 ps
slice, shift at FF      1.26 ps            1.03 ps           2 ps
======================  =================  ================  ==============

======================  =================  ==================  ==============
Largest gap             Release 1.6 run    p1-integration-2    Tolerance
======================  =================  ==================  ==============
derivative, func SS     1.41 ps            1.43 ps             2 ps
derivative, func FF     0.76 ps            0.78 ps             2 ps
derivative, shift SS    0.96 ps            0.91 ps             2 ps
derivative, shift FF    0.40 ps            0.39 ps             2 ps
======================  =================  ==================  ==============

The slice's integration check now passes. The excerpt below is from run
integration-7.

.. code-block:: text

   integration: ss top: worst setup 36.95 ps at key_valid[0], worst hold 50.22 ps at ahb_hsize[2], 1 ports with no arc
   integration: ss model: 898 figures compared, largest gap 0.75 ps (clock-to-output max of ahb_hrdata[28]), tolerance 2 ps
   integration: ff top: worst setup 186.37 ps at key_valid[0], worst hold 19.70 ps at ahb_haddr[0], 1 ports with no arc
   integration: ff model: 898 figures compared, largest gap 0.74 ps (clock-to-output max of ahb_hrdata[28]), tolerance 2 ps
   integration: ss shift top: worst setup 840.15 ps at scan_out[15], worst hold 41.87 ps at scan_in[22], 0 ports with no arc
   integration: ss shift model: 98 figures compared, largest gap 1.97 ps (clock-to-output max of scan_out[7]), tolerance 2 ps
   integration: ff shift top: worst setup 1893.02 ps at scan_out[2], worst hold 18.71 ps at scan_in[22], 0 ports with no arc
   integration: ff shift model: 98 figures compared, largest gap 1.03 ps (clock-to-output max of scan_out[15]), tolerance 2 ps
   integration: PASS

4. What stays
=============

The shift model at SS passes by 0.03 ps. Its remaining gap sits on the
same long arcs from ``scan_en`` to ``scan_out``, whose tables the model
gives at three loads only (3.5, 46.1 and 92.2 fF), so the load of the
check (5 fF on the pin) is interpolated over the first 42.6 fF. That
cause was reasoned from the tables and not measured. No change to the
tables' axes was tried, and the tolerance was not changed.
