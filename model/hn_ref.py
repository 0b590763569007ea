#!/usr/bin/env python3
"""Transaction-level reference model of the Babax-HN home, and the generator of the
vector file that the testbench replays."""

import argparse
import random
import sys

READ = 1
STORE = 2
EVICT = 3

FILL = 1
UPDATE = 2
INVALIDATE = 3

CORES = 16
WAYS = 4

# vector record kinds
VEC_END = 0
VEC_REQ = 1
VEC_HOLD = 2
VEC_RELEASE = 3
VEC_THRESHOLD = 4
VEC_CHECK_L1 = 5
VEC_CHECK_L2 = 6
VEC_FOLD = 7
VEC_UNFOLD = 8


def init_word(wa):
    """L2 contents before any write; the testbench uses the same function."""
    x = ((wa & 0xFFFFFFFF) * 0x9E3779B1) & 0xFFFFFFFF
    return x ^ (wa >> 32) ^ 0x5A5A0000


def merge(old, value, mask):
    for i in range(4):
        if mask >> i & 1:
            old = (old & ~(0xFF << 8 * i)) | (value & (0xFF << 8 * i))
    return old & 0xFFFFFFFF


def mask_of(cores):
    m = 0
    for c in cores:
        m |= 1 << c
    return m


class Directory:
    def __init__(self):
        self.sharers = set()
        self.last_writer = None
        self.counter = 0
        # an INVALIDATE that leaves no sharer may or may not untrack the line
        self.uncertain = False


class Entry:
    def __init__(self, line, waiter, data):
        self.line = line
        self.waiters = {waiter}
        self.started = False
        self.data = data


class Home:
    def __init__(self):
        self.threshold = 0
        self.folded = False
        self.directory = {}
        self.pft = []
        self.l2 = {}
        self.l1 = [dict() for _ in range(CORES)]
        self.filling = [set() for _ in range(CORES)]

    def bank(self, line):
        return line & 3 if self.folded else line & 7

    def l2_word(self, wa):
        return self.l2.get(wa, init_word(wa))

    def l2_line(self, line):
        return [self.l2_word(line << 4 | i) for i in range(16)]

    def entries(self, line):
        return [e for e in self.pft if e.line == line]

    def set_full(self, line):
        key = (self.bank(line), line >> 3 & 0xFF)
        used = [l for l in self.directory if (self.bank(l), l >> 3 & 0xFF) == key]
        return len(used) >= WAYS

    def holds(self, core, line):
        return line in self.l1[core]

    def read(self, core, line):
        """READ; returns True when it sends an L2 READ."""
        assert line not in self.l1[core] and line not in self.filling[core]
        unstarted = [e for e in self.entries(line) if not e.started]
        if unstarted:
            unstarted[0].waiters.add(core)
            l2_read = False
        else:
            self.pft.append(Entry(line, core, self.l2_line(line)))
            l2_read = True
        d = self.directory.get(line)
        if d is None:
            assert not self.set_full(line), "a victim would be needed"
            d = Directory()
            self.directory[line] = d
        d.sharers.add(core)
        d.counter = 0
        d.uncertain = False
        self.filling[core].add(line)
        return l2_read

    def store(self, writer, wa, mask, data):
        """STORE; returns (opcode, destination mask), opcode 0 where the contract leaves it open."""
        line = wa >> 4
        word = wa & 15
        self.l2[wa] = merge(self.l2_word(wa), data, mask)
        waiting = set()
        started = False
        for e in self.entries(line):
            e.data[word] = merge(e.data[word], data, mask)
            if e.started:
                started = True
            else:
                waiting |= e.waiters
        op = UPDATE
        certain = True
        d = self.directory.get(line)
        if d is None:
            dest = {writer} - waiting
        else:
            if d.last_writer == writer:
                d.counter = min(15, d.counter + 1)
            else:
                d.last_writer = writer
                d.counter = 1
            dest = (d.sharers | {writer}) - waiting
            if self.threshold != 0 and d.counter >= self.threshold and not started:
                op = INVALIDATE
                d.sharers = {s for s in d.sharers if s == writer or s in waiting}
            certain = not d.uncertain
            if not d.sharers:
                d.uncertain = True
        for c in dest:
            if line in self.l1[c]:
                if op == UPDATE or c == writer:
                    self.l1[c][line][word] = merge(self.l1[c][line][word], data, mask)
                else:
                    del self.l1[c][line]
        return (op if certain else 0), mask_of(dest)

    def evict(self, core, line):
        self.l1[core].pop(line, None)
        d = self.directory.get(line)
        if d is not None and core in d.sharers:
            d.sharers.discard(core)
            if not d.sharers:
                del self.directory[line]

    def fill_start(self, line):
        """Beat 0 leaves: returns the FILL's destination mask."""
        e = [e for e in self.entries(line) if not e.started][0]
        e.started = True
        for c in e.waiters:
            self.l1[c][line] = list(e.data)
            self.filling[c].discard(line)
        return mask_of(e.waiters)

    def fill_done(self, line):
        e = [e for e in self.entries(line) if e.started][0]
        self.pft.remove(e)

    def fill(self, line):
        dest = self.fill_start(line)
        self.fill_done(line)
        return dest

    def sweep(self, leaving):
        assert not self.pft
        for line in [l for l in self.directory if leaving(l)]:
            for c in self.directory[line].sharers:
                self.l1[c].pop(line, None)
            del self.directory[line]

    def fold(self):
        assert not self.folded
        self.sweep(lambda line: line & 4)
        self.folded = True

    def unfold(self):
        assert self.folded
        self.sweep(lambda line: line & 4)
        self.folded = False


