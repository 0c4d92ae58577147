#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : testbench cases from the builder and model
# ---------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from dataclasses import replace

from builder import BuildError, build
from classify import classify, linear_search, walk
from formats import LAST_LEVEL, Cut, Key, Rule
from update import BAD_COMMAND, DUPLICATE, OK, RULE_DELETE, RULE_INSERT, Slice

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
KEYS_PER_CASE = 200
INSIDE_SHARE = 0.8
ATTEMPTS = 200


# ---------------------------------------------------------------------------
# Random rules and keys
# ---------------------------------------------------------------------------

def prefix(rng, lengths, bases):
    length = rng.choice(lengths)
    base, base_length = rng.choice(bases)
    keep = ((1 << base_length) - 1) << (32 - base_length)
    address = (base & keep) | (rng.getrandbits(32) & ~keep & 0xFFFFFFFF)
    if length == 0:
        return 0, 0
    return address & (((1 << length) - 1) << (32 - length)), length


def port_range(rng, wide):
    draw = rng.random()
    if draw < wide:
        return rng.choice([(0, 0xFFFF), (1024, 0xFFFF), (0, 1023), (0x8000, 0xFFFF)])
    if draw < wide + (1 - wide) / 2:
        port = rng.choice([22, 53, 80, 123, 443, 8080, rng.randrange(0x10000)])
        return port, port
    low = rng.randrange(0x10000)
    return low, min(0xFFFF, low + rng.randrange(1, 4096))


ANYWHERE = ((0, 0),)
SITES = ((0x0A010000, 16), (0x0A020000, 16), (0xC0A80000, 16), (0xAC100000, 12))


@dataclass(frozen=True)
class Profile:
    src_lengths:  tuple = (0, 0, 8, 16, 24, 32)
    src_bases:    tuple = SITES
    dst_lengths:  tuple = (0, 16, 20, 24, 32)
    dst_bases:    tuple = SITES
    protocol_any: float = 0.3
    wide_ports:   float = 0.4


MIXED = Profile()
NESTED = Profile(src_lengths=(0, 32), src_bases=ANYWHERE,
                 dst_lengths=(20, 24, 28, 32), dst_bases=((0x0A000000, 12),),
                 protocol_any=0.2, wide_ports=0.5)
WILD = Profile(src_lengths=(0, 0, 0, 8, 16), src_bases=ANYWHERE,
               dst_lengths=(0, 0, 8, 16, 24), dst_bases=SITES,
               protocol_any=0.7, wide_ports=0.8)


def random_rule(rng, index, profile=MIXED):
    src_ip, src_len = prefix(rng, profile.src_lengths, profile.src_bases)
    dst_ip, dst_len = prefix(rng, profile.dst_lengths, profile.dst_bases)
    protocol_any = 1 if rng.random() < profile.protocol_any else 0
    protocol = 0 if protocol_any else rng.choice([1, 6, 17, 47, rng.randrange(256)])
    src_low, src_high = port_range(rng, profile.wide_ports)
    dst_low, dst_high = port_range(rng, profile.wide_ports)
    return Rule(src_ip=src_ip, src_len=src_len, dst_ip=dst_ip, dst_len=dst_len,
                protocol=protocol, protocol_any=protocol_any,
                src_port_low=src_low, src_port_high=src_high,
                dst_port_low=dst_low, dst_port_high=dst_high, index=index)


def random_rules(rng, count, profile=MIXED, ends=False):
    if ends:
        indices = [0, 1023] + rng.sample(range(1, 1023), count - 2)
    else:
        indices = rng.sample(range(1024), count)
    return [random_rule(rng, index, profile) for index in sorted(indices)]


def address_inside(rng, address, length):
    free = 32 - min(length, 32)
    if free == 0:
        return address
    return (address & ~((1 << free) - 1) & 0xFFFFFFFF) | rng.getrandbits(free)


