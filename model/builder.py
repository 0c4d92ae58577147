# ---------------------------------------------------------------------------
# builder.py : decision tree builder playing software's part
# ---------------------------------------------------------------------------

# Cuts are chosen as in the bit selection of *Hybrid Cutting Algorithm for
# Packet Classification*, section 2.1: the smallest largest child first, then
# the most even spread. The number of bits follows the space measure of
# HiCuts (children plus rule copies within a factor of the node's rules).

from dataclasses import dataclass, field

from classify import Tables
from formats import (BUCKETS, EMPTY_LEAF_WORD, FIELD_WIDTHS, LAST_LEVEL,
                     LEVEL_NODES, RULES, SLOTS, Cut, inner_node, leaf_node)
from update import cut_region


class BuildError(Exception):
    pass


@dataclass
class Tree:
    nodes:   dict = field(default_factory=dict)    # (level, address) -> node word
    buckets: list = field(default_factory=list)    # bucket -> rule words in index order
    leaves:  list = field(default_factory=list)    # bucket -> number of leaves naming it

    @property
    def depth(self):
        return max(level for level, _ in self.nodes)

    def tables(self, actions=None, default_action=0):
        tables = Tables()
        for (level, address), word in self.nodes.items():
            tables.set_node(level, address, word)
        for bucket, words in enumerate(self.buckets):
            tables.buckets[bucket] = words + [0] * (SLOTS - len(words))
        if actions is not None:
            tables.actions = list(actions)
        tables.default_action = default_action
        return tables

    def bucket_lines(self):
        """(bucket, slot, rule word) of every valid slot, in bucket and slot order."""
        return [(bucket, slot, word)
                for bucket, words in enumerate(self.buckets)
                for slot, word in enumerate(words)]


# ---------------------------------------------------------------------------
# Cut evaluation
# ---------------------------------------------------------------------------

@dataclass
class Choice:
    cut0:    Cut
    cut1:    Cut
    groups:  list          # child offset -> rules reaching it
    largest: int
    total:   int
    squares: int
    distinct: int          # rule copies in distinct children, which can share a bucket

    @property
    def bits(self):
        return self.cut0.log2count + self.cut1.log2count

    def score(self):
        return (self.largest, self.total, self.squares)


def split(rules, cut0, cut1):
    groups = [[] for _ in range(1 << (cut0.log2count + cut1.log2count))]
    for rule in rules:
        region0 = cut_region(rule, cut0)
        region1 = cut_region(rule, cut1)
        if region0 is None or region1 is None:
            continue
        for index0 in range(region0[0], region0[1] + 1):
            for index1 in range(region1[0], region1[1] + 1):
                groups[(index0 << cut1.log2count) | index1].append(rule)
    sizes = [len(group) for group in groups]
    distinct = {tuple(rule.index for rule in group) for group in groups}
    return Choice(cut0, cut1, groups, max(sizes), sum(sizes),
                  sum(size * size for size in sizes), sum(len(key) for key in distinct))


MAX_CUT_BITS = 7


def single_cuts(rules, max_bits):
    """Best-first single cuts of every width up to max_bits that split the rules."""
    by_bits = {}
    none = Cut()
    for count in range(1, min(max_bits, MAX_CUT_BITS) + 1):
        choices = []
        for code, width in enumerate(FIELD_WIDTHS):
            for position in range(width - count + 1):
                choice = split(rules, Cut(code, position, count), none)
                if choice.largest < len(rules):
                    choices.append(choice)
        choices.sort(key=Choice.score)
        by_bits[count] = choices
    return by_bits


def overlaps(first, second):
    return (first.field == second.field
            and first.position < second.position + second.log2count
            and second.position < first.position + first.log2count)


def best_choices(rules, max_bits, shortlist=3):
    """Best choice for each total number of bits, one or two cuts."""
    singles = single_cuts(rules, max_bits)
    best = {}
    for count in range(1, max_bits + 1):
        options = list(singles.get(count, [])[:1])
        for count0 in range(max(1, count - MAX_CUT_BITS), min(count, MAX_CUT_BITS + 1)):
            for first in singles[count0][:shortlist]:
                for second in singles[count - count0][:4 * shortlist]:
                    if overlaps(first.cut0, second.cut0):
                        continue
                    options.append(split(rules, first.cut0, second.cut0))
        if options:
            best[count] = min(options, key=Choice.score)
    return best


# ---------------------------------------------------------------------------
# Tree construction
# ---------------------------------------------------------------------------

