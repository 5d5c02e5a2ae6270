import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from alf_model import (
    BANNER, OP_BEAT, OP_BEFORE_COUNT, OP_CFG_RST, OP_CORE_RST, OP_DRAIN, OP_END, OP_WAIT, OP_WAIT_COUNT, OP_WRITE,
    REG_CLIP, REG_CTRL, REG_LAMBDA, REG_STATUS, AlfModel, blocks_lines, script_lines, sets_lines,
)
from classify import NUM_CLASSES, NUM_COEFFS, classify, clip_bounds, sample_differences

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def clamp_sample(value):
    return max(0, min(1023, int(round(value))))


# TEXTURES
def texture_field(rng, size=14, detail=False):
    kind = rng.choice(("flat", "edge", "stripes", "noise", "edge", "stripes"))
    base = rng.uniform(100, 900)
    if rng.random() < 0.5:
        theta = rng.uniform(0, math.pi)
    else:
        theta = rng.randrange(4) * math.pi / 4
    amplitude = math.exp(rng.uniform(math.log(0.5), math.log(300)))
    period = rng.uniform(2.5, 12)
    if detail:
        kind = "checker"
        base = rng.uniform(500, 520)
        amplitude = rng.uniform(440, 490)
        pattern = rng.choice(((1, 0), (0, 1), (1, 1)))
    ux = math.cos(theta)
    uy = math.sin(theta)
    offset = rng.uniform(-2, 2)
    width = rng.uniform(0.3, 2.0)
    if rng.random() < 0.5:
        gx, gy = rng.uniform(-3, 3), rng.uniform(-3, 3)
    else:
        gx, gy = 0.0, 0.0
    if kind == "noise":
        noise = amplitude
    elif rng.random() < 0.6:
        noise = amplitude * rng.uniform(0, 0.3)
    else:
        noise = 0.0

    field = []
    for y in range(size):
        row = []
        for x in range(size):
            px = x - size / 2 + 0.5
            py = y - size / 2 + 0.5
            t = px * ux + py * uy - offset
            value = base + gx * px + gy * py
            if kind == "edge":
                value += amplitude * math.tanh(t / width)
            elif kind == "stripes":
                value += amplitude * math.sin(2 * math.pi * t / period)
            elif kind == "checker":
                value += amplitude * (-1) ** (pattern[0] * x + pattern[1] * y)
            value += rng.gauss(0, noise * 0.5)
            row.append(value)
        field.append(row)
    return field


def blur(field):
    size = len(field)
    out = [[0.0] * size for _ in range(size)]
    for y in range(1, size - 1):
        for x in range(1, size - 1):
            edge = field[y - 1][x] + field[y + 1][x] + field[y][x - 1] + field[y][x + 1]
            corner = field[y - 1][x - 1] + field[y - 1][x + 1] + field[y + 1][x - 1] + field[y + 1][x + 1]
            out[y][x] = (4 * field[y][x] + 2 * edge + corner) / 16
    return out


def coded_block(rng, detail=False):
    """Original texture and a reconstruction with blur and quantization noise."""
    field = texture_field(rng, detail=detail)
    smooth = blur(field)
    mix = rng.uniform(0.0, 0.1) if detail else rng.uniform(0.3, 0.9)
    if rng.random() < 0.7:
        noise = rng.uniform(0.5, 6)
    else:
        noise = rng.uniform(0, 0.4)
    window = [[clamp_sample((1 - mix) * field[y + 2][x + 2] + mix * smooth[y + 2][x + 2] + rng.gauss(0, noise))
               for x in range(10)] for y in range(10)]
    original = [[clamp_sample(field[y + 5][x + 5]) for x in range(4)] for y in range(4)]
    return window, original


class BlockPool:
    def __init__(self, seed, minimum):
        self.rng = random.Random(seed)
        self.buckets = [[] for _ in range(NUM_CLASSES)]
        while min(len(bucket) for bucket in self.buckets) < minimum:
            window, original = coded_block(self.rng)
            self.buckets[classify(window)[0]].append((window, original))
        self.used = [0] * NUM_CLASSES

    def take(self, klass):
        bucket = self.buckets[klass]
        block = bucket[self.used[klass] % len(bucket)]
        self.used[klass] += 1
        return block


# BEAT PACKING
def pack_block(window, original):
    beats = []
    for y in range(10):
        word = 0
        for x in range(10):
            word |= window[y][x] << (10 * x)
        beats.append(word)
    for half in range(2):
        word = 0
        for i in range(8):
            s = 8 * half + i
            word |= original[s >> 2][s & 3] << (10 * i)
        beats.append(word)
    return beats


