from dataclasses import dataclass, field

CONTROL = 0x000
WEIGHT_THRESHOLD = 0x010
ESTIMATE_THRESHOLD = 0x030
CODEWORDS = 0x080
FAILURES = 0x084
ITERATIONS = 0x088
FRAMING_ERRORS = 0x08C
TABLE = 0x100

# not a register: the testbench drives the chain estimate for a .cfg line at this address
CHAIN_ESTIMATE = 0xFFF

THRESHOLDS = 7
BINS = 8
TABLE_WORDS = 16

RESET_DEFAULT_CAP = 8
RESET_WEIGHT_THRESHOLDS = (4, 8, 16, 24, 32, 48, 64)
RESET_ESTIMATE_THRESHOLDS = (16, 32, 48, 64, 96, 128, 192)
RESET_ENTRY = 0x08

COUNTERS = (CODEWORDS, FAILURES, ITERATIONS, FRAMING_ERRORS)


def field_masks():
    masks = {CONTROL: 0xF}
    for index in range(THRESHOLDS):
        masks[WEIGHT_THRESHOLD + 4 * index] = 0x1FF
        masks[ESTIMATE_THRESHOLD + 4 * index] = 0xFF
    for index in range(TABLE_WORDS):
        masks[TABLE + 4 * index] = 0xFFFFFFFF
    return masks


FIELD_MASKS = field_masks()


def reset_values():
    values = {CONTROL: RESET_DEFAULT_CAP}
    for index in range(THRESHOLDS):
        values[WEIGHT_THRESHOLD + 4 * index] = RESET_WEIGHT_THRESHOLDS[index]
        values[ESTIMATE_THRESHOLD + 4 * index] = RESET_ESTIMATE_THRESHOLDS[index]
    for index in range(TABLE_WORDS):
        values[TABLE + 4 * index] = RESET_ENTRY * 0x01010101
    return values


class RegisterFile:
    def __init__(self):
        self.reset()
        self.counters = dict.fromkeys(COUNTERS, 0)

    def reset(self):
        self.values = reset_values()

    def write(self, offset, data, strobe=0xF):
        if offset in self.counters:
            self.counters[offset] = 0
            return "OKAY"
        if offset not in self.values:
            return "SLVERR"
        byte_mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        mask = FIELD_MASKS[offset] & byte_mask
        self.values[offset] = (self.values[offset] & ~mask) | (data & mask)
        return "OKAY"

    def read(self, offset):
        if offset in self.counters:
            return self.counters[offset], "OKAY"
        if offset not in self.values:
            return 0, "SLVERR"
        return self.values[offset], "OKAY"


def table_words(table):
    words = []
    for weight_bin in range(BINS):
        for half in range(2):
            word = 0
            for byte in range(4):
                word |= (table[weight_bin][4 * half + byte] & 0xFF) << (8 * byte)
            words.append(word)
    return words


def table_from_words(words):
    table = [[0] * BINS for _ in range(BINS)]
    for index, word in enumerate(words):
        weight_bin, half = divmod(index, 2)
        for byte in range(4):
            table[weight_bin][4 * half + byte] = word >> (8 * byte) & 0xFF
    return tuple(tuple(row) for row in table)


def entry(cap, depth):
    if not (0 <= cap <= 15 and 0 <= depth <= 15):
        raise ValueError("cap and depth are 4-bit fields")
    return depth << 4 | cap


def effective_cap(cap):
    return max(cap & 0xF, 1)


def bin_of(value, thresholds):
    return sum(value >= threshold for threshold in thresholds)


@dataclass(frozen=True)
class Settings:
    default_cap: int = RESET_DEFAULT_CAP
    weight_thresholds: tuple = RESET_WEIGHT_THRESHOLDS
    estimate_thresholds: tuple = RESET_ESTIMATE_THRESHOLDS
    table: tuple = field(default_factory=lambda: tuple((RESET_ENTRY,) * BINS for _ in range(BINS)))
    estimate: int = 0

    def writes(self):
        writes = [(CONTROL, self.default_cap)]
        writes += [(WEIGHT_THRESHOLD + 4 * i, value) for i, value in enumerate(self.weight_thresholds)]
        writes += [(ESTIMATE_THRESHOLD + 4 * i, value) for i, value in enumerate(self.estimate_thresholds)]
        writes += [(TABLE + 4 * i, word) for i, word in enumerate(table_words(self.table))]
        writes.append((CHAIN_ESTIMATE, self.estimate))
        return writes

    @classmethod
    def from_writes(cls, writes, registers=None):
        registers = registers or RegisterFile()
        estimate = 0
        for offset, data in writes:
            if offset == CHAIN_ESTIMATE:
                estimate = data & 0xFF
            elif registers.write(offset, data) != "OKAY":
                raise ValueError("write to unmapped offset 0x%03x" % offset)
        values = registers.values
        return cls(
            default_cap=values[CONTROL],
            weight_thresholds=tuple(values[WEIGHT_THRESHOLD + 4 * i] for i in range(THRESHOLDS)),
            estimate_thresholds=tuple(values[ESTIMATE_THRESHOLD + 4 * i] for i in range(THRESHOLDS)),
            table=table_from_words([values[TABLE + 4 * i] for i in range(TABLE_WORDS)]),
            estimate=estimate,
        )


@dataclass(frozen=True)
class Lookup:
    weight_bin: int
    estimate_bin: int
    cap: int
    depth: int


def lookup(settings, weight):
    weight_bin = bin_of(weight, settings.weight_thresholds)
    estimate_bin = bin_of(settings.estimate, settings.estimate_thresholds)
    value = settings.table[weight_bin][estimate_bin]
    return Lookup(weight_bin, estimate_bin, effective_cap(value), value >> 4 & 0xF)
