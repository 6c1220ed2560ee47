import math

import numpy as np

import arith

POINTS = 512
DEGREE = 1024
TERMS = 4
POLYS = 2
HALVES = 2
MASK64 = (1 << 64) - 1


# INTEGER ARITHMETIC

def rne(value, shift):
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bitrev9(index):
    result = 0
    for _ in range(9):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# FACTOR TABLES

def quantize_factor(value):
    return (int(round(value.real * (1 << arith.FACTOR_FRAC))),
            int(round(value.imag * (1 << arith.FACTOR_FRAC))))


def twiddle_table():
    return [quantize_factor(np.exp(-2j * math.pi * n / POINTS)) for n in range(256)]


def twist_table():
    table = []
    for n in range(256):
        psi = np.exp(1j * math.pi * n / DEGREE)
        psi_w = np.exp(1j * math.pi * n / DEGREE - 2j * math.pi * n / POINTS)
        table.append((quantize_factor(psi), quantize_factor(psi_w)))
    return table


TWIDDLE = twiddle_table()
TWIST = twist_table()


# DECOMPOSITION

def decompose(coefficient):
    scaled = ((coefficient + (1 << 39)) & MASK64) >> 40
    scaled &= (1 << 24) - 1
    low = scaled & 0xFFF
    if low >= 2048:
        level2 = low - 4096
        carry = 1
    else:
        level2 = low
        carry = 0
    high = ((scaled >> 12) + carry) & 0xFFF
    level1 = high - 4096 if high >= 2048 else high
    return level1, level2


def digit_polynomials(ciphertext):
    """Digit polynomials D0..D3 of the two ciphertext polynomials."""
    digits = [[0] * DEGREE for _ in range(TERMS)]
    for poly in range(POLYS):
        for n in range(DEGREE):
            level1, level2 = decompose(ciphertext[poly][n])
            digits[2 * poly][n] = level1
            digits[2 * poly + 1][n] = level2
    return digits


# KEY PRECOMPUTATION

def split_key(coefficient):
    low = signed(coefficient, 32)
    high = signed(((coefficient - low) & MASK64) >> 32, 32)
    return low, high


def key_spectrum(half):
    """Key words of one signed 32-bit half polynomial, in storage order."""
    values = np.array(half, dtype=np.float64)
    folded = values[:POINTS] + 1j * values[POINTS:]
    twisted = folded * np.exp(1j * math.pi * np.arange(POINTS) / DEGREE)
    spectrum = np.fft.fft(twisted)
    stored = spectrum[[bitrev9(m) for m in range(POINTS)]]
    stored = stored / float(1 << arith.KEY_SHIFT)
    real = np.rint(stored.real)
    imag = np.rint(stored.imag)
    words = [(int(r), int(i)) for r, i in zip(real, imag)]
    for word in words:
        assert fits(word[0], arith.POINT_BITS) and fits(word[1], arith.POINT_BITS)
    return words


def key_words(keys):
    """keys[j][p] is a 64-bit polynomial; returns words[p][h][j] in storage order."""
    words = [[[None] * TERMS for _ in range(HALVES)] for _ in range(POLYS)]
    for term in range(TERMS):
        for poly in range(POLYS):
            halves = [split_key(c) for c in keys[term][poly]]
            for half in range(HALVES):
                words[poly][half][term] = key_spectrum([h[half] for h in halves])
    return words


# DATAPATH

