#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : self-tests of the reference model
# ---------------------------------------------------------------------------

import functools
import random
import sys
import traceback
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import gen_cases                                              # noqa: E402
from builder import build                                     # noqa: E402
from classify import Tables, classify, linear_search, walk    # noqa: E402
from formats import (EMPTY_LEAF_WORD, ID_WORD, IRQ_ATTENTION, IRQ_DONE,  # noqa: E402
                     REVISION, Cut, Key, Node, Result, Rule, decode_bucket,
                     encode_bucket, inner_node, leaf_node)
from update import (ABORTED, BAD_COMMAND, DUPLICATE, EMPTY_LEAF, FULL,  # noqa: E402
                    NOT_FOUND, OK, READ, Slice, cut_region)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# ---------------------------------------------------------------------------
# Utilities
# ---------------------------------------------------------------------------

def load(tree, actions=None):
    """Program a tree through NODE_WRITE and RULE_WRITE, as software does."""
    device = Slice()
    for (level, address), word in sorted(tree.nodes.items()):
        check(device.node_write(level, address, word).code == OK, "NODE_WRITE failed")
    for bucket, slot, word in tree.bucket_lines():
        check(device.rule_write(bucket, slot, word).code == OK, "RULE_WRITE failed")
    for index, action in enumerate(actions or []):
        device.action_write(index, action)
    return device


def load_nodes(tree):
    device = Slice()
    for (level, address), word in sorted(tree.nodes.items()):
        device.node_write(level, address, word)
    return device


def buckets_of(tree):
    return [words + [0] * (8 - len(words)) for words in tree.buckets]


def rule_set(seed, count=40, profile=gen_cases.MIXED, **options):
    rules = gen_cases.random_rules(random.Random(seed), count, profile)
    return rules, build(rules, **options)


RULE_SETS = [
    (11, 40, gen_cases.MIXED, dict()),
    (12, 60, gen_cases.MIXED, dict(max_bits=2)),
    (13, 30, gen_cases.NESTED, dict(leaf_size=2, max_bits=1)),
    (14, 30, gen_cases.WILD, dict(max_bits=3)),
    (15, 120, gen_cases.MIXED, dict(max_bits=3)),
    (16, 20, gen_cases.MIXED, dict(root_cuts=(Cut(1, 29, 3), Cut(2, 0, 1)))),
]


@functools.cache
def built_sets():
    sets = []
    for seed, count, profile, options in RULE_SETS:
        for attempt in range(seed, seed + 50):
            try:
                sets.append((attempt, *rule_set(attempt, count, profile, **options)))
                break
            except gen_cases.BuildError:
                continue
        else:
            raise AssertionError(f"no buildable rule set from seed {seed}")
    return sets


def buildable_sets():
    """(seed, (rng, rules, tree)) with a fresh generator for each caller."""
    for seed, rules, tree in built_sets():
        yield seed, (random.Random(seed * 1009), rules, tree)


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

@test
def formats_round_trip():
    rng = random.Random(1)
    for _ in range(500):
        key = Key.decode(rng.getrandbits(104))
        check(Key.decode(key.encode()) == key, "key")
        word = rng.getrandbits(160)
        check(Rule.decode(word).encode() == word, "rule")
        word = rng.getrandbits(64)
        check(Node.decode(word).encode() == word, "node")
        slots = [rng.getrandbits(160) for _ in range(8)]
        check(decode_bucket(encode_bucket(slots)) == slots, "bucket")
        result = Result(rng.getrandbits(1), rng.getrandbits(10), rng.getrandbits(32))
        check(Result.decode(result.encode()) == result, "result")


@test
def identification():
    check((ID_WORD >> 8).to_bytes(3, "big") == b"CLS", f"ID {ID_WORD:#010x}")
    check(REVISION == 2, f"revision {REVISION} for release 1.2")


