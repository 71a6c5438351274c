from collections import deque
from dataclasses import dataclass

import numpy as np

from model import code

THRESHOLD_RANGE = range(1, 5)
LIMIT_RANGE = range(1, 16)


def block_rows(rows):
    # check rows of block j as [j, r, i]
    return np.ascontiguousarray(rows.reshape(code.COLUMN_BLOCKS, code.BLOCK_BITS, code.ROW_BLOCKS).transpose(0, 2, 1))


BLOCK_ROWS = block_rows(code.CHECK_ROWS)


@dataclass
class Result:
    converged: bool
    iterations: int
    word: np.ndarray

    @property
    def failed(self):
        return not self.converged


def decode(word, threshold_first=4, threshold_later=3, iteration_limit=8, lag=2, rows=None):
    """Bit-flipping decode in the lane's block order.

    lag counts blocks from a decision to the first decision that sees its flips. The
    lane has lag 2; other values exist only to show that the schedule is observable.
    rows gives the check rows of another shift law, as code.check_rows returns them.
    """
    if threshold_first not in THRESHOLD_RANGE or threshold_later not in THRESHOLD_RANGE:
        raise ValueError("thresholds must be 1 to 4")
    if iteration_limit not in LIMIT_RANGE:
        raise ValueError("iteration limit must be 1 to 15")
    if lag < 1:
        raise ValueError("lag must be at least 1")

    if rows is None:
        rows, blocks = code.CHECK_ROWS, BLOCK_ROWS
    else:
        blocks = block_rows(rows)

    word = np.array(word, dtype=np.uint8).reshape(code.COLUMN_BLOCKS, code.BLOCK_BITS)
    syndrome = code.syndrome(word.ravel(), rows)
    if not syndrome.any():
        return Result(True, 0, word.ravel())

    for iteration in range(1, iteration_limit + 1):
        threshold = threshold_first if iteration == 1 else threshold_later
        pending = deque()
        for block in range(code.COLUMN_BLOCKS):
            while pending and pending[0][0] <= block - lag:
                syndrome[pending.popleft()[1]] ^= 1
            checks = blocks[block]
            flips = syndrome[checks].sum(axis=0) >= threshold
            if flips.any():
                word[block] ^= flips
                pending.append((block, checks[:, flips]))

        # pipeline drains at the iteration end
        while pending:
            syndrome[pending.popleft()[1]] ^= 1
        if not syndrome.any():
            return Result(True, iteration, word.ravel())

    return Result(False, iteration_limit, word.ravel())


def residual(errors, **settings):
    """Bits still wrong after decoding the error pattern (bit indices) on any codeword."""
    word = np.zeros(code.CODEWORD_BITS, np.uint8)
    word[list(errors)] ^= 1
    result = decode(word, **settings)
    return result, np.flatnonzero(result.word)
