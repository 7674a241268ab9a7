"""Compiles small pattern sets into legal cluster tables, with a randomized layout."""

import random

from rxe_model import Tables, entry_word, header_word, row_word, flow_row

# Register map
ADDR_ID = 0x00000
ADDR_CTRL = 0x00004
ADDR_AGE_LIMIT = 0x00008
ADDR_FLUSH = 0x0000C
ADDR_STATUS = 0x00010
ADDR_COUNTERS = 0x00020
ADDR_BIST_CTRL = 0x00040
ADDR_BIST_STATUS = 0x00044
ADDR_BIST_FAIL = 0x00048
ADDR_GROUP = 0x01000
ADDR_FLOW = 0x10000
ADDR_PIPE = 0x20000

CTRL_SPEC = 1 << 0
CTRL_BROADCAST = 1 << 8


def ctrl_value(spec=False, partitions=0xF, broadcast=False):
    return (CTRL_SPEC if spec else 0) | (partitions << 4) | (CTRL_BROADCAST if broadcast else 0)


def table_address(pipe, table, row, word):
    return ADDR_PIPE + 0x4000 * pipe + 0x1000 * table + 16 * row + 4 * word


def parse_pattern(text):
    """A pattern is a string of bytes and [..] sets with ranges; \\xNN escapes a byte."""
    elements = []
    i = 0

    def one(i):
        if text[i] == "\\" and text[i + 1] == "x":
            return int(text[i + 2:i + 4], 16), i + 4
        if text[i] == "\\":
            return ord(text[i + 1]), i + 2
        return ord(text[i]), i + 1

    while i < len(text):
        if text[i] == "[":
            i += 1
            members = set()
            while text[i] != "]":
                low, i = one(i)
                if text[i] == "-" and text[i + 1] != "]":
                    high, i = one(i + 1)
                    members.update(range(low, high + 1))
                else:
                    members.add(low)
            elements.append(frozenset(members))
            i += 1
        else:
            b, i = one(i)
            elements.append(frozenset([b]))
    return elements


class Automaton:
    """Unanchored DFA over byte classes for one rule set, before numbering."""

    def __init__(self, patterns, rules, byte_class):
        self.patterns = patterns
        self.rules = rules
        self.elements = [[frozenset(byte_class[b] for b in e) for e in p] for p in patterns]
        start = frozenset()
        self.states = [start]
        self.index = {start: 0}
        self.delta = []
        self.accept = [0]
        self.rule_of = [0]
        work = [start]
        while work:
            s = work.pop(0)
            row = []
            for c in range(16):
                t = self._next(s, c)
                if t not in self.index:
                    self.index[t] = len(self.states)
                    self.states.append(t)
                    done = [i for (i, pos) in t if pos == len(self.elements[i])]
                    self.accept.append(1 if done else 0)
                    self.rule_of.append(min(self.rules[i] for i in done) if done else 0)
                    work.append(t)
                row.append(self.index[t])
            self.delta.append(row)

    def _next(self, s, c):
        active = set(s) | {(i, 0) for i in range(len(self.elements))}
        return frozenset((i, pos + 1) for (i, pos) in active
                         if pos < len(self.elements[i]) and c in self.elements[i][pos])

    def visits(self, data_samples, byte_class):
        count = [0] * len(self.states)
        for data in data_samples:
            s = 0
            for b in data:
                s = self.delta[s][byte_class[b]]
                count[s] += 1
        count[0] += 1
        return count


class CompiledTables:
    """Tables plus what the cases need to know of them: numbering, start states, candidate blocks."""

    def __init__(self, tables, starts, blocks, states, rows):
        self.tables = tables
        self.starts = starts
        self.blocks = blocks
        self.states = states
        self.rows = rows


def class_count(patterns):
    sets = {e for p in patterns for e in parse_pattern(p)}
    return len({tuple(b in e for e in sets) for b in range(256)})


def choose_patterns(pool, rng, count, taken=()):
    """Draws up to count patterns from pool while all chosen so far fit in 16 classes."""
    chosen = []
    for p in rng.sample(pool, len(pool)):
        if len(chosen) == count:
            break
        if class_count(list(taken) + chosen + [p]) <= 16:
            chosen.append(p)
    return chosen