@test
def field_positions():
    key = Key(src_ip=0x01020304, dst_ip=0x05060708, protocol=0x09,
              src_port=0x0A0B, dst_port=0x0C0D)
    check(key.encode() == 0x01020304_05060708_09_0A0B_0C0D, "key layout")
    rule = Rule(src_ip=0xFFFFFFFF, src_len=0, dst_ip=0, dst_len=0, protocol=0,
                protocol_any=0, src_port_low=0, src_port_high=0,
                dst_port_low=0, dst_port_high=0, index=0x3FF, valid=1)
    check(rule.encode() == (0xFFFFFFFF << 128) | (0x3FF << 1) | 1, "rule layout")
    check(EMPTY_LEAF_WORD == Node(leaf=1, empty=1).encode(), "empty leaf")
    check(leaf_node(0xA5).encode() == (1 << 63) | (0xA5 << 23), "leaf layout")
    node = inner_node(Cut(4, 14, 2), Cut(2, 0, 1), 10).encode()
    check(node == (4 << 59) | (14 << 54) | (2 << 51) | (2 << 48) | (1 << 40) | (10 << 31),
          "inner node layout")


@test
def rule_match_edges():
    rule = Rule(src_ip=0x0A000000, src_len=8, dst_ip=0xC0A80101, dst_len=40,
                protocol=6, protocol_any=0, src_port_low=1000, src_port_high=2000,
                dst_port_low=80, dst_port_high=80, index=3)
    key = Key(0x0AFFFFFF, 0xC0A80101, 6, 1000, 80)
    check(rule.matches(key), "inside")
    check(rule.matches(Key(0x0A000000, 0xC0A80101, 6, 2000, 80)), "upper port edge")
    check(not rule.matches(Key(0x0B000000, 0xC0A80101, 6, 1000, 80)), "src prefix")
    check(not rule.matches(Key(0x0A000000, 0xC0A80100, 6, 1000, 80)), "length above 32")
    check(not rule.matches(Key(0x0A000000, 0xC0A80101, 17, 1000, 80)), "protocol")
    check(not rule.matches(Key(0x0A000000, 0xC0A80101, 6, 999, 80)), "port below")
    check(not Rule(index=1, valid=0).matches(key), "invalid rule")
    check(Rule(index=1).matches(Key.decode(random.Random(2).getrandbits(104))), "wildcard")


# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

@test
def walk_example():
    tables = Tables()
    tables.root = inner_node(Cut(4, 14, 2), Cut(2, 0, 1), 10).encode()
    tables.set_node(1, 14, leaf_node(7).encode())
    ended = walk(tables, Key(dst_port=0x8050, protocol=6))
    check(ended.path == [(0, 0), (1, 14)], f"path {ended.path}")
    check(ended.bucket == 7, "bucket")


@test
def child_address_wraps():
    tables = Tables()
    tables.root = inner_node(Cut(4, 0, 4), Cut(), 250).encode()
    tables.set_node(1, 4, inner_node(Cut(4, 0, 4), Cut(), 252).encode())
    tables.set_node(2, 6, inner_node(Cut(4, 0, 4), Cut(), 510).encode())
    tables.set_node(3, 8, leaf_node(1).encode())
    ended = walk(tables, Key(dst_port=10))
    check(ended.path == [(0, 0), (1, 4), (2, 6), (3, 8)], f"path {ended.path}")


@test
def last_level_ends_walk():
    tables = Tables()
    tables.root = inner_node(Cut(), Cut(), 0).encode()
    for level in range(1, 5):
        tables.set_node(level, 0, inner_node(Cut(), Cut(), 0).encode())

    # L5 inner node with its leaf bit clear still names a bucket
    tables.set_node(5, 0, Node(leaf=0, empty=0, leaf_pointer=9).encode())
    ended = walk(tables, Key())
    check(len(ended.path) == 6 and ended.bucket == 9, "L5 must end the walk")
    tables.set_node(5, 0, Node(leaf=0, empty=1, leaf_pointer=9).encode())
    check(walk(tables, Key()).bucket is None, "empty L5 must miss")

    # Inner node with the empty bit is walked
    tables.set_node(2, 0, Node(leaf=0, empty=1).encode())
    check(len(walk(tables, Key()).path) == 6, "empty inner node must be walked")


@test
def bucket_first_hit():
    tables = Tables()
    tables.root = leaf_node(3).encode()
    wide = Rule(index=40)
    narrow = Rule(protocol=6, protocol_any=0, index=2)
    tables.buckets[3] = [Rule(index=1, valid=0).encode(), wide.encode(), narrow.encode()] + [0] * 5
    tables.actions[40] = 0x40
    tables.actions[2] = 0x2
    tables.default_action = 0xDEAD
    check(classify(tables, Key(protocol=6)) == Result(1, 40, 0x40), "first slot wins")
    tables.root = EMPTY_LEAF_WORD
    check(classify(tables, Key(protocol=6)) == Result(0, 0, 0xDEAD), "empty leaf misses")


