# ---------------------------------------------------------------------------
# formats.py : key, rule, node, bucket and result words
# ---------------------------------------------------------------------------

from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

KEY_BITS    = 104
RULE_BITS   = 160
NODE_BITS   = 64
ACTION_BITS = 32
SLOTS       = 8
BUCKETS     = 256
RULES       = 1024

# Key fields in node field-code order: src IP, dst IP, protocol, src port, dst port
FIELD_NAMES  = ("src_ip", "dst_ip", "protocol", "src_port", "dst_port")
FIELD_WIDTHS = (32, 32, 8, 16, 16)

# Nodes per level, root first, and the address width of each level
LEVEL_NODES = (1, 256, 256, 512, 512, 512)
LEVEL_ADDRESS_BITS = (0, 8, 8, 9, 9, 9)
LAST_LEVEL = 5

EMPTY_LEAF_WORD = 0xC000000000000000


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def put(value, lsb, width):
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit in {width} bits")
    return value << lsb


# ---------------------------------------------------------------------------
# Key
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Key:
    src_ip:   int = 0
    dst_ip:   int = 0
    protocol: int = 0
    src_port: int = 0
    dst_port: int = 0

    # Field codes above 4 read as 0 here. The hardware result is undefined.
    def field(self, code):
        if code >= len(FIELD_NAMES):
            return 0
        return getattr(self, FIELD_NAMES[code])

    def encode(self):
        return (put(self.src_ip, 72, 32) | put(self.dst_ip, 40, 32)
                | put(self.protocol, 32, 8) | put(self.src_port, 16, 16)
                | put(self.dst_port, 0, 16))

    @classmethod
    def decode(cls, word):
        return cls(src_ip=bits(word, 72, 32), dst_ip=bits(word, 40, 32),
                   protocol=bits(word, 32, 8), src_port=bits(word, 16, 16),
                   dst_port=bits(word, 0, 16))


# ---------------------------------------------------------------------------
# Rule
# ---------------------------------------------------------------------------

def prefix_match(rule_address, length, key_address):
    length = min(length, 32)
    if length == 0:
        return True
    shift = 32 - length
    return (rule_address >> shift) == (key_address >> shift)


@dataclass(frozen=True)
class Rule:
    src_ip:        int = 0
    src_len:       int = 0
    dst_ip:        int = 0
    dst_len:       int = 0
    protocol:      int = 0
    protocol_any:  int = 1
    src_port_low:  int = 0
    src_port_high: int = 0xFFFF
    dst_port_low:  int = 0
    dst_port_high: int = 0xFFFF
    index:         int = 0
    valid:         int = 1

    def matches(self, key):
        return (bool(self.valid)
                and prefix_match(self.src_ip, self.src_len, key.src_ip)
                and prefix_match(self.dst_ip, self.dst_len, key.dst_ip)
                and (self.protocol_any == 1 or self.protocol == key.protocol)
                and self.src_port_low <= key.src_port <= self.src_port_high
                and self.dst_port_low <= key.dst_port <= self.dst_port_high)

    def encode(self):
        return (put(self.src_ip, 128, 32) | put(self.src_len, 122, 6)
                | put(self.dst_ip, 90, 32) | put(self.dst_len, 84, 6)
                | put(self.protocol, 76, 8) | put(self.protocol_any, 75, 1)
                | put(self.src_port_low, 59, 16) | put(self.src_port_high, 43, 16)
                | put(self.dst_port_low, 27, 16) | put(self.dst_port_high, 11, 16)
                | put(self.index, 1, 10) | put(self.valid, 0, 1))

    @classmethod
    def decode(cls, word):
        return cls(src_ip=bits(word, 128, 32), src_len=bits(word, 122, 6),
                   dst_ip=bits(word, 90, 32), dst_len=bits(word, 84, 6),
                   protocol=bits(word, 76, 8), protocol_any=bits(word, 75, 1),
                   src_port_low=bits(word, 59, 16), src_port_high=bits(word, 43, 16),
                   dst_port_low=bits(word, 27, 16), dst_port_high=bits(word, 11, 16),
                   index=bits(word, 1, 10), valid=bits(word, 0, 1))


