# ---------------------------------------------------------------------------
# classify.py : linear search and tree walk
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from formats import (BUCKETS, EMPTY_LEAF_WORD, LAST_LEVEL, LEVEL_ADDRESS_BITS,
                     LEVEL_NODES, RULES, SLOTS, Node, Result, Rule)


# ---------------------------------------------------------------------------
# Tables of one copy
# ---------------------------------------------------------------------------

@dataclass
class Tables:
    root:           int = EMPTY_LEAF_WORD
    levels:         list = field(default_factory=lambda: [[0] * count for count in LEVEL_NODES[1:]])
    buckets:        list = field(default_factory=lambda: [[0] * SLOTS for _ in range(BUCKETS)])
    actions:        list = field(default_factory=lambda: [0] * RULES)
    default_action: int = 0

    def node(self, level, address):
        if level == 0:
            return self.root
        return self.levels[level - 1][address]

    def set_node(self, level, address, word):
        if level == 0:
            self.root = word
        else:
            self.levels[level - 1][address] = word

    def copy(self):
        return Tables(root=self.root,
                      levels=[list(nodes) for nodes in self.levels],
                      buckets=[list(slots) for slots in self.buckets],
                      actions=list(self.actions),
                      default_action=self.default_action)


# ---------------------------------------------------------------------------
# Golden answer
# ---------------------------------------------------------------------------

def linear_search(rules, key, actions, default_action=0):
    best = None
    for rule in rules:
        if rule.matches(key) and (best is None or rule.index < best.index):
            best = rule
    if best is None:
        return Result(hit=0, index=0, action=default_action)
    return Result(hit=1, index=best.index, action=actions[best.index])


# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

def child_offset(node, key):
    index0 = node.cut0.index(key)
    index1 = node.cut1.index(key)
    return (index0 << node.cut1.log2count) | index1


def child_address(node, key, level):
    """Address in level + 1 of the child that the key selects at a node of this level."""
    width = LEVEL_ADDRESS_BITS[level + 1]
    return (node.child_base + child_offset(node, key)) & ((1 << width) - 1)


@dataclass
class Walk:
    path:   list           # (level, address) of every node read, root first
    node:   Node           # node that ended the walk
    bucket: int | None     # bucket matched, None for an empty leaf


def walk(tables, key):
    level, address = 0, 0
    path = []
    while True:
        node = Node.decode(tables.node(level, address))
        path.append((level, address))
        if node.leaf or level == LAST_LEVEL:
            break
        address = child_address(node, key, level)
        level += 1

    # L5 ends the walk whatever its leaf bit says
    bucket = None if node.empty else node.leaf_pointer
    return Walk(path=path, node=node, bucket=bucket)


def match_bucket(slots, key):
    for word in slots:
        rule = Rule.decode(word)
        if rule.matches(key):
            return rule
    return None


def classify(tables, key):
    ended = walk(tables, key)
    rule = None
    if ended.bucket is not None:
        rule = match_bucket(tables.buckets[ended.bucket], key)
    if rule is None:
        return Result(hit=0, index=0, action=tables.default_action)
    return Result(hit=1, index=rule.index, action=tables.actions[rule.index])