@test
def walk_matches_linear_search():
    for seed, (rng, rules, tree) in buildable_sets():
        actions = [rng.randrange(1 << 32) for _ in range(1024)]
        tables = tree.tables(actions, default_action=0x5A5A5A5A)
        keys = gen_cases.random_keys(rng, rules, count=1500)
        hits = 0
        for key in keys:
            golden = linear_search(rules, key, actions, 0x5A5A5A5A)
            hits += golden.hit
            got = classify(tables, key)
            check(got == golden, f"seed {seed} key {key.encode():026x}: {got} != {golden}")
        check(hits >= 0.7 * len(keys), f"seed {seed}: only {hits} hits")


@test
def packed_buckets():
    rng = random.Random(9)
    rules = [Rule(dst_ip=rng.getrandbits(32), dst_len=32, index=index) for index in range(300)]
    tree = build(rules, leaf_size=1, max_bits=4)
    check(len(tree.buckets) <= 256 and min(tree.leaves) > 1, "leaves must share buckets")
    actions = [rng.randrange(1 << 32) for _ in range(1024)]
    tables = tree.tables(actions)
    for key in gen_cases.random_keys(rng, rules, count=1000):
        check(classify(tables, key) == linear_search(rules, key, actions), f"key {key}")
    device = load_nodes(tree)
    for rule in reversed(rules):
        check(device.rule_insert(rule.encode()).code == OK, f"insert {rule.index}")
    check(device.tables.buckets[:len(tree.buckets)] == buckets_of(tree), "packed buckets differ")


# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

@test
def region_examples():
    rule = Rule(src_ip=0x0A800000, src_len=9, dst_ip=0xC0A80100, dst_len=24,
                protocol=17, protocol_any=0,
                src_port_low=0x1000, src_port_high=0x2FFF,
                dst_port_low=0x00FF, dst_port_high=0x0100, index=5)
    cases = [
        (Cut(0, 28, 4), (0x0, 0x0)),     # bits 31:28 of 10.128/9
        (Cut(0, 22, 3), (0x2, 0x3)),     # bits 24:23 are 01, bit 22 free
        (Cut(0, 0, 8),  (0x00, 0xFF)),   # below the prefix
        (Cut(1, 6, 3),  (0x4, 0x7)),     # bits 8:6, only bit 8 in the /24
        (Cut(2, 4, 2),  (0x1, 0x1)),     # 17 is 0b10001
        (Cut(3, 12, 2), (0x1, 0x2)),     # same bits above the window
        (Cut(3, 8, 4),  (0x0, 0xF)),     # 0x1000 and 0x2FFF differ above bit 11
        (Cut(4, 0, 8),  (0x0, 0xFF)),    # 0x00FF and 0x0100 differ at bit 8
        (Cut(4, 9, 3),  (0x0, 0x0)),
        (Cut(5, 0, 2),  (0x0, 0x3)),
        (Cut(3, 0, 0),  (0x0, 0x0)),
    ]
    for cut, expected in cases:
        check(cut_region(rule, cut) == expected, f"{cut}: {cut_region(rule, cut)} != {expected}")
    check(cut_region(Rule(protocol_any=1), Cut(2, 5, 3)) == (0, 7), "protocol wildcard")
    empty = Rule(src_port_low=0x0012, src_port_high=0x0010)
    check(cut_region(empty, Cut(3, 0, 8)) is None, "low above high")


@test
def range_wrapping_just_above_cut():
    """Ends that differ only at the bit above an even cut reach every child."""
    rule = Rule(dst_port_low=0x3F00, dst_port_high=0x4100, index=150)
    check(cut_region(rule, Cut(4, 12, 2)) == (0, 3), f"{cut_region(rule, Cut(4, 12, 2))}")
    device = Slice()
    device.table_clear()
    for leaf in range(4):
        device.node_write(1, leaf, leaf_node(12 + leaf).encode())
    device.node_write(0, 0, inner_node(Cut(4, 12, 2), Cut(), 0).encode())
    status = device.rule_insert(rule.encode())
    check((status.code, status.count) == (OK, 4), f"got {status}, expected OK in 4 buckets")
    for port in (0x3F00, 0x3FFF, 0x4000, 0x4100):
        result = classify(device.tables, Key(dst_port=port))
        check(result.hit and result.index == 150, f"dst port {port:#x}: {result}")


