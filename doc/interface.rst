.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and commands of cls_slice
.. ---------------------------------------------------------------------------

=====================
cls_slice interface
=====================

cls_slice classifies 5-tuple keys against up to 1,024 rules held in a
decision tree. Keys arrive on ``PIPES`` lanes and are dealt in strict
alternation to ``PIPES`` lookup pipelines, each with its own copy of the
tables. Every accepted key returns a result on its own lane exactly
``LATENCY`` = 18 cycles later. Software builds the tree and writes it through
a 32-bit AHB-Lite slave on the fabric clock. An update engine in the core
clock domain carries out each command in both copies.

Everything here holds for ``cls_slice``, built with ``PIPES`` = 2. The
one-pipeline derivative ``cls_slice_p1`` differs only as section 8 gives.
This is release 1.2 of the interface, whose ID register reads 0x434C5302
(section 5.8).

1. Parameters
=============

The parameters of the top are listed below. Only ``PIPES`` may be set from
outside.

=============== ======= ===================================================
Parameter       Value   Meaning
=============== ======= ===================================================
``PIPES``       2       lanes, lookup pipelines and table copies (1 or 2)
``SCAN_CHAINS`` 24      scan chains (22 on ``clk_core``, 2 on ``clk_fabric``)
``LATENCY``     18      cycles from key transfer to result (local constant)
=============== ======= ===================================================

2. Ports
========

Lane ``i`` of a lane bus occupies bits ``[W*i+W-1 : W*i]``, where ``W`` is
the per-lane width. The ports are listed below.

================== ===== ============== ============ =======================================
Port               Dir   Width          Clock        Use
================== ===== ============== ============ =======================================
``clk_core``       in    1                           core clock, 1.41 GHz (709 ps)
``rst_core_n``     in    1              async        core reset, active low
``key_valid``      in    PIPES          clk_core     a key is offered on the lane
``key_tuple``      in    104 x PIPES    clk_core     5-tuple (section 4.1)
``key_tag``        in    16 x PIPES     clk_core     returned with the result
``key_ready``      out   1              clk_core     all lanes may transfer, from a flop
``res_valid``      out   PIPES          clk_core     result on the lane, no backpressure
``res_tag``        out   16 x PIPES     clk_core     tag of the key
``res_hit``        out   PIPES          clk_core     some rule matched
``res_index``      out   10 x PIPES     clk_core     winning rule index, 0 on a miss
``res_action``     out   32 x PIPES     clk_core     winning rule's action, default action on a miss
``clk_fabric``     in    1                           fabric clock, 400 MHz (2.5 ns)
``rst_fabric_n``   in    1              async        fabric reset, active low
``ahb_hsel``       in    1              clk_fabric   AHB-Lite slave select
``ahb_haddr``      in    12             clk_fabric   byte address
``ahb_htrans``     in    2              clk_fabric   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in    1              clk_fabric   write
``ahb_hsize``      in    3              clk_fabric   transfer size
``ahb_hwdata``     in    32             clk_fabric   write data
``ahb_hready``     in    1              clk_fabric   previous transfer done (bus HREADY)
``ahb_hrdata``     out   32             clk_fabric   read data
``ahb_hreadyout``  out   1              clk_fabric   this slave's HREADYOUT
``ahb_hresp``      out   1              clk_fabric   0 OKAY, 1 ERROR
``upd_irq``        out   1              clk_fabric   interrupt, level
``scan_en``        in    1                           scan shift enable
``scan_in``        in    SCAN_CHAINS                 scan chain inputs
``scan_out``       out   SCAN_CHAINS                 scan chain outputs (low until scan insertion)
================== ===== ============== ============ =======================================

``scan_en`` must be low in functional operation. Its only function in the RTL
is the test enable of every clock gate.

3. Key and result streams
=========================

3.1 Transfer
------------

A key transfers on lane ``i`` in a cycle in which ``key_valid[i]`` and
``key_ready`` are both high. Any pattern of lanes may be valid in a cycle.
``key_ready`` does not depend on ``key_valid`` in the same cycle. A key that
is offered while ``key_ready`` is low is not taken, and the parser may keep
it, change it or withdraw it.

