from .field import P
from .grain import WIDTH, FULL_ROUNDS, PARTIAL_ROUNDS, HALF_FULL, round_constants

M4 = [
    [5, 7, 1, 3],
    [4, 6, 1, 1],
    [1, 3, 5, 7],
    [1, 1, 4, 6],
]

DIAGONAL = (-4, -2, 1, 2, 4, 8, 16, 32)

ALPHA = 7


def external_matrix():
    matrix = [[0] * WIDTH for _ in range(WIDTH)]
    for block_row in range(2):
        for block_col in range(2):
            scale = 2 if block_row == block_col else 1
            for i in range(4):
                for j in range(4):
                    matrix[4 * block_row + i][4 * block_col + j] = scale * M4[i][j]
    return matrix


def internal_matrix(diagonal=DIAGONAL):
    return [[(1 + (diagonal[i] if i == j else 0)) % P for j in range(WIDTH)]
            for i in range(WIDTH)]


def apply_m4(x):
    return [sum(M4[i][j] * x[j] for j in range(4)) for i in range(4)]


def external_layer(state):
    low = apply_m4(state[:4])
    high = apply_m4(state[4:])
    return [(2 * low[i] + high[i]) % P for i in range(4)] + \
           [(low[i] + 2 * high[i]) % P for i in range(4)]


def internal_layer(state, diagonal=DIAGONAL):
    total = sum(state)
    return [(diagonal[i] * state[i] + total) % P for i in range(WIDTH)]


def sbox(x):
    return pow(x, ALPHA, P)


class Permutation:
    def __init__(self, diagonal=DIAGONAL, constants=None):
        self.diagonal = tuple(diagonal)
        self.full, self.partial = constants if constants else round_constants()

    def full_round(self, state, r):
        state = [sbox((x + c) % P) for x, c in zip(state, self.full[r])]
        return external_layer(state)

    def partial_round(self, state, r):
        state = list(state)
        state[0] = sbox((state[0] + self.partial[r]) % P)
        return internal_layer(state, self.diagonal)

    def trace(self, state):
        """Yield (step name, state) after every layer, input first."""
        state = [x % P for x in state]
        yield "input", state
        state = external_layer(state)
        yield "external", state
        for r in range(HALF_FULL):
            state = self.full_round(state, r)
            yield "full %d" % r, state
        for r in range(PARTIAL_ROUNDS):
            state = self.partial_round(state, r)
            yield "partial %d" % r, state
        for r in range(HALF_FULL, FULL_ROUNDS):
            state = self.full_round(state, r)
            yield "full %d" % r, state

    def __call__(self, state):
        if len(state) != WIDTH:
            raise ValueError("state must have %d elements" % WIDTH)
        for _, state in self.trace(state):
            pass
        return state


_default = None


def permute(state):
    global _default
    if _default is None:
        _default = Permutation()
    return _default(state)


def matrix_product(a, b):
    size = len(b[0])
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) % P for j in range(size)]
            for i in range(len(a))]


def matrix_vector(a, x):
    return [sum(a[i][j] * x[j] for j in range(len(x))) % P for i in range(len(a))]
