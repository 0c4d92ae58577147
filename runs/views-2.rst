.. ---------------------------------------------------------------------------
.. views-2.rst : pin window check on a widened abstract
.. ---------------------------------------------------------------------------

========================================
Views 2: pin window check on a bad input
========================================

1. Cause
========

The pin window check had been seen to fail once, on a copy of the
abstract whose window round ``clk_core`` was widened by hand (run
integration-3). That copy was not kept, so no later run showed that the
check could still fail.

2. Fix
======

``scripts/widen_pin_windows.py`` now derives the bad copy from each new
abstract by cutting every existing window out to 0.6 um past its pin, and
``make views`` runs the check on it after the check on the real abstract.
The step passes only when the check exits 1, its verdict line gives at
least one finding, and every finding in its report is metal of another net
in or within spacing of a window.

3. Run
======

The layout was rebuilt with ``make final`` from commit ad03ff1, whose flow
inputs are those of final-21, and gave final-21's figures after the ECO
stage (setup +9.9 ps at WC, hold +7.9 ps at BC). ``make views`` then ran
with the new step. The abstract opened its two windows at ``ahb_hrdata[12]``
(M6) and ``clk_core`` (M7), and the check passed on it.

.. code-block:: text

   check_pin_windows: M6: 259 pins, 1 with a window of 0.120 to 0.120 um, least clearance 0.232 um against 0.048 um (wire of ahb_hrdata[11] at ahb_hrdata[12]), those pins allow 0.304 um (wire of ahb_hrdata[11] at ahb_hrdata[12]), every pin 0.000 um (wire of ahb_hrdata[14] at ahb_hrdata[10])
   check_pin_windows: M7: 61 pins, 1 with a window of 0.120 to 0.120 um, least clearance 1.076 um against 0.072 um (special via of VSS at clk_core), those pins allow 0.944 um (wire of net26969 at clk_core), every pin 0.048 um (wire of net26969 at res_action[12])
   check_pin_windows: 0 findings, PASS

On the widened copy the check failed, and the step passed.

.. code-block:: text

   widen_pin_windows: windows of 0.600 um at 2 pins: ahb_hrdata[12] (M6), clk_core (M7)
   check_pin_windows: FAIL M6 ahb_hrdata[12]: wire of ahb_hrdata[11] 0.000 um from the window, spacing 0.048 um, at (0.600, 130.304) to (17.932, 130.336)
   check_pin_windows: FAIL M6 ahb_hrdata[12]: wire of ahb_hrdata[13] 0.000 um from the window, spacing 0.048 um, at (0.600, 131.072) to (17.932, 131.104)
   check_pin_windows: 8 findings, FAIL
   views: pin window check fails on the widened abstract, 8 findings of block metal

The widened M6 window reaches the pins of ``ahb_hrdata[11]`` and
``ahb_hrdata[13]``, which the check then takes as sharing it, so the other
six findings are the same wires and the via of ``ahb_hrdata[12]`` named at
those two pins. The two abstracts are compared below.

=========  =========  =========  ================  ========  =======
Abstract   M6 window  M7 window  M6 pins in it     Findings  Verdict
=========  =========  =========  ================  ========  =======
real       0.120 um   0.120 um   1                 0         PASS
widened    0.600 um   0.600 um   3                 8         FAIL
=========  =========  =========  ================  ========  =======

The window round ``clk_core`` is not caught at 0.6 um, because this layout
leaves 0.944 um free round that pin. The step therefore rests on the M6
window alone.

The step itself was seen to fail on four bad runs: windows of 0.12 um
(status 0, the check passes), windows of 1.5 um (findings of a window that
reaches past the check's 1 um, which are not block metal), a results folder
without the routed DEF (status 2, no report) and a views folder without the
abstract (the generator exits 2).

4. Not checked
==============

The integration check was not run on these views, and ``make signoff`` was
not run on the rebuilt layout.