If a key transfers on lane ``i`` in cycle n, its result is presented on lane
``i`` in cycle n + 18, with ``res_valid[i]`` high for that one cycle. Results
therefore keep key order within a lane and across lanes. ``res_valid[i]`` is
high only in such cycles. ``res_tag``, ``res_hit``, ``res_index`` and
``res_action`` of a lane are meaningful only while its ``res_valid`` is
high.

3.2 Dealing
-----------

Transferred keys are numbered in order of arrival, lane 0 before lane 1 in
the same cycle. Key number k goes to pipeline k mod ``PIPES``, counted from
the first key after a core reset. The choice of pipeline cannot be seen at
the ports, since both copies hold the same tables, but it decides which
pipeline has a free entry slot for an update read (section 6.4).

3.3 Result
----------

For a key the result is found from the tables as they stand at the key's
transfer (section 6.5). The rules and formats are given in section 4. On a
hit, ``res_hit`` is 1, ``res_index`` is the index of the first matching rule
of its bucket (section 4.4), and ``res_action`` is the action stored for
that index. On a miss, ``res_hit`` is 0, ``res_index`` is 0 and
``res_action`` is the default action (section 5.5).

3.4 Throughput
--------------

``key_ready`` is high in every cycle except:

- while the core is in reset, and for at most 4 cycles after ``rst_core_n``
  rises;
- in each forced slot of an update command (section 6.4).

With no command running the slice takes ``PIPES`` keys in every cycle.

4. Formats
==========

The key order is that of *Design and Implementation of Packet Classification
Algorithm*, section 1. Bucket rules are stored in priority order, highest
first, as in *Hybrid Cutting Algorithm for Packet Classification*, section
2.4, and the node word follows that paper's middle-node layout (cut field,
child offset, cut information).

4.1 Key
-------

The key fields are listed below, most significant first.

=========== ====== =========
Field       Bits   Width
=========== ====== =========
src IP      103:72 32
dst IP      71:40  32
protocol    39:32  8
src port    31:16  16
dst port    15:0   16
=========== ====== =========

Fields are numbered 0 to 4 in this order (src IP is field 0, dst port is
field 4) wherever a node names a field.

4.2 Rule
--------

A rule is 160 bits. Its fields are listed below, most significant first.

================= ======== ====== ================================================
Field             Bits     Width  Match
================= ======== ====== ================================================
src IP            159:128  32     the top ``src length`` bits equal the key's
src length        127:122  6      0 to 32; 0 matches every address
dst IP            121:90   32     the top ``dst length`` bits equal the key's
dst length        89:84    6      0 to 32
protocol          83:76    8      equal to the key's, unless the wildcard is set
protocol wildcard 75       1      1 matches every protocol
src port low      74:59    16     low <= key src port
src port high     58:43    16     key src port <= high
dst port low      42:27    16     low <= key dst port
dst port high     26:11    16     key dst port <= high
rule index        10:1     10     priority, lower wins
valid             0        1      an empty slot has 0 and matches nothing
================= ======== ====== ================================================

A rule matches a key when it is valid and every field matches. A length
above 32 is treated as 32. The bits of an address below its length are
ignored.

4.3 Node
--------

A node is 64 bits. Its fields are listed below, most significant first.

=============== ====== ====== ==============================================
Field           Bits   Width  Use
=============== ====== ====== ==============================================
leaf            63     1      the walk ends here
empty           62     1      with leaf, the walk misses without a bucket
cut 0 field     61:59  3      key field 0 to 4
cut 0 position  58:54  5      bit position of the index's least significant bit
cut 0 log2count 53:51  3      index width in bits, 0 for no cut
cut 1 field     50:48  3      as cut 0
cut 1 position  47:43  5
cut 1 log2count 42:40  3
child base      39:31  9      address of child 0 in the next level
leaf pointer    30:23  8      bucket number, for a leaf
reserved        22:0   23     written and read back, otherwise unused
=============== ====== ====== ==============================================

A cut's index is ``(field >> position) & ((1 << log2count) - 1)`` taken
from the key field that the cut names. A cut with ``log2count`` 0 has index
0. The child address is ``child base + ((index0 << log2count1) | index1)``,
truncated to the width of the next level's address. Software must keep
``log2count0 + log2count1`` at most 8, each ``position + log2count`` within
the field's width, and every field code at most 4. The hardware result for a
node that breaks these rules is not defined, but it never hangs the slice.

