#!/usr/bin/env python3
import argparse
import collections
import os
import sys

MASK64 = (1 << 64) - 1

SEGMENTS = 8192
SEG_GRANULES = 65536
SEG_SLOTS = 16384
BUCKETS = 16
VICTIM_SLOTS = 8

FREE, OPEN, CLOSED, VICTIM = 0, 1, 2, 3
OP_ADD = 7

GRAN_MASK = (1 << 17) - 1
LINE_MASK = (1 << 15) - 1
EPOCH_MASK = 31


# FORMATS

def mix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def make_loc(seg, offset, size):
    return (seg << 19) | (offset << 3) | ((size - 1) << 1)


def loc_fields(loc):
    return loc >> 19, (loc >> 3) & 0xFFFF, ((loc >> 1) & 3) + 1


def make_entry(line, offset, size, live, relocated, last=False):
    return (line & 0x7FFFFFFF) | (offset << 31) | ((size - 1) << 47) | (int(live) << 49) \
        | (int(relocated) << 50) | (int(last) << 51)


def pack_util(granules, lines, epoch, state):
    return (granules & GRAN_MASK) | ((lines & LINE_MASK) << 17) | ((epoch & EPOCH_MASK) << 32) \
        | (state << 37)


def unpack_util(value):
    return value & GRAN_MASK, (value >> 17) & LINE_MASK, (value >> 32) & EPOCH_MASK, \
        (value >> 37) & 3


# UTILIZATION TABLE AND RANKER

