.. ---------------------------------------------------------------------------
.. release-1.0.rst : release run of commit 67459d0
.. ---------------------------------------------------------------------------

=============================
release-1.0: commit 67459d0
=============================

1. Runs
=======

Release 1.0 is commit 67459d0. It was cloned into a fresh folder whose
``build/`` pointed at an empty cache folder, and built and judged there
with an empty home folder. The runs are listed below with their last lines.

.. code-block:: text

   make signoff
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed

   signoff run signoff/cls_slice.toml --release --out build/signoff/release
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make views
   views: build/views from build/flow/orfs/results/asap7/cls_slice/base

   make integration
   integration: PASS

The release run applies the release bars, with which no item may be open,
and also held the figures to the ``runs/signoff.csv`` that ``make
signoff`` had just recorded (its record check). ``make signoff`` took 46
minutes, with synthesis and the layout 13 of
them, while another sign-off run shared the machine. Its layout is that of
run final-18, which the working build had made from the same inputs: the
two routed DEFs are the same file. ``runs/signoff.csv`` and
``doc/clock_table.rst`` are this run's.

Run signoff-8 judged a copy of final-18's results in the working build. It
gave the same figures up to the static drop, and was stopped before its
DRC step once the release checkout had rebuilt the same layout.

2. Figures
==========

The main figures of ``make signoff`` are listed below.

===============================  ====================  ==============
Figure                           release-1.0           Limit
===============================  ====================  ==============
setup slack, func, SS            +22.1 ps              0
setup slack, func, FF            +137.8 ps             0
hold slack, func, FF             +7.3 ps               0
setup slack, shift, SS           +147.7 ps             0
fabric clock setup, SS           +372.4 ps             0
pins over the slew limit         0 (worst 256.7 ps)    320 ps
clock latency (mean, SS)         301.5 ps              .
clock skew                       42.7 ps               .
static IR drop                   1.12% (7.1 mV)        3%
power (workload, SS)             130.7 mW              .
router markers                   0                     0
DRC markers (judged rules)       0 (216 windows)       0
die area                         102,464 um2           102,464 um2
throughput                       2,815 Mpps            2,380 Mpps
latency                          18 cycles             20 cycles
line and branch coverage         99.78% and 99.69%     90%
mutants caught, all and control  93.3% and 95.0%       .
===============================  ====================  ==============

The own checks gave insertion 339.5 ps, skew 43.6 ps and SRAM windows
58.0 ps at SS (240.9, 41.5 and 47.7 ps at FF), hold buffers 4.75% of the
cell area, 19.17% SLVT cells, 24 scan chains of at most 484 flops flushed
in simulation, a clean four-state reset on the netlist and the routed
netlist equivalent to the RTL.

3. Open and not checked
=======================

The CI step ``place-slack`` is open: setup after placement reads -28.9 ps
with ideal clocks (``signoff/pending``). The DRC deck ran on 216 of 1,080
windows. The SRAM views are typical only, so their paths are estimates.
