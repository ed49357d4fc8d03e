#!/usr/bin/env python3
"""Transaction-level reference model of the uoc2 micro-op store."""

import sys
from dataclasses import dataclass, field

EMPTY, PLAIN, LONG, IMM = 0, 1, 2, 3
RESP_HIT, RESP_MISS, RESP_DROPPED = 0, 1, 2
EXP_HIT, EXP_MISS, EXP_EITHER = 0, 1, 2

SLOTS = 6
WAYS = 8
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

REG_CTRL = 0x000
REG_WAYDIS0 = 0x004
REG_WAYDIS1 = 0x008
REG_STATUS = 0x00C
REG_HIT0 = 0x010
REG_MISS0 = 0x014
REG_HIT1 = 0x018
REG_MISS1 = 0x01C
REG_FILL = 0x020

# counter read modes: 0 plain range, 1..4 the bench's own response count
COUNTER_MODE = {REG_HIT0: 1, REG_MISS0: 2, REG_HIT1: 3, REG_MISS1: 4}


def addr_bank(addr):
    return (addr >> 5) & 1


def addr_set(addr):
    return (addr >> 6) & 0x3F


def addr_page(addr):
    return addr >> 12


def make_addr(page, bank, set_index, low=0):
    return (page << 12) | (set_index << 6) | (bank << 5) | (low & 0x1F)


def sign_extend32(value):
    value &= MASK32
    return value | (MASK32 << 32) if value & 0x80000000 else value


def pack_line(slots, kinds):
    """Fill packing: non-empty slots to the front, order kept."""
    packed = [(s, k) for s, k in zip(slots, kinds) if k != EMPTY]
    packed += [(0, EMPTY)] * (SLOTS - len(packed))
    return [s for s, _ in packed], [k for _, k in packed]


def unpack_line(slots, kinds):
    """Micro-ops of one line, 96 bits each: imm64 above op32."""
    uops = []
    for i in range(SLOTS):
        if kinds[i] == PLAIN:
            uops.append((sign_extend32(slots[i] >> 32) << 32) | (slots[i] & MASK32))
        elif kinds[i] == LONG:
            if i + 1 >= SLOTS or kinds[i + 1] != IMM:
                raise ValueError("long slot without its immediate")
            uops.append(((slots[i + 1] & MASK64) << 32) | (slots[i] & MASK32))
    return uops


def kinds_word(kinds):
    word = 0
    for i, k in enumerate(kinds):
        word |= k << (2 * i)
    return word


def slots_word(slots):
    word = 0
    for i, s in enumerate(slots):
        word |= (s & MASK64) << (64 * i)
    return word


@dataclass
class Line:
    slots: list
    kinds: list
    br: int

    def uops(self):
        return unpack_line(*pack_line(self.slots, self.kinds))


@dataclass
class Block:
    ident: int
    addr: int
    cross: int
    versions: dict = field(default_factory=dict)
    dec_rows: list = field(default_factory=list)

    @property
    def lines(self):
        return len(next(iter(self.versions.values())))

    @property
    def bank(self):
        return addr_bank(self.addr)

    @property
    def set_key(self):
        return (addr_bank(self.addr), addr_set(self.addr))

    @property
    def page(self):
        return addr_page(self.addr)


@dataclass
class Cmd:
    op: str
    args: list = field(default_factory=list)
    exp: int = EXP_EITHER
    vermask: int = 0
    lo: int = 0
    hi: int = MASK32


CHANNELS = ("l0", "l1", "ev", "sn", "ax", "rn", "ct")


@dataclass
class Phase:
    note: str = ""
    cmds: dict = field(default_factory=lambda: {c: [] for c in CHANNELS})

    def add(self, channel, op, *args):
        cmd = Cmd(op, list(args))
        self.cmds[channel].append(cmd)
        return cmd


@dataclass
class State:
    """Per block: versions that may be present, and whether it may be absent."""
    present: set
    absent: bool


