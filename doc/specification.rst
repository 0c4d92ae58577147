.. ---------------------------------------------------------------------------
.. specification.rst : cls_slice design specification
.. ---------------------------------------------------------------------------

=========================
cls_slice specification
=========================

1. Design
=========

cls_slice is one of the four packet-classification slices of a 6.4 Tb/s
firewall. It serves four 400G ports, up to 2.38 Gpps, with a decision-tree
classifier over 5-tuple keys and up to 1,024 rules. The slice is one flat
level, built on ASAP7 at 1.41 GHz with 44 SRAM macros in an L-shaped outline
that wraps the header parser.

Keys from the parser are dealt in strict alternation to two lookup
pipelines. Each pipeline holds its own copy of the tree: a root node in
flops, five node levels in SRAM, 256 buckets of eight rules and a table of
1,024 actions. A pipeline takes one key in every cycle and returns the
winning rule's index and action 18 cycles after the key was accepted. An
update engine keeps both copies equal. Software writes the tables through a
32-bit AHB-Lite slave on the 400 MHz fabric clock.

The ports, the register map, the commands and the formats are given in the
interface document (``doc/interface.rst``), which is the part of this
specification that verification works from. This document gives the
structure behind it.

2. Parameters and size
======================

The top has the parameters below.

=============== ======= ==================================================
Parameter       Value   Use
=============== ======= ==================================================
``PIPES``       2       lookup pipelines, lanes and table copies
``SCAN_CHAINS`` 24      22 chains on ``clk_core`` and 2 on ``clk_fabric``
``LATENCY``     18      fixed key-to-result latency in core cycles
=============== ======= ==================================================

``PIPES`` = 2 is the planned size. With two pipelines the slice takes two
keys per cycle, 2.82 Gkeys/s at 1.41 GHz against the 2.38 Gpps required.
One pipeline gives 1.41 Gkeys/s, which does not meet the rate, so ``PIPES``
= 1 serves only two 400G ports. That is the derivative of section 8.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other.

============== ========= ============ =================================
Clock          Period    Source       Logic
============== ========= ============ =================================
``clk_core``   709 ps    south edge   dealer, pipelines, merge, engine
``clk_fabric`` 2.5 ns    west edge    AHB slave, registers, handshake
============== ========= ============ =================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5.0 ns
with ``scan_en`` high.

3.2 Resets
----------

Each domain has a two-flop reset synchronizer. Both of its edges are taken
synchronously, so the synchronizer flops can be scan flops, and every other
register of the domain is reset synchronously from its output. The
synchronized reset is ORed into the enable of the pipeline and engine gates
and of every other gate that stands above a register with a reset, so that
it reaches the flops of an idle pipeline. The behaviour of each reset alone
is given in section 7 of the interface document.

3.3 Crossings
-------------

A command crosses from the fabric to the core by a four-phase request and
acknowledge, each through a two-flop synchronizer without reset. The
operand word (320 bits) is held by the fabric from the request until the
acknowledge, and the core copies it once its synchronized request is high.
The result word (198 bits) is held by the core while its acknowledge is
high, and the fabric copies it once its synchronized acknowledge is high.
``core_ready`` and ``core_busy`` cross to the fabric, and the fabric's
``seen_down`` crosses to the core, each through its own synchronizer. These
levels close the reset handshake of section 7.1 of the interface document.
The fabric clears ``seen_down`` only once it has seen ``core_ready`` high,
so after a second core reset close to the first the flag can still stand
from the first handshake. The core therefore reads it only 11 cycles
(``READY_WAIT``) after its synchronized reset ends. A ``core_ready`` from
before the reset reaches the fabric's flag within three fabric periods of
the reset, so the wait holds for fabric periods up to (11 + 3) / 3 = 4.67
core periods, against 3.53 at the rated clocks.

The crossing registers are constrained with ``set_max_delay`` of one core
period, ignoring clock latency, and ``set_false_path -hold``.

4. Lookup pipeline
==================

4.1 Stages
----------

The stages of one pipeline are listed below. Edge E0 is the clock edge at the
end of the cycle in which the key transfers.

======================== ====================== ==========================================================
Edge                     Stage                  Work
======================== ====================== ==========================================================
E0                       accept                 dealer steers the key or update slot into the key register
E1                       root                   root cut indices registered (root in flops)
E2, E4, E6, E8, E10      L1 to L5 read          combine, add and bank decode, node SRAMs sample the address
E3, E5, E7, E9           L1 to L4 cut           field select and shift of the node word, indices registered
E11                      L5 leaf                leaf pointer into the bucket address flops
E12                      bucket read            ten 256x128 SRAMs sample one address
E13                      bucket register        1,280 bits registered beside the SRAM pins
E14                      match                  eight lanes compare, match vector registered
E15                      select                 first hit picks the index, action address registered
E16                      action read            one of four 256x32 SRAMs
E17                      output                 lane merge into the output flops that drive ``res_*``
======================== ====================== ==========================================================

