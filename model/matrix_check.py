import itertools

from .field import P, inverse
from .poseidon2 import DIAGONAL, M4, external_matrix, internal_matrix, matrix_product


def determinant(matrix):
    rows = [list(row) for row in matrix]
    size = len(rows)
    result = 1
    for col in range(size):
        pivot = next((r for r in range(col, size) if rows[r][col] % P), None)
        if pivot is None:
            return 0
        if pivot != col:
            rows[col], rows[pivot] = rows[pivot], rows[col]
            result = -result
        result = result * rows[col][col] % P
        scale = inverse(rows[col][col])
        for r in range(col + 1, size):
            factor = rows[r][col] * scale % P
            if factor:
                rows[r] = [(a - factor * b) % P for a, b in zip(rows[r], rows[col])]
    return result % P


def minimal_polynomial(matrix):
    """Monic minimal polynomial, coefficients from the constant term up."""
    size = len(matrix)
    identity = [[int(i == j) for j in range(size)] for i in range(size)]

    # reduced echelon basis of I, A, A^2, ... with the combination that built each row
    basis = []
    power = identity
    for degree in range(size + 1):
        vector = [x % P for row in power for x in row]
        combination = [0] * degree + [1]
        for pivot, row, row_combination in basis:
            factor = vector[pivot]
            if factor:
                vector = [(a - factor * b) % P for a, b in zip(vector, row)]
                combination = [(a - factor * (row_combination[k] if k < len(row_combination) else 0)) % P
                               for k, a in enumerate(combination)]
        pivot = next((k for k, x in enumerate(vector) if x), None)
        if pivot is None:
            return combination
        scale = inverse(vector[pivot])
        vector = [x * scale % P for x in vector]
        combination = [x * scale % P for x in combination]
        basis.append((pivot, vector, combination))
        power = matrix_product(power, matrix)
    raise AssertionError("no dependence found within degree %d" % size)


def poly_trim(a):
    while a and a[-1] == 0:
        a = a[:-1]
    return a


def poly_sub(a, b):
    size = max(len(a), len(b))
    a = a + [0] * (size - len(a))
    b = b + [0] * (size - len(b))
    return poly_trim([(x - y) % P for x, y in zip(a, b)])


def poly_mod(a, m):
    a = poly_trim(list(a))
    leading_inverse = inverse(m[-1])
    while len(a) >= len(m):
        factor = a[-1] * leading_inverse % P
        shift = len(a) - len(m)
        for k, c in enumerate(m):
            a[shift + k] = (a[shift + k] - factor * c) % P
        a = poly_trim(a)
    return a


def poly_mulmod(a, b, m):
    if not a or not b:
        return []
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] = (product[i + j] + x * y) % P
    return poly_mod(product, m)


def poly_powmod(a, e, m):
    result = [1]
    base = poly_mod(a, m)
    while e:
        if e & 1:
            result = poly_mulmod(result, base, m)
        base = poly_mulmod(base, base, m)
        e >>= 1
    return result


def poly_gcd(a, b):
    a, b = poly_trim(a), poly_trim(b)
    while b:
        a, b = b, poly_mod(a, b)
    return a


def prime_factors(n):
    factors, d = [], 2
    while d * d <= n:
        if n % d == 0:
            factors.append(d)
            while n % d == 0:
                n //= d
        d += 1
    if n > 1:
        factors.append(n)
    return factors


def is_irreducible(f):
    """Rabin's test for a monic f over GF(p)."""
    degree = len(f) - 1
    if degree < 1:
        return False
    x = [0, 1]

    def frobenius(k):
        value = x
        for _ in range(k):
            value = poly_powmod(value, P, f)
        return value

    if poly_sub(frobenius(degree), x):
        return False
    for q in prime_factors(degree):
        if len(poly_gcd(f, poly_sub(frobenius(degree // q), x))) > 1:
            return False
    return True


def sympy_irreducible(f):
    import sympy
    symbol = sympy.Symbol("x")
    return sympy.Poly(list(reversed(f)), symbol, modulus=P).is_irreducible


def format_polynomial(f):
    terms = []
    for k in range(len(f) - 1, -1, -1):
        c = f[k]
        if c == 0:
            continue
        if c > P // 2:
            text = "- " + (str(P - c) if P - c != 1 or k == 0 else "")
        else:
            text = "+ " + (str(c) if c != 1 or k == 0 else "")
        text += "x^%d" % k if k > 1 else ("x" if k == 1 else "")
        terms.append(text)
    return " ".join(terms).lstrip("+ ")


def check_internal(diagonal=DIAGONAL, verbose=True):
    matrix = internal_matrix(diagonal)
    width = len(matrix)
    ok = True

    def report(name, passed, detail=""):
        nonlocal ok
        ok = ok and passed
        if verbose:
            print("%-40s %s%s" % (name, "PASS" if passed else "FAIL", detail))

    det = determinant(matrix)
    report("M_I invertible", det != 0, "  (det = %d)" % det)

    power = matrix
    for k in range(1, 2 * width + 1):
        poly = minimal_polynomial(power)
        degree = len(poly) - 1
        own = degree == width and is_irreducible(poly)
        cross = degree == width and sympy_irreducible(poly)
        if own != cross:
            report("M_I^%d irreducibility test agreement" % k, False,
                   "  (own %s, sympy %s)" % (own, cross))
        detail = "  (degree %d" % degree
        if not own:
            detail += ": " + format_polynomial(poly)
        detail += ")"
        report("M_I^%d minimal polynomial irreducible" % k, own and cross, detail)
        power = matrix_product(power, matrix)
    return ok


def check_external(verbose=True):
    ok = True
    minors = 0
    for size in range(1, 5):
        for rows in itertools.combinations(range(4), size):
            for cols in itertools.combinations(range(4), size):
                minors += 1
                if determinant([[M4[r][c] for c in cols] for r in rows]) == 0:
                    ok = False
    det = determinant(external_matrix())
    if verbose:
        print("%-40s %s  (%d square submatrices)" % ("M4 MDS", "PASS" if ok else "FAIL", minors))
        print("%-40s %s" % ("M_E invertible", "PASS" if det else "FAIL"))
    return ok and det != 0
