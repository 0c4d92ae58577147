.. ---------------------------------------------------------------------------
.. signoff-7.rst : whole sign-off run on final-17
.. ---------------------------------------------------------------------------

=============================
signoff-7: final-17
=============================

1. Run
======

Final-17 is the first routed layout in the 392.04 x 261.36 um outline
(``runs/final-17.rst``). The whole sign-off command ran on a copy of its
results, in both modes.

.. code-block:: text

   signoff run signoff/cls_slice.toml -D results=build/snap17 --out build/signoff/full7 -j 12
   SIGNOFF FAIL cls_slice (not signed off): 26 passed; failed: ir, slack, record

The slack check failed only because its row in ``signoff/pending``, written
for signoff-6, had nothing left to cover, and the row has since been
removed. The record check compares the figures with ``runs/signoff.csv``,
which still held signoff-6's.

2. Figures
==========

The main figures are listed below against signoff-6.

===============================  ===================  ===================  ============
Figure                           signoff-6            signoff-7            Limit
===============================  ===================  ===================  ============
die area (box)                   105,879 um2          102,464 um2          102,464 um2
setup slack, func, SS            -6.5 ps              +3.7 ps              0
hold slack, FF (both modes)      +7.5 ps              +7.5 ps              0
fabric clock setup, SS           +480.7 ps            +440.2 ps            0
static IR drop, VDD              1.95%                3.14% (19.8 mV)      3%
static IR drop, VSS              .                    3.38% (21.3 mV)      3%
power (workload, SS)             129.1 mW             130.8 mW             .
standard-cell area               8,156 um2            8,703 um2            .
DRC markers (judged rules)       0 (216 windows)      0 (216 windows)      0
mutants (all, control)           27/30, 18/20         28/30, 19/20         .
===============================  ===================  ===================  ============

3. Static drop
==============

The drop is 1 mV or so over the whole die except on the rails at
y = 43.74, 44.01 and 44.28 um, the rows that pass between the middle and
lower node SRAMs of the south leg. There it reaches 19.8 mV on VDD and
21.3 mV on VSS, at cells in the channel between S2 and S3::

    fail drop/VDD: 3.1394 % (at most 3), 19.8 mV at gen_pipe[1].u_pipe.u_root.u_cut.base[6]$_DFF_P_ (287.28, 44.01)
    fail drop/VSS: 3.3833 % (at most 3), 21.3 mV at gen_pipe[1].u_pipe.key_q[7][12]$_DFF_P_ (288.036, 43.74)

The sign-off command's current map shows that these rails have M2 to M9
via stacks under every M9 strap but no M1 to M2 vias at all, so the cells'
current runs along M1 from far away. The rows that ``flow/tapcell.tcl``
restored between the SRAMs join the channels' rows at these heights into
rails that run through the whole leg, and the power grid gave those long
rails no M1 to M2 via array, where a channel's own rails each have one.

4. Fix
======

The rails stay, because they join the south leg's channels to the rest of
the grid. A soft placement blockage now keeps global placement off these
rows and the rows either side along the whole leg and the window, so that
no dense logic draws current from them (run final-18). The detailed placer
can still put a cell there, because taps stand in the channels' part of
these rows.
