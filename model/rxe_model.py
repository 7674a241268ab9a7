"""Reference model of the regex stream inspection cluster (tables, scanning, flow reassembly)."""

SEQ_BITS = 24
SEQ_MASK = (1 << SEQ_BITS) - 1
RULE_LOST = 8191
GROUP_CLOSED = 127
HELD_SLOTS = 16
CANDIDATES = 4
CANDIDATE_RECORDS = 10
COUNTER_NAMES = ("chunks", "stale", "closed", "full", "aged", "spec_hit", "rescan", "matches")


def seq_add(a, b):
    return (a + b) & SEQ_MASK


def seq_diff(a, b):
    """Signed distance a - b modulo 2^24."""
    d = (a - b) & SEQ_MASK
    return d - (1 << SEQ_BITS) if d >= (1 << (SEQ_BITS - 1)) else d


def record_word(flow, rule, offset):
    return (flow << 37) | (rule << 24) | (offset & SEQ_MASK)




# Table words

def header_word(default, rowbase, bitmap, accept, rule, default_accepts):
    return (default | (rowbase << 8) | (bitmap << 16) | (accept << 32)
            | (rule << 33) | (default_accepts << 46))


def entry_word(label, nxt, valid, accepts):
    return label | (nxt << 4) | (valid << 12) | (accepts << 13)


def decode_header(word):
    return {
        "default": word & 0xFF,
        "rowbase": (word >> 8) & 0xFF,
        "bitmap": (word >> 16) & 0xFFFF,
        "accept": (word >> 32) & 1,
        "rule": (word >> 33) & 0x1FFF,
        "default_accepts": (word >> 46) & 1,
    }


def decode_entry(word):
    return {
        "label": word & 0xF,
        "next": (word >> 4) & 0xFF,
        "valid": (word >> 12) & 1,
        "accepts": (word >> 13) & 1,
    }


def row_word(entries):
    word = 0
    for k, e in enumerate(entries):
        word |= (e & 0xFFFF) << (16 * k)
    return word


def flow_row(state, group, seq):
    return (state & 0xFF) | ((group & 0x7F) << 8) | ((seq & SEQ_MASK) << 15)