The root (level 0) is held in flops. Levels L1 and L2 have 256 nodes each
(address bits 7:0). Levels L3, L4 and L5 have 512 nodes each (address bits
8:0). A child of a level-k node is at level k+1. A node at L5 ends the walk
whatever its leaf bit; its empty bit and leaf pointer are used.

When the walk ends at a node with ``empty`` = 1 the key misses. When it ends
at a node with ``empty`` = 0, the key is matched against bucket ``leaf
pointer``. A node with ``leaf`` = 0 and ``empty`` = 1 is walked as an inner
node.

4.4 Bucket
----------

A bucket holds eight rule slots, 1,280 bits. Slot 0 is bits 159:0 and slot 7
is bits 1279:1120. There are 256 buckets. The rules of a bucket are kept
with the valid ones packed from slot 0 and in ascending rule index. The
lookup takes the first slot, from slot 0 upwards, whose rule matches.
Software must keep every bucket in this order when it uses RULE_WRITE.
RULE_INSERT and RULE_DELETE are defined only for buckets kept so.

4.5 Action
----------

The action table has 1,024 entries of 32 bits, one for each rule index.

4.6 Walk example
----------------

The root cuts dst port into 4 (field 4, position 14, log2count 2) and
protocol into 2 (field 2, position 0, log2count 1), child base 10. A key
with dst port 0x8050 and protocol 6 gives index0 = 2, index1 = 0, so the
walk reads L1 node 10 + (2 << 1 | 0) = 14.

5. Registers
============

5.1 Access
----------

Registers are 32 bits wide at word addresses. Only word transfers
(``ahb_hsize`` = 2) to word-aligned addresses are taken. Any other size or
alignment gets an ERROR response and has no effect. Reads of unlisted
addresses return 0 with OKAY. Writes to unlisted addresses and to read-only
registers are ignored with OKAY.

The slave answers every transfer with no wait state, except after a fabric
reset (section 7.2). An ERROR response takes the usual two cycles, with
``ahb_hreadyout`` low in the first. Transfers with ``ahb_htrans`` IDLE or
BUSY, or with ``ahb_hsel`` low, get a zero-wait OKAY and have no effect.

5.2 Register map
----------------

The registers are listed below. "Operand" registers are read by the
command that the CMD register starts. They have no reset.

====== ============= ====== ======== =====================================================
Offset Name          Access Reset    Fields
====== ============= ====== ======== =====================================================
0x000  ID            RO     fixed    0x434C5302, [7:0] revision (section 5.8)
0x004  CONFIG        RO     fixed    [1:0] PIPES, [12:8] LATENCY (18)
0x008  CMD           RW     none     [3:0] opcode, [11:8] level or target, [12] copy
0x00C  STATUS        RO     0        [0] busy, [1] core ready, [7:4] code
0x010  DETAIL        RO     0        [7:0] bucket, [10:8] level, [24:16] node address
0x014  COUNT         RO     0        [8:0] buckets written by the last command
0x018  IRQ           RW1C   0        [0] done, [1] attention (section 5.7)
0x01C  IRQ_ENABLE    RW     0        [0] done enable, [1] attention enable
0x020  ADDR          RW     none     [9:0] node or action address or rule index,
                                     [23:16] bucket, [26:24] slot
0x024  ACTION        RW     none     [31:0] action
0x028  NODE_LO       RW     none     node bits 31:0
0x02C  NODE_HI       RW     none     node bits 63:32
0x030  RULE0         RW     none     rule bits 31:0
0x034  RULE1         RW     none     rule bits 63:32
0x038  RULE2         RW     none     rule bits 95:64
0x03C  RULE3         RW     none     rule bits 127:96
0x040  RULE4         RW     none     rule bits 159:128
0x044  BUBBLE_LIMIT  RW     256      [15:0] cycles a read waits for a bubble
0x048  PACING        RW     16       [7:0] cycles between the starts of forced units
0x060  RDATA0        RO     0        read data bits 31:0
0x064  RDATA1        RO     0        read data bits 63:32
0x068  RDATA2        RO     0        read data bits 95:64
0x06C  RDATA3        RO     0        read data bits 127:96
0x070  RDATA4        RO     0        read data bits 159:128
====== ============= ====== ======== =====================================================

