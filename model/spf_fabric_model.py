"""Stanchion-SPF fabric transaction model."""

from collections import namedtuple

import spf_ops

LANES = spf_ops.LANES
STRIPES = spf_ops.STRIPES
PROGRAMS = 8
PROGRAM_WORDS = LANES * STRIPES
SLOT_FIELD_VALUES = 8

CMD_STORE = 1
CMD_LOAD = 2
CMD_SELECT = 3

STATUS_OK = 0
STATUS_BAD_COMMAND = 1
STATUS_LENGTH = 2
STATUS_RANGE = 3
STATUS_SELECTED = 4
STATUS_INVALID = 5
STATUS_EMPTY = 6

STORE_BEATS = 1 + PROGRAM_WORDS // 2
WORD_MASK = (1 << 64) - 1

# Beat on s_axis: tuser is 0 for a row and 1 for a configuration beat
Beat = namedtuple("Beat", "tuser tlast tdata")

# Beat on m_axis: tuser bit 0 marks an acknowledge
Output = namedtuple("Output", "tuser tlast tdata")


def header(command, program=0, slot=0, skip=0, tag=0, filler=0):
    """Header beat data; filler lands only in the bits that the parser ignores."""
    ignored = ((0xF << 4) | (0x1F << 11) | (0x1F << 19) | (((1 << 80) - 1) << 48))
    return ((command & 0xF)
            | (program & 7) << 8
            | (slot & 7) << 16
            | (skip & 0xFF) << 24
            | (tag & 0xFFFF) << 32
            | (filler & ignored))


def header_fields(data):
    return {
        "command": data & 0xF,
        "program": (data >> 8) & 7,
        "slot": (data >> 16) & 7,
        "skip": (data >> 24) & 0xFF,
        "tag": (data >> 32) & 0xFFFF,
    }


def store_payload(words):
    """The 32 payload beats of a STORE of 64 program words."""
    return [(words[2 * k] & WORD_MASK) | (words[2 * k + 1] & WORD_MASK) << 64
            for k in range(PROGRAM_WORDS // 2)]


def split_lanes(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def join_lanes(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= (value & 0xFFFF) << (16 * lane)
    return data


def acknowledge(fields, status, mask):
    data = (fields["command"]
            | status << 4
            | fields["program"] << 8
            | fields["slot"] << 16
            | (mask & 0xFF) << 24
            | fields["tag"] << 32)
    return Output(tuser=1, tlast=1, tdata=data)


class FabricModel:
    """Output beats of spf_fabric for a stream of input beats, independent of timing."""

    def __init__(self, contexts):
        if not 2 <= contexts <= 6:
            raise ValueError(f"CONTEXTS {contexts} is outside 2..6")
        self.contexts = contexts

        # Configuration store and tile context slots keep their contents through a reset
        self.store = [[0] * PROGRAM_WORDS for _ in range(PROGRAMS)]
        self.slot_words = [[[None] * LANES for _ in range(contexts)] for _ in range(STRIPES)]
        self.reset()

    def reset(self):
        self.program_valid = [False] * PROGRAMS
        self.program_mask = [0] * PROGRAMS
        self.slot_loaded = [False] * self.contexts
        self.slot_mask = [0] * self.contexts
        self.selected_slot = None
        self.selected_mask = 0
        self.packet = None

    # Stream input

    def push(self, beat):
        """Take one s_axis beat; return the m_axis beats that it releases, in order."""
        outputs = []
        if beat.tuser & 1:
            if self.packet is None:
                self._open_packet(beat)
            else:
                self._continue_packet(beat)
            if beat.tlast and self.packet is not None:
                outputs.append(self._close_packet(ended_by_last=True))
        else:
            if self.packet is not None:
                outputs.append(self._close_packet(ended_by_last=False))
            outputs.append(self._row(beat))
        return outputs

    # Rows

    def _row(self, beat):
        lanes = split_lanes(beat.tdata)
        conds = [0] * LANES
        for stripe in range(STRIPES):
            enabled = (self.selected_slot is not None
                       and (self.selected_mask >> stripe) & 1)
            if enabled:
                words = self.slot_words[stripe][self.selected_slot]
                if None in words:
                    raise RuntimeError(f"stripe {stripe} runs slot {self.selected_slot}, never written")
                lanes, conds = spf_ops.stripe_row(words, lanes, conds)
        condition_bits = sum(bit << lane for lane, bit in enumerate(conds))
        return Output(tuser=condition_bits << 1, tlast=beat.tlast & 1, tdata=join_lanes(lanes))

    # Packets

    def _open_packet(self, beat):
        fields = header_fields(beat.tdata)
        self.packet = {"fields": fields, "beats": 1}
        if fields["command"] == CMD_STORE:
            self.program_valid[fields["program"]] = False

    def _continue_packet(self, beat):
        fields = self.packet["fields"]
        payload_index = self.packet["beats"] - 1
        self.packet["beats"] += 1
        if fields["command"] == CMD_STORE and payload_index < PROGRAM_WORDS // 2:
            words = self.store[fields["program"]]
            words[2 * payload_index] = beat.tdata & WORD_MASK
            words[2 * payload_index + 1] = (beat.tdata >> 64) & WORD_MASK

    def _close_packet(self, ended_by_last):
        fields = self.packet["fields"]
        beats = self.packet["beats"]
        self.packet = None
        command = fields["command"]
        program = fields["program"]
        slot = fields["slot"]

        # Check in order, first failure wins
        expected_beats = STORE_BEATS if command == CMD_STORE else 1
        if command not in (CMD_STORE, CMD_LOAD, CMD_SELECT):
            status = STATUS_BAD_COMMAND
        elif not ended_by_last or beats != expected_beats:
            status = STATUS_LENGTH
        elif command != CMD_STORE and slot >= self.contexts:
            status = STATUS_RANGE
        elif command == CMD_LOAD and slot == self.selected_slot:
            status = STATUS_SELECTED
        elif command == CMD_LOAD and not self.program_valid[program]:
            status = STATUS_INVALID
        elif command == CMD_SELECT and not self.slot_loaded[slot]:
            status = STATUS_EMPTY
        else:
            status = STATUS_OK
        if status != STATUS_OK:
            return acknowledge(fields, status, 0)

        # Carry out the packet
        if command == CMD_STORE:
            mask = spf_ops.effective_mask(self.store[program], fields["skip"])
            self.program_valid[program] = True
            self.program_mask[program] = mask
        elif command == CMD_LOAD:
            mask = self.program_mask[program]
            for stripe in range(STRIPES):
                if (mask >> stripe) & 1:
                    self.slot_words[stripe][slot] = list(
                        self.store[program][stripe * LANES:(stripe + 1) * LANES])
            self.slot_loaded[slot] = True
            self.slot_mask[slot] = mask
        else:
            mask = self.slot_mask[slot]
            self.selected_slot = slot
            self.selected_mask = mask
        return acknowledge(fields, STATUS_OK, mask)
