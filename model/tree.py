from .field import P
from .poseidon2 import permute

RATE = 4
ROW_MULTIPLIER = 0x9E3779B97F4A7C15
COLUMN_MULTIPLIER = 0xD1B54A32D192ED03


def row_element(row, column):
    word = (row * ROW_MULTIPLIER + column * COLUMN_MULTIPLIER + 1) % 2**64
    return word % P


def make_row(row, length):
    return [row_element(row, j) for j in range(length)]


def leaf_hash(row, permutation=permute):
    if len(row) == 0 or len(row) % RATE or len(row) > 256:
        raise ValueError("row length must be 4k with k = 1..64")
    state = [0] * 8
    for start in range(0, len(row), RATE):
        state[:RATE] = [x % P for x in row[start:start + RATE]]
        state = permutation(state)
    return state[:RATE]


def compress(left, right, permutation=permute):
    return permutation(list(left) + list(right))[:RATE]


def merkle_tree(rows, permutation=permute):
    """Return {(level, index): digest} for every node, leaves at level 0."""
    count = len(rows)
    if count == 0 or count & (count - 1):
        raise ValueError("leaf count must be a power of two")
    nodes = {}
    level_digests = [leaf_hash(row, permutation) for row in rows]
    level = 0
    while True:
        for index, digest in enumerate(level_digests):
            nodes[(level, index)] = digest
        if len(level_digests) == 1:
            return nodes
        level_digests = [compress(level_digests[2 * i], level_digests[2 * i + 1], permutation)
                         for i in range(len(level_digests) // 2)]
        level += 1


def permutation_count(leaves, length):
    return leaves * length // RATE + leaves - 1


def node_count(leaves):
    return 2 * leaves - 1


def check_tree_limits(n, chunk_log, length):
    if length % RATE or not 1 <= length // RATE <= 64:
        raise ValueError("L must be 4k with k = 1..64")
    if not 1 <= chunk_log <= 6 or (2**chunk_log) * length > 512:
        raise ValueError("S must satisfy 1 <= S <= 6 and 2^S L <= 512")
    if not chunk_log <= n <= chunk_log + 14:
        raise ValueError("n must satisfy S <= n <= S + 14")
