"""Fixed-point Toeplitz solver of Goshawk-MFB, bit-exact."""

WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1
TAP_MIN = -(1 << 17)
TAP_MAX = (1 << 17) - 1
ONE_COEFFICIENT = 1 << 27
ORDER = 5


class Fallback(Exception):
    """The mode takes the default taps. The message names the step."""


def rha(x, s):
    magnitude = (abs(x) + (1 << (s - 1))) >> s
    return -magnitude if x < 0 else magnitude


def div(numerator, denominator, fraction_bits):
    assert denominator > 0
    scaled = abs(numerator) << fraction_bits
    if scaled >= denominator << 31:
        raise Fallback("divider overflow")
    quotient = scaled // denominator
    return -quotient if numerator < 0 else quotient


def _check_word(values, name):
    for value in values:
        if not WORD_MIN <= value <= WORD_MAX:
            raise Fallback(name + " out of range")


def load(lag0, loading):
    return lag0 + ((lag0 * loading) >> 16)


def normalize(lags, loading):
    loaded = load(lags[0], loading)
    if loaded <= 0:
        raise Fallback("loaded lag 0 not positive")
    if any(abs(lag) > loaded for lag in lags[1:]):
        raise Fallback("lag above loaded lag 0")

    exponent = loaded.bit_length() - 1
    values = [loaded] + list(lags[1:])
    if exponent >= 30:
        return [value >> (exponent - 30) for value in values]
    return [value << (30 - exponent) for value in values]


def levinson(r):
    error = r[0]
    a = [ONE_COEFFICIENT, 0, 0, 0, 0]
    h = [div(r[2], r[0], 27), 0, 0, 0, 0]

    for i in range(1, ORDER):
        acc = sum(rha(a[j] * r[i - j], 27) for j in range(i))
        k = -div(acc, error, 31)
        a_next = list(a)
        for j in range(1, i + 1):
            a_next[j] = a[j] + rha(k * a[i - j], 31)
        _check_word(a_next, "predictor coefficient")
        a = a_next

        error = error + rha(k * acc, 31)
        if error <= 0:
            raise Fallback("prediction error not positive")

        g = r[i + 2] - sum(rha(h[j] * r[i - j], 27) for j in range(i))
        mu = div(g, error, 27)
        h_next = list(h)
        for j in range(i + 1):
            h_next[j] = h[j] + rha(mu * a[i - j], 27)
        _check_word(h_next, "tap coefficient")
        h = h_next

    return h


def solve_taps(lags, loading):
    """Taps of one mode from its seven lags, or Fallback."""
    r = normalize(lags, loading)
    h = levinson(r)
    taps = [rha(value, 11) for value in h]
    if any(not TAP_MIN <= tap <= TAP_MAX for tap in taps):
        raise Fallback("tap out of range")
    return taps
