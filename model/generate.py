import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import channel, code, interface
from .decoder import LayeredDecoder
from .governor import Settings, bin_of, entry

COMMAND = "python3 -m model.generate tests/cases"

WORKLOAD_EBN0 = 3.9
CAP1_EBN0 = 3.75
CAP15_EBN0 = 2.5
EDGE16_EBN0 = 4.0
GOVERNOR_EBN0 = (6.0, 4.75, 4.5, 4.25, 4.0, 3.75, 3.5, 3.0)

GOVERNOR_ESTIMATE = 100
GOVERNOR_ESTIMATE_THRESHOLDS = (16, 40, 64, 90, 100, 160, 250)
GOVERNOR_DEFAULT_CAP = 6
GOVERNOR_CAPS = (3, 0, 1, 2, 4, 6, 10, 15)
TABLE_B_CAPS = (9, 5, 3, 0, 1, 15, 2, 4)
CAP0_EBN0 = (4.5, 4.0, 3.5, 3.0, 2.5, 2.0, 1.5, 1.0)
# codeword bit, parity column sent with the wrong sign, LLR of the other columns, LLR of that column
CLAMP_WORDS = ((0, 21, 31, -30), (1, 23, -31, 29))


class GenerationError(RuntimeError):
    pass


@dataclass
class Codeword:
    bits: np.ndarray
    llr: np.ndarray
    result: object = None

    @property
    def failed(self):
        return not self.result.clean


@dataclass
class VectorSet:
    name: str
    settings: Settings
    codewords: list
    configuration: str
    notes: list

    @property
    def mean_iterations(self):
        return float(np.mean([word.result.iterations for word in self.codewords]))


def draw(rng, ebn0):
    bits = channel.random_codeword(rng)
    return Codeword(bits, channel.transmit(bits, ebn0, rng))


def decode_all(decoder, codewords, settings):
    for word in codewords:
        word.result = decoder.decode(word.llr, settings)
    return codewords


def require(condition, message):
    if not condition:
        raise GenerationError(message)


# sets

def workload(decoder):
    rng = np.random.default_rng(1001)
    settings = Settings()
    words = decode_all(decoder, [draw(rng, WORKLOAD_EBN0) for _ in range(24)], settings)
    vectors = VectorSet("workload", settings, words, "reset values",
                        ["Eb/N0 %.2f dB, reset configuration" % WORKLOAD_EBN0])
    failures = sum(word.failed for word in words)
    require(vectors.mean_iterations >= 3.0, "workload mean iterations below 3.0")
    require(failures <= 2, "workload has %d failures" % failures)
    return vectors


def clean(decoder):
    rng = np.random.default_rng(1002)
    settings = Settings()
    zero = code.encode(np.zeros(code.INFO_BITS, dtype=np.uint8))
    words = [Codeword(zero, channel.transmit(zero, None, rng))]
    words += [draw(rng, None) for _ in range(3)]
    decode_all(decoder, words, settings)
    require(all(word.result.iterations == 1 and word.result.clean for word in words),
            "a noise-free codeword took more than one iteration")
    return VectorSet("clean", settings, words, "reset values", ["noise-free, reset configuration"])


def cap1(decoder):
    rng = np.random.default_rng(1003)
    table = tuple(tuple(entry(1, weight_bin + 8) for _ in range(8)) for weight_bin in range(8))
    settings = Settings(table=table)
    words = []
    while len(words) < 4:
        word = draw(rng, CAP1_EBN0)
        uncapped = decoder.decode(word.llr, Settings())
        if uncapped.iterations > 2 and uncapped.clean:
            words.append(word)
    decode_all(decoder, words, settings)

    # the result must equal a plain stop after iteration 1
    one = Settings(default_cap=1)
    for word in words:
        reference = decoder.decode(word.llr, one)
        require(word.result.iterations == 1 and word.result.cap == 1, "cap1 codeword ran on")
        require(np.array_equal(word.result.posteriors, reference.posteriors), "cap1 result is not iteration 1")
    return VectorSet("cap1", settings, words, "every entry cap 1",
                     ["Eb/N0 %.2f dB, every table entry cap 1, default cap 8" % CAP1_EBN0,
                      "each codeword needs more than two iterations under the reset configuration"])