class Table:
    def __init__(self):
        self.entries = [pack_util(0, 0, 0, FREE)] * SEGMENTS
        self.epoch = 0
        self.epoch_pending = False
        self.hist = [0] * BUCKETS

    def init(self):
        self.entries = [0] * SEGMENTS

    def open(self, seg):
        _, _, epoch, _ = unpack_util(self.entries[seg])
        self.entries[seg] = pack_util(0, 0, epoch, OPEN)

    def close(self, seg, granules, lines, scan=True):
        g, n, _, _ = unpack_util(self.entries[seg])
        self.entries[seg] = pack_util(g + granules, n + lines, self.epoch, CLOSED)
        if scan:
            self.scan()

    def write(self, seg, value):
        self.entries[seg] = value & ((1 << 39) - 1)

    def read(self, seg):
        return self.entries[seg]

    def add(self, seg, arg):
        g, n, epoch, state = unpack_util(self.entries[seg])
        self.entries[seg] = pack_util(g + (arg & GRAN_MASK), n + ((arg >> 17) & LINE_MASK), epoch,
                                      state)

    def notice(self, location):
        seg, _, size = loc_fields(location)
        g, n, epoch, state = unpack_util(self.entries[seg])
        self.entries[seg] = pack_util(g - size, n - 1, epoch, state)

    def set_state(self, seg, state):
        g, n, epoch, _ = unpack_util(self.entries[seg])
        self.entries[seg] = pack_util(g, n, epoch, state)

    def age(self, seg):
        return (self.epoch - unpack_util(self.entries[seg])[2]) & EPOCH_MASK

    def bucket(self, seg):
        granules, _, _, _ = unpack_util(self.entries[seg])
        util = min(granules // 4096, 15)
        return max(util - self.age(seg) // 4, 0)

    def scan(self):
        if self.epoch_pending:
            self.epoch = (self.epoch + 1) & EPOCH_MASK
            self.epoch_pending = False
        hist = [0] * BUCKETS
        for seg in range(SEGMENTS):
            g, n, epoch, state = unpack_util(self.entries[seg])
            if self.age(seg) > 24:
                self.entries[seg] = pack_util(g, n, self.epoch - 24, state)
            if state == CLOSED:
                hist[self.bucket(seg)] += 1
        self.hist = hist
        return hist

    def nominate(self, max_bucket, free_slots):
        taken = []
        best = next((b for b in range(BUCKETS) if self.hist[b]), None)
        if best is None or best > max_bucket:
            return taken
        for seg in range(SEGMENTS):
            if len(taken) == free_slots:
                break
            if unpack_util(self.entries[seg])[3] == CLOSED and self.bucket(seg) == best:
                self.set_state(seg, VICTIM)
                taken.append(seg)
        return taken

    def run_passes(self, max_bucket, free_slots=VICTIM_SLOTS):
        """Passes after one start, with every victim released before the next pass."""
        passes = []
        while True:
            self.scan()
            taken = self.nominate(max_bucket, free_slots)
            passes.append(taken)
            if not taken or len(taken) == free_slots:
                return passes

    def release(self, seg):
        self.set_state(seg, FREE)


# DROPPED-NOTICE CAPTURE

TOO_CLOSE, INIT_FULL = 0, 1

Drop = collections.namedtuple("Drop", "location slot cause")
NO_DROP = Drop(0, 0, 0)


def capture_edge(drops, flag, capture, clear):
    """One clk_axi edge: drops are the dropped notices whose events reach the flag at it."""
    if drops and (not flag or clear):
        capture = drops[0]
    flag = bool(drops) or (flag and not clear)
    return flag, capture


def flag_edges(drops, phase):
    """Dropped notices by the clk_axi edge at which their events reach NOTICE_ERROR.

    drops holds (port register cycle, Drop) pairs. A cycle whose parity is phase ends on a
    clk_axi edge, and an edge is named by the cycle that it ends."""
    edges = collections.defaultdict(list)
    events = set()
    for port_cycle, drop in sorted(drops, key=lambda item: item[0]):
        event = port_cycle + (3 if drop.cause == INIT_FULL else 2)
        # Only a too-close notice right behind an INIT drop can meet its event; it goes
        # one cycle later.
        if event in events:
            event += 1
        assert event not in events
        events.add(event)
        edges[event if event % 2 == phase else event + 1].append(drop)
    return edges


class NoticeCapture:
    def __init__(self):
        self.reset()

    def reset(self):
        self.flag = False
        self.capture = NO_DROP

    def edge(self, drops=(), clear=False):
        self.flag, self.capture = capture_edge(list(drops), self.flag, self.capture, clear)
        return self.flag, self.capture

    def run(self, drops, phase, first, last, clears=()):
        """Edges ending cycles first to last; returns (VALID, capture) after each."""
        edges = flag_edges(drops, phase)
        states = []
        for cycle in range(first, last + 1):
            if cycle % 2 == phase:
                states.append(self.edge(edges.get(cycle, ()), cycle in clears))
        return states

    def location_word(self):
        return self.capture.location

    def info_word(self):
        return (int(self.flag) << 31) | (self.capture.cause << 16) | self.capture.slot


def mend_command(location):
    """CMD and CMD_ARG_LO words of the ADD that takes a dropped notice off its entry."""
    seg, _, size = loc_fields(location)
    arg = ((-1 & LINE_MASK) << 17) | (-size & GRAN_MASK)
    return (seg << 16) | OP_ADD, arg


# SEGMENT RECIPES

class Recipe:
    """Lines of one segment as the expander appended them; the testbench expands the same way."""

    def __init__(self, seg, lines, size_mode, live_pct, reloc_pct, age, seed, line_base):
        self.seg = seg
        self.lines = lines
        self.size_mode = size_mode
        self.live_pct = live_pct
        self.reloc_pct = reloc_pct
        self.age = age
        self.seed = seed
        self.line_base = line_base

    def draw(self, slot, kind):
        return mix64(((self.seed & 0xFFFFFF) << 32) | ((slot << 2) | kind))

    def slots(self):
        offset = 0
        for slot in range(self.lines):
            if self.size_mode == 0:
                size = (self.draw(slot, 0) & 3) + 1
            elif self.size_mode <= 4:
                size = self.size_mode
            else:
                size = self.size_mode >> 4 if slot == self.lines - 1 else self.size_mode & 15
            live = (self.draw(slot, 1) >> 16) % 100 < self.live_pct
            reloc = (self.draw(slot, 2) >> 16) % 100 < self.reloc_pct
            yield slot, (self.line_base + slot) & 0x7FFFFFFF, offset, size, live, reloc
            offset += size

    def totals(self):
        lines = granules = 0
        for _, _, _, size, live, _ in self.slots():
            if live:
                lines += 1
                granules += size
        return granules, lines

    def record(self):
        return (0x01 << 120) | (self.seg << 104) | (self.lines << 88) | (self.size_mode << 80) \
            | (self.live_pct << 72) | (self.reloc_pct << 64) | (self.age << 56) \
            | ((self.seed & 0xFFFFFF) << 32) | self.line_base


# VICTIM FILTERING, STREAMS AND PACKING

def live_entries(recipe, killed=()):
    return [s for s in recipe.slots() if s[4] and s[1] not in killed]


def is_cold(relocated, age, cold_age):
    return relocated or age > cold_age


class Packer:
    def __init__(self):
        self.dests = []
        self.offset = 0
        self.slot = 0
        self.open = None

    def add(self, line, size):
        if self.open is None:
            self.open = {"lines": [], "granules": 0, "end": False}
        elif self.offset + size > SEG_GRANULES or self.slot == SEG_SLOTS:
            self.close()
            self.open = {"lines": [], "granules": 0, "end": False}
        place = (len(self.dests), self.offset, self.slot)
        self.open["lines"].append(line)
        self.open["granules"] += size
        self.offset += size
        self.slot += 1
        return place

    def close(self):
        # A line has at most four granules, so the slots always run out first.
        assert self.slot == SEG_SLOTS
        self.open["end"] = False
        self.dests.append(self.open)
        self.open = None
        self.offset = 0
        self.slot = 0

    def summary(self):
        out = list(self.dests)
        if self.open is not None:
            out.append(dict(self.open, end=False, still_open=True))
        return out


def cas(pointers, line, expected, new, slot):
    if pointers.get(line, (None,))[0] != expected:
        return False
    pointers[line] = (new, slot)
    return True


def clean(table, victims, recipes, cold_age, killed=()):
    """Moves the live lines of victims in nomination order; returns both packers."""
    packers = [Packer(), Packer()]
    for seg in victims:
        recipe = recipes[seg]
        age = table.age(seg)
        for _, line, _, size, _, reloc in live_entries(recipe, killed):
            packers[int(is_cold(reloc, age, cold_age))].add(line, size)
        table.release(seg)
    return packers


# CASE FILES

def rec(kind, seg=0, count=0, arg=0, expect=0):
    value = (kind << 120) | ((seg & 0xFFFF) << 104) | ((count & 0xFFFF) << 88) \
        | ((arg & ((1 << 48) - 1)) << 40) | (expect & ((1 << 40) - 1))
    return value


def write_case(path, title, records):
    with open(path, "w") as out:
        out.write("// %s\n" % title)
        out.write("// generated by model/tunja_sc_model.py; do not edit\n")
        for value in records:
            out.write("%032x\n" % value)
        out.write("%032x\n" % (0xFF << 120))


def register(table, recipe):
    granules, lines = recipe.totals()
    if recipe.age == 0:
        table.open(recipe.seg)
        table.close(recipe.seg, granules, lines)
    else:
        table.write(recipe.seg, pack_util(granules, lines, table.epoch - recipe.age, CLOSED))


def expect_records(table, recipes, cold_age):
    records = []
    for recipe in recipes:
        granules, lines = recipe.totals()
        age = table.age(recipe.seg)
        cold = sum(1 for s in live_entries(recipe) if is_cold(s[5], age, cold_age))
        records.append(rec(0x02, recipe.seg, lines, (granules << 16) | table.bucket(recipe.seg),
                           (cold << 16) | (lines - cold)))
    return records


def case_workload(outdir):
    cold_age = 8
    max_bucket = 1
    table = Table()
    recipes = [
        Recipe(8, 4096, 0, 10, 25, 0, 0x0A0001, 0x01000000),
        Recipe(9, 4096, 0, 25, 0, 10, 0x0A0002, 0x01100000),
        Recipe(10, 4096, 0, 50, 0, 4, 0x0A0003, 0x01200000),
        Recipe(64, 2560, 4, 100, 0, 0, 0x0B0001, 0x02000000),
        Recipe(65, 2560, 4, 100, 0, 0, 0x0B0002, 0x02100000),
        Recipe(66, 2560, 4, 100, 0, 0, 0x0B0003, 0x02200000),
        Recipe(67, 2560, 4, 100, 0, 0, 0x0B0004, 0x02300000),
    ]
    for recipe in recipes:
        register(table, recipe)
    table.epoch_pending = True
    table.scan()
    hist = list(table.hist)
    victims = table.nominate(max_bucket, VICTIM_SLOTS)
    records = [rec(0x06, 1, 0, 0, max_bucket), rec(0x06, 2, 0, 0, cold_age)]
    records += [r.record() for r in recipes]
    records += expect_records(table, recipes, cold_age)
    records += [rec(0x03, b, hist[b]) for b in range(BUCKETS)]
    records += [rec(0x04, seg, 0) for seg in victims]
    write_case(os.path.join(outdir, "workload.hex"),
               "workload: three victims 10, 25 and 50 percent live, four background segments",
               records)


def case_fill(outdir):
    cold_age = 8
    max_bucket = 13
    table = Table()
    # The small victims sit in bucket 0, so they are nominated a pass ahead of the full ones
    # and each stream's order is fixed. Hot fills its first destination to exactly 65,536
    # granules; cold closes its first at 65,533 granules and 16,384 lines. Each stream then
    # fills and closes a second destination, hot at 65,535 granules and cold at 65,534. The
    # full victims are aged into buckets 12 and 13, below the full destinations.
    recipes = [
        Recipe(40, 3, 4, 100, 0, 0, 0x0C0001, 0x03000000),
        Recipe(41, 16383, 0x34, 100, 0, 7, 0x0C0002, 0x03100000),
        Recipe(42, 16384, 0x24, 100, 0, 12, 0x0C0003, 0x03200000),
        Recipe(43, 1, 1, 100, 0, 12, 0x0C0004, 0x03300000),
        Recipe(44, 16383, 4, 100, 0, 7, 0x0C0005, 0x03400000),
        Recipe(45, 16384, 4, 100, 0, 12, 0x0C0006, 0x03500000),
    ]
    for recipe in recipes:
        register(table, recipe)
    recipes_by_seg = {r.seg: r for r in recipes}
    table.epoch_pending = True
    order = []
    passes = table.run_passes(max_bucket)
    for taken in passes:
        order += taken
    table = Table()
    for recipe in recipes:
        register(table, recipe)
    table.epoch = 1
    for seg in order:
        table.set_state(seg, VICTIM)
    packers = clean(table, order, recipes_by_seg, cold_age)
    records = [rec(0x06, 1, 0, 0, max_bucket), rec(0x06, 2, 0, 0, cold_age)]
    records += [r.record() for r in recipes]
    records += [rec(0x04, seg, index) for index, taken in enumerate(passes) for seg in taken]
    for stream, packer in enumerate(packers):
        for index, dest in enumerate(packer.summary()):
            closed = not dest.get("still_open", False)
            records.append(rec(0x05, stream, index,
                               (len(dest["lines"]) << 24) | dest["granules"],
                               (int(closed) << 33) | (int(dest["end"]) << 32) | dest["lines"][0]))
    write_case(os.path.join(outdir, "fill.hex"),
               "fill: destinations closed at 65,533 to 65,536 granules and at 16,384 lines",
               records)


def case_table(outdir):
    table = Table()
    records = []
    seed = 0x7A0001

    def draw(i, kind):
        return mix64((seed << 32) | (i << 2) | kind)

    def op(kind, seg=0, count=0, arg=0, expect=0):
        records.append(rec(kind, seg, count, arg, expect))

    op(0x10)
    table.init()

    # Entries across the four banks, some old enough for the clamp
    segments = [4 * i + (i % 4) + 256 for i in range(40)]
    for i, seg in enumerate(segments):
        state = [CLOSED, CLOSED, CLOSED, OPEN, FREE][i % 5]
        granules = draw(i, 0) % 65536
        lines = draw(i, 1) % 16384
        age = [0, 3, 9, 17, 26, 30][i % 6]
        value = pack_util(granules, lines, table.epoch - age, state)
        table.write(seg, value)
        op(0x14, seg, 0, value)
    for seg in segments[:12]:
        op(0x13, seg, 0, 0, table.read(seg))

    # Entries in state VICTIM without a slot are never counted
    for seg in (1500, 1501):
        table.write(seg, pack_util(100, 50, table.epoch, VICTIM))
        op(0x14, seg, 0, table.read(seg))

    # Commands and notices on one segment
    seg = segments[3]
    table.open(seg)
    op(0x11, seg)
    op(0x13, seg, 0, 0, table.read(seg))
    for _ in range(3):
        table.notice(make_loc(seg, 0, 2))
    op(0x16, seg, 3, 2)
    op(0x13, seg, 0, 0, table.read(seg))
    table.close(seg, 5000, 2000)
    op(0x12, seg, 0, (2000 << 17) | 5000)
    op(0x13, seg, 0, 0, table.read(seg))

    # A pass: epoch, histogram and clamp
    table.epoch_pending = True
    table.scan()
    op(0x15, 0, 0, 0, table.epoch)
    for b in range(BUCKETS):
        op(0x17, b, 0, 0, table.hist[b])
    for seg in segments:
        op(0x13, seg, 0, 0, table.read(seg))

    # Four more epochs move every CLOSED entry down one bucket
    for _ in range(4):
        table.epoch_pending = True
        table.scan()
        op(0x15, 0, 0, 0, table.epoch)
    for b in range(BUCKETS):
        op(0x17, b, 0, 0, table.hist[b])

    # Notices all through a close
    seg = segments[8]
    table.open(seg)
    op(0x11, seg)
    for _ in range(40):
        table.notice(make_loc(seg, 0, 3))
    table.close(seg, 9000, 3000)
    op(0x18, seg, 40, (3 << 40) | (3000 << 17) | 9000)
    op(0x13, seg, 0, 0, table.read(seg))
    for _ in range(41):
        table.notice(make_loc(seg, 0, 1))
    table.close(seg, 100, 50)
    op(0x18, seg, 41, (1 << 40) | (50 << 17) | 100)
    op(0x13, seg, 0, 0, table.read(seg))

    # Notices all through a pass that clamps one entry
    seg = segments[13]
    table.write(seg, pack_util(60000, 15000, table.epoch - 28, CLOSED))
    op(0x14, seg, 0, table.read(seg))
    for _ in range(2600):
        table.notice(make_loc(seg, 0, 2))
    table.epoch_pending = True
    table.scan()
    op(0x19, seg, 2600, 2, table.epoch)
    op(0x13, seg, 0, 0, table.read(seg))
    table.epoch_pending = True
    table.scan()
    op(0x15, 0, 0, 0, table.epoch)
    for b in range(BUCKETS):
        op(0x17, b, 0, 0, table.hist[b])

    # Nominations from the best buckets; victims keep empty maps
    max_bucket = 2
    table.epoch_pending = True
    passes = table.run_passes(max_bucket)
    assert all(len(taken) < VICTIM_SLOTS for taken in passes), passes
    op(0x1A, 0, 0, max_bucket, table.epoch)
    for index, taken in enumerate(passes):
        for seg in taken:
            op(0x04, seg, index)
    op(0x1B)
    # The pass after the last nomination pass found no candidate
    for b in range(BUCKETS):
        op(0x17, b, 0, 0, table.hist[b])
    for taken in passes:
        for seg in taken:
            table.release(seg)
            op(0x13, seg, 0, 0, (1 << 39) | table.read(seg))
    # A pass with cleaning disabled sees the table after the releases
    table.epoch_pending = True
    table.scan()
    op(0x15, 0, 0, 0, table.epoch)
    for b in range(BUCKETS):
        op(0x17, b, 0, 0, table.hist[b])

    write_case(os.path.join(outdir, "table.hex"),
               "table: commands, notices, epoch, clamp, histogram and nominations", records)


# SELF-TEST

def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(name)
            print("FAIL %s: got %s, expected %s" % (name, got, want))

    def short(states, names):
        return [("1" if flag else "0") + names[capture] for flag, capture in states]

    old = Drop(make_loc(37, 0x100, 2), 5, TOO_CLOSE)
    names = {NO_DROP: "-", old: "A"}

    # W1C clear at each edge from three before to one after the drop's edge
    sweep = {
        -3: ["0A", "0A", "0A", "1B", "1B"],
        -2: ["1A", "0A", "0A", "1B", "1B"],
        -1: ["1A", "1A", "0A", "1B", "1B"],
        0: ["1A", "1A", "1A", "1B", "1B"],
        1: ["1A", "1A", "1A", "1A", "0A"],
        None: ["1A", "1A", "1A", "1A", "1A"],
    }
    flag_edge = {(TOO_CLOSE, 0): 2, (TOO_CLOSE, 1): 3, (INIT_FULL, 0): 4, (INIT_FULL, 1): 3}
    for cause in (TOO_CLOSE, INIT_FULL):
        new = Drop(make_loc(1029, 0x40, 4), 9000, cause)
        names[new] = "B"
        for phase in (0, 1):
            first = flag_edge[(cause, phase)]
            check("edge of cause %d, phase %d" % (cause, phase),
                  sorted(flag_edges([(0, new)], phase)), [first])
            for offset, want in sweep.items():
                model = NoticeCapture()
                model.edge([old])
                clears = () if offset is None else (first + 2 * offset,)
                states = model.run([(0, new)], phase, first - 6, first + 2, clears)
                check("W1C %s, cause %d, phase %d" % (offset, cause, phase), short(states, names),
                      want)
            model = NoticeCapture()
            states = model.run([(0, new)], phase, first - 6, first + 2, (first + 2,))
            check("W1C after, VALID clear before, cause %d, phase %d" % (cause, phase),
                  short(states, names), ["0-", "0-", "0-", "1B", "0B"])

    # INIT drop of A and too-close drop of B in one cycle (cycle 1 of A, cycle 0 of B)
    first_init = Drop(make_loc(12, 0x20, 3), 77, INIT_FULL)
    close = Drop(make_loc(13, 0x30, 1), 78, TOO_CLOSE)
    pair = [(0, first_init), (1, close)]
    names.update({first_init: "A", close: "B"})
    check("pair, cycle 3 ends on an edge", dict(flag_edges(pair, 1)), {3: [first_init], 5: [close]})
    check("pair, cycle 4 ends on an edge", dict(flag_edges(pair, 0)), {4: [first_init, close]})
    earlier = Drop(make_loc(2, 0, 1), 2, TOO_CLOSE)
    names[earlier] = "X"
    for phase, edge_a, edge_b in ((1, 3, 5), (0, 4, 4)):
        model = NoticeCapture()
        check("pair alone, phase %d" % phase, short(model.run(pair, phase, 0, 7), names)[-1], "1A")
        outcomes = {edge_a - 2: "1A", edge_a: "1A", edge_b: "1A" if edge_a == edge_b else "1B",
                    edge_b + 2: "0X"}
        for clear, want in outcomes.items():
            model = NoticeCapture()
            model.edge([earlier])
            got = short(model.run(pair, phase, 0, 9, (clear,)), names)[-1]
            check("pair, VALID set, W1C at %d, phase %d" % (clear, phase), got, want)

    # Two records in flight: INIT drop decided in cycle N, too close in N, edge ending N+2
    n = 10
    pair = [(n - 1, first_init), (n, close)]
    for clears, want in (((n + 2,), ["1A", "1A"]), ((n + 4,), ["1X", "1B"]),
                         ((n + 2, n + 4), ["1A", "1B"])):
        model = NoticeCapture()
        model.edge([earlier])
        states = model.run(pair, n % 2, n + 1, n + 4, clears)
        check("two in flight, W1C at %s" % (clears,), short(states, names), want)

    # Later drops leave the capture; a clear alone keeps it
    model = NoticeCapture()
    model.edge([old])
    model.edge([close])
    check("second drop while VALID", (model.flag, model.capture), (True, old))
    model.edge(clear=True)
    check("W1C without a drop", (model.flag, model.capture), (False, old))
    check("INFO after the clear", model.info_word(), (TOO_CLOSE << 16) | 5)
    model.edge([first_init])
    check("INFO after an INIT drop", model.info_word(), (1 << 31) | (1 << 16) | 77)
    check("LOCATION", model.location_word(), make_loc(12, 0x20, 3))
    model.reset()
    check("reset", (model.location_word(), model.info_word()), (0, 0))
    fresh = NoticeCapture()
    check("no drop since reset", (fresh.location_word(), fresh.info_word()), (0, 0))

    # ADD keeps epoch and state and wraps both counts
    table = Table()
    table.write(100, pack_util(10, 4, 7, CLOSED))
    table.add(100, (3 << 17) | 100)
    check("ADD", unpack_util(table.read(100)), (110, 7, 7, CLOSED))
    table.write(101, pack_util(GRAN_MASK, LINE_MASK, 3, OPEN))
    table.add(101, (1 << 17) | 3)
    check("ADD wraps up", unpack_util(table.read(101)), (2, 0, 3, OPEN))
    table.write(102, pack_util(0, 0, 30, VICTIM))
    table.add(102, (LINE_MASK << 17) | (GRAN_MASK - 1))
    check("ADD wraps down", unpack_util(table.read(102)), (GRAN_MASK - 1, LINE_MASK, 30, VICTIM))

    # ADD and a notice to one segment, in either order; the mend of a dropped notice
    location = make_loc(37, 0x100, 2)
    check("example location", location, 0x01280802)
    cmd, arg = mend_command(location)
    check("mend of a 2-granule line", (cmd, arg), (0x00250007, 0xFFFFFFFE))
    for size in range(1, 5):
        check("mend ARG, size %d" % size, mend_command(make_loc(37, 0, size))[1], (1 << 32) - size)
    sums = []
    for notice_first in (True, False):
        table.write(37, pack_util(10, 4, 2, CLOSED))
        if notice_first:
            table.notice(make_loc(37, 0x200, 3))
        table.add(37, arg)
        if not notice_first:
            table.notice(make_loc(37, 0x200, 3))
        sums.append(unpack_util(table.read(37)))
    check("ADD meets a notice", sums, [(5, 2, 2, CLOSED)] * 2)
    table.write(37, pack_util(10, 4, 2, CLOSED))
    table.notice(location)
    applied = table.read(37)
    table.write(37, pack_util(10, 4, 2, CLOSED))
    table.add(cmd >> 16, arg)
    check("mend equals the lost notice", table.read(37), applied)

    print("selftest: %d failed" % len(failures) if failures else "selftest: every case passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cases", "selftest"])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    args = parser.parse_args()
    if args.command == "selftest":
        return selftest()
    os.makedirs(args.out, exist_ok=True)
    case_workload(args.out)
    case_fill(args.out)
    case_table(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