def key_inside(rng, rule):
    protocol = rng.randrange(256) if rule.protocol_any else rule.protocol
    return Key(src_ip=address_inside(rng, rule.src_ip, rule.src_len),
               dst_ip=address_inside(rng, rule.dst_ip, rule.dst_len),
               protocol=protocol,
               src_port=rng.randint(rule.src_port_low, rule.src_port_high),
               dst_port=rng.randint(rule.dst_port_low, rule.dst_port_high))


def random_keys(rng, rules, count=KEYS_PER_CASE, inside=INSIDE_SHARE):
    inner = round(count * inside)
    keys = [key_inside(rng, rng.choice(rules)) for _ in range(inner)]
    keys += [Key.decode(rng.getrandbits(104)) for _ in range(count - inner)]
    rng.shuffle(keys)
    return keys


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

@dataclass
class Case:
    name:    str
    seed:    int
    rules:   list
    actions: list
    tree:    object
    keys:    list
    expect:  list


def bucket_sizes(tree):
    return [len(words) for words in tree.buckets]


def reaches_last_level(case):
    tables = case.tree.tables(case.actions)
    ends = [walk(tables, key) for key in case.keys]
    return sum(1 for ended in ends
               if ended.path[-1][0] == LAST_LEVEL and ended.bucket is not None) >= 10


# name, first seed, rules, profile, builder options, acceptance
# The basic root cuts dst IP bits 31:29, where the sites leave five children
# to the dst wildcards alone, so those leaves share one bucket.
CASE_SPECS = [
    ("basic", 1000, 40, MIXED, dict(max_bits=2, root_cuts=(Cut(1, 29, 3), Cut())),
     lambda case: case.tree.depth in (2, 3) and max(case.tree.leaves) >= 2),
    ("deep", 2000, 30, NESTED, dict(leaf_size=2, max_bits=1),
     lambda case: case.tree.depth == LAST_LEVEL and reaches_last_level(case)),
    ("wild", 3000, 30, WILD, dict(max_bits=3),
     lambda case: sum(size >= 6 for size in bucket_sizes(case.tree)) >= 3),
    ("full", 4000, 24, MIXED, dict(),
     lambda case: 8 in bucket_sizes(case.tree) and 7 in bucket_sizes(case.tree)),
]


def make_case(name, first_seed, count, profile, options, accept):
    for seed in range(first_seed, first_seed + ATTEMPTS):
        rng = random.Random(seed)
        rules = random_rules(rng, count, profile, ends=(name == "basic"))
        try:
            tree = build(rules, **options)
        except BuildError:
            continue
        actions = [0] * 1024
        for rule in rules:
            actions[rule.index] = rng.randrange(1, 1 << 32)
        keys = random_keys(rng, rules)
        expect = [linear_search(rules, key, actions) for key in keys]
        case = Case(name, seed, rules, actions, tree, keys, expect)
        if accept(case):
            return case
    raise BuildError(f"no seed from {first_seed} gives an acceptable {name} case")


def make_cases():
    return [make_case(*spec) for spec in CASE_SPECS]


# ---------------------------------------------------------------------------
# Update sequence
# ---------------------------------------------------------------------------

@dataclass
class Step:
    opcode: int
    addr:   int
    rule:   int
    status: object

    def encode(self):
        return ((self.opcode << 252) | (self.status.code << 248)
                | (self.status.detail << 208) | (self.status.count << 192)
                | (self.addr << 160) | self.rule)