class Store:
    def __init__(self, blocks):
        self.blocks = blocks
        self.state = {b: State(set(), True) for b in blocks}
        self.enable = 1
        self.mask = [0, 0]
        self.hits = [[0, 0], [0, 0]]
        self.misses = [[0, 0], [0, 0]]
        self.fills = [0, 0]

    def enabled_ways(self, bank):
        return WAYS - bin(self.mask[bank]).count("1")

    def snoop_matches(self, block, page):
        return block.page == page or (block.cross and block.page == page - 1)

    def clear_counters(self):
        self.hits = [[0, 0], [0, 0]]
        self.misses = [[0, 0], [0, 0]]
        self.fills = [0, 0]

    def run_phase(self, phase):
        cmds = phase.cmds
        blocks = self.blocks

        # a core reset splits every channel into before and after
        reset = any(c.op in ("rst",) for c in cmds["ct"]) or any(
            c.op == "rstrd" for c in cmds["ax"])

        def after_reset(channel):
            seen = not reset
            marks = []
            for c in cmds[channel]:
                if c.op in ("waitrst", "rstrd"):
                    seen = True
                marks.append(seen)
            return marks

        # register writes and the AXI reset, in order
        configs = [(self.enable, tuple(self.mask))]
        enable, mask = self.enable, list(self.mask)
        for c in cmds["ax"]:
            if c.op == "wr":
                address, data, strb = c.args[:3]
                if strb & 1:
                    if address == REG_CTRL:
                        enable = data & 1
                    elif address == REG_WAYDIS0:
                        mask[0] = data & 0xFF
                    elif address == REG_WAYDIS1:
                        mask[1] = data & 0xFF
            elif c.op == "arst":
                enable, mask = 1, [0, 0]
            configs.append((enable, tuple(mask)))
        changed = set()
        for (e0, m0), (e1, m1) in zip(configs, configs[1:]):
            for b in (0, 1):
                if e0 != e1 or m0[b] != m1[b]:
                    changed.add(b)
        enable_always_off = all(e == 0 for e, _ in configs)
        enable_always_on = all(e == 1 for e, _ in configs)

        snoops = [c.args[0] for c in cmds["sn"] if c.op == "snp"]
        # fills that the snoop channel waited for come before every walk
        settled = 0
        for c in cmds["sn"]:
            if c.op == "waitfill":
                settled = max(settled, c.args[0])
            if c.op == "snp":
                break
        ev_after = after_reset("ev")
        fills = []
        # blocks that the case itself makes sure are discarded through evict_last
        discarded = []
        walk_started = False
        for c, post in zip(cmds["ev"], ev_after):
            if c.op == "waitsnp":
                walk_started = True
            last_line = c.op == "line" and c.args[2] == blocks[c.args[0]].lines - 1
            if c.op == "fill" or last_line:
                before_walk = len(fills) < settled
                fills.append((c.args[0], c.args[1], post, walk_started or before_walk))
                discarded.append(getattr(c, "discarded", False))

        # start state seen by post-reset traffic
        start = {b: State(set(s.present), s.absent) for b, s in self.state.items()}
        if reset:
            start = {b: State(set(), True) for b in blocks}

        # end state, with sets that may have lost blocks to a fill
        end = {b: State(set(s.present), s.absent) for b, s in start.items()}
        pressure = set()
        certain_fills = 0
        possible_fills = 0
        for b in changed:
            for x, blk in blocks.items():
                if blk.bank == b:
                    end[x] = State(set(), True)
        for k, (x, v, post, walk_fixed) in enumerate(fills):
            blk = blocks[x]
            if discarded[k]:
                continue
            if not post:
                # a fill sent before the reset may still arrive after it
                possible_fills += 1
                end[x] = State(end[x].present | {v}, True)
                pressure.add(blk.set_key)
                continue
            bank = blk.bank
            matched = any(self.snoop_matches(blk, p) for p in snoops)
            if enable_always_off or (bank not in changed and blk.lines > self.enabled_ways(bank)):
                continue
            possible_fills += 1
            if bank in changed or not enable_always_on:
                end[x].present.add(v)
                end[x].absent = True
                pressure.add(blk.set_key)
                continue
            if matched:
                end[x] = State(set() if walk_fixed else {v}, True)
                continue
            certain_fills += 1
            others = [y for y, o in blocks.items()
                      if o.set_key == blk.set_key and y != x and end[y].present]
            used = sum(blocks[y].lines for y in others)
            reuse = end[x].present and not end[x].absent
            if not reuse and used + blk.lines > self.enabled_ways(bank):
                pressure.add(blk.set_key)
                for y in others:
                    end[y].absent = True
            end[x] = State({v}, False)
        for p in snoops:
            for x, blk in blocks.items():
                if self.snoop_matches(blk, p) and not any(f[0] == x and f[2] for f in fills):
                    end[x] = State(set(), True)

        # lookups
        filled_here = {}
        for x, v, post, _ in fills:
            filled_here.setdefault(x, set()).add(v)
        # a block hits from the cycle in which its evict_last line is accepted
        fill_order = [(x, v) for x, v, _, _ in fills]
        clean = {}
        for k, (x, v, post, _) in enumerate(fills):
            blk = blocks[x]
            clean[k] = (
                not discarded[k] and post and not reset and enable_always_on and blk.bank not in changed
                and blk.lines <= self.enabled_ways(blk.bank) and blk.set_key not in pressure
                and not any(self.snoop_matches(blk, p) for p in snoops)
                and sum(1 for y, _ in fill_order if y == x) == 1
            )
        lookups = {0: [], 1: []}
        for stream, channel in ((0, "l0"), (1, "l1")):
            settled_fills = 0
            for c, post in zip(cmds[channel], after_reset(channel)):
                if c.op == "waitfill":
                    settled_fills = max(settled_fills, c.args[0])
                if c.op != "lk":
                    continue
                x = c.args[0]
                blk = blocks[x]
                pin = getattr(c, "pin", None)
                if pin is not None:
                    # outcome fixed by the case, for orders the model does not follow
                    c.exp, c.vermask = pin[0], vmask(pin[1])
                    c.lost_possible = False
                    lookups[stream].append(c)
                    continue
                if not post:
                    versions = set(self.state[x].present) | filled_here.get(x, set())
                    c.exp, c.vermask = EXP_EITHER, vmask(versions)
                    c.lost_possible = True
                    continue
                c.lost_possible = False
                if enable_always_off:
                    c.exp, c.vermask = EXP_MISS, 0
                    lookups[stream].append(c)
                    continue
                affected = (
                    blk.bank in changed
                    or not enable_always_on
                    or x in filled_here
                    or blk.set_key in pressure
                    or any(self.snoop_matches(blk, p) for p in snoops)
                )
                versions = set(start[x].present) | filled_here.get(x, set())
                absent = start[x].absent or affected
                for k in range(min(settled_fills, len(fills))):
                    if fills[k][0] == x and clean[k] and not start[x].present:
                        absent = False
                if not versions:
                    c.exp = EXP_MISS
                elif absent:
                    c.exp = EXP_EITHER
                else:
                    c.exp = EXP_HIT
                c.vermask = vmask(versions)
                lookups[stream].append(c)

        # counters at the end of the phase, as ranges
        before = ([list(h) for h in self.hits], [list(m) for m in self.misses], list(self.fills))
        if reset:
            self.clear_counters()
            for stream, channel in ((0, "l0"), (1, "l1")):
                for c, post in zip(cmds[channel], after_reset(channel)):
                    if c.op == "lk" and not post:
                        self.hits[stream][1] += 1
                        self.misses[stream][1] += 1
        for stream in (0, 1):
            for c in lookups[stream]:
                if c.exp == EXP_HIT:
                    self.hits[stream][0] += 1
                    self.hits[stream][1] += 1
                elif c.exp == EXP_MISS:
                    self.misses[stream][0] += 1
                    self.misses[stream][1] += 1
                else:
                    self.hits[stream][1] += 1
                    self.misses[stream][1] += 1
        self.fills[0] += certain_fills
        self.fills[1] += possible_fills

        # register reads see the counters of the quiet point before the phase
        # unless nothing else runs in the phase
        quiet = not any(cmds[ch] for ch in ("l0", "l1", "ev", "sn", "ct")) and not reset
        read_config = [self.enable, list(self.mask)]
        for c in cmds["ax"]:
            if c.op == "wr" and c.args[2] & 1:
                address, data = c.args[0], c.args[1]
                if address == REG_CTRL:
                    read_config[0] = data & 1
                elif address in (REG_WAYDIS0, REG_WAYDIS1):
                    read_config[1][(address - REG_WAYDIS0) // 4] = data & 0xFF
            elif c.op == "arst":
                read_config = [1, [0, 0]]
            elif c.op == "rd":
                self.annotate_read(c, read_config, quiet)
            elif c.op == "rstrd":
                self.annotate_read(c, read_config, True, before)

        self.enable, self.mask = enable, mask
        self.state = end

    def annotate_read(self, c, config, quiet, before=None):
        """A read at the reset edge may be taken before or after the reset."""
        hits, misses, fills = before if before else (self.hits, self.misses, self.fills)
        address = c.args[0]
        c.mode = COUNTER_MODE.get(address, 0) if quiet or getattr(c, "own", False) else 0
        c.mask = MASK32
        c.lo, c.hi = 0, MASK32
        if address == REG_CTRL:
            c.lo = c.hi = config[0]
            c.mask = 1
        elif address == REG_WAYDIS0:
            c.lo = c.hi = config[1][0]
        elif address == REG_WAYDIS1:
            c.lo = c.hi = config[1][1]
        elif address == REG_STATUS:
            c.lo = c.hi = 0
        elif address in COUNTER_MODE:
            stream = 0 if address in (REG_HIT0, REG_MISS0) else 1
            counts = hits if address in (REG_HIT0, REG_HIT1) else misses
            if quiet:
                c.lo, c.hi = counts[stream]
            if before:
                c.lo = 0
        elif address == REG_FILL:
            if quiet:
                c.lo, c.hi = fills
            if before:
                c.lo = 0
        else:
            c.lo = c.hi = 0


def plru_mark(tree, way):
    """Points the three bits on the path of way away from it."""
    bits = ((0, not way & 4), (1 + (way >> 2 & 1), not way & 2), (3 + (way >> 1 & 3), not way & 1))
    for bit, value in bits:
        tree = (tree | (1 << bit)) if value else (tree & ~(1 << bit))
    return tree


def plru_path(way):
    return (1 << 0) | (1 << (1 + (way >> 2 & 1))) | (1 << (3 + (way >> 1 & 3)))


def plru_walk(tree, candidates, known=0x7F):
    """Victim among the candidate ways: each bit's side if it holds one, else the
    other. A bit that decides between two sides with candidates must be known."""
    base, node = 0, 0
    for width in (4, 2, 1):
        low = ((1 << width) - 1) << base
        high = low << width
        if candidates & low and candidates & high and not known >> node & 1:
            raise ValueError("victim walk through an unknown tree bit %d" % node)
        if tree >> node & 1:
            upper = candidates & high != 0
        else:
            upper = candidates & low == 0
        if upper:
            base += width
        node = 1 + base // 4 if width == 4 else 3 + base // 2
    return base


def lowest(mask):
    return (mask & -mask).bit_length() - 1


class TrackedSet:
    """Tag entries, valid bits and pseudo-LRU tree of one set. Tracking starts
    with every valid bit clear and, unless the set saw no traffic before, with
    the tree unknown until marks have set each bit."""

    def __init__(self, members, known):
        self.members = members
        self.entry = [None] * WAYS
        self.ways = {}
        self.valid = [False] * WAYS
        self.tree = 0
        self.known = known

    def mark(self, way):
        self.tree = plru_mark(self.tree, way)
        self.known |= plru_path(way)

    def heads(self):
        return [w for w in range(WAYS) if self.valid[w] and self.entry[w][2] == 0]

    def find(self, ident):
        for w in self.heads():
            if self.entry[w][0] == ident:
                return w
        return None

    def complete(self, head):
        return all(self.valid[w] for w in self.ways[head])

    def lookup(self, ident):
        head = self.find(ident)
        if head is None or not self.complete(head):
            return None
        for w in self.ways[head]:
            self.mark(w)
        return self.entry[head][1]

    def commit(self, ident, version, lines, enabled):
        old = [w for w in self.heads() if self.entry[w][0] == ident]
        old_mask = 0
        for w in old:
            old_mask |= sum(1 << v for v in self.ways[w])
        valid = sum(1 << w for w in range(WAYS) if self.valid[w])
        if len(old) == 1 and len(self.ways[old[0]]) == lines and old_mask & ~enabled == 0:
            ways = list(self.ways[old[0]])
        else:
            ways = []
            work, known = self.tree, self.known
            for _ in range(lines):
                candidates = enabled & ~sum(1 << w for w in ways)
                free = candidates & (~valid | old_mask)
                way = lowest(free) if free else plru_walk(work, candidates, known)
                ways.append(way)
                work = plru_mark(work, way)
                known |= plru_path(way)
        chosen = sum(1 << w for w in ways)
        clear = chosen | old_mask
        for w in self.heads():
            owned = sum(1 << v for v in self.ways[w])
            if owned & chosen:
                clear |= owned
        for w in range(WAYS):
            if clear >> w & 1:
                self.valid[w] = False
        for pos, way in enumerate(ways):
            self.entry[way] = (ident, version, pos)
            self.ways[way] = ways if pos == 0 else []
        for way in sorted(ways):
            self.valid[way] = True
            self.mark(way)

    def snoop(self, blocks, page):
        for w in self.heads():
            blk = blocks[self.entry[w][0]]
            if blk.page == page or (blk.cross and blk.page == page - 1):
                for v in self.ways[w]:
                    self.valid[v] = False

    def clear(self):
        self.valid = [False] * WAYS


class ExactSets:
    """Exact outcome of every lookup in the tracked sets. In each phase a tracked
    set may see lookups of one stream, or fills, or snoops and configuration
    writes, so that the order of its marks and commits is known."""

    def __init__(self, blocks, tracked):
        self.blocks = blocks
        self.tracked = dict(tracked)
        self.sets = {}
        self.enable = 1
        self.mask = [0, 0]
        self.phase = 0

    def run_phase(self, phase, store):
        cmds = phase.cmds
        enable, mask = self.enable, list(self.mask)
        changed = set()
        for c in cmds["ax"]:
            if c.op == "wr" and c.args[2] & 1:
                address, data = c.args[0], c.args[1]
                if address == REG_CTRL and enable != data & 1:
                    enable = data & 1
                    changed |= {0, 1}
                elif address in (REG_WAYDIS0, REG_WAYDIS1):
                    bank = (address - REG_WAYDIS0) // 4
                    if mask[bank] != data & 0xFF:
                        mask[bank] = data & 0xFF
                        changed.add(bank)
            elif c.op == "arst":
                changed |= {0, 1}
        reset = any(c.op == "rst" for c in cmds["ct"]) or any(c.op == "rstrd" for c in cmds["ax"])
        for key, start in self.tracked.items():
            if start == self.phase:
                members = {x for x, blk in self.blocks.items() if blk.set_key == key}
                self.sets[key] = TrackedSet(members, 0x7F if start == 0 else 0)
        if reset and self.sets:
            raise ValueError("a core reset while sets are tracked")
        touched = {}
        for channel in ("l0", "l1", "ev"):
            for c in cmds[channel]:
                if c.op in ("lk", "fill", "line"):
                    key = self.blocks[c.args[0]].set_key
                    if key in self.sets:
                        touched.setdefault(key, {"l0": [], "l1": [], "ev": []})[channel].append(c)
        pages = [c.args[0] for c in cmds["sn"] if c.op == "snp"]
        for key, st in self.sets.items():
            bank = key[0]
            own = touched.get(key, {"l0": [], "l1": [], "ev": []})
            fills = own["ev"]
            hit_pages = [p for p in pages
                         if any(store.snoop_matches(self.blocks[x], p) for x in st.members)]
            busy = own["l0"] or own["l1"] or fills
            if (own["l0"] and own["l1"]) or ((own["l0"] or own["l1"]) and fills):
                raise ValueError("set %s: lookups of both streams or beside a fill" % (key,))
            if busy and (hit_pages or bank in changed):
                raise ValueError("set %s: traffic beside a snoop or a configuration change" % (key,))
            if any(c.op == "line" or getattr(c, "discarded", False) for c in fills):
                raise ValueError("set %s: partial or discarded block" % (key,))
            if bank in changed:
                st.clear()
            for p in hit_pages:
                st.snoop(self.blocks, p)
            enabled = ~mask[bank] & 0xFF
            for c in fills:
                blk = self.blocks[c.args[0]]
                if enable and blk.lines <= bin(enabled).count("1"):
                    st.commit(c.args[0], c.args[1], blk.lines, enabled)
            for c in own["l0"] + own["l1"]:
                if getattr(c, "pin", None) is not None:
                    raise ValueError("set %s: pinned lookup" % (key,))
                version = st.lookup(c.args[0]) if enable else None
                exp = EXP_MISS if version is None else EXP_HIT
                if c.exp != EXP_EITHER and c.exp != exp:
                    raise ValueError("set %s: block %d predicted %d, exactly %d" % (key, c.args[0], c.exp, exp))
                c.exp, c.vermask = exp, 0 if version is None else 1 << version
            for x in st.members:
                head = st.find(x)
                if head is not None and st.complete(head):
                    store.state[x] = State({st.entry[head][1]}, False)
                else:
                    store.state[x] = State(set(), True)
        self.enable, self.mask = enable, mask
        self.phase += 1


def vmask(versions):
    mask = 0
    for v in versions:
        mask |= 1 << v
    return mask


def annotate(blocks, phases, tracked=()):
    """Fill in every lookup's expected outcome and every read's expected value.
    tracked holds (set key, first phase) of the sets whose outcomes are exact."""
    store = Store(blocks)
    exact = ExactSets(blocks, tracked)
    for phase in phases:
        store.run_phase(phase)
        exact.run_phase(phase, store)
    return store


def expected_rename(blocks, phases, stream):
    """Micro-ops at rename for one stream, where every outcome is fixed."""
    channel = "l%d" % stream
    sequence = []
    for phase in phases:
        for c in phase.cmds[channel]:
            if c.op != "lk":
                continue
            blk = blocks[c.args[0]]
            if c.exp == EXP_EITHER:
                return sequence, False
            if c.exp == EXP_HIT:
                version = max(v for v in range(32) if c.vermask >> v & 1)
                for line in blk.versions[version]:
                    sequence.extend(line.uops())
            else:
                for row in blk.dec_rows:
                    sequence.extend(row)
    return sequence, True


def branch_records(blocks, phases, stream):
    """Branch records of one stream's hits: (tag, pos, last, record)."""
    channel = "l%d" % stream
    records = []
    for phase in phases:
        for c in phase.cmds[channel]:
            if c.op != "lk":
                continue
            blk = blocks[c.args[0]]
            if c.exp == EXP_HIT:
                version = max(v for v in range(32) if c.vermask >> v & 1)
                for pos, line in enumerate(blk.versions[version]):
                    records.append((blk.bank, pos, int(pos == blk.lines - 1), line.br))
    return records


def read_case(path):
    """Reads a case file back into blocks and phases, for the summary below."""
    blocks = {}
    phases = [Phase()]
    counts = {c: 0 for c in CHANNELS}
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "blk":
                ident = int(words[1], 16)
                blocks[ident] = Block(ident, int(words[2], 16), int(words[3]))
            elif words[0] == "ver":
                ident, v, pos = int(words[1], 16), int(words[2], 16), int(words[3], 16)
                kinds = int(words[4], 16)
                line = Line([int(w, 16) for w in words[6:12]],
                            [(kinds >> (2 * i)) & 3 for i in range(SLOTS)], int(words[5], 16))
                blocks[ident].versions.setdefault(v, []).append(line)
            elif words[0] == "dec":
                ident, count = int(words[1], 16), int(words[4], 16)
                blocks[ident].dec_rows.append([int(w, 16) for w in words[5:5 + count]])
            elif words[0] in CHANNELS:
                channel = words[0]
                if words[1] == "sync":
                    counts[channel] += 1
                    if counts[channel] > len(phases) - 1:
                        phases.append(Phase())
                    continue
                phase = phases[counts[channel]]
                cmd = phase.add(channel, words[1], *[int(w, 16) for w in words[2:]])
                if cmd.op == "lk":
                    cmd.args = [int(words[2], 16)]
                    cmd.exp = int(words[3], 16)
                    cmd.vermask = int(words[4], 16)
    return blocks, phases


def main(argv):
    if len(argv) != 2:
        print("usage: uoc2_ref.py CASE_FILE")
        return 2
    blocks, phases = read_case(argv[1])
    for stream in (0, 1):
        sequence, complete = expected_rename(blocks, phases, stream)
        state = "complete" if complete else "up to the first lookup whose outcome is open"
        print("stream %d: %d micro-ops at rename, %s" % (stream, len(sequence), state))
        for uop in sequence[:8]:
            print("  %024x" % uop)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
