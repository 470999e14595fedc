from .field import P


class Grain:
    def __init__(self, field_type, sbox_type, n, t, full_rounds, partial_rounds):
        bits = []
        for value, width in ((field_type, 2), (sbox_type, 4), (n, 12), (t, 12),
                             (full_rounds, 10), (partial_rounds, 10)):
            bits += [(value >> (width - 1 - k)) & 1 for k in range(width)]
        bits += [1] * 30
        self.state = bits
        for _ in range(160):
            self.clock()

    def clock(self):
        s = self.state
        bit = s[62] ^ s[51] ^ s[38] ^ s[23] ^ s[13] ^ s[0]
        s.pop(0)
        s.append(bit)
        return bit

    def bit(self):
        # self-shrinking: a pair (1, b) yields b, a pair (0, b) yields nothing
        while True:
            select = self.clock()
            value = self.clock()
            if select:
                return value

    def word(self, n):
        value = 0
        for _ in range(n):
            value = (value << 1) | self.bit()
        return value

    def element(self, n, prime):
        while True:
            value = self.word(n)
            if value < prime:
                return value


def grain_stream(prime, n, t, full_rounds, partial_rounds, count):
    generator = Grain(1, 0, n, t, full_rounds, partial_rounds)
    return [generator.element(n, prime) for _ in range(count)]


WIDTH = 8
FULL_ROUNDS = 8
PARTIAL_ROUNDS = 22
HALF_FULL = FULL_ROUNDS // 2


def round_constants():
    """Return (full, partial): full[r][e] for full rounds 0..7, partial[r] for 0..21."""
    rounds = FULL_ROUNDS + PARTIAL_ROUNDS
    stream = grain_stream(P, 64, WIDTH, FULL_ROUNDS, PARTIAL_ROUNDS, rounds * WIDTH)
    per_round = [stream[WIDTH * r:WIDTH * (r + 1)] for r in range(rounds)]

    # permutation order: 4 full, 22 partial, 4 full; a partial round keeps its first value
    full = per_round[:HALF_FULL] + per_round[HALF_FULL + PARTIAL_ROUNDS:]
    partial = [values[0] for values in per_round[HALF_FULL:HALF_FULL + PARTIAL_ROUNDS]]
    return full, partial


def constant_memory():
    full, partial = round_constants()
    words = []
    for r in range(HALF_FULL):
        words += full[r]
    words += partial
    for r in range(HALF_FULL, FULL_ROUNDS):
        words += full[r]
    return words
