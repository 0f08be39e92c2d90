#!/usr/bin/env python3
"""Stanchion-SPF fabric test vectors."""

import argparse
import os
import random
import re

import spf_ops
from spf_fabric_model import (
    Beat, FabricModel, CMD_LOAD, CMD_SELECT, CMD_STORE, PROGRAM_WORDS, header, join_lanes, store_payload)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "spf_pkg.sv")
CASES = os.path.join(ROOT, "tests", "cases", "fabric")
COMMAND = "python3 model/gen_fabric_cases.py"

# Stimulus entry kinds
KIND_BEAT = 0x00
KIND_HEADER = 0x01
KIND_TREADY = 0x02
KIND_IDLE = 0x03
KIND_DRAIN = 0x04
KIND_RESET = 0x05
KIND_WINDOW = 0x06
KIND_HOLD = 0x07
KIND_END = 0xFF

# Expected entry kinds
KIND_SEGMENT = 0x05

# m_axis_tready patterns
READY_HIGH = 0
READY_RANDOM = 1
READY_GAPS = 2
READY_STALLS = 3

MAX_ENTRIES = 16384

# Cycles from a row's s_axis handshake to its m_axis beat, and from the release
# of rst_n to s_axis_tready (Stanchion-SPF interface, sections Throughput and
# latency and Fabric reset)
ROW_LATENCY = 50
READY_EDGE = 7


def read_contexts(path):
    with open(path) as package:
        text = package.read()
    match = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"CONTEXTS not found in {path}")
    return int(match.group(1))


def entry(kind, argument, data):
    return f"{kind:02x}{argument & 0xFFFFFF:06x}{data & ((1 << 128) - 1):032x}"


class Scenario:
    """A run's stimulus and the model's expected output, built side by side."""

    def __init__(self, name, contexts, seed):
        self.name = name
        self.contexts = contexts
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = FabricModel(contexts)
        self.stimulus = []
        self.expected = []
        self.next_tag = (seed * 0x1F3) & 0xFFFF
        self.filler = False
        self.cycles = 2000
        self.window = None
        self.ready_mode = READY_HIGH
        self.beats = 0

    # Stream beats

    def beat(self, tuser, tlast, data, gap=0):
        self.stimulus.append(entry(KIND_BEAT, gap << 8 | tuser << 4 | tlast, data))
        self.beats += 1
        self.cycles += 12 + gap
        for output in self.model.push(Beat(tuser, tlast, data)):
            self.expected.append(entry(0, output.tlast << 16 | output.tuser, output.tdata))
            self.cycles += 12

    def row(self, data=None, last=None, gap=0):
        if data is None:
            data = self.row_data()
        if last is None:
            last = int(self.rng.random() < 0.125)
        self.beat(0, last, data, gap)

    def rows(self, count, gap=None, last_every=8):
        for index in range(count):
            beat_gap = gap(self.rng) if gap else 0
            self.row(last=int(index % last_every == last_every - 1), gap=beat_gap)

    def row_data(self):
        lanes = []
        style = self.rng.random()
        for _ in range(spf_ops.LANES):
            if style < 0.5:
                lanes.append(self.rng.getrandbits(16))
            elif style < 0.8:
                lanes.append(self.rng.randint(-4, 4) & 0xFFFF)
            else:
                lanes.append(self.rng.choice([0x0000, 0x0001, 0x7FFF, 0x8000, 0xFFFF, 0x4000, 0xC000]))
        return join_lanes(lanes)

    # Configuration packets

    def tag(self):
        self.next_tag = (self.next_tag + 1) & 0xFFFF
        return self.next_tag

    def header_data(self, command, program=0, slot=0, skip=0):
        filler = self.rng.getrandbits(128) if self.filler else 0
        return header(command, program, slot, skip, self.tag(), filler)

    def store(self, program, words, skip=0, gap=0, payload_beats=32, last_at=None):
        """STORE with payload_beats beats after the header and tlast on beat last_at (1-based)."""
        payload = store_payload(words)
        while len(payload) < payload_beats:
            payload.append(self.rng.getrandbits(128))
        if last_at is None:
            last_at = 1 + payload_beats
        elif last_at:
            payload_beats = min(payload_beats, last_at - 1)
        self.beat(1, int(last_at == 1), self.header_data(CMD_STORE, program, 0, skip), gap)
        for index in range(payload_beats):
            self.beat(1, int(last_at == index + 2), payload[index])

    def load(self, program, slot, gap=0, last=1):
        skip = self.rng.getrandbits(8) if self.filler else 0
        self.beat(1, last, self.header_data(CMD_LOAD, program, slot, skip), gap)

    def select(self, slot, gap=0, last=1):
        program = self.rng.getrandbits(3) if self.filler else 0
        self.beat(1, last, self.header_data(CMD_SELECT, program, slot), gap)

    def raw_packet(self, command, beats, last_at=None, program=0, slot=0):
        """Header plus beats - 1 filler beats, tlast on beat last_at (None: no tlast)."""
        self.beat(1, int(last_at == 1), self.header_data(command, program, slot))
        for index in range(1, beats):
            self.beat(1, int(last_at == index + 1), self.rng.getrandbits(128))

    # Bench commands

    def tready(self, mode, parameter=0):
        self.stimulus.append(entry(KIND_TREADY, mode, parameter))
        self.ready_mode = mode

    def hold(self, cycles):
        self.stimulus.append(entry(KIND_HOLD, cycles, 0))
        self.cycles += cycles

    def idle(self, cycles):
        self.stimulus.append(entry(KIND_IDLE, cycles, 0))
        self.cycles += cycles

    def drain(self):
        self.stimulus.append(entry(KIND_DRAIN, 0, len(self.expected)))

    def reset(self, cycles):
        self.stimulus.append(entry(KIND_RESET, cycles, 0))
        self.expected.append(entry(KIND_SEGMENT, 0, 0))
        self.model.reset()
        self.cycles += cycles + 20

    def window_open(self):
        self.window = (len(self.stimulus), len(self.expected))
        self.stimulus.append(None)

    def window_close(self):
        place, first = self.window
        last = len(self.expected) - 1
        for text in self.expected[first:last + 1]:
            if int(text[:2], 16) != 0 or int(text[2:8], 16) & 1:
                raise RuntimeError(f"{self.name}: throughput window holds a non-row beat")
        self.stimulus[place] = entry(KIND_WINDOW, 0, last << 32 | first)

    def rate_budget(self, stall_cycles=0):
        """Bound the run to one cycle for every beat and idle cycle, plus one row latency.

        Every beat is offered with no gap, so at one beat per cycle the stream is taken
        in as many cycles as it has beats and idle cycles, and its last output leaves one
        row latency later. m_axis_tready held low adds its cycles once. The bench adds its
        own reset and tail cycles to the budget in the header.
        """
        for text in self.stimulus:
            if int(text[:2], 16) == KIND_BEAT and int(text[2:8], 16) >> 8:
                raise RuntimeError(f"{self.name}: a beat with a gap in a rate case")
        idle = sum(int(text[2:8], 16) for text in self.stimulus if int(text[:2], 16) == KIND_IDLE)
        self.cycles = READY_EDGE + self.beats + idle + stall_cycles + ROW_LATENCY

    # Output

    def write(self, directory):
        if self.model.packet is not None:
            raise RuntimeError(f"{self.name}: stream ends inside a packet")
        stimulus = [entry(KIND_HEADER, self.contexts, self.cycles << 32 | self.seed)]
        stimulus += self.stimulus + [entry(KIND_END, 0, 0)]
        expected = self.expected + [entry(KIND_END, 0, 0)]
        if max(len(stimulus), len(expected)) > MAX_ENTRIES:
            raise RuntimeError(f"{self.name}: more than {MAX_ENTRIES} entries")
        for suffix, lines in (("in", stimulus), ("out", expected)):
            path = os.path.join(directory, f"{self.name}.{suffix}.hex")
            with open(path, "w") as handle:
                handle.write(f"// Generated by model/gen_fabric_cases.py ({COMMAND})\n")
                handle.write("\n".join(lines) + "\n")
        rows = sum(1 for text in self.expected if text[:2] == "00" and not int(text[2:8], 16) & 1)
        acks = sum(1 for text in self.expected if text[:2] == "00" and int(text[2:8], 16) & 1)
        print(f"{self.name}: {self.beats} input beats, {rows} rows and {acks} acknowledges expected")