def update_steps(case):
    """Fixed sequence of updates that ends with the tables as loaded."""
    device = Slice(case.tree.tables(case.actions))
    start = device.tables.copy()
    used = {rule.index for rule in case.rules}
    unused = [index for index in range(1, 1024) if index not in used]
    sizes = [len(words) for words in case.tree.buckets]
    fullest = case.tree.buckets[sizes.index(max(sizes))]
    second = sizes.index(7) if 7 in sizes else sizes.index(max(sizes))

    # Rule present whose DUPLICATE names the second bucket, if one has that
    present = case.tree.buckets[second][-1]
    for word in case.tree.buckets[second]:
        status = Slice(device.tables.copy()).rule_insert(word)
        if status.code == DUPLICATE and status.detail == second:
            present = word
            break

    # New index into the fullest bucket, an existing rule, a wildcard
    candidates = [
        (RULE_INSERT, 0, replace(Rule.decode(fullest[0]), index=unused[0]).encode()),
        (RULE_INSERT, 0, present),
        (RULE_INSERT, 0, Rule(index=unused[1]).encode()),
    ]

    # New index that fits, removed again and then not found
    fitting = None
    for rule in case.rules:
        trial = Slice(device.tables.copy())
        word = replace(rule, index=unused[2]).encode()
        if trial.rule_insert(word).code == OK:
            fitting = word
            break
    if fitting is None:
        raise BuildError(f"{case.name}: no rule fits a new index")
    candidates += [(RULE_INSERT, 0, fitting), (RULE_DELETE, unused[2], 0),
                   (RULE_DELETE, unused[2], 0)]

    # Existing rule deleted and put back, the first inserts undone where
    # they were taken, then an undefined opcode
    last = case.rules[-1]
    candidates += [(RULE_DELETE, last.index, 0), (RULE_INSERT, 0, last.encode()),
                   (RULE_DELETE, unused[0], 0), (RULE_DELETE, unused[1], 0), (0, 0, 0)]

    steps = []
    for opcode, addr, rule in candidates:
        steps.append(Step(opcode, addr, rule, device.execute(opcode, addr=addr, rule=rule)))
    if device.tables != start:
        raise BuildError(f"{case.name}: update sequence changed the tables")
    if steps[-1].status.code != BAD_COMMAND:
        raise BuildError(f"{case.name}: opcode 0 was accepted")
    return steps


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def render(case):
    nodes = sorted(case.tree.nodes.items())
    slots = case.tree.bucket_lines()
    return {
        "counts.hex":  lines([len(case.rules), len(nodes), len(slots), len(case.keys)], 8),
        "rules.hex":   lines([rule.encode() for rule in case.rules], 40),
        "actions.hex": lines([case.actions[rule.index] for rule in case.rules], 8),
        "nodes.hex":   lines([(level << 76) | (address << 64) | word
                              for (level, address), word in nodes], 20),
        "buckets.hex": lines([(bucket << 168) | (slot << 160) | word
                              for bucket, slot, word in slots], 44),
        "keys.hex":    lines([key.encode() for key in case.keys], 26),
        "expect.hex":  lines([result.encode() for result in case.expect], 12),
        "updates.hex": lines([step.encode() for step in update_steps(case)], 64),
    }


def summary_row(case):
    sizes = bucket_sizes(case.tree)
    hits = sum(result.hit for result in case.expect)
    shared = sum(1 for leaves in case.tree.leaves if leaves > 1)
    return (case.name, case.seed, len(case.rules), case.tree.depth,
            len(case.tree.nodes), len(sizes), shared, max(sizes), hits)


def render_readme(cases):
    header = ("Case", "Seed", "Rules", "Depth", "Nodes", "Buckets", "Shared", "Largest", "Hits")
    rows = [header] + [tuple(str(value) for value in summary_row(case)) for case in cases]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
              for row in rows[1:]]
    table.append(rule)
    return README.format(keys=KEYS_PER_CASE, inside=round(INSIDE_SHARE * 100),
                         table="\n".join(table))