@test
def region_covers_every_match():
    rng = random.Random(3)
    for _ in range(3000):
        rule = gen_cases.random_rule(rng, 1, rng.choice([gen_cases.MIXED, gen_cases.WILD]))
        key = gen_cases.key_inside(rng, rule)
        code = rng.randrange(5)
        width = (32, 32, 8, 16, 16)[code]
        count = rng.randint(1, min(8, width))
        cut = Cut(code, rng.randint(0, width - count), count)
        lo, hi = cut_region(rule, cut)
        check(lo <= cut.index(key) <= hi, f"{rule} {key} {cut}")


# ---------------------------------------------------------------------------
# Updates
# ---------------------------------------------------------------------------

@test
def insert_reproduces_builder():
    for seed, (rng, rules, tree) in buildable_sets():
        for _ in range(3):
            device = load_nodes(tree)
            check(device.table_clear().count == 256, "TABLE_CLEAR count")
            order = list(rules)
            rng.shuffle(order)
            for rule in order:
                status = device.rule_insert(rule.encode())
                check(status.code == OK, f"seed {seed} insert {rule.index}: {status.name}")
            check(device.tables.buckets[:len(tree.buckets)] == buckets_of(tree),
                  f"seed {seed}: buckets differ from the builder's")
            check(not any(map(any, device.tables.buckets[len(tree.buckets):])),
                  f"seed {seed}: unused bucket written")


@test
def delete_reinsert_round_trip():
    for seed, (rng, rules, tree) in buildable_sets():
        device = load(tree)
        before = [list(slots) for slots in device.tables.buckets]
        for rule in rng.sample(rules, min(10, len(rules))):
            holders = sum(1 for slots in buckets_of(tree) if rule.encode() in slots)
            status = device.rule_delete(rule.index)
            check(status.code == OK and status.count == holders,
                  f"seed {seed} delete {rule.index}: {status}")
            check(device.rule_delete(rule.index).code == NOT_FOUND, "second delete")
            status = device.rule_insert(rule.encode())
            check(status.code == OK and status.count == holders,
                  f"seed {seed} reinsert {rule.index}: {status}")
        check(device.tables.buckets == before, f"seed {seed}: round trip changed buckets")


@test
def slot_order():
    device = Slice()
    device.node_write(0, 0, leaf_node(4).encode())
    for index in (9, 3, 7, 1):
        check(device.rule_insert(Rule(index=index).encode()).count == 1, "insert count")
    indices = [Rule.decode(word).index for word in device.tables.buckets[4][:4]]
    check(indices == [1, 3, 7, 9], f"order {indices}")
    device.rule_delete(3)
    slots = device.tables.buckets[4]
    check([Rule.decode(word).index for word in slots[:3]] == [1, 7, 9], "moved up")
    check(slots[3:] == [0] * 5, "tail cleared")

    # Slot 7 is cleared when a full bucket loses a rule
    for index in (20, 21, 22, 23, 24):
        device.rule_insert(Rule(index=index).encode())
    check(all(word & 1 for word in device.tables.buckets[4]), "bucket full")
    device.rule_delete(1)
    check(device.tables.buckets[4][7] == 0, "slot 7 cleared")


def two_bucket_tree(device):
    """Root cutting protocol bit 0: even protocols to bucket 5, odd to bucket 2."""
    device.node_write(0, 0, inner_node(Cut(2, 0, 1), Cut(), 0).encode())
    device.node_write(1, 0, leaf_node(5).encode())
    device.node_write(1, 1, leaf_node(2).encode())


