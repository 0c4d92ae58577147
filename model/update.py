# ---------------------------------------------------------------------------
# update.py : update commands and core reset
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from classify import Tables
from formats import (BUCKETS, EMPTY_LEAF_WORD, IRQ_ATTENTION, IRQ_DONE, LAST_LEVEL,
                     LEVEL_ADDRESS_BITS, RULE_BITS, SLOTS, Node, Rule, bits,
                     detail_word, rule_index, rule_valid)

# ---------------------------------------------------------------------------
# Opcodes, targets and status codes
# ---------------------------------------------------------------------------

NODE_WRITE    = 1
ACTION_WRITE  = 2
RULE_WRITE    = 3
RULE_INSERT   = 4
RULE_DELETE   = 5
TABLE_CLEAR   = 6
READ          = 7
DEFAULT_WRITE = 8

READ_RULE           = 6
READ_ACTION         = 7
READ_DEFAULT_ACTION = 8

OK          = 0
FULL        = 1
DUPLICATE   = 2
EMPTY_LEAF  = 3
NOT_FOUND   = 4
ABORTED     = 5
BAD_COMMAND = 6

CODE_NAMES = {OK: "OK", FULL: "FULL", DUPLICATE: "DUPLICATE",
              EMPTY_LEAF: "EMPTY_LEAF", NOT_FOUND: "NOT_FOUND",
              ABORTED: "ABORTED", BAD_COMMAND: "BAD_COMMAND"}

# Codes after which software recuts the tree
ATTENTION_CODES = (FULL, EMPTY_LEAF)


@dataclass(frozen=True)
class Status:
    code:   int = OK
    detail: int = 0
    count:  int = 0
    rdata:  int | None = None      # READ only, None leaves RDATA unchanged

    @property
    def name(self):
        return CODE_NAMES[self.code]

    # IRQ flags that the completion sets; clearing them is left to software
    @property
    def irq(self):
        return IRQ_DONE | (IRQ_ATTENTION if self.code in ATTENTION_CODES else 0)


# ---------------------------------------------------------------------------
# Region of a rule on one cut
# ---------------------------------------------------------------------------

def cut_region(rule, cut):
    """Index range [lo, hi] of the cut that the rule can reach, or None."""
    count = cut.log2count
    position = cut.position
    mask = (1 << count) - 1
    if count == 0:
        return 0, 0

    if cut.field in (0, 1):
        value, length = ((rule.src_ip, rule.src_len) if cut.field == 0
                         else (rule.dst_ip, rule.dst_len))
        length = min(length, 32)
        fixed = min(max(position + count - (32 - length), 0), count)
        free = count - fixed
        lo = ((value >> position) & mask) & ~((1 << free) - 1)
        return lo, lo | ((1 << free) - 1)

    if cut.field == 2:
        if rule.protocol_any:
            return 0, mask
        index = (rule.protocol >> position) & mask
        return index, index

    if cut.field in (3, 4):
        low, high = ((rule.src_port_low, rule.src_port_high) if cut.field == 3
                     else (rule.dst_port_low, rule.dst_port_high))
        if (low >> (position + count)) != (high >> (position + count)):
            return 0, mask
        lo = (low >> position) & mask
        hi = (high >> position) & mask
        if lo > hi:
            return None
        return lo, hi

    return 0, mask


def covered_children(rule, node):
    """Child offsets that the rule reaches, index0 outer and index1 inner, ascending."""
    region0 = cut_region(rule, node.cut0)
    region1 = cut_region(rule, node.cut1)
    if region0 is None or region1 is None:
        return []
    offsets = []
    for index0 in range(region0[0], region0[1] + 1):
        for index1 in range(region1[0], region1[1] + 1):
            offsets.append((index0 << node.cut1.log2count) | index1)
    return offsets


def region_walk(tables, rule):
    """Return (first empty leaf as (level, address) or None, set of buckets reached)."""
    marked = set()
    visited = set()

    # A node's result does not depend on the path to it, so each node is
    # walked once. The first empty leaf in walk order is still the first found.
    def visit(level, address):
        if (level, address) in visited:
            return None
        visited.add((level, address))
        node = Node.decode(tables.node(level, address))
        if node.leaf or level == LAST_LEVEL:
            if node.empty:
                return level, address
            marked.add(node.leaf_pointer)
            return None
        width = LEVEL_ADDRESS_BITS[level + 1]
        for offset in covered_children(rule, node):
            child = (node.child_base + offset) & ((1 << width) - 1)
            empty = visit(level + 1, child)
            if empty is not None:
                return empty
        return None

    empty = visit(0, 0)
    return empty, marked


# ---------------------------------------------------------------------------
# Bucket edits
# ---------------------------------------------------------------------------

def holds_index(slots, index):
    return any(rule_valid(word) and rule_index(word) == index for word in slots)


def is_full(slots):
    return all(rule_valid(word) for word in slots)