Bits not listed read as 0. Operand registers and CMD read back their listed
fields as last written, and their other bits as 0. ``upd_irq`` is high while
IRQ.done and IRQ_ENABLE.done are both 1, or IRQ.attention and
IRQ_ENABLE.attention are both 1.

5.3 Commands
------------

A write to CMD starts a command. The opcodes are listed below with the
operands that each reads and its cost in forced slots (section 6.4).

====== ============== ===================================== ===============================
Opcode Name           Operands                              Forced slots
====== ============== ===================================== ===============================
1      NODE_WRITE     CMD level (0 to 5), ADDR[8:0], NODE   1
2      ACTION_WRITE   ADDR[9:0], ACTION                     1
3      RULE_WRITE     ADDR bucket and slot, RULE            2
4      RULE_INSERT    RULE                                  2 per bucket written
5      RULE_DELETE    ADDR[9:0] (index)                     2 per bucket written
6      TABLE_CLEAR    none                                  1 per bucket (256)
7      READ           CMD target and copy, ADDR             0, or 1 after a bubble time-out
8      DEFAULT_WRITE  ACTION                                0
====== ============== ===================================== ===============================

Every other opcode completes through the handshake, without a slot, with
code BAD_COMMAND and changes nothing. So does NODE_WRITE with a level above
5 and READ with a target above 8.

- NODE_WRITE writes the node of the given level at ``ADDR[8:0]`` in every
  copy. Level 0 is the root, whose address is ignored. For L1 and L2 only
  ``ADDR[7:0]`` is used.
- ACTION_WRITE writes action ``ADDR[9:0]`` in every copy.
- RULE_WRITE writes the rule into slot ``ADDR[26:24]`` of bucket
  ``ADDR[23:16]`` in every copy, leaving the other slots as they are.
  Software uses it to fill a bucket before a node links it, and it keeps the
  bucket order itself.
- RULE_INSERT inserts the rule (section 6.2).
- RULE_DELETE removes index ``ADDR[9:0]`` from every bucket that holds it,
  and moves the rules after it up by one slot (section 6.3).
- TABLE_CLEAR writes every slot of all 256 buckets to 0 (empty) in every
  copy. Nodes, actions and the default action are kept.
- READ returns a table entry from copy ``CMD[12]`` in RDATA0 to RDATA4. The
  target ``CMD[11:8]`` is 0 to 5 for the node of that level at
  ``ADDR[8:0]`` (``ADDR[7:0]`` for L1 and L2, 64 bits), 6 for the rule in
  slot ``ADDR[26:24]`` of bucket ``ADDR[23:16]`` (160 bits), 7 for action
  ``ADDR[9:0]`` and 8 for the default action (32 bits). Unused RDATA bits
  are 0.
- DEFAULT_WRITE sets the default action (section 5.5) to ACTION.

5.4 Status
----------

STATUS.busy is 1 from the CMD write that starts a command until the command
completes, and also after a fabric reset while the core finishes a command
that it had taken (section 7.2). A command completes when the core has
finished it and the handshake is idle again, or when it is aborted.
STATUS.code, DETAIL, COUNT and, for READ, RDATA hold the command's result
from the cycle in which STATUS.busy falls. While STATUS.busy is 1 they may
hold the previous result or the new one. IRQ.done is set in the cycle in
which STATUS.busy falls, and IRQ.attention too if the code is FULL or
EMPTY_LEAF (section 5.7). A command other than READ leaves RDATA unchanged.
A completed command takes some tens of core cycles at least, because the
handshake crosses each way through two synchronizer flops. The codes are
listed below.

==== ============ ==================================================================
Code Name         Meaning
==== ============ ==================================================================
0    OK           the command was carried out
1    FULL         RULE_INSERT: bucket DETAIL.bucket is full, nothing was written
2    DUPLICATE    RULE_INSERT: bucket DETAIL.bucket holds the rule's index, nothing written
3    EMPTY_LEAF   RULE_INSERT: the rule's region reaches an empty leaf at DETAIL.level
                  and DETAIL node address, nothing was written