# Program words

def encode(opcode, **fields):
    return spf_ops.encode(opcode, **fields)


def random_word(rng):
    """One element word, mostly legal, with reserved bits and illegal codes now and then."""
    draw = rng.random()
    if draw < 0.08:
        opcode = spf_ops.OP_PASS
    elif draw < 0.12:
        opcode = rng.randint(16, 31)
    elif draw < 0.30:
        opcode = rng.choice(spf_ops.COMPARES)
    elif draw < 0.45:
        opcode = spf_ops.OP_MUL
    else:
        opcode = rng.randint(1, 10)
    b_imm = int(rng.random() < 0.4)
    if opcode in (spf_ops.OP_SHL, spf_ops.OP_SHR) and b_imm:
        imm = rng.randint(0, 15) | (rng.getrandbits(12) << 4 if rng.random() < 0.3 else 0)
    elif opcode in spf_ops.COMPARES and b_imm:
        imm = rng.randint(-4, 4) & 0xFFFF
    else:
        imm = rng.getrandbits(16)
    word = encode(opcode, src_a=rng.randint(0, 7), src_b=rng.randint(0, 7), imm=imm, b_imm=b_imm,
                  pred_src=rng.randint(0, 7), pred_en=int(rng.random() < 0.35),
                  pred_sense=rng.randint(0, 1))
    if rng.random() < 0.25:
        word |= rng.getrandbits(31) << 33
    return word


def random_program(rng):
    return [random_word(rng) for _ in range(PROGRAM_WORDS)]


