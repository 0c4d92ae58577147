.. ---------------------------------------------------------------------------
.. integration-2.rst : hand-off views of final-17 and release 1.0
.. ---------------------------------------------------------------------------

==================================================
integration-2 and integration-3: the new outline
==================================================

1. integration-2 on final-17
============================

``make views`` and ``make integration`` ran on final-17, the first layout
in the 392.04 x 261.36 um outline. The views passed their check, and the
small top's timing and the model's figures passed, but its router left two
markers::

    violation type: Metal Spacing
            srcs: net:ahb_hrdata[12] inst:u_slice
            bbox = (17.2800, 147.9600) - (17.8800, 147.9680) on Layer M6
    violation type: Metal Spacing
            srcs: net:clk_core inst:u_slice
            bbox = (213.3000, 17.2800) - (213.3120, 17.8800) on Layer M7

The slice sits at (17.28, 17.28) in the small top, so the markers lie at
y = 130.68 um on the slice's west edge and at x = 196.02 um on its south
edge. These are the L's inner edges, carried out to the die edge: the
router merges a macro's obstructions on a layer and cuts the union into
its largest rectangles, the west leg and the south band. ``clk_core`` and
``ahb_hrdata[12]`` each lay inside one of them and 12 and 8 nm from the
other. In final-14 the notch was 199.26 x 132.84 um and no pin stood so
close to those lines.

The abstract now gives every signal pin a window 0.12 um wide round it in
the obstructions of its own layer (``flow/views_abstract.tcl``), above the
largest spacing of M4 to M7 in the technology LEF. With it the small top
routed with no marker, and the check passed on final-17.

The figures of the check are listed below.

===============================  ===========  ===========
Figure                           Before       After
===============================  ===========  ===========
router markers in the small top  2            0
worst setup at a port, SS        +27.3 ps     +27.3 ps
worst hold at a port, FF         +14.4 ps     +14.4 ps
largest model gap, SS / FF       1.36 / 0.85  1.36 / 0.85
===============================  ===========  ===========

2. integration-3 on release 1.0
===============================

On the clean checkout of the release (commit 67459d0, the layout of
final-18), ``make views`` and ``make integration`` both passed::

    integration: routing: 0 router violations, 0 slice nets without wire, 0 wiring faults
    integration: ss top: worst setup 40.40 ps at key_valid[0], worst hold 54.44 ps at key_tag[22], 1 ports with no arc
    integration: ss model: 898 figures compared, largest gap 1.51 ps (clock-to-output max of ahb_hrdata[12]), tolerance 2 ps
    integration: ff top: worst setup 193.75 ps at key_valid[0], worst hold 20.16 ps at key_tuple[106], 1 ports with no arc
    integration: ff model: 898 figures compared, largest gap 0.68 ps (clock-to-output max of ahb_hrdata[1]), tolerance 2 ps
    integration: PASS

The port without an arc is ``ahb_htrans[0]``, which the slice does not
read. The figures are in ``doc/integration.rst``.

3. Not checked
==============

The windows expose 0.12 um of the slice round each pin on the pin's own
layer to the top's router. The slice's own wires there belong to the pin's
net or keep at least the layer's spacing from the pin, but a top wire of
another net in a window was not looked for. The failing-once cases of
``runs/integration-1.rst`` were not run again.