class Datapath:
    """Bit-exact transform, MAC and recombination of the engine."""

    def __init__(self, rotator=True, lanes=2):
        self.rotator = rotator
        self.lanes = lanes
        self.overflows = []

    def store(self, point, where):
        for value in point:
            if not fits(value, arith.POINT_BITS):
                self.overflows.append(where)
        return (signed(point[0], arith.POINT_BITS), signed(point[1], arith.POINT_BITS))

    def operand(self, point, where):
        for value in point:
            if not fits(value, arith.POINT_BITS):
                self.overflows.append(where)
        return point

    def cmul(self, point, factor, shift):
        real = point[0] * factor[0] - point[1] * factor[1]
        imag = point[0] * factor[1] + point[1] * factor[0]
        return (rne(real, shift), rne(imag, shift))

    def rotate_plus(self, point, extra=0):
        if not self.rotator:
            return (rne(point[0], extra), rne(point[1], extra))
        shift = arith.ROTATOR_SHIFT + extra
        return (rne((point[0] - point[1]) * arith.ROTATOR_CONSTANT, shift),
                rne((point[0] + point[1]) * arith.ROTATOR_CONSTANT, shift))

    def rotate_minus(self, point, extra=0):
        if not self.rotator:
            return (rne(point[0], extra), rne(point[1], extra))
        shift = arith.ROTATOR_SHIFT + extra
        return (rne((point[0] + point[1]) * arith.ROTATOR_CONSTANT, shift),
                rne((point[1] - point[0]) * arith.ROTATOR_CONSTANT, shift))

    # FORWARD TRANSFORM

    def forward(self, digits):
        """Digit polynomial of 1024 coefficients to 512 points in storage order."""
        scale = arith.DIGIT_SHIFT
        folded = [(digits[n] << scale, digits[n + POINTS] << scale) for n in range(POINTS)]
        points = [None] * POINTS

        shift = arith.FORWARD_SHIFT[0]
        for n in range(256):
            lower = folded[n]
            upper = self.rotate_plus(folded[n + 256])
            total = self.operand((lower[0] + upper[0], lower[1] + upper[1]), ("forward", 1))
            difference = self.operand((lower[0] - upper[0], lower[1] - upper[1]), ("forward", 1))
            psi, psi_w = TWIST[n]
            points[n] = self.store(self.cmul(total, psi, arith.FACTOR_FRAC + shift), ("forward", 1))
            points[n + 256] = self.store(self.cmul(difference, psi_w, arith.FACTOR_FRAC + shift), ("forward", 1))

        for number in range(2, 8):
            span = 256 >> (number - 1)
            shift = arith.FORWARD_SHIFT[number - 1]
            result = [None] * POINTS
            for n in range(POINTS):
                if n & span:
                    continue
                first = points[n]
                second = points[n + span]
                total = (first[0] + second[0], first[1] + second[1])
                difference = self.operand((first[0] - second[0], first[1] - second[1]), ("forward", number))
                factor = TWIDDLE[(n % span) * (256 // span)]
                result[n] = self.store((rne(total[0], shift), rne(total[1], shift)), ("forward", number))
                result[n + span] = self.store(self.cmul(difference, factor, arith.FACTOR_FRAC + shift), ("forward", number))
            points = result

        shift = arith.FORWARD_SHIFT[7]
        result = [None] * POINTS
        for base in range(0, POINTS, 4):
            x0, x1, x2, x3 = points[base:base + 4]
            a0 = (x0[0] + x2[0], x0[1] + x2[1])
            a2 = (x0[0] - x2[0], x0[1] - x2[1])
            a1 = (x1[0] + x3[0], x1[1] + x3[1])
            a3 = (x1[1] - x3[1], x3[0] - x1[0])
            outputs = [(a0[0] + a1[0], a0[1] + a1[1]), (a0[0] - a1[0], a0[1] - a1[1]),
                       (a2[0] + a3[0], a2[1] + a3[1]), (a2[0] - a3[0], a2[1] - a3[1])]
            for offset, value in enumerate(outputs):
                rounded = (rne(value[0], shift), rne(value[1], shift))
                result[base + offset] = self.store(rounded, ("forward", 8))
        return result

    # INVERSE TRANSFORM

    def inverse(self, points):
        """512 points in storage order to 512 points in natural order."""
        shift = arith.INVERSE_SHIFT[0]
        result = [None] * POINTS
        for base in range(0, POINTS, 4):
            x0, x1, x2, x3 = points[base:base + 4]
            a0 = (x0[0] + x1[0], x0[1] + x1[1])
            a1 = (x0[0] - x1[0], x0[1] - x1[1])
            a2 = (x2[0] + x3[0], x2[1] + x3[1])
            a3 = (x2[0] - x3[0], x2[1] - x3[1])
            outputs = [(a0[0] + a2[0], a0[1] + a2[1]), (a1[0] - a3[1], a1[1] + a3[0]),
                       (a0[0] - a2[0], a0[1] - a2[1]), (a1[0] + a3[1], a1[1] - a3[0])]
            for offset, value in enumerate(outputs):
                rounded = (rne(value[0], shift), rne(value[1], shift))
                result[base + offset] = self.store(rounded, ("inverse", 1))
        points = result

        for number in range(2, 8):
            span = 4 << (number - 2)
            shift = arith.INVERSE_SHIFT[number - 1]
            result = [None] * POINTS
            for n in range(POINTS):
                if n & span:
                    continue
                factor = TWIDDLE[(n % span) * (256 // span)]
                product = self.cmul(points[n + span], (factor[0], -factor[1]), arith.FACTOR_FRAC)
                first = points[n]
                total = (first[0] + product[0], first[1] + product[1])
                difference = (first[0] - product[0], first[1] - product[1])
                result[n] = self.store((rne(total[0], shift), rne(total[1], shift)), ("inverse", number))
                result[n + span] = self.store((rne(difference[0], shift), rne(difference[1], shift)), ("inverse", number))
            points = result

        shift = arith.INVERSE_SHIFT[7]
        result = [None] * POINTS
        for n in range(256):
            psi, psi_w = TWIST[n]
            lower = self.cmul(points[n], (psi[0], -psi[1]), arith.FACTOR_FRAC)
            upper = self.cmul(points[n + 256], (psi_w[0], -psi_w[1]), arith.FACTOR_FRAC)
            total = (lower[0] + upper[0], lower[1] + upper[1])
            difference = self.operand((lower[0] - upper[0], lower[1] - upper[1]), ("inverse", 8))
            result[n] = self.store((rne(total[0], shift), rne(total[1], shift)), ("inverse", 8))
            result[n + 256] = self.store(self.rotate_minus(difference, shift), ("inverse", 8))
        return result

    # MAC

    def term_product(self, point, word):
        shift = arith.PRODUCT_SHIFT
        real = rne(point[0] * word[0], shift) - rne(point[1] * word[1], shift)
        imag = rne(point[0] * word[1], shift) + rne(point[1] * word[0], shift)
        return real, imag

    def accumulate(self, value, position):
        if not fits(value, arith.ACC_BITS):
            self.overflows.append(("accumulator", position))
        return signed(value, arith.ACC_BITS)

    def lane_terms(self):
        """Terms that each lane accumulates, in the order it receives them."""
        if self.lanes == 1:
            return [[0, 1, 2, 3]]
        return [[0, 2], [1, 3]]

    def mac(self, spectra, words):
        """spectra[j] in storage order, words[p][h][j]; returns R[p][h]."""
        results = [[[None] * POINTS for _ in range(HALVES)] for _ in range(POLYS)]
        for m in range(POINTS):
            for poly in range(POLYS):
                for half in range(HALVES):
                    partials = []
                    for terms in self.lane_terms():
                        accumulator = [0, 0]
                        for term in terms:
                            real, imag = self.term_product(spectra[term][m], words[poly][half][term][m])
                            accumulator = [self.accumulate(accumulator[0] + real, m),
                                           self.accumulate(accumulator[1] + imag, m)]
                        partials.append(accumulator)
                    real = sum(p[0] for p in partials)
                    imag = sum(p[1] for p in partials)
                    word = (rne(real, arith.WRITEBACK_SHIFT), rne(imag, arith.WRITEBACK_SHIFT))
                    results[poly][half][m] = self.store(word, ("writeback", m))
        return results

    # RECOMBINATION

    def recombine(self, low_points, high_points):
        result = [0] * DEGREE
        for n in range(DEGREE):
            component = 0 if n < POINTS else 1
            position = n % POINTS
            low = rne(low_points[position][component], -arith.RECOMBINE_SHIFT)
            high = rne(high_points[position][component], -arith.RECOMBINE_SHIFT)
            result[n] = (low + (high << 32)) & MASK64
        return result

    # WHOLE PRODUCT

    def product_from_digits(self, digits, words):
        spectra = [self.forward(digits[term]) for term in range(TERMS)]
        results = self.mac(spectra, words)
        output = []
        for poly in range(POLYS):
            low = self.inverse(results[poly][0])
            high = self.inverse(results[poly][1])
            output.append(self.recombine(low, high))
        return output

    def external_product(self, ciphertext, words):
        return self.product_from_digits(digit_polynomials(ciphertext), words)


# EXACT REFERENCE

def negacyclic(digits, key):
    """digits times key modulo X^1024 + 1 and 2^64, with numpy's wrapping uint64."""
    key_vector = np.array([k & MASK64 for k in key], dtype=np.uint64)
    result = np.zeros(DEGREE, dtype=np.uint64)
    with np.errstate(over="ignore"):
        for index, digit in enumerate(digits):
            if digit == 0:
                continue
            factor = np.uint64(digit & MASK64)
            rolled = np.roll(key_vector, index)
            rolled[:index] = np.uint64(0) - rolled[:index]
            result += factor * rolled
    return [int(v) for v in result]


def exact_product(digits, keys):
    output = []
    for poly in range(POLYS):
        total = [0] * DEGREE
        for term in range(TERMS):
            part = negacyclic(digits[term], keys[term][poly])
            total = [(a + b) & MASK64 for a, b in zip(total, part)]
        output.append(total)
    return output


def signed_distance(value, reference):
    return signed(value - reference, 64)


# STREAMS

def ciphertext_beats(ciphertext):
    beats = []
    for poly in range(POLYS):
        for m in range(POINTS):
            beats.append((ciphertext[poly][2 * m] & MASK64) | ((ciphertext[poly][2 * m + 1] & MASK64) << 64))
    return beats


def pack_word(word):
    return (word[0] & 0xFFFFFFFF) | ((word[1] & 0xFFFFFFFF) << 32)


def key_beats(words):
    beats = []
    for m in range(POINTS):
        for poly in range(POLYS):
            for half in range(HALVES):
                for first in (0, 2):
                    low = pack_word(words[poly][half][first][m])
                    high = pack_word(words[poly][half][first + 1][m])
                    beats.append(low | (high << 64))
    return beats


def ciphertext_from_beats(beats):
    ciphertext = [[0] * DEGREE for _ in range(POLYS)]
    for index, beat in enumerate(beats):
        poly, m = divmod(index, POINTS)
        ciphertext[poly][2 * m] = beat & MASK64
        ciphertext[poly][2 * m + 1] = beat >> 64
    return ciphertext


def unpack_word(value):
    return (signed(value, 32), signed(value >> 32, 32))


def words_from_key_beats(beats):
    words = [[[[None] * POINTS for _ in range(TERMS)] for _ in range(HALVES)] for _ in range(POLYS)]
    for index, beat in enumerate(beats):
        m, rest = divmod(index, 8)
        poly, rest = divmod(rest, 4)
        half, second = divmod(rest, 2)
        words[poly][half][2 * second][m] = unpack_word(beat & MASK64)
        words[poly][half][2 * second + 1][m] = unpack_word(beat >> 64)
    return words


def stream_product(ct_beats, key_beats, datapath=None):
    """Result beats of one product from its ciphertext and key beats."""
    datapath = datapath or Datapath()
    output = datapath.external_product(ciphertext_from_beats(ct_beats), words_from_key_beats(key_beats))
    return ciphertext_beats(output)


def factor_hex(factor):
    return ((factor[1] & 0xFFFFFF) << 24) | (factor[0] & 0xFFFFFF)


def twist_hex(entry):
    return (factor_hex(entry[1]) << 48) | factor_hex(entry[0])
