from dataclasses import dataclass

import numpy as np

from . import code
from .governor import Settings, effective_cap, lookup

MAGNITUDE_MAX = 15


def saturate(values, bits):
    low = -(1 << (bits - 1))
    return np.clip(values, low, -low - 1)


def offset_magnitude(q):
    return np.minimum(np.maximum(np.abs(q) - 1, 0), MAGNITUDE_MAX)


def hard_decisions(posteriors):
    return (np.asarray(posteriors) < 0).astype(np.uint8)


@dataclass
class CheckValues:
    min1: np.ndarray
    min2: np.ndarray
    position: np.ndarray
    sign_product: np.ndarray
    edge_signs: np.ndarray


@dataclass
class Result:
    posteriors: np.ndarray
    iterations: int
    clean: bool
    weight: int
    cap: int
    depth: int
    estimate: int
    weight_bin: int
    estimate_bin: int

    @property
    def hard(self):
        return hard_decisions(self.posteriors)

    def status_fields(self):
        return dict(iterations=self.iterations, cap=self.cap, depth=self.depth, clean=int(self.clean),
                    weight=self.weight, estimate=self.estimate, weight_bin=self.weight_bin,
                    estimate_bin=self.estimate_bin)


class LayeredDecoder:
    def __init__(self, base=code.BASE_SHIFTS, position_bits=5):
        code.check_base(base)
        self.base = base
        self.position_mask = (1 << position_bits) - 1
        lane = np.arange(code.CIRCULANT)
        self.columns = []
        self.bit_index = []
        for edges in code.layer_edges(base):
            self.columns.append(np.array([column for column, _ in edges])[:, None])
            self.bit_index.append(np.array([(lane + shift) % code.CIRCULANT for _, shift in edges]))
        self.edge_index = np.arange(code.ROW_EDGES)[:, None]

    def messages(self, check):
        magnitude = np.where(self.edge_index == check.position, check.min2, check.min1)
        negative = check.sign_product ^ check.edge_signs
        return np.where(negative == 1, -magnitude, magnitude)

    def layer(self, posteriors, layer, previous):
        columns = self.columns[layer]
        bits = self.bit_index[layer]
        p = posteriors[columns, bits]

        r_old = 0 if previous is None else self.messages(previous)
        q = saturate(p - r_old, 8)
        magnitude = offset_magnitude(q)
        signs = (q < 0).astype(np.int64)

        # first pass: argmin returns the earliest edge, so ties keep the earlier edge
        position = np.argmin(magnitude, axis=0)
        ordered = np.partition(magnitude, 1, axis=0)
        check = CheckValues(
            min1=ordered[0],
            min2=ordered[1],
            position=position & self.position_mask,
            sign_product=np.bitwise_xor.reduce(signs, axis=0),
            edge_signs=signs,
        )

        # second pass
        posteriors[columns, bits] = saturate(q + self.messages(check), 8)
        return check, position

    def iterate(self, posteriors, checks, observer=None):
        for layer in range(code.BLOCK_ROWS):
            checks[layer], position = self.layer(posteriors, layer, checks[layer])
            if observer is not None:
                observer(position, posteriors)

    def decode(self, llr, settings=None, observer=None):
        settings = settings or Settings()
        posteriors = np.array(llr, dtype=np.int64).reshape(code.BLOCK_COLUMNS, code.CIRCULANT)
        if posteriors.min() < -32 or posteriors.max() > 31:
            raise ValueError("input LLR outside 6 bits")
        checks = [None] * code.BLOCK_ROWS
        cap = effective_cap(settings.default_cap)
        iterations = 0
        while True:
            self.iterate(posteriors, checks, observer)
            iterations += 1
            flags = code.syndrome(hard_decisions(posteriors), self.base)
            clean = not flags.any()

            if iterations == 1:
                weight = int(flags.sum())
                governor = lookup(settings, weight)
                if clean or iterations == cap:
                    break
                # a looked-up cap of 1 abandons iteration 2 before it writes, so the iteration-1 result stands
                cap = governor.cap
                if cap == 1:
                    break
            elif clean or iterations == cap:
                break

        return Result(posteriors, iterations, clean, weight, cap, governor.depth, settings.estimate,
                      governor.weight_bin, governor.estimate_bin)