The output flops are loaded at E17, so the result is valid in cycle n + 18
for a key that transferred in cycle n. Two cycles remain under the 20-cycle
limit of the parser's header FIFO.

4.2 Node cut
------------

A node read and its cut take two cycles. At the cut edge the SRAM output has
been reduced to the two cut indices, the child base, the flags and the leaf
pointer. In the read cycle the indices are combined, added to the base and
decoded to a bank in front of the SRAM address pins. A single-cycle cut
would put the SRAM's clock-to-output, the field select, the shift, the add
and the bank decode into one 709 ps cycle, which does not fit at the slow
corner.

Once a walk has reached a leaf, the later levels read nothing and pass the
leaf pointer and the empty flag on.

4.3 Bucket read-modify-write
----------------------------

The SRAMs have no write mask, so a bucket write that keeps other slots is a
read followed by a write two cycles later. The first slot's read data reaches
the bucket register at E13 like a key's. In the next cycle the insert,
delete or slot-write shift is formed between the bucket register and the
SRAMs' write-data pins, and the second slot writes it at E12. The bucket
register is never changed in place, so the key between the two slots is
matched against the old bucket.

5. Memories
===========

Each pipeline has 22 SRAMs and the slice 44. Every SRAM sits behind a
wrapper (``sram_256x64``, ``sram_256x128``, ``sram_256x32``).

============= ================= ============= ============== ==========
Group         Macro             Per pipeline  Size (um)      Depth used
============= ================= ============= ============== ==========
L1, L2 nodes  fakeram_256x64    1 each        16.72 x 42.0   256
L3 to L5      fakeram_256x64    2 each        16.72 x 42.0   512
buckets       fakeram_256x128   10            16.72 x 84.0   256
actions       fakeram7_256x32   4             8.36 x 42.0    1,024
============= ================= ============= ============== ==========

The macros have a typical timing view only, so their timing is derated by
10% and every figure that rests on them is an estimate. Their read data is
not defined after an edge at which the macro was not enabled, and no
register takes it then.

6. Update slots
===============

The update engine reaches a pipeline memory through a slot, which enters a
pipeline at E0 in place of a key and acts at the memory's stage. The slot
operations are listed below.

================ ========================================================
Operation        Effect
================ ========================================================
node read        reads a node of L1 to L5 and returns it to the engine
node write       writes a node, or the root flops at E1
bucket read      reads a bucket and returns full, found and one slot
bucket insert    second slot of a pair, inserts the engine's rule
bucket delete    second slot of a pair, removes the engine's index
bucket slot      second slot of a pair, replaces one slot
bucket clear     writes an empty bucket
action read      reads an action and returns it
action write     writes an action
================ ========================================================

Write data comes from engine registers that stay unchanged for the whole
command, so only the slot's operation and address travel down the pipeline.
Only one read is in flight at a time. A core reset clears the slot codes of
every stage, so the engine ends a command only in the cycle that ends at
E16 after its last write slot entered the pipeline, when that slot has
reached the action banks, the last memory of the pipeline.

The dealer places a read in an entry slot in which some pipeline takes no
key (a bubble). A forced slot is announced one cycle ahead, since
``key_ready`` comes from a flop. Pacing and the bubble time-out are counted
by the engine.

7. Clock gating and scan
========================

Each pipeline has one clock gate (the ASAP7 ICG behind the ``clock_gate``
wrapper) above all of its flops and SRAMs. Its enable is high while a key or
slot is in the pipeline or may enter in the current cycle, and during the
synchronized core reset. The update engine has its own gate, enabled while a
command is pending or running.

Registers that hold their value on most cycles have gates of their own,
below the pipeline and engine gates or on the ungated clocks of the dealer
and the AHB slave. Such a gate opens only in the cycles in which its
registers load, so the registers need no hold multiplexer, except where
one gate serves several words of a register or several levels of the walk
stack. The operands, the root node, the engine's walk state, the read data
and the results are gated on their load conditions. The slot fields of each pipeline, the engine's return
registers and its range stages are gated on their use instead. Each is read
only beside a slot code or a return flag, or in a state that always follows
the cycles in which its gate is open, so it may hold in every other cycle.
The gates, their enables and their flop counts are listed in section 3 of
the clocking document. The key path of the dealer, the synchronizers and
the result merge run ungated. In ``shift`` the test enable of every gate is
``scan_en``.