def cap15(decoder):
    rng = np.random.default_rng(1004)
    table = tuple((entry(15, 10),) * 8 for _ in range(8))
    settings = Settings(table=table)
    words = decode_all(decoder, [draw(rng, CAP15_EBN0) for _ in range(3)], settings)
    capped = sum(word.result.iterations == 15 and word.failed for word in words)
    require(capped >= 2, "only %d cap15 codewords reach the cap unsolved" % capped)
    return VectorSet("cap15", settings, words, "every entry cap 15",
                     ["Eb/N0 %.2f dB, every table entry cap 15" % CAP15_EBN0])


def first_divergence(word, settings):
    traces = []
    for bits in (5, 4):
        positions = []
        posteriors = []

        def observer(position, posterior_words):
            positions.append(position.copy())
            posteriors.append(posterior_words.copy())
        LayeredDecoder(position_bits=bits).decode(word.llr, settings, observer)
        traces.append((positions, posteriors))

    (positions, full), (_, short) = traces
    for visit, (left, right) in enumerate(zip(full, short)):
        if not np.array_equal(left, right):
            lanes = np.flatnonzero(positions[visit] >= 16)
            iteration, layer = divmod(visit, code.BLOCK_ROWS)
            return dict(iteration=iteration + 1, layer=layer, lanes=lanes.tolist(),
                        edges=positions[visit][lanes].tolist())
    return None


def edge16(decoder):
    settings = Settings()
    short_decoder = LayeredDecoder(position_bits=4)
    words = []
    notes = ["Eb/N0 %.2f dB, reset configuration" % EDGE16_EBN0,
             "each codeword decodes differently when the first-minimum position keeps only 4 bits"]
    for seed in range(2000, 2100):
        rng = np.random.default_rng(seed)
        word = draw(rng, EDGE16_EBN0)
        word.result = decoder.decode(word.llr, settings)
        short = short_decoder.decode(word.llr, settings)
        if not word.result.clean:
            continue
        if interface.hd_beats(short.hard) == interface.hd_beats(word.result.hard):
            continue
        divergence = first_divergence(word, settings)
        require(divergence and divergence["lanes"], "edge16 divergence without a position of 16 or 17")
        words.append(word)
        notes.append("codeword %d (seed %d): with 4 bits, %d iterations, clean %d, first different in "
                     "iteration %d layer %d, where lanes %s hold the minimum at edges %s"
                     % (len(words) - 1, seed, short.iterations, short.clean, divergence["iteration"],
                        divergence["layer"], divergence["lanes"][:4], divergence["edges"][:4]))
        if len(words) == 2:
            return VectorSet("edge16", settings, words, "reset values", notes)
    raise GenerationError("no edge16 codeword in the seed range")