4    NOT_FOUND    RULE_DELETE: no bucket held the index
5    ABORTED      a core reset ended the command; its effect is undefined (section 7.1)
6    BAD_COMMAND  the opcode, level or target is not defined
==== ============ ==================================================================

DETAIL and COUNT are 0 except where the table says otherwise. COUNT is the
number of buckets written by RULE_INSERT, RULE_DELETE and TABLE_CLEAR.

5.5 Default action
------------------

The default action is a core-domain register that DEFAULT_WRITE sets through
the command handshake and READ target 8 returns. It is 0 after a core reset,
which must be taken into account, because after a core reset every key
misses and returns it. A fabric reset does not change it.

5.6 Errors
----------

A transfer gets an ERROR response and has no effect in these cases:

- a size other than word, or an address not word-aligned;
- a write to CMD or to an operand register while STATUS.busy is 1;
- a write to CMD while STATUS.core ready is 0.

All other transfers get OKAY. Reads never wait for a command.

5.7 Interrupts
--------------

IRQ holds two flags, each with its own enable bit at the same position in
IRQ_ENABLE. A flag is set in the cycle in which a command completes, that
is, in which STATUS.busy falls, if the command's code is one of those
listed below.

=== ========== ==============================================================
Bit Flag       Codes that set it
=== ========== ==============================================================
0   done       every code, ABORTED included
1   attention  FULL and EMPTY_LEAF
=== ========== ==============================================================

Attention tells software that a RULE_INSERT found a full bucket or an empty
leaf and that the tree must be recut. With IRQ_ENABLE.attention alone set,
software can issue inserts without reading STATUS after each one and is
interrupted only when a recut is needed. A command that ends with OK,
DUPLICATE, NOT_FOUND, ABORTED or BAD_COMMAND does not set attention and
does not clear it either.

A flag stays set until software clears it. Writing 1 to bit 0 or bit 1 of
IRQ clears that flag alone, and writing 0 leaves it as it is. Bits 31:2 of
the write are ignored. IRQ_ENABLE reads back bits 1:0 as last written.

A write to IRQ takes effect at the clock edge that ends its data phase. If
a command completes at that same edge, every flag that the completion sets
is 1 after the edge, even where the write clears it. The rule is the same
for done and for attention, so a completion is never lost to a clear.

A fabric reset clears both flags and both enable bits. A core reset keeps
them, and the completion of a command that it aborts sets done alone
(section 7).

5.8 Identification
------------------

ID is a constant. Bits 31:8 hold 0x434C53 (the characters "CLS"), and bits
7:0 hold the revision of this interface, which software can read to find
out whether IRQ.attention exists. The values of each release are listed
below.

======= ========== ======== ===================================================
Release ID         Revision Change at the registers
======= ========== ======== ===================================================
1.0     0x434C5301 1        first release
1.1     0x434C5301 1        none
1.2     0x434C5302 2        IRQ.attention and IRQ_ENABLE.attention added
1.3     0x434C5302 2        none
1.4     0x434C5302 2        none, and ``cls_slice_p1`` added (section 8)
======= ========== ======== ===================================================

6. Update commands
==================

6.1 Running a command
---------------------

The slave holds one command at a time. Software writes the operands, then
CMD, then polls STATUS.busy or waits for ``upd_irq``, and reads STATUS,
DETAIL, COUNT and RDATA. After FULL or EMPTY_LEAF it recuts the tree
(section 5.7). Because operand writes during a command are refused, the
operands seen by the core are those present at the CMD write. BUBBLE_LIMIT
and PACING are also taken at the CMD write.

6.2 RULE_INSERT
---------------

The rule's region is the set of keys that it can match. The engine walks the
tree from the root. At each inner node it visits every child whose cut range
overlaps the region, in the index order given below. A cut on a prefix field
covers every index whose bits agree with the rule's prefix where the two
overlap. A cut on a port field covers the indices from that of ``low`` to
that of ``high``, taking only the bits of the cut (a range that wraps when
higher bits differ covers every index). A cut on the protocol covers one
index, or all of them with the wildcard.

