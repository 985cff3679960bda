#!/usr/bin/env python3
"""Vidalia-DPC bench cases"""

import os
import random
import re
import sys

from dpc_model import (CTRL, ERROR, INDEX, INFO, LANES, RADDR, SLVERR, STAGE, STATUS,
                       STROBE, TABLE, TERM, WADDR, DpcModel, cell_span, pack_samples)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Response codes of the ops file beyond OKAY and SLVERR
RESP_CORE_RESET = 0x10
RESP_DROPPED = 0x20

MODE_ASAP = 0
MODE_AT = 1
MODE_OFFER = 2

NONE = 0xFFFF

# Scan states of a stimulus line: scan_mode high with clk_scan low, so that
# neither tree sees the edge, or an edge that both trees take from clk_scan
SCAN_HOLD = 1
SCAN_CLOCK = 2

# Estimated clk_cfg acceptance latency, and clk_core cycles from acceptance
# until the master is free again. The bench fails a transfer planned at an
# exact edge that it cannot offer in time, so raise these if the slave slows.
ACCEPT_EDGES = 4
SIMPLE_COST = 6
COMMAND_COST = 12
DRAIN_COST = 24
# clk_core edges from the last cycle of a core reset to the first edge at
# which the slave takes an AXI transfer (the interface allows it up to three
# clk_cfg cycles after the pin rises); the bench fails an earlier plan
FIRST_ACCESS_EDGES = 6


def even_ceil(edge):
    return edge + (edge & 1)


def spans(sel):
    """Give each lane's on cells as a 7-bit count and a 6-bit first cell."""
    packed = 0
    for lane in range(LANES):
        mask = sel >> (64 * lane) & (1 << 64) - 1
        count = bin(mask).count("1")
        start = 0
        for cell in range(64):
            if mask >> cell & 1 and not mask >> ((cell - 1) % 64) & 1:
                start = cell
        if cell_span(start, count) != mask:
            raise ValueError(f"lane {lane} cells are not one span")
        packed |= (count << 6 | start) << (13 * lane)
    return packed


def write_sparse(path, banner, lines, omitted):
    """Write a $readmemh file that leaves out every line the bench can fill in."""
    with open(path, "w") as out:
        print(banner, file=out)
        jump = False
        for index, line in enumerate(lines):
            if line == omitted(index):
                jump = True
                continue
            if jump:
                print(f"@{index:x}", file=out)
                jump = False
            print(line, file=out)


def design_terms():
    with open(os.path.join(ROOT, "rtl", "dpc_params.vh")) as params:
        match = re.search(r"`define\s+DPC_TERMS\s+(\d+)", params.read())
    return int(match.group(1))


class Op:
    def __init__(self, **fields):
        self.read = False
        self.early = False
        self.mode = MODE_ASAP
        self.cycle = 0
        self.low = 0
        self.high = 0
        self.after = NONE
        self.addr = 0
        self.data = 0
        self.mask = 0
        self.strb = 0xF
        self.resp = None
        self.delay = 0
        self.plan = 0
        self.unsure = False
        self.expect = None
        self.link = NONE
        self.loose = False
        self.answer = None
        self.edge = None
        self.__dict__.update(fields)

    def hex(self):
        flags = int(self.read) | int(self.early) << 1
        word = flags << 248 | self.mode << 240 | self.cycle << 224 | self.low << 208
        word |= self.high << 192 | self.after << 176 | self.addr << 160
        word |= (self.data & 0xFFFFFFFF) << 128 | self.mask << 96
        word |= self.strb << 88 | self.resp << 80 | self.delay << 72
        word |= self.link << 56
        return f"{word:064x}"