def insert_into(slots, word):
    index = rule_index(word)
    for slot in range(SLOTS):
        if not rule_valid(slots[slot]) or rule_index(slots[slot]) > index:
            return slots[:slot] + [word] + slots[slot:SLOTS - 1]
    return list(slots)


def delete_from(slots, index):
    for slot in range(SLOTS):
        if rule_valid(slots[slot]) and rule_index(slots[slot]) == index:
            return slots[:slot] + slots[slot + 1:] + [0]
    return list(slots)


# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------

class Slice:
    """Tables as the update engine sees them. Every copy holds the same entries."""

    def __init__(self, tables=None):
        self.tables = tables if tables is not None else Tables()

    # Register level: CMD with the operand registers that the opcode reads
    def execute(self, opcode, level=0, copy=0, addr=0, action=0, node=0, rule=0):
        index = bits(addr, 0, 10)
        bucket = bits(addr, 16, 8)
        slot = bits(addr, 24, 3)

        if opcode == NODE_WRITE:
            if level > LAST_LEVEL:
                return Status(BAD_COMMAND)
            self.tables.set_node(level, self._node_address(level, addr), node)
            return Status(OK)

        if opcode == ACTION_WRITE:
            self.tables.actions[index] = action
            return Status(OK)

        if opcode == RULE_WRITE:
            self.tables.buckets[bucket][slot] = rule
            return Status(OK)

        if opcode == RULE_INSERT:
            return self.insert(rule)

        if opcode == RULE_DELETE:
            return self.delete(index)

        if opcode == TABLE_CLEAR:
            self.tables.buckets = [[0] * SLOTS for _ in range(BUCKETS)]
            return Status(OK, count=BUCKETS)

        if opcode == READ:
            return self.read(level, addr)

        if opcode == DEFAULT_WRITE:
            self.tables.default_action = action
            return Status(OK)

        return Status(BAD_COMMAND)

    @staticmethod
    def _node_address(level, addr):
        if level == 0:
            return 0
        return bits(addr, 0, LEVEL_ADDRESS_BITS[level])

    def read(self, target, addr):
        if target <= LAST_LEVEL:
            data = self.tables.node(target, self._node_address(target, addr))
        elif target == READ_RULE:
            data = self.tables.buckets[bits(addr, 16, 8)][bits(addr, 24, 3)]
        elif target == READ_ACTION:
            data = self.tables.actions[bits(addr, 0, 10)]
        elif target == READ_DEFAULT_ACTION:
            data = self.tables.default_action
        else:
            return Status(BAD_COMMAND)
        return Status(OK, rdata=data & ((1 << RULE_BITS) - 1))

    def insert(self, word):
        empty, marked = region_walk(self.tables, Rule.decode(word))
        if empty is not None:
            level, address = empty
            return Status(EMPTY_LEAF, detail=detail_word(level=level, address=address))

        # Checks in ascending bucket order, DUPLICATE ahead of FULL in one bucket
        index = rule_index(word)
        for bucket in sorted(marked):
            slots = self.tables.buckets[bucket]
            if holds_index(slots, index):
                return Status(DUPLICATE, detail=detail_word(bucket=bucket))
            if is_full(slots):
                return Status(FULL, detail=detail_word(bucket=bucket))

        for bucket in sorted(marked):
            self.tables.buckets[bucket] = insert_into(self.tables.buckets[bucket], word)
        return Status(OK, count=len(marked))

    def delete(self, index):
        written = 0
        for bucket in range(BUCKETS):
            slots = self.tables.buckets[bucket]
            if holds_index(slots, index):
                self.tables.buckets[bucket] = delete_from(slots, index)
                written += 1
        if written == 0:
            return Status(NOT_FOUND)
        return Status(OK, count=written)

    # Command shorthands
    def node_write(self, level, address, node):
        return self.execute(NODE_WRITE, level=level, addr=address, node=node)

    def action_write(self, index, action):
        return self.execute(ACTION_WRITE, addr=index, action=action)

    def rule_write(self, bucket, slot, rule):
        return self.execute(RULE_WRITE, addr=(slot << 24) | (bucket << 16), rule=rule)

    def rule_insert(self, rule):
        return self.execute(RULE_INSERT, rule=rule)

    def rule_delete(self, index):
        return self.execute(RULE_DELETE, addr=index)

    def table_clear(self):
        return self.execute(TABLE_CLEAR)

    def default_write(self, action):
        return self.execute(DEFAULT_WRITE, action=action)

    def read_entry(self, target, address=0, bucket=0, slot=0, copy=0):
        return self.execute(READ, level=target, copy=copy,
                            addr=(slot << 24) | (bucket << 16) | address)

    # Core reset. A command that was running ends with ABORTED. Its effect is
    # undefined, so the model leaves the tables as they are.
    def core_reset(self, during_command=False):
        self.tables.root = EMPTY_LEAF_WORD
        self.tables.default_action = 0
        return Status(ABORTED) if during_command else None
