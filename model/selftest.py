import sys
import traceback
from pathlib import Path

import numpy as np

from . import channel, code, governor, interface
from .decoder import LayeredDecoder, offset_magnitude, saturate
from .governor import RegisterFile, Settings, entry
from .interface import RESET, Beat

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SETS = ("workload", "clean", "cap1", "cap15", "edge16", "governor", "table_b", "cap0", "clamp")


class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def expect_raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return
    raise CheckFailure("%s did not raise %s" % (function.__name__, error.__name__))


def planted_base():
    rows = [list(row) for row in code.BASE_SHIFTS]
    # s(0,0) - s(0,1) + s(1,1) - s(1,0) = 0 closes a cycle on columns 0 and 1
    rows[1][0] = (rows[0][0] - rows[0][1] + rows[1][1]) % code.CIRCULANT
    return tuple(tuple(row) for row in rows)


# code

def check_base_matrix():
    built, used, skipped = code.construct_base()
    expect(built == code.BASE_SHIFTS, "rules do not rebuild the typed-in table")
    expect(used[0] == 2 and used[-1] == 449 and len(used) == 63, "primes 2 to 449 not used")
    expect(len(skipped) == 24 and skipped[:3] == [71, 113, 139], "skipped primes differ")
    code.check_base(code.BASE_SHIFTS)
    expect(not code.four_cycles(code.BASE_SHIFTS), "typed-in table has a 4-cycle")
    weights = [sum(code.BASE_SHIFTS[r][c] != code.ZERO for r in range(4)) for c in range(24)]
    expect(weights == [4, 4, 4] + [3] * 17 + [3, 2, 2, 2], "column weights %s" % weights)


def check_four_cycle_rejection():
    planted = planted_base()
    expect(code.four_cycles(planted), "planted 4-cycle not found")
    expect_raises(code.FourCycleError, code.check_base, planted)
    expect_raises(code.FourCycleError, LayeredDecoder, planted)
    expect_raises(code.FourCycleError, code.expand, planted)


def check_expansion():
    matrix = code.expand()
    expect(matrix.shape == (256, 1536), "H shape %s" % (matrix.shape,))
    expect(int(matrix.sum()) == 72 * 64, "H holds %d ones" % matrix.sum())
    expect((matrix.sum(axis=1) == 18).all(), "row weight not 18")
    for row, edges in enumerate(code.layer_edges()):
        for column, shift in edges:
            for lane in (0, 17, 63):
                expect(matrix[64 * row + lane, 64 * column + (lane + shift) % 64] == 1,
                       "check %d of row %d not on bit %d" % (lane, row, (lane + shift) % 64))


def check_encoder():
    matrix = code.expand().astype(np.int64)
    rng = np.random.default_rng(7)
    for _ in range(5):
        word = channel.random_codeword(rng)
        expect(word.shape == (24, 64), "codeword shape")
        expect(not (matrix @ word.reshape(-1) % 2).any(), "H c is not zero")
        expect(not code.syndrome(word).any(), "syndrome of a codeword is not zero")
        noise = rng.integers(0, 2, 1536, dtype=np.uint8)
        expect(np.array_equal(code.syndrome(noise).reshape(-1), matrix @ noise % 2),
               "syndrome differs from H times the word")

    # a single flipped bit fails exactly its column's checks
    word = channel.random_codeword(rng)
    word[20, 5] ^= 1
    expect(code.syndrome(word).sum() == 3, "flipped parity bit does not fail three checks")


# decoder

