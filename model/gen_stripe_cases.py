#!/usr/bin/env python3
"""Stripe tile test vectors"""

import argparse
import collections
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spf_ops  # noqa: E402
from spf_ops import (OP_PASS, OP_MOV, OP_ADD, OP_SUB, OP_MIN, OP_MAX, OP_SHL, OP_SHR,  # noqa: E402
                     OP_AND, OP_OR, OP_XOR, OP_CMPEQ, OP_CMPNE, OP_CMPLT, OP_CMPLE, OP_MUL,
                     COMPARES, encode, decode, signed16)
from spf_stripe_model import StripeModel, context_bits  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "spf_pkg.sv"
COMMAND = "python3 model/gen_stripe_cases.py"
MAGIC = 0x53504653
MAX_CYCLES = 8192
RANDOM_SEEDS = (1, 2, 3, 4)

CORNERS = (0x0000, 0x0001, 0x0002, 0x0003, 0x000F, 0x0010, 0x00FF, 0x4000,
           0x5555, 0x7000, 0x7FFF, 0x8000, 0x8001, 0xC000, 0xFFFD, 0xFFFF)

# operand pairs that reach saturation, rounding ties and sign edges
CRITICAL = ((0x8000, 0x8000), (0x0001, 0x4000), (0xFFFF, 0x4000), (0x0003, 0x4000),
            (0xFFFD, 0x4000), (0x0005, 0x4000), (0xFFFB, 0x4000), (0x4000, 0x0003),
            (0x7000, 0x7000), (0x7FFF, 0x8000), (0x8000, 0x0001), (0xC000, 0x0002),
            (0xC000, 0x0001), (0x4000, 0x0001), (0x0001, 0x0001), (0xFFFF, 0x0001),
            (0x7FFF, 0x7FFF), (0x3FFF, 0x000F), (0x8001, 0x000F), (0x1234, 0x0000),
            (0x9000, 0x9000), (0x0000, 0x0000))

ALL_OPCODES = (OP_MOV, OP_ADD, OP_SUB, OP_MIN, OP_MAX, OP_SHL, OP_SHR, OP_AND, OP_OR,
               OP_XOR, OP_CMPEQ, OP_CMPNE, OP_CMPLT, OP_CMPLE, OP_MUL)


def read_contexts(path):
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"error: no CONTEXTS in {path}")
    return int(match.group(1))


def legal_opcodes(element):
    return [op for op in ALL_OPCODES if op != OP_MUL or element % 2 == 0]


