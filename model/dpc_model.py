#!/usr/bin/env python3
"""Vidalia-DPC reference model"""

import argparse
import random
import sys

LANES = 8
CELLS = 64
GROUPS = 16
ROWS = 256

OKAY = 0
SLVERR = 2

CTRL = 0x00
STATUS = 0x04
INFO = 0x08
ERROR = 0x0C
TERM = 0x10
TABLE = 0x14
STAGE = (0x20, 0x24, 0x28, 0x2C)

TERM_FIELDS = 0x011FFFFF
TABLE_FIELDS = 0x000107FF

# ERROR bits
UNMUTED = 1 << 0
STROBE = 1 << 1
INDEX = 1 << 2
WADDR = 1 << 3
RADDR = 1 << 4
CORE = 1 << 5
ERROR_FIELDS = 0x3F

# Drain and answer times in clk_core edges. STATUS.MUTED reads 1 from the
# tenth edge after the one that sets CTRL.MUTE, and a term or table write
# accepted once drained is answered two clk_cfg cycles later.
DRAIN_EDGES = 10
ANSWER_EDGES = 4
# The interface does not say how soon after the drain a waiting write is
# answered, so allow this many edges more
ANSWER_SLACK = 4

# Drain edge while unmuted
NEVER = 1 << 30

# Vectors taken in this many edges after a configuration reset may or may
# not be tagged, because the interface leaves the exact edge open.
CFG_RESET_WINDOW = 6


class UnknownState(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cell_span(start, count):
    mask = 0
    for offset in range(count):
        mask |= 1 << ((start + offset) % CELLS)
    return mask


def sample_code(sample):
    return ((sample ^ 0x8000) & 0xFFFF) >> 10


def mute_word(pointer):
    lane_sel = cell_span(pointer - 32, 32)
    sel = 0
    for lane in range(LANES):
        sel |= lane_sel << (CELLS * lane)
    return sel, 0


def pack_samples(samples):
    data = 0
    for lane, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * lane)
    return data


