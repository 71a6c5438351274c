import argparse
import multiprocessing
import subprocess
import tempfile
import time
from pathlib import Path

import numpy as np

from model import code, decoder

SEED = 9157
WEIGHTS = (8, 16, 32)
PROCESSES = 4
SIX_SOURCE = Path(__file__).resolve().parent / "weight_six.c"


def relative_rows(shifts):
    # row of each block's bit in row blocks 1 to 3, relative to its row-0 check
    return (shifts[:, 1:] - shifts[:, :1]) % code.BLOCK_BITS


def pair_keys(shifts):
    """XOR of every pair of bits that share a row-0 check, as one key per pair.

    Pair (j, k, x) holds the bits of blocks j < k that check row x of row block 0, at
    index (pair number of (j, k)) * 128 + x. Row block 0 cancels, and each of the other
    three contributes its two rows (14 bits), or 0 where they coincide.
    """
    relative = relative_rows(shifts)
    first, second = np.triu_indices(code.COLUMN_BLOCKS, 1)
    x = np.arange(code.BLOCK_BITS)[None, :, None]
    low = (x + relative[first][:, None, :]) % code.BLOCK_BITS
    high = (x + relative[second][:, None, :]) % code.BLOCK_BITS
    parts = np.where(low == high, 0, np.minimum(low, high) * code.BLOCK_BITS + np.maximum(low, high))
    parts = parts.astype(np.int64)
    keys = parts[..., 0] | parts[..., 1] << 14 | parts[..., 2] << 28
    return keys.ravel(), first, second


def pair_bits(shifts, blocks, x):
    return [code.BLOCK_BITS * block + (x - int(shifts[block, 0])) % code.BLOCK_BITS for block in blocks]


def weight_four(shifts):
    """Every codeword of weight 4, as sorted bit tuples.

    The bits of a weight-4 codeword split into two pairs that share a row-0 check, and
    both pairs have the same XOR, so equal pair keys give exactly these codewords.
    """
    keys, first, second = pair_keys(shifts)
    order = np.argsort(keys, kind="stable")
    ordered = keys[order]
    starts = np.flatnonzero(np.r_[True, ordered[1:] != ordered[:-1]])
    sizes = np.diff(np.r_[starts, ordered.size])
    words = set()
    for start, size in zip(starts[sizes > 1], sizes[sizes > 1]):
        pairs = []
        for index in order[start : start + size]:
            pair, x = divmod(int(index), code.BLOCK_BITS)
            pairs.append(pair_bits(shifts, (int(first[pair]), int(second[pair])), x))
        for one in range(size):
            for other in range(one + 1, size):
                words.add(tuple(sorted(pairs[one] + pairs[other])))
    return sorted(words)


def half_block_family(step_blocks=code.OLD_STEP_BLOCKS):
    # (j, i), (j, i + 64), (j + 64, i), (j + 64, i + 64), both blocks below one step
    words = []
    for block in range(code.COLUMN_BLOCKS):
        if block % step_blocks >= step_blocks - 64:
            continue
        for bit in range(64):
            low, high = code.BLOCK_BITS * block + bit, code.BLOCK_BITS * (block + 64) + bit
            words.append((low, low + 64, high, high + 64))
    return words


def orbit_turn(bits, turn):
    # every block turned by the same amount, which maps codewords to codewords
    return tuple(sorted(bit - bit % code.BLOCK_BITS + (bit + turn) % code.BLOCK_BITS for bit in bits))


def orbit(bits):
    return min(orbit_turn(bits, turn) for turn in range(code.BLOCK_BITS))


def orbit_size(bits):
    return len({orbit_turn(bits, turn) for turn in range(code.BLOCK_BITS)})