def compile_tables(rule_sets, rng, samples, redundant=0.2, odd_default=0.3):
    """rule_sets: list of (patterns, rules); samples: byte strings like the traffic, for likelihoods."""
    parsed = [[parse_pattern(p) for p in patterns] for patterns, _ in rule_sets]
    sets = sorted({e for patterns in parsed for p in patterns for e in p}, key=lambda e: sorted(e))
    signature = {b: tuple(b in e for e in sets) for b in range(256)}
    distinct = sorted(set(signature.values()), key=lambda sig: (any(sig), sig))
    if len(distinct) > 16:
        raise ValueError(f"{len(distinct)} byte classes, 16 at most")
    labels = list(range(16))
    rng.shuffle(labels)
    class_of_signature = {sig: labels[k] for k, sig in enumerate(distinct)}
    byte_class = [class_of_signature[signature[b]] for b in range(256)]

    automata = [Automaton(patterns, rules, byte_class) for patterns, (_, rules) in zip(parsed, rule_sets)]
    total = sum(len(a.states) for a in automata)
    if total > 256:
        raise ValueError(f"{total} states, 256 at most")

    # Numbering: four likely states of each set at a block start and the three after it
    free = set(range(256))
    blocks = []
    numbering = []
    for a in automata:
        visits = a.visits(samples, byte_class)
        likely = sorted(range(len(a.states)), key=lambda s: -visits[s])[:4]
        while len(likely) < 4:
            likely.append(None)
        while True:
            base = rng.randrange(0, 253)
            if all(base + k in free for k in range(4)):
                break
        order = list(likely)
        rng.shuffle(order)
        number = {}
        for k, s in enumerate(order):
            free.discard(base + k)
            if s is not None:
                number[s] = base + k
        blocks.append(base)
        numbering.append(number)
    for a, number in zip(automata, numbering):
        rest = [s for s in range(len(a.states)) if s not in number]
        places = rng.sample(sorted(free), len(rest))
        for s, n in zip(rest, places):
            number[s] = n
            free.discard(n)

    tables = Tables()
    tables.classes = byte_class
    accept = {}
    for a, number in zip(automata, numbering):
        for s in range(len(a.states)):
            accept[number[s]] = a.accept[s]

    # Headers and transition rows
    layout = []
    for a, number in zip(automata, numbering):
        for s in range(len(a.states)):
            targets = [number[t] for t in a.delta[s]]
            counts = {}
            for t in targets:
                counts[t] = counts.get(t, 0) + 1
            default = max(counts, key=lambda t: (counts[t], -t))
            if rng.random() < odd_default:
                default = rng.choice(sorted(counts))
            bitmap = 0
            for c in range(16):
                if targets[c] != default or rng.random() < redundant / 4:
                    bitmap |= 1 << c
            entries = [entry_word(c, targets[c], 1, accept[targets[c]]) for c in range(16) if (bitmap >> c) & 1]
            rule = a.rule_of[s] if a.accept[s] else rng.randrange(0, 8191)
            layout.append((number[s], default, bitmap, a.accept[s], rule, accept[default], entries))

    needed = sum((len(x[6]) + 7) // 8 for x in layout)
    spare = 255 - needed
    if spare < 0:
        raise ValueError("transition rows exceed the bank")
    rng.shuffle(layout)
    row = rng.randrange(0, max(1, min(spare, 40)))
    spare -= row
    used_rows = []
    for number, default, bitmap, acc, rule, default_accepts, entries in layout:
        if entries:
            rowbase = row
            for k in range(0, len(entries), 8):
                chunk = entries[k:k + 8]
                while len(chunk) < 8:
                    chunk.append(rng.randrange(0, 1 << 14))
                tables.transition[row] = chunk
                used_rows.append(row)
                row += 1
            gap = rng.randrange(0, 3) if spare > 0 else 0
            gap = min(gap, spare)
            row += gap
            spare -= gap
        else:
            rowbase = rng.randrange(0, 255)
        tables.header[number] = header_word(default, rowbase, bitmap, acc, rule, default_accepts)
    tables.freeze()

    starts = [number[0] for number in numbering]
    states = sorted(n for number in numbering for n in number.values())
    return CompiledTables(tables, starts, blocks, states, sorted(used_rows))


def corrupt_entries(compiled, rng, count):
    """Table errors on purpose: an entry of a state loses its valid bit or gets a wrong label."""
    t = compiled.tables
    victims = [s for s in compiled.states if (t.header[s] >> 16) & 0xFFFF]
    rng.shuffle(victims)
    changed = []
    for s in victims[:count]:
        h = t.header[s]
        bitmap = (h >> 16) & 0xFFFF
        rowbase = (h >> 8) & 0xFF
        n = rng.randrange(bin(bitmap).count("1"))
        e = t.transition[rowbase + n // 8][n % 8]
        if len(changed) % 2:
            e &= ~(1 << 12)
        else:
            e = (e & ~0xF) | (((e & 0xF) + 1 + rng.randrange(15)) & 0xF)
        t.transition[rowbase + n // 8][n % 8] = e
        changed.append(s)
    t.freeze()
    return changed


def table_writes(compiled, pipes=None, header_states=None):
    """AHB writes that load the tables; pipes=None uses the broadcast (pipe 0 addresses)."""
    t = compiled.tables
    writes = []
    for pipe in (pipes if pipes is not None else [0]):
        for s in (header_states if header_states is not None else compiled.states):
            word = t.header[s]
            writes.append((table_address(pipe, 0, s, 0), word & 0xFFFFFFFF))
            writes.append((table_address(pipe, 0, s, 1), word >> 32))
        for r in compiled.rows:
            word = row_word(t.transition[r])
            for w in range(4):
                writes.append((table_address(pipe, 1, r, w), (word >> (32 * w)) & 0xFFFFFFFF))
        for b in range(256):
            writes.append((table_address(pipe, 2, b, 0), t.classes[b]))
    return writes


def group_writes(tables, groups):
    return [(ADDR_GROUP + 4 * g, tables.group[g]) for g in groups]


def open_writes(flow, state, group, seq):
    row = flow_row(state, group, seq)
    return [(ADDR_FLOW + 8 * flow, row & 0xFFFFFFFF), (ADDR_FLOW + 8 * flow + 4, row >> 32)]
