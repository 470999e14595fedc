import os
import random

from .field import P
from .grain import constant_memory
from .poseidon2 import permute
from .tree import leaf_hash, make_row, merkle_tree, check_tree_limits

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

PERMUTATION_SEED = 20260701
LEAF_CASES = ((4, 0), (8, 1), (8, 2), (256, 3))
TREE_CASES = ((3, 1, 8), (4, 2, 4))


def hex_lines(words):
    return "".join("%016x\n" % w for w in words)


def round_constant_words():
    return constant_memory()


def permutation_words():
    rng = random.Random(PERMUTATION_SEED)
    inputs = [list(range(8)), [0] * 8, [P - 1] * 8]
    inputs += [[rng.randrange(P) for _ in range(8)] for _ in range(5)]
    words = []
    for state in inputs:
        words += state + permute(state)
    return words


def leaf_words():
    words = [len(LEAF_CASES)]
    for length, row_index in LEAF_CASES:
        row = make_row(row_index, length)
        words += [length, row_index] + row + leaf_hash(row)
    return words


def tree_name(n, chunk_log, length):
    return "tree_kat_n%d_s%d_l%d.hex" % (n, chunk_log, length)


def tree_words(n, chunk_log, length):
    check_tree_limits(n, chunk_log, length)
    leaves = 2**n
    rows = [make_row(r, length) for r in range(leaves)]
    nodes = merkle_tree(rows)
    words = [n, chunk_log, length, leaves, len(nodes)]
    for row in rows:
        words += row
    for level, index in sorted(nodes):
        words += [level, index] + nodes[(level, index)]
    return words


def all_files():
    files = {
        "round_constants.hex": round_constant_words(),
        "perm_kat.hex": permutation_words(),
        "leaf_kat.hex": leaf_words(),
    }
    for case in TREE_CASES:
        files[tree_name(*case)] = tree_words(*case)
    return files


def write_all(directory=CASES):
    os.makedirs(directory, exist_ok=True)
    for name, words in all_files().items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(hex_lines(words))
        print("wrote %s (%d words)" % (os.path.join(directory, name), len(words)))


def compare_all(directory=CASES):
    ok = True
    for name, words in all_files().items():
        path = os.path.join(directory, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            print("%-40s FAIL  (missing)" % name)
            ok = False
            continue
        same = text == hex_lines(words)
        print("%-40s %s" % (name, "PASS" if same else "FAIL  (differs from the model)"))
        ok = ok and same
    return ok