def reference_decode(llr, settings, position_bits=5):
    # lane by lane in plain integers, kept apart from the vectorised decoder on purpose
    posteriors = [[int(value) for value in row] for row in np.asarray(llr).reshape(24, 64)]
    edges = code.layer_edges()
    stored = [None] * 4

    def sat8(value):
        return max(-128, min(127, value))

    def message(check, sign, edge):
        min1, min2, position, sign_product = check
        magnitude = min2 if edge == position else min1
        return -magnitude if sign_product ^ sign else magnitude

    def iteration():
        for layer in range(4):
            lanes = []
            for lane in range(64):
                old = stored[layer][lane] if stored[layer] else None
                min1, min2, position, sign_product = 15, 15, 0, 0
                qs = []
                for edge, (column, shift) in enumerate(edges[layer]):
                    r_old = 0 if old is None else message(old[0], old[1][edge], edge)
                    q = sat8(posteriors[column][(lane + shift) % 64] - r_old)
                    magnitude = min(max(abs(q) - 1, 0), 15)
                    sign = int(q < 0)
                    if magnitude < min1:
                        min2, min1, position = min1, magnitude, edge
                    elif magnitude < min2:
                        min2 = magnitude
                    sign_product ^= sign
                    qs.append(q)
                check = (min1, min2, position & ((1 << position_bits) - 1), sign_product)
                signs = [int(q < 0) for q in qs]
                for edge, (column, shift) in enumerate(edges[layer]):
                    posteriors[column][(lane + shift) % 64] = sat8(qs[edge] + message(check, signs[edge], edge))
                lanes.append((check, signs))
            stored[layer] = lanes

    def flags():
        return code.syndrome(np.array(posteriors) < 0)

    cap = governor.effective_cap(settings.default_cap)
    iterations = 0
    while True:
        iteration()
        iterations += 1
        clean = not flags().any()
        if iterations == 1:
            looked_up = governor.lookup(settings, int(flags().sum()))
            if clean or cap == 1:
                break
            cap = looked_up.cap
            if cap == 1:
                break
        elif clean or iterations == cap:
            break
    return np.array(posteriors), iterations, cap


def check_arithmetic():
    values = np.array([-128, -17, -16, -2, -1, 0, 1, 2, 16, 17, 127])
    expect(offset_magnitude(values).tolist() == [15, 15, 15, 1, 0, 0, 0, 1, 15, 15, 15], "offset magnitude")
    expect(saturate(np.array([-200, -129, 128, 300]), 8).tolist() == [-128, -128, 127, 127], "sat8")


def check_ties():
    decoder = LayeredDecoder()
    posteriors = np.full((24, 64), 40, dtype=np.int64)
    edges = code.layer_edges()[0]
    for edge in (3, 7, 16):
        column, shift = edges[edge]
        posteriors[column, shift % 64] = -5
    check, _ = decoder.layer(posteriors, 0, None)
    expect(check.position[0] == 3 and check.min1[0] == 4 and check.min2[0] == 4, "tie did not keep edge 3")
    expect(check.sign_product[0] == 1, "sign product of three negative edges")


def check_decoder_against_reference():
    rng = np.random.default_rng(11)
    table = tuple(tuple(entry(weight_bin % 4, weight_bin) for _ in range(8)) for weight_bin in range(8))
    cases = [(Settings(), 5), (Settings(), 4), (Settings(table=table), 5), (Settings(default_cap=3), 5)]
    for settings, bits in cases:
        word = channel.random_codeword(rng)
        llr = channel.transmit(word, 3.75, rng)
        result = LayeredDecoder(position_bits=bits).decode(llr, settings)
        posteriors, iterations, cap = reference_decode(llr, settings, bits)
        expect(np.array_equal(result.posteriors, posteriors), "posteriors differ from the lane model")
        expect(result.iterations == iterations and result.cap == cap, "iterations or cap differ")


def check_stopping():
    rng = np.random.default_rng(12)
    decoder = LayeredDecoder()
    word = channel.random_codeword(rng)
    result = decoder.decode(channel.transmit(word, None, rng))
    expect(result.iterations == 1 and result.clean and result.weight == 0, "noise-free word not done in one")
    expect(np.array_equal(result.hard, word), "noise-free word decoded wrong")

    noisy = channel.transmit(word, 3.5, rng)
    plain = decoder.decode(noisy)
    expect(plain.iterations > 2, "test word too easy")
    stop_one = decoder.decode(noisy, Settings(default_cap=1))
    stop_zero = decoder.decode(noisy, Settings(default_cap=0))
    expect(stop_one.iterations == 1 and stop_one.cap == 1 and not stop_one.clean, "default cap 1")
    expect(np.array_equal(stop_zero.posteriors, stop_one.posteriors) and stop_zero.cap == 1, "cap 0 not as 1")

    # a looked-up cap of 0 or 1 gives the iteration-1 result
    for cap in (0, 1):
        table = tuple((entry(cap, 9),) * 8 for _ in range(8))
        capped = decoder.decode(noisy, Settings(table=table))
        expect(np.array_equal(capped.posteriors, stop_one.posteriors), "looked-up cap %d ran on" % cap)
        expect(capped.iterations == 1 and capped.cap == 1 and capped.depth == 9, "looked-up cap %d status" % cap)

    table = tuple((entry(2, 0),) * 8 for _ in range(8))
    two = decoder.decode(noisy, Settings(table=table))
    expect(two.iterations == 2 and two.cap == 2, "looked-up cap 2")

    # a codeword done in iteration 1 reports the default cap, not the looked-up one
    table = tuple((entry(3, 4),) * 8 for _ in range(8))
    done = decoder.decode(channel.transmit(word, None, rng), Settings(default_cap=6, table=table))
    expect(done.cap == 6 and done.depth == 4, "cap of a codeword done in iteration 1")


