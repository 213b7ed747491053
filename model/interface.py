from dataclasses import dataclass

import numpy as np

from . import code

LLR_BEATS = code.BLOCK_COLUMNS
HD_BEATS = code.INFO_COLUMNS
LLR_BITS = 6

# status beat fields as (name, low bit, width, lowest value, highest value)
STATUS_FIELDS = (
    ("iterations", 0, 4, 1, 15),
    ("cap", 4, 4, 1, 15),
    ("depth", 8, 4, 0, 15),
    ("clean", 12, 1, 0, 1),
    ("weight", 16, 9, 0, 256),
    ("estimate", 32, 8, 0, 255),
    ("weight_bin", 40, 3, 0, 7),
    ("estimate_bin", 43, 3, 0, 7),
)


def pack_status(iterations, cap, depth, clean, weight, estimate, weight_bin, estimate_bin):
    values = dict(iterations=iterations, cap=cap, depth=depth, clean=int(clean), weight=weight,
                  estimate=estimate, weight_bin=weight_bin, estimate_bin=estimate_bin)
    beat = 0
    for name, low, _, lowest, highest in STATUS_FIELDS:
        if not lowest <= values[name] <= highest:
            raise ValueError("status field %s = %d out of range" % (name, values[name]))
        beat |= values[name] << low
    return beat


def unpack_status(beat):
    fields = {}
    used = 0
    for name, low, width, _, _ in STATUS_FIELDS:
        mask = (1 << width) - 1
        fields[name] = beat >> low & mask
        used |= mask << low
    if beat & ~used & (1 << 64) - 1:
        raise ValueError("status beat has bits set outside its fields")
    return fields


def hd_beats(hard):
    words = np.asarray(hard, dtype=np.uint8).reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
    return [sum(int(bit) << j for j, bit in enumerate(words[k])) for k in range(HD_BEATS)]


def output_beats(result):
    return hd_beats(result.hard) + [pack_status(**result.status_fields())]


def llr_beats(llr):
    words = np.asarray(llr, dtype=np.int64).reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
    if words.min() < -32 or words.max() > 31:
        raise ValueError("LLR outside 6 bits")
    mask = (1 << LLR_BITS) - 1
    return [sum((int(value) & mask) << (LLR_BITS * j) for j, value in enumerate(words[k]))
            for k in range(LLR_BEATS)]


def llr_from_beats(beats):
    mask = (1 << LLR_BITS) - 1
    words = np.zeros((LLR_BEATS, code.CIRCULANT), dtype=np.int64)
    for k, beat in enumerate(beats):
        for j in range(code.CIRCULANT):
            value = beat >> (LLR_BITS * j) & mask
            words[k, j] = value - (1 << LLR_BITS) if value & 1 << (LLR_BITS - 1) else value
    return words


# ingress framing

RESET = "reset"


@dataclass
class Beat:
    data: int
    last: bool


class Ingress:
    # discard_after_reset keeps the rule of releases 1.0 to 3.1, which drop every beat after a core reset up to
    # and including the first llr_last
    def __init__(self, discard_after_reset=False):
        self.discard_after_reset = discard_after_reset
        self.reset()

    def reset(self):
        self.discarding = self.discard_after_reset
        self.beats = []
        self.errors = 0

    def accept(self, beat):
        if self.discarding:
            if beat.last:
                self.discarding = False
            return None

        self.beats.append(beat.data)
        count = len(self.beats)
        if count == LLR_BEATS and beat.last:
            codeword, self.beats = self.beats, []
            return codeword
        if beat.last:
            self.beats = []
            self.errors += 1
        elif count == LLR_BEATS:
            self.beats = []
            self.errors += 1
            self.discarding = True
        return None


def frame(events, discard_after_reset=False):
    # the epoch of a codeword counts the core resets before it
    ingress = Ingress(discard_after_reset)
    epoch = 0
    codewords = []
    for event in events:
        if event == RESET:
            ingress.reset()
            epoch += 1
            continue
        codeword = ingress.accept(event)
        if codeword is not None:
            codewords.append((epoch, codeword))
    return codewords, ingress.errors


# chain

@dataclass
class ChainTransfer:
    valid: int = 0
    estimate: int = 0
    depth: int = 0
    iterations: int = 0


class ChainCopy:
    def __init__(self):
        self.entry = ChainTransfer()
        self.exit = ChainTransfer()
        self.own_depth = 0
        self.own_iterations = 0
        self.held_estimate = 0
        self.in_reset = False

    def status(self, depth, iterations):
        self.own_depth = depth
        self.own_iterations = iterations

    def set_reset(self, asserted):
        self.in_reset = asserted
        if asserted:
            self.own_depth = 0
            self.own_iterations = 0
            self.held_estimate = 0

    def clock(self, west):
        entry = self.entry
        if entry.valid and not self.in_reset:
            self.held_estimate = entry.estimate

        own_depth = 0 if self.in_reset else self.own_depth
        own_iterations = 0 if self.in_reset else self.own_iterations
        self.exit = ChainTransfer(
            valid=entry.valid,
            estimate=entry.estimate,
            depth=max(entry.depth, own_depth),
            iterations=min(entry.iterations + own_iterations, 255),
        )
        self.entry = ChainTransfer(**vars(west))
        return self.exit


class ChainRow:
    def __init__(self, copies=8):
        self.copies = [ChainCopy() for _ in range(copies)]

    def clock(self, west):
        # every exit register samples its west neighbour's exit from before this edge
        inputs = [west] + [copy.exit for copy in self.copies[:-1]]
        for copy, transfer in zip(self.copies, inputs):
            copy.clock(transfer)
        return self.copies[-1].exit