def dsp_program(rng):
    """Gain, pair sums, threshold compare, predicated offset and clamp, mixing and accumulate."""
    words = []
    gain = rng.choice([0x5A82, 0x4000, 0x6666, 0x7333])
    threshold = rng.randint(-0x0800, 0x0800) & 0xFFFF
    offset = rng.randint(0x0100, 0x1000)
    for element in range(8):
        if element % 2 == 0:
            words.append(encode(spf_ops.OP_MUL, src_a=element, imm=gain, b_imm=1))
        else:
            words.append(encode(spf_ops.OP_SHR, src_a=element, imm=1, b_imm=1))
    for element in range(8):
        words.append(encode(spf_ops.OP_ADD, src_a=element, src_b=element ^ 1))
    for element in range(8):
        opcode = spf_ops.OP_CMPLT if element % 3 else spf_ops.OP_CMPLE
        words.append(encode(opcode, src_a=element, imm=threshold, b_imm=1))
    for element in range(8):
        words.append(encode(spf_ops.OP_SUB, src_a=element, imm=offset, b_imm=1,
                            pred_en=1, pred_src=element, pred_sense=1))
    for element in range(8):
        opcode = spf_ops.OP_MAX if element % 2 else spf_ops.OP_MIN
        bound = 0xC000 if element % 2 else 0x3FFF
        words.append(encode(opcode, src_a=element, imm=bound, b_imm=1,
                            pred_en=1, pred_src=(element + 1) % 8, pred_sense=0))
    for element in range(8):
        if element % 2 == 0:
            words.append(encode(spf_ops.OP_MUL, src_a=element, src_b=element + 1))
        else:
            words.append(encode(spf_ops.OP_XOR, src_a=element, imm=rng.getrandbits(16), b_imm=1))
    for element in range(8):
        opcode = spf_ops.OP_CMPEQ if element < 4 else spf_ops.OP_CMPNE
        words.append(encode(opcode, src_a=element, src_b=(element + 4) % 8))
    for element in range(8):
        words.append(encode(spf_ops.OP_ADD, src_a=element, src_b=(element + 1) % 8,
                            pred_en=1, pred_src=element, pred_sense=element % 2))
    return words


def busy_stripe(rng, words, stripe):
    """Fill one stripe with data operations that set and consume no condition bit."""
    for element in range(8):
        opcode = rng.choice([spf_ops.OP_ADD, spf_ops.OP_SUB, spf_ops.OP_XOR, spf_ops.OP_MAX, spf_ops.OP_MOV])
        words[stripe * 8 + element] = encode(opcode, src_a=rng.randint(0, 7), src_b=rng.randint(0, 7),
                                             imm=rng.getrandbits(16), b_imm=rng.randint(0, 1))


def set_word(words, stripe, element, word):
    words[stripe * 8 + element] = word


def check_mask(words, skip, expected):
    mask = spf_ops.effective_mask(words, skip)
    if mask != expected:
        raise RuntimeError(f"effective mask {mask:02x}, intended {expected:02x}")


# Runs

def case_workload(contexts):
    run = Scenario("workload", contexts, 101)
    rng = run.rng
    first = dsp_program(rng)
    second = dsp_program(rng)
    third = dsp_program(rng)
    run.tready(READY_HIGH)

    # Set up two programs and run the first
    run.store(0, first)
    run.store(1, second, skip=0xA0)
    run.load(0, 0)
    run.select(0)
    run.rows(400)

    # Load the second beside the rows, then switch
    run.load(1, 1)
    run.rows(200)
    run.select(1)
    run.rows(300)

    # Store and load a third program while rows flow
    run.store(2, third, skip=0x02)
    run.rows(100)
    run.load(2, 0)
    run.rows(200)
    run.select(0)

    # Measure over the last burst
    run.window_open()
    run.rows(1000)
    run.window_close()
    return run