def record(kind, core=0, op=0, wa=0, mask=0, data=0, exp_op=0, exp_dest=0, flag=0, value=0, aux=0):
    req = op << 76 | wa << 38 | mask << 34 | data
    return (kind << 156 | core << 152 | req << 72 | exp_op << 68 | exp_dest << 52
            | flag << 51 | value << 16 | aux)


def make_line(bank, set_index, tag):
    return tag << 11 | set_index << 3 | bank


def generate(seed, steps):
    """Directed-random sequence replayed one request at a time; returns the records."""
    rng = random.Random(seed)
    home = Home()
    lines = []
    for bank in range(8):
        for j in range(2):
            lines.append(make_line(bank, 16 + 9 * j + bank, 300 + j))
    records = []
    held = set()
    stored = set()
    cores = list(range(8))
    home_threshold = 0

    def do_read(c, line):
        if line in held:
            l2_read = home.read(c, line)
            records.append(record(VEC_REQ, c, READ, line << 4, flag=int(l2_read)))
        else:
            assert home.read(c, line)
            dest = home.fill(line)
            records.append(record(VEC_REQ, c, READ, line << 4, exp_dest=dest, flag=1))

    for _ in range(steps):
        choice = rng.random()
        line = rng.choice(lines)
        c = rng.choice(cores)
        if choice < 0.30:
            if home.holds(c, line) or line in home.filling[c]:
                continue
            if line not in held and not home.entries(line) and rng.random() < 0.3:
                held.add(line)
                records.append(record(VEC_HOLD, wa=line << 4))
            do_read(c, line)
        elif choice < 0.70:
            wa = line << 4 | rng.randrange(16)
            mask = rng.randrange(1, 16)
            data = rng.getrandbits(32)
            op, dest = home.store(c, wa, mask, data)
            stored.add(wa)
            records.append(record(VEC_REQ, c, STORE, wa, mask, data, exp_op=op, exp_dest=dest))
        elif choice < 0.80:
            if not home.holds(c, line):
                continue
            home.evict(c, line)
            records.append(record(VEC_REQ, c, EVICT, line << 4))
        elif choice < 0.90:
            if not held:
                continue
            line = rng.choice(sorted(held))
            held.discard(line)
            dest = home.fill(line)
            records.append(record(VEC_RELEASE, wa=line << 4, exp_dest=dest))
        elif choice < 0.96:
            home_threshold = rng.choice([0, 0, 1, 2, 3])
            home.threshold = home_threshold
            records.append(record(VEC_THRESHOLD, value=home_threshold))
        else:
            if held:
                continue
            if home.folded:
                home.unfold()
                records.append(record(VEC_UNFOLD))
            else:
                home.fold()
                records.append(record(VEC_FOLD))

    for line in sorted(held):
        dest = home.fill(line)
        records.append(record(VEC_RELEASE, wa=line << 4, exp_dest=dest))
    if home.folded:
        home.unfold()
        records.append(record(VEC_UNFOLD))

    # final L1 and L2 contents
    for c in cores:
        for line in lines:
            if home.holds(c, line):
                for word in range(16):
                    wa = line << 4 | word
                    if wa in stored or word == 0:
                        records.append(record(VEC_CHECK_L1, c, wa=wa, value=home.l1[c][line][word], aux=1))
            else:
                records.append(record(VEC_CHECK_L1, c, wa=line << 4, aux=0))
    for wa in sorted(stored):
        records.append(record(VEC_CHECK_L2, wa=wa, value=home.l2_word(wa)))
    records.append(record(VEC_END))
    return records


