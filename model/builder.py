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


def single_cuts(rules, max_bits):
    """Best-first single cuts of every width up to max_bits that split the rules."""
    by_bits = {}
    none = Cut()
    for count in range(1, max_bits + 1):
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
        options = list(singles[count][:1])
        for count0 in range(1, count):
            for first in singles[count0][:shortlist]:
                for second in singles[count - count0]:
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
        self.tree = Tree()
        self.bucket_of = {}
        self.next_free = [0] * len(LEVEL_NODES)
        ordered = sorted(rules, key=lambda rule: rule.index)
        self.tree.nodes[(0, 0)] = self.make(0, ordered)
        return self.tree

    def make(self, level, rules):
        if not rules:
            return EMPTY_LEAF_WORD
        if len(rules) <= self.leaf_size or level == LAST_LEVEL:
            return self.leaf(level, rules)

        if level == 0 and self.root_cuts is not None:
            choice = split(rules, *self.root_cuts)
        else:
            choice = self.choose(level, rules)
        if choice is None:
            return self.leaf(level, rules)

        size = len(choice.groups)
        base = self.next_free[level + 1]
        if base + size > LEVEL_NODES[level + 1]:
            raise BuildError(f"level {level + 1} needs more than {LEVEL_NODES[level + 1]} nodes")
        self.next_free[level + 1] += size

        for offset, group in enumerate(choice.groups):
            self.tree.nodes[(level + 1, base + offset)] = self.make(level + 1, group)
        return inner_node(choice.cut0, choice.cut1, base).encode()

    def leaf(self, level, rules):
        if len(rules) > SLOTS:
            raise BuildError(f"{len(rules)} rules left in a leaf at level {level}")
        key = tuple(rule.index for rule in rules)
        if key not in self.bucket_of:
            if len(self.tree.buckets) == BUCKETS:
                raise BuildError(f"more than {BUCKETS} buckets")
            self.bucket_of[key] = len(self.tree.buckets)
            self.tree.buckets.append([rule.encode() for rule in rules])
            self.tree.leaves.append(0)
        bucket = self.bucket_of[key]
        self.tree.leaves[bucket] += 1
        return leaf_node(bucket).encode()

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
