from .field import P
from .poseidon2 import Permutation, permute
from .tree import leaf_hash, compress, merkle_tree