# governor

def check_registers():
    registers = RegisterFile()
    expect(registers.read(governor.CONTROL) == (8, "OKAY"), "CONTROL reset")
    weights = [registers.read(0x010 + 4 * i)[0] for i in range(7)]
    estimates = [registers.read(0x030 + 4 * i)[0] for i in range(7)]
    expect(weights == [4, 8, 16, 24, 32, 48, 64], "weight threshold resets")
    expect(estimates == [16, 32, 48, 64, 96, 128, 192], "estimate threshold resets")
    expect(all(registers.read(0x100 + 4 * i)[0] == 0x08080808 for i in range(16)), "table reset")

    registers.write(governor.CONTROL, 0xFFFFFFFF)
    expect(registers.read(governor.CONTROL)[0] == 0xF, "CONTROL field mask")
    registers.write(0x010, 0xFFFF)
    expect(registers.read(0x010)[0] == 0x1FF, "weight threshold mask")
    registers.write(0x104, 0xAABBCCDD, strobe=0b0101)
    expect(registers.read(0x104)[0] == 0x08BB08DD, "byte strobes")
    expect(registers.write(0x004, 1) == "SLVERR" and registers.read(0x004) == (0, "SLVERR"), "unmapped offset")
    registers.counters[governor.ITERATIONS] = 99
    registers.write(governor.ITERATIONS, 0, strobe=0)
    expect(registers.read(governor.ITERATIONS) == (0, "OKAY"), "counter clear")


def check_governor():
    thresholds = governor.RESET_WEIGHT_THRESHOLDS
    expect([governor.bin_of(v, thresholds) for v in (0, 3, 4, 16, 63, 64, 256)] == [0, 0, 1, 3, 6, 7, 7], "bins")

    table = [[0] * 8 for _ in range(8)]
    table[3][6] = entry(0, 12)
    words = governor.table_words(table)
    expect(words[7] == 0xC0 << 16, "entry (3, 6) not in byte 2 of TABLE7")
    settings = Settings(default_cap=5, weight_thresholds=(1, 2, 3, 4, 5, 6, 7),
                        estimate_thresholds=(10, 20, 30, 40, 50, 60, 70), table=tuple(map(tuple, table)), estimate=60)
    expect(Settings.from_writes(settings.writes()) == settings, "settings do not survive the .cfg writes")
    looked_up = governor.lookup(settings, 3)
    expect((looked_up.weight_bin, looked_up.estimate_bin, looked_up.cap, looked_up.depth) == (3, 6, 1, 12),
           "lookup %s" % (looked_up,))


# interface

def check_status_packing():
    beat = interface.pack_status(5, 8, 0, 1, 22, 0, 3, 0)
    expect(beat == 0x0000030000161085, "status %016x" % beat)
    beat = interface.pack_status(15, 15, 15, 1, 256, 255, 7, 7)
    expect(beat == 0x00003FFF01001FFF, "full status %016x" % beat)
    expect(interface.unpack_status(beat)["weight"] == 256, "unpack weight")
    expect_raises(ValueError, interface.pack_status, 0, 8, 0, 1, 0, 0, 0, 0)
    expect_raises(ValueError, interface.pack_status, 1, 8, 0, 1, 257, 0, 0, 0)
    expect_raises(ValueError, interface.unpack_status, 1 << 13)