@test
def status_codes():
    seen = set()

    def expect(status, code, detail=0, count=0):
        check((status.code, status.detail, status.count) == (code, detail, count),
              f"got {status}, expected code {code} detail {detail:#x} count {count}")
        flags = IRQ_DONE | (IRQ_ATTENTION if code in (FULL, EMPTY_LEAF) else 0)
        check(status.irq == flags, f"{status.name} sets IRQ {status.irq:#x}, expected {flags:#x}")
        seen.add(code)

    device = Slice()
    two_bucket_tree(device)
    for index in range(8):
        expect(device.rule_insert(Rule(index=10 + index).encode()), OK, count=2)
    expect(device.rule_insert(Rule(index=30).encode()), FULL, detail=2)
    expect(device.rule_insert(Rule(index=10, protocol=2, protocol_any=0).encode()),
           DUPLICATE, detail=5)

    # One bucket both full and holding the index reports DUPLICATE
    expect(device.rule_insert(Rule(index=12).encode()), DUPLICATE, detail=2)
    device.rule_delete(17)
    expect(device.rule_insert(Rule(index=40, protocol=3, protocol_any=0).encode()), OK, count=1)
    expect(device.rule_insert(Rule(index=11).encode()), DUPLICATE, detail=2)
    expect(device.rule_delete(999), NOT_FOUND)
    expect(device.rule_delete(40), OK, count=1)

    # First empty leaf in walk order: L2 node 0x101 under L1 node 1
    device.node_write(1, 1, inner_node(Cut(4, 0, 2), Cut(), 0x100).encode())
    device.node_write(2, 0x100, leaf_node(2).encode())
    device.node_write(2, 0x101, EMPTY_LEAF_WORD)
    device.node_write(2, 0x102, EMPTY_LEAF_WORD)
    device.node_write(2, 0x103, leaf_node(2).encode())
    expect(device.rule_insert(Rule(index=50).encode()), EMPTY_LEAF, detail=(2 << 8) | (0x01 << 16))
    expect(device.rule_insert(Rule(index=50, protocol=1, protocol_any=0,
                                   dst_port_low=3, dst_port_high=3).encode()), OK, count=1)

    # Bad opcodes, levels and targets change nothing
    before = device.tables.copy()
    for opcode in (0, 9, 10, 15):
        expect(device.execute(opcode, addr=0, rule=Rule(index=3).encode()), BAD_COMMAND)
    expect(device.execute(1, level=6, addr=0, node=0), BAD_COMMAND)
    expect(device.execute(READ, level=9), BAD_COMMAND)
    check(device.tables == before, "BAD_COMMAND changed a table")

    expect(device.core_reset(during_command=True), ABORTED)
    check(seen == {OK, FULL, DUPLICATE, EMPTY_LEAF, NOT_FOUND, ABORTED, BAD_COMMAND},
          f"codes seen {sorted(seen)}")


@test
def read_targets():
    device = Slice()
    device.node_write(0, 0x1FF, 0x1234)
    device.node_write(1, 0x1AB, 0x5678)
    device.node_write(3, 0x1AB, 0x9ABC)
    device.action_write(0x3FF, 0xCAFEF00D)
    device.rule_write(0xFE, 7, Rule(index=77).encode())
    device.default_write(0x77)
    check(device.tables.node(1, 0xAB) == 0x5678, "L1 takes ADDR[7:0]")
    check(device.read_entry(0, address=5).rdata == 0x1234, "root ignores its address")
    check(device.read_entry(1, address=0xAB, copy=1).rdata == 0x5678, "L1 read")
    check(device.read_entry(3, address=0x1AB).rdata == 0x9ABC, "L3 read")
    check(device.read_entry(6, bucket=0xFE, slot=7).rdata == Rule(index=77).encode(), "rule read")
    check(device.read_entry(7, address=0x3FF).rdata == 0xCAFEF00D, "action read")
    check(device.read_entry(8).rdata == 0x77, "default read")
    check(device.table_clear().rdata is None, "only READ returns data")


@test
def core_reset():
    rng, rules, tree = next(buildable_sets())[1]
    actions = [rng.randrange(1, 1 << 32) for _ in range(1024)]
    device = load(tree, actions)
    device.default_write(0x1111)
    buckets = [list(slots) for slots in device.tables.buckets]
    level_one = list(device.tables.levels[0])
    check(device.core_reset() is None, "idle reset reports nothing")
    check(device.tables.root == 0xC000000000000000, "root")
    check(device.tables.default_action == 0, "default action")
    check(device.tables.buckets == buckets and device.tables.levels[0] == level_one,
          "tables kept")
    check(device.tables.actions == actions, "actions kept")
    key = gen_cases.key_inside(rng, rules[0])
    check(classify(device.tables, key) == Result(0, 0, 0), "every key misses")
    status = device.rule_insert(Rule(index=1000).encode())
    check((status.code, status.detail) == (EMPTY_LEAF, 0), "insert after reset")


