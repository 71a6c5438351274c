import sys
import tempfile
import time
from pathlib import Path

import numpy as np

from model import code, decoder, distance
from model import fold_model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "error_patterns.txt"
CLASSES = ("single_edge", "two_iteration", "three_iteration", "failing", "threshold")
OLD_ROWS = code.check_rows(code.old_shift_table())


def raises(error, function, *arguments, **keywords):
    try:
        function(*arguments, **keywords)
    except error:
        return True
    return False


def errors_word(errors):
    word = np.zeros(code.CODEWORD_BITS, np.uint8)
    word[list(errors)] = 1
    return word


def random_codeword(seed):
    rng = np.random.default_rng(seed)
    return code.encode(rng.integers(0, 2, code.MESSAGE_BITS.size, dtype=np.uint8))


# code

def test_columns_distinct():
    assert code.columns_distinct()


def test_columns_repeat_without_step_term():
    shifts = code.shift_table(c=(0, 0, 0, 0))
    assert not code.columns_distinct(code.check_rows(shifts))


def test_gf2_rank_small():
    assert code.gf2_rank(np.array([[1, 1, 0], [0, 1, 1], [1, 0, 1]])) == 2
    assert code.gf2_rank(np.eye(5, dtype=np.uint8)) == 5


def test_rank_and_message_length():
    assert code.gf2_rank(code.parity_check_matrix()) == 508
    assert code.encoder().rank == 508
    assert code.message_length() == 32260
    assert code.MESSAGE_BITS.size == 32256
    assert code.encoder().free_bits.tolist() == [24575, 32639, 32766, 32767]


def test_syndrome_matches_matrix():
    rng = np.random.default_rng(3)
    word = rng.integers(0, 2, code.CODEWORD_BITS, dtype=np.uint8)
    matrix = code.parity_check_matrix().astype(np.int64)
    assert np.array_equal(code.syndrome(word), (matrix @ word) % 2)


def test_sharing_bit():
    bit = 128 * 77 + 5
    for row_block in range(code.ROW_BLOCKS):
        other = code.sharing_bit(bit, 200, row_block)
        assert code.CHECK_ROWS[other, row_block] == code.CHECK_ROWS[bit, row_block]


def test_encoding():
    rng = np.random.default_rng(7)
    for _ in range(3):
        message = rng.integers(0, 2, code.MESSAGE_BITS.size, dtype=np.uint8)
        word = code.encode(message)
        assert not code.syndrome(word).any()
        assert np.array_equal(word[code.MESSAGE_BITS], message)
        assert not word[code.encoder().free_bits].any()
    assert raises(ValueError, code.encode, np.zeros(100, np.uint8))


def test_no_weight_four_codewords():
    assert distance.weight_four(code.SHIFTS) == []


def test_old_law_weight_four_codewords():
    words = distance.weight_four(code.old_shift_table())
    assert len(words) == 40960
    family = distance.half_block_family()
    assert len(family) == 8192 and set(family) <= set(words)
    for word in words[::997] + family[::1021]:
        assert not code.syndrome(errors_word(word), OLD_ROWS).any()
        assert code.syndrome(errors_word(word)).any()


