import functools

import numpy as np

BLOCK_BITS = 128
COLUMN_BLOCKS = 256
ROW_BLOCKS = 4
CODEWORD_BITS = BLOCK_BITS * COLUMN_BLOCKS
SYNDROME_BITS = BLOCK_BITS * ROW_BLOCKS

SHIFT_A = (27, 41, 100, 94)
SHIFT_B = (125, 7, 120, 11)
SHIFT_C = (40, 17, 17, 40)
STEP_BLOCKS = 64

# the law before the step every 64 blocks, kept for comparison
OLD_SHIFT_C = (40, 91, 109, 126)
OLD_STEP_BLOCKS = 128

PARITY_BLOCKS = (190, 191, 254, 255)
PARITY_BITS = np.concatenate([np.arange(BLOCK_BITS * j, BLOCK_BITS * (j + 1)) for j in PARITY_BLOCKS])
MESSAGE_BITS = np.setdiff1d(np.arange(CODEWORD_BITS), PARITY_BITS)


def shift_table(a=SHIFT_A, b=SHIFT_B, c=SHIFT_C, step_blocks=STEP_BLOCKS):
    block = np.arange(COLUMN_BLOCKS)[:, None]
    return (np.array(a) * block + np.array(b) + np.array(c) * (block // step_blocks)) % BLOCK_BITS


def old_shift_table():
    return shift_table(c=OLD_SHIFT_C, step_blocks=OLD_STEP_BLOCKS)


def turn_amounts(a=SHIFT_A, c=SHIFT_C, step_blocks=STEP_BLOCKS):
    """Syndrome turns per row block: one block, one block across a step, the wrap to
    block 0, and the same for a beat of two blocks."""
    steps = COLUMN_BLOCKS // step_blocks - 1
    table = {}
    for name, blocks, extra in (
        ("STEP", 1, 0), ("STEP_UP", 1, 1), ("STEP_DOWN", 1, -steps),
        ("PAIR", 2, 0), ("PAIR_UP", 2, 1), ("PAIR_DOWN", 2, -steps),
    ):
        table[name] = tuple((blocks * ar + extra * cr) % BLOCK_BITS for ar, cr in zip(a, c))
    return table


def check_rows(shifts):
    # syndrome index 128 r + x of each check, one row per codeword bit 128 j + i
    bit = np.arange(BLOCK_BITS)[None, :, None]
    rows = (bit + shifts[:, None, :]) % BLOCK_BITS + BLOCK_BITS * np.arange(ROW_BLOCKS)
    return rows.reshape(CODEWORD_BITS, ROW_BLOCKS)


SHIFTS = shift_table()
CHECK_ROWS = check_rows(SHIFTS)


def syndrome(word, rows=CHECK_ROWS):
    hits = rows[np.flatnonzero(word)].ravel()
    return (np.bincount(hits, minlength=SYNDROME_BITS) & 1).astype(np.uint8)


def sharing_bit(bit, block, row_block):
    """The bit of column block `block` that shares bit `bit`'s check in row block `row_block`."""
    column = bit // BLOCK_BITS
    offset = SHIFTS[column, row_block] - SHIFTS[block, row_block]
    return BLOCK_BITS * block + int((bit % BLOCK_BITS + offset) % BLOCK_BITS)


def sharing_blocks(shifts=SHIFTS):
    """Block pairs j < k whose columns share two checks, with the two row blocks."""
    found = []
    for block in range(COLUMN_BLOCKS):
        for other in range(block + 1, COLUMN_BLOCKS):
            offsets = (shifts[block] - shifts[other]) % BLOCK_BITS
            for first in range(ROW_BLOCKS):
                for second in range(first + 1, ROW_BLOCKS):
                    if offsets[first] == offsets[second]:
                        found.append((block, other, (first, second)))
    return found


def parity_check_matrix(rows=CHECK_ROWS):
    matrix = np.zeros((SYNDROME_BITS, rows.shape[0]), np.uint8)
    matrix[rows, np.arange(rows.shape[0])[:, None]] = 1
    return matrix


def columns_distinct(rows=CHECK_ROWS):
    # a column has one check per row block, so its four row indices identify it
    keys = rows.astype(np.int64) @ (SYNDROME_BITS ** np.arange(ROW_BLOCKS, dtype=np.int64))
    return np.unique(keys).size == rows.shape[0]


def gf2_reduce(matrix, pivot_columns=None):
    """Gauss-Jordan elimination over GF(2), pivots taken in increasing column order.

    Only the first pivot_columns columns are searched for pivots, so an identity
    appended on the right records the row operations.
    """
    height, width = matrix.shape
    if pivot_columns is None:
        pivot_columns = width
    rows = np.packbits(matrix.astype(bool), axis=1, bitorder="little")
    pivots = []
    for column in range(pivot_columns):
        byte, bit = divmod(column, 8)
        ones = (rows[:, byte] >> bit) & 1
        top = len(pivots)
        candidates = np.flatnonzero(ones[top:])
        if candidates.size == 0:
            continue
        pick = top + candidates[0]
        rows[[top, pick]] = rows[[pick, top]]
        ones[[top, pick]] = ones[[pick, top]]
        ones[top] = 0
        rows[ones.astype(bool)] ^= rows[top]
        pivots.append(column)
        if len(pivots) == height:
            break
    reduced = np.unpackbits(rows, axis=1, count=width, bitorder="little")
    return reduced, pivots


def gf2_rank(matrix):
    return len(gf2_reduce(matrix)[1])


def parity_matrix(rows=CHECK_ROWS):
    matrix = np.zeros((SYNDROME_BITS, PARITY_BITS.size), np.uint8)
    matrix[rows[PARITY_BITS], np.arange(PARITY_BITS.size)[:, None]] = 1
    return matrix


class Encoder:
    def __init__(self, rows=CHECK_ROWS):
        self.rows = rows
        size = PARITY_BITS.size
        system = np.hstack([parity_matrix(rows), np.eye(SYNDROME_BITS, dtype=np.uint8)])
        reduced, self.pivots = gf2_reduce(system, pivot_columns=size)
        self.rank = len(self.pivots)
        self.transform = reduced[:, size:].astype(np.int32)
        self.free = [bit for bit in range(size) if bit not in set(self.pivots)]
        self.free_bits = PARITY_BITS[self.free]

    def encode(self, message):
        message = np.asarray(message, dtype=np.uint8)
        if message.shape != MESSAGE_BITS.shape:
            raise ValueError(f"message has {message.size} bits, expected {MESSAGE_BITS.size}")
        word = np.zeros(CODEWORD_BITS, np.uint8)
        word[MESSAGE_BITS] = message
        solution = (self.transform @ syndrome(word, self.rows)) & 1
        # rows past the rank are the consistency conditions of the parity system
        if solution[self.rank:].any():
            raise ArithmeticError("parity system has no solution")
        word[PARITY_BITS[self.pivots]] = solution[: self.rank]
        return word


@functools.lru_cache(maxsize=1)
def encoder():
    return Encoder()


def encode(message):
    return encoder().encode(message)


def message_length():
    return CODEWORD_BITS - gf2_rank(parity_check_matrix())


def main():
    matrix = parity_check_matrix()
    rank = gf2_rank(matrix)
    print(f"columns distinct: {columns_distinct()}")
    print(f"rank(H): {rank}")
    print(f"rank of parity blocks {PARITY_BLOCKS}: {encoder().rank}")
    print(f"code dimension: {CODEWORD_BITS - rank}")
    print(f"message bits carried by the encoder: {MESSAGE_BITS.size}")
    print(f"parity bits without a pivot (held at 0): {encoder().free_bits.tolist()}")
    print(f"shift steps every {STEP_BLOCKS} blocks, turn amounts per row block:")
    for name, amounts in turn_amounts().items():
        print(f"  {name:10s} {amounts}")


if __name__ == "__main__":
    main()