The walk is depth first. The children of a node are visited with index0
in ascending order and, for each index0, index1 in ascending order. Each
leaf reached names a bucket, which is marked in a 256-bit map, so a
bucket reached from several leaves counts once. If the walk reaches a leaf
with ``empty`` = 1, the command ends with EMPTY_LEAF and the level and
address of the first such node in walk order (the root is level 0, address
0), and nothing is written. This includes the root after a core reset.

Otherwise the marked buckets are read in ascending bucket number. The first
bucket that holds a valid rule with the same index ends the command with
DUPLICATE, and the first bucket with all eight slots valid ends it with FULL,
whichever bucket comes first (DUPLICATE is reported if one bucket is both).
Nothing is then written. DUPLICATE covers only the buckets that the region
reaches, so software must delete an index before it inserts it again.

Otherwise the rule is inserted into every marked bucket, in ascending bucket
number, at the first slot that is empty or holds a higher index. The rules
from that slot on move down one slot, and the rule in slot 7 is lost only if
the bucket was full, which the check above excludes. COUNT is the number of buckets written.

6.3 RULE_DELETE
---------------

All 256 buckets are read in ascending order. Each bucket that holds a valid
rule with the index has the first such rule removed, the rules after it
moved up one slot and slot 7 written with 0. The command ends with OK and
COUNT set, or with NOT_FOUND if no bucket held the index.

6.4 Slots and their cost
------------------------

An update reaches a pipeline memory in a slot that enters the pipeline like
a key and reaches each memory at that memory's stage.

A read uses a bubble, which is an entry slot in which some pipeline takes no
key, and then costs no key. A read is forced after BUBBLE_LIMIT cycles
without a bubble in a pipeline that it may use, and a READ may use only the
pipeline of the copy that CMD names. A forced slot holds ``key_ready`` low
for one cycle, in which every pipeline takes the slot and no key.

A write is always forced, because it needs the same slot in every pipeline.
NODE_WRITE, ACTION_WRITE and each bucket of TABLE_CLEAR take one forced
slot. Every other bucket write is a read-modify-write that takes two forced
slots exactly two cycles apart, with ``key_ready`` high in the cycle between.
The two slots are one forced unit. A forced read is a unit of one slot. The
starts of two forced units, of one command or of two in a row, are at least
PACING cycles apart (a value below 3 acts as 3), with the PACING of the
later unit's command, so a command running with the default of 16 costs at
most 2 of every 16 key slots.

6.5 Ordering of keys and updates
--------------------------------

A key that transfers before a forced write slot sees the table entry as it
was before the write, and a key that transfers after it sees the new entry.
The key between the two slots of a bucket write sees the old bucket. While a
RULE_INSERT, RULE_DELETE or TABLE_CLEAR runs, keys therefore see each bucket
in its old or its new state, bucket by bucket. Reads in bubbles never change
a key's result.

Only one command runs at a time, so two commands never meet on one entry.
An AHB read of any register during a command returns its current value.

7. Resets
=========

Each domain has its own asynchronous active-low reset, synchronized inside by
two flops. Every register of a domain is reset synchronously from that
domain's synchronized reset, except the operand registers, CMD and the
synchronizer flops of the crossings, which have no reset. A reset must be
held low for at least 4 cycles of its own clock, with that clock running.
SRAM contents are never changed by a reset.

7.1 Core reset alone
--------------------

While the synchronized core reset is active:

- ``key_ready`` is low, and no key transfers;
- every key in flight is dropped, and ``res_valid`` is low;
- the root node becomes an empty leaf (bits 63 and 62 set, the rest 0), so
  every key misses until software writes the root again;
- the default action becomes 0;
- a running command is abandoned, possibly half done.

A core reset does not reset IRQ or IRQ_ENABLE. A command that was pending
completes with code ABORTED, which sets IRQ.done and never IRQ.attention.
The core acknowledges a command only once its last write has reached its
memory, so a command that ends with OK has made all of its writes, and a
core reset after the acknowledge changes none of them (the root and the
default action aside, which the reset sets).

Keys may still transfer in the cycle in which ``rst_core_n`` falls and in
the two cycles after it, and are dropped without a result.