def case_skip(contexts):
    run = Scenario("skip", contexts, 202)
    rng = run.rng
    run.filler = True
    run.tready(READY_RANDOM, 80)

    # Fill slots 0 and 1 with a full program so that an unwritten stripe would show
    background = random_program(rng)
    run.store(3, background)
    run.load(3, 0)
    run.load(3, 1)
    run.select(1)
    run.rows(16)

    # Program A skips stripes 6 and 7 into slot 0
    program_a = dsp_program(rng)
    check_mask(program_a, 0xC0, 0x3F)
    run.store(0, program_a, skip=0xC0)
    run.load(0, 0)
    run.select(0)
    run.rows(24)

    # Program B over A without skips into slot 1, then back to slot 0
    program_b = dsp_program(rng)
    check_mask(program_b, 0x00, 0xFF)
    run.store(0, program_b)
    run.load(0, 1)
    run.select(1)
    run.rows(24)
    run.select(0)
    run.rows(24)
    run.select(1)
    run.rows(8)

    # Stripe 2 is skip-requested but sets lane 3, which stripe 5 consumes
    kept = [0] * PROGRAM_WORDS
    for stripe in range(8):
        busy_stripe(rng, kept, stripe)
    set_word(kept, 2, 3, encode(spf_ops.OP_CMPLT, src_a=3, imm=0, b_imm=1))
    set_word(kept, 5, 6, encode(spf_ops.OP_SUB, src_a=6, src_b=2, pred_en=1, pred_src=3, pred_sense=1))
    check_mask(kept, 0x04, 0xFF)
    run.store(4, kept, skip=0x04)
    run.load(4, 0)
    run.select(0)
    run.rows(32)

    # Per-lane cases, each leaving its stripe skipped
    lanes = [0] * PROGRAM_WORDS
    for stripe in range(8):
        busy_stripe(rng, lanes, stripe)
    set_word(lanes, 0, 4, encode(spf_ops.OP_CMPLT, src_a=4, imm=0, b_imm=1))
    set_word(lanes, 5, 0, encode(spf_ops.OP_ADD, src_a=0, src_b=1, pred_en=1, pred_src=4, pred_sense=1))
    set_word(lanes, 3, 2, encode(spf_ops.OP_CMPEQ, src_a=2, imm=0, b_imm=1))
    set_word(lanes, 3, 5, encode(spf_ops.OP_SUB, src_a=5, src_b=4, pred_en=1, pred_src=4, pred_sense=0))
    set_word(lanes, 1, 6, encode(spf_ops.OP_CMPLE, src_a=6, imm=1, b_imm=1))
    set_word(lanes, 2, 6, encode(spf_ops.OP_CMPLT, src_a=1, imm=0, b_imm=1))
    set_word(lanes, 7, 3, encode(spf_ops.OP_MAX, src_a=3, src_b=7, pred_en=1, pred_src=6, pred_sense=1))
    set_word(lanes, 4, 1, encode(spf_ops.OP_CMPNE, src_a=1, imm=0, b_imm=1))
    set_word(lanes, 6, 2, encode(spf_ops.OP_XOR, src_a=2, imm=0x5555, b_imm=1, pred_en=1, pred_src=1, pred_sense=1))
    check_mask(lanes, 0x5A, 0xA5)
    run.store(5, lanes, skip=0x5A)
    run.load(5, 1)
    run.select(1)
    run.rows(32)

    # Same program with the overwriting compare predicated, so stripe 1 is kept
    held = list(lanes)
    set_word(held, 2, 6, encode(spf_ops.OP_CMPLT, src_a=1, imm=0, b_imm=1, pred_en=1, pred_src=0, pred_sense=1))
    check_mask(held, 0x5A, 0xA7)
    run.store(6, held, skip=0x5A)
    run.load(6, 0)
    run.select(0)
    run.rows(32)

    # Skip request 0x4C with a bit set and a different bit consumed
    example = [0] * PROGRAM_WORDS
    for stripe in range(8):
        busy_stripe(rng, example, stripe)
    set_word(example, 6, 6, encode(spf_ops.OP_CMPNE, src_a=6, imm=0, b_imm=1))
    set_word(example, 5, 0, encode(spf_ops.OP_ADD, src_a=0, src_b=4, pred_en=1, pred_src=3, pred_sense=1))
    set_word(example, 3, 1, encode(spf_ops.OP_CMPEQ, src_a=1, imm=0, b_imm=1, pred_en=1, pred_src=5, pred_sense=0))
    set_word(example, 2, 3, encode(spf_ops.OP_CMPLT, src_a=3, imm=0, b_imm=1))
    check_mask(example, 0x4C, 0xB7)
    run.store(2, example, skip=0x4C)
    run.load(2, 0)
    run.select(0)
    run.rows(24)

    # Same with an unpredicated compare on lane 3 in stripe 4, which ends the demand
    ended = list(example)
    set_word(ended, 4, 3, encode(spf_ops.OP_CMPLE, src_a=2, imm=1, b_imm=1))
    check_mask(ended, 0x4C, 0xB3)
    run.store(2, ended, skip=0x4C)
    run.load(2, 1)
    run.select(1)
    run.rows(24)

    # Consumer stripe 6 no longer requested, so stripe 4 is kept
    consumed = list(lanes)
    check_mask(consumed, 0x1A, 0xF5)
    run.store(7, consumed, skip=0x1A)
    run.load(7, 1)
    run.select(1)
    run.rows(32)

    # Random programs with random skip requests
    for index in range(6):
        words = random_program(rng)
        slot = index % 2
        run.store(index % 8, words, skip=rng.getrandbits(8))
        run.load(index % 8, slot)
        run.select(slot)
        run.rows(20)
    run.tready(READY_HIGH)
    return run


def case_store_overwrite(contexts):
    run = Scenario("store_overwrite", contexts, 303)
    rng = run.rng
    run.tready(READY_RANDOM, 60)

    original = dsp_program(rng)
    run.store(2, original)
    run.load(2, 0)
    run.select(0)
    run.rows(16)

    # Replay the stream several times under different back-pressure
    patterns = [(READY_RANDOM, 40), (READY_STALLS, 20 | 120 << 16), (READY_GAPS, 3), (READY_RANDOM, 15)]
    for round_index, (mode, parameter) in enumerate(patterns):
        program_p = random_program(rng) if round_index % 2 else dsp_program(rng)
        program_q = random_program(rng)
        target = 5 + round_index % 3
        run.tready(mode, parameter)
        run.hold(150)
        run.rows(40)
        run.store(target, program_p, skip=rng.choice([0x00, 0x80, 0x30]))
        run.load(target, 1)
        run.select(1)
        run.rows(30)
        run.store(target, program_q)
        run.rows(30)
        run.load(target, 0)
        run.rows(10)
        run.select(0)
        run.rows(30)
        run.load(target, 1)
        run.select(1)
        run.rows(20)
        run.load(2, 0)
        run.select(0)
        run.rows(10)
    run.tready(READY_HIGH)
    return run