class Case:
    def __init__(self, name, terms, seed, random_start=False, folder=None):
        self.name = name
        self.folder = folder or name
        self.terms = terms
        self.rng = random.Random(seed)
        self.random_start = random_start
        self.stim = []
        self.ops = []
        self.free = 0
        self.drained = 0
        self.muted = True
        self.forgets = []
        self.marks = {}

    # Stimulus
    @property
    def now(self):
        return len(self.stim)

    def push(self, data, valid, core=1, cfg=1, noise=0, scan=0):
        self.stim.append((data, valid, core, cfg, noise, scan))

    def sample(self, rows):
        samples = []
        for _ in range(LANES):
            row = self.rng.choice(rows)
            samples.append((row << 8 | self.rng.getrandbits(8)) ^ 0x8000)
        return pack_samples(samples)

    def stream(self, count, rows, invalid=0.0):
        for _ in range(count):
            valid = 0 if self.rng.random() < invalid else 1
            self.push(self.sample(rows), valid)

    def stream_until(self, edge, rows):
        self.stream(max(edge - self.now, 0), rows)

    def noise(self, count):
        for _ in range(count):
            self.push(self.rng.getrandbits(128), self.rng.getrandbits(1))

    def noise_until(self, edge):
        self.noise(max(edge - self.now, 0))

    def zeros(self, count):
        for _ in range(count):
            self.push(0, 1)

    def scan_start(self, rows):
        """Stream to an odd edge, after which clk_cfg is low and scan_mode can rise."""
        if self.now & 1:
            self.stream(1, rows)
        if self.free > self.now:
            raise ValueError(f"{self.name}: scan mode at {self.now} needs an idle master")

    def scan_hold(self, count, rows):
        """Hold both clock trees for count edges with scan_mode high and clk_scan low, while vectors arrive."""
        self.scan_start(rows)
        if count & 1:
            raise ValueError(f"{self.name}: a scan hold must end after an odd edge")
        for _ in range(count):
            self.push(self.sample(rows), 1, scan=SCAN_HOLD)
        self.free = self.now

    def scan_reset(self, before, length, after, rows):
        """Clock both trees from clk_scan through a stream, a core reset of length edges and a stream."""
        self.scan_start(rows)
        for _ in range(before):
            self.push(self.sample(rows), 1, scan=SCAN_CLOCK)
        for _ in range(length):
            self.push(0, self.rng.getrandbits(1), core=0, scan=SCAN_CLOCK)
        for _ in range(after):
            self.push(self.sample(rows), 1, scan=SCAN_CLOCK)
        self.drained = self.now
        self.muted = True
        self.free = self.now

    # Register transfers
    def op(self, read, addr, data=0, strb=0xF, at=None, offer=None, low=0, high=0,
           resp=None, expect=None, delay=0, early=False, unsure=False, after=None,
           earliest=None, cost=None, link=None, loose=False):
        index = len(self.ops)
        chained = after is None
        if chained:
            after = index - 1 if index else NONE
        if at is not None:
            if at & 1 or (chained and at < self.free + ACCEPT_EDGES):
                raise ValueError(f"{self.name}: op {index} at {at} is odd or before the master is free ({self.free})")
            mode, cycle, plan = MODE_AT, at, at
        elif offer is not None:
            mode, cycle, plan = MODE_OFFER, offer, even_ceil(max(offer, low + 1))
        else:
            start = even_ceil(max(self.free, self.now if earliest is None else earliest))
            mode, cycle, plan = MODE_ASAP, start, start + ACCEPT_EDGES
        op = Op(read=read, early=early, mode=mode, cycle=cycle, low=low, high=high,
                after=after, addr=addr, data=data, strb=strb, resp=resp, delay=delay,
                plan=plan, unsure=unsure, expect=expect, loose=loose,
                link=NONE if link is None else self.ops.index(link))
        self.ops.append(op)

        # Estimate when the master is free again
        offset = addr & 0xFFFC
        if cost is None:
            cost = SIMPLE_COST + 2 * delay
            if not read and offset in (TERM, TABLE) and self.muted:
                cost = max(self.drained - plan, 0) + COMMAND_COST
        self.free = max(self.free, plan + cost)
        return op

    def write(self, addr, data, **options):
        return self.op(False, addr, data, **options)

    def read(self, addr, **options):
        return self.op(True, addr, **options)

    def together(self, *transfers):
        """Plan transfers at fixed edges once the last one is done.

        Each transfer is (edges after the first, read, addr, data, strb).
        """
        edge = even_ceil(max(self.free + ACCEPT_EDGES, self.now))
        before = len(self.ops) - 1
        ops = []
        for later, read, addr, data, strb in transfers:
            ops.append(self.op(read, addr, data, strb, at=edge + later, after=before))
        return ops

    def ctrl(self, mute, at=None):
        at = even_ceil(max(self.free + ACCEPT_EDGES, self.now)) if at is None else at
        self.write(CTRL, mute, at=at)
        self.muted = bool(mute)
        if mute:
            self.drained = at + DRAIN_COST
        return at

    def mute(self, rows):
        edge = self.ctrl(1)
        self.stream_until(edge + 2, rows)
        return edge

    def unmute(self, at=None):
        edge = self.ctrl(0, at)
        self.noise_until(edge + 2)
        return edge

    def idle_until(self, edge):
        for _ in range(max(edge - self.now, 0)):
            self.push(0, 0)

    def wait_ops(self, slack=0):
        self.idle_until(self.free + slack)

    def load_row(self, row, entries, lane=None, stage=None):
        words = [0, 0, 0, 0]
        for group, entry in enumerate(entries):
            words[group // 4] |= (entry & 0xFF) << (8 * (group % 4))
        for index, word in enumerate(words):
            if stage is None or stage[index] != word:
                self.write(STAGE[index], word)
        target = row | (1 << 16 if lane is None else lane << 8)
        self.write(TABLE, target)
        return words

    def load_rows(self, rows, amplitude, lane=None):
        stage = None
        for row in rows:
            entries = [self.rng.randint(-amplitude, amplitude) for _ in range(16)]
            stage = self.load_row(row, entries, lane, stage)

    def load_term(self, cell, index, value, lane=None, **options):
        target = cell << 10 | index << 16 | (value & 0x3FF)
        target |= 1 << 24 if lane is None else lane << 18
        return self.write(TERM, target, **options)

    def status(self, value, mask, **options):
        return self.read(STATUS, expect=(value, mask), **options)

    # Core reset for length cycles, with noise at the ports
    def core_reset(self, length, noise=True, cfg=False):
        for _ in range(length):
            data = self.rng.getrandbits(128) if noise else 0
            self.push(data, self.rng.getrandbits(1), core=0, cfg=0 if cfg else 1, noise=int(noise))
        self.drained = self.now + 8
        self.muted = True

    def cfg_reset(self, length):
        for _ in range(length):
            self.push(0, 1, cfg=0)
        self.drained = self.now + DRAIN_COST
        self.muted = True

    # Run the model over the whole timeline and write the files
    def finish(self):
        self.wait_ops(4)
        self.noise(8)
        model = DpcModel(self.terms)
        by_edge = {}
        for op in self.ops:
            by_edge.setdefault(op.plan, []).append(op)
        expected = []
        for edge, (data, valid, core, cfg, noise, scan) in enumerate(self.stim):
            ops = by_edge.get(edge, [])

            # Hold the outputs through an edge that reaches neither clock tree
            if scan == SCAN_HOLD:
                if ops:
                    raise ValueError(f"{self.name}: a transfer is planned at {edge}, inside a scan hold")
                expected.append(expected[-1])
                continue
            reads = [op for op in ops if op.read]
            writes = [op for op in ops if not op.read]
            result, defined, write_results, read_results = model.step(
                0 if noise else data, 0 if noise else valid, core, cfg,
                [(op.addr, op.data, op.strb, op.unsure) for op in writes],
                [op.addr for op in reads])
            for op, resp in zip(writes, write_results):
                op.answer = resp
                op.edge = model.edge
            for op, (resp, value, mask) in zip(reads, read_results):
                if op.resp is None:
                    op.resp = resp
                if op.expect is None:
                    op.data, op.mask = value, mask
                else:
                    op.data, op.mask = op.expect
            (sel, words) = result
            expected.append((defined, sel, words))

        # Answer writes, with SLVERR where a core reset ends them
        for op in self.ops:
            if op.read or op.answer is None:
                continue
            ended = model.ended.get(op.edge, op.answer)
            if op.resp is None:
                if ended is None and not op.loose:
                    raise ValueError(f"{self.name}: the response of the write at {op.plan} depends on an edge that the interface leaves open")
                op.resp = RESP_CORE_RESET if ended is None else ended

        # Write the files
        folder = os.path.join(CASES, self.folder)
        os.makedirs(folder, exist_ok=True)
        banner = f"// Generated by model/make_cases.py for TERMS = {self.terms}, do not edit"
        idle = f"{3 << 132:034x}"
        lines = []
        for data, valid, core, cfg, noise, scan in self.stim:
            control = int(scan != 0) << 3 | noise << 2 | cfg << 1 | core
            clocked = int(scan == SCAN_CLOCK)
            lines.append(f"{control << 132 | clocked << 129 | valid << 128 | data:034x}")
        write_sparse(os.path.join(folder, "stim.hex"), banner, lines, lambda index: idle)
        lines = [f"{int(defined) << 184 | words << 104 | spans(sel):047x}" for defined, sel, words in expected]
        write_sparse(os.path.join(folder, "expect.hex"), banner, lines,
                     lambda index: lines[index - 1] if index else None)
        with open(os.path.join(folder, "ops.hex"), "w") as out:
            print(banner, file=out)
            for op in self.ops:
                print(op.hex(), file=out)
        none = 0xFFFFFFFF
        info = [len(self.stim), len(self.ops), int(self.random_start), self.terms]
        for key in ("first_vector", "load_start", "load_end", "mute_start", "mute_end"):
            info.append(self.marks.get(key, none))
        with open(os.path.join(folder, "info.hex"), "w") as out:
            print(banner, file=out)
            for value in info:
                print(f"{value:08x}", file=out)
        print(f"{self.folder}: {len(self.stim)} cycles, {len(self.ops)} transfers")


def term_clip(value):
    return min(max(value, -512), 511)


class Planner:
    """Choose samples whose corrected word stays clear of saturation."""

    def __init__(self, case, terms):
        self.case = case
        self.terms = terms
        self.cell_terms = [[0] * 3 for _ in range(64)]
        self.tables = {}
        self.pointer = 0
        self.last_code = 32

    def correction(self, on, prev, entries):
        rise = on & ~prev
        fall = prev & ~on
        total = 0
        for cell in range(64):
            values = self.cell_terms[cell]
            if rise >> cell & 1:
                total += values[0]
            if fall >> cell & 1:
                total += -values[0] if self.terms == 1 else values[1]
            if self.terms == 3 and on >> cell & 1:
                total += values[2]
        for group in range(16):
            total += entries[group] * bin(on >> (4 * group) & 0xF).count("1")
        return total

    def lane_sample(self, pointer, prev_code, codes):
        """Give the first code of codes that has a row and LSB word inside 1..1022, with its sample."""
        rng = self.case.rng
        prev = cell_span(pointer - prev_code, prev_code)
        for code in codes:
            on = cell_span(pointer, code)
            fits = []
            for row in range(code << 2, code + 1 << 2):
                if row in self.tables:
                    correction = self.correction(on, prev, self.tables[row])
                    low = max(row << 8 & 0x3FF, 1 - correction)
                    high = min((row << 8 & 0x3FF) + 255, 1022 - correction)
                    if low <= high:
                        fits.append((row, low, high))
            if fits:
                row, low, high = rng.choice(fits)
                return code, (row << 8 | rng.randint(low, high) & 0xFF) ^ 0x8000
        return None

    def vector(self, tries=40):
        rng = self.case.rng
        samples = []
        pointer = self.pointer
        prev_code = self.last_code
        for _ in range(LANES):
            codes = [rng.randrange(64) for _ in range(tries)]
            drawn = self.lane_sample(pointer, prev_code, codes + list(range(64)))
            if drawn is None:
                # Let the word saturate, which only the other TERMS settings need
                row = rng.choice(sorted(self.tables))
                drawn = row >> 2, (row << 8 | 0x80) ^ 0x8000
            code, sample = drawn
            samples.append(sample)
            pointer = (pointer + code) % 64
            prev_code = code
        self.pointer = pointer
        self.last_code = prev_code
        return pack_samples(samples)

    def stream(self, count):
        for _ in range(count):
            self.case.push(self.vector(), 1)


TREE_SEED = 21
TREE_VECTORS = 2000
MASK_VECTORS = 800

WORK_ROWS = [0x0C, 0x2D, 0x4E, 0x6F, 0x80, 0x91, 0xB2, 0xD3, 0xF0]

# Rows at code 63 and its neighbours, each one address bit away from 0xFC
ADDRESS_ROWS = [0xFC] + [0xFC ^ 1 << bit for bit in range(8)]


def workload(terms):
    case = Case("workload", terms, 11)

    # Load tables and terms
    case.load_rows(WORK_ROWS, 6)
    case.load_rows([0x4E, 0xB2], 6, lane=5)
    for cell in range(64):
        for index in range(terms):
            case.load_term(cell, index, case.rng.choice([-1, 1]) * case.rng.randint(1, 9))
    for lane in (1, 3, 6):
        for cell in (5, 22, 41, 63):
            case.load_term(cell, case.rng.randrange(terms), case.rng.randint(-9, 9), lane=lane)
    case.read(TERM)

    # Stream at full load
    edge = case.unmute()
    case.marks["first_vector"] = edge + 2
    case.stream(300, WORK_ROWS)
    edge = case.mute(WORK_ROWS)
    case.marks["load_start"] = case.marks["first_vector"] + 16
    case.marks["load_end"] = edge
    case.status(1, 1, at=edge + 40)

    # Hold the mute
    case.noise(100)
    edge = case.unmute()
    case.marks["mute_start"] = case.marks["load_end"] + 40
    case.marks["mute_end"] = edge
    case.stream(100, WORK_ROWS, invalid=0.1)
    case.mute(WORK_ROWS)
    case.finish()


def mute(terms):
    case = Case("mute", terms, 12)
    rows = [0x20, 0x60, 0x80, 0xA0, 0xE0]

    # Load
    case.load_rows(rows, 5)
    for cell in range(0, 64, 8):
        for index in range(terms):
            case.load_term(cell, index, case.rng.randint(-12, 12))

    # Unmute and mute mid-stream
    edge = case.unmute()
    case.marks["first_vector"] = edge + 2
    case.stream(40, rows)
    edge = case.mute(rows)

    # Write a term during the drain and see BUSY
    case.load_term(3, 0, 7, at=edge + 6, after=len(case.ops) - 1)
    case.status(2, 2, at=edge + 8, after=len(case.ops) - 2)
    case.noise(60)
    case.status(1, 3, at=even_ceil(case.free + ACCEPT_EDGES))
    case.noise_until(case.free)
    case.unmute()
    case.stream(30, rows)
    case.status(0, 1, earliest=case.now - 10)

    # Mute for less than the drain
    edge = case.mute(rows)
    case.unmute(at=edge + 10)
    case.stream(40, rows)

    # Tag invalid vectors
    case.stream(60, rows, invalid=0.3)
    for _ in range(10):
        case.push(case.sample(rows), 0)
    case.stream(20, rows)

    # Stop both trees in scan mode while clk_core, clk_cfg and the vectors go on
    case.scan_hold(16, rows)
    case.stream(20, rows)

    # Clock both trees from clk_scan through a core reset, which must set
    # CTRL.MUTE on clk_scan's edges and keep the block muted after it
    case.scan_reset(12, 8, 16, rows)
    case.stream(12, rows)
    case.unmute()
    case.stream(30, rows)
    case.mute(rows)
    case.noise(30)
    case.finish()


def tables(terms):
    case = Case("tables", terms, 13)

    # Load rows away from the mute row while L1 holds 0x80
    case.load_rows([0x10, 0x30], 7)
    case.load_rows([0x80], 7)
    for cell in range(0, 64, 16):
        case.load_term(cell, 0, case.rng.randint(-9, 9))
    edge = case.unmute()
    case.stream(40, [0x10, 0x30, 0x80])

    # Write rows while muted after other rows streamed
    case.mute([0x10, 0x30])
    case.load_row(0x50, [-1] * 16)
    case.load_row(0x50, [1] * 16)
    case.load_row(0x30, [case.rng.randint(-7, 7) for _ in range(16)], lane=2)
    case.load_row(0x70, [0x7F] * 16)
    case.load_row(0x70, [0x40, -0x40] * 8)
    case.wait_ops()
    case.unmute()
    case.stream(60, [0x10, 0x30, 0x50, 0x70, 0x80])

    # Broadcast a row, then change it in one lane
    case.mute([0x50])
    case.load_rows([0x90], 8)
    case.load_rows([0x90], 8, lane=6)
    case.load_row(0x80, [case.rng.randint(-8, 8) for _ in range(16)], lane=3)
    case.read(TABLE)
    case.read(STAGE[3])
    case.wait_ops()
    case.unmute()
    case.stream(60, [0x10, 0x50, 0x80, 0x90])
    case.mute([0x80])

    # Write rows one address bit apart and stream them, so that a memory
    # address bit held at either value reads another row's entries
    case.load_rows(ADDRESS_ROWS, 6)
    case.wait_ops()
    case.unmute()
    case.stream(60, ADDRESS_ROWS)
    case.mute(ADDRESS_ROWS)
    case.finish()


def terms_case(terms):
    case = Case("terms", terms, 14, folder=f"terms/t{terms}")
    rows = [0x00, 0x40, 0x80, 0xC0, 0xFC]

    # Load moderate terms, one lane apart, and a refused index
    case.load_rows(rows, 4)
    for cell in range(0, 64, 4):
        for index in range(terms):
            case.load_term(cell, index, case.rng.randint(-30, 30))
    for cell in (2, 17, 33, 60):
        case.load_term(cell, terms - 1, case.rng.randint(-30, 30), lane=4)
    case.load_term(9, terms, 100)
    case.load_term(9, 3, 100, lane=2)
    case.read(TERM)
    case.unmute()
    case.stream(80, rows)

    # Largest terms: high saturation, and low through the fall or the table
    case.mute(rows)
    for cell in range(64):
        case.load_term(cell, 0, 511)
    for cell in range(0, 64, 4):
        case.load_term(cell, terms - 1, -512 if terms == 2 else 511)
    case.load_row(0xFC, [127] * 16)
    case.load_row(0xF8, [-128] * 16)
    case.load_row(0x00, [0] * 16)
    case.wait_ops()
    case.unmute()
    case.stream(60, [0x00, 0xF8, 0xFC])
    case.stream(30, [0x00, 0x80, 0xC0, 0xF8, 0xFC])
    case.mute(rows)
    case.finish()


def axi(terms):
    case = Case("axi", terms, 15)

    # Reset values
    for addr, value in ((CTRL, 1), (STATUS, 1), (INFO, 0x44500000 | terms), (TERM, 0), (TABLE, 0),
                        (STAGE[0], 0), (STAGE[1], 0), (STAGE[2], 0), (STAGE[3], 0)):
        case.read(addr, expect=(value, 0xFFFFFFFF))

    # Strobes, ignored low address bits, reserved bits
    case.write(STAGE[1], 0x11223344)
    case.write(STAGE[1], 0xAABBCCDD, strb=0b0101)
    case.read(STAGE[1])
    case.write(STAGE[2] | 3, 0x5A5A5A5A)
    case.read(STAGE[2] | 1)
    case.write(CTRL, 0xFFFFFFFE, strb=0b1110)
    case.read(CTRL)
    case.write(TERM, 0xFFFFFFFF & ~(3 << 16))
    case.read(TERM)
    case.write(TABLE, 0xFFFFFFFF)
    case.read(TABLE)

    # Write each staging word alone and read all four, twice with opposite
    # values, so that every bit of the other words is held at 0 and at 1
    patterns = [0x0F1E2D3C, 0xA5C3E187, 0x5AF00FA5, 0xC3A55A3C]
    for index in range(4):
        case.write(STAGE[index], patterns[index])
    for value in (~0, 0):
        for index in range(4):
            case.write(STAGE[index], (patterns[index] ^ value) & 0xFFFFFFFF)
            for other in range(4):
                case.read(STAGE[other])

    # Refused writes
    case.write(TERM, 1 << 24 | 5 << 10 | 0x55, strb=0b0111)
    case.write(TABLE, 1 << 16 | 0x80, strb=0b1011)
    case.write(TERM, 1 << 24 | 5 << 10 | 3 << 16 | 0x55)
    if terms < 3:
        case.write(TERM, 1 << 24 | 6 << 10 | terms << 16 | 0x55)
    case.write(STATUS, 0)
    case.write(INFO, 0)
    for addr in (0x34, 0x18, 0x1C, 0x30, 0x3C, 0x100, 0xFFFC):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.read(TERM)
    case.read(STATUS, expect=(1, 0xFFFFFFFF))
    case.read(INFO)

    # Response back-pressure, and a write offered before the last response is taken
    case.write(STAGE[0], 0x01020304, delay=3)
    case.write(STAGE[0], 0x05060708, early=True)
    case.read(STAGE[0], delay=4)
    case.read(STAGE[0])

    # Hold a read response while its register is written
    edge = even_ceil(case.free + ACCEPT_EDGES)
    before = len(case.ops) - 1
    case.read(STAGE[0], at=edge, after=before, delay=6)
    case.write(STAGE[0], 0x5555AAAA, at=edge + 4, after=before)
    case.free = edge + 4 + 6 + 2 * 6 + SIMPLE_COST
    case.read(STAGE[0])

    # Read and write of one register at the same edge
    edge = even_ceil(case.free + ACCEPT_EDGES)
    before = len(case.ops) - 1
    case.write(STAGE[3], 0xCAFEF00D, at=edge, after=before)
    case.read(STAGE[3], at=edge, after=before)
    case.free = edge + SIMPLE_COST
    case.read(STAGE[3])
    edge = even_ceil(case.free + ACCEPT_EDGES)
    before = len(case.ops) - 1
    case.load_term(4, 0, 0x1F, at=edge, after=before)
    case.read(TERM, at=edge, after=before)
    case.read(TERM)

    # Load what the stream uses, then refused writes while unmuted
    rows = [0x80, 0x81]
    case.load_rows(rows, 6)
    for cell in range(0, 64, 5):
        case.load_term(cell, 0, case.rng.randint(-15, 15))
    case.read(TERM)
    case.unmute()
    case.stream(20, rows)
    case.load_term(7, 0, 300, resp=SLVERR, cost=SIMPLE_COST)
    case.load_term(10, 0, 300, resp=SLVERR, cost=SIMPLE_COST)
    case.load_row(0x80, [100] * 16)
    case.read(TERM)
    case.read(TABLE)
    case.read(STATUS, expect=(0, 3))
    case.stream_until(case.free + 40, rows)
    case.mute(rows)
    case.finish()


RESET_ROWS = [0x40, 0x80, 0xC0]


def prepare(case, terms):
    case.load_rows(RESET_ROWS, 6)
    for cell in range(0, 64, 7):
        for index in range(terms):
            case.load_term(cell, index, case.rng.randint(-20, 20))
    case.wait_ops()


def after_reset(case, domain, addr, data=None, **options):
    """Offer a transfer in the first clk_cfg cycle after the reset pins rise."""
    release = case.now - 1
    first_cfg = even_ceil(release + 1)
    # The configuration synchronizer releases at the second clk_cfg edge
    # after the pin rises at the earliest, and the readies are registers,
    # so no transfer can be taken before the fourth
    forbidden = release + 2 if domain == "core" else first_cfg + 4
    offer = even_ceil(release)
    case.free = offer
    if data is None:
        op = case.read(addr, offer=offer, low=forbidden, high=first_cfg + 4, **options)
    else:
        op = case.write(addr, data, offer=offer, low=forbidden, high=first_cfg + 4, **options)
    case.free = max(case.free, first_cfg + 6 + SIMPLE_COST)
    return op


def resets_core(terms):
    case = Case("resets_core", terms, 16)
    prepare(case, terms)
    case.write(STAGE[2], 0x600DF00D)

    # Core reset alone in mid-traffic, at the minimum length
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.core_reset(8)
    after_reset(case, "core", STAGE[0], 0x12345678)
    case.read(STAGE[0])
    case.read(STAGE[2])
    case.read(CTRL)
    case.read(STATUS, expect=(1, 1))
    case.noise(12)

    # Terms are zero, rows are kept
    case.unmute()
    case.stream(30, RESET_ROWS)

    # Core reset while drained, with P away from 0
    edge = case.mute(RESET_ROWS)
    case.noise_until(edge + 30)
    case.core_reset(8)
    after_reset(case, "core", STAGE[1], 0x3C3C3C3C)
    case.noise(8)
    case.unmute()
    case.stream(30, RESET_ROWS)

    # Core reset while a table write waits for the drain
    for index in range(4):
        case.write(STAGE[index], 0x09090909)
    edge = case.mute(RESET_ROWS)
    case.write(TABLE, 1 << 16 | 0x40, at=edge + 6, after=len(case.ops) - 1,
               resp=RESP_CORE_RESET, unsure=True)
    case.noise_until(edge + 9)
    case.core_reset(10)
    after_reset(case, "core", TERM, 1 << 24 | 3 << 10 | 0x3F)
    case.load_row(0x40, [-9] * 16, stage=[0x09090909] * 4)
    case.wait_ops()
    case.unmute()
    case.stream(40, RESET_ROWS)

    # Core reset in mid-traffic, then unmuted by a transfer at the first
    # edge at which the slave takes one, with traffic from the release on:
    # the first vectors after the unmute must not carry state from before
    # the reset
    case.core_reset(8)
    release = case.now - 1
    case.unmute(at=even_ceil(release + FIRST_ACCESS_EDGES))
    case.stream(40, RESET_ROWS)
    case.mute(RESET_ROWS)
    case.finish()


def resets_cfg(terms):
    case = Case("resets_cfg", terms, 17)
    prepare(case, terms)
    case.write(STAGE[1], 0x0BADBEEF)

    # Configuration reset alone in mid-traffic, with a read in flight
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.read(STAGE[1], delay=20, resp=RESP_DROPPED, cost=SIMPLE_COST)
    case.stream(12, RESET_ROWS)
    case.cfg_reset(8)
    after_reset(case, "cfg", STAGE[1])
    case.noise(10)
    case.read(CTRL)
    case.read(STATUS, expect=(1, 1))

    # Terms and rows are kept
    case.noise_until(case.free)
    case.unmute()
    case.stream(30, RESET_ROWS)

    # Configuration reset during a table load
    for index in range(4):
        case.write(STAGE[index], 0x05050505)
    edge = case.mute(RESET_ROWS)
    case.write(TABLE, 1 << 16 | 0xC0, at=edge + 6, after=len(case.ops) - 1,
               resp=RESP_DROPPED, unsure=True)
    case.noise_until(edge + 9)
    case.cfg_reset(8)
    after_reset(case, "cfg", STAGE[3], 0x05050505)
    case.load_row(0xC0, [-5] * 16, stage=[0, 0, 0, 0x05050505])
    case.wait_ops()
    case.unmute()
    case.stream(40, RESET_ROWS)
    case.mute(RESET_ROWS)
    case.finish()


def resets_both(terms):
    case = Case("resets_both", terms, 18, random_start=True)
    prepare(case, terms)

    # Both resets together at the minimum length in mid-traffic
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.core_reset(8, cfg=True)
    after_reset(case, "both", STAGE[0], 0x0F0F0F0F)
    case.read(STAGE[0])
    case.read(STATUS, expect=(1, 1))
    case.noise_until(case.free)
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.mute(RESET_ROWS)

    # Both resets longer, with the configuration reset released last
    case.wait_ops()
    for cycle in range(14):
        case.push(case.rng.getrandbits(128), 1, core=int(cycle >= 10), cfg=0, noise=int(cycle < 10))
    case.drained = case.now + 8
    after_reset(case, "both", CTRL)
    case.noise(10)
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.mute(RESET_ROWS)
    case.finish()


def sweep(case, domain):
    """Assert the reset after each clk_core edge of a term write, then of a table write."""
    targets = []
    for kind in ("term", "table"):
        for delay in range(10):
            edge = even_ceil(max(case.free + ACCEPT_EDGES, case.now))
            if kind == "term":
                cell = (5 * delay + 1) % 64
                op = case.load_term(cell, 0, 200 + delay, at=edge)
            else:
                row = RESET_ROWS[delay % 3]
                op = case.write(TABLE, 1 << 16 | row, at=edge)
            op.unsure = True
            op.resp = RESP_CORE_RESET if domain == "core" else RESP_DROPPED
            targets.append(op)
            case.noise_until(edge + delay + 1)
            if domain == "core":
                case.core_reset(8)
            else:
                case.cfg_reset(8)
            after_reset(case, domain, STAGE[delay % 4], delay)
            case.noise(4)

    # Write every target again and stream
    stage = None
    for row in RESET_ROWS:
        stage = case.load_row(row, [case.rng.randint(-6, 6) for _ in range(16)], stage=stage)
    for op in targets[:10]:
        case.load_term((op.data >> 10) & 0x3F, 0, case.rng.randint(-20, 20))
    case.wait_ops()
    case.unmute()
    case.stream(40, RESET_ROWS + [0x00])
    case.mute(RESET_ROWS)


def sweeps(terms):
    case = Case("sweeps", terms, 19)
    prepare(case, terms)
    case.load_rows([0x00], 6)
    case.wait_ops()
    case.unmute()
    case.stream(20, RESET_ROWS + [0x00])
    case.mute(RESET_ROWS)
    for domain in ("core", "cfg"):
        case.noise(24)
        sweep(case, domain)
    case.finish()


def tree_values(seed):
    """Draw large terms and table entries in pairs of cells and groups that cancel."""
    rng = random.Random(seed)
    cells = []
    for _ in range(32):
        static = rng.randint(200, 511) * rng.choice([-1, 1])
        fall = rng.randint(200, 511) * rng.choice([-1, 1])
        for sign in (1, -1):
            values = [0, 0, 0]
            values[2] = term_clip(sign * static + rng.randint(-12, 12))
            values[1] = term_clip(sign * fall + rng.randint(-12, 12))
            values[0] = term_clip(-values[2] + rng.randint(-12, 12))
            cells.append(values)
    tables = []
    for _ in range(2):
        entries = []
        for _ in range(8):
            entry = rng.randint(64, 127) * rng.choice([-1, 1])
            entries += [entry, max(-128, -entry + rng.randint(-6, 6))]
        tables.append(entries)
    return cells, tables


def trees(terms):
    case = Case("trees", terms, 22)
    planner = Planner(case, terms)
    for style in ("mixed", "static"):
        # Load the drawn terms, or in the static style their complements, so that most bits of a term or entry
        # are 1 in one of the two runs. Static terms there are kept large and positive, because only those
        # carry the term rows into the upper columns where they meet the table rows.
        cells, tables = tree_values(TREE_SEED)
        for cell, values in enumerate(cells):
            if style == "static":
                static = 0x100 | ~values[2] & 0xFF
                rise = term_clip(values[0] + values[2] - static) if terms == 3 else ~values[0]
                values = [rise, ~values[1], static]
            planner.cell_terms[cell] = values
            for index in range(terms):
                case.load_term(cell, index, values[index])

        # Load table rows for the middle two LSB quarters of every code
        stage = None
        for part, entries in zip((1, 2), tables):
            if style == "static":
                entries = [~entry for entry in entries]
            for code in range(64):
                row = code << 2 | part
                stage = case.load_row(row, entries, stage=stage)
                planner.tables[row] = entries
        case.read(TERM)
        case.wait_ops()

        # Stream vectors whose words stay inside the range
        case.unmute()
        planner.last_code = 32
        planner.stream(TREE_VECTORS)
        edge = case.ctrl(1)
        planner.stream(edge + 2 - case.now)
    tree_masks(case, planner, terms)
    case.finish()


def tree_masks(case, planner, terms):
    """Set every term to -1 and stream, so that each bit of a term row is its cell's mask bit."""
    # Load the terms
    for cell in range(64):
        planner.cell_terms[cell] = [-1, -1, -1]
        for index in range(terms):
            case.load_term(cell, index, -1)
    case.wait_ops()

    # Stream the arcs into the first adder level
    case.unmute()
    planner.last_code = 32
    planner.stream(MASK_VECTORS)
    edge = case.ctrl(1)
    planner.stream(edge + 2 - case.now)


ERROR_ROWS = [0x80, 0xA0]
CLEAR_ALL = 0x3F


def refuse(case, addr, data, strb, read_at):
    """Refuse a write with a read of ERROR read_at edges later, then read and clear what it set."""
    case.together((0, False, addr, data, strb), (read_at, True, ERROR, 0, 0xF))
    case.read(ERROR)
    case.write(ERROR, CLEAR_ALL & ~RADDR)


def raise_causes(case, over):
    """Set STROBE, INDEX, WADDR and RADDR, and UNMUTED while unmuted."""
    case.load_term(9, over, 0x155, strb=0b0111)
    case.write(INFO, 0)
    case.read(0x18)


def errors(terms):
    case = Case("errors", terms, 24)
    over = min(terms, 3)

    # Reset value, address aliases and reserved bits
    case.read(ERROR)
    case.read(ERROR | 3)
    case.write(ERROR | 1, 0xFFFFFFFF)
    case.read(ERROR | 2)

    # A refused read sets RADDR at its edge, over a clear at the same edge
    case.together((0, True, 0x18, 0, 0xF), (0, False, ERROR, RADDR, 0xF))
    case.read(ERROR)
    case.write(INFO, 0x44500000)
    case.together((0, True, 0x1C, 0, 0xF), (0, False, ERROR, RADDR | WADDR, 0xF))
    case.read(ERROR)
    case.together((0, True, 0x30, 0, 0xF), (2, False, ERROR, RADDR, 0x1))
    case.read(ERROR)
    case.together((0, False, ERROR, RADDR, 0xF), (2, True, 0x800C, 0, 0xF))
    case.read(ERROR)

    # Each cause of a refused write alone, then two at once, with RADDR kept set
    refusals = [
        (TERM, 1 << 24 | 5 << 10 | 0x011, 0b1110),
        (TABLE, 1 << 16 | 0x80, 0b0111),
        (TABLE, 2 << 8 | 0x40, 0b0000),
        (TERM, 1 << 24 | over << 16 | 7 << 10 | 0x022, 0xF),
        (TERM, 3 << 16 | 2 << 18 | 8 << 10 | 0x033, 0xF),
        (STATUS, 0, 0xF),
        (INFO, 0x44500000, 0xF),
        (0x38, 0xFFFFFFFF, 0x0),
        (0x400C, CLEAR_ALL, 0xF),
        (TERM, 2 << 18 | over << 16 | 0x044, 0b1011),
    ]
    for addr, data, strb in refusals:
        refuse(case, addr, data, strb, 0)
        refuse(case, addr, data, strb, 2)

    # Reads of ERROR and clears at one edge
    raise_causes(case, over)
    case.together((0, False, ERROR, STROBE | WADDR, 0xF), (0, True, ERROR, 0, 0xF))
    case.read(ERROR)
    raise_causes(case, over)
    case.together((0, False, ERROR, INDEX | RADDR, 0xF), (2, True, ERROR, 0, 0xF))
    case.read(ERROR)
    case.read(ERROR)

    # Strobes and data of writes to ERROR
    for strb in range(16):
        if strb & 1:
            raise_causes(case, over)
        data = 0xFFFFFFC0 | case.rng.getrandbits(6) if strb % 3 else 0xFFFFFFFF
        case.write(ERROR, data, strb=strb)
        case.read(ERROR)
    raise_causes(case, over)
    case.write(ERROR, 0)
    case.write(ERROR, 0xFFFFFFC0)
    case.read(ERROR)
    case.write(ERROR, CLEAR_ALL, strb=0b0001)
    case.read(ERROR)

    # Refused term and table writes while unmuted, then a set over a clear of UNMUTED
    case.load_rows(ERROR_ROWS, 5)
    case.wait_ops()
    case.unmute()
    unmuted = [
        (TERM, 1 << 24 | 3 << 10 | 0x0F0, 0xF),
        (TABLE, 1 << 16 | 0xA0, 0xF),
        (TERM, 5 << 18 | over << 16 | 0x0F1, 0b0111),
        (TABLE, 3 << 8 | 0x80, 0b1110),
    ]
    for addr, data, strb in unmuted:
        refuse(case, addr, data, strb, 0)
        refuse(case, addr, data, strb, 2)
    case.together((0, False, TERM, 1 << 24, 0xF), (0, True, 0x20C, 0, 0xF))
    case.read(ERROR)
    case.read(TERM)
    case.read(TABLE)
    case.stream_until(case.free + 8, ERROR_ROWS)
    case.mute(ERROR_ROWS)
    case.read(ERROR)
    case.finish()


def set_all_but_core(case, over, rows):
    """Set every ERROR bit but CORE while unmuted and streaming."""
    case.unmute()
    case.stream(10, rows)
    raise_causes(case, over)
    case.load_row(0x80, [3] * 16, lane=1)
    case.stream_until(case.free, rows)


def error_resets(terms):
    case = Case("error_resets", terms, 25, random_start=True)
    over = min(terms, 3)

    # Both resets at the minimum length from a random start: ERROR reads 0
    case.read(ERROR)
    prepare(case, terms)

    # Core reset alone in mid-traffic at the minimum length: ERROR keeps its value
    set_all_but_core(case, over, RESET_ROWS)
    case.stream(20, RESET_ROWS)
    case.core_reset(8)
    after_reset(case, "core", ERROR)
    case.read(CTRL)
    case.noise(12)

    # Core reset in mid-traffic, then ERROR cleared in the first cycle
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.core_reset(8)
    after_reset(case, "core", ERROR, RADDR | STROBE)
    case.read(ERROR)
    case.noise(12)

    # Core reset while a term write waits for the drain: SLVERR and CORE
    case.unmute()
    case.stream(30, RESET_ROWS)
    edge = case.mute(RESET_ROWS)
    case.load_term(6, 0, 0x0AA, lane=3, at=edge + 6, after=len(case.ops) - 1)
    case.noise_until(edge + 7)
    case.core_reset(8)
    after_reset(case, "core", ERROR)
    case.load_term(6, 0, 0x011, lane=3)
    case.wait_ops()

    # Configuration reset alone in mid-traffic with every bit set: ERROR reads 0
    set_all_but_core(case, over, RESET_ROWS)
    case.read(ERROR)
    case.stream(20, RESET_ROWS)
    case.cfg_reset(8)
    after_reset(case, "cfg", ERROR)
    case.read(CTRL)
    case.noise_until(case.free)

    # Configuration reset while a table write waits: the write sets no bit,
    # and a refusal in the first cycle sets its own
    set_all_but_core(case, over, RESET_ROWS)
    edge = case.mute(RESET_ROWS)
    case.write(TABLE, 1 << 16 | 0x40, at=edge + 6, after=len(case.ops) - 1, resp=RESP_DROPPED)
    case.noise_until(edge + 7)
    case.cfg_reset(8)
    after_reset(case, "cfg", INFO, 0)
    case.read(ERROR)
    case.load_rows([0x40], 6)
    case.wait_ops()

    # Both resets at the minimum length while a term write waits: no CORE
    set_all_but_core(case, over, RESET_ROWS)
    edge = case.mute(RESET_ROWS)
    case.load_term(6, 1, 0x0BB, at=edge + 6, after=len(case.ops) - 1, resp=RESP_DROPPED)
    case.noise_until(edge + 7)
    case.core_reset(8, cfg=True)
    after_reset(case, "both", ERROR)
    case.load_term(6, 1, 0x3F5)
    case.wait_ops()

    # Core reset at edges around the answer of a term write, drained and
    # draining: where the interface leaves the order open, CORE must follow
    # the response
    for lane, (drained, offset) in enumerate(((True, 1), (True, 2), (True, 4), (True, 5),
                                              (False, 1), (False, 2), (False, 3), (False, 15))):
        if drained:
            edge = even_ceil(max(case.free + ACCEPT_EDGES, case.now))
        else:
            case.unmute()
            case.stream(20, RESET_ROWS)
            edge = case.mute(RESET_ROWS) + 6
        target = case.load_term(11, 1, 0x0CC, lane=lane, at=edge, after=len(case.ops) - 1, loose=True)
        case.noise_until(edge + offset)
        case.core_reset(8)
        after_reset(case, "core", ERROR, link=target)
        case.write(ERROR, CLEAR_ALL)
        case.load_term(11, 1, 0x0DD, lane=lane)
        case.wait_ops()
    case.unmute()
    case.stream(30, RESET_ROWS)
    case.mute(RESET_ROWS)
    case.finish()



def main():
    terms = design_terms()
    workload(terms)
    mute(terms)
    tables(terms)
    for variant in (1, 2, 3):
        terms_case(variant)
    axi(terms)
    resets_core(terms)
    resets_cfg(terms)
    resets_both(terms)
    sweeps(terms)
    trees(terms)
    errors(terms)
    error_resets(terms)


if __name__ == "__main__":
    sys.exit(main())
