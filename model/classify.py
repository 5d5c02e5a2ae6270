# ITU-T H.266, clause 8.8.5 (adaptive loop filter process)
VAR_TAB = (0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4)
TRANSPOSE_TABLE = (0, 1, 0, 2, 2, 3, 1, 3)
CLIP_VALUES = (1024, 128, 32, 8)

DIAMOND = (
    (3, 0), (2, 1), (2, 0), (2, -1), (1, 2), (1, 1),
    (1, 0), (1, -1), (1, -2), (0, 3), (0, 2), (0, 1),
)

TRANSPOSE_INDEX = (
    (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11),
    (9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6),
    (0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11),
    (9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6),
)

NUM_CLASSES = 25
NUM_COEFFS = 12
NUM_STATS = 91
CROSS = 78
ENERGY = 90


def product_index(j, k):
    if j > k:
        j, k = k, j
    return 12 * j - j * (j - 1) // 2 + (k - j)


def gradient_sums(window):
    sum_v = 0
    sum_h = 0
    sum_d0 = 0
    sum_d1 = 0
    for a in (1, 3, 5, 7):
        for b in (1, 3, 5, 7):
            for y, x in ((a, b), (a + 1, b + 1)):
                centre = 2 * window[y][x]
                sum_v += abs(centre - window[y - 1][x] - window[y + 1][x])
                sum_h += abs(centre - window[y][x - 1] - window[y][x + 1])
                sum_d0 += abs(centre - window[y - 1][x - 1] - window[y + 1][x + 1])
                sum_d1 += abs(centre - window[y - 1][x + 1] - window[y + 1][x - 1])
    return sum_v, sum_h, sum_d0, sum_d1


def classify(window):
    """Return (class, transpose) of a 10x10 reconstructed window."""
    sum_v, sum_h, sum_d0, sum_d1 = gradient_sums(window)

    hv1 = max(sum_v, sum_h)
    hv0 = min(sum_v, sum_h)
    dir_hv = 1 if sum_v > sum_h else 3
    d1 = max(sum_d0, sum_d1)
    d0 = min(sum_d0, sum_d1)
    dir_d = 0 if sum_d0 > sum_d1 else 2

    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, main, second = d1, d0, dir_d, dir_hv
    else:
        hvd1, hvd0, main, second = hv1, hv0, dir_hv, dir_d

    if 2 * hvd1 > 9 * hvd0:
        strength = 2
    elif hvd1 > 2 * hvd0:
        strength = 1
    else:
        strength = 0

    activity = min(15, (sum_v + sum_h) >> 8)
    klass = VAR_TAB[activity]
    if strength != 0:
        klass += 5 * (2 * (main & 1) + strength)
    transpose = TRANSPOSE_TABLE[2 * main + (second >> 1)]
    return klass, transpose


def clip(value, bound):
    return min(bound, max(-bound, value))


def clip_bounds(clip_set):
    return [CLIP_VALUES[(clip_set >> (2 * j)) & 3] for j in range(NUM_COEFFS)]


def sample_differences(window, y, x, transpose, bounds):
    """Differences d[0..11] of the sample at window position (y, x)."""
    centre = window[y][x]
    index = TRANSPOSE_INDEX[transpose]
    diffs = [0] * NUM_COEFFS
    for k, (dy, dx) in enumerate(DIAMOND):
        j = index[k]
        p = window[y + dy][x + dx]
        q = window[y - dy][x - dx]
        diffs[j] = clip(p - centre, bounds[j]) + clip(q - centre, bounds[j])
    return diffs


def block_sums(window, original, transpose, clip_set):
    """The 91 block sums of one block: 78 auto, 12 cross products and the energy."""
    bounds = clip_bounds(clip_set)
    sums = [0] * NUM_STATS
    for s in range(16):
        y = 3 + (s >> 2)
        x = 3 + (s & 3)
        d = sample_differences(window, y, x, transpose, bounds)
        e = original[s >> 2][s & 3] - window[y][x]
        n = 0
        for j in range(NUM_COEFFS):
            dj = d[j]
            for k in range(j, NUM_COEFFS):
                sums[n] += dj * d[k]
                n += 1
        for j in range(NUM_COEFFS):
            sums[CROSS + j] += d[j] * e
        sums[ENERGY] += e * e
    return sums