The core tells the fabric side that it is ready through a level
(``core_ready``) that is low from the reset until a handshake with the
fabric side is complete. The fabric side, seeing ``core_ready`` low, ends a
pending command with ABORTED, drops its request and then tells the core
that it has seen the reset. Only then does the core raise ``core_ready`` and
accept a new request. The core takes that answer no sooner than 11 core
cycles after its synchronized reset ends, so that an answer still standing
from an earlier reset is never taken for this one. This holds for fabric
periods up to 4.67 core periods. A CMD write while STATUS.core ready is 0
gets ERROR. A request from before the reset is never run after it, also
when a second core reset follows the first closely.

7.2 Fabric reset alone
----------------------

While the synchronized fabric reset is active, the slave's control state is
reset and STATUS, DETAIL, COUNT, IRQ, IRQ_ENABLE, BUBBLE_LIMIT, PACING and
RDATA take their reset values, which clears both IRQ flags and both enable
bits. The operand registers and CMD keep their contents. An AHB transfer
whose address phase falls while the synchronized reset is active is held
with ``ahb_hreadyout`` low until the reset ends, and is then completed as
usual, so the first access after a reset is never lost.

A command that the core has already taken is completed in the core, and its
result is discarded. Its completion sets no IRQ flag. After the reset
STATUS.busy stays 1, and a CMD write gets ERROR, until the core has finished
that command and the handshake is idle. Lookups go on untouched.

7.3 Both resets
---------------

With both resets active together, each side behaves as above. The handshake
is idle once both are released.

8. Derivative cls_slice_p1
==========================

``cls_slice_p1`` is the slice with one lane and one lookup pipeline
(``PIPES`` = 1), for a part that serves two 400G ports (1.19 Gpps).
Sections 1 to 7 hold for it with ``PIPES`` = 1, and this section gives
what that means where the two differ.

8.1 Ports
---------

The ports of ``cls_slice_p1`` are listed below with their bits. Clock and
use are those of section 2.

========================================================  =====  ==============
Port                                                      Dir    Bits
========================================================  =====  ==============
``clk_core``, ``rst_core_n``                              in     1 each
``key_valid``                                             in     [0:0]
``key_tuple``                                             in     [103:0]
``key_tag``                                               in     [15:0]
``key_ready``                                             out    1
``res_valid``, ``res_hit``                                out    [0:0] each
``res_tag``                                               out    [15:0]
``res_index``                                             out    [9:0]
``res_action``                                            out    [31:0]
``clk_fabric``, ``rst_fabric_n``                          in     1 each
``ahb_*`` and ``upd_irq``                                 both   as section 2
``scan_en``                                               in     1
``scan_in``                                               in     [14:0]
``scan_out``                                              out    [14:0]
========================================================  =====  ==============

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i, whose clock
domain is given in section 8.5 of the specification.

8.2 Registers
-------------

CONFIG reads 0x0000_1201, which is ``PIPES`` = 1 in bits 1:0 and
``LATENCY`` = 18 in bits 12:8. ID and every other register read as in
section 5. CMD[12] is stored and read back, but READ returns the entry of
the one copy whatever its value.

8.3 Keys, results and updates
-----------------------------

Every key transfers on lane 0 and goes to pipeline 0, and its result is
presented on lane 0 in cycle n + 18 for a key that transferred in cycle
n, within the 20-cycle limit of the parser's header FIFO. ``key_ready``
is high in every cycle except those of section 3.4, so the derivative
takes one key per cycle, 1.41 Gkeys/s at 1.41 GHz, less one key for each
forced slot.

Writes are forced as section 6.4 gives and reach the one copy. A bubble
is a cycle in which no key transfers, so a read is forced only after
BUBBLE_LIMIT cycles with a key in each. The resets of section 7 are
unchanged.

The throughput goal of the sign-off configuration is at least 1,380 Mpps
on the testbench's workload, taken as the bench's keys per 1,000 cycles
over the period, above the 1.19 Gpps of two 400G ports. At 709 ps it
needs at least 979 keys in 1,000 cycles (978 give 1,379.4 Mpps), so no
more than 21 slots in 1,000 may be forced.
