import random
import unittest

from .field import P, reduce128
from .grain import constant_memory, grain_stream
from .kat import compare_all
from .matrix_check import (check_internal, is_irreducible, minimal_polynomial,
                           sympy_irreducible)
from .merger import SCENARIOS, TABLE_ENTRIES, brute_force_bound, simulate, zero_latency_bound
from .poseidon2 import (external_layer, external_matrix, internal_layer, internal_matrix,
                        matrix_vector, permute)
from .schedule import (AGING_ALLOWANCE, CONTEXTS, aging_delay, leaf_wait, single_latency,
                       steady_rate)
from .tree import compress, leaf_hash, make_row, merkle_tree, node_count, permutation_count

BN254 = 21888242871839275222246405745257275088548364400416034343698204186575808495617


class Field(unittest.TestCase):
    def test_reduction(self):
        rng = random.Random(1)
        values = [0, 1, P - 1, (P - 1)**2, 2**128 - 1, 2**64, 2**96, 2**96 - 1]
        values += [rng.randrange(2**128) for _ in range(20000)]
        values += [rng.randrange(P) * rng.randrange(P) for _ in range(20000)]
        for value in values:
            self.assertEqual(reduce128(value), value % P, hex(value))


class Layers(unittest.TestCase):
    def test_layers_match_matrices(self):
        rng = random.Random(2)
        for _ in range(200):
            state = [rng.randrange(P) for _ in range(8)]
            self.assertEqual(external_layer(state), matrix_vector(external_matrix(), state))
            self.assertEqual(internal_layer(state), matrix_vector(internal_matrix(), state))


class RoundConstants(unittest.TestCase):
    def test_grain_reference_instances(self):
        # first constants of the BN254 instances (t = 3, R_P = 57 and t = 2, R_P = 56)
        self.assertEqual(grain_stream(BN254, 254, 3, 8, 57, 1)[0],
                         0x0ee9a592ba9a9518d05986d656f40c2114c4993c11bb29938d21d47304cd8e6e)
        self.assertEqual(grain_stream(BN254, 254, 2, 8, 56, 1)[0],
                         0x09c46e9ec68e9bd4fe1faaba294cba38a71aa177534cdd1b6c7dc0dbd0abd7a7)

    def test_memory_map(self):
        stream = grain_stream(P, 64, 8, 8, 22, 240)
        memory = constant_memory()
        self.assertEqual(len(memory), 86)
        self.assertTrue(all(0 <= c < P for c in memory))
        for r in range(4):
            self.assertEqual(memory[8 * r:8 * r + 8], stream[8 * r:8 * r + 8])
        for r in range(22):
            self.assertEqual(memory[32 + r], stream[8 * (4 + r)])
        for r in range(4):
            self.assertEqual(memory[54 + 8 * r:62 + 8 * r], stream[8 * (26 + r):8 * (27 + r)])


class Matrices(unittest.TestCase):
    def test_minimal_polynomial_of_diagonal(self):
        matrix = [[(i + 1) if i == j else 0 for j in range(4)] for i in range(4)]
        self.assertEqual(minimal_polynomial(matrix), [24, P - 50, 35, P - 10, 1])
        repeated = [[2 if i == j else 0 for j in range(3)] for i in range(3)]
        self.assertEqual(minimal_polynomial(repeated), [P - 2, 1])

    def test_irreducibility_agrees_with_sympy(self):
        rng = random.Random(3)
        seen = set()
        for _ in range(40):
            poly = [rng.randrange(P) for _ in range(8)] + [1]
            own = is_irreducible(poly)
            seen.add(own)
            self.assertEqual(own, sympy_irreducible(poly))
        # both outcomes must have been exercised
        self.assertEqual(len(seen), 2)

    def test_design_diagonal_passes(self):
        self.assertTrue(check_internal(verbose=False))

    def test_all_ones_diagonal_fails(self):
        self.assertFalse(check_internal((1,) * 8, verbose=False))


class Hashing(unittest.TestCase):
    def test_short_leaf_is_one_permutation(self):
        row = make_row(5, 4)
        self.assertEqual(leaf_hash(row), permute(row + [0] * 4)[:4])

    def test_leaf_overwrites_rate(self):
        row = make_row(6, 8)
        state = permute(row[:4] + [0] * 4)
        self.assertEqual(leaf_hash(row), permute(row[4:] + state[4:])[:4])

    def test_tree_counts_and_root(self):
        calls = []

        def counting(state):
            calls.append(1)
            return permute(state)

        rows = [make_row(r, 8) for r in range(8)]
        nodes = merkle_tree(rows, counting)
        self.assertEqual(len(calls), permutation_count(8, 8))
        self.assertEqual(len(nodes), node_count(8))
        left = compress(nodes[(1, 0)], nodes[(1, 1)])
        right = compress(nodes[(1, 2)], nodes[(1, 3)])
        self.assertEqual(nodes[(3, 0)], compress(left, right))

    def test_known_answer_files(self):
        self.assertTrue(compare_all())


class Merger(unittest.TestCase):
    def test_bound_decomposition(self):
        for levels in (4, 5, 6):
            self.assertEqual(zero_latency_bound(levels)[0], brute_force_bound(levels))

    def test_one_tree(self):
        peak, _ = simulate(16, 2, 8, SCENARIOS[1], 1)
        self.assertLessEqual(peak, TABLE_ENTRIES)


class Schedule(unittest.TestCase):
    def test_single_permutation_latency(self):
        # 2 setup, 4 external, 4 + 4 full rounds of 31 cycles, 22 partial rounds of 17
        self.assertEqual(single_latency(2), 2 + 4 + 8 * 31 + 22 * 17)

    def test_rate_within_lane_bound(self):
        rate, core = steady_rate(2, 2, permutations=200, warmup=50)
        self.assertGreaterEqual(rate, 172)
        self.assertLessEqual(rate / 6, 36)

    def test_revised_leaf_wait(self):
        wait, _ = leaf_wait("revised", True, cycles=5000, seed=1)
        self.assertLessEqual(wait, 64)

    def test_revised_leaf_wait_one_lane(self):
        # the core's own work ages up to four leaves at once, which two-lane thresholds let wait 66 cycles
        for seed in range(1, 5):
            wait, _ = leaf_wait("revised", False, lanes=1, compression_contexts=0, cycles=10000, seed=seed)
            self.assertLessEqual(wait, 64)

    def test_aging_allowance(self):
        for lanes in (2, 1):
            delay = max(aging_delay(lanes, aged) for aged in range(1, CONTEXTS + 1))
            self.assertLessEqual(delay, AGING_ALLOWANCE[lanes])
