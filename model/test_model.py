#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import ibecc_model as model
import gen_cases

CASES_DIR = os.path.join(HERE, "..", "tests", "cases")
SEED = 20250
rng = random.Random(SEED)


def random_line():
    return bytes(rng.randrange(256) for _ in range(64))


def add_errors(word, positions):
    received = bytearray(word)
    for position in positions:
        received[position] ^= rng.randrange(1, 256)
    return bytes(received)


def distance(a, b):
    return sum(1 for x, y in zip(a, b) if x != y)


def is_codeword(word):
    return model.codeword(word[:64]) == word


# FIELD

def test_field_known_answers():
    # 0x80 * alpha wraps through x^8 = x^4 + x^3 + x^2 + 1
    assert model.gf_mul(0x80, 0x02) == 0x1D
    assert model.gf_pow(0x02, 8) == 0x1D
    assert model.gf_pow(0x02, 255) == 1
    assert len({model.gf_pow(0x02, n) for n in range(255)}) == 255
    # g(x) coefficients x^0..x^8 for roots alpha^0..alpha^7
    assert model.GENERATOR == [0x18, 0xC8, 0xAD, 0xEF, 0x36, 0x51, 0x0B, 0xFF, 0x01]


def test_field_inverse():
    for a in range(1, 256):
        assert model.gf_mul(a, model.gf_inv(a)) == 1
    for _ in range(2000):
        a, b, c = rng.randrange(256), rng.randrange(256), rng.randrange(256)
        assert model.gf_mul(a, b ^ c) == model.gf_mul(a, b) ^ model.gf_mul(a, c)
        assert model.gf_mul(model.gf_mul(a, b), c) == model.gf_mul(a, model.gf_mul(b, c))


# ENCODER

def test_round_trip():
    for _ in range(300):
        data = random_line()
        word = model.codeword(data)
        assert word[:64] == data
        assert model.syndromes(word) == [0] * 8
        status, corrected, nbytes = model.decode(word)
        assert (status, corrected, nbytes) == ("clean", word, 0)


def test_generator_is_codeword():
    # x^s g(x) must encode to itself
    for shift in range(0, 64):
        word = bytearray(72)
        for i, coefficient in enumerate(model.GENERATOR):
            word[71 - (i + shift)] = coefficient
        assert is_codeword(bytes(word))


def test_beat_serial_encoder():
    for _ in range(200):
        data = random_line()
        low, high = data[:32], data[32:]
        expected = model.encode(data)
        assert model.encode_beat_serial([(0, low), (1, high)]) == expected
        assert model.encode_beat_serial([(1, high), (0, low)]) == expected
        assert model.encode_beat_serial([(0, low)]) == model.encode(low + bytes(32))
        assert model.encode_beat_serial([(1, high)]) == model.encode(bytes(32) + high)


# DECODER

def test_one_to_four_errors():
    count = 0
    for _ in range(3000):
        word = model.codeword(random_line())
        errors = rng.randint(1, 4)
        positions = rng.sample(range(72), errors)
        received = add_errors(word, positions)
        status, corrected, nbytes = model.decode(received)
        assert status == "corrected", (positions, status)
        assert corrected == word and nbytes == errors
        count += 1
    assert count == 3000


def test_end_and_check_positions():
    for positions in ([0], [71], [0, 71], [0, 1, 70, 71], [64, 65, 66, 67], [68, 69, 70, 71], [63, 64]):
        for _ in range(20):
            word = model.codeword(random_line())
            status, corrected, nbytes = model.decode(add_errors(word, positions))
            assert (status, corrected, nbytes) == ("corrected", word, len(positions))


def test_search_width_independent():
    for _ in range(200):
        word = model.codeword(random_line())
        received = add_errors(word, rng.sample(range(72), rng.randint(1, 8)))
        lam, omega, length = model.ribm(model.syndromes(received))
        results = {width: model.chien_forney(lam, omega, length, width) for width in (4, 6, 8, 9, 12)}
        assert all(result == results[8] for result in results.values())


def test_generator_over_x_plus_1():
    quotient = gen_cases.generator_over_x_plus_1()
    for shift in (0, 1, 30, 64):
        word = model.codeword(random_line())
        pattern = gen_cases.shifted(quotient, shift, rng.randrange(1, 256))
        received = bytes(a ^ b for a, b in zip(word, pattern))
        synd = model.syndromes(received)
        assert synd[0] != 0 and synd[1:] == [0] * 7
        lam, omega, length = model.ribm(synd)
        assert length == 1 and lam[1:] == [0] * 4
        status, corrected, nbytes = model.decode(received)
        assert (status, corrected, nbytes) == ("uncorrectable", received, 0)


def test_zero_value_solutions():
    for lam, omega, length in gen_cases.zero_value_solutions(rng):
        for width in (4, 6, 8, 9, 12):
            errors, uncorrectable = model.chien_forney(lam, omega, length, width)
            assert len(errors) == length and 0 in errors.values(), (lam, omega, length, errors)
            assert uncorrectable


def test_zero_value_only_with_wrong_root_count():
    # any syndromes can be reached through errors in the check bytes alone
    zero_values = 0
    for _ in range(6000):
        synd = [rng.randrange(256) for _ in range(8)]
        lam, omega, length = model.ribm(synd)
        errors, uncorrectable = model.chien_forney(lam, omega, length)
        if 0 in errors.values():
            zero_values += 1
            assert len(errors) != length and uncorrectable, (synd, errors, length)
    assert zero_values > 0