def rule_index(word):
    return bits(word, 1, 10)


def rule_valid(word):
    return bits(word, 0, 1)


# ---------------------------------------------------------------------------
# Node
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Cut:
    field:     int = 0
    position:  int = 0
    log2count: int = 0

    def index(self, key):
        return (key.field(self.field) >> self.position) & ((1 << self.log2count) - 1)


@dataclass(frozen=True)
class Node:
    leaf:         int = 0
    empty:        int = 0
    cut0:         Cut = Cut()
    cut1:         Cut = Cut()
    child_base:   int = 0
    leaf_pointer: int = 0
    reserved:     int = 0

    def encode(self):
        return (put(self.leaf, 63, 1) | put(self.empty, 62, 1)
                | put(self.cut0.field, 59, 3) | put(self.cut0.position, 54, 5)
                | put(self.cut0.log2count, 51, 3)
                | put(self.cut1.field, 48, 3) | put(self.cut1.position, 43, 5)
                | put(self.cut1.log2count, 40, 3)
                | put(self.child_base, 31, 9) | put(self.leaf_pointer, 23, 8)
                | put(self.reserved, 0, 23))

    @classmethod
    def decode(cls, word):
        return cls(leaf=bits(word, 63, 1), empty=bits(word, 62, 1),
                   cut0=Cut(bits(word, 59, 3), bits(word, 54, 5), bits(word, 51, 3)),
                   cut1=Cut(bits(word, 48, 3), bits(word, 43, 5), bits(word, 40, 3)),
                   child_base=bits(word, 31, 9), leaf_pointer=bits(word, 23, 8),
                   reserved=bits(word, 0, 23))


def leaf_node(bucket):
    return Node(leaf=1, leaf_pointer=bucket)


def inner_node(cut0, cut1, child_base):
    return Node(cut0=cut0, cut1=cut1, child_base=child_base)


# ---------------------------------------------------------------------------
# Bucket
# ---------------------------------------------------------------------------

def encode_bucket(slots):
    if len(slots) != SLOTS:
        raise ValueError("a bucket has eight slots")
    word = 0
    for slot, rule in enumerate(slots):
        word |= put(rule, RULE_BITS * slot, RULE_BITS)
    return word


def decode_bucket(word):
    return [bits(word, RULE_BITS * slot, RULE_BITS) for slot in range(SLOTS)]


# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Result:
    hit:    int = 0
    index:  int = 0
    action: int = 0

    # Expected-result line of the test cases: {hit 4, index 12, action 32}
    def encode(self):
        return put(self.hit, 44, 4) | put(self.index, 32, 12) | put(self.action, 0, 32)

    @classmethod
    def decode(cls, word):
        return cls(hit=bits(word, 44, 4), index=bits(word, 32, 12),
                   action=bits(word, 0, 32))


# ---------------------------------------------------------------------------
# Register fields
# ---------------------------------------------------------------------------

# "CLS" and the interface revision, 1 up to release 1.1 and 2 from 1.2
ID_WORD  = 0x434C5302
REVISION = ID_WORD & 0xFF

IRQ_DONE      = 1 << 0
IRQ_ATTENTION = 1 << 1

def cmd_word(opcode, level=0, copy=0):
    return put(opcode, 0, 4) | put(level, 8, 4) | put(copy, 12, 1)


def addr_word(index=0, bucket=0, slot=0):
    return put(index, 0, 10) | put(bucket, 16, 8) | put(slot, 24, 3)


def detail_word(bucket=0, level=0, address=0):
    return put(bucket, 0, 8) | put(level, 8, 3) | put(address, 16, 9)