class Script:
    def __init__(self):
        self.ops = []

    def beat(self, data, last=False, pic_start=False, pic_end=False):
        self.ops.append((OP_BEAT, data, int(last), int(pic_start), int(pic_end)))

    def block(self, block, pic_start=False, pic_end=False, first=0, count=12):
        beats = pack_block(*block)
        for i in range(first, first + count):
            self.beat(beats[i], i == 11, pic_start and i == 0, pic_end and i == 11)

    def picture(self, blocks):
        for i, block in enumerate(blocks):
            self.block(block, pic_start=i == 0, pic_end=i == len(blocks) - 1)

    def write(self, address, data):
        self.ops.append((OP_WRITE, address, data))

    def core_reset(self, cycles=16, delay=0):
        self.ops.append((OP_CORE_RST, cycles, delay))

    def cfg_reset(self, cycles=12, delay=0, wait_end=False, read_status=False):
        self.ops.append((OP_CFG_RST, cycles, delay, int(wait_end), int(read_status)))

    def wait(self, cycles):
        self.ops.append((OP_WAIT, cycles))

    def drain(self):
        self.ops.append((OP_DRAIN,))

    def wait_count(self, count):
        self.ops.append((OP_WAIT_COUNT, count))

    def before_count(self, count):
        self.ops.append((OP_BEFORE_COUNT, count))

    def end(self):
        self.ops.append((OP_END,))

    def model(self):
        return AlfModel().run(self.ops)


def write_case(name, script):
    if script.ops[-1][0] != OP_END:
        script.end()
    model = script.model()
    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    files = (("script.hex", script_lines(script.ops)),
             ("blocks.hex", blocks_lines(model)),
             ("sets.hex", sets_lines(model)))
    for filename, lines in files:
        with open(os.path.join(directory, filename), "w") as handle:
            handle.write(BANNER + "\n")
            handle.write("\n".join(lines) + "\n")
    solves = sum(p.result.solves for p in model.publications)
    optional = sum(p.optional for p in model.publications)
    print("%-12s beats %6d  blocks %4d  sets %3d (optional %2d)  solves %4d" % (
        name, sum(op[0] == OP_BEAT for op in script.ops), len(model.blocks),
        len(model.publications), optional, solves))
    return model


def clip_word(indices):
    word = 0
    for j, index in enumerate(indices):
        word |= index << (2 * j)
    return word


# RUNS
def activity_block():
    """Rows of 512 and 517 at alternate columns: sumH is 320, and (sumV + sumH) >> 8 and >> 7 fall in different varTab entries."""
    window = [[517 if x % 2 else 512 for x in range(10)] for y in range(10)]
    return window, [[514] * 4 for _ in range(4)]


def case_workload(pool):
    rng = random.Random(11)
    script = Script()
    script.block(activity_block())
    for _ in range(2):
        blocks = [pool.take(c) for c in range(NUM_CLASSES) for _ in range(4)]
        rng.shuffle(blocks)
        script.picture(blocks)

    # fine high-contrast detail raises the exponent
    blocks = [pool.take(c) for c in range(NUM_CLASSES) for _ in range(2)]
    blocks += [coded_block(rng, detail=True) for _ in range(50)]
    rng.shuffle(blocks)
    script.picture(blocks)
    return script


def case_stalls(pool):
    rng = random.Random(12)
    classes = (24, 23, 19, 14, 22)
    sizes = (1, 1, 1, 3, 2, 1, 4, 1, 2, 1)
    script = Script()
    for size in sizes:
        script.picture([pool.take(rng.choice(classes)) for _ in range(size)])

    # picture ends back to back without the hold
    script.write(REG_CTRL, 0x0)
    for size in (1, 1, 1, 2):
        script.picture([pool.take(rng.choice(classes)) for _ in range(size)])
    script.drain()
    script.write(REG_CTRL, 0x3)
    script.picture([pool.take(24)])
    return script


def case_hold_off(pool):
    rng = random.Random(13)
    classes = (24, 22, 17, 12)
    script = Script()
    script.write(REG_CTRL, 0x0)
    for group in ((3, 2, 3), (2, 4)):
        for size in group:
            script.picture([pool.take(rng.choice(classes)) for _ in range(size)])
        script.drain()
    script.picture([pool.take(24), pool.take(23)])
    return script


