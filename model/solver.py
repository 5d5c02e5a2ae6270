from classify import CROSS, ENERGY, NUM_CLASSES, NUM_COEFFS, NUM_STATS, product_index

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
RATIO_MAX = (1 << 32) - 1
DIAGONALS = tuple(product_index(j, j) for j in range(NUM_COEFFS)) + (ENERGY,)


def sat32(value):
    return min(INT32_MAX, max(INT32_MIN, value))


def round_coefficient(value):
    magnitude = (abs(value) + 256) >> 9
    rounded = -magnitude if value < 0 else magnitude
    return min(127, max(-128, rounded))


def ldl_solve(R, r):
    """Truncating 32-bit LDL^T solve. Returns the Q16 solution c[0..11]."""
    n = NUM_COEFFS
    L = [[0] * n for _ in range(n)]
    D = [0] * n
    recip = [0] * n
    exponent = [0] * n

    # FACTOR
    for j in range(n):
        W = [sat32((L[j][k] * D[k]) >> 16) for k in range(j)]
        D[j] = sat32(R[j][j] - (sum(L[j][k] * W[k] for k in range(j)) >> 16))
        if D[j] > 0:
            exponent[j] = D[j].bit_length()
            recip[j] = (1 << (30 + exponent[j])) // D[j]
        for i in range(j + 1, n):
            if D[j] > 0:
                U = sat32(R[i][j] - (sum(L[i][k] * W[k] for k in range(j)) >> 16))
                L[i][j] = sat32((U * recip[j]) >> (14 + exponent[j]))
            else:
                L[i][j] = 0

    # SUBSTITUTION
    z = [0] * n
    for i in range(n):
        z[i] = sat32(r[i] - (sum(L[i][k] * z[k] for k in range(i)) >> 16))
    w = [0] * n
    for i in range(n):
        if D[i] > 0:
            w[i] = sat32((z[i] * recip[i]) >> (14 + exponent[i]))
    c = [0] * n
    for i in reversed(range(n)):
        if D[i] > 0:
            c[i] = sat32(w[i] - (sum(L[k][i] * c[k] for k in range(i + 1, n)) >> 16))
    return c


def distortion(R, r, E, f):
    cross = sum(f[j] * r[j] for j in range(NUM_COEFFS))
    quad = sum(f[j] * f[k] * R[j][k] for j in range(NUM_COEFFS) for k in range(NUM_COEFFS))
    return (E << 14) - (cross << 8) + quad


def system_from_stats(stats, shift):
    R = [[0] * NUM_COEFFS for _ in range(NUM_COEFFS)]
    for j in range(NUM_COEFFS):
        for k in range(j, NUM_COEFFS):
            value = stats[product_index(j, k)] >> shift
            R[j][k] = value
            R[k][j] = value
    r = [stats[CROSS + j] >> shift for j in range(NUM_COEFFS)]
    E = stats[ENERGY] >> shift
    return R, r, E


def solve_system(R, r, E):
    """Coefficients and distortion of one system in shifted units."""
    c = ldl_solve(R, r)
    f = [round_coefficient(value) for value in c]
    dist = distortion(R, r, E, f)

    # zero filter when the solved one is worse than none
    if dist > (E << 14):
        return [0] * NUM_COEFFS, E << 14
    return f, dist


class PictureSolver:
    """Prefix sums, shared exponent, greedy merge and cost of one picture."""

    def __init__(self, class_stats, lam):
        self.prefix = []
        running = [0] * NUM_STATS
        for c in range(NUM_CLASSES):
            stats = class_stats[c]
            if stats is not None:
                running = [running[t] + stats[t] for t in range(NUM_STATS)]
            self.prefix.append(list(running))
        total = self.prefix[-1]
        largest = max(total[t] for t in DIAGONALS)
        self.shift = max(0, largest.bit_length() - 31)
        self.lam = lam
        self.cache = {}
        self.solves = 0

    def range_stats(self, first, last):
        upper = self.prefix[last]
        if first == 0:
            return list(upper)
        lower = self.prefix[first - 1]
        return [upper[t] - lower[t] for t in range(NUM_STATS)]

    def solve_range(self, first, last):
        key = (first, last)
        if key not in self.cache:
            R, r, E = system_from_stats(self.range_stats(first, last), self.shift)
            self.cache[key] = solve_system(R, r, E)
            if E != 0 or any(r):
                self.solves += 1
        return self.cache[key]

    def dist(self, group):
        return self.solve_range(*group)[1]

    def run(self):
        groups = [(c, c) for c in range(NUM_CLASSES)]
        best_cost = None
        best_groups = None
        while True:
            count = len(groups)
            total = sum(self.dist(g) for g in groups)
            cost = total + (((count * self.lam) << 14) >> self.shift)
            if best_cost is None or cost < best_cost:
                best_cost = cost
                best_groups = list(groups)
            if count == 1:
                break

            # MERGE STEP
            best_index = 0
            best_delta = None
            for i in range(count - 1):
                left = groups[i]
                right = groups[i + 1]
                delta = self.dist((left[0], right[1])) - self.dist(left) - self.dist(right)
                if best_delta is None or delta < best_delta:
                    best_delta = delta
                    best_index = i
            left = groups[best_index]
            right = groups[best_index + 1]
            groups[best_index:best_index + 2] = [(left[0], right[1])]

        self.groups = best_groups
        self.picture_dist = sum(self.dist(g) for g in best_groups)
        self.filters = [None] * NUM_CLASSES
        for group in best_groups:
            coefficients = self.solve_range(*group)[0]
            for c in range(group[0], group[1] + 1):
                self.filters[c] = coefficients

        energy = self.prefix[-1][ENERGY] >> self.shift
        if energy == 0:
            self.ratio = 0
        else:
            self.ratio = min(RATIO_MAX, (4 * max(self.picture_dist, 0)) // energy)
        return self
