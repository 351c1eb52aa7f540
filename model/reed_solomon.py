# FIELD
PRIMITIVE = 0x11D
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + 255]


def power(exponent):
    return EXP[exponent % 255]


def poly_mul(left, right):
    """Polynomials are lists of coefficients, highest degree first."""
    result = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            result[i + j] ^= mul(a, b)
    return result


def poly_eval(poly, x):
    result = 0
    for coefficient in poly:
        result = mul(result, x) ^ coefficient
    return result


# GENERATOR AND EXTENSION POLYNOMIALS
GENERATOR = [1]
for _root in range(4):
    GENERATOR = poly_mul(GENERATOR, [1, power(_root)])

# q(x) has roots a, a^2, a^3 and q(1) = 1, so the extension symbol moves S0 alone
_q = [1]
for _root in range(1, 4):
    _q = poly_mul(_q, [1, power(_root)])
EXTENSION_PARITY = [mul(coefficient, div(1, poly_eval(_q, 1))) for coefficient in _q]

PARITY = 4
MIN_LENGTH = 8
MAX_LENGTH = 256


def locator(index, length):
    """Locator of symbol index of a codeword of length symbols (0 for index 0)."""
    if index == 0:
        return 0
    return power(length - 1 - index)


# ENCODER
def encode(info):
    """info holds c_0 .. c_{m-5}, c_0 at the extension position. Returns the m symbols."""
    length = len(info) + PARITY
    if not 5 <= length <= MAX_LENGTH:
        raise ValueError("codeword length %d out of range" % length)

    # ordinary info symbols times x^4, highest degree first
    remainder = list(info[1:]) + [0] * PARITY
    for i in range(len(info) - 1):
        factor = remainder[i]
        if factor:
            for j in range(1, 5):
                remainder[i + j] ^= mul(factor, GENERATOR[j])
    parity = remainder[-PARITY:]

    parity = [p ^ mul(info[0], q) for p, q in zip(parity, EXTENSION_PARITY)]
    return list(info) + parity


# DECODER
def syndromes(word):
    length = len(word)
    result = [word[0], 0, 0, 0]
    for j in range(4):
        root = power(j)
        accumulator = 0
        for symbol in word[1:]:
            accumulator = mul(accumulator, root) ^ symbol
        result[j] ^= accumulator
    return result


def position_of(x, length):
    """Symbol index whose locator is x, or None when x is outside the codeword."""
    if x == 0:
        return 0
    exponent = LOG[x]
    if exponent > length - 2:
        return None
    return length - 1 - exponent


# Roots of z^2 + z = c, indexed by c. Half the field has two roots, the rest none.
HALF_ROOT = [None] * 256
for _z in range(256):
    _c = mul(_z, _z) ^ _z
    if HALF_ROOT[_c] is None or _z < HALF_ROOT[_c]:
        HALF_ROOT[_c] = _z


def quadratic_roots(sigma1, sigma2):
    """Distinct roots of x^2 + sigma1 x + sigma2, or None."""
    if sigma1 == 0:
        return None
    c = div(sigma2, mul(sigma1, sigma1))
    z = HALF_ROOT[c]
    if z is None:
        return None
    first = mul(sigma1, z)
    return first, first ^ sigma1


def locate(syndrome, length):
    """Returns a list of (index, value) to add, or None when uncorrectable."""
    s0, s1, s2, s3 = syndrome
    if not (s0 or s1 or s2 or s3):
        return []

    d = mul(s1, s1) ^ mul(s0, s2)
    if d == 0:
        if s0 == 0:
            return None
        if s1 == 0 and s2 == 0 and s3 == 0:
            return [(0, s0)]
        x = div(s1, s0)
        if s2 != mul(s1, x) or s3 != mul(s2, x):
            return None
        index = position_of(x, length)
        if index is None or index == 0:
            return None
        return [(index, s0)]

    sigma1 = div(mul(s1, s2) ^ mul(s0, s3), d)
    sigma2 = div(mul(s1, s3) ^ mul(s2, s2), d)
    roots = quadratic_roots(sigma1, sigma2)
    if roots is None:
        return None
    first, second = roots
    errors = []
    for x, other in ((first, second), (second, first)):
        index = position_of(x, length)
        if index is None:
            return None
        value = div(s1 ^ mul(s0, other), x ^ other)
        errors.append((index, value))
    return errors


class DecodeResult:
    __slots__ = ("word", "corrected", "uncorrectable")

    def __init__(self, word, corrected, uncorrectable):
        self.word = word
        self.corrected = corrected
        self.uncorrectable = uncorrectable


def decode(word):
    """Corrects up to two symbol errors. An uncorrectable word passes as received."""
    length = len(word)
    errors = locate(syndromes(word), length)
    if errors is None:
        return DecodeResult(list(word), 0, True)
    corrected = list(word)
    for index, value in errors:
        corrected[index] ^= value
    return DecodeResult(corrected, len(errors), False)


def info_of(word):
    return word[:-PARITY]