def write_vectors(path, seed, steps):
    records = generate(seed, steps)
    with open(path, "w") as f:
        f.write("// generated by model/hn_ref.py --generate %s --seed %d --steps %d; do not edit\n" % (path, seed, steps))
        f.write("// one 160-bit record a line: kind, core, core request, expected opcode and destination,\n")
        f.write("// L2 READ flag, expected value, aux (see run_reference in tb/babax_hn_tb.sv)\n")
        for r in records:
            f.write("%040x\n" % r)
    return len(records)


def selftest():
    a_line = make_line(1, 10, 1)

    # second reader of a tracked line gets its own FILL
    h = Home()
    assert h.read(0, a_line)
    assert h.fill(a_line) == 0x1
    assert h.read(1, a_line)
    assert h.fill(a_line) == 0x2

    # READ, READ, STORE: one L2 READ, the STORE merged into the FILL
    h = Home()
    assert h.read(2, a_line)
    assert not h.read(3, a_line)
    assert h.store(4, a_line << 4 | 5, 0xF, 0xCAFE0005) == (UPDATE, 0x10)
    assert h.fill(a_line) == 0xC
    assert h.l1[2][a_line][5] == 0xCAFE0005 and h.l1[3][a_line][5] == 0xCAFE0005

    # threshold 2: the waiter stays until its FILL, then is invalidated
    h = Home()
    h.threshold = 2
    h.read(1, a_line)
    h.fill(a_line)
    h.read(2, a_line)
    assert h.store(1, a_line << 4 | 3, 0xF, 1) == (UPDATE, 0x2)
    assert h.store(1, a_line << 4 | 3, 0xF, 2) == (INVALIDATE, 0x2)
    assert h.fill(a_line) == 0x4
    assert h.l1[2][a_line][3] == 2
    assert h.store(1, a_line << 4 | 4, 0xF, 3) == (INVALIDATE, 0x6)
    assert not h.holds(2, a_line) and h.holds(1, a_line)

    # STORE at the threshold while the FILL has started stays UPDATE to the waiter
    h = Home()
    h.threshold = 2
    h.read(5, a_line)
    h.fill(a_line)
    h.read(6, a_line)
    assert h.store(5, a_line << 4 | 2, 0xF, 1) == (UPDATE, 0x20)
    h.fill_start(a_line)
    assert h.store(5, a_line << 4 | 2, 0xF, 2) == (UPDATE, 0x60)
    h.fill_done(a_line)
    assert h.l1[6][a_line][2] == 2

    # masked bytes merge, EVICT untracks, a STORE then reaches its writer alone
    h = Home()
    h.read(0, a_line)
    h.fill(a_line)
    h.store(3, a_line << 4, 0x1, 0x000000AB)
    assert h.l1[0][a_line][0] == (init_word(a_line << 4) & ~0xFF) | 0xAB
    h.evict(0, a_line)
    assert a_line not in h.directory
    assert h.store(3, a_line << 4, 0xF, 7) == (UPDATE, 0x8)

    # fold sweeps lines of banks 4 to 7, unfold sweeps line[2] = 1 from banks 0 to 3
    h = Home()
    upper = make_line(5, 3, 2)
    lower = make_line(1, 3, 2)
    for line in (upper, lower):
        h.read(7, line)
        h.fill(line)
    h.fold()
    assert not h.holds(7, upper) and h.holds(7, lower)
    assert h.bank(upper) == 1
    h.read(8, upper)
    h.fill(upper)
    h.unfold()
    assert not h.holds(8, upper) and h.holds(7, lower)

    # a generated sequence is reproducible
    assert generate(3, 120) == generate(3, 120)
    print("hn_ref selftest passed")


def main():
    parser = argparse.ArgumentParser(description="Babax-HN reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--generate", metavar="PATH")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=220)
    args = parser.parse_args()
    if not args.selftest and not args.generate:
        parser.error("give --selftest or --generate")
    if args.selftest:
        selftest()
    if args.generate:
        n = write_vectors(args.generate, args.seed, args.steps)
        print("wrote %d records to %s" % (n, args.generate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