def governor_sets(decoder):
    rng = np.random.default_rng(1005)
    words = []
    weights = set()
    for ebn0 in GOVERNOR_EBN0:
        while True:
            word = draw(rng, ebn0)
            weight = decoder.decode(word.llr, Settings()).weight
            if weight not in weights:
                break
        weights.add(weight)
        words.append(word)
    require(0 in weights, "no governor codeword is clean after iteration 1")

    # thresholds put the codewords in bins 0 to 7, some exactly at a threshold
    ordered = sorted(weights)
    thresholds = []
    for index in range(7):
        low, high = ordered[index], ordered[index + 1]
        thresholds.append(high if index % 2 == 0 else (low + high) // 2 + 1)

    held_bin = bin_of(GOVERNOR_ESTIMATE, GOVERNOR_ESTIMATE_THRESHOLDS)
    sets = []
    for name, caps, depth_step, label in (("governor", GOVERNOR_CAPS, 1, "first table"),
                                          ("table_b", TABLE_B_CAPS, 3, "second table")):
        table = tuple(tuple(entry(caps[weight_bin], (depth_step * weight_bin + 2 * estimate_bin + 1) % 16)
                            for estimate_bin in range(8)) for weight_bin in range(8))
        settings = Settings(default_cap=GOVERNOR_DEFAULT_CAP, weight_thresholds=tuple(thresholds),
                            estimate_thresholds=GOVERNOR_ESTIMATE_THRESHOLDS, table=table,
                            estimate=GOVERNOR_ESTIMATE)
        copies = [Codeword(word.bits, word.llr) for word in words]
        decode_all(decoder, copies, settings)
        bins = sorted(word.result.weight_bin for word in copies)
        require(bins == list(range(8)), "%s codewords do not cover the eight weight bins" % name)
        require(all(word.result.estimate_bin == held_bin for word in copies), "estimate bin mismatch")
        notes = ["Eb/N0 from %.2f to %.2f dB, one codeword each" % (max(GOVERNOR_EBN0), min(GOVERNOR_EBN0)),
                 "table caps by weight bin %s, default cap %d, estimate %d in bin %d"
                 % (list(caps), GOVERNOR_DEFAULT_CAP, GOVERNOR_ESTIMATE, held_bin)]
        sets.append(VectorSet(name, settings, copies, "thresholds, estimate, " + label, notes))

    changed = sum(interface.output_beats(a.result) != interface.output_beats(b.result)
                  for a, b in zip(sets[0].codewords, sets[1].codewords))
    require(changed >= 6, "table_b changes only %d outputs" % changed)
    return sets


def cap0(decoder):
    rng = np.random.default_rng(1006)
    settings = Settings(default_cap=0)
    words = []
    weights = set()
    for ebn0 in CAP0_EBN0:
        while True:
            word = draw(rng, ebn0)
            uncapped = decoder.decode(word.llr, Settings())
            if uncapped.iterations > 1 and uncapped.weight not in weights:
                break
        weights.add(uncapped.weight)
        words.append(word)
    decode_all(decoder, words, settings)
    require(all(word.result.iterations == 1 and word.result.cap == 1 for word in words),
            "a cap0 codeword ran past iteration 1")
    return VectorSet("cap0", settings, words, "default cap 0",
                     ["Eb/N0 from %.2f to %.2f dB, one codeword each" % (max(CAP0_EBN0), min(CAP0_EBN0)),
                      "default cap 0, which acts as 1, and the reset table, whose cap of 8 would let each run on",
                      "each codeword has a different nonzero weight after iteration 1"])


def clamp(decoder):
    settings = Settings()
    words = []
    for bit, column, strong, wrong in CLAMP_WORDS:
        bits = np.full((code.BLOCK_COLUMNS, code.CIRCULANT), bit, dtype=np.uint8)
        llr = np.full((code.BLOCK_COLUMNS, code.CIRCULANT), strong, dtype=np.int64)
        llr[column] = wrong
        words.append(Codeword(bits, llr.reshape(-1)))
    require(not code.syndrome(words[-1].bits).any(), "the all-ones word is not a codeword")
    decode_all(decoder, words, settings)

    # the wrong column ends iteration 1 one step short of a wrong decision
    for word, (bit, column, _, _) in zip(words, CLAMP_WORDS):
        require(word.result.iterations == 1 and word.result.clean, "clamp codeword did not decode in one iteration")
        posteriors = word.result.posteriors.reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
        require((posteriors[column] == -bit).all(), "clamp column does not end at %d" % -bit)
    return VectorSet("clamp", settings, words, "reset values",
                     ["the zero codeword with LLRs of 31 and column 21 at -30, and the all-ones codeword with "
                      "LLRs of -31 and column 23 at 29",
                      "every check of a layer sees the same magnitudes, most of them clamped at 15"])


# files

def write_set(directory, vectors):
    llr_lines = []
    hd_lines = []
    for word in vectors.codewords:
        llr_lines += ["%096x" % beat for beat in interface.llr_beats(word.llr)]
        hd_lines += ["%016x" % beat for beat in interface.output_beats(word.result)]

    writes = vectors.settings.writes()
    cfg_lines = ["%011x" % len(writes)] + ["%03x%08x" % (address, data) for address, data in writes]

    text = ["# made by %s" % COMMAND]
    text += ["# %s" % note for note in vectors.notes]
    text.append("# codeword iterations clean weight cap depth estimate weight_bin estimate_bin wrong_bits")
    for index, word in enumerate(vectors.codewords):
        result = word.result
        wrong = int((result.hard != word.bits).sum())
        text.append("%d %d %d %d %d %d %d %d %d %d" % (
            index, result.iterations, result.clean, result.weight, result.cap, result.depth,
            result.estimate, result.weight_bin, result.estimate_bin, wrong))
    text.append("mean_iterations %.4f" % vectors.mean_iterations)

    for suffix, lines in (("llr", llr_lines), ("hd", hd_lines), ("cfg", cfg_lines), ("txt", text)):
        (directory / ("%s.%s" % (vectors.name, suffix))).write_text("\n".join(lines) + "\n")


def summary_rows(all_sets):
    rows = []
    for vectors in all_sets:
        results = [word.result for word in vectors.codewords]
        rows.append(dict(
            name=vectors.name,
            count=len(results),
            mean="%.3f" % vectors.mean_iterations,
            unsolved=sum(not result.clean for result in results),
            iterations=" ".join(str(result.iterations) for result in results),
            caps=" ".join(str(result.cap) for result in results),
            depths=" ".join(str(result.depth) for result in results),
            bins=" ".join(str(result.weight_bin) for result in results),
            cycles=sum(24 + 151 * result.iterations for result in results),
            configuration=vectors.configuration,
        ))
    return rows


def layout(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    return [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [headings] + rows], widths


def print_summary(rows):
    headings = ("set", "codewords", "mean", "unsolved", "iterations", "caps", "depths", "weight bins")
    keys = ("name", "count", "mean", "unsolved", "iterations", "caps", "depths", "bins")
    lines, _ = layout(headings, [[row[key] for key in keys] for row in rows])
    print("\n".join(lines))


def write_readme(directory, rows):
    headings = ("Set", "Codewords", "Configuration", "Mean iterations", "Unsolved", "Decode cycles")
    keys = ("name", "count", "configuration", "mean", "unsolved", "cycles")
    lines, widths = layout(headings, [[row[key] for key in keys] for row in rows])
    rule = " ".join("=" * width for width in widths)
    table = [rule, lines[0], rule] + lines[1:] + [rule]
    text = README.format(command=COMMAND, scale=channel.SCALE, table="\n".join("   " + line for line in table))
    (directory / "README.rst").write_text(text)


README = """\
Test vectors
============

Every file in this folder is made by ``{command}`` from the repository root.
The command must be run again after any change to the model.
The codewords are drawn from seeded generators, so the files repeat exactly.

A codeword is sent through an AWGN channel with BPSK symbols, and each QPSK quadrature counts as one BPSK symbol at the same Eb/N0.
The received sample, with the symbols at +1 and -1, is multiplied by {scale}, rounded to the nearest integer and saturated to the 6-bit range of -32 to 31.

Files
-----

.. table:: Files of a set

   ========= ==================================================================================
   File      Contents
   ========= ==================================================================================
   NAME.llr  24 lines for each codeword, each llr_data[383:0] of one beat in 96 hex digits
   NAME.hd   21 lines for each codeword, each hd_data[63:0] of one expected beat in 16 hex digits
   NAME.cfg  the count of the lines that follow, then one write a line as address and data
   NAME.txt  the model's status for each codeword, then the mean iterations of the set
   ========= ==================================================================================

A .cfg line holds 11 hex digits, the 12-bit byte offset followed by the 32-bit data.
The offset FFF stands for no register, and the testbench drives chain_w_estimate to data[7:0] with chain_w_valid for one transfer.
Every .cfg writes all configuration registers, so a set does not depend on the set before it.

A .txt line holds the codeword number, iterations, syndrome clean, weight after iteration 1, cap, depth request, estimate, weight bin, estimate bin and the number of decoded bits that differ from the codeword sent.

The .llr files hold whole codewords only.
After a core reset the ingress drops beats up to and including the first one with llr_last, so the testbench must send one such beat before the first codeword of a run.

Sets
----

The decode cycles are 24 + 151 n summed over the codewords of a set, where n is the iteration count.

.. table:: Sets

{table}

The cap of a codeword that stops after iteration 1 is the default cap, because the lookup comes into force only in iteration 2.
The edge16 codewords decode differently when the position of the first minimum is cut to 4 bits, and edge16.txt names the first layer visit at which the two results part.
The governor and table_b sets hold the same codewords and thresholds and differ in the table.
Every cap0 codeword stops after iteration 1, because a default cap of 0 acts as 1, and its hard decisions do not depend on the thresholds, the table or the estimate.
The clamp codewords have the same LLR on every bit of a block column, so every check lane sees the same values.
The parity column sent with the wrong sign ends iteration 1 at a posterior of 0 (zero codeword) or -1 (all-ones codeword), so a clamped magnitude below 15 in any one lane, for a positive Q in the first and a negative Q in the second, leaves a wrong decision and a second iteration.
"""


def generate(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    decoder = LayeredDecoder()
    all_sets = [workload(decoder), clean(decoder), cap1(decoder), cap15(decoder), edge16(decoder)]
    all_sets += governor_sets(decoder)
    all_sets += [cap0(decoder), clamp(decoder)]
    for vectors in all_sets:
        write_set(directory, vectors)
    rows = summary_rows(all_sets)
    write_readme(directory, rows)
    print_summary(rows)
    return all_sets


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 -m model.generate DIRECTORY", file=sys.stderr)
        return 2
    try:
        generate(arguments[0])
    except GenerationError as error:
        print("generation failed: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