def case_acks(contexts):
    run = Scenario("acks", contexts, 404)
    rng = run.rng
    run.tready(READY_HIGH)

    # Packets before the first row, back to back
    first = dsp_program(rng)
    second = random_program(rng)
    run.store(0, first)
    run.load(0, 0)
    run.select(0)
    run.store(1, second, skip=0x81)
    run.load(1, 1)
    run.select(1)
    run.select(0)
    run.load(7, 1)
    run.rows(20)

    # More packets back to back than the acknowledge queue holds
    for index in range(12):
        run.select(index % 2)
    run.load(1, 1)
    run.load(0, 0)
    run.select(5)
    run.rows(20)

    # One row between packets
    for index in range(16):
        run.select(index % 2)
        run.row()

    # Full output buffer under a long stall
    run.tready(READY_RANDOM, 70)
    for round_index in range(3):
        run.hold(400)
        run.rows(70 + 3 * round_index)
        for index in range(6):
            run.select((index + round_index) % 2)
        run.load(0, 1)
        run.rows(5)
        run.select(1)
        run.select(7)
        run.rows(10)
        run.drain()
        run.load(1, 1)

    # Packets at the end with no row behind them
    run.tready(READY_STALLS, 4 | 60 << 16)
    run.select(0)
    run.load(0, 1)
    run.select(1)
    run.store(3, random_program(rng))
    return run


def case_tready(contexts):
    run = Scenario("tready", contexts, 505)
    rng = run.rng
    run.tready(READY_HIGH)
    run.store(0, dsp_program(rng))
    run.store(1, random_program(rng), skip=0x24)
    run.load(0, 0)
    run.load(1, 1)
    run.select(0)

    # Random, gaps and long stalls
    run.tready(READY_RANDOM, 50)
    run.rows(400)
    run.select(1)
    run.tready(READY_GAPS, 2)
    run.rows(200)
    run.tready(READY_GAPS, 5)
    run.rows(200)
    run.select(0)
    run.tready(READY_STALLS, 30 | 200 << 16)
    run.rows(400)
    run.tready(READY_RANDOM, 90)
    run.rows(200, gap=lambda r: r.choice([0, 0, 0, 1, 2]))
    run.tready(READY_STALLS, 1 | 3 << 16)
    run.rows(200)
    run.tready(READY_HIGH)
    run.rows(100)
    return run


def case_select(contexts):
    run = Scenario("select", contexts, 606)
    rng = run.rng
    run.tready(READY_HIGH)

    programs = [dsp_program(rng), random_program(rng), dsp_program(rng), random_program(rng)]
    run.store(0, programs[0])
    run.store(1, programs[1], skip=0x18)
    run.store(2, programs[2], skip=0x01)
    run.store(3, programs[3])
    run.load(0, 0)
    run.load(1, 1)

    # A row in the first cycle after each SELECT
    for index in range(8):
        run.select(index % 2)
        run.rows(3)

    # Rows piled up behind a LOAD, so the SELECT meets a waiting row
    run.load(2, 0)
    run.select(1)
    run.rows(40)
    run.load(3, 0)
    run.select(0)
    run.rows(40)

    # SELECTs back to back with one row between, and two in a row
    for index in range(24):
        run.select(index % 2)
        run.row()
    run.select(0)
    run.select(1)
    run.row()
    run.select(1)
    run.select(0)
    run.rows(4)

    # Credits spent with row R at the head, then SELECT 1 and LOAD into slot 0
    incoming, outgoing = 2, 3
    for count in (66, 68, 72, 80):
        run.drain()
        run.hold(300)
        run.rows(count)
        run.select(1)
        run.load(incoming, 0)
        run.rows(10)
        run.select(0)
        run.rows(10)
        run.load(outgoing, 0)
        run.select(1)
        run.load(outgoing, 0)
        run.rows(4)
        run.select(0)
        run.rows(6)
    return run


def case_malformed(contexts):
    run = Scenario("malformed", contexts, 707)
    rng = run.rng
    run.filler = True
    run.tready(READY_RANDOM, 75)
    program_x = dsp_program(rng)
    program_y = random_program(rng)

    # Empty slots and invalid programs after reset
    run.select(0)
    run.select(1)
    run.load(0, 0)
    run.rows(4)

    # Set up slots 0 and 1
    run.store(0, program_x)
    run.store(1, program_y, skip=0x10)
    run.load(0, 0)
    run.select(1)
    run.load(1, 1)
    run.select(0)
    run.rows(8)

    # Illegal commands
    for command in (0, 4, 7, 15):
        run.raw_packet(command, 1, last_at=1, program=rng.randint(0, 7), slot=rng.randint(0, 7))
        run.row()
    run.raw_packet(9, 5, last_at=5)
    run.row()
    run.raw_packet(12, 3, last_at=None)
    run.row()
    run.raw_packet(0, 40, last_at=40)
    run.rows(2)

    # Wrong lengths
    run.store(2, random_program(rng), last_at=11)
    run.row()
    run.store(3, random_program(rng), payload_beats=33)
    run.row()
    run.store(4, random_program(rng), payload_beats=39)
    run.row()
    run.store(4, random_program(rng), payload_beats=0, last_at=1)
    run.row()
    run.store(5, random_program(rng), payload_beats=7, last_at=0)
    run.row()
    run.store(6, random_program(rng), payload_beats=32, last_at=0)
    run.row()
    run.store(6, random_program(rng), payload_beats=34, last_at=35)
    run.row()
    run.load(1, 1, last=0)
    run.select(1)
    run.row()
    run.load(1, 1, last=0)
    run.row()
    run.select(1, last=0)
    run.row()
    run.select(1, last=0)
    run.raw_packet(CMD_SELECT, 3, last_at=3, slot=1)
    run.rows(3)

    # Rejected packets leave the selection and slot 0 alone
    for program in (2, 3, 4, 5, 6):
        run.load(program, 1)
    run.select(1)
    run.rows(4)
    run.select(0)
    run.rows(4)

    # Slots at and above CONTEXTS, which alias slot 0 in a truncated decode
    for slot in range(contexts, 8):
        run.load(1, slot)
        run.select(slot)
        run.row()
    run.load(6, contexts)
    run.load(1, contexts, last=0)
    run.row()
    run.select(1)
    run.rows(2)
    run.select(0)
    run.rows(4)

    # LOAD into the selected slot, with a valid and an invalid program
    run.load(1, 0)
    run.row()
    run.load(6, 0)
    run.rows(4)

    # SELECT of a slot never loaded
    for slot in range(2, contexts):
        run.select(slot)
        run.row()

    # STORE of the wrong length over a valid program, then LOAD it
    run.store(0, dsp_program(rng), payload_beats=20, last_at=21)
    run.load(0, 1)
    run.rows(4)
    run.select(1)
    run.rows(4)
    run.select(0)
    run.rows(4)
    run.store(1, dsp_program(rng), payload_beats=33)
    run.load(1, 1)
    run.select(1)
    run.rows(4)

    # Valid again after a STORE of the right length
    run.store(0, random_program(rng), skip=0x42)
    run.load(0, 0)
    run.select(0)
    run.rows(8)
    run.tready(READY_HIGH)
    return run