def test_five_to_eight_errors():
    outcomes = {"uncorrectable": 0, "corrected": 0}
    for _ in range(1000):
        word = model.codeword(random_line())
        received = add_errors(word, rng.sample(range(72), rng.randint(5, 8)))
        status, corrected, nbytes = model.decode(received)
        assert status != "clean"
        outcomes[status] += 1
        if status == "uncorrectable":
            assert corrected == received and nbytes == 0
        else:
            assert is_codeword(corrected)
            assert distance(corrected, received) == nbytes <= 4
    assert outcomes["uncorrectable"] > 0


def test_miscorrection_to_neighbour():
    # a weight-9 codeword with four bytes removed leaves a word four bytes from another codeword
    for shift in (0, 17, 63):
        word = model.codeword(random_line())
        neighbour = gen_cases.shifted(model.GENERATOR, shift, rng.randrange(1, 256))
        for position in rng.sample([p for p in range(72) if neighbour[p]], 4):
            neighbour[position] = 0
        received = bytes(a ^ b for a, b in zip(word, neighbour))
        status, corrected, nbytes = model.decode(received)
        assert status == "corrected" and nbytes == 4 and corrected != word
        assert is_codeword(corrected) and distance(corrected, received) == 4


# REMAP

def test_remap_row():
    for row in (0, 1, 12345, (1 << 23) - 1):
        used = {}
        lines = range(row * 56, row * 56 + 56)
        for line in lines:
            line_row, burst = model.remap(line)
            assert line_row == row
            assert model.burst_address(line) == (row << 6) | burst
            assert model.line_of_burst(model.burst_address(line)) == line
            for address in (model.burst_address(line), model.burst_address(line) + 1):
                assert address >> 6 == row
                used.setdefault(address & 63, []).append(line)
        assert sorted(used) == list(range(63))
        assert 63 not in used
        assert model.lines_using_burst((row << 6) | 63) == []
        for burst, users in used.items():
            assert model.lines_using_burst((row << 6) | burst) == sorted(users)
            assert len(users) == (1 if burst % 9 in (0, 8) else 2)
        groups = {line >> 3 for line in lines}
        assert len(groups) == 7
        assert model.remap(row * 56 + 56)[0] == row + 1


def test_remap_top_line():
    top = (1 << 28) - 1
    assert top // 56 < (1 << 23)
    assert model.burst_address(top) < (1 << 29)


# PACKING

def test_pack_group_full():
    words = [model.codeword(random_line()) for _ in range(8)]
    bursts, masks = model.pack_group(words)
    assert b"".join(bursts) == b"".join(words)
    assert masks == [0] * 9


def test_pack_group_partial():
    words = [model.codeword(random_line()) for _ in range(8)]
    for present in ([3], [3, 4], [0], [7], [0, 2, 5], []):
        lines = [words[k] if k in present else None for k in range(8)]
        bursts, masks = model.pack_group(lines)
        image = b"".join(bursts)
        for n in range(576):
            owner = n // 72
            written = not (masks[n // 64] >> (n % 64)) & 1
            assert written == (owner in present)
            if written:
                assert image[n] == words[owner][n % 72]
        for burst in range(9):
            touched = any(k in present for k in (burst - 1, burst) if 0 <= k < 8)
            assert (masks[burst] != (1 << 64) - 1) == touched


# COMMITTED VECTORS

def test_committed_vectors():
    files = gen_cases.build()
    for name, text in files.items():
        path = os.path.join(CASES_DIR, name)
        assert os.path.exists(path), "missing " + name
        assert open(path).read() == text, name + " differs from the model"
    assert sum(os.path.getsize(os.path.join(CASES_DIR, name)) for name in os.listdir(CASES_DIR)) < 2 * 1024 * 1024


def test_committed_vector_outcomes():
    def words(name):
        return [model.from_hex576(line) for line in open(os.path.join(CASES_DIR, name)) if not line.startswith("//")]

    codewords = words("codewords.hex")
    received = words("decode_in.hex")
    outputs = words("decode_out.hex")
    patterns = words("error_patterns.hex")
    indices = [int(line, 16) for line in open(os.path.join(CASES_DIR, "decode_index.hex")) if not line.startswith("//")]
    statuses = [int(line, 16) for line in open(os.path.join(CASES_DIR, "decode_status.hex")) if not line.startswith("//")]
    assert len(codewords) == 256 and all(is_codeword(word) for word in codewords)
    assert len(received) == len(outputs) == len(patterns) == len(indices) == len(statuses) == 512
    seen = set()
    for n in range(512):
        assert indices[n] == n % 256
        assert received[n] == bytes(a ^ b for a, b in zip(codewords[indices[n]], patterns[n]))
        weight = sum(1 for byte in patterns[n] if byte)
        status = statuses[n] & 3
        if weight <= 4:
            assert outputs[n] == codewords[indices[n]] and statuses[n] == (1 if weight else 0) | (weight << 4)
        seen.add((min(weight, 5), status))
        if patterns[n][0] and patterns[n][71]:
            seen.add("ends")
    for expected in [(0, 0), (1, 1), (2, 1), (3, 1), (4, 1), (5, 1), (5, 2), "ends"]:
        assert expected in seen, expected


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    parser = argparse.ArgumentParser(
        description="Self-test of the ibecc reference model and of the committed vectors in tests/cases.",
        epilog="To see the tests fail, run with a wrong field polynomial, for example "
               "--field-poly 0x12B (or IBECC_FIELD_POLY=0x12B in the environment).")
    parser.add_argument("--field-poly", type=lambda text: int(text, 0), default=None,
                        help="field polynomial to build the model with (default 0x11D)")
    parser.add_argument("-k", dest="select", default="", help="run only tests whose name contains this text")
    arguments = parser.parse_args()
    if arguments.field_poly is not None:
        model.set_field_poly(arguments.field_poly)

    passed = failed = 0
    start = time.time()
    for test in TESTS:
        if arguments.select not in test.__name__:
            continue
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (test.__name__, type(error).__name__, error))
    print("%.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
