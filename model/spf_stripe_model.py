"""Stripe tile cycle model"""

import spf_ops

WORD_MASK = (1 << 33) - 1


def context_bits(contexts):
    return max(1, (contexts - 1).bit_length())


class Row:
    __slots__ = ("valid", "last", "data", "cond", "enable", "words")

    def __init__(self, valid=None, last=None, data=None, cond=None, enable=None, words=None):
        self.valid = valid
        self.last = last
        self.data = data if data is not None else [None] * spf_ops.LANES
        self.cond = cond if cond is not None else [None] * spf_ops.LANES
        self.enable = enable
        self.words = words if words is not None else [None] * spf_ops.LANES

    def moved(self, reset):
        row = Row(self.valid, self.last, self.data, self.cond, self.enable, self.words)
        if reset:
            row.valid = 0
            row.enable = 0
        return row


class ConfigWord:
    __slots__ = ("valid", "target", "slot", "pe", "data")

    def __init__(self, valid=None, target=None, slot=None, pe=None, data=None):
        self.valid = valid
        self.target = target
        self.slot = slot
        self.pe = pe
        self.data = data


class StripeModel:
    """Register-level model of one stripe tile. None stands for an unknown value."""

    def __init__(self, contexts):
        self.contexts = contexts
        self.ctx_bits = context_bits(contexts)
        self.enable_q = None
        self.context_q = None
        self.slots = [[None] * spf_ops.LANES for _ in range(contexts)]
        self.stages = [Row() for _ in range(4)]
        self.east = Row()
        self.config = ConfigWord()
        self.observer = None

    def outputs(self):
        config = self.config
        target = None if config.target is None else config.target >> 1
        return {
            "e_valid": self.east.valid,
            "e_last": self.east.last,
            "e_data": list(self.east.data),
            "e_cond": list(self.east.cond),
            "e_cfg_valid": config.valid,
            "e_cfg_target": target,
            "e_cfg_slot": config.slot,
            "e_cfg_pe": config.pe,
            "e_cfg_data": config.data,
        }

    def effective_enable(self):
        if self.enable_q == 0:
            return 0
        if self.enable_q is None or self.context_q is None:
            return None
        return int(self.context_q < self.contexts)

    def read_context(self, enable):
        if enable == 1:
            return list(self.slots[self.context_q])
        if enable == 0:
            return self.stages[0].words
        return [None] * spf_ops.LANES

    def compute(self, row):
        if row.enable == 0:
            return list(row.data), list(row.cond)
        data = [None] * spf_ops.LANES
        cond = [None] * spf_ops.LANES
        if row.enable is None or None in row.data or None in row.cond:
            return data, cond
        for element in range(spf_ops.LANES):
            word = row.words[element]
            if word is None:
                continue
            data[element], cond[element] = spf_ops.element(word, element, row.data, row.cond)
            if self.observer:
                self.observer(row, element, word)
        return data, cond

    def write_context(self):
        config = self.config
        if config.valid == 0:
            return
        known = None not in (config.valid, config.target, config.slot, config.pe)
        if known:
            if config.target & 1 and config.slot < self.contexts:
                data = None if config.data is None else config.data & WORD_MASK
                self.slots[config.slot][config.pe] = data
            return
        for slot in range(self.contexts):
            for element in range(spf_ops.LANES):
                if config.slot in (None, slot) and config.pe in (None, element):
                    self.slots[slot][element] = None

    def clock(self, pins):
        """Advance one cycle: pins holds the values on the input pins during the cycle."""
        reset = pins["rst_n"] == 0

        # east register from R4
        data, cond = self.compute(self.stages[3])
        east = Row(0 if reset else self.stages[3].valid, self.stages[3].last, data, cond)

        # rows move along R2 to R4
        moved = [self.stages[index].moved(reset) for index in range(3)]

        # R1 and the context read of its row
        enable = 0 if reset else self.effective_enable()
        words = self.read_context(self.effective_enable())
        first = Row(0 if reset else pins["w_valid"], pins["w_last"], list(pins["w_data"]),
                    list(pins["w_cond"]), enable, words)

        # context write from the configuration register
        self.write_context()

        # configuration register
        self.config = ConfigWord(0 if reset else pins["w_cfg_valid"], pins["w_cfg_target"],
                                 pins["w_cfg_slot"], pins["w_cfg_pe"], pins["w_cfg_data"])

        # north registers
        self.enable_q = 0 if reset else pins["ctl_enable"]
        self.context_q = pins["ctl_context"]

        self.stages = [first] + moved
        self.east = east

    def run(self, cycles):
        """Outputs of every cycle for a list of pin dictionaries."""
        trace = []
        for pins in cycles:
            trace.append(self.outputs())
            self.clock(pins)
        return trace
