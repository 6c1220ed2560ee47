import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith
import epu_model as em

# Largest result error allowed on random products, as a signed distance
# modulo 2^64. The monomial tolerance covers a write-back rounding that is the
# same in every bin and so adds up in one coefficient.
ERROR_BOUND = 3 << 60
MONOMIAL_TOLERANCE = 1 << 32
RANDOM_PRODUCTS = 6


# CASE BUILDERS

def random_case(seed):
    rng = random.Random(seed)
    ciphertext = [[rng.getrandbits(64) for _ in range(em.DEGREE)] for _ in range(em.POLYS)]
    keys = [[[rng.getrandbits(64) for _ in range(em.DEGREE)] for _ in range(em.POLYS)]
            for _ in range(em.TERMS)]
    return ciphertext, keys


def monomial_case():
    """D0 = 2047 X^256 and K[0][p] = B_p X^256, every other digit and key zero.

    The keys have a zero high half, because the high half's rounding error is
    multiplied by 2^32 and would hide where the product landed.
    """
    ciphertext = [[0] * em.DEGREE for _ in range(em.POLYS)]
    ciphertext[0][256] = 2047 << 52
    keys = [[[0] * em.DEGREE for _ in range(em.POLYS)] for _ in range(em.TERMS)]
    keys[0][0][256] = 0x6A09E667
    keys[0][1][256] = -0x4F1BBCDD & em.MASK64
    return ciphertext, keys


def aligned_signs(count, frequency):
    """Signs that align every coefficient's contribution to one bin."""
    angles = [math.pi * (1 - 4 * frequency) * n / em.DEGREE for n in range(count)]
    return [1 if math.cos(angle) >= 0 else -1 for angle in angles]


def extremes_case():
    """Digits at -2048 and 2047 and key halves at their limits, aligned on one bin."""
    signs = aligned_signs(em.DEGREE, 5)
    level1 = [2047 if s > 0 else -2048 for s in signs]
    ciphertext = [[0] * em.DEGREE for _ in range(em.POLYS)]
    for poly in range(em.POLYS):
        for n in range(em.DEGREE):
            ciphertext[poly][n] = ((level1[n] << 52) + (-2048 << 40)) & em.MASK64
    ciphertext[1][7] = (1 << 39) | (3 << 52)
    ciphertext[1][8] = ((-1 << 39) + (5 << 40)) & em.MASK64
    keys = [[[0] * em.DEGREE for _ in range(em.POLYS)] for _ in range(em.TERMS)]
    for term in range(em.TERMS):
        for poly in range(em.POLYS):
            for n in range(em.DEGREE):
                half = 0x7FFFFFFF if signs[n] > 0 else -0x80000000
                keys[term][poly][n] = ((half << 32) + half) & em.MASK64
    return ciphertext, keys


# CHECKS

def measure(datapath, ciphertext, keys):
    """Largest absolute result error of one product, and the overflows seen."""
    words = em.key_words(keys)
    output = datapath.external_product(ciphertext, words)
    reference = em.exact_product(em.digit_polynomials(ciphertext), keys)
    worst = 0
    for poly in range(em.POLYS):
        for got, want in zip(output[poly], reference[poly]):
            worst = max(worst, abs(em.signed_distance(got, want)))
    return worst, list(datapath.overflows)


def bound_failures(make_datapath, seeds):
    failures = []
    for seed in seeds:
        worst, overflows = measure(make_datapath(), *random_case(seed))
        if worst > ERROR_BOUND:
            failures.append("seed %d: error 2^%.2f over the bound" % (seed, math.log2(worst)))
        if overflows:
            failures.append("seed %d: %d overflows" % (seed, len(overflows)))
    return failures


def monomial_failures(datapath):
    """The review's case: X^256 times X^256 must land on X^512."""
    failures = []
    ciphertext, keys = monomial_case()
    output = datapath.external_product(ciphertext, em.key_words(keys))
    for poly in range(em.POLYS):
        expected = (2047 * keys[0][poly][256]) & em.MASK64
        for n in range(em.DEGREE):
            want = expected if n == 512 else 0
            error = abs(em.signed_distance(output[poly][n], want))
            if error > MONOMIAL_TOLERANCE:
                failures.append("poly %d coefficient %d off by 2^%.2f" % (poly, n, math.log2(error)))
    return failures