class Stream:
    """Cycles of one run. The enable and context of a cycle belong to the row in that cycle."""

    def __init__(self, contexts, seed):
        self.contexts = contexts
        self.ctx_bits = context_bits(contexts)
        self.rng = random.Random(seed)
        self.cycles = []
        self.events = collections.Counter()
        self.tail = None

    # random values
    def lanes(self, corner_rate=0.3):
        rng = self.rng
        return [rng.choice(CORNERS) if rng.random() < corner_rate else rng.getrandbits(16)
                for _ in range(spf_ops.LANES)]

    def conds(self):
        return [self.rng.getrandbits(1) for _ in range(spf_ops.LANES)]

    def any_context(self):
        return self.rng.randrange(1 << self.ctx_bits)

    def word(self, element, illegal=0.0, predicated=0.0, opcodes=None, multiply=0.0):
        rng = self.rng
        if rng.random() < illegal:
            if element % 2 and rng.random() < 0.5:
                opcode = OP_MUL
            else:
                opcode = rng.randint(16, 31)
        elif multiply and element % 2 == 0 and rng.random() < multiply:
            opcode = OP_MUL
        else:
            opcode = rng.choice(opcodes or legal_opcodes(element))
        imm = rng.choice(CORNERS) if rng.random() < 0.5 else rng.getrandbits(16)
        return encode(opcode, rng.randrange(8), rng.randrange(8), imm, rng.getrandbits(1),
                      rng.randrange(8), int(rng.random() < predicated), rng.getrandbits(1))

    def program(self, **options):
        return [self.word(element, **options) for element in range(spf_ops.LANES)]

    # cycles
    def cycle(self, **fields):
        rng = self.rng
        entry = {
            "rst_n": 1, "valid": 0, "last": rng.getrandbits(1),
            "data": self.lanes(), "cond": self.conds(),
            "enable": rng.getrandbits(1), "context": self.any_context(),
            "cfg_valid": 0, "cfg_target": rng.getrandbits(8), "cfg_slot": rng.randrange(8),
            "cfg_pe": rng.randrange(8), "cfg_data": rng.getrandbits(64),
        }
        entry.update(fields)
        self.cycles.append(entry)
        return entry

    def idle(self, count=1):
        for _ in range(count):
            self.cycle()

    def reset(self, count=1, **fields):
        for _ in range(count):
            self.cycle(rst_n=0, **fields)

    def row(self, **fields):
        fields.setdefault("valid", 1)
        fields.setdefault("enable", 1)
        fields.setdefault("last", 0)
        return self.cycle(**fields)

    def write_fields(self, slot, pe, word, target=None):
        if target is None:
            target = self.rng.getrandbits(7) << 1 | 1
        reserved = self.rng.getrandbits(31) << 33
        return {"cfg_valid": 1, "cfg_target": target, "cfg_slot": slot, "cfg_pe": pe,
                "cfg_data": (word & ((1 << 33) - 1)) | reserved}

    def write(self, slot, pe, word, target=None, **fields):
        fields.update(self.write_fields(slot, pe, word, target))
        return self.cycle(**fields)

    def load(self, slot, words, rows=False):
        for pe, word in enumerate(words):
            if rows:
                self.write(slot, pe, word, valid=1, enable=self.rng.getrandbits(1))
            else:
                self.write(slot, pe, word)

    # pins of the tile
    def pins(self):
        pins = []
        mask = (1 << self.ctx_bits) - 1
        for index, entry in enumerate(self.cycles):
            following = self.cycles[index + 1] if index + 1 < len(self.cycles) else self.cycle_tail()
            if following["context"] & ~mask:
                raise ValueError("context number wider than the port")
            pins.append({
                "rst_n": entry["rst_n"], "ctl_enable": following["enable"],
                "ctl_context": following["context"],
                "w_valid": entry["valid"], "w_last": entry["last"],
                "w_data": entry["data"], "w_cond": entry["cond"],
                "w_cfg_valid": entry["cfg_valid"], "w_cfg_target": entry["cfg_target"],
                "w_cfg_slot": entry["cfg_slot"], "w_cfg_pe": entry["cfg_pe"],
                "w_cfg_data": entry["cfg_data"],
            })
        return pins

    def cycle_tail(self):
        if self.tail is None:
            self.tail = {"enable": self.rng.getrandbits(1), "context": self.any_context()}
        return self.tail


# element events seen on valid, enabled rows
def observe(stream):
    events = stream.events

    def record(row, element, word):
        if row.valid != 1:
            return
        fields = decode(word)
        raw = fields["opcode"]
        opcode = spf_ops.effective_opcode(word, element)
        if raw > OP_MUL:
            events["unused_opcode"] += 1
        elif raw == OP_MUL and element % 2:
            events["mul_odd_element"] += 1
        if opcode == OP_PASS:
            return
        a = signed16(row.data[fields["src_a"]])
        b_raw = fields["imm"] if fields["b_imm"] else row.data[fields["src_b"]]
        b = signed16(b_raw)
        shift = b_raw & 0xF
        gated = fields["pred_en"] and row.cond[fields["pred_src"]] != fields["pred_sense"]
        events[f"op_{opcode}"] += 1
        events[f"b_imm_{fields['b_imm']}"] += 1
        if fields["pred_en"]:
            key = f"pred_{fields['pred_src']}_{fields['pred_sense']}"
            events[key + ("_blocked" if gated else "_taken")] += 1
            if opcode in COMPARES:
                events["pred_compare" + ("_blocked" if gated else "_taken")] += 1
        elif fields["pred_sense"] != row.cond[fields["pred_src"]]:
            events["pred_off_ignored"] += 1
        if gated:
            return
        if opcode == OP_ADD:
            total = a + b
            events["add_sat_pos"] += total > 0x7FFF
            events["add_sat_neg"] += total < -0x8000
        elif opcode == OP_SUB:
            total = a - b
            events["sub_sat_pos"] += total > 0x7FFF
            events["sub_sat_neg"] += total < -0x8000
        elif opcode == OP_SHL:
            total = a << shift
            events["shl_sat_pos"] += total > 0x7FFF
            events["shl_sat_neg"] += total < -0x8000
        elif opcode == OP_SHR:
            events["shr_negative"] += a < 0 and shift > 0
        elif opcode == OP_MUL:
            product = a * b
            tie = (product & 0x7FFF) == 0x4000
            events["mul_tie_pos"] += tie and product > 0
            events["mul_tie_neg"] += tie and product < 0
            events["mul_min_min"] += a == -0x8000 and b == -0x8000
        elif opcode in (OP_MIN, OP_MAX):
            events[f"op_{opcode}_a_less"] += a < b
            events[f"op_{opcode}_a_more"] += a > b
        elif opcode in COMPARES:
            result = {OP_CMPEQ: a == b, OP_CMPNE: a != b, OP_CMPLT: a < b, OP_CMPLE: a <= b}[opcode]
            events[f"op_{opcode}_{int(result)}"] += 1

    return record