def unpack_samples(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


class DpcModel:
    def __init__(self, terms=2):
        if terms not in (1, 2, 3):
            raise ValueError("TERMS must be 1, 2 or 3")
        self.terms = terms
        self.term = [[[0] * 3 for _ in range(CELLS)] for _ in range(LANES)]
        self.table = [[None] * ROWS for _ in range(LANES)]
        self.unsure_terms = set()
        self.unsure_rows = set()
        self.edge = -1
        self.core_reset_edges = 0
        self.cfg_window_end = -1
        self.cfg_prior_mute = 1
        self.ended = {}
        self.reset_registers()
        self.reset_core()
        self.drain = (-1, -1)

    # Reset state
    def reset_registers(self):
        self.ctrl = 1
        self.term_reg = 0
        self.table_reg = 0
        self.stage = [0, 0, 0, 0]
        self.error = 0
        self.error_unsure = 0
        self.error_set = 0
        self.error_clear = 0
        self.waiting = None

    def reset_core(self):
        self.pointer = 0
        self.last_code = 32
        self.ctrl = 1
        self.ctrl_after = {}
        self.pipe = [(mute_word(0), True)] * 7
        self.drain = (self.edge + 1, self.edge + 1 + DRAIN_EDGES)
        for lane in range(LANES):
            for cell in range(CELLS):
                self.term[lane][cell] = [0, 0, 0]
        for lane, cell, index in self.unsure_terms:
            self.term[lane][cell][index] = None

    # Register access
    def read(self, addr):
        """Give the response, the data and the mask of the bits that the data fix."""
        offset = addr & 0xFFFC
        if offset == CTRL:
            return OKAY, self.ctrl, 0xFFFFFFFF
        # Give the settled STATUS, because MUTED and BUSY move at edges that
        # the interface leaves open. Cases mask the bits in transition.
        if offset == STATUS:
            return OKAY, 1 if self.ctrl else 0, 0xFFFFFFFF
        if offset == INFO:
            return OKAY, 0x44500000 | self.terms, 0xFFFFFFFF
        if offset == ERROR:
            return OKAY, self.error, 0xFFFFFFFF & ~self.error_unsure
        if offset == TERM:
            return OKAY, self.term_reg, 0xFFFFFFFF
        if offset == TABLE:
            return OKAY, self.table_reg, 0xFFFFFFFF
        if offset in STAGE:
            return OKAY, self.stage[STAGE.index(offset)], 0xFFFFFFFF
        self.error_set |= RADDR
        return SLVERR, 0, 0xFFFFFFFF

    def refusal(self, offset, data, strb):
        """Give the ERROR bits of the causes for which a write is refused."""
        if offset in (CTRL, ERROR) or offset in STAGE:
            return 0
        if offset not in (TERM, TABLE):
            return WADDR
        causes = 0
        if not self.ctrl:
            causes |= UNMUTED
        if strb != 0xF:
            causes |= STROBE
        if offset == TERM and data >> 16 & 3 >= self.terms:
            causes |= INDEX
        return causes

    def write(self, addr, data, strb=0xF, unsure=False):
        offset = addr & 0xFFFC
        byte_mask = 0
        for byte in range(4):
            if strb >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        causes = self.refusal(offset, data, strb)
        if causes:
            self.error_set |= causes
            return SLVERR
        if offset == CTRL:
            before = self.ctrl
            self.ctrl = (self.ctrl & ~byte_mask | data & byte_mask) & 1
            if self.ctrl and not before:
                self.drain = (self.edge + DRAIN_EDGES, self.edge + DRAIN_EDGES)
            if not self.ctrl:
                self.drain = (NEVER, NEVER)
            return OKAY
        if offset in STAGE:
            index = STAGE.index(offset)
            self.stage[index] = self.stage[index] & ~byte_mask | data & byte_mask
            return OKAY
        if offset == ERROR:
            if strb & 1:
                self.error_clear |= data & ERROR_FIELDS
            return OKAY
        self.wait(addr, data)
        if offset == TERM:
            index = data >> 16 & 3
            self.term_reg = data & TERM_FIELDS
            value = signed(data, 10)
            cell = data >> 10 & 0x3F
            lanes = range(LANES) if data >> 24 & 1 else [data >> 18 & 7]
            for lane in lanes:
                key = (lane, cell, index)
                if unsure:
                    self.unsure_terms.add(key)
                    self.term[lane][cell][index] = None
                else:
                    self.unsure_terms.discard(key)
                    self.term[lane][cell][index] = value
            return OKAY
        self.table_reg = data & TABLE_FIELDS
        row = data & 0xFF
        wide = sum(word << (32 * n) for n, word in enumerate(self.stage))
        entries = [signed(wide >> (8 * group), 8) for group in range(GROUPS)]
        lanes = range(LANES) if data >> 16 & 1 else [data >> 8 & 7]
        for lane in lanes:
            if unsure:
                self.unsure_rows.add((lane, row))
                self.table[lane][row] = None
            else:
                self.unsure_rows.discard((lane, row))
                self.table[lane][row] = entries
        return OKAY

    def wait(self, addr, data):
        """Note the edges between which a term or table write can be answered."""
        edge = self.edge
        drain_first, drain_last = self.drain
        first = max(edge + 2, drain_first)
        last = edge + ANSWER_EDGES
        if drain_last > edge:
            last = drain_last + ANSWER_EDGES + ANSWER_SLACK
        self.waiting = (edge, addr, data, first, last)

    def end_write(self, cfg_edge):
        """End a waiting write at the first clk_cfg edge that sees the core reset."""
        if self.waiting is None:
            return
        edge, addr, data, first, last = self.waiting
        self.waiting = None
        if cfg_edge > last:
            return
        self.forget(addr, data)
        if cfg_edge < first:
            self.ended[edge] = SLVERR
            self.error_set |= CORE
        else:
            self.ended[edge] = None
            self.error_unsure |= CORE

    def forget(self, addr, data):
        """Mark the target of a dropped or failed term or table write."""
        offset = addr & 0xFFFC
        if offset == TERM:
            cell = data >> 10 & 0x3F
            index = data >> 16 & 3
            lanes = range(LANES) if data >> 24 & 1 else [data >> 18 & 7]
            for lane in lanes:
                self.unsure_terms.add((lane, cell, index))
                self.term[lane][cell][index] = None
        elif offset == TABLE:
            row = data & 0xFF
            lanes = range(LANES) if data >> 16 & 1 else [data >> 8 & 7]
            for lane in lanes:
                self.unsure_rows.add((lane, row))
                self.table[lane][row] = None

    # Lane arithmetic
    def term_value(self, lane, cell, index):
        value = self.term[lane][cell][index]
        if value is None:
            raise UnknownState(f"edge {self.edge}: lane {lane} cell {cell} term {index} is unknown")
        return value

    def lane_output(self, lane, sample, pointer, prev_code):
        offset_binary = (sample ^ 0x8000) & 0xFFFF
        code = offset_binary >> 10
        on = cell_span(pointer, code)
        prev = cell_span(pointer - prev_code, prev_code)
        rise = on & ~prev
        fall = prev & ~on
        correction = 0
        for cell in range(CELLS):
            if rise >> cell & 1:
                correction += self.term_value(lane, cell, 0)
            if fall >> cell & 1:
                if self.terms == 1:
                    correction -= self.term_value(lane, cell, 0)
                else:
                    correction += self.term_value(lane, cell, 1)
            if self.terms == 3 and on >> cell & 1:
                correction += self.term_value(lane, cell, 2)
        row = offset_binary >> 8
        entries = self.table[lane][row]
        if entries is None:
            raise UnknownState(f"edge {self.edge}: lane {lane} row 0x{row:02x} is unknown")
        for group in range(GROUPS):
            count = bin(on >> (4 * group) & 0xF).count("1")
            correction += entries[group] * count
        word = min(max((offset_binary & 0x3FF) + correction, 0), 1023)
        return on, word

    def vector_output(self, samples):
        codes = [sample_code(sample) for sample in samples]
        sel = 0
        words = 0
        pointer = self.pointer
        prev_code = self.last_code
        for lane in range(LANES):
            on, word = self.lane_output(lane, samples[lane], pointer, prev_code)
            sel |= on << (CELLS * lane)
            words |= word << (10 * lane)
            pointer = (pointer + codes[lane]) % CELLS
            prev_code = codes[lane]
        self.pointer = pointer
        self.last_code = codes[7]
        return sel, words

    # One clk_core edge
    def step(self, data, valid, core_rst_n=1, cfg_rst_n=1, writes=(), reads=()):
        """Advance one clk_core edge.

        writes and reads are the AXI transfers accepted at this edge, as
        (addr, data, strb, unsure) and addr. Even edges are clk_cfg edges.
        Returns the outputs just after the edge, whether they are defined,
        the write responses, and for reads the response, the data and the
        mask of the bits that the data fix.
        """
        self.edge += 1
        edge = self.edge

        # Apply resets
        if self.waiting is not None and edge > self.waiting[4]:
            self.waiting = None
        if not cfg_rst_n:
            if self.cfg_window_end < edge - 1:
                self.cfg_prior_mute = self.ctrl_after.get(edge - 1, 1)
                self.cfg_window_end = edge + CFG_RESET_WINDOW - 1
            if self.waiting is not None:
                self.forget(*self.waiting[1:3])
            self.reset_registers()
            if self.drain[1] >= edge:
                self.drain = (edge, edge + DRAIN_EDGES + CFG_RESET_WINDOW)
        if not core_rst_n:
            if edge % 2 == 0:
                self.end_write(edge)
            self.core_reset_edges = 3
            self.reset_core()
        elif self.core_reset_edges:
            self.core_reset_edges -= 1

        # Apply register transfers
        read_results = [self.read(addr) for addr in reads]
        write_results = [self.write(*write) for write in writes]
        self.ctrl_after[edge] = self.ctrl

        # Update ERROR, where a cause that sets a bit wins over a clear of it
        self.error = self.error & ~self.error_clear | self.error_set
        self.error_unsure &= ~(self.error_clear | self.error_set)
        self.error_set = 0
        self.error_clear = 0

        # Tag the vector
        in_reset = not core_rst_n or self.core_reset_edges > 0
        mute = self.ctrl_after.get(edge - 2, 1)
        unsure = False
        if edge <= self.cfg_window_end:
            unsure = valid and not self.cfg_prior_mute
            mute = 1
            if unsure and data != 0:
                raise UnknownState(f"edge {edge}: a valid vector in the configuration reset window must be zero")
        tagged = in_reset or mute or not valid
        self.ctrl_after.pop(edge - 4, None)

        # Compute the vector
        if in_reset:
            result = mute_word(0)
        elif tagged:
            result = mute_word(self.pointer)
            self.last_code = 32
        else:
            result = self.vector_output(unpack_samples(data))
        self.pipe.append((result, not unsure))

        # Deliver the output of edge - 7
        if in_reset:
            self.pipe = [(mute_word(0), True)] * 7
            return mute_word(0), True, write_results, read_results
        result, defined = self.pipe.pop(0)
        return result, defined, write_results, read_results


def main():
    parser = argparse.ArgumentParser(description="Generate random vectors and the outputs of Vidalia-DPC")
    parser.add_argument("--vectors", type=int, default=16)
    parser.add_argument("--terms", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Load one row in every lane and a few terms
    rng = random.Random(arguments.seed)
    model = DpcModel(arguments.terms)
    for word in range(4):
        model.write(STAGE[word], rng.getrandbits(32) & 0x0F0F0F0F)
    for row in range(ROWS):
        model.write(TABLE, 1 << 16 | row)
    for cell in range(CELLS):
        model.write(TERM, 1 << 24 | cell << 10 | rng.randrange(-20, 20) & 0x3FF)
    model.write(CTRL, 0)

    # Stream random vectors
    print("# edge smp_data dac_bin dac_sel", file=sys.stdout)
    for _ in range(arguments.vectors + 7):
        data = pack_samples([rng.getrandbits(16) for _ in range(LANES)])
        (sel, words), _, _, _ = model.step(data, 1)
        print(f"{model.edge} {data:032x} {words:020x} {sel:0128x}")


if __name__ == "__main__":
    main()