def sharpened_block(rng, gains, clip_set):
    """A reconstruction whose original is its own filtered output under a known clip set."""
    while True:
        field = texture_field(rng)
        window = [[clamp_sample(field[y + 2][x + 2]) for x in range(10)] for y in range(10)]
        _, transpose = classify(window)
        bounds = clip_bounds(clip_set)
        original = [[0] * 4 for _ in range(4)]
        for s in range(16):
            y = 3 + (s >> 2)
            x = 3 + (s & 3)
            d = sample_differences(window, y, x, transpose, bounds)
            offset = sum(gains[j] * d[j] for j in range(NUM_COEFFS)) / 128
            original[s >> 2][s & 3] = clamp_sample(window[y][x] + offset + rng.gauss(0, 1.5))
        return window, original


def case_clip_trial():
    gains = [24, 0, 0, 0, 0, 190, 0, 0, 0, 0, -20, 0]
    true_clip = clip_word([1] + [0] * 11)
    for seed in range(100, 200):
        rng = random.Random(seed)
        blocks = []
        while len(blocks) < 10:
            block = sharpened_block(rng, gains, true_clip)
            if classify(block[0])[0] in (15, 16, 17, 18, 19, 20, 21, 22, 23, 24):
                blocks.append(block)
        script = Script()
        for _ in range(5):
            script.picture(blocks)
        model = script.model()
        infos = [p.info for p in model.publications]
        kept = sum((info >> 17) & 1 for info in infos)
        rejected = sum(((info >> 16) & 1) and not ((info >> 17) & 1) for info in infos)
        clamped = any(word_has_clamp(p.filter_words) for p in model.publications)
        if kept and rejected and clamped:
            break
    else:
        raise RuntimeError("no clip trial content found")

    # A start whose second beat carries in_last is dropped in the cycle that its
    # snapshot request leaves. It still uses up the waiting trial, so the next
    # picture gathers with the current set and the one after with a new trial.
    beats = pack_block(*blocks[0])
    script.beat(beats[0], pic_start=True)
    script.beat(beats[1], last=True)
    script.picture(blocks[:2])
    script.picture(blocks[2:4])
    return script


def case_trial_cancel():
    gains = [24, 0, 0, 0, 0, 190, 0, 0, 0, 0, -20, 0]
    true_clip = clip_word([1] + [0] * 11)
    for seed in range(300, 400):
        rng = random.Random(seed)
        blocks = []
        while len(blocks) < 8:
            block = sharpened_block(rng, gains, true_clip)
            if classify(block[0])[0] >= 15:
                blocks.append(block)

        # Sets 1 to 6 are Q, P, A, X, B and Y. BEFORE_COUNT keeps each start ahead of
        # the solves that would change its decision, and WAIT_COUNT puts a solve ahead.
        script = Script()
        script.write(REG_CTRL, 0x2)
        script.picture(blocks[0:2])
        script.before_count(1)
        script.block(blocks[2], pic_start=True)
        script.wait_count(1)
        script.block(blocks[3], pic_end=True)

        # A takes trial T1 from Q's solve
        script.before_count(2)
        script.picture(blocks[4:5])

        # X starts with TRIAL_EN clear while P and A wait for their solves. The waits keep
        # the writes clear of the snapshots of the one-block pictures.
        script.wait(200)
        script.write(REG_CTRL, 0x0)
        script.write(REG_CLIP, 0xA576E5)
        script.before_count(2)
        script.picture(blocks[5:6])
        script.wait(200)
        script.write(REG_CTRL, 0x2)

        # P's solve starts T2, which B takes while A still waits for its solve
        script.wait_count(2)
        script.before_count(3)
        script.picture(blocks[6:7])

        # Y starts after A's solve while T2 is still active
        script.wait_count(3)
        script.before_count(5)
        script.picture(blocks[7:8])
        script.end()

        model = script.model()
        ratios = [p.ratio for p in model.publications]
        infos = [p.info for p in model.publications]
        if ratios[2] < ratios[1] and (infos[4] >> 17) & 1:
            return script
    raise RuntimeError("no trial content found")


def word_has_clamp(words):
    for word in words:
        for b in range(4):
            value = (word >> (8 * b)) & 0xFF
            if value in (0x7F, 0x80):
                return True
    return False