def require(stream, names):
    missing = [name for name in names if not stream.events[name]]
    if missing:
        raise SystemExit(f"error: vectors miss {', '.join(missing)}")


# runs
def run_latency(stream):
    rng = stream.rng
    stream.reset(3)
    for slot in range(stream.contexts):
        stream.load(slot, stream.program())
    stream.idle(3)
    for _ in range(48):
        stream.idle(rng.randint(0, 8))
        burst = rng.choice((1, 1, 1, 2, 3, 5, 8))
        for index in range(burst):
            stream.row(enable=int(rng.random() < 0.7), context=rng.randrange(stream.contexts),
                       last=int(index == burst - 1))
    stream.idle(8)


def paired_program(stream, opcodes):
    rng = stream.rng
    pairs = [0, 0, 1, 1, 2, 2, 3, 3]
    rng.shuffle(pairs)
    words = []
    for element, opcode in enumerate(opcodes):
        swap = rng.getrandbits(1)
        src_a = 2 * pairs[element] + swap
        src_b = 2 * pairs[element] + 1 - swap
        words.append(encode(opcode, src_a, src_b, rng.getrandbits(16), 0,
                            rng.randrange(8), 0, rng.getrandbits(1)))
    return words


def immediate_program(stream, items):
    rng = stream.rng
    return [encode(opcode, rng.randrange(8), rng.randrange(8), imm, 1, rng.randrange(8), 0,
                   rng.getrandbits(1)) for opcode, imm in items]


def uniform_program(stream, opcode):
    rng = stream.rng
    return [encode(opcode, element // 2 * 2, element // 2 * 2 + 1, rng.getrandbits(16), 0,
                   rng.randrange(8), 0, rng.getrandbits(1)) for element in range(spf_ops.LANES)]


def shift_pairs():
    pairs = []
    for k in range(1, 16):
        for shift in sorted({k - 1, k, 15}):
            pairs.append((1 << (15 - k), shift))
            pairs.append((~(1 << (15 - k)) & 0xFFFF, shift))
    return pairs


PATTERNS = (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF, 0x5555, 0xAAAA,
            0x3333, 0xCCCC, 0x00FF, 0xFF00, 0x0F0F, 0xF0F0, 0x4000, 0xC000)