def check_beats():
    hard = np.zeros((24, 64), dtype=np.uint8)
    hard[2, 63] = 1
    hard[19, 0] = 1
    hard[20, 1] = 1
    beats = interface.hd_beats(hard)
    expect(len(beats) == 20 and beats[2] == 1 << 63 and beats[19] == 1, "hard-decision beats")
    expect(sum(beats) == (1 << 63) + 1, "parity column leaked into the beats")

    llr = np.zeros((24, 64), dtype=np.int64)
    llr[0, 0] = -1
    llr[0, 63] = -32
    llr[23, 1] = 31
    beats = interface.llr_beats(llr)
    expect(beats[0] == 0x3F | 0x20 << 378 and beats[23] == 31 << 6, "LLR beats")
    expect(np.array_equal(interface.llr_from_beats(beats), llr), "LLR beats round trip")
    llr[5, 5] = 32
    expect_raises(ValueError, interface.llr_beats, llr)


def codeword_beats(label, last_at=23, length=24):
    return [Beat((label, k), k == last_at) for k in range(length)]


def check_framing():
    def survivors(events, discard_after_reset=False):
        codewords, errors = interface.frame(events, discard_after_reset)
        return [(epoch, beats[0][0]) for epoch, beats in codewords], errors

    expect(survivors(codeword_beats("a") + codeword_beats("b")) == ([(0, "a"), (0, "b")], 0),
           "first codeword after reset")
    expect(survivors(codeword_beats("a", 5, 6) + codeword_beats("b")) == ([(0, "b")], 1), "early last")
    expect(survivors(codeword_beats("a", 0, 1) + codeword_beats("b")) == ([(0, "b")], 1), "last on beat 0")
    expect(survivors(codeword_beats("a", None) + codeword_beats("b") + codeword_beats("c")) == ([(0, "c")], 1),
           "missing last")
    expect(survivors(codeword_beats("a", 24, 25) + codeword_beats("b")) == ([(0, "b")], 1), "late last")
    sync = [Beat("sync", True)]
    expect(survivors(sync + codeword_beats("a")) == ([(0, "a")], 1), "sync beat as an early last")
    expect(survivors(codeword_beats("a", None, 30) + sync + codeword_beats("b")) == ([(0, "b")], 1),
           "discarding past beat 23")

    # core resets, the counter cleared by each
    events = codeword_beats("a") + [RESET] + codeword_beats("b") + codeword_beats("c")
    expect(survivors(events) == ([(0, "a"), (1, "b"), (1, "c")], 0), "reset between codewords")
    cut = codeword_beats("b")
    events = codeword_beats("a") + cut[:10] + [RESET] + cut[10:] + codeword_beats("c")
    expect(survivors(events) == ([(0, "a"), (1, "c")], 1), "reset in mid-load, remaining beats sent")
    events = codeword_beats("a") + codeword_beats("b", None, 10) + [RESET] + codeword_beats("c")
    expect(survivors(events) == ([(0, "a"), (1, "c")], 0), "reset in mid-load, remaining beats not sent")
    events = codeword_beats("a", 3, 4) + [RESET]
    expect(interface.frame(events)[1] == 0, "a core reset clears the framing error count")

    # the rule of releases 1.0 to 3.1
    expect(survivors(codeword_beats("a") + codeword_beats("b"), True) == ([(0, "b")], 0),
           "first codeword after reset, discarding")
    expect(survivors(sync + codeword_beats("a", 5, 6) + codeword_beats("b"), True) == ([(0, "b")], 1),
           "early last after a sync beat, discarding")
    events = sync + codeword_beats("a") + [RESET] + codeword_beats("b") + codeword_beats("c")
    expect(survivors(events, True) == ([(0, "a"), (1, "c")], 0), "reset between codewords, discarding")
    events = sync + codeword_beats("a") + cut[:10] + [RESET] + cut[10:] + codeword_beats("c")
    expect(survivors(events, True) == ([(0, "a"), (1, "c")], 0),
           "reset in mid-load, remaining beats sent, discarding")


