#!/usr/bin/env python3
"""Reference model of the Quartz-VSB video speed bridge, and the generator of the bench's vectors."""

import argparse
import dataclasses
import pathlib
import sys

# REGISTER MAP
CTRL = 0x00
LIVE_WIDTH = 0x01
LIVE_HEIGHT = 0x02
STRIDE = 0x03
BASE_LO = (0x04, 0x06, 0x08)
BASE_HI = (0x05, 0x07, 0x09)
H_FRONT, H_SYNC, H_BACK, V_FRONT, V_SYNC, V_BACK = range(0x10, 0x16)
GEN = 0x20
RB_DROPPED = 0x30
WRITE_ERRORS = 0x31
READ_ERRORS = 0x32
INFO = 0x3F
VERSION = 2
STAGE_BANKS = 10

RESET_VALUES = {
    CTRL: 0, LIVE_WIDTH: 640, LIVE_HEIGHT: 480, STRIDE: 5,
    0x04: 0x0000, 0x05: 0, 0x06: 0x0200, 0x07: 0, 0x08: 0x0400, 0x09: 0,
    H_FRONT: 16, H_SYNC: 8, H_BACK: 16, V_FRONT: 2, V_SYNC: 2, V_BACK: 2,
}

OPCODE_WRITE, OPCODE_COMMIT, OPCODE_READ = 1, 2, 3
OKAY, EXOKAY, SLVERR, DECERR = 0, 1, 2, 3
SUBSAMPLE_CODES = {1: 0, 2: 1, 4: 2}

# SIZES
SLOTS_PER_WORD = 8
WORD_BYTES = 32
STRIDE_UNIT = 512
BURST_BEATS = 16
PAGE_BYTES = 4096

# PIXEL PATTERN
# A live pixel carries its frame, live line and live pixel numbers, so every stored or replayed
# pixel names its origin. Frame numbers start at 1, so a pattern pixel is never zero.
FRAME_BITS, LINE_BITS, PIXEL_BITS = 12, 8, 10
MAX_LIVE_WIDTH = 1 << PIXEL_BITS
MAX_LIVE_HEIGHT = 1 << LINE_BITS


def pixel(frame, line, column):
    assert 0 < frame < (1 << FRAME_BITS) and 0 <= line < MAX_LIVE_HEIGHT and 0 <= column < MAX_LIVE_WIDTH
    return (frame << (LINE_BITS + PIXEL_BITS)) | (line << PIXEL_BITS) | column


def pixel_fields(value):
    return (value >> (LINE_BITS + PIXEL_BITS),
            (value >> PIXEL_BITS) & ((1 << LINE_BITS) - 1),
            value & ((1 << PIXEL_BITS) - 1))


def live_word(frame, line, word):
    value = 0
    for slot in range(SLOTS_PER_WORD):
        value |= pixel(frame, line, word * SLOTS_PER_WORD + slot) << (32 * slot)
    return value