def spread(pairs):
    """Rows that give every operand pair to each of the four multipliers in turn."""
    rows = []
    for index in range(len(pairs)):
        row = []
        for multiplier in range(4):
            row += pairs[(index + multiplier * len(pairs) // 4) % len(pairs)]
        rows.append(row)
    return rows


def multiply_rows():
    """Every pair of bit patterns on each of the four multipliers."""
    pairs = [(a, b) for a in PATTERNS for b in PATTERNS]
    return spread(pairs)


def near_tie_rows(stream):
    """Products whose low 15 bits lie at or just beside the rounding tie, so that a small error
    in the low columns changes the rounded result."""
    rng = stream.rng
    targets = [0x4000] * 8
    for k in range(15):
        targets += [0x4000 - rng.randint(1, 1 << k) for _ in range(16)]
        targets += [0x4000 + rng.randrange(1 << k) for _ in range(16)]
    pairs = []
    for target in targets:
        a = rng.getrandbits(15) | 1
        b = target * pow(a, -1, 1 << 15) % (1 << 15)
        a |= rng.getrandbits(1) << 15
        b |= rng.getrandbits(1) << 15
        pairs.append((a, b))
    return spread(pairs)


def multiply_pairs(stream):
    rng = stream.rng
    pairs = []
    for bit in range(16):
        pairs.append((1 << bit, rng.getrandbits(16)))
        pairs.append((rng.getrandbits(16), 1 << bit))
        pairs.append((~(1 << bit) & 0xFFFF, rng.getrandbits(16)))
        pairs.append((rng.getrandbits(16), ~(1 << bit) & 0xFFFF))
    return pairs


def run_opcodes(stream):
    rng = stream.rng
    critical = list(CRITICAL) + [(b, a) for a, b in CRITICAL]
    stream.reset(3)

    # every element on one opcode at a time
    for index, opcode in enumerate(ALL_OPCODES):
        slot = index % stream.contexts
        stream.load(slot, uniform_program(stream, opcode))
        stream.idle(2)
        pairs = list(critical)
        if opcode in (OP_SHL, OP_SHR):
            pairs += shift_pairs()
        if opcode == OP_MUL:
            pairs += multiply_pairs(stream)
        for a, b in pairs:
            stream.row(data=[a, b] * 4, context=slot)
        if opcode == OP_MUL:
            for data in multiply_rows() + near_tie_rows(stream):
                stream.row(data=data, context=slot)
        for _ in range(96 if opcode == OP_MUL else 8):
            stream.row(data=stream.lanes(corner_rate=0.1), context=slot, last=1)

    # mixed opcodes, immediates and illegal words
    programs = [
        paired_program(stream, [OP_MUL, OP_ADD, OP_MUL, OP_SUB, OP_MUL, OP_SHL, OP_MUL, OP_SHR]),
        paired_program(stream, [OP_MIN, OP_MAX, OP_MAX, OP_MIN, OP_MOV, OP_MOV, OP_PASS, OP_AND]),
        paired_program(stream, [OP_AND, OP_OR, OP_XOR, OP_AND, OP_OR, OP_XOR, OP_MOV, OP_OR]),
        paired_program(stream, [OP_CMPEQ, OP_CMPNE, OP_CMPLT, OP_CMPLE,
                                OP_CMPLE, OP_CMPLT, OP_CMPNE, OP_CMPEQ]),
        paired_program(stream, [OP_SHL, OP_SHL, OP_SHR, OP_SHR, OP_MUL, OP_CMPLT, OP_ADD, OP_SUB]),
        immediate_program(stream, [(OP_MUL, 0x8000), (OP_ADD, 0x7FFF), (OP_MUL, 0x4000),
                                   (OP_SUB, 0x8000), (OP_SHL, 0xFFF1), (OP_SHR, 0x000F),
                                   (OP_CMPLT, 0x0000), (OP_SHL, 0x000F)]),
        immediate_program(stream, [(OP_ADD, 0x8000), (OP_SUB, 0x0001), (OP_MIN, 0xFFFF),
                                   (OP_MAX, 0x0001), (OP_XOR, 0xFFFF), (OP_CMPEQ, 0x8000),
                                   (OP_MUL, 0x7FFF), (OP_CMPLE, 0xFFFF)]),
        stream.program(predicated=0.0),
        [encode(op, rng.randrange(8), rng.randrange(8), rng.getrandbits(16), rng.getrandbits(1),
                rng.randrange(8), rng.getrandbits(1), rng.getrandbits(1))
         for op in (16, OP_MUL, 31, OP_MUL, 24, OP_MUL, 20, OP_MUL)],
        [encode(op, rng.randrange(8), rng.randrange(8), rng.getrandbits(16), rng.getrandbits(1),
                rng.randrange(8), rng.getrandbits(1), rng.getrandbits(1))
         for op in (OP_PASS, 17, OP_PASS, 30, 19, OP_MUL, 28, OP_MUL)],
    ]
    for index, words in enumerate(programs):
        slot = index % stream.contexts
        stream.load(slot, words)
        stream.idle(2)
        for a, b in CRITICAL:
            stream.row(data=[a, b, b, a] * 2, context=slot)
        for _ in range(16):
            stream.row(data=stream.lanes(corner_rate=0.8), context=slot)
        for _ in range(4):
            stream.row(data=stream.lanes(corner_rate=0.0), context=slot, last=1)
    stream.idle(8)


def run_opcodes_check(stream):
    names = [f"op_{op}" for op in ALL_OPCODES]
    names += ["unused_opcode", "mul_odd_element", "add_sat_pos", "add_sat_neg", "sub_sat_pos",
              "sub_sat_neg", "shl_sat_pos", "shl_sat_neg", "shr_negative", "mul_tie_pos",
              "mul_tie_neg", "mul_min_min", "b_imm_0", "b_imm_1"]
    names += [f"op_{op}_a_{order}" for op in (OP_MIN, OP_MAX) for order in ("less", "more")]
    names += [f"op_{op}_{result}" for op in COMPARES for result in (0, 1)]
    require(stream, names)


def run_predicate(stream):
    rng = stream.rng
    stream.reset(3)
    patterns = ([0] * 8, [1] * 8)
    for index in range(8):
        words = []
        for element in range(spf_ops.LANES):
            word = stream.word(element, illegal=0.1, predicated=0.75)
            fields = decode(word)
            if fields["pred_en"]:
                word = encode(fields["opcode"], fields["src_a"], fields["src_b"], fields["imm"],
                              fields["b_imm"], (element + index) % 8, 1, (element + index // 2) % 2)
            if index % 2 and element % 3 == 0:
                word = encode(rng.choice(COMPARES), rng.randrange(8), rng.randrange(8),
                              rng.getrandbits(16), rng.getrandbits(1), rng.randrange(8), 1,
                              rng.getrandbits(1))
            words.append(word)
        slot = index % stream.contexts
        stream.load(slot, words, rows=True)
        stream.idle(2)
        for count in range(40):
            if count < 2:
                cond = list(patterns[count])
            elif count < 10:
                cond = [int(lane == count - 2) for lane in range(8)]
            elif count < 18:
                cond = [int(lane != count - 10) for lane in range(8)]
            else:
                cond = stream.conds()
            stream.row(cond=cond, context=slot, last=int(count == 39))
    stream.idle(8)


def run_predicate_check(stream):
    names = [f"pred_{src}_{sense}_{state}" for src in range(8) for sense in (0, 1)
             for state in ("taken", "blocked")]
    names += ["pred_compare_taken", "pred_compare_blocked", "pred_off_ignored"]
    require(stream, names)


def run_skip(stream):
    rng = stream.rng
    stream.reset(3)
    for slot in range(stream.contexts):
        stream.load(slot, stream.program())
    stream.idle(2)
    patterns = [[1, 0] * 20, [1, 1, 0, 0] * 10, [0, 1] * 20, [0, 0, 0, 1, 1, 1] * 6,
                [rng.getrandbits(1) for _ in range(60)]]
    for pattern in patterns:
        for enable in pattern:
            stream.row(enable=enable, context=rng.randrange(stream.contexts))
        stream.idle(3)

    # rows two cycles apart with the idle cycle set the other way
    for _ in range(30):
        enable = rng.getrandbits(1)
        stream.row(enable=enable, context=rng.randrange(stream.contexts))
        stream.cycle(enable=1 - enable)

    # same rows, enabled and then skipped
    for _ in range(20):
        data, cond = stream.lanes(), stream.conds()
        context = rng.randrange(stream.contexts)
        for enable in (1, 0, 1):
            stream.row(data=data, cond=cond, enable=enable, context=context)
    stream.idle(8)
    pairs = collections.Counter()
    valid = [(index, entry["enable"]) for index, entry in enumerate(stream.cycles)
             if entry["valid"] and entry["rst_n"]]
    for (first, before), (second, after) in zip(valid, valid[1:]):
        pairs[(second - first, before, after)] += 1
    for gap in (1, 2):
        for before in (0, 1):
            for after in (0, 1):
                if not pairs[(gap, before, after)]:
                    raise SystemExit(f"error: skip run misses rows {gap} apart, {before} then {after}")


def distinct_word(stream, element, old, data, cond):
    """A word whose result on this row differs from the old word's."""
    for _ in range(200):
        word = stream.word(element)
        if old is None or spf_ops.element(word, element, data, cond) != \
                spf_ops.element(old, element, data, cond):
            return word
    raise SystemExit("error: no distinct word found")


def run_contexts(stream):
    rng = stream.rng
    contexts = stream.contexts
    stream.reset(3)
    slots = [stream.program() for _ in range(contexts)]
    for slot in range(contexts):
        stream.load(slot, slots[slot])
    stream.idle(2)

    # every slot in turn, then at random
    for index in range(8 * contexts):
        stream.row(context=index % contexts)
    for _ in range(60):
        stream.row(context=rng.randrange(contexts), enable=int(rng.random() < 0.9))

    # write while rows read the written slot
    for index in range(8 * contexts):
        slot = index % contexts
        pe = (index * 3 + index // contexts) % 8
        data, cond = stream.lanes(), stream.conds()
        new = distinct_word(stream, pe, slots[slot][pe], data, cond)
        stream.row(context=slot)
        stream.row(context=slot, **stream.write_fields(slot, pe, new))
        stream.row(context=slot, data=data, cond=cond)
        stream.row(context=slot, data=data, cond=cond)
        stream.row(context=slot)
        slots[slot][pe] = new

    # back-to-back writes to one word
    for index in range(2 * contexts):
        slot = index % contexts
        pe = rng.randrange(8)
        data, cond = stream.lanes(), stream.conds()
        first = distinct_word(stream, pe, slots[slot][pe], data, cond)
        second = distinct_word(stream, pe, first, data, cond)
        stream.row(context=slot, **stream.write_fields(slot, pe, first))
        stream.row(context=slot, data=data, cond=cond, **stream.write_fields(slot, pe, second))
        for _ in range(3):
            stream.row(context=slot, data=data, cond=cond)
        slots[slot][pe] = second

    # writes into other slots while rows flow
    for _ in range(8 * contexts):
        slot = rng.randrange(contexts)
        pe = rng.randrange(8)
        other = rng.randrange(contexts)
        word = stream.word(pe)
        stream.row(context=other, enable=int(rng.random() < 0.8), **stream.write_fields(slot, pe, word))
        slots[slot][pe] = word
    for index in range(4 * contexts):
        stream.row(context=index % contexts)
    stream.idle(8)


def run_slots(stream):
    rng = stream.rng
    contexts = stream.contexts
    stream.reset(3)
    for slot in range(contexts):
        stream.load(slot, stream.program())
    stream.idle(2)

    # slot numbers past the last context, on every element
    for slot in range(contexts, 8):
        for pe in range(8):
            stream.write(slot, pe, stream.word(pe), valid=1, context=rng.randrange(contexts))
        for index in range(2 * contexts):
            stream.row(context=index % contexts)
    for _ in range(24):
        slot = rng.randrange(8)
        pe = rng.randrange(8)
        stream.write(slot, pe, stream.word(pe), valid=1, context=rng.randrange(contexts))
    for index in range(4 * contexts):
        stream.row(context=index % contexts)

    # context numbers past the last one, where the port can carry them
    for context in range(contexts, 1 << stream.ctx_bits):
        for _ in range(6):
            stream.row(context=context)
            stream.row(context=rng.randrange(contexts))
    stream.idle(8)


def run_config_chain(stream):
    rng = stream.rng
    contexts = stream.contexts
    stream.reset(3)
    for slot in range(contexts):
        stream.load(slot, stream.program())
    stream.idle(2)

    # walking ones on every field
    for bit in range(8):
        stream.cycle(cfg_valid=1, cfg_target=1 << bit, cfg_slot=bit % 8, cfg_pe=(7 - bit) % 8,
                     cfg_data=1 << (bit * 8 + 3), valid=1, context=rng.randrange(contexts))
    for bit in range(64):
        stream.cycle(cfg_valid=bit % 2, cfg_target=(1 << (bit % 8)) ^ 0xFF, cfg_slot=bit % 8,
                     cfg_pe=bit // 8, cfg_data=(1 << bit) ^ ((1 << 64) - 1) * (bit % 3 == 0),
                     valid=1, context=rng.randrange(contexts))
    for target in (0x00, 0x01, 0x80, 0xFF, 0xFE, 0x55, 0xAA):
        stream.cycle(cfg_valid=1, cfg_target=target, cfg_slot=rng.randrange(contexts),
                     cfg_pe=rng.randrange(8), valid=1, context=rng.randrange(contexts))

    # random words, most of them for other stripes
    for _ in range(400):
        target = rng.getrandbits(8)
        valid = rng.getrandbits(1)
        fields = {"cfg_valid": valid, "cfg_target": target, "cfg_slot": rng.randrange(8),
                  "cfg_pe": rng.randrange(8), "cfg_data": rng.getrandbits(64)}
        if target & 1 and valid:
            fields["cfg_data"] = (stream.word(fields["cfg_pe"]) |
                                  rng.getrandbits(31) << 33)
        stream.row(valid=rng.getrandbits(1), context=rng.randrange(contexts), **fields)
    for index in range(2 * contexts):
        stream.row(context=index % contexts)
    stream.idle(8)


def run_reset(stream):
    rng = stream.rng
    contexts = stream.contexts
    stream.reset(3)
    slots = [stream.program() for _ in range(contexts)]
    for slot in range(contexts):
        stream.load(slot, slots[slot])
    stream.idle(2)
    for length in (1, 1, 2, 1, 3, 1, 5, 1, 2, 1, 1, 4):
        for _ in range(rng.randint(8, 14)):
            slot = rng.randrange(contexts)
            pe = rng.randrange(8)
            word = stream.word(pe)
            stream.row(context=rng.randrange(contexts), **stream.write_fields(slot, pe, word))
        slot = rng.randrange(contexts)
        pe = rng.randrange(8)
        # word in flight when the reset starts, written one cycle into it
        if rng.getrandbits(1):
            stream.row(context=slot, **stream.write_fields(slot, pe, stream.word(pe)))
        else:
            stream.row(context=slot)
        for _ in range(length):
            dropped = stream.word(pe)
            stream.reset(valid=1, enable=1, context=slot, **stream.write_fields(slot, pe, dropped))
        # row and word in the first cycle after the reset
        stream.row(context=slot, **stream.write_fields(slot, (pe + 1) % 8, stream.word((pe + 1) % 8)))
        for index in range(contexts + 4):
            stream.row(context=(slot + index) % contexts)
    stream.idle(8)


def run_random(stream):
    rng = stream.rng
    contexts = stream.contexts
    stream.reset(3)
    for slot in range(contexts):
        stream.load(slot, stream.program(illegal=0.1, predicated=0.3, multiply=0.4), rows=True)
    stream.idle(2)
    while len(stream.cycles) < 1500:
        if rng.random() < 0.006:
            stream.reset(rng.randint(1, 3), valid=rng.getrandbits(1),
                         cfg_valid=rng.getrandbits(1), cfg_target=rng.getrandbits(8))
            continue
        fields = {}
        if rng.random() < 0.3:
            pe = rng.randrange(8)
            fields = stream.write_fields(rng.randrange(8) if rng.random() < 0.1 else rng.randrange(contexts),
                                         pe, stream.word(pe, illegal=0.1, predicated=0.3,
                                                         multiply=0.4),
                                         target=rng.getrandbits(8))
        fields["data"] = stream.lanes(corner_rate=0.4)
        stream.cycle(valid=int(rng.random() < 0.7), enable=int(rng.random() < 0.8),
                     context=stream.any_context(), **fields)
    stream.idle(8)


RUNS = [
    ("latency", run_latency, 11, None),
    ("opcodes", run_opcodes, 12, run_opcodes_check),
    ("predicate", run_predicate, 13, run_predicate_check),
    ("skip", run_skip, 14, None),
    ("contexts", run_contexts, 15, None),
    ("slots", run_slots, 16, None),
    ("config_chain", run_config_chain, 17, None),
    ("reset", run_reset, 18, None),
] + [(f"random_seed{seed}", run_random, seed, None) for seed in RANDOM_SEEDS]


# vector file
def pack(values, expected=False):
    word = 0
    for lane, value in enumerate(values["data"]):
        word |= (value or 0) << (16 * lane)
    word |= (values["cfg_data"] or 0) << 128
    for lane, value in enumerate(values["cond"]):
        word |= (value or 0) << (192 + lane)
    word |= (values["cfg_target"] or 0) << 200
    word |= (values["cfg_slot"] or 0) << 208
    word |= (values["cfg_pe"] or 0) << 212
    word |= (values["cfg_valid"] or 0) << 216
    word |= (values["valid"] or 0) << 220
    word |= (values["last"] or 0) << 224
    if not expected:
        word |= values["rst_n"] << 228
        word |= values["enable"] << 232
        word |= values["context"] << 236
    return word


def known(value):
    return int(value is not None)


def write_case(name, stream, out, contexts, seed):
    pins = stream.pins()
    model = StripeModel(contexts)
    model.observer = observe(stream)
    trace = model.run(pins)
    if len(pins) > MAX_CYCLES:
        raise SystemExit(f"error: {name} has {len(pins)} cycles, the bench takes {MAX_CYCLES}")

    lines = [f"// Generated by model/gen_stripe_cases.py ({COMMAND}), do not edit",
             f"// run {name}, CONTEXTS {contexts}, seed {seed}, {len(pins)} cycles",
             "// columns: west pins, expected east pins, known mask",
             f"{MAGIC:08x} {contexts:x} {len(pins):x}"]
    checked = 0
    for pin, east in zip(pins, trace):
        stimulus = pack({"data": pin["w_data"], "cond": pin["w_cond"], "cfg_data": pin["w_cfg_data"],
                         "cfg_target": pin["w_cfg_target"], "cfg_slot": pin["w_cfg_slot"],
                         "cfg_pe": pin["w_cfg_pe"], "cfg_valid": pin["w_cfg_valid"],
                         "valid": pin["w_valid"], "last": pin["w_last"], "rst_n": pin["rst_n"],
                         "enable": pin["ctl_enable"], "context": pin["ctl_context"]})
        expected = pack({"data": east["e_data"], "cond": east["e_cond"],
                         "cfg_data": east["e_cfg_data"], "cfg_target": east["e_cfg_target"],
                         "cfg_slot": east["e_cfg_slot"], "cfg_pe": east["e_cfg_pe"],
                         "cfg_valid": east["e_cfg_valid"], "valid": east["e_valid"],
                         "last": east["e_last"]}, expected=True)
        mask = 0
        for lane in range(spf_ops.LANES):
            mask |= known(east["e_data"][lane]) << lane
            mask |= known(east["e_cond"][lane]) << (8 + lane)
        for bit, key in enumerate(("e_valid", "e_last", "e_cfg_valid", "e_cfg_target",
                                   "e_cfg_slot", "e_cfg_pe", "e_cfg_data")):
            mask |= known(east[key]) << (16 + bit)
        checked += mask == (1 << 23) - 1
        lines.append(f"{stimulus:060x} {expected:057x} {mask:08x}")
    (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
    rows = sum(1 for east in trace if east["e_valid"])
    print(f"{name}: {len(pins)} cycles, {rows} rows out, {checked} cycles fully known")
    return stream.events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--contexts", type=int, help="override CONTEXTS from the package")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "stripe")
    parser.add_argument("--only", nargs="*", help="run names to write")
    args = parser.parse_args()

    contexts = args.contexts or read_contexts(PACKAGE)
    if not 2 <= contexts <= 6:
        raise SystemExit(f"error: CONTEXTS {contexts} is outside 2 to 6")
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"CONTEXTS {contexts}, writing {args.out}")
    for name, build, seed, check in RUNS:
        if args.only and name not in args.only:
            continue
        stream = Stream(contexts, seed)
        build(stream)
        write_case(name, stream, args.out, contexts, seed)
        if check:
            check(stream)


if __name__ == "__main__":
    main()