def half_monomial_failures(datapath):
    """One digit polynomial times one key half, compared as 55-bit integers."""
    digits = [0] * em.DEGREE
    digits[256] = 2047
    half = [0] * em.DEGREE
    half[256] = 0x7FFFFFFF
    spectrum = datapath.forward(digits)
    words = em.key_spectrum(half)
    zero = [(0, 0)] * em.POINTS
    spectra = [spectrum, zero, zero, zero]
    result = datapath.mac(spectra, [[[words, zero, zero, zero]] * em.HALVES] * em.POLYS)
    points = datapath.inverse(result[0][0])
    failures = []
    step = 1 << arith.RECOMBINE_SHIFT
    for n in range(em.DEGREE):
        value = points[n % em.POINTS][n // em.POINTS] * step
        want = 2047 * 0x7FFFFFFF if n == 512 else 0
        if abs(value - want) > 256 * step:
            failures.append("coefficient %d is %d, expected %d" % (n, value, want))
    return failures


def decomposition_failures(decompose):
    failures = []
    edges = [0, 1, (1 << 39) - 1, 1 << 39, (1 << 39) + 1, (3 << 39), em.MASK64,
             (-1 << 39) & em.MASK64, (-3 << 39) & em.MASK64, 1 << 63, (1 << 63) - 1,
             0x7FF8000000000000, 0x8008000000000000, 0x0000080000000000, 0x0000_0800_0000_0000 * 3]
    rng = random.Random(11)
    values = edges + [rng.getrandbits(64) for _ in range(2000)]
    for value in values:
        level1, level2 = decompose(value)
        if not (-2048 <= level1 <= 2047 and -2048 <= level2 <= 2047):
            failures.append("%#x: digits %d %d out of range" % (value, level1, level2))
        rounded = ((value + (1 << 39)) >> 40) << 40
        if ((level1 << 52) + (level2 << 40) - rounded) & em.MASK64:
            failures.append("%#x: digits %d %d do not rebuild it" % (value, level1, level2))
    ties = {1 << 39: (0, 1), (-1 << 39) & em.MASK64: (0, 0), (3 << 39): (0, 2),
            (2047 << 40) + (1 << 39): (1, -2048), (2048 << 52) + (1 << 39): (-2048, 1)}
    for value, want in ties.items():
        if decompose(value) != want:
            failures.append("tie %#x gives %s, expected %s" % (value, decompose(value), want))
    return failures


def round_half_down_decompose(coefficient):
    return em.decompose((coefficient - 1) & em.MASK64)


class NarrowAccumulator(em.Datapath):
    """An accumulator of 36 bits, which wraps and so depends on the grouping."""

    def accumulate(self, value, position):
        return em.signed(value, 36)


def lane_mismatches(make_datapath, ciphertext, keys):
    words = em.key_words(keys)
    two = make_datapath(2).external_product(ciphertext, words)
    one = make_datapath(1).external_product(ciphertext, words)
    return sum(a != b for poly in range(em.POLYS) for a, b in zip(one[poly], two[poly]))


def key_order_failures(beats):
    """Compares key beats against words tagged with their own position."""
    failures = []
    if len(beats) != 4096:
        return ["%d key beats" % len(beats)]
    for m in range(em.POINTS):
        for p in range(em.POLYS):
            for h in range(em.HALVES):
                for j in range(em.TERMS):
                    beat = beats[8 * m + 4 * p + 2 * h + (j >= 2)]
                    word = (beat >> (64 * (j % 2))) & em.MASK64
                    if word != em.pack_word((m, 8 * p + 4 * h + j)):
                        failures.append("bin %d poly %d half %d term %d" % (m, p, h, j))
    return failures


def tagged_key_words():
    return [[[[(m, 8 * p + 4 * h + j) for m in range(em.POINTS)] for j in range(em.TERMS)]
             for h in range(em.HALVES)] for p in range(em.POLYS)]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_failures(folder):
    """Replays a committed case through the model and compares every file."""
    failures = []
    with open(os.path.join(folder, "info.txt")) as handle:
        products = int(handle.readline().split()[1])
    ct_beats = read_hex(os.path.join(folder, "ct.hex"))
    key_beats = read_hex(os.path.join(folder, "key.hex"))
    result_beats = read_hex(os.path.join(folder, "res.hex"))
    if (len(ct_beats), len(key_beats), len(result_beats)) != (1024 * products, 4096 * products, 1024 * products):
        return ["%s: wrong number of beats" % folder]
    for product in range(products):
        got = em.stream_product(ct_beats[1024 * product:1024 * (product + 1)],
                                key_beats[4096 * product:4096 * (product + 1)])
        want = result_beats[1024 * product:1024 * (product + 1)]
        mismatches = sum(a != b for a, b in zip(got, want))
        if mismatches:
            failures.append("%s product %d: %d result beats differ" % (folder, product, mismatches))
    if read_hex(os.path.join(folder, "twiddle.hex")) != [em.factor_hex(f) for f in em.TWIDDLE]:
        failures.append("%s: twiddle table differs" % folder)
    if read_hex(os.path.join(folder, "twist.hex")) != [em.twist_hex(e) for e in em.TWIST]:
        failures.append("%s: twist table differs" % folder)
    return failures


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# TESTS

class RandomProducts(unittest.TestCase):
    def test_error_within_bound(self):
        failures = bound_failures(em.Datapath, range(RANDOM_PRODUCTS))
        self.assertEqual(failures, [])

    def test_bound_fails_without_rotator(self):
        failures = bound_failures(lambda: em.Datapath(rotator=False), [0])
        self.assertNotEqual(failures, [])

    def test_lane_count_gives_identical_bits(self):
        mismatches = lane_mismatches(lambda lanes: em.Datapath(lanes=lanes), *random_case(100))
        self.assertEqual(mismatches, 0)

    def test_lane_count_matters_once_the_accumulator_wraps(self):
        mismatches = lane_mismatches(lambda lanes: NarrowAccumulator(lanes=lanes), *random_case(100))
        self.assertNotEqual(mismatches, 0)


class Monomial(unittest.TestCase):
    def test_half_product_lands_on_x512(self):
        self.assertEqual(half_monomial_failures(em.Datapath()), [])

    def test_half_product_fails_without_rotator(self):
        self.assertNotEqual(half_monomial_failures(em.Datapath(rotator=False)), [])

    def test_pipeline_lands_on_x512(self):
        self.assertEqual(monomial_failures(em.Datapath()), [])

    def test_pipeline_fails_without_rotator(self):
        self.assertNotEqual(monomial_failures(em.Datapath(rotator=False)), [])


class Decomposition(unittest.TestCase):
    def test_ranges_and_ties(self):
        self.assertEqual(decomposition_failures(em.decompose), [])

    def test_round_half_down_is_caught(self):
        self.assertNotEqual(decomposition_failures(round_half_down_decompose), [])


class Extremes(unittest.TestCase):
    def test_no_overflow(self):
        _, overflows = measure(em.Datapath(), *extremes_case())
        self.assertEqual(overflows, [])

    def test_overflow_is_caught_with_a_missing_shift(self):
        saved = list(arith.FORWARD_SHIFT)
        arith.FORWARD_SHIFT[3] = 0
        try:
            _, overflows = measure(em.Datapath(), *extremes_case())
        finally:
            arith.FORWARD_SHIFT[:] = saved
        self.assertNotEqual(overflows, [])


class CommittedCases(unittest.TestCase):
    def test_cases_match_the_model(self):
        for name in ("workload", "monomial", "extremes"):
            self.assertEqual(case_failures(os.path.join(CASES, name)), [])

    def test_a_changed_key_word_is_caught(self):
        folder = os.path.join(CASES, "workload")
        ct_beats = read_hex(os.path.join(folder, "ct.hex"))[:1024]
        key_beats = read_hex(os.path.join(folder, "key.hex"))[:4096]
        key_beats[8 * 37] ^= 1 << 29
        got = em.stream_product(ct_beats, key_beats)
        self.assertNotEqual(got, read_hex(os.path.join(folder, "res.hex"))[:1024])


class Streams(unittest.TestCase):
    def test_key_beat_order(self):
        self.assertEqual(key_order_failures(em.key_beats(tagged_key_words())), [])

    def test_swapped_halves_are_caught(self):
        beats = em.key_beats(tagged_key_words())
        beats[2], beats[3] = beats[3], beats[2]
        self.assertNotEqual(key_order_failures(beats), [])


if __name__ == "__main__":
    unittest.main(verbosity=2)