# ---------------------------------------------------------------------------
# Cases on disk
# ---------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@test
def cases_current():
    cases = gen_cases.make_cases()
    stale = gen_cases.stale_files(gen_cases.CASES_DIR, cases)
    check(not stale, f"stale case files {stale}, run model/gen_cases.py")


@test
def cases_replay():
    widths = {"counts.hex": 8, "rules.hex": 40, "actions.hex": 8, "nodes.hex": 20,
              "buckets.hex": 44, "keys.hex": 26, "expect.hex": 12, "updates.hex": 64}
    names = ("basic", "deep", "wild", "full")
    for name in names:
        folder = gen_cases.CASES_DIR / name
        for file, digits in widths.items():
            for line in (folder / file).read_text().splitlines():
                check(len(line) == digits, f"{name}/{file}: line '{line}'")

        counts = read_hex(folder / "counts.hex")
        rules = [Rule.decode(word) for word in read_hex(folder / "rules.hex")]
        actions = read_hex(folder / "actions.hex")
        nodes = read_hex(folder / "nodes.hex")
        slots = read_hex(folder / "buckets.hex")
        keys = [Key.decode(word) for word in read_hex(folder / "keys.hex")]
        expect = [Result.decode(word) for word in read_hex(folder / "expect.hex")]
        check(counts == [len(rules), len(nodes), len(slots), len(keys)], f"{name}: counts")
        check(len(actions) == len(rules) and len(expect) == len(keys), f"{name}: lengths")
        check([rule.index for rule in rules] == sorted({rule.index for rule in rules}),
              f"{name}: rule order")

        # Program the tables from the files alone, as the testbench does
        device = Slice()
        device.table_clear()
        for word in nodes:
            device.node_write(word >> 76, (word >> 64) & 0xFFF, word & ((1 << 64) - 1))
        for word in slots:
            device.rule_write(word >> 168, (word >> 160) & 0xFF, word & ((1 << 160) - 1))
        for rule, action in zip(rules, actions):
            device.action_write(rule.index, action)
        table_actions = device.tables.actions
        for key, result in zip(keys, expect):
            check(linear_search(rules, key, table_actions) == result, f"{name}: expect.hex")
            check(classify(device.tables, key) == result, f"{name}: walk of the files")

        # Update sequence gives its statuses and leaves the tables as loaded
        start = device.tables.copy()
        steps = read_hex(folder / "updates.hex")
        check(len(steps) == 11, f"{name}: {len(steps)} update steps")
        for word in steps:
            status = device.execute(word >> 252, addr=(word >> 160) & 0xFFFFFFFF,
                                    rule=word & ((1 << 160) - 1))
            got = (status.code, status.detail, status.count)
            wanted = ((word >> 248) & 0xF, (word >> 208) & 0xFFFFFFFF, (word >> 192) & 0xFFFF)
            check(got == wanted and (word >> 240) & 0xFF == 0, f"{name}: update {word:064x} gave {got}")
        check(device.tables == start, f"{name}: updates changed the tables")

        # The same buckets come from inserting every rule
        loaded = [list(bucket) for bucket in device.tables.buckets]
        device.table_clear()
        for rule in reversed(rules):
            check(device.rule_insert(rule.encode()).code == OK, f"{name}: insert {rule.index}")
        check(device.tables.buckets == loaded, f"{name}: inserted buckets differ")


@test
def case_properties():
    sizes = {}
    codes = set()
    for name in ("basic", "deep", "wild", "full"):
        folder = gen_cases.CASES_DIR / name
        counts = {}
        for word in read_hex(folder / "buckets.hex"):
            counts[word >> 168] = counts.get(word >> 168, 0) + 1
        sizes[name] = sorted(counts.values())
        levels = {word >> 76 for word in read_hex(folder / "nodes.hex")}
        codes |= {(word >> 248) & 0xF for word in read_hex(folder / "updates.hex")}
        hits = sum(Result.decode(word).hit for word in read_hex(folder / "expect.hex"))
        check(hits >= 150, f"{name}: {hits} hits")
        if name == "deep":
            check(levels == set(range(6)), f"deep levels {levels}")
    check(8 in sizes["full"] and 7 in sizes["full"], f"full sizes {sizes['full']}")
    check(codes == {OK, FULL, DUPLICATE, EMPTY_LEAF, NOT_FOUND, BAD_COMMAND}, f"update codes {codes}")


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
