P = 2**64 - 2**32 + 1
MASK64 = 2**64 - 1


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return a * b % P


def power(a, e):
    return pow(a, e, P)


def inverse(a):
    if a % P == 0:
        raise ZeroDivisionError("zero has no inverse")
    return pow(a, P - 2, P)


def canonical(word):
    return word - P if word >= P else word


def reduce128(product):
    # special-form reduction as the lanes do it: 2^64 = 2^32 - 1 and 2^96 = -1 (mod p)
    low = product & MASK64
    h0 = (product >> 64) & 0xFFFFFFFF
    h1 = product >> 96

    # low - h1, borrow corrected by subtracting 2^32 - 1
    value = low - h1
    if value < 0:
        value += 2**64
        value -= 0xFFFFFFFF

    # + h0 (2^32 - 1), carry corrected by adding 2^32 - 1
    value += h0 * 0xFFFFFFFF
    if value >= 2**64:
        value -= 2**64
        value += 0xFFFFFFFF

    return canonical(value)