class Builder:
    def __init__(self, leaf_size=SLOTS, max_bits=4, space_factor=2.0, root_cuts=None):
        if not 1 <= max_bits <= 8:
            raise ValueError("max_bits must be 1 to 8")
        self.root_cuts = root_cuts
        self.leaf_size = leaf_size
        self.max_bits = max_bits
        self.space_factor = space_factor

    def build(self, rules):
        if len(rules) > RULES:
            raise BuildError(f"{len(rules)} rules, at most {RULES}")
        if len({rule.index for rule in rules}) != len(rules):
            raise BuildError("rule indices repeat")
        self.nodes = {}
        self.lists = []            # rule list of each distinct leaf
        self.list_of = {}
        self.sites = []            # (level, address, list) of every bucket leaf
        self.next_free = [0] * len(LEVEL_NODES)
        ordered = sorted(rules, key=lambda rule: rule.index)
        self.make(0, 0, ordered)
        return self.finish()

    def make(self, level, address, rules):
        if not rules:
            self.nodes[(level, address)] = EMPTY_LEAF_WORD
            return
        if len(rules) <= self.leaf_size or level == LAST_LEVEL:
            self.leaf(level, address, rules)
            return

        if level == 0 and self.root_cuts is not None:
            choice = split(rules, *self.root_cuts)
        else:
            choice = self.choose(level, rules)
        if choice is None:
            self.leaf(level, address, rules)
            return

        size = len(choice.groups)
        base = self.next_free[level + 1]
        if base + size > LEVEL_NODES[level + 1]:
            raise BuildError(f"level {level + 1} needs more than {LEVEL_NODES[level + 1]} nodes")
        self.next_free[level + 1] += size

        self.nodes[(level, address)] = inner_node(choice.cut0, choice.cut1, base).encode()
        for offset, group in enumerate(choice.groups):
            self.make(level + 1, base + offset, group)

    def leaf(self, level, address, rules):
        if len(rules) > SLOTS:
            raise BuildError(f"{len(rules)} rules left in a leaf at level {level}")
        key = tuple(rule.index for rule in rules)
        if key not in self.list_of:
            self.list_of[key] = len(self.lists)
            self.lists.append(rules)
        self.sites.append((level, address, self.list_of[key]))

    def finish(self):
        """Give every leaf list a bucket and write the leaf pointers."""
        bins = [[number] for number in range(len(self.lists))]
        if len(bins) > BUCKETS:
            bins = self.pack()
        bucket_of = {}
        tree = Tree(nodes=self.nodes)
        for bucket, numbers in enumerate(bins):
            merged = {rule.index: rule for number in numbers for rule in self.lists[number]}
            tree.buckets.append([merged[index].encode() for index in sorted(merged)])
            tree.leaves.append(0)
            for number in numbers:
                bucket_of[number] = bucket
        for level, address, number in self.sites:
            tree.nodes[(level, address)] = leaf_node(bucket_of[number]).encode()
            tree.leaves[bucket_of[number]] += 1
        return tree

    # Leaves with different lists may share a bucket that holds their union,
    # because RULE_INSERT gives such a bucket every rule of every leaf naming
    # it, and a rule in the bucket only ever matches its own keys.
    def pack(self):
        order = sorted(range(len(self.lists)), key=lambda number: -len(self.lists[number]))
        bins, contents = [], []
        for number in order:
            indices = {rule.index for rule in self.lists[number]}
            for position, held in enumerate(contents):
                if len(held | indices) <= SLOTS:
                    held |= indices
                    bins[position].append(number)
                    break
            else:
                if len(bins) == BUCKETS:
                    raise BuildError(f"more than {BUCKETS} buckets after packing")
                bins.append([number])
                contents.append(indices)
        return bins

    def choose(self, level, rules):
        best = best_choices(rules, self.max_bits)
        if not best:
            return None

        # Children of an L4 node are L5 leaves, so they must fit a bucket
        if level + 1 == LAST_LEVEL:
            fitting = [best[count] for count in sorted(best) if best[count].largest <= SLOTS]
            if fitting:
                return fitting[0]
            return min(best.values(), key=Choice.score)

        budget = self.space_factor * len(rules)
        within = [best[count] for count in sorted(best)
                  if best[count].distinct + (1 << count) <= budget]
        if within:
            return within[-1]
        return best[min(best)]


def build(rules, leaf_size=SLOTS, max_bits=4, space_factor=2.0, root_cuts=None):
    return Builder(leaf_size, max_bits, space_factor, root_cuts).build(rules)