class Tables:
    """The tables every pipe holds, and one scan step exactly as the pipe takes it."""

    def __init__(self):
        self.header = [0] * 256
        self.transition = [[0] * 8 for _ in range(256)]
        self.classes = [0] * 256
        self.group = [0] * 128
        self._decoded = None
        self._fast = None

    def freeze(self):
        self._decoded = [decode_header(w) for w in self.header]
        self._fast = None

    def step(self, state, byte):
        if self._decoded is None:
            self.freeze()
        h = self._decoded[state]
        c = self.classes[byte]
        if not (h["bitmap"] >> c) & 1:
            return h["default"], h["default_accepts"]
        n = bin(h["bitmap"] & ((1 << c) - 1)).count("1")
        row = (h["rowbase"] + n // 8) & 0xFF
        e = decode_entry(self.transition[row][n % 8])
        if e["valid"] and e["label"] == c:
            return e["next"], e["accepts"]
        return h["default"], h["default_accepts"]

    def rule(self, state):
        if self._decoded is None:
            self.freeze()
        return self._decoded[state]["rule"]

    def _table(self):
        if self._decoded is None:
            self.freeze()
        if self._fast is None:
            self._fast = [[self.step(s, b) for b in range(256)] for s in range(256)]
        return self._fast

    def scan(self, start, data, skip=0):
        """Scan bytes skip..len-1 from start; returns the end state and (index, rule) matches."""
        fast = self._table()
        state = start
        matches = []
        for i in range(skip, len(data)):
            state, flag = fast[state][data[i]]
            if flag:
                matches.append((i, self._decoded[state]["rule"]))
        return state, matches

    def check_rules(self, states, groups):
        """Compiler rules: rows in range, candidate blocks in range, rule 8191 unused, entries consistent."""
        for s in states:
            h = decode_header(self.header[s])
            if self.header[s] >> 47:
                raise ValueError(f"state {s}: header bits 63:47 not zero")
            if h["rowbase"] + 1 > 255:
                raise ValueError(f"state {s}: row base {h['rowbase']} + 1 beyond 255")
            if h["rule"] == RULE_LOST:
                raise ValueError(f"state {s}: rule 8191 is reserved")
            if h["default_accepts"] != decode_header(self.header[h["default"]])["accept"]:
                raise ValueError(f"state {s}: default accept bit disagrees with state {h['default']}")
            for n in range(bin(h["bitmap"]).count("1")):
                e = decode_entry(self.transition[h["rowbase"] + n // 8][n % 8])
                label = [c for c in range(16) if (h["bitmap"] >> c) & 1][n]
                if not e["valid"] or e["label"] != label:
                    raise ValueError(f"state {s}: entry {n} disagrees with the bitmap")
                if self.transition[h["rowbase"] + n // 8][n % 8] >> 14:
                    raise ValueError(f"state {s}: entry {n} bits 15:14 not zero")
                if e["accepts"] != decode_header(self.header[e["next"]])["accept"]:
                    raise ValueError(f"state {s}: entry {n} accept bit disagrees with state {e['next']}")
        for g in groups:
            if self.group[g] + 3 > 255:
                raise ValueError(f"group {g}: start {self.group[g]} + 3 beyond 255")


class Counters(dict):
    def __init__(self):
        super().__init__({name: 0 for name in COUNTER_NAMES})
        self["walked"] = 0


class HeldChunk:
    def __init__(self, seq, data, candidates):
        self.seq = seq
        self.data = data
        self.candidates = candidates

    @property
    def end(self):
        return seq_add(self.seq, len(self.data))


class Flow:
    def __init__(self, state, group, seq):
        self.state = state
        self.group = group
        self.seq = seq
        self.held = []

    @property
    def closed(self):
        return self.group == GROUP_CLOSED


class Cluster:
    """Flow table, sorting, held chains and the merge, reduced to what the match port shows.

    Records are those of an in-order scan of each flow's reassembled stream. Walks finish at
    once, so held-slot occupancy is only exact where no walk runs in between (spec off, gaps
    that never close), which is how the cases that fill the slots are built.

    A chunk is sorted as a whole when it arrives. The cluster makes the ingress wait only in front
    of a chunk's first beat, for a context or for room for a whole chunk behind one that waits to
    be sent, and takes the rest of the chunk without a wait. Waits change no record here.
    """

    def __init__(self, tables, spec_enable=False):
        self.tables = tables
        self.spec_enable = spec_enable
        self.flows = {}
        self.counters = Counters()
        self.held_count = 0

    def open(self, flow, state, group, seq):
        old = self.flows.get(flow)
        if old is not None:
            self.held_count -= len(old.held)
        self.flows[flow] = Flow(state, group, seq)

    def row(self, flow):
        f = self.flows.get(flow)
        if f is None:
            return flow_row(0, GROUP_CLOSED, 0)
        return flow_row(f.state, f.group, f.seq)

    def candidates(self, flow):
        start = self.tables.group[self.flows[flow].group]
        return [start + k for k in range(CANDIDATES)]

    def _scan(self, flow, start, data, skip):
        end, matches = self.tables.scan(start, data, skip)
        return end, matches

    def _records(self, flow, seq, matches):
        self.counters["matches"] += len(matches)
        return [record_word(flow, rule, seq_add(seq, i)) for i, rule in matches]

    def chunk(self, flow, seq, data, speculated=True):
        """One whole chunk at the ingress; returns the records it releases, lost record included."""
        self.counters["chunks"] += 1
        f = self.flows.get(flow)
        if f is None or f.closed:
            self.counters["closed"] += 1
            return []
        end = seq_add(seq, len(data))
        if seq_diff(f.seq, end) >= 0:
            self.counters["stale"] += 1
            return []
        if seq_diff(f.seq, seq) >= 0:
            skip = seq_diff(f.seq, seq)
            f.state, matches = self._scan(flow, f.state, data, skip)
            f.seq = end
            return self._records(flow, seq, matches) + self._walk(flow, speculated)
        if self.held_count >= HELD_SLOTS:
            self.counters["full"] += 1
            return self.close(flow)
        f.held.append(HeldChunk(seq, data, self.candidates(flow)))
        self.held_count += 1
        return []

    def _walk(self, flow, speculated):
        f = self.flows[flow]
        records = []
        while True:
            for h in list(f.held):
                if seq_diff(f.seq, h.end) >= 0:
                    f.held.remove(h)
                    self.held_count -= 1
                    self.counters["stale"] += 1
            covering = [h for h in f.held if seq_diff(f.seq, h.seq) >= 0 and seq_diff(h.end, f.seq) > 0]
            if not covering:
                return records
            h = covering[0]
            f.held.remove(h)
            self.held_count -= 1
            self.counters["walked"] += 1
            skip = seq_diff(f.seq, h.seq)
            start = f.state
            end, matches = self._scan(flow, start, h.data, skip)
            hit = (self.spec_enable and speculated and skip == 0 and start in h.candidates
                   and len(matches) <= CANDIDATE_RECORDS)
            self.counters["spec_hit" if hit else "rescan"] += 1
            records += self._records(flow, h.seq, matches)
            f.state = end
            f.seq = h.end

    def close(self, flow):
        """Age-out, flush or a full held buffer: one lost record at the row's sequence."""
        f = self.flows[flow]
        self.held_count -= len(f.held)
        f.held = []
        f.group = GROUP_CLOSED
        return [record_word(flow, RULE_LOST, f.seq)]

    def age_out(self, flow):
        self.counters["aged"] += 1
        return self.close(flow)

    def open_flows(self):
        return [n for n, f in self.flows.items() if not f.closed]