def case_reset(contexts):
    run = Scenario("reset", contexts, 808)
    rng = run.rng
    run.tready(READY_RANDOM, 70)
    run.store(0, dsp_program(rng))
    run.load(0, 0)
    run.select(0)
    run.rows(50)

    # Stall the output, fill the fabric, and reset inside an open STORE
    run.hold(600)
    run.rows(40)
    run.store(1, random_program(rng))
    run.load(1, 1)
    run.select(1)
    run.rows(12)
    run.beat(1, 0, run.header_data(CMD_STORE, 2))
    for _ in range(10):
        run.beat(1, 0, rng.getrandbits(128))
    run.reset(6)

    # First beat of the new stream is a row, then state that must be clear
    run.row()
    run.load(0, 0)
    run.select(0)
    run.load(1, 1)
    run.rows(10)
    run.store(0, dsp_program(rng))
    run.load(0, 0)
    run.select(0)
    run.rows(80)

    # Reset with rows in the stripes and acknowledges queued, output running
    run.tready(READY_HIGH)
    run.drain()
    run.rows(60)
    run.store(3, random_program(rng), skip=0x11)
    run.load(3, 1)
    run.select(1)
    run.select(0)
    run.reset(3)
    run.select(1)
    run.row()
    run.store(3, random_program(rng))
    run.load(3, 1)
    run.select(1)
    run.rows(40)

    # Shortest reset with rows in the stripes, then more rows than credits under a stall
    run.drain()
    run.hold(900)
    run.rows(50)
    run.reset(2)
    run.rows(100)
    run.drain()
    run.rows(20)
    return run


def case_reset_pulse(contexts):
    run = Scenario("reset_pulse", contexts, 909)
    rng = run.rng
    run.tready(READY_HIGH)
    run.store(0, dsp_program(rng))
    run.load(0, 0)
    run.select(0)
    run.rows(20)

    # Two-cycle resets with the rows at different depths of the fabric
    for round_index, depth in enumerate((0, 12, 30, 47)):
        run.drain()
        run.hold(800)
        run.rows(40)
        run.idle(depth)
        run.reset(2)
        run.store(1, random_program(rng) if round_index % 2 else dsp_program(rng))
        run.load(1, round_index % 2)
        run.select(round_index % 2)
        run.rows(120)
        run.drain()
        run.rows(10)

    # Two-cycle reset while rows leave on m_axis
    run.tready(READY_RANDOM, 80)
    run.rows(90)
    run.reset(2)
    run.rows(30)
    run.tready(READY_HIGH)
    return run


def rich_row(rng):
    lanes = []
    for _ in range(spf_ops.LANES):
        width = rng.randint(0, 15)
        lanes.append(rng.randint(-(1 << width), (1 << width) - 1) & 0xFFFF)
    return join_lanes(lanes)


def field_words(rng, element):
    """Four words for one element that show every field bit at 0 and at 1 between them."""
    fields = {"src_a": rng.randint(0, 7), "src_b": rng.randint(0, 7), "imm": rng.getrandbits(16),
              "pred_src": rng.randint(0, 7), "pred_sense": rng.randint(0, 1)}
    inverse = {"src_a": 7 - fields["src_a"], "src_b": 7 - fields["src_b"], "imm": 0xFFFF ^ fields["imm"],
               "pred_src": 7 - fields["pred_src"], "pred_sense": 1 - fields["pred_sense"]}
    using_b = [spf_ops.OP_ADD, spf_ops.OP_SUB, spf_ops.OP_MIN, spf_ops.OP_MAX, spf_ops.OP_AND, spf_ops.OP_OR,
               spf_ops.OP_XOR, spf_ops.OP_CMPEQ, spf_ops.OP_CMPNE, spf_ops.OP_CMPLT, spf_ops.OP_CMPLE]
    if element % 2 == 0:
        using_b.append(spf_ops.OP_MUL)
    words = []
    for b_imm, pred_en, values in ((0, 1, fields), (0, 0, inverse), (1, 1, inverse), (1, 0, fields)):
        word = encode(rng.choice(using_b), b_imm=b_imm, pred_en=pred_en, **values)
        words.append(word | rng.getrandbits(31) << 33)
    return words