def test_turn_amounts_follow_shift_table():
    turns = code.turn_amounts()
    for block in range(code.COLUMN_BLOCKS):
        following = (block + 1) % code.COLUMN_BLOCKS
        name = "STEP_DOWN" if following == 0 else "STEP_UP" if following % code.STEP_BLOCKS == 0 else "STEP"
        assert tuple((code.SHIFTS[following] - code.SHIFTS[block]) % 128) == turns[name], block
    for beat in range(code.COLUMN_BLOCKS // 2):
        following = 2 * (beat + 1) % code.COLUMN_BLOCKS
        name = "PAIR_DOWN" if following == 0 else "PAIR_UP" if following % code.STEP_BLOCKS == 0 else "PAIR"
        assert tuple((code.SHIFTS[following] - code.SHIFTS[2 * beat]) % 128) == turns[name], beat


# decoder

def test_zero_syndrome_leaves_unchanged():
    word = random_codeword(11)
    result = decoder.decode(word)
    assert result.converged and result.iterations == 0
    assert np.array_equal(result.word, word)


def test_single_error_in_every_block():
    word = random_codeword(12)
    rng = np.random.default_rng(13)
    for block in range(code.COLUMN_BLOCKS):
        received = word.copy()
        received[128 * block + rng.integers(128)] ^= 1
        result = decoder.decode(received)
        assert result.converged and result.iterations == 1, block
        assert np.array_equal(result.word, word), block


def shared_pair(index=0, bit=17):
    block, other, row_blocks = code.sharing_blocks()[index]
    first = 128 * block + bit
    return [first, code.sharing_bit(first, other, row_blocks[0])]


def test_shared_pairs_share_two_checks():
    for index in range(0, 792, 37):
        first, second = shared_pair(index)
        assert np.intersect1d(code.CHECK_ROWS[first], code.CHECK_ROWS[second]).size == 2
    assert len(code.sharing_blocks()) == 792


def test_result_independent_of_codeword():
    errors = sorted(shared_pair() + [9000, 30000])
    first, residual = decoder.residual(errors)
    assert first.failed and residual.size
    word = random_codeword(14)
    result = decoder.decode(word ^ errors_word(errors))
    assert (result.converged, result.iterations) == (first.converged, first.iterations)
    assert np.array_equal(np.flatnonzero(result.word ^ word), residual)


def lag_case(correct_block):
    """Bit x of correct_block shares one check with an error in block 10 and one each
    with errors in blocks 20, 30 and 40."""
    x = 128 * correct_block
    first = code.sharing_bit(x, 10, 0)
    others = [code.sharing_bit(x, block, row_block) for block, row_block in ((20, 1), (30, 2), (40, 3))]
    return x, first, others


def test_block_after_next_decides_without_flips():
    # x in block 11 still sees the error of block 10, so it reaches 4 and flips
    x, first, others = lag_case(11)
    result, residual = decoder.residual([first, *others], iteration_limit=1)
    assert result.failed
    assert residual.tolist() == sorted([x, *others])
    mutant, _ = decoder.residual([first, *others], iteration_limit=1, lag=1)
    assert mutant.converged and mutant.iterations == 1


def test_block_two_later_sees_flips():
    # x in block 12 sees the flip of block 10, counts 3 and stays
    x, first, others = lag_case(12)
    result, residual = decoder.residual([first, *others], iteration_limit=1)
    assert result.converged and result.iterations == 1 and residual.size == 0
    mutant, _ = decoder.residual([first, *others], iteration_limit=1, lag=3)
    assert mutant.failed


def test_four_cycle_pair_fails_unchanged():
    for index in (0, 5, 400):
        pair = sorted(shared_pair(index))
        result, residual = decoder.residual(pair)
        assert result.failed and result.iterations == 8
        assert residual.tolist() == pair


def test_old_law_three_errors_of_weight_four_codeword_miscorrect():
    quad = [128 * 5 + 9, 128 * 5 + 73, 128 * 69 + 9, 128 * 69 + 73]
    result, residual = decoder.residual(quad[:3], rows=OLD_ROWS)
    assert result.converged and result.iterations == 1
    assert residual.tolist() == quad
    result, residual = decoder.residual(quad[:3])
    assert result.converged and residual.size == 0


def test_three_errors_of_weight_six_codeword_miscorrect():
    six = [0, 1167, 11076, 13410, 23191, 24358]
    assert not code.syndrome(errors_word(six)).any()
    result, residual = decoder.residual([1167, 11076, 24358])
    assert result.converged and result.iterations == 1
    assert residual.tolist() == six


def test_settings_out_of_range():
    word = np.zeros(code.CODEWORD_BITS, np.uint8)
    assert raises(ValueError, decoder.decode, word, threshold_first=0)
    assert raises(ValueError, decoder.decode, word, threshold_later=5)
    assert raises(ValueError, decoder.decode, word, iteration_limit=0)
    assert raises(ValueError, decoder.decode, word, iteration_limit=16)


def read_cases(path=CASES):
    """Cases and the check rows of the shift law they were made with.

    A file without a shift-law line was made under the old law.
    """
    cases = []
    rows = OLD_ROWS
    lines = path.read_text().splitlines()
    assert lines[0].startswith("# generated by model/make_cases.py")
    for number, line in enumerate(lines, 1):
        if line.startswith("# shift law:"):
            fields = line.split()
            law = (tuple(int(field) for field in fields[4:8]), int(fields[9]))
            if law != (code.SHIFT_C, code.STEP_BLOCKS):
                raise ValueError(f"line {number}: unknown shift law")
            rows = code.CHECK_ROWS
        if line.startswith("#"):
            continue
        fields = line.split()
        values = [int(field) for field in fields[1:]]
        first, later, limit, iterations, failed, count = values[:6]
        errors = values[6 : 6 + count]
        residual = values[7 + count :]
        if len(residual) != values[6 + count]:
            raise ValueError(f"line {number}: residual count does not match")
        cases.append((fields[0], (first, later, limit), iterations, failed, errors, residual))
    return cases, rows


def test_error_patterns_match_decoder():
    assert CASES.stat().st_size < 1 << 20
    cases, rows = read_cases()
    counts = {name: 0 for name in CLASSES}
    for name, (first, later, limit), iterations, failed, errors, residual in cases:
        counts[name] += 1
        result, expected = decoder.residual(
            errors, threshold_first=first, threshold_later=later, iteration_limit=limit, rows=rows
        )
        assert (result.iterations, int(result.failed)) == (iterations, failed), errors
        assert expected.tolist() == residual, errors
        assert failed == (iterations == limit and result.failed)
        if name in ("single_edge", "two_iteration", "three_iteration"):
            assert (first, later, limit, failed, residual) == (4, 3, 8, 0, [])
            assert iterations == {"single_edge": 1, "two_iteration": 2, "three_iteration": 3}[name]
    assert counts["two_iteration"] >= 64 and counts["three_iteration"] >= 32
    assert counts["failing"] >= 12 and counts["threshold"] >= 8
    assert counts["single_edge"] >= 4


def test_error_patterns_reader_rejects_bad_counts():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "patterns.txt"
        path.write_text("# generated by model/make_cases.py\ntwo_iteration 4 3 8 2 0 2 5 6 1\n")
        assert raises(ValueError, read_cases, path)
        path.write_text("# generated by model/make_cases.py\n# shift law: c 1 2 3 4 step 64\n")
        assert raises(ValueError, read_cases, path)


# fold model

def job(identifier, addresses=(0x100, 0x200, 0x300, 0x400)):
    payload = sum(address << 32 * page for page, address in enumerate(addresses))
    return [(fold_model.header(fold_model.PACKET_JOB, 1, identifier), False), (payload, True)]


def config(identifier, **fields):
    value = fold_model.Config(**fields).fields()
    return [(fold_model.header(fold_model.PACKET_CONFIG, 0, identifier, value), True)]


def write(identifier, length):
    beats = [(fold_model.header(fold_model.PACKET_WRITE, length, identifier, 0xABC), False)]
    beats += [(identifier << 16 | beat, beat == length - 1) for beat in range(length)]
    return beats


def return_all(model, entry, codewords, word=None, order=None, generation=0):
    word = np.zeros(code.CODEWORD_BITS, np.uint8) if word is None else word
    for index in order or range(codewords):
        assert model.read_return(fold_model.tag(generation, entry, index // 4, index % 4), word) == "decoded"


def summary(units):
    names = []
    for unit in units:
        if unit.kind == fold_model.KIND_FOLD:
            names.append(f"F{unit.source[1]}.{4 * unit.source[2] + unit.source[3]}")
        elif unit.kind == fold_model.KIND_HOST:
            names.append(f"H{unit.source[1]}")
        else:
            names.append(f"S{unit.source[0][0]}{unit.source[1]}")
    return names


def test_packet_rules():
    good = [job(1), config(2), write(3, 1), write(4, 64)]
    for packet in good:
        fold_model.parse_packet([data for data, _ in packet])
    header = fold_model.header
    bad = [
        [header(0, 0, 1)],
        [header(4, 0, 1)],
        [header(fold_model.PACKET_WRITE, 0, 1)],
        [header(fold_model.PACKET_WRITE, 65, 1)] + [0] * 65,
        [header(fold_model.PACKET_JOB, 2, 1), 0, 0],
        [header(fold_model.PACKET_CONFIG, 1, 1, fold_model.Config().fields()), 0],
        [header(fold_model.PACKET_WRITE, 3, 1), 0, 0],
        [header(fold_model.PACKET_WRITE, 1, 1), 0, 0],
        [header(fold_model.PACKET_CONFIG, 0, 1, 0x40000 | 0x340)],
        [header(fold_model.PACKET_CONFIG, 0, 1, 0x40000 | 0x358)],
        [header(fold_model.PACKET_CONFIG, 0, 1, 0x40000 | 0x308)],
        [header(fold_model.PACKET_CONFIG, 0, 1, 0x40000 | 0x548)],
        [header(fold_model.PACKET_CONFIG, 0, 1, 0x00348)],
    ]
    for beats in bad:
        assert raises(fold_model.BadPacket, fold_model.parse_packet, beats), hex(beats[0])


def test_config_fields():
    assert fold_model.Config().fields() == 0x40348
    applied = fold_model.Config.from_fields(fold_model.Config(15, 1, 2, 4, 15).fields() | 0xFFF00000 | 0xE880)
    assert applied == fold_model.Config(15, 1, 2, 4, 15)


def test_egress_order_and_status():
    model = fold_model.FoldModel()
    model.host(config(9, pages_per_wordline=4) + job(21) + config(10) + job(22))
    assert [wordline.codewords for wordline in model.wordlines] == [16, 12]
    return_all(model, 1, 12, order=range(11, -1, -1))
    return_all(model, 0, 16, order=[5, 0, 15, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14])
    units = model.stream()
    expected = ["Sc9", "Sc10"] + [f"F21.{k}" for k in range(16)] + ["Sw21"]
    expected += [f"F22.{k}" for k in range(12)] + ["Sw22"]
    assert summary(units) == expected
    assert units[0].beats == (2 << 252 | 9 << 236 | 0x41348,)
    assert units[18].beats == (1 << 252 | 21 << 236,)


def test_fold_waits_for_head():
    model = fold_model.FoldModel()
    model.host(job(1))
    return_all(model, 0, 12, order=range(1, 12))
    assert model.stream() == []
    return_all(model, 0, 12, order=[0])
    assert len(model.stream()) == 13


def test_interleave_ratio():
    model = fold_model.FoldModel()
    model.host(config(1, ratio=2) + job(2) + write(3, 2) + write(4, 1) + write(5, 64))
    return_all(model, 0, 12)
    units = model.stream()
    expected = ["Sc1", "F2.0", "F2.1", "H3", "F2.2", "F2.3", "H4", "F2.4", "F2.5", "H5"]
    expected += [f"F2.{k}" for k in range(6, 12)] + ["Sw2"]
    assert summary(units) == expected
    assert units[3].beats == (fold_model.header(fold_model.PACKET_WRITE, 2, 3, 0xABC), 3 << 16, 3 << 16 | 1)


def test_host_goes_alone_and_holds_later_packets():
    model = fold_model.FoldModel()
    model.host(write(1, 4) + config(2, ratio=1) + job(3))
    assert model.config.ratio == 4 and not model.wordlines
    assert summary([model.boundary()]) == ["H1"]
    assert model.config.ratio == 1 and len(model.wordlines) == 1
    assert summary(model.stream()) == ["Sc2"]


def test_fold_count_after_host_unit():
    model = fold_model.FoldModel()
    model.host(job(1))
    return_all(model, 0, 12)
    assert summary([model.boundary() for _ in range(6)]) == [f"F1.{k}" for k in range(6)]
    model.host(write(7, 1) + write(8, 1))
    expected = ["H7", "F1.6", "F1.7", "F1.8", "F1.9", "H8", "F1.10"]
    assert summary([model.boundary() for _ in range(7)]) == expected


def test_counts_and_failed_mask():
    model = fold_model.FoldModel()
    model.host(config(1, iteration_limit=1) + job(2))
    x, first, others = lag_case(11)
    bad = errors_word([first, *others])
    assert model.read_return(fold_model.tag(5, 0, 0, 0), bad) == "dropped"
    assert model.read_return(fold_model.tag(0, 0, 1, 2), bad, beats=100) == "errored"
    assert model.read_return(fold_model.tag(0, 0, 1, 2), bad, beats=130) == "errored"
    assert model.read_return(fold_model.tag(0, 0, 1, 2), bad) == "failed"
    assert model.read_return(fold_model.tag(0, 0, 1, 2), bad) == "dropped"
    assert model.read_return(fold_model.tag(0, 0, 3, 0), bad) == "dropped"
    model.host([(fold_model.header(7, 0, 3), True)] + [(0, False), (0, True)])
    for index in range(12):
        if index != 6:
            model.read_return(fold_model.tag(0, 0, index // 4, index % 4), np.zeros(code.CODEWORD_BITS, np.uint8))
    units = model.stream()
    assert summary(units)[-1] == "Sw2"
    assert units[-1].beats == (1 << 252 | 2 << 236 | 2 << 48 | 2 << 32 | 3 << 16 | 1 << 6,)
    assert np.array_equal(fold_model.beats_word(units[7].beats), errors_word([x, *others]))


def test_counts_clear_and_saturate():
    model = fold_model.FoldModel()
    model.host(job(1) + job(2))
    model.dropped = 70000
    return_all(model, 0, 12)
    return_all(model, 1, 12)
    units = model.stream()
    assert units[12].beats == (1 << 252 | 1 << 236 | 0xFFFF << 16,)
    assert units[25].beats == (1 << 252 | 2 << 236,)


def test_full_ring_holds_host_stream():
    model = fold_model.FoldModel()
    packets = []
    for identifier in range(33):
        packets += job(identifier)
    model.host(packets + write(99, 1))
    assert len(model.wordlines) == 32 and len(model.host_queue) == 2
    return_all(model, 0, 12)
    units = model.stream()
    assert summary(units)[-2:] == ["Sw0", "H99"]
    assert model.wordlines[-1].identifier == 32 and model.wordlines[-1].entry == 0


def test_generation_and_resets():
    model = fold_model.FoldModel()
    model.host(job(1))
    model.chan_reset()
    word = np.zeros(code.CODEWORD_BITS, np.uint8)
    assert model.read_return(fold_model.tag(0, 0, 0, 0), word) == "dropped"
    assert model.read_return(fold_model.tag(1, 0, 0, 0), word) == "decoded"
    model.core_reset()
    assert model.generation == 2 and not model.wordlines and model.dropped == 0
    model.host(job(1)[:1])
    model.host_reset()
    model.host(job(5))
    assert model.wordlines[0].identifier == 5
    model.full_reset()
    assert model.generation == 0 and not model.wordlines


def test_transfer_window():
    model = fold_model.FoldModel()
    for identifier in range(8):
        model.host(job(identifier))
    word = np.zeros(code.CODEWORD_BITS, np.uint8)

    # three pages of four codewords in every job
    def tag_of(number):
        entry, rest = divmod(number, 12)
        return fold_model.tag(0, entry, rest // 4, rest % 4)

    assert model.read_return(tag_of(fold_model.TRANSFER_WINDOW), word) == "dropped"
    assert model.read_return(tag_of(fold_model.TRANSFER_WINDOW - 1), word) == "decoded"


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        start = time.time()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {name} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
