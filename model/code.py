import numpy as np

CIRCULANT = 64
BLOCK_ROWS = 4
BLOCK_COLUMNS = 24
INFO_COLUMNS = 20
ROW_EDGES = 18
BITS = CIRCULANT * BLOCK_COLUMNS
INFO_BITS = CIRCULANT * INFO_COLUMNS
CHECKS = CIRCULANT * BLOCK_ROWS

ZERO = -1

BASE_SHIFTS = (
    (2, 3, 5, 7, 11, -1, 13, 17, 19, -1, 23, 29, 31, -1, 37, 41, 43, -1, 47, 53, 1, 0, -1, -1),
    (59, 61, 3, 9, 15, 19, -1, 25, 33, 37, -1, 39, 43, 45, -1, 63, 3, 9, -1, 21, -1, 0, 0, -1),
    (23, 29, 39, -1, 53, 63, 1, -1, 19, 31, 35, -1, 41, 47, 59, -1, 7, 15, 21, -1, 0, -1, 0, 0),
    (25, 37, 51, 55, -1, 57, 11, 27, -1, 29, 39, 47, -1, 63, 13, 35, -1, 37, 49, 1, 1, -1, -1, 0),
)


class FourCycleError(ValueError):
    pass


def primes():
    found = []
    candidate = 2
    while True:
        if all(candidate % p for p in found if p * p <= candidate):
            found.append(candidate)
            yield candidate
        candidate += 1


def four_cycles(base):
    rows = len(base)
    columns = len(base[0])
    cycles = []
    for a in range(rows):
        for b in range(a + 1, rows):
            for c in range(columns):
                for d in range(c + 1, columns):
                    corners = (base[a][c], base[a][d], base[b][c], base[b][d])
                    if ZERO in corners:
                        continue
                    if (base[a][c] - base[a][d] + base[b][d] - base[b][c]) % CIRCULANT == 0:
                        cycles.append((a, b, c, d))
    return cycles


def check_base(base):
    if len(base) != BLOCK_ROWS or any(len(row) != BLOCK_COLUMNS for row in base):
        raise ValueError("base matrix must be %d by %d" % (BLOCK_ROWS, BLOCK_COLUMNS))
    for row in base:
        for shift in row:
            if shift != ZERO and not 0 <= shift < CIRCULANT:
                raise ValueError("shift %d out of range" % shift)
        if sum(shift != ZERO for shift in row) != ROW_EDGES:
            raise ValueError("block row without %d nonzero blocks" % ROW_EDGES)
    cycles = four_cycles(base)
    if cycles:
        raise FourCycleError("4-cycle at rows %d, %d and columns %d, %d" % cycles[0])


def construct_base():
    base = [[ZERO] * BLOCK_COLUMNS for _ in range(BLOCK_ROWS)]

    # parity part
    base[0][20] = 1
    base[2][20] = 0
    base[3][20] = 1
    for column in (21, 22, 23):
        base[column - 21][column] = 0
        base[column - 20][column] = 0

    # zero pattern of the information part
    present = [[True] * INFO_COLUMNS for _ in range(BLOCK_ROWS)]
    for column in range(3, INFO_COLUMNS):
        present[(column - 1) % BLOCK_ROWS][column] = False

    # prime shifts, skipping any that close a 4-cycle
    skipped = []
    used = []
    source = primes()
    for row in range(BLOCK_ROWS):
        for column in range(INFO_COLUMNS):
            if not present[row][column]:
                continue
            while True:
                prime = next(source)
                base[row][column] = prime % CIRCULANT
                if closes_cycle(base, row, column):
                    skipped.append(prime)
                    continue
                used.append(prime)
                break
    return tuple(tuple(row) for row in base), used, skipped


def closes_cycle(base, row, column):
    for other_row in range(BLOCK_ROWS):
        if other_row == row or base[other_row][column] == ZERO:
            continue
        for other_column in range(BLOCK_COLUMNS):
            if other_column == column:
                continue
            if base[row][other_column] == ZERO or base[other_row][other_column] == ZERO:
                continue
            total = (base[row][column] - base[row][other_column]
                     + base[other_row][other_column] - base[other_row][column])
            if total % CIRCULANT == 0:
                return True
    return False


def layer_edges(base=BASE_SHIFTS):
    return [[(column, shift) for column, shift in enumerate(row) if shift != ZERO] for row in base]


def expand(base=BASE_SHIFTS):
    check_base(base)
    matrix = np.zeros((CHECKS, BITS), dtype=np.uint8)
    lane = np.arange(CIRCULANT)
    for row, edges in enumerate(layer_edges(base)):
        for column, shift in edges:
            matrix[row * CIRCULANT + lane, column * CIRCULANT + (lane + shift) % CIRCULANT] = 1
    return matrix


def rotate(word, shift):
    # bit i of the result is bit (i + shift) mod 64 of the word
    return np.roll(word, -shift, axis=-1)


def syndrome(bits, base=BASE_SHIFTS):
    words = np.asarray(bits, dtype=np.uint8).reshape(BLOCK_COLUMNS, CIRCULANT)
    flags = np.zeros((BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
    for row, edges in enumerate(layer_edges(base)):
        for column, shift in edges:
            flags[row] ^= rotate(words[column], shift)
    return flags


def encode(info_bits):
    info = np.asarray(info_bits, dtype=np.uint8).reshape(INFO_COLUMNS, CIRCULANT)
    lambdas = np.zeros((BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
    for row in range(BLOCK_ROWS):
        for column in range(INFO_COLUMNS):
            if BASE_SHIFTS[row][column] != ZERO:
                lambdas[row] ^= rotate(info[column], BASE_SHIFTS[row][column])

    # dual diagonal solved directly
    p20 = lambdas[0] ^ lambdas[1] ^ lambdas[2] ^ lambdas[3]
    p21 = lambdas[0] ^ rotate(p20, 1)
    p22 = lambdas[1] ^ p21
    p23 = lambdas[2] ^ p20 ^ p22
    return np.concatenate([info, np.stack([p20, p21, p22, p23])])