def emit_programs(run, programs, rows):
    """STORE, LOAD, rows on the current slot while the LOAD runs, then SELECT."""
    for count, (words, skip, slot) in enumerate(programs):
        run.store(count % 8, words, skip=skip)
        run.load(count % 8, slot)
        if count:
            for _ in range(rows):
                run.row(rich_row(run.rng))
        run.select(slot)
    for _ in range(rows):
        run.row(rich_row(run.rng))


def case_datapath(contexts):
    run = Scenario("datapath", contexts, 1100)
    rng = run.rng
    run.filler = True
    run.tready(READY_RANDOM, 85)

    # One stripe under test per program, after a stripe of compares that keep the lanes and set the condition bits
    programs = []
    for stripe in range(8):
        candidates = [[field_words(rng, element) for element in range(8)] for _ in range(contexts)]
        for rotation in range(4):
            for slot in range(contexts):
                words = random_program(rng)
                for element in range(8):
                    set_word(words, stripe, element, candidates[slot][element][(element + rotation) % 4])
                mask = 1 << stripe
                if stripe > 0:
                    mask |= 1 << (stripe - 1)
                    for element in range(8):
                        opcode = rng.choice([spf_ops.OP_CMPLT, spf_ops.OP_CMPLE])
                        threshold = rng.randint(-256, 256) & 0xFFFF
                        set_word(words, stripe - 1, element, encode(opcode, src_a=element, imm=threshold, b_imm=1))
                check_mask(words, 0xFF & ~mask, mask)
                programs.append((words, 0xFF & ~mask, slot))

    # Shift pairs that undo each other, so every stripe sees rows of every magnitude
    for index in range(32):
        words = []
        first = index // 16
        for stripe in range(8):
            left = (stripe + first) % 2 == 0
            for element in range(8):
                shift = (index + (stripe + first) // 2 + element) % 16
                opcode = spf_ops.OP_SHL if left else spf_ops.OP_SHR
                words.append(encode(opcode, src_a=element, imm=shift | rng.getrandbits(12) << 4, b_imm=1))
        programs.append((words, 0, len(programs) % contexts))
    emit_programs(run, programs, 24)
    run.tready(READY_HIGH)
    return run


def case_random(contexts, number):
    run = Scenario(f"random_{number}", contexts, 1000 + number)
    rng = run.rng
    model = run.model
    run.filler = True

    def pick(choices, fallback):
        return rng.choice(choices) if choices and rng.random() < 0.85 else fallback

    while run.beats < 2200:
        draw = rng.random()
        if draw < 0.40:
            gap = None
            if rng.random() < 0.3:
                gap = lambda r: r.choice([0, 0, 0, 1, 3])
            run.rows(rng.randint(1, 60), gap=gap, last_every=rng.randint(1, 16))
        elif draw < 0.50:
            words = random_program(rng) if rng.random() < 0.7 else dsp_program(rng)
            run.store(rng.randint(0, 7), words, skip=rng.getrandbits(8) if rng.random() < 0.6 else 0)
        elif draw < 0.62:
            valid = [program for program in range(8) if model.program_valid[program]]
            free = [slot for slot in range(contexts) if slot != model.selected_slot]
            run.load(pick(valid, rng.randint(0, 7)), pick(free, rng.randint(0, 7)))
        elif draw < 0.76:
            loaded = [slot for slot in range(contexts) if model.slot_loaded[slot]]
            run.select(pick(loaded, rng.randint(0, 7)))
        elif draw < 0.80:
            kind = rng.random()
            if kind < 0.3:
                run.raw_packet(rng.choice([0, 4, 5, 8, 15]), rng.randint(1, 4), last_at=None)
                run.row()
            elif kind < 0.6:
                run.store(rng.randint(0, 7), random_program(rng), payload_beats=rng.randint(0, 34),
                          last_at=None)
                if model.packet is not None:
                    run.row()
            else:
                run.select(rng.randint(0, contexts - 1), last=0)
                run.row()
        elif draw < 0.88:
            mode = rng.choice([READY_HIGH, READY_RANDOM, READY_GAPS, READY_STALLS])
            parameter = {READY_HIGH: 0, READY_RANDOM: rng.randint(10, 95), READY_GAPS: rng.randint(2, 6),
                         READY_STALLS: rng.randint(1, 40) | rng.randint(10, 150) << 16}[mode]
            run.tready(mode, parameter)
        elif draw < 0.93:
            run.hold(rng.randint(20, 300))
        elif draw < 0.97:
            run.idle(rng.randint(1, 40))
        else:
            run.drain()
    run.tready(READY_HIGH)
    return run


def two_slots(run, slot_a, slot_b):
    """Programs 1 and 2 in slots A and B, with A selected."""
    run.store(1, dsp_program(run.rng))
    run.load(1, slot_a)
    run.select(slot_a)
    run.store(2, random_program(run.rng), skip=0x24)
    run.load(2, slot_b)


def case_one_beat_packets(contexts):
    run = Scenario("one_beat_packets", contexts, 1300)
    model = run.model
    slot_a, slot_b = 0, 1
    empty_slots = list(range(2, contexts))
    invalid_program = 6
    if not empty_slots:
        raise RuntimeError("one_beat_packets needs a slot that is never loaded")
    run.tready(READY_HIGH)
    two_slots(run, slot_a, slot_b)

    # Let both loads finish and the fabric empty, here and between stretches
    run.idle(300)

    def gap():
        run.idle(100)

    def select_other(index):
        run.select(slot_b if index % 2 == 0 else slot_a)

    # Rejected packets of one beat with tlast, covering every status but OK
    rejected = [
        lambda index: run.raw_packet((0, 4, 9, 15)[index % 4], 1, last_at=1, program=index % 8, slot=index % 8),
        lambda index: run.raw_packet(CMD_STORE, 1, last_at=1, program=invalid_program),
        lambda index: run.select(contexts + index % (8 - contexts)),
        lambda index: run.load(1, 7),
        lambda index: run.load(2, model.selected_slot),
        lambda index: run.load(invalid_program, empty_slots[index % len(empty_slots)]),
        lambda index: run.select(empty_slots[index % len(empty_slots)]),
    ]

    def reject(index):
        rejected[index % len(rejected)](index // len(rejected))

    def check_statuses(first):
        statuses = set()
        for text in run.expected[first:]:
            if int(text[2:8], 16) & 1:
                statuses.add((int(text[8:], 16) >> 4) & 0xF)
        if statuses != {1, 2, 3, 4, 5, 6}:
            raise RuntimeError(f"one_beat_packets: statuses {sorted(statuses)} among the rejected packets")

    # Packets of one beat without tlast, each ended by the row behind it
    unterminated = [
        lambda index: run.select(slot_b if index % 2 == 0 else slot_a, last=0),
        lambda index: run.load(2, 2 + index % (contexts - 2), last=0),
        lambda index: run.raw_packet((0, 5, 12)[index % 3], 1, last_at=None),
    ]

    # One to eight rows before each SELECT, with the slots taking turns
    for count in (1, 2, 4, 6, 8):
        for index in range(40):
            run.rows(count)
            select_other(index)
        gap()

    # More SELECTs than the row latency between two rows, as the second row
    # waits for every one of them
    run.row()
    for index in range(120):
        select_other(index)
    run.row()
    gap()

    # Runs of SELECTs around the row latency and the acknowledge queue's depth
    for count in (46, 47, 48, 49, 64):
        run.row()
        for index in range(count):
            select_other(index)
    run.row()
    gap()

    # Rejected packets between rows, and a run of them between two rows
    first = len(run.expected)
    for index in range(6 * len(rejected)):
        run.row()
        reject(index)
    run.row()
    gap()
    run.row()
    for index in range(120):
        reject(index)
    run.row()
    gap()
    check_statuses(first)

    # Packets ended by a row
    for kind in unterminated:
        for index in range(20):
            run.row()
            kind(index)
        run.row()
        gap()
    for index in range(400):
        run.row()
        unterminated[index % 3](index // 3)
    run.row()
    gap()

    # Stall m_axis with more packets offered than the acknowledge queue and
    # the input buffer hold, so that the queue fills and the input backs up
    stall = 600
    run.hold(stall)
    run.row()
    for index in range(100):
        select_other(index)
    for index in range(40):
        run.row()
        reject(index)
        run.select(slot_a if index % 2 else slot_b, last=0)
        run.row()
    for index in range(60):
        reject(index)
        select_other(index)
    run.rate_budget(stall)
    return run


def case_ack_queue_depth(contexts):
    run = Scenario("ack_queue_depth", contexts, 1400)
    slot_a, slot_b = 0, 1
    run.tready(READY_HIGH)
    two_slots(run, slot_a, slot_b)
    run.idle(300)

    # Runs of 44 SELECTs after a row, one more than the 43 cycles from a row's
    # issue to its read by the drain, so that a queue too short for the row
    # latency loses about a cycle at each run, and more than the bench's own
    # margin of 210 cycles over all of them
    for burst in range(360):
        run.row()
        for index in range(44):
            run.select(slot_b if index % 2 == 0 else slot_a)
    run.row()
    run.rate_budget()
    return run


def main():
    parser = argparse.ArgumentParser(description="Write the fabric testbench vectors.")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--package", default=PACKAGE)
    arguments = parser.parse_args()
    contexts = read_contexts(arguments.package)
    os.makedirs(arguments.out, exist_ok=True)
    print(f"CONTEXTS = {contexts}")

    runs = [case_workload, case_skip, case_store_overwrite, case_acks, case_tready,
            case_select, case_malformed, case_reset, case_reset_pulse]
    for build in runs:
        build(contexts).write(arguments.out)
    case_datapath(contexts).write(arguments.out)
    for number in (1, 2):
        case_random(contexts, number).write(arguments.out)
    case_one_beat_packets(contexts).write(arguments.out)
    case_ack_queue_depth(contexts).write(arguments.out)


if __name__ == "__main__":
    main()