def weight_six(shifts, folder):
    """Every codeword of weight 6, one per orbit, from the C search; also its hit count."""
    program = Path(folder) / "weight_six"
    subprocess.run(["cc", "-O2", "-fopenmp", "-o", str(program), str(SIX_SOURCE)], check=True)
    table = "\n".join(" ".join(str(int(value)) for value in row) for row in relative_rows(shifts))
    run = subprocess.run(
        [str(program)], input=table, capture_output=True, text=True, check=True,
        env={"OMP_NUM_THREADS": str(PROCESSES)},
    )
    orbits = set()
    hits = 0
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[0] == "four":
            raise ArithmeticError("the law has codewords of weight 4")
        hits += 1
        j0, j1, j2, j3, x2, third = (int(field) for field in fields[1:])
        blocks, x3 = divmod(third, code.BLOCK_BITS)
        bits = pair_bits(shifts, (j0, j1), 0) + pair_bits(shifts, (j2, j3), x2)
        bits += pair_bits(shifts, divmod(blocks, code.COLUMN_BLOCKS), x3)
        word = np.zeros(code.CODEWORD_BITS, np.uint8)
        word[bits] = 1
        if len(set(bits)) != 6 or code.syndrome(word, code.check_rows(shifts)).any():
            raise ArithmeticError(f"search returned {bits}, not a codeword of weight 6")
        orbits.add(orbit(bits))
    return sorted(orbits), hits


def patterns(weight, count):
    rng = np.random.default_rng(SEED + weight)
    return [rng.choice(code.CODEWORD_BITS, weight, replace=False) for _ in range(count)]


OLD_ROWS = None


def outcomes(errors):
    global OLD_ROWS
    if OLD_ROWS is None:
        OLD_ROWS = code.check_rows(code.old_shift_table())
    result = []
    for rows in (OLD_ROWS, code.CHECK_ROWS):
        decoded, residual = decoder.residual(errors, rows=rows)
        if decoded.failed:
            result.append("failed")
        elif residual.size:
            result.append("miscorrected")
        else:
            result.append("corrected")
    return result


def rate_table(count):
    rows = []
    with multiprocessing.Pool(PROCESSES) as pool:
        for weight in WEIGHTS:
            results = pool.map(outcomes, patterns(weight, count), chunksize=50)
            for law, column in (("old", 0), ("new", 1)):
                kinds = [result[column] for result in results]
                rows.append((weight, law, *(kinds.count(kind) for kind in ("corrected", "failed", "miscorrected"))))
    return rows


def print_rates(count):
    print(f"decoder at thresholds 4 and 3, limit 8; {count} random patterns per weight, seed {SEED} + weight")
    print(f"{'errors':>6} {'law':>4} {'corrected':>10} {'failed':>8} {'silent':>8}")
    for weight, law, corrected, failed, silent in rate_table(count):
        print(f"{weight:>6} {law:>4} {corrected:>10} {failed:>8} {silent:>8}")


def main():
    parser = argparse.ArgumentParser(description="Low-weight codewords and decoder outcomes, old and new shift law.")
    parser.add_argument("--patterns", type=int, default=2000, help="random error patterns per weight")
    parser.add_argument("--six", action="store_true", help="also run the weight-6 search (about 30 s)")
    parser.add_argument("--no-rates", action="store_true", help="skip the decoder table")
    arguments = parser.parse_args()

    for name, shifts in (("old", code.old_shift_table()), ("new", code.SHIFTS)):
        start = time.time()
        words = weight_four(shifts)
        print(f"{name} law: {len(words)} codewords of weight 4 ({time.time() - start:.1f} s)")

    if arguments.six:
        start = time.time()
        with tempfile.TemporaryDirectory() as folder:
            orbits, hits = weight_six(code.SHIFTS, folder)
        total = sum(orbit_size(bits) for bits in orbits)
        print(f"new law: {total} codewords of weight 6 in {len(orbits)} orbits, {hits} hits ({time.time() - start:.1f} s)")
        if orbits:
            print(f"  first orbit: {list(orbits[0])}")

    if not arguments.no_rates:
        print_rates(arguments.patterns)


if __name__ == "__main__":
    main()