README = """\
.. ---------------------------------------------------------------------------
.. README.rst : lookup and update test cases
.. ---------------------------------------------------------------------------

============
Test cases
============

This folder is generated by model/gen_cases.py. Regenerate it with
``python3 model/gen_cases.py`` from the top of the checkout, and check it
against the model with ``python3 model/gen_cases.py --check``. The files must
not be edited by hand.

1. Contents
===========

Each case holds a rule set, the tree that the builder made for it, and
{keys} keys with the result that the reference model expects. About {inside}%
of the keys are drawn inside some rule and the rest at random. Rule indices
are spread over 0 to 1023 and are taken from the rule word. The default
action is 0. The cases are listed below (depth is the deepest node level,
shared is the number of buckets named by more than one leaf, largest is the
most rules in one bucket, hits counts the keys that hit).

{table}

The cases serve these tests:

- ``basic`` is the ordinary lookup, with shared buckets and the rules of
  index 0 and 1023.
- ``deep`` takes some keys through all five node levels to an L5 leaf.
- ``wild`` holds wildcard and wide-range rules, so rules are copied into
  many buckets and several buckets are nearly full.
- ``full`` has a bucket with exactly 8 rules and another with exactly 7, for
  RULE_INSERT ending in FULL or DUPLICATE.

2. Formats
==========

Every file is hexadecimal text with one value per line, for ``$readmemh``.
The files are listed below.

=============== ====== ==================================================
File            Digits Line
=============== ====== ==================================================
``counts.hex``  8      rules, node lines, bucket lines, keys (4 lines)
``rules.hex``   40     160-bit rule word, valid set, ascending index
``actions.hex`` 8      action of the rule on the same line of rules.hex
``nodes.hex``   20     {{level[3:0], address[11:0], node[63:0]}}
``buckets.hex`` 44     {{bucket[7:0], slot[7:0], rule[159:0]}}
``keys.hex``    26     104-bit key
``expect.hex``  12     {{hit[3:0], index[11:0], action[31:0]}}
``updates.hex`` 64     {{opcode[3:0], code[3:0], 8'h00, DETAIL[31:0],
                       COUNT[15:0], ADDR[31:0], RULE[159:0]}}
=============== ====== ==================================================

The root is level 0, address 0. ``nodes.hex`` holds every node that the tree
uses, including the empty leaves among a node's children, in level and
address order. ``buckets.hex`` holds only valid slots, in bucket and slot
order, and every other slot of the 256 buckets must be empty. Each bucket is
exactly what RULE_INSERT of its rules, in any order, into cleared buckets
under the same nodes would give. Line n of ``expect.hex`` is the result for
line n of ``keys.hex``.

3. Updates
==========

``updates.hex`` holds eleven commands to be run in order on the loaded
tables, each with the STATUS code, DETAIL and COUNT that the model gives.
ADDR and RULE are the operands. The sequence is the same in every case:

#. RULE_INSERT of a new index with the region of a rule in the fullest bucket
#. RULE_INSERT of a rule already present (from the bucket of 7 where there is one)
#. RULE_INSERT of a new index that matches every key
#. RULE_INSERT of a new index that fits
#. RULE_DELETE of that index, twice (the second gives NOT_FOUND)
#. RULE_DELETE and RULE_INSERT of the rule with the highest index
#. RULE_DELETE of the indices of steps 1 and 3
#. opcode 0, which gives BAD_COMMAND

The tables after the sequence equal the loaded tables, so ``expect.hex``
holds before and after it. A step that was refused leaves nothing to undo,
and its RULE_DELETE then gives NOT_FOUND.
"""


def write_cases(directory, cases):
    for case in cases:
        folder = directory / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in render(case).items():
            (folder / name).write_text(text)
    (directory / "README.rst").write_text(render_readme(cases))


def stale_files(directory, cases):
    expected = {Path(case.name) / name: text
                for case in cases for name, text in render(case).items()}
    expected[Path("README.rst")] = render_readme(cases)
    stale = []
    for relative, text in expected.items():
        path = directory / relative
        if not path.is_file() or path.read_text() != text:
            stale.append(str(relative))
    return stale


def main():
    parser = argparse.ArgumentParser(description="Write or check the test cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk and write nothing")
    arguments = parser.parse_args()

    cases = make_cases()
    for case in cases:
        tables = case.tree.tables(case.actions)
        for key, result in zip(case.keys, case.expect):
            if classify(tables, key) != result:
                sys.exit(f"{case.name}: tree walk and linear search differ for key {key.encode():026x}")

    if arguments.check:
        stale = stale_files(arguments.out, cases)
        for relative in stale:
            print(f"stale: {relative}")
        sys.exit(1 if stale else 0)

    write_cases(arguments.out, cases)
    for case in cases:
        print("case {} seed {} rules {} depth {} nodes {} buckets {} shared {} largest {} hits {}"
              .format(*summary_row(case)))


if __name__ == "__main__":
    main()