def case_core_reset(pool):
    rng = random.Random(15)
    classes = (24, 21, 18)

    def take():
        return pool.take(rng.choice(classes))

    script = Script()
    script.write(REG_LAMBDA, 0x200)
    script.write(REG_CLIP, clip_word([2, 1, 0, 3, 0, 1, 2, 0, 0, 1, 0, 0]))
    script.picture([take(), take()])

    # cut after beat 0, beat 5 and beat 10 of a block
    for first, follow in ((1, (REG_LAMBDA, 0x800)), (6, (REG_STATUS, 0x1)), (11, (REG_CTRL, 0x1))):
        script.block(take(), pic_start=True)
        cut = take()
        script.block(cut, first=0, count=first)
        script.core_reset(cycles=12 + first)
        script.write(*follow)
        script.block(cut, first=first, count=12 - first)
        script.block(take(), pic_end=True)
        script.picture([take(), take()])

    # during a solve
    script.write(REG_CTRL, 0x3)
    script.write(REG_CLIP, clip_word([0, 0, 1, 1, 2, 2, 3, 3, 0, 0, 1, 1]))
    script.picture([take(), take(), take()])
    script.core_reset(cycles=20)
    script.write(REG_LAMBDA, 0x1000)
    script.picture([take(), take()])

    # between blocks mid-picture
    script.block(take(), pic_start=True)
    script.block(take())
    script.core_reset(cycles=10)
    script.write(REG_CLIP, 0x0)
    script.block(take())
    script.block(take(), pic_end=True)
    script.picture([take(), take()])
    script.picture([take()])
    return script


def case_cfg_reset(pool):
    rng = random.Random(16)
    classes = (24, 20, 16)

    def take():
        return pool.take(rng.choice(classes))

    script = Script()
    script.write(REG_LAMBDA, 0x300)
    script.write(REG_CLIP, clip_word([1] * 12))
    script.picture([take(), take()])

    # host polling for the set
    script.picture([take(), take()])
    script.cfg_reset(cycles=12, wait_end=True)
    script.write(REG_CTRL, 0x1)
    script.write(REG_CLIP, clip_word([3, 2, 1, 0] * 3))
    script.write(REG_LAMBDA, 0x40)
    script.picture([take(), take()])

    # held over three picture ends
    script.block(take(), pic_start=True)
    script.cfg_reset(cycles=8000)
    script.block(take(), pic_end=True)
    script.picture([take()])
    script.picture([take(), take()])
    script.wait(4 * 8000 + 64)
    script.write(REG_LAMBDA, 0x2000)
    script.write(REG_CTRL, 0x1)
    script.picture([take(), take()])
    last = take()
    script.picture([last])

    # STATUS read held over the release, with a core reset inside and one still asserted
    script.drain()
    script.cfg_reset(cycles=60, read_status=True)
    script.core_reset(cycles=16, delay=100)
    script.wait(400)
    script.cfg_reset(cycles=20, read_status=True)
    script.core_reset(cycles=200, delay=20)
    script.wait(400)
    script.picture([last])
    return script


def case_framing(pool):
    rng = random.Random(17)
    classes = (24, 23, 9)

    def take():
        return pool.take(rng.choice(classes))

    script = Script()
    script.picture([take()])

    # early in_last in a gathered picture, then blocks without a start
    script.block(take(), pic_start=True)
    beats = pack_block(*take())
    for i in range(8):
        script.beat(beats[i], last=i == 7)
    script.block(take())
    script.block(take(), pic_end=True)

    # missing in_last, then in_last on count 0
    script.picture([take(), take()])
    script.block(take(), pic_start=True)
    beats = pack_block(*take())
    for i in range(12):
        script.beat(beats[i])
    script.beat(beats[0], last=True, pic_end=True)
    script.block(take(), pic_end=True)

    # a misframed picture start cancels a waiting trial
    script.picture([take()])
    beats = pack_block(*take())
    for i in range(11):
        script.beat(beats[i], last=i == 10, pic_start=i == 0)
    script.block(take(), pic_end=True)
    script.picture([take(), take()])

    # start flag off beat 0, end flag on a misframed beat
    script.block(take(), pic_start=True)
    beats = pack_block(*take())
    for i in range(12):
        script.beat(beats[i], last=i == 11, pic_start=i == 3)
    beats = pack_block(*take())
    for i in range(5):
        script.beat(beats[i], last=i == 4, pic_end=i == 4)
    script.block(take(), pic_end=True)

    # block after a picture end is not gathered
    script.picture([take(), take()])
    script.block(take())
    script.picture([take()])
    return script