def check_chain():
    row = interface.ChainRow(1)
    copy = row.copies[0]
    copy.status(depth=5, iterations=7)
    transfer = interface.ChainTransfer(valid=1, estimate=33, depth=3, iterations=250)
    idle = interface.ChainTransfer()
    first = row.clock(transfer)
    expect(first.valid == 0, "transfer out after one edge")
    second = row.clock(idle)
    expect((second.valid, second.estimate, second.depth, second.iterations) == (1, 33, 5, 255),
           "chain output %s" % (second,))
    expect(copy.held_estimate == 33, "estimate not held")
    row.clock(interface.ChainTransfer(valid=0, estimate=99))
    row.clock(idle)
    expect(copy.held_estimate == 33, "estimate held from an invalid transfer")

    # a copy in reset passes the chain with its own values at 0
    copy.set_reset(True)
    row.clock(interface.ChainTransfer(valid=1, estimate=1, depth=2, iterations=4))
    output = row.clock(idle)
    expect((output.valid, output.depth, output.iterations) == (1, 2, 4), "chain through a copy in reset")
    expect(copy.held_estimate == 0, "held estimate after reset")

    row = interface.ChainRow(8)
    for index, member in enumerate(row.copies):
        member.status(depth=index, iterations=15)
    outputs = [row.clock(transfer if edge == 0 else idle) for edge in range(18)]
    arrivals = [edge for edge, output in enumerate(outputs) if output.valid]
    expect(arrivals == [15], "eight copies take %s edges" % arrivals)
    expect((outputs[15].depth, outputs[15].iterations) == (7, 255), "row maximum and sum")


# committed vectors

def read_hex(path, digits):
    expect(path.is_file(), "%s missing" % path)
    lines = path.read_text().split()
    for line in lines:
        expect(len(line) == digits and all(c in "0123456789abcdefABCDEF" for c in line),
               "%s: bad line %r" % (path.name, line[:20]))
    return [int(line, 16) for line in lines]


def check_vectors(cases):
    decoder = LayeredDecoder()
    expect((cases / "README.rst").is_file(), "%s/README.rst missing" % cases)
    for name in SETS:
        llr = read_hex(cases / (name + ".llr"), 96)
        expected = read_hex(cases / (name + ".hd"), 16)
        config = read_hex(cases / (name + ".cfg"), 11)
        expect(config and config[0] == len(config) - 1, "%s.cfg count line" % name)
        settings = Settings.from_writes([(line >> 32, line & 0xFFFFFFFF) for line in config[1:]])

        count = len(llr) // 24
        expect(count and len(llr) == 24 * count and len(expected) == 21 * count, "%s beat counts" % name)
        text = [line.split() for line in (cases / (name + ".txt")).read_text().splitlines()
                if not line.startswith("#")]
        expect(len(text) == count + 1 and text[-1][0] == "mean_iterations", "%s.txt lines" % name)

        iterations = []
        for index in range(count):
            result = decoder.decode(interface.llr_from_beats(llr[24 * index:24 * index + 24]), settings)
            beats = interface.output_beats(result)
            expect(beats == expected[21 * index:21 * index + 21], "%s codeword %d differs" % (name, index))
            row = [int(value) for value in text[index][:6]]
            expect(row == [index, result.iterations, result.clean, result.weight, result.cap, result.depth],
                   "%s.txt codeword %d differs" % (name, index))
            iterations.append(result.iterations)
        expect(abs(float(text[-1][1]) - np.mean(iterations)) < 1e-3, "%s mean iterations" % name)


CHECKS = (
    check_base_matrix, check_four_cycle_rejection, check_expansion, check_encoder, check_arithmetic,
    check_ties, check_decoder_against_reference, check_stopping, check_registers, check_governor,
    check_status_packing, check_beats, check_framing, check_chain,
)


def main(arguments):
    cases = Path(arguments[0]) if arguments else CASES
    checks = [(check.__name__, check) for check in CHECKS]
    checks.append(("check_vectors", lambda: check_vectors(cases)))
    failures = 0
    for name, check in checks:
        try:
            check()
        except CheckFailure as failure:
            print("FAIL %s: %s" % (name, failure))
            failures += 1
        except Exception:
            print("FAIL %s: crashed" % name)
            traceback.print_exc()
            failures += 1
        else:
            print("pass %s" % name)
    print("%d of %d checks failed" % (failures, len(checks)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
