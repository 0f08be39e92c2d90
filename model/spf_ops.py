"""Stanchion-SPF element semantics: configuration word, element and row functions."""

MASK16 = 0xFFFF
MAX_Q15 = 0x7FFF
MIN_Q15 = -0x8000

OP_PASS = 0
OP_MOV = 1
OP_ADD = 2
OP_SUB = 3
OP_MIN = 4
OP_MAX = 5
OP_SHL = 6
OP_SHR = 7
OP_AND = 8
OP_OR = 9
OP_XOR = 10
OP_CMPEQ = 11
OP_CMPNE = 12
OP_CMPLT = 13
OP_CMPLE = 14
OP_MUL = 15

COMPARES = (OP_CMPEQ, OP_CMPNE, OP_CMPLT, OP_CMPLE)

LANES = 8
STRIPES = 8


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def saturate(value):
    return max(MIN_Q15, min(MAX_Q15, value)) & MASK16


def encode(opcode, src_a=0, src_b=0, imm=0, b_imm=0, pred_src=0, pred_en=0, pred_sense=0):
    return ((imm & MASK16)
            | (opcode & 0x1F) << 16
            | (src_a & 7) << 21
            | (src_b & 7) << 24
            | (b_imm & 1) << 27
            | (pred_src & 7) << 28
            | (pred_en & 1) << 31
            | (pred_sense & 1) << 32)


def decode(word):
    return {
        "imm": word & MASK16,
        "opcode": (word >> 16) & 0x1F,
        "src_a": (word >> 21) & 7,
        "src_b": (word >> 24) & 7,
        "b_imm": (word >> 27) & 1,
        "pred_src": (word >> 28) & 7,
        "pred_en": (word >> 31) & 1,
        "pred_sense": (word >> 32) & 1,
    }


def effective_opcode(word, element):
    opcode = decode(word)["opcode"]
    if opcode > OP_MUL:
        return OP_PASS
    if opcode == OP_MUL and element % 2 == 1:
        return OP_PASS
    return opcode


def multiply_q15(a, b):
    if a == MIN_Q15 and b == MIN_Q15:
        return MAX_Q15
    product = a * b + (1 << 14)
    return signed16(product >> 15)


def element(word, index, lanes, conds):
    """One element: lanes are unsigned 16-bit values, conds 0 or 1. Returns (data, cond)."""
    fields = decode(word)
    opcode = effective_opcode(word, index)
    pass_data = lanes[index]
    pass_cond = conds[index]
    if opcode == OP_PASS:
        return pass_data, pass_cond

    a = signed16(lanes[fields["src_a"]])
    b_raw = fields["imm"] if fields["b_imm"] else lanes[fields["src_b"]]
    b = signed16(b_raw)
    shift = b_raw & 0xF
    cond = pass_cond

    if opcode == OP_MOV:
        data = a & MASK16
    elif opcode == OP_ADD:
        data = saturate(a + b)
    elif opcode == OP_SUB:
        data = saturate(a - b)
    elif opcode == OP_MIN:
        data = min(a, b) & MASK16
    elif opcode == OP_MAX:
        data = max(a, b) & MASK16
    elif opcode == OP_SHL:
        data = saturate(a * (1 << shift))
    elif opcode == OP_SHR:
        data = (a >> shift) & MASK16
    elif opcode == OP_AND:
        data = (a & b) & MASK16
    elif opcode == OP_OR:
        data = (a | b) & MASK16
    elif opcode == OP_XOR:
        data = (a ^ b) & MASK16
    elif opcode == OP_MUL:
        data = multiply_q15(a, b) & MASK16
    else:
        data = a & MASK16
        if opcode == OP_CMPEQ:
            cond = int(a == b)
        elif opcode == OP_CMPNE:
            cond = int(a != b)
        elif opcode == OP_CMPLT:
            cond = int(a < b)
        else:
            cond = int(a <= b)

    if fields["pred_en"] and conds[fields["pred_src"]] != fields["pred_sense"]:
        return pass_data, pass_cond
    return data, cond


def stripe_row(words, lanes, conds, enabled=True):
    """One stripe on one row: words[e] is element e's word of the active context."""
    if not enabled:
        return list(lanes), list(conds)
    out = [element(words[e], e, lanes, conds) for e in range(LANES)]
    return [d for d, _ in out], [c for _, c in out]


def condition_summary(words):
    """Per stripe: (sets, kills, consumes) as 8-bit masks over lanes."""
    summary = []
    for stripe in range(STRIPES):
        sets = kills = consumes = 0
        for e in range(LANES):
            word = words[stripe * LANES + e]
            fields = decode(word)
            opcode = effective_opcode(word, e)
            if opcode == OP_PASS:
                continue
            if fields["pred_en"]:
                consumes |= 1 << fields["pred_src"]
            if opcode in COMPARES:
                sets |= 1 << e
                if not fields["pred_en"]:
                    kills |= 1 << e
        summary.append((sets, kills, consumes))
    return summary


def effective_mask(words, skip_request):
    """Enable mask of a program: bit s set when stripe s runs (is written and not skipped)."""
    summary = condition_summary(words)
    demand = 0
    mask = 0
    for stripe in reversed(range(STRIPES)):
        sets, kills, consumes = summary[stripe]
        requested_skip = (skip_request >> stripe) & 1
        if not requested_skip or sets & demand:
            mask |= 1 << stripe
            demand = (demand & ~kills) | consumes
    return mask
