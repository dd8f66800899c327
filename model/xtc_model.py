#!/usr/bin/env python3
# ===========================================================================
# xtc_model.py : bit-exact transaction-level model of xtc
# ===========================================================================

import argparse
import sys
from dataclasses import dataclass

# Stream geometry
LINE_WORDS     = 976
OUT_COLUMNS    = 960
WINDOW_COLUMNS = 12
WINDOW_START   = 2
LOOK_AHEAD     = 13
MAX_HEIGHT     = 2160

# Window positions
POSITIONS      = 108
TAP_ENTRIES    = 33
MAX_TAPS       = 11

# Packet types and payload lengths
TYPE_FRAME     = 1
TYPE_LENS      = 2
TYPE_TAPS      = 3
TYPE_COEF      = 4
PAYLOAD_WORDS  = {TYPE_LENS: 3, TYPE_TAPS: 11, TYPE_COEF: 11}

# Frame states
IDLE           = "idle"
WAIT_LINE      = "wait_line"
IN_LINE        = "in_line"
LINE_DONE      = "line_done"
LAST_DONE      = "last_done"

# Case file codes
OP_WORD        = 0
OP_RESET       = 1
OP_END         = 15
EXP_PIXEL      = 0
EXP_MARK       = 1
EXP_END        = 3

ZERO_PIXEL     = (0, 0, 0)


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Stimulus and expected entries
# ---------------------------------------------------------------------------

@dataclass
class Word:
    pkt: int
    sol: int
    data: int
    gap: int = 0


@dataclass
class Reset:
    cycles: int = 4
    gap: int = 0
    offered: int = 0


@dataclass
class End:
    wait: int = 3000


@dataclass
class Pixel:
    sof: int
    sol: int
    data: int


@dataclass
class Mark:
    pass


@dataclass
class Finish:
    pass


def encode_op(op):
    gap = getattr(op, "gap", getattr(op, "wait", 0))
    if not 0 <= gap <= 0xFFFF:
        raise ModelError(f"gap of {gap} clocks does not fit 16 bits")
    if isinstance(op, Reset) and not 4 <= op.cycles <= 0xFFFF:
        raise ModelError(f"reset of {op.cycles} clocks is outside 4 to 65535")
    if isinstance(op, Word):
        return (OP_WORD << 48) | (op.gap << 32) | (op.pkt << 31) | (op.sol << 30) | op.data
    if isinstance(op, Reset):
        return (OP_RESET << 48) | (op.gap << 32) | (op.offered << 31) | op.cycles
    if isinstance(op, End):
        return (OP_END << 48) | (op.wait << 32)
    raise ModelError(f"unknown stimulus op {op!r}")


def decode_op(value):
    code = (value >> 48) & 0xF
    gap = (value >> 32) & 0xFFFF
    if code == OP_WORD:
        return Word((value >> 31) & 1, (value >> 30) & 1, value & 0x3FFFFFFF, gap)
    if code == OP_RESET:
        cycles = value & 0xFFFF
        if cycles < 4:
            raise ModelError(f"reset of {cycles} clocks is below the minimum of 4")
        return Reset(cycles, gap, (value >> 31) & 1)
    if code == OP_END:
        return End(gap)
    raise ModelError(f"unknown stimulus op code {code}")


def encode_expected(entry):
    if isinstance(entry, Pixel):
        return (EXP_PIXEL << 32) | (entry.sof << 31) | (entry.sol << 30) | entry.data
    if isinstance(entry, Mark):
        return EXP_MARK << 32
    if isinstance(entry, Finish):
        return EXP_END << 32
    raise ModelError(f"unknown expected entry {entry!r}")


def decode_expected(value):
    kind = (value >> 32) & 0x3
    if kind == EXP_PIXEL:
        return Pixel((value >> 31) & 1, (value >> 30) & 1, value & 0x3FFFFFFF)
    if kind == EXP_MARK:
        return Mark()
    if kind == EXP_END:
        return Finish()
    raise ModelError(f"unknown expected kind {kind}")


def read_hex_file(path, digits):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            line = text.strip()
            if line == "" or line.startswith("//"):
                continue
            if len(line) != digits:
                raise ModelError(f"{path}:{number}: expected {digits} hex digits, found '{line}'")
            try:
                values.append(int(line, 16))
            except ValueError:
                raise ModelError(f"{path}:{number}: not a hex word: '{line}'")
    return values


def read_stimulus(path):
    return [decode_op(value) for value in read_hex_file(path, 13)]


def read_expected(path):
    return [decode_expected(value) for value in read_hex_file(path, 9)]