def case_settings(pool):
    blocks = [pool.take(c) for c in (17, 19, 22, 24, 23, 20, 21, 18)]
    script = Script()
    script.picture(blocks)
    script.write(REG_LAMBDA, 0x4)
    script.picture(blocks)
    script.write(REG_LAMBDA, 0x40000)
    script.picture(blocks)
    script.write(REG_CTRL, 0x1)
    script.write(REG_LAMBDA, 0x100)
    script.write(REG_CLIP, clip_word([1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0]))
    script.picture(blocks[:4])

    # written mid-picture, used from the next one
    script.block(blocks[4], pic_start=True)
    script.block(blocks[5])
    script.write(REG_CLIP, clip_word([2] * 12))
    script.write(REG_LAMBDA, 0x1000)
    script.block(blocks[6], pic_end=True)
    script.picture(blocks[4:7])

    # no hold, trial on
    script.write(REG_CTRL, 0x2)
    for size in (3, 4, 3):
        script.picture(blocks[:size])
        script.drain()
    script.write(REG_CTRL, 0x3)
    script.picture(blocks[2:6])
    return script


def case_host_race(pool):
    rng = random.Random(19)
    classes = (24, 23, 22, 21)
    script = Script()
    script.write(REG_CTRL, 0x0)
    for _ in range(12):
        script.picture([pool.take(rng.choice(classes)) for _ in range(rng.choice((1, 1, 2)))])
    return script


def case_reset_phase(pool):
    rng = random.Random(20)
    classes = (24, 22, 20)
    script = Script()
    for index in range(14):
        blocks = [pool.take(rng.choice(classes)) for _ in range(2)]
        kind = index % 4
        if kind == 0:
            script.block(blocks[0], pic_start=True)
            cut = pack_block(*blocks[1])
            beat = rng.randrange(12)
            for i in range(beat + 1):
                script.beat(cut[i], i == 11, False, i == 11)
            delay = rng.randrange(256) if beat < 11 else rng.randrange(150)
            script.core_reset(cycles=rng.randrange(10, 30), delay=delay)
        elif kind == 1:
            script.picture(blocks)
            script.core_reset(cycles=rng.randrange(10, 30), delay=rng.randrange(150))
        elif kind == 2:
            script.block(blocks[0], pic_start=True)
            script.cfg_reset(cycles=rng.randrange(10, 40), delay=rng.randrange(256), wait_end=rng.random() < 0.5)
            script.block(blocks[1], pic_end=True)
        else:
            script.picture(blocks)
            script.cfg_reset(cycles=rng.randrange(10, 40), delay=rng.randrange(256), wait_end=rng.random() < 0.5)
        script.picture([pool.take(rng.choice(classes))])
    return script


def exact_block(block):
    """The block with every original sample equal to its reconstruction, so its target energy is 0."""
    window, _ = block
    return window, [[window[3 + y][3 + x] for x in range(4)] for y in range(4)]


def case_zero_energy(pool):
    script = Script()

    # classes whose target energy is exactly 0 beside classes with error
    for lam, exact, coded in ((0x10, (3, 4), (2, 20)), (0x10, (20,), (19, 24)), (0x100, (24,), (23, 22)),
                              (0x0, (12,), (10, 14))):
        script.write(REG_LAMBDA, lam)
        blocks = [exact_block(pool.take(c)) for c in exact]
        blocks += [pool.take(c) for c in coded for _ in range(2)]
        script.picture(blocks)

    # a picture with no error at all
    script.picture([exact_block(pool.take(c)) for c in (5, 9, 9)])
    return script


def main():
    pool = BlockPool(seed=2024, minimum=14)
    runs = (
        ("workload", lambda: case_workload(pool)),
        ("stalls", lambda: case_stalls(pool)),
        ("hold_off", lambda: case_hold_off(pool)),
        ("clip_trial", case_clip_trial),
        ("trial_cancel", case_trial_cancel),
        ("core_reset", lambda: case_core_reset(pool)),
        ("cfg_reset", lambda: case_cfg_reset(pool)),
        ("framing", lambda: case_framing(pool)),
        ("settings", lambda: case_settings(pool)),
        ("host_race", lambda: case_host_race(pool)),
        ("reset_phase", lambda: case_reset_phase(pool)),
        ("zero_energy", lambda: case_zero_energy(pool)),
    )
    wanted = sys.argv[1:]
    for name, build in runs:
        if not wanted or name in wanted:
            write_case(name, build())


if __name__ == "__main__":
    main()