Scan is full. Muxed-D scan flops are swapped in after the floorplan, and the
chains are stitched by location after global placement. No chain holds more
than 500 flops or mixes the two clock domains, and no chain ends on a
synchronizer's first stage.

8. Derivative cls_slice_p1
==========================

8.1 Build
---------

``cls_slice_p1`` is the slice with one lookup pipeline, for a part that
serves two 400G ports (1.19 Gpps). It is built from the slice's RTL. When
the define ``CLS_SLICE_P1`` is set, ``rtl/cls_slice.sv`` declares the top
module ``cls_slice_p1`` with ``PIPES`` = 1 and ``SCAN_CHAINS`` = 15 in
place of ``cls_slice``, and no other line of the RTL depends on the
define. Every instance keeps its name in the slice (``gen_pipe[0].u_pipe``,
``u_update``, ``u_ahb`` and so on), and only ``gen_pipe[1]`` is absent, so
the slice's constraints serve both levels.

The level has its own design JSON, ``designs/cls_slice_p1.json``, which
sets the design define ``CLS_SLICE_P1`` and the bench define ``TB_LANES``
= 1, and its own sign-off configuration, ``signoff/cls_slice_p1.toml``,
which includes the derivative's locked limits. Make picks the level with
``LEVEL=cls_slice_p1`` (for example ``make synth LEVEL=cls_slice_p1``) and
builds it in ``build/p1``, while the slice keeps ``build/``. Its ports,
registers, rate and latency are given in section 8 of the interface
document, and its outline and clock figures in the floorplan document.

8.2 Size
--------

The size of the derivative is listed below against its plan.

==============================  ===========  ===================================
Figure                          Value        Source
==============================  ===========  ===================================
standard cells, estimate        45,000       40% under the slice's 75,000
standard cells, ceiling         90,000       ``cells`` of the locked limits
standard cells, synthesized     21,992       run p1-synth-1
SRAMs                           22           run p1-synth-1
flops                           6,610        run p1-synth-1, 566 on ``clk_fabric``
==============================  ===========  ===================================

The ceiling is twice the estimate, as for the slice, because synthesis
settings alone move the count by half. The sign-off size check passes a
synthesis of up to 1.5 times the ceiling, 135,000 cells. The first
synthesis (run p1-synth-1) gave 21,992 cells, 49% of the estimate and
41.5% fewer than the slice's 37,585 (run release-1.3). The derivative's
planned size is therefore corrected to the measured 21,992 cells, as the
slice's 75,000 was corrected to its synthesized count.

8.3 Memories
------------

The one pipeline holds the 22 SRAMs of section 5 under pipeline 0's
wrapper names: eight 256x64 node SRAMs, ten 256x128 bucket SRAMs and four
256x32 action SRAMs.

8.4 Clock gates
---------------

The synthesized netlist of run p1-synth-1 holds 25 ICG cells against the
slice's 29. They are every gate of section 7 and of section 3 of the
clocking document except the four of pipeline 1 (``u_clock_gate``,
``u_slot_gate``, ``u_return_gate`` and ``u_root.u_root_gate`` of
``gen_pipe[1].u_pipe``), with the same enables. The gates whose flop count
differs from the slice's are listed below, with the flops on each gated
clock in the synthesized netlists of runs p1-synth-1 and release-1.3. The
other 20 gates hold the same flops as in the slice.

=====================================  ============  =========  ==========================================
Clock                                  cls_slice_p1  cls_slice  Flops left out at one pipeline
=====================================  ============  =========  ==========================================
``gen_pipe[0].u_pipe.u_clock_gate``    3,631         3,648      the lane bit of 17 stages
``u_update.u_clock_gate``              126           129        the copy fields and pipeline 1's return flag
``u_update.u_operand_gate``            468           629        pipeline 1's rule copy and the READ copy bit
``u_update.u_return_gate``             162           324        pipeline 1's return data, full and found
``u_dealer.u_request_gate``            29            32         the copy and write fields of a forced slot
``clk_core``, ungated                  79            139        the result flops of lane 1
``clk_fabric``, ungated                51            51
=====================================  ============  =========  ==========================================

8.5 Scan
--------

The derivative has 15 chains, chains 0 to 12 on ``clk_core`` and 13 and
14 on ``clk_fabric``, each within the limit of 500 flops and one clock
domain of section 7. Of its 6,610 flops (run p1-synth-1), 6,044 are on
``clk_core``, about 465 for each of 13 chains, where 12 chains would need
504. The 566 on ``clk_fabric`` take two chains of 283.
