===========================================
Integration check 3: shift mode and windows
===========================================

1. Layout
=========

The views and the integration check were run on final-20, working tree
of release 1.1. Its final results were copied into this build, and
``make views`` and ``make integration`` ran on them without a layout stage.

2. Pin windows
==============

The abstract opens windows of 0.120 um at two pins only, where the
outline's inner edges cross a pin. The pin window check passes with the
lines below.

.. code-block:: text

   check_pin_windows: M6: 259 pins, 1 with a window of 0.120 to 0.120 um, least clearance 0.232 um against 0.048 um (wire of ahb_hrdata[11] at ahb_hrdata[12]), those pins allow 0.304 um
   check_pin_windows: M7: 61 pins, 1 with a window of 0.120 to 0.120 um, least clearance 0.172 um against 0.048 um (via of net34389 at clk_core), those pins allow 0.240 um
   check_pin_windows: 0 findings, PASS

The check was seen to fail on a bad abstract, a copy in which the M7
window round ``clk_core`` was widened to 0.360 um by editing its three
obstruction rectangles.

.. code-block:: text

   check_pin_windows: FAIL M7 clk_core: wire of net34389 0.000 um from the window, spacing 0.048 um, at (196.352, 0.768) to (196.384, 4.000)
   check_pin_windows: FAIL M7 clk_core: via of net34389 0.000 um from the window, spacing 0.048 um, at (196.352, 0.757) to (196.384, 0.811)
   check_pin_windows: 2 findings, FAIL

The 0.120 um windows are within the 0.304 um and 0.240 um that the
layout allows, so they were kept.

3. Verdicts
===========

The judge's lines for each corner and mode are listed below. Every
one passed, with 0 router violations and 0 wiring faults.

========  =====  ===========================  ==========================  ==============
Corner    Mode   Worst setup (ps)             Worst hold (ps)             Model gap (ps)
========  =====  ===========================  ==========================  ==============
SS        func   26.30 at key_valid[0]        67.88 at ahb_haddr[0]       1.45
FF        func   169.05 at key_ready          23.31 at key_valid[1]       0.81
SS        shift  449.07 at scan_en            81.21 at scan_in[12]        1.02
FF        shift  2256.23 at scan_out[6]       40.77 at scan_in[12]        0.66
========  =====  ===========================  ==========================  ==============

In ``func`` one port has no arc at each corner, as before. In
``shift`` every scan port has a path, and 98 figures of the model were
compared with the block at each corner.

4. Not checked
==============

Section 11 of the integration notes lists what the views and the check
leave open. No unit test of the new top writer was run apart from this
run itself.