# CONFIGURATION
@dataclasses.dataclass(frozen=True)
class Config:
    live_width: int = 640
    live_height: int = 480
    hsub: int = 1
    vsub: int = 1
    stride: int = 5
    bases: tuple = (0x0, 0x100000, 0x200000)
    h_front: int = 16
    h_sync: int = 8
    h_back: int = 16
    v_front: int = 2
    v_sync: int = 2
    v_back: int = 2
    enable: bool = True

    @property
    def width_px(self):
        return self.live_width // self.hsub

    @property
    def width_words(self):
        return -(-self.width_px // SLOTS_PER_WORD)

    @property
    def height(self):
        return self.live_height // self.vsub

    @property
    def line_cycles(self):
        return self.width_px + self.h_front + self.h_sync + self.h_back

    @property
    def frame_lines(self):
        return self.height + self.v_front + self.v_sync + self.v_back

    @property
    def frame_cycles(self):
        return self.line_cycles * self.frame_lines

    def registers(self):
        values = {
            CTRL: int(self.enable) | SUBSAMPLE_CODES[self.hsub] << 1 | SUBSAMPLE_CODES[self.vsub] << 3,
            LIVE_WIDTH: self.live_width, LIVE_HEIGHT: self.live_height, STRIDE: self.stride,
            H_FRONT: self.h_front, H_SYNC: self.h_sync, H_BACK: self.h_back,
            V_FRONT: self.v_front, V_SYNC: self.v_sync, V_BACK: self.v_back,
        }
        for buffer, base in enumerate(self.bases):
            values[BASE_LO[buffer]] = (base >> 12) & 0xFFFF
            values[BASE_HI[buffer]] = (base >> 28) & 0xFFF
        return values

    @classmethod
    def from_registers(cls, registers):
        codes = {code: factor for factor, code in SUBSAMPLE_CODES.items()}
        bases = tuple((registers[BASE_HI[b]] << 28) | (registers[BASE_LO[b]] << 12) for b in range(3))
        return cls(registers[LIVE_WIDTH], registers[LIVE_HEIGHT], codes[(registers[CTRL] >> 1) & 3],
                   codes[(registers[CTRL] >> 3) & 3], registers[STRIDE], bases,
                   registers[H_FRONT], registers[H_SYNC], registers[H_BACK],
                   registers[V_FRONT], registers[V_SYNC], registers[V_BACK], bool(registers[CTRL] & 1))


RESET_CONFIG = Config.from_registers(RESET_VALUES)


# STORED FRAME
def stored_line(config, frame, line):
    """The 256-bit words of one stored line, spare bits zero, with the mask of slots that hold pixels."""
    words = []
    for word in range(config.width_words):
        value = mask = 0
        for slot in range(SLOTS_PER_WORD):
            column = word * SLOTS_PER_WORD + slot
            if column < config.width_px:
                value |= pixel(frame, line * config.vsub, column * config.hsub) << (32 * slot)
                mask |= 1 << slot
        words.append((value, mask))
    return words


def stored_frame(config, frame, buffer):
    """{byte address: (word, slot mask)} of a frame stored in one of the three buffers."""
    image = {}
    for line in range(config.height):
        start = config.bases[buffer] + line * config.stride * STRIDE_UNIT
        for word, entry in enumerate(stored_line(config, frame, line)):
            image[start + word * WORD_BYTES] = entry
    return image


def write_bursts(config, buffer):
    """(address, beats) of the write bursts of one frame: per line, at most 16 beats, never across 4 KiB."""
    bursts = []
    for line in range(config.height):
        address = config.bases[buffer] + line * config.stride * STRIDE_UNIT
        remaining = config.width_words
        while remaining:
            room = (PAGE_BYTES - address % PAGE_BYTES) // WORD_BYTES
            beats = min(remaining, BURST_BEATS, room)
            bursts.append((address, beats))
            address += beats * WORD_BYTES
            remaining -= beats
    return bursts


def check_geometry(config):
    """Reasons why a configuration can't be stored as the specification lays frames out."""
    problems = []
    if config.width_words * WORD_BYTES > config.stride * STRIDE_UNIT:
        problems.append("a line is longer than the stride")
    if any(base % PAGE_BYTES for base in config.bases):
        problems.append("a base is not 4 KiB aligned")
    spans = sorted((base, base + config.height * config.stride * STRIDE_UNIT) for base in config.bases)
    if any(spans[i][1] > spans[i + 1][0] for i in range(2)):
        problems.append("two buffers overlap")
    if config.height == 0 or config.width_px == 0:
        problems.append("nothing is stored")
    return problems


# REPLAY CHOICE
def replay_choices(events):
    """The frame replayed after each emulated boundary, or None for a fill frame.

    events are (time, kind, ...) tuples: ("grant", frame, buffer) when the writer takes a buffer for
    a frame, ("complete", frame, buffer) when its last line is committed, ("boundary",),
    ("sys_reset",) and ("emu_reset",). A buffer holds a complete frame from its completion to the
    next grant of that buffer. At a boundary the newest complete frame is replayed if it is newer
    than the last replayed one, otherwise the last one is repeated, otherwise a fill frame is sent.
    """
    complete = {}
    filling = {}
    replayed = None
    choices = []
    for event in sorted(events, key=lambda entry: entry[0]):
        kind = event[1]
        if kind == "grant":
            frame, buffer = event[2], event[3]
            if replayed and replayed[1] == buffer:
                raise ValueError(f"frame {frame} granted the buffer {buffer} that is being replayed")
            complete.pop(buffer, None)
            filling[buffer] = frame
        elif kind == "complete":
            frame, buffer = event[2], event[3]
            if filling.get(buffer) != frame:
                raise ValueError(f"frame {frame} completed in buffer {buffer}, which it was not granted")
            del filling[buffer]
            complete[buffer] = frame
        elif kind == "boundary":
            newest = max(((frame, buffer) for buffer, frame in complete.items()), default=None)
            if newest and (replayed is None or newest[0] > replayed[0]):
                replayed = newest
            choices.append(replayed[0] if replayed else None)
        elif kind == "sys_reset":
            complete, filling, replayed = {}, {}, None
        elif kind == "emu_reset":
            replayed = None
        else:
            raise ValueError(f"unknown event {kind}")
    return choices


def grant_buffer(states, replayed, newest):
    """The buffer the writer takes at a frame header, or None to drop the frame.

    states maps each buffer to "empty", "filling" or "complete"; replayed and newest are buffers or None.
    """
    free = [b for b in range(3) if b != replayed and states[b] != "filling"]
    preferred = [b for b in free if b != newest]
    return (preferred or free or [None])[0]


# EMULATOR PIXEL STREAM
def emulated_frame(config, frame=None, readback=()):
    """Per emu_clk cycle (de, hsync, vsync, rb_valid, data) of one emulated frame from its first active pixel.

    frame None gives a fill frame. vsync covers whole lines, counted from the start of the active window.
    Readback words go out one per cycle from the first cycle of the first vertical blanking line.
    """
    cycles = []
    queue = list(readback)
    for line in range(config.frame_lines):
        vsync = config.height + config.v_front <= line < config.height + config.v_front + config.v_sync
        for column in range(config.line_cycles):
            hsync = config.width_px + config.h_front <= column < config.width_px + config.h_front + config.h_sync
            if line < config.height and column < config.width_px:
                value = pixel(frame, line * config.vsub, column * config.hsub) if frame else 0
                cycles.append((1, int(hsync), int(vsync), 0, value))
            elif line >= config.height and queue:
                address, data = queue.pop(0)
                cycles.append((0, int(hsync), int(vsync), 1, (address << 16) | data))
            else:
                cycles.append((0, int(hsync), int(vsync), 0, 0))
    return cycles


def readback_queue(requests, depth=4):
    """The readback words left to send after requests (address, data) arrive between two blanking periods."""
    return list(requests)[-depth:]


# RESTORING DIVIDER
def quotient_overflows(dividend, divisor, quotient_bits):
    """The slides' overflow test, counting equality as an overflow: the quotient would not fit."""
    return dividend >> quotient_bits >= divisor


def restoring_divide(dividend, divisor, quotient_bits=16, divisor_bits=20, remainder_bits=None):
    """Quotient and remainder, one quotient bit per step, as the generic divider of the slides.

    The top of the dividend starts as the partial remainder. Each step shifts one dividend bit in,
    subtracts the divisor and keeps the difference when its sign is clear. The remainder is kept one
    bit wider than the divisor, because the shifted remainder can reach twice the divisor.
    """
    remainder_bits = divisor_bits + 1 if remainder_bits is None else remainder_bits
    assert 0 < divisor < (1 << divisor_bits) and not quotient_overflows(dividend, divisor, quotient_bits)
    remainder = dividend >> quotient_bits
    quotient = dividend & ((1 << quotient_bits) - 1)
    for _ in range(quotient_bits):
        shifted = ((remainder << 1) | (quotient >> (quotient_bits - 1))) & ((1 << remainder_bits) - 1)
        quotient = (quotient << 1) & ((1 << quotient_bits) - 1)
        difference = (shifted - divisor) & ((1 << remainder_bits) - 1)
        if difference >> (remainder_bits - 1):
            remainder = shifted
        else:
            remainder = difference
            quotient |= 1
    return quotient, remainder


def narrow_divide(dividend, divisor, quotient_bits=16, divisor_bits=20):
    """The same steps with a remainder only as wide as the divisor, as the pipelined divider's stage keeps it."""
    return restoring_divide(dividend, divisor, quotient_bits, divisor_bits, divisor_bits)


# RATE TRACKER
PERIOD_BITS = 20
PERIOD_LIMIT = (1 << PERIOD_BITS) - 1
PROJECTION_NONE = 0xFFFF


def saturate(value, bits=PERIOD_BITS):
    return min(value, (1 << bits) - 1)


def live_line_time(live_line_period, vsub, since_commit, drain_latency):
    """P_l: core cycles per stored line on the live side."""
    return saturate(max(saturate(live_line_period * vsub), since_commit) + drain_latency)


def emulated_line_time(recent_periods, limit=PERIOD_LIMIT):
    """P_e: the shortest of the last four emulated line periods, leaving out lines that held a stop."""
    kept = [period for period in recent_periods[-4:] if period < limit]
    return min(kept) if kept else None


def projection(live_time, emulated_time, committed, writing=True):
    """First stored line that a replay starting at the boundary would reach before its commit.

    Line y is missed when y * (P_l - P_e) > (c - 1) * P_l, with c lines committed. A quotient of
    0xFFFF or more reads as no overtaking.
    """
    if not writing or emulated_time is None or live_time <= emulated_time:
        return PROJECTION_NONE
    if committed == 0:
        return 0
    dividend = (committed - 1) * live_time
    divisor = live_time - emulated_time
    if quotient_overflows(dividend, divisor, 16):
        return PROJECTION_NONE
    quotient, _ = restoring_divide(dividend, divisor)
    return PROJECTION_NONE if quotient == PROJECTION_NONE else quotient + 1


# STATUS
COUNTER_LIMIT = 0xFFFF


def info_value(stage_banks=STAGE_BANKS):
    return VERSION << 8 | stage_banks


def is_error(response):
    """Bit 1 of BRESP or RRESP tells SLVERR and DECERR from OKAY and EXOKAY."""
    return bool(response & 2)


class ErrorCounts:
    """WRITE_ERRORS and READ_ERRORS, cleared by sys_rst_n and held at 0xFFFF.

    A response counts when it is accepted with bit 1 of its response set. It is otherwise taken as
    OKAY, so the counts change no commit and no data.
    """

    def __init__(self):
        self.writes = 0
        self.reads = 0

    def reset(self):
        self.writes = self.reads = 0

    def accept(self, bresp=None, rresp=None):
        """One fab_clk cycle: the B response and the R beat accepted in it, None for none."""
        if bresp is not None and is_error(bresp):
            self.writes = min(self.writes + 1, COUNTER_LIMIT)
        if rresp is not None and is_error(rresp):
            self.reads = min(self.reads + 1, COUNTER_LIMIT)

    def registers(self):
        return {WRITE_ERRORS: self.writes, READ_ERRORS: self.reads}


# COMMAND PACKETS
def write_packet(address, data):
    return [(OPCODE_WRITE << 12) | address, data & 0xFFFF]


def commit_packet():
    return [OPCODE_COMMIT << 12]


def read_packet(address):
    return [(OPCODE_READ << 12) | address]


class Registers:
    """Staged, pending and held sets of the register file, as command packets leave them."""

    WIDTHS = {CTRL: 5, STRIDE: 12, H_FRONT: 12, H_SYNC: 12, H_BACK: 12, V_FRONT: 12, V_SYNC: 12, V_BACK: 12,
              BASE_HI[0]: 12, BASE_HI[1]: 12, BASE_HI[2]: 12}

    def __init__(self):
        self.staged = dict(RESET_VALUES)
        self.pending = None
        self.held = dict(RESET_VALUES)
        self.generation = 0
        self.bad_packets = 0
        self.readback = []
        self.rb_dropped = 0
        self.status = {INFO: info_value()}

    def store(self, address, data):
        """A WRITE's value as the register keeps it: unused bits cleared, codes and sizes limited."""
        data &= (1 << self.WIDTHS.get(address, 16)) - 1
        if address == CTRL:
            data = (data & 1) | min((data >> 1) & 3, 2) << 1 | min((data >> 3) & 3, 2) << 3
        elif address == LIVE_WIDTH:
            data = min(data, 7680)
        elif address == LIVE_HEIGHT:
            data = min(data, 4320)
        return data

    def read(self, address):
        """A READ returns the staged copy of a configuration register, else the status value."""
        if address in self.staged:
            return self.staged[address]
        if address == RB_DROPPED:
            return self.rb_dropped
        return self.status.get(address, 0)

    def apply(self, words):
        words = list(words)
        while words:
            header = words.pop(0)
            opcode, address = header >> 12, header & 0xFF
            if opcode == OPCODE_WRITE:
                if not words:
                    raise ValueError("a WRITE without its data word")
                data = words.pop(0)
                if address in self.staged:
                    self.staged[address] = self.store(address, data)
                else:
                    self.bad_packets += 1
            elif opcode == OPCODE_COMMIT:
                self.pending = dict(self.staged)
            elif opcode == OPCODE_READ:
                # A READ that finds the queue full takes its value before its own drop counts.
                value = self.read(address)
                if len(self.readback) == 4:
                    self.rb_dropped = min(self.rb_dropped + 1, COUNTER_LIMIT)
                self.readback = readback_queue(self.readback + [(address, value)])
            else:
                self.bad_packets += 1

    def acknowledge(self):
        """Every domain has taken the held set: a pending set becomes the next held set."""
        if self.pending is not None:
            self.held, self.pending = self.pending, None
            self.generation = (self.generation + 1) % 16


# VECTORS
# Each stored frame vector names the configuration in its first entry and then gives every word of
# one frame as {slot mask, byte offset from the buffer base, data with frame number 0}. The bench
# adds the frame number to the slots of the mask before it compares.
VECTOR_CONFIGS = {
    "stored_workload": Config(64, 16, 1, 1, 1, (0x100000, 0x180000, 0x200000), 4, 4, 4, 1, 1, 1),
    "stored_h2v1": Config(80, 16, 2, 1, 1, (0x300000, 0x340000, 0x380000), 3, 2, 3, 1, 1, 1),
    "stored_h4v2": Config(128, 32, 4, 2, 1, (0x400000, 0x440000, 0x480000), 2, 2, 2, 1, 2, 1),
    "stored_h1v4": Config(24, 64, 1, 4, 1, (0x500000, 0x540000, 0x580000), 4, 3, 2, 2, 1, 1),
    "stored_h4v4": Config(120, 32, 4, 4, 1, (0x600000, 0x640000, 0x680000), 2, 2, 2, 1, 1, 1),
}

GENERATED_BY = "python3 model/vsb_model.py --write tests/cases"


def vector_text(config):
    header = (config.live_width << 280) | (config.live_height << 264) | (config.hsub << 260) | (config.vsub << 256) \
        | (config.stride << 240) | (config.width_px << 224) | (config.height << 208) | config.width_words
    lines = [f"// Generated by {GENERATED_BY}; do not edit.", f"{header:074x}"]
    frame_one = sum(1 << (32 * slot + LINE_BITS + PIXEL_BITS) for slot in range(SLOTS_PER_WORD))
    for line in range(config.height):
        for word, (value, mask) in enumerate(stored_line(config, 1, line)):
            offset = line * config.stride * STRIDE_UNIT + word * WORD_BYTES
            slots = sum(0xFFFFFFFF << (32 * slot) for slot in range(SLOTS_PER_WORD) if mask >> slot & 1)
            lines.append(f"{(mask << 288) | (offset << 256) | (value - (frame_one & slots)):074x}")
    return "\n".join(lines) + "\n"


def vectors():
    for name, config in VECTOR_CONFIGS.items():
        problems = check_geometry(config)
        if problems:
            raise ValueError(f"{name}: {', '.join(problems)}")
        yield f"{name}.hex", vector_text(config)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="FOLDER", help="write the bench's vectors into FOLDER")
    parser.add_argument("--check", metavar="FOLDER", help="fail unless FOLDER holds exactly the vectors the model gives")
    options = parser.parse_args(argv)
    if options.write:
        folder = pathlib.Path(options.write)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in vectors():
            (folder / name).write_text(text)
    if options.check:
        folder = pathlib.Path(options.check)
        stale = [name for name, text in vectors() if not (folder / name).is_file() or (folder / name).read_text() != text]
        if stale:
            print(f"vectors differ from the model: {', '.join(stale)}", file=sys.stderr)
            return 1
        print(f"{len(VECTOR_CONFIGS)} vectors match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
