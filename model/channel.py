import numpy as np

from . import code

RATE = code.INFO_BITS / code.BITS

# one LLR step is 1/16 of the BPSK amplitude, so a noise-free bit reads +16 or -16.
# min-sum needs no noise estimate, so the step stays fixed at every Eb/N0.
SCALE = 16


def noise_sigma(ebn0_db):
    # each QPSK quadrature carries one bit, so it behaves as BPSK at the same Eb/N0
    return np.sqrt(1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0)))


def quantise(samples):
    return np.clip(np.floor(samples * SCALE + 0.5), -32, 31).astype(np.int64)


def transmit(bits, ebn0_db, rng):
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    if ebn0_db is None:
        return quantise(symbols)
    return quantise(symbols + noise_sigma(ebn0_db) * rng.standard_normal(symbols.shape))


def random_codeword(rng):
    return code.encode(rng.integers(0, 2, code.INFO_BITS, dtype=np.uint8))