# ---------------------------------------------------------------------------
# Helpers of the specification
# ---------------------------------------------------------------------------

def reset_tap_map(taps):
    """Tap map after reset: each lane reads its own subpixel of line y."""
    return [36 * lane + 12 + tap + 6 - taps // 2 for lane in range(3) for tap in range(MAX_TAPS)]


def signed10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


def split_pixel(data):
    return ((data >> 20) & 0x3FF, (data >> 10) & 0x3FF, data & 0x3FF)


def join_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


@dataclass
class Packet:
    kind: int
    header: int
    live: bool
    payload: list


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class XtcModel:

    def __init__(self, taps=11):
        if not 5 <= taps <= MAX_TAPS:
            raise ModelError(f"TAPS = {taps} is outside 5 to 11")
        self.taps = taps
        self.expected = []
        self.inserted_columns = 0

        # Row and old contents of a COEF write made by the last word, which
        # a RESET op with no gap drops (interface, section 3, row C16)
        self.fresh_write = None

        # The coefficient store is not reset and holds no known value at power-up.
        self.coef = [None] * 256
        self.apply_reset()

    # Reset

    def apply_reset(self):
        self.pitch = 0
        self.slant = 0
        self.offset = 0
        self.tap_map = reset_tap_map(self.taps)
        self.packet = None
        self.state = IDLE
        self.height = 0
        self.clear_frame()

    def clear_frame(self):
        # Lines and residues of an earlier frame are never read, because the
        # masks of row 0 and of the residue follow output line 0, so the
        # model keeps none of the line buffer or residue store contents.
        self.line_number = -1
        self.lines = {}
        self.residues = {}

    # Stimulus ops

    def run(self, ops):
        for op in ops:
            if isinstance(op, Word):
                self.fresh_write = None
                self.word(op.pkt, op.sol, op.data)
            elif isinstance(op, Reset):
                self.reset(op.gap)
            elif isinstance(op, End):
                self.end()
            else:
                raise ModelError(f"unknown stimulus op {op!r}")
            if not isinstance(op, Word):
                self.fresh_write = None
        return self.expected

    def reset(self, gap=0):
        # The row of a COEF packet whose last word was accepted at edge a is
        # written at edge a+2. A reset with no gap drops rst_n before edge
        # a+1 and the row keeps its old data; any gap lets the write land.
        if self.fresh_write is not None and gap == 0:
            address, old_row = self.fresh_write
            self.coef[address] = old_row
        # A pending flush may already have started when rst_n falls, so its
        # pixels are listed before the mark; the bench treats any that have
        # not come out as lost.
        if self.state == LAST_DONE:
            self.flush()
        self.expected.append(Mark())
        self.apply_reset()

    def end(self):
        if self.state == LAST_DONE:
            self.flush()
        self.expected.append(Finish())

    def word(self, pkt, sol, data):
        if pkt and sol:
            self.header(data)
        elif pkt:
            self.payload(data)
        elif sol:
            self.line_start(data)
        else:
            self.pixel(data)

    # Packet words

    def header(self, data):
        kind = (data >> 26) & 0xF
        height = data & 0xFFF
        valid_frame = kind == TYPE_FRAME and 1 <= height <= MAX_HEIGHT

        # A header ends an unfinished last line, which is then padded
        if self.state == IN_LINE and self.line_number == self.height - 1:
            self.pad_line()

        # Held until the flush has ended, then handled as the first word after the frame
        if self.state == LAST_DONE and not valid_frame:
            self.flush()

        self.packet = None

        if kind == TYPE_FRAME:
            if valid_frame:
                self.end_frame()
                self.state = WAIT_LINE
                self.height = height
            return

        # Unknown types are discarded with their payload, which is then stray
        if kind in PAYLOAD_WORDS:
            self.packet = Packet(kind, data, self.state == IDLE, [])

    def payload(self, data):
        if self.packet is None:
            return
        self.packet.payload.append(data)
        if len(self.packet.payload) < PAYLOAD_WORDS[self.packet.kind]:
            return
        if self.packet.live:
            self.apply_packet(self.packet)
        self.packet = None

    def apply_packet(self, packet):
        words = packet.payload
        if packet.kind == TYPE_LENS:
            self.pitch = words[0] & 0xFFFFFF
            self.slant = words[1] & 0xFFFFFF
            self.offset = words[2] & 0xFFFFFF
        elif packet.kind == TYPE_TAPS:
            for tap, value in enumerate(words):
                self.tap_map[tap] = (value >> 20) & 0x7F
                self.tap_map[11 + tap] = (value >> 10) & 0x7F
                self.tap_map[22 + tap] = value & 0x7F
        elif packet.kind == TYPE_COEF:
            row = [[signed10(value >> shift) for value in words] for shift in (20, 10, 0)]
            address = packet.header & 0xFF
            self.fresh_write = (address, self.coef[address])
            self.coef[address] = row

    # Pixel words

    def line_start(self, data):
        self.packet = None
        if self.state == IN_LINE:
            self.pad_line()
        if self.state == WAIT_LINE or self.state == LINE_DONE:
            self.begin_line(data)
        elif self.state == LAST_DONE:
            self.flush()

    def pixel(self, data):
        self.packet = None
        if self.state == IN_LINE:
            self.column_enters(split_pixel(data))

    # Frame and line state

    def end_frame(self):
        if self.state == IN_LINE:
            self.pad_line()
        if self.state == LINE_DONE or self.state == LAST_DONE:
            self.flush()
        self.clear_frame()
        self.state = IDLE

    def begin_line(self, data):
        self.line_number += 1
        self.lines[self.line_number] = []
        self.lines.pop(self.line_number - 3, None)
        self.residues.pop(self.line_number - 3, None)
        self.state = IN_LINE
        self.column_enters(split_pixel(data))

    def pad_line(self):
        while self.state == IN_LINE:
            self.inserted_columns += 1
            self.column_enters(ZERO_PIXEL)

    def flush(self):
        # Line H runs as zero columns; output line H-1 is computed from it
        self.begin_line(0)
        self.pad_line()
        self.clear_frame()
        self.state = IDLE

    def column_enters(self, pixel):
        line = self.lines[self.line_number]
        line.append(pixel)
        column = len(line) - 1
        x = column - LOOK_AHEAD
        if self.line_number >= 1 and 0 <= x < OUT_COLUMNS:
            self.emit(x, self.line_number - 1)
        if column == LINE_WORDS - 1:
            self.state = LAST_DONE if self.line_number == self.height - 1 else LINE_DONE

    # Processing

    def phase(self, x, y):
        return ((self.offset + x * self.pitch + y * self.slant) % (1 << 24)) >> 16

    def window_value(self, position, x, y):
        if position >= POSITIONS:
            return 0
        subpixel = position // 36
        row = (position % 36) // 12
        column = x + WINDOW_START + position % 12
        if row == 0 and y == 0:
            return 0
        return self.lines[y - 1 + row][column][subpixel]

    def emit(self, x, y):
        phase = self.phase(x, y)
        coefficients = self.coef[phase]
        if coefficients is None:
            raise ModelError(f"pixel ({x}, {y}) reads coefficient row {phase}, which no COEF packet wrote")

        if x == 0:
            self.residues[y] = [[0] * OUT_COLUMNS for lane in range(3)]
        here = self.residues[y]
        above = self.residues.get(y - 1) if y > 0 else None

        outputs = []
        for lane in range(3):

            # Lane sum
            total = 0
            for tap in range(self.taps):
                position = self.tap_map[11 * lane + tap]
                total += self.window_value(position, x, y) * coefficients[lane][tap]
            if not -(1 << 23) <= total < (1 << 23):
                raise ModelError(f"lane sum {total} at ({x}, {y}) exceeds 24 bits")
            value = (total + 128) >> 8

            # Diffused residue
            left = here[lane][x - 1] if x > 0 else 0
            up = above[lane][x] if above is not None else 0
            up_right = above[lane][x + 1] if above is not None and x + 1 < OUT_COLUMNS else 0
            diffused = (left >> 1) + (up >> 2) + (up_right >> 2)

            # Clamp and saturate
            combined = value + diffused
            result = min(max(combined, 0), 1023)
            here[lane][x] = min(max(combined - result, -128), 127)
            outputs.append(result)

        sol = 1 if x == 0 else 0
        sof = 1 if x == 0 and y == 0 else 0
        self.expected.append(Pixel(sof, sol, join_pixel(*outputs)))


def expected_for(ops, taps=11):
    return XtcModel(taps).run(ops)


def main():
    parser = argparse.ArgumentParser(description="Print the expected output of a stimulus file.")
    parser.add_argument("stimulus", help="a tests/cases/NAME.stim file")
    parser.add_argument("--taps", type=int, default=11, help="the TAPS parameter (5 to 11)")
    arguments = parser.parse_args()

    try:
        expected = expected_for(read_stimulus(arguments.stimulus), arguments.taps)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for entry in expected:
        print(f"{encode_expected(entry):09x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
