#!/usr/bin/env python3

import argparse
import math
import os
import sys
import tempfile

sys.dont_write_bytecode = True
import lfnst_model as lm  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# RANDOM NUMBERS

class SplitMix64:
    """Own generator, so the files do not depend on the Python version."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & self.MASK
        return z ^ (z >> 31)

    def below(self, bound):
        return (self.next() * bound) >> 64

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def uniform(self):
        return (self.next() >> 11) * (1.0 / (1 << 53))

    def gaussian(self):
        # Irwin-Hall sum keeps to exact IEEE arithmetic, unlike log and cos.
        total = 0.0
        for _ in range(12):
            total += self.uniform()
        return total - 6.0

    def sign(self):
        return 1 if self.next() & 1 else -1

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# FLOATING POINT

# Plain left-to-right sums and math.sqrt are exact IEEE operations. The built-in
# sum() of floats changed its algorithm in Python 3.12, so it is not used here.
def float_dot(first, second):
    total = 0.0
    for a, b in zip(first, second):
        total += a * b
    return total


def remove_projections(vector, basis):
    for row in basis:
        dot = float_dot(vector, row)
        vector = [a - dot * b for a, b in zip(vector, row)]
    return vector


# KERNELS

def orthonormal_rows(rng, count, length):
    rows = []
    while len(rows) < count:
        vector = remove_projections([rng.gaussian() for _ in range(length)], rows)
        norm = math.sqrt(float_dot(vector, vector))
        if norm < 1e-3:
            continue
        rows.append([a / norm for a in vector])
    return rows


def make_kernels(seed=0x4C464E5354):
    rng = SplitMix64(seed)
    matrices = {1: {}, 2: {}}
    for kernel in (1, 2):
        for set_index in range(4):
            matrices[kernel][set_index] = {}
            for length in (48, 16):
                rows = orthonormal_rows(rng, 16, length)
                matrices[kernel][set_index][length] = [
                    [max(-128, min(127, round(127 * a))) for a in row] for row in rows]
    return lm.pack_kernel_words(matrices)


# STRIP BUILDERS

def step(qp):
    """Quantizer step in coefficient units."""
    per, rem = divmod(qp, 6)
    return lm.DEQUANT_SCALE[rem] * (1 << per) / 64.0


def quiet_value(rng, qp, fraction):
    """A value that quantizes to zero at this QP."""
    limit = int(fraction * step(qp))
    while True:
        value = rng.between(-limit, limit)
        if lm.quant(value, qp) == 0:
            return value


def place(width, height, mode, lf_vector, fill):
    """Strip coefficients with the LF vector in place and `fill(position)` elsewhere."""
    positions = lm.lf_positions(width, height, lm.is_transposed(mode))
    coefficients = [fill(p) for p in range(width * height)]
    for (r, q), value in zip(positions, lf_vector):
        coefficients[r * width + q] = lm.clip16(value)
    return coefficients


def synthesize(matrix, weights):
    """x = K^T v / 128 as floats."""
    return [float_dot([row[j] for row in matrix], weights) / 128.0 for j in range(len(matrix[0]))]


def sparse_weights(rng, qp, count, low, high, outputs=16):
    weights = [0.0] * 16
    chosen = list(range(outputs))
    rng.shuffle(chosen)
    for i in chosen[:count]:
        weights[i] = rng.sign() * (low + (high - low) * rng.uniform()) * step(qp)
    return weights


def kernel2_strip(rng, memory, width, height, mode, qp):
    """A strip that runs both kernels to the end and picks kernel 2."""
    length = lm.lf_length(width, height)
    set_index = lm.lfnst_set(mode)
    first = memory.matrix(1, set_index, length)
    second = memory.matrix(2, set_index, length)
    for _ in range(2000):
        strong = sparse_weights(rng, qp, rng.between(3, 6), 2.0, 5.0)
        weak = sparse_weights(rng, qp, rng.between(1, 3), 1.5, 3.5)
        mixed = [a + b for a, b in zip(synthesize(second, strong), synthesize(first, weak))]
        noise = 0.1 * step(qp)
        vector = [round(v + noise * rng.gaussian()) for v in mixed]
        coefficients = place(width, height, mode, vector,
                             lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        if result.full_run and result.index == 2:
            return strip
    raise RuntimeError("no kernel 2 strip found for %dx%d mode %d qp %d" % (width, height, mode, qp))


def span_strip(rng, memory, width, height, mode, qp, kernel, low=2.0, high=5.0):
    """LF vector made from a few rows of one kernel, quiet HF."""
    length = lm.lf_length(width, height)
    outputs = lm.output_count(width, height)
    matrix = memory.matrix(kernel, lm.lfnst_set(mode), length)
    weights = sparse_weights(rng, qp, rng.between(1, 4), low, high, outputs)
    noise = 0.1 * step(qp)
    vector = [round(v + noise * rng.gaussian()) for v in synthesize(matrix, weights)]
    return place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))


def decaying_strip(rng, width, height, mode, qp, strength):
    """Plain residual with energy falling off away from DC, HF usually active."""
    coefficients = []
    for r in range(height):
        for q in range(width):
            scale = strength * step(qp) / (1.0 + 0.7 * (r + q))
            coefficients.append(lm.clip16(round(scale * rng.gaussian())))
    return coefficients


def quiet_strip(rng, width, height, qp):
    return [quiet_value(rng, qp, 0.6) for _ in range(width * height)]


def styled_strip(rng, memory, width, height, mode, qp, style):
    length = lm.lf_length(width, height)
    if style in ("kernel1", "kernel2") and length > 0:
        coefficients = span_strip(rng, memory, width, height, mode, qp, int(style[-1]))
    elif style == "quiet":
        coefficients = quiet_strip(rng, width, height, qp)
    else:
        coefficients = decaying_strip(rng, width, height, mode, qp, rng.choice((0.5, 1.0, 2.0, 4.0)))
    return lm.Strip(width, height, mode, qp, coefficients)


# CU SHAPES AND SEND ORDERS

CU_SHAPES = [(w, h) for w in (4, 8, 16, 32) for h in (4, 8, 16, 32) if (w, h) != (4, 4)]
MODES_BY_SET = {
    0: (0, 1),
    1: tuple(range(2, 13)) + tuple(range(56, 67)),
    2: tuple(range(13, 24)) + tuple(range(45, 56)),
    3: tuple(range(24, 45)),
}


def isp_strips(width, height, split):
    parts = 2 if (width, height) in ((4, 8), (8, 4)) else 4
    if split == 0:
        return [(width, height // parts)] * parts
    return [(width // parts, height)] * parts


class Cu:
    def __init__(self, tag, width, height, mode, qp):
        self.tag, self.width, self.height, self.mode, self.qp = tag, width, height, mode, qp
        self.splits = {0: [], 1: []}
        self.result = None

    def shapes(self, split):
        return isp_strips(self.width, self.height, split)

    def fill(self, maker):
        """maker(split, strip index, width, height) returns the strip."""
        for split in (0, 1):
            self.splits[split] = [maker(split, k, w, h) for k, (w, h) in enumerate(self.shapes(split))]
        return self


def sequential_order(cus):
    order = []
    for position, cu in enumerate(cus):
        for split in (0, 1):
            order += [(position, split, k) for k in range(len(cu.splits[split]))]
    return order


def grouped_order(cus, group=4):
    """Strip k of the H split of every CU in a group, then strip k of the V split, and so on."""
    order = []
    for start in range(0, len(cus), group):
        members = range(start, min(start + group, len(cus)))
        depth = max(len(cus[p].splits[s]) for p in members for s in (0, 1))
        for k in range(depth):
            for split in (0, 1):
                order += [(p, split, k) for p in members if k < len(cus[p].splits[split])]
    return order


def interleaved_order(rng, cus, limit=4):
    order = []
    waiting = list(range(len(cus)))
    open_cus = []
    sent = {}
    while waiting or open_cus:
        if waiting and (not open_cus or (len(open_cus) < limit and rng.below(3) == 0)):
            position = waiting.pop(0)
            open_cus.append(position)
            sent[position] = [0, 0]
        position = rng.choice(open_cus)
        splits = [s for s in (0, 1) if sent[position][s] < len(cus[position].splits[s])]
        split = rng.choice(splits)
        order.append((position, split, sent[position][split]))
        sent[position][split] += 1
        if all(sent[position][s] == len(cus[position].splits[s]) for s in (0, 1)):
            open_cus.remove(position)
    return order


# ABORTS

def abort_output(outputs, qp, length, best):
    """Output at which the running cost of a candidate first reaches `best`, or None."""
    running = (length - len(outputs)) * lm.lagrange(qp)
    for i, y in enumerate(outputs):
        running += lm.term(y, qp)
        if running >= best:
            return i
    return None


def abort_outputs(result, strip):
    """Aborting output of kernel 1 and kernel 2 for a strip that searches."""
    if not result.allowed:
        return (None, None)
    length = lm.lf_length(strip.width, strip.height)
    first = abort_output(result.outputs[1], strip.qp, length, result.cost0)
    second = abort_output(result.outputs[2], strip.qp, length, min(result.cost0, result.cost1))
    return (first, second)


# FILE WRITER

SIZE_CODE = {size: code for code, size in enumerate(lm.SIZE_CODES)}


def hex_word(value, bits):
    return "%0*x" % (bits // 4, value)


def beat_words(values):
    words = []
    for start in range(0, len(values), 16):
        word = 0
        for lane, value in enumerate(values[start:start + 16]):
            word |= (value & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def check_order(cus, order, limit=4):
    open_cus = set()
    remaining = {p: len(cu.splits[0]) + len(cu.splits[1]) for p, cu in enumerate(cus)}
    expected = {(p, s): 0 for p in range(len(cus)) for s in (0, 1)}
    for position, split, k in order:
        if expected[(position, split)] != k:
            raise ValueError("strips of a split out of order")
        expected[(position, split)] += 1
        open_cus.add(position)
        if len(open_cus) > limit:
            raise ValueError("more than %d CUs open" % limit)
        remaining[position] -= 1
        if remaining[position] == 0:
            open_cus.remove(position)
    if any(remaining.values()):
        raise ValueError("strips missing from the send order")


def write_set(directory, name, cus, order, memory):
    check_order(cus, order)
    tags = [cu.tag for cu in cus]
    if len(set(tags)) != len(tags) or not all(0 <= t <= 255 for t in tags):
        raise ValueError("CU tags must be distinct and 0 to 255")
    for cu in cus:
        cu.result = lm.run_cu(cu.splits, memory)
        if max(cu.result.totals) >= 1 << 40:
            raise ValueError("split total reaches 2^40")

    strip_words, coef_beats, recon_beats = [], [], []
    cu_order = []
    for position, split, k in order:
        cu = cus[position]
        if position not in cu_order:
            cu_order.append(position)
        strip = cu.splits[split][k]
        result = cu.result.strips[split][k]
        coefs = beat_words(strip.coefficients)
        first = len(coef_beats)
        if first > 0xFFF:
            raise ValueError("beat index does not fit the strip word")
        word = cu.tag
        word |= split << 8
        word |= k << 9
        word |= int(k == len(cu.splits[split]) - 1) << 11
        word |= SIZE_CODE[strip.width] << 12
        word |= SIZE_CODE[strip.height] << 15
        word |= strip.mode << 18
        word |= strip.qp << 25
        word |= len(coefs) << 31
        word |= first << 36
        word |= result.index << 48
        word |= int(result.full_run) << 50
        for kernel, output in enumerate(abort_outputs(result, strip)):
            if output is not None:
                word |= (output | 0x10) << (51 + 5 * kernel)
        strip_words.append(word)
        coef_beats += coefs
        recon_beats += beat_words(result.recon)

    cu_words, rate_beats = [], []
    for position in cu_order:
        cu = cus[position]
        area = cu.width * cu.height
        beats = cu.result.rate
        if len(beats) != lm.rate_beat_count(area) or len(rate_beats) > 0xFFF:
            raise ValueError("rate beats do not fit the CU word")
        word = cu.tag | (len(rate_beats) << 8) | (len(beats) << 20) | (cu.result.record << 28)
        cu_words.append(word)
        rate_beats += beats

    counts = [len(strip_words), len(cu_words), len(coef_beats), len(rate_beats)]
    outcomes = [r for cu in cus for s in (0, 1) for r in cu.result.strips[s]]
    tally = [sum(1 for r in outcomes if r.index == i) for i in range(3)]
    tally += [sum(1 for r in outcomes if not r.allowed), sum(1 for r in outcomes if r.full_run)]
    files = {
        "%s_strip.hex" % name: (strip_words, 64),
        "%s_coef.hex" % name: (coef_beats, 256),
        "%s_recon.hex" % name: (recon_beats, 256),
        "%s_cu.hex" % name: (cu_words, 96),
        "%s_rate.hex" % name: (rate_beats, 192),
        "%s_count.hex" % name: (counts, 32),
    }
    for filename, (words, bits) in files.items():
        write_words(os.path.join(directory, filename), words, bits)
    return counts + tally


def write_words(path, words, bits):
    with open(path, "w") as handle:
        for word in words:
            if word >> bits:
                raise ValueError("%s: word wider than %d bits" % (path, bits))
            handle.write(hex_word(word, bits) + "\n")


# WORKLOAD SET

TRANSPOSE_CHOICES = [(0, False), (1, False), (1, True), (2, False), (2, True), (3, False), (3, True)]


def pick_mode(rng, set_index, transposed):
    modes = [m for m in MODES_BY_SET[set_index] if lm.is_transposed(m) == transposed]
    return rng.choice(modes)


def workload_set(memory, count=32):
    rng = SplitMix64(0x574F524B)
    cus = []
    for n in range(count):
        set_index, transposed = TRANSPOSE_CHOICES[n % len(TRANSPOSE_CHOICES)]
        mode = pick_mode(rng, set_index, transposed)
        qp = rng.between(22, 37)
        cu = Cu(n, 32, 32, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: kernel2_strip(rng, memory, w, h, cu.mode, cu.qp)))
    return cus, grouped_order(cus)


# SHAPES SET

SHAPE_ROUNDS = [(22, 0), (27, 18), (32, 50), (37, 30), (42, 40), (17, 60)]
STYLES = ("kernel1", "kernel2", "quiet", "decaying")


def shapes_set(memory):
    rng = SplitMix64(0x53484150)
    cus = []
    for qp, mode in SHAPE_ROUNDS:
        for width, height in CU_SHAPES:
            cu = Cu(len(cus), width, height, mode, qp)
            cus.append(cu.fill(lambda split, k, w, h: styled_strip(
                rng, memory, w, h, cu.mode, cu.qp, rng.choice(STYLES))))
    return cus, sequential_order(cus)


# MIXED SET

def mixed_set(memory, count=40):
    rng = SplitMix64(0x4D495845)
    cus = []
    for n in range(count):
        width, height = rng.choice(CU_SHAPES)
        qp = rng.between(0, 63) if rng.below(4) == 0 else rng.between(20, 45)
        mode = rng.between(0, 66)
        cu = Cu(100 + n, width, height, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: styled_strip(
            rng, memory, w, h, cu.mode, cu.qp, rng.choice(STYLES))))
    return cus, interleaved_order(rng, cus)


# REVIEW SET

def float_rows(matrix, count):
    """Orthonormal float basis of the first `count` rows."""
    basis = []
    for row in matrix[:count]:
        vector = remove_projections([float(a) for a in row], basis)
        norm = math.sqrt(float_dot(vector, vector))
        basis.append([a / norm for a in vector])
    return basis


def null_space_strip(rng, memory, width, height, mode, qp):
    """LF vector orthogonal to kernel 1, so only the dropped-energy term keeps index 1 out."""
    length = lm.lf_length(width, height)
    outputs = lm.output_count(width, height)
    matrix = memory.matrix(1, lm.lfnst_set(mode), length)
    basis = float_rows(matrix, outputs)
    for _ in range(500):
        vector = [rng.gaussian() * rng.choice((2.0, 4.0, 8.0)) * step(qp) for _ in range(length)]
        vector = remove_projections(vector, basis)
        coefficients = place(width, height, mode, [round(v) for v in vector],
                             lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        undropped = result.cost1 - max(0, result.lf_energy - result.output_energy[1])
        if result.allowed and result.index != 1 and undropped < min(result.cost0, result.cost2):
            return strip
    raise RuntimeError("no null-space strip for %dx%d" % (width, height))


def hf_split_cu(rng, memory, tag, width, height, mode, qp, heavy_split):
    """The LF costs favour `heavy_split` but its HF content makes the other split win."""
    for _ in range(500):
        cu = Cu(tag, width, height, mode, qp)
        cu.fill(lambda split, k, w, h: hf_strip(rng, w, h, mode, qp, split == heavy_split))
        result = lm.run_cu(cu.splits, memory)
        best = [sum(r.best for r in result.strips[s]) for s in (0, 1)]
        if best[heavy_split] < best[1 - heavy_split] and result.split != heavy_split:
            return cu
    raise RuntimeError("no HF-heavy CU found")


def hf_strip(rng, width, height, mode, qp, heavy):
    length = lm.lf_length(width, height)
    positions = set(lm.lf_positions(width, height, lm.is_transposed(mode)))
    lf_scale = 1.0 if heavy else 1.6
    hf_scale = 3.0 if heavy else 0.2
    coefficients = []
    for r in range(height):
        for q in range(width):
            scale = lf_scale if (r, q) in positions or length == 0 else hf_scale
            coefficients.append(round(scale * step(qp) * rng.gaussian()))
    return lm.Strip(width, height, mode, qp, coefficients)


def tie_strip(rng, memory, width, height, mode, qp):
    """Every candidate quantizes to all-zero LF levels, so all three costs are equal."""
    for _ in range(500):
        fraction = rng.choice((0.15, 0.25, 0.35))
        coefficients = [quiet_value(rng, qp, fraction) for _ in range(width * height)]
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        x = [strip.at(r, q) for r, q in lm.lf_positions(width, height, lm.is_transposed(mode))]
        values = x + result.outputs[1] + result.outputs[2]
        silent = not any(lm.quant(v, qp) for v in values)
        covered = max(result.output_energy.values()) <= result.lf_energy
        if result.allowed and silent and covered:
            if not result.cost0 == result.cost1 == result.cost2 or result.index != 0:
                raise RuntimeError("zero-level tie does not give equal costs")
            return strip
    raise RuntimeError("no tie strip for %dx%d" % (width, height))


def short_kernel_strip(rng, memory, width, height, mode, qp):
    """Kernel outputs 8 to 15 would carry levels, but 4x4 and 8x8 strips use outputs 0 to 7 only."""
    length = lm.lf_length(width, height)
    set_index = lm.lfnst_set(mode)
    for attempt in range(2000):
        kernel = 1 + attempt % 2
        matrix = memory.matrix(kernel, set_index, length)
        weights = sparse_weights(rng, qp, rng.between(2, 4), 2.0, 5.0, 8)
        tail = sparse_weights(rng, qp, rng.between(1, 3), 1.0, 2.0, 16)
        weights = [a + (b if i >= 8 else 0.0) for i, (a, b) in enumerate(zip(weights, tail))]
        vector = [round(v) for v in synthesize(matrix, weights)]
        coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        x = [strip.at(r, q) for r, q in lm.lf_positions(width, height, lm.is_transposed(mode))]
        full = lm.forward(matrix, x, 16)
        if result.index == kernel and any(lm.quant(y, qp) for y in full[8:]):
            return strip
    raise RuntimeError("no short-kernel strip for %dx%d" % (width, height))


def extreme_strip(rng, width, height, mode, qp):
    values = (-32768, 32767, -32768, 32767, 0, 1, -1)
    return lm.Strip(width, height, mode, qp, [rng.choice(values) for _ in range(width * height)])


def aligned_strip(rng, memory, width, height, mode, qp):
    """LF vector along one column of a kernel, large enough to clip."""
    length = lm.lf_length(width, height)
    kernel = rng.between(1, 2)
    matrix = memory.matrix(kernel, lm.lfnst_set(mode), length)
    column = rng.below(length)
    scale = rng.choice((1.0, 2.0, 4.0, 8.0))
    vector = [round(scale * sum(matrix[i][column] * matrix[i][j] for i in range(16)) / 64.0)
              for j in range(length)]
    coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
    return lm.Strip(width, height, mode, qp, coefficients)


def inverse_clip_strip(rng, memory, width, height, mode, qp):
    """A winning kernel whose inverse overflows 16 bits at one LF position."""
    length = lm.lf_length(width, height)
    outputs = lm.output_count(width, height)
    start = rng.below(length)
    for kernel in (1, 2):
        matrix = memory.matrix(kernel, lm.lfnst_set(mode), length)
        for offset in range(length):
            column = (start + offset) % length
            shape = [sum(matrix[i][column] * matrix[i][j] for i in range(outputs)) for j in range(length)]
            for peak in (34000, 38000, 42000):
                vector = [round(peak * a / shape[column]) for a in shape]
                coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
                strip = lm.Strip(width, height, mode, qp, coefficients)
                result = lm.search_strip(strip, memory)
                if result.index == kernel and "inverse_clip" in result.events:
                    return strip
    raise RuntimeError("no inverse clip for %dx%d mode %d qp %d" % (width, height, mode, qp))


def forward_sums(memory, strip, kernel):
    """Forward outputs of a kernel before the clip."""
    length = lm.lf_length(strip.width, strip.height)
    matrix = memory.matrix(kernel, lm.lfnst_set(strip.mode), length)
    x = [strip.at(r, q) for r, q in lm.lf_positions(strip.width, strip.height, lm.is_transposed(strip.mode))]
    return [(sum(k * v for k, v in zip(matrix[i], x)) + 64) >> 7
            for i in range(lm.output_count(strip.width, strip.height))]


def low_clip_strip(rng, memory, width, height, mode, qp, kernel):
    """LF vector along minus one row of a kernel, so that output sits below -32768 while
    that kernel still wins. The dropped energy stays above 2^16, so a clip one short of
    -32768 changes the cost."""
    length = lm.lf_length(width, height)
    matrix = memory.matrix(kernel, lm.lfnst_set(mode), length)
    start = rng.below(lm.output_count(width, height))
    for offset in range(lm.output_count(width, height)):
        row = (start + offset) % lm.output_count(width, height)
        for scale in (258, 260, 262, 264):
            vector = [round(-scale * a) for a in matrix[row]]
            coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
            strip = lm.Strip(width, height, mode, qp, coefficients)
            result = lm.search_strip(strip, memory)
            dropped = result.lf_energy - result.output_energy[kernel]
            if result.index == kernel and min(forward_sums(memory, strip, kernel)) < -32768 and dropped > 1 << 16:
                return strip
    raise RuntimeError("no low clip for %dx%d mode %d qp %d" % (width, height, mode, qp))


def same_values_cu(rng, tag, width, height, mode, qp):
    """Both splits carry the same values with every LF search off, so their totals tie."""
    cu = Cu(tag, width, height, mode, qp)
    cu.fill(lambda split, k, w, h: lm.Strip(w, h, mode, qp, decaying_strip(rng, w, h, mode, qp, 3.0)))
    for k, strip in enumerate(cu.splits[0]):
        other = cu.splits[1][k]
        other.coefficients = [strip.at(q, r) for r in range(other.height) for q in range(other.width)]
    return cu


def review_set(memory):
    rng = SplitMix64(0x52455649)
    cus = []

    def add(width, height, mode, qp, maker):
        cu = Cu(len(cus), width, height, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: maker(w, h, split, k)))
        return cus[-1]

    # NULL SPACE OF KERNEL 1
    for width, height, mode, qp in ((32, 32, 20, 30), (32, 32, 50, 27), (8, 32, 5, 32),
                                    (32, 8, 40, 35), (16, 4, 0, 28), (4, 16, 60, 33)):
        add(width, height, mode, qp, lambda w, h, split, k: null_space_strip(rng, memory, w, h, mode, qp)
            if lm.lf_length(w, h) and not (lm.lf_length(w, h) == 16 and lm.output_count(w, h) == 16)
            else styled_strip(rng, memory, w, h, mode, qp, "decaying"))

    # HF-HEAVY SPLITS
    for width, height, mode, qp, heavy in ((16, 16, 10, 30, 0), (16, 16, 45, 30, 1),
                                           (32, 32, 28, 34, 0), (32, 32, 66, 26, 1),
                                           (8, 16, 1, 32, 1)):
        cus.append(hf_split_cu(rng, memory, len(cus), width, height, mode, qp, heavy))

    # EXACT TIES
    for width, height, mode, qp in ((32, 32, 15, 30), (8, 32, 40, 25), (16, 4, 60, 36),
                                    (16, 16, 0, 32), (32, 8, 34, 28), (4, 8, 35, 30)):
        add(width, height, mode, qp, lambda w, h, split, k: tie_strip(rng, memory, w, h, mode, qp)
            if lm.lf_length(w, h) else lm.Strip(w, h, mode, qp, quiet_strip(rng, w, h, qp)))

    # EIGHT OUTPUTS FOR 4X4 AND 8X8
    for width, height, mode, qp in ((8, 32, 8, 30), (32, 8, 58, 28), (16, 4, 1, 32),
                                    (4, 16, 38, 27), (8, 4, 22, 31), (4, 8, 47, 29)):
        add(width, height, mode, qp, lambda w, h, split, k: short_kernel_strip(rng, memory, w, h, mode, qp)
            if (w, h) in ((4, 4), (8, 8)) else styled_strip(rng, memory, w, h, mode, qp, "kernel1"))

    # CLIP PATHS AND EDGE MODES
    for width, height, mode, qp in ((8, 8, 0, 0), (16, 16, 1, 63), (32, 32, 34, 0), (16, 8, 35, 63),
                                    (8, 16, 66, 62), (32, 32, 66, 63), (4, 32, 34, 0), (32, 4, 35, 1)):
        add(width, height, mode, qp, lambda w, h, split, k: extreme_strip(rng, w, h, mode, qp)
            if k % 2 == 0 or not lm.lf_length(w, h) else aligned_strip(rng, memory, w, h, mode, qp))
    for width, height, mode, qp in ((32, 32, 1, 63), (8, 32, 35, 63), (16, 4, 66, 63)):
        add(width, height, mode, qp, lambda w, h, split, k: inverse_clip_strip(rng, memory, w, h, mode, qp)
            if lm.lf_length(w, h) and k % 2 == 1 else extreme_strip(rng, w, h, mode, qp))

    # NEGATIVE FORWARD CLIP IN THE WINNER
    # Own generator, so the cases below keep their values.
    clip_rng = SplitMix64(0x434C4950)
    add(32, 32, 20, 63, lambda w, h, split, k: low_clip_strip(clip_rng, memory, w, h, 20, 63, 1 + (split + k) % 2))

    # SPLIT PICK
    vertical = Cu(len(cus), 16, 16, 12, 30)
    vertical.fill(lambda split, k, w, h: lm.Strip(w, h, 12, 30, decaying_strip(
        rng, w, h, 12, 30, 4.0 if split == 0 else 1.0)))
    cus.append(vertical)
    cus.append(same_values_cu(rng, len(cus), 8, 8, 7, 30))
    cus.append(same_values_cu(rng, len(cus), 16, 16, 40, 24))

    check_review(cus, memory)
    return cus, sequential_order(cus)


def check_review(cus, memory):
    """Fails when a review case no longer shows what it was built for."""
    events, modes, qps, values = set(), set(), set(), set()
    for cu in cus:
        result = lm.run_cu(cu.splits, memory)
        modes.add(cu.mode)
        qps.add(cu.qp)
        for split in (0, 1):
            for strip, outcome in zip(cu.splits[split], result.strips[split]):
                events |= outcome.events
                values |= set(strip.coefficients) & {-32768, 32767}
    missing = {"quant_clip", "dequant_clip", "forward_clip", "inverse_clip"} - events
    if not low_clip_wins(cus, memory):
        missing.add("negative forward clip in a winner")
    missing |= {"mode %d" % m for m in (0, 1, 34, 35, 66) if m not in modes}
    missing |= {"qp %d" % q for q in (0, 63) if q not in qps}
    missing |= {"value %d" % v for v in (-32768, 32767) if v not in values}
    if missing:
        raise RuntimeError("review set misses: %s" % ", ".join(sorted(missing)))

    vertical, horizontal_tie, transposed_tie = (lm.run_cu(cu.splits, memory) for cu in cus[-3:])
    if vertical.split != 1:
        raise RuntimeError("vertical split case picks horizontal")
    for tie in (horizontal_tie, transposed_tie):
        if tie.totals[0] != tie.totals[1] or tie.split != 0:
            raise RuntimeError("split tie case is not a tie picked horizontal")


def low_clip_wins(cus, memory):
    """True when a winning kernel of the set has an output below -32768 before the clip."""
    for cu in cus:
        result = lm.run_cu(cu.splits, memory)
        for split in (0, 1):
            for strip, outcome in zip(cu.splits[split], result.strips[split]):
                if outcome.index and min(forward_sums(memory, strip, outcome.index)) < -32768:
                    return True
    return False


# ABORT SET

def early_abort_strip(rng, memory, width, height, mode, qp, latest=2):
    """One large LF coefficient on the quantizer grid: cheap as it stands, but each
    kernel spreads it over outputs that cost more, so both abort within `latest`."""
    positions = lm.lf_positions(width, height, lm.is_transposed(mode))
    for _ in range(500):
        row, column = rng.choice(positions)
        value = rng.sign() * lm.dequant(rng.choice((256, 512, 1024, 2048)), qp)
        coefficients = [0] * (width * height)
        coefficients[row * width + column] = value
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        aborts = abort_outputs(result, strip)
        if result.index == 0 and all(a is not None and a <= latest for a in aborts):
            return strip
    raise RuntimeError("no early-abort strip for %dx%d mode %d qp %d" % (width, height, mode, qp))


def largest_total_cu(tag, width, height, mode):
    """Every coefficient at -32768 and QP 0: the quantizer clips, and each split
    total lands between 2^37 and 2^38."""
    cu = Cu(tag, width, height, mode, 0)
    return cu.fill(lambda split, k, w, h: lm.Strip(w, h, mode, 0, [-32768] * (w * h)))


def aborts_set(memory):
    rng = SplitMix64(0x41424F52)
    cus = []
    for width, height, mode, qp in ((32, 32, 18, 30), (16, 32, 30, 29), (32, 16, 40, 33), (32, 32, 50, 34),
                                    (16, 16, 5, 27), (16, 16, 62, 31), (32, 32, 1, 25), (16, 16, 44, 36)):
        cu = Cu(len(cus), width, height, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: early_abort_strip(rng, memory, w, h, cu.mode, cu.qp)))
    cus.append(largest_total_cu(len(cus), 32, 32, 20))
    check_aborts(cus, memory)
    return cus, sequential_order(cus)


def check_aborts(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    largest = lm.run_cu(cus[-1].splits, memory)
    if not all(1 << 37 <= total < 1 << 38 for total in largest.totals):
        raise RuntimeError("largest-total CU does not reach 2^37")


# HELD DRAIN SET

def index_one_strip(rng, memory, width, height, mode, qp):
    """Kernel 1 wins, with levels spread over most of its outputs."""
    for _ in range(2000):
        length = lm.lf_length(width, height)
        matrix = memory.matrix(1, lm.lfnst_set(mode), length)
        weights = sparse_weights(rng, qp, rng.between(8, 12), 2.0, 5.0)
        noise = 0.1 * step(qp)
        vector = [round(v + noise * rng.gaussian()) for v in synthesize(matrix, weights)]
        coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        if result.index == 1 and sum(1 for level in result.levels if level) >= 8:
            return strip
    raise RuntimeError("no kernel 1 strip for %dx%d mode %d qp %d" % (width, height, mode, qp))


def drain_set(memory):
    """Two CUs for one slice. The first picks its horizontal split, and the second
    sends its strips split by split, starting with a kernel 1 winner on that split."""
    rng = SplitMix64(0x4452414E)
    first = Cu(0, 32, 32, 14, 30)
    first.fill(lambda split, k, w, h: lm.Strip(w, h, 14, 30, decaying_strip(
        rng, w, h, 14, 30, 1.0 if split == 0 else 4.0)))
    for _ in range(50):
        second = Cu(1, 32, 32, 30, 28)
        second.fill(lambda split, k, w, h: index_one_strip(rng, memory, w, h, 30, 28) if split == 0
                    else kernel2_strip(rng, memory, w, h, 30, 28))
        if lm.run_cu(second.splits, memory).split == 0:
            break
    cus = [first, second]
    check_drain(cus, memory)
    return cus, sequential_order(cus[:1]) + [(1, split, k) for k in range(4) for split in (0, 1)]


def check_drain(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    first, second = (lm.run_cu(cu.splits, memory) for cu in cus)
    if first.split != 0:
        raise RuntimeError("held drain set: the first CU picks vertical")
    if second.split != 0 or second.strips[0][0].index != 1 or not second.strips[1][0].allowed:
        raise RuntimeError("held drain set: the second CU does not pick a kernel 1 winner first")


# IDLE LATENCY SET

def kernel1_full_strip(rng, memory, width, height, mode, qp):
    """Kernel 1 wins and kernel 2 runs to its end without an abort."""
    length = lm.lf_length(width, height)
    outputs = lm.output_count(width, height)
    set_index = lm.lfnst_set(mode)
    first = memory.matrix(1, set_index, length)
    second = memory.matrix(2, set_index, length)
    for _ in range(2000):
        strong = sparse_weights(rng, qp, rng.between(2, 6), 2.0, 5.0, outputs)
        weak = sparse_weights(rng, qp, rng.between(1, 4), 1.0, 4.0, outputs)
        mixed = [a + b for a, b in zip(synthesize(first, strong), synthesize(second, weak))]
        noise = 0.1 * step(qp)
        vector = [round(v + noise * rng.gaussian()) for v in mixed]
        coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        if result.allowed and result.index == 1 and abort_outputs(result, strip) == (None, None):
            return strip
    raise RuntimeError("no kernel 1 strip with a full kernel 2 for %dx%d mode %d qp %d" % (width, height, mode, qp))


def idle_set(memory):
    """Strips of both outcomes of a full search at every pass length but the 4x4 one."""
    rng = SplitMix64(0x49444C45)
    cus = []
    for width, height, mode, qp in ((32, 32, 20, 30), (32, 32, 50, 27), (16, 16, 5, 32), (8, 32, 40, 30),
                                    (32, 8, 60, 28), (16, 8, 12, 33), (8, 16, 30, 26), (16, 32, 1, 29)):
        cu = Cu(len(cus), width, height, mode, qp)

        def maker(split, k, w, h):
            if not lm.lf_length(w, h):
                return styled_strip(rng, memory, w, h, mode, qp, "decaying")
            if (split + k) % 2:
                return kernel2_strip(rng, memory, w, h, mode, qp)
            return kernel1_full_strip(rng, memory, w, h, mode, qp)

        cus.append(cu.fill(maker))
    check_idle(cus, memory)
    return cus, grouped_order(cus)


def check_idle(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    outcomes = set()
    for cu in cus:
        result = lm.run_cu(cu.splits, memory)
        for split in (0, 1):
            for strip, outcome in zip(cu.splits[split], result.strips[split]):
                if lm.lf_length(strip.width, strip.height):
                    passes = lm.lf_length(strip.width, strip.height) * lm.output_count(strip.width, strip.height) // 16
                    outcomes.add((passes, outcome.index))
    missing = {(passes, index) for passes in (48, 24, 16) for index in (1, 2)} - outcomes
    if missing:
        raise RuntimeError("idle set misses pass length and index %s" % sorted(missing))


# KERNEL WRITE MET BY A CORE RESET

KERNEL_RESET_WORD = 256 + 240     # kernel 2, row 0 of set 3's 16-entry matrix
KERNEL_RESET_MODE = 31
KERNEL_RESET_QP = 30


def changed_memory(memory):
    """The kernel image with the swept word's entries rotated down by one, as the
    bench writes it. An inverted word would only flip the sign of row 0, which the
    inverse largely undoes."""
    words = list(memory.words)
    word = words[KERNEL_RESET_WORD]
    words[KERNEL_RESET_WORD] = (word >> 8) | ((word & 0xFF) << 120)
    return lm.KernelMemory(words)


def kernel_reset_set(memory):
    """One 16x16 CU whose first horizontal strip wins with kernel 2 of set 3, so
    its recon and levels follow the swept word."""
    rng = SplitMix64(0x4B524553)
    changed = changed_memory(memory)
    mode, qp = KERNEL_RESET_MODE, KERNEL_RESET_QP
    for _ in range(50):
        cu = Cu(0, 16, 16, mode, qp)
        cu.fill(lambda split, k, w, h: kernel2_strip(rng, memory, w, h, mode, qp) if (split, k) == (0, 0)
                else styled_strip(rng, memory, w, h, mode, qp, rng.choice(STYLES)))
        old, new = (lm.run_cu(cu.splits, image) for image in (memory, changed))
        changes = sum(1 for a, b in zip(old.strips[0][0].recon, new.strips[0][0].recon) if a != b)
        if old.split == 0 and new.split == 0 and changes >= 8:
            break
    check_kernel_reset([cu], memory)
    return [cu], sequential_order([cu])


def check_kernel_reset(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    cu = cus[0]
    old, new = (lm.run_cu(cu.splits, image) for image in (memory, changed_memory(memory)))
    if lm.lfnst_set(cu.mode) != 3 or (cu.width, cu.height) != (16, 16):
        raise RuntimeError("kernel reset set: the CU is not a 16x16 CU of set 3")
    if old.strips[0][0].index != 2 or not old.strips[0][0].full_run:
        raise RuntimeError("kernel reset set: the first strip does not win with kernel 2")
    if old.strips[0][0].recon == new.strips[0][0].recon or old.rate == new.rate:
        raise RuntimeError("kernel reset set: the swept word does not change the results")


# LEVEL HAND-OVER SET

def index_zero_strip(rng, memory, width, height, mode, qp):
    """Searched, with quiet HF, but no kernel beats index 0."""
    length = lm.lf_length(width, height)
    for _ in range(2000):
        vector = [round(rng.gaussian() * 2.0 * step(qp)) for _ in range(length)]
        coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        if result.allowed and result.index == 0 and sum(1 for level in result.levels if level) >= 8:
            return strip
    raise RuntimeError("no index 0 strip for %dx%d mode %d qp %d" % (width, height, mode, qp))


def first_kernel_level(memory, strip):
    """Kernel 1's level at output 0 of a strip that searches."""
    result = lm.search_strip(strip, memory)
    return lm.quant(result.outputs[1][0], strip.qp)


def handover_set(memory):
    """CU A ends with a searched 8x32 strip of index 0 (W), after strips that abort
    early to keep the run short. CU B follows on the same
    slice with X, a 16x4 strip won by kernel 1 after a full kernel 2, and then Y, a
    searched 4x16 strip whose kernel 1 level 0 differs from that of X."""
    rng = SplitMix64(0x48414E44)
    mode, qp = 22, 30
    first = Cu(0, 32, 32, mode, qp)
    first.fill(lambda split, k, w, h: index_zero_strip(rng, memory, w, h, mode, qp) if (split, k) == (1, 3)
               else early_abort_strip(rng, memory, w, h, mode, qp))
    for _ in range(200):
        second = Cu(1, 16, 16, mode, qp)
        second.fill(lambda split, k, w, h:
                    kernel1_full_strip(rng, memory, w, h, mode, qp) if (split, k) == (0, 0)
                    else styled_strip(rng, memory, w, h, mode, qp, "kernel2") if (split, k) == (1, 0)
                    else styled_strip(rng, memory, w, h, mode, qp, "decaying" if split else "kernel1"))
        result = lm.run_cu(second.splits, memory)
        levels = result.strips[0][0].levels
        if (result.split == 0 and result.strips[1][0].allowed and levels[0]
                and first_kernel_level(memory, second.splits[1][0]) not in (0, levels[0])):
            break
    cus = [first, second]
    check_handover(cus, memory)
    order = sequential_order(cus[:1]) + [(1, 0, 0), (1, 1, 0)]
    order += [(1, split, k) for k in range(1, 4) for split in (0, 1)]
    return cus, order


def check_handover(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    first, second = (lm.run_cu(cu.splits, memory) for cu in cus)
    last = first.strips[1][3]
    strip_x, strip_y = second.strips[0][0], second.strips[1][0]
    if cus[0].splits[1][3].width != 8 or not last.allowed or last.index != 0:
        raise RuntimeError("hand-over set: the last strip of CU A is not a searched 8x32 strip of index 0")
    if strip_x.index != 1 or abort_outputs(strip_x, cus[1].splits[0][0]) != (None, None):
        raise RuntimeError("hand-over set: X is not won by kernel 1 after a full kernel 2")
    if not strip_y.allowed or lm.lf_length(4, 16) != 16:
        raise RuntimeError("hand-over set: Y does not search")
    if second.split != 0:
        raise RuntimeError("hand-over set: CU B picks its vertical split")
    if first_kernel_level(memory, cus[1].splits[1][0]) == strip_x.levels[0]:
        raise RuntimeError("hand-over set: X and Y have the same kernel 1 level 0")


# LOADED DRAIN SET

def drain_latency_set(memory):
    """Four 32x32 CUs sent together, one a slice, so that their drains share rate_.
    CU A on slice 0 picks its vertical split. An 8x4 CU B follows the four and takes
    slice 0, and a 32x32 CU C follows B there, vertical strip first."""
    rng = SplitMix64(0x4C4F4144)
    mode, qp = 28, 30
    for _ in range(50):
        first = Cu(0, 32, 32, mode, qp)
        first.fill(lambda split, k, w, h: lm.Strip(w, h, mode, qp, decaying_strip(rng, w, h, mode, qp, 4.0))
                   if split == 0 else kernel2_strip(rng, memory, w, h, mode, qp))
        if lm.run_cu(first.splits, memory).split == 1:
            break
    cus = [first]
    for tag in (1, 2, 3):
        cu = Cu(tag, 32, 32, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: kernel2_strip(rng, memory, w, h, mode, qp)))
    small = Cu(4, 8, 4, mode, qp)
    cus.append(small.fill(lambda split, k, w, h: styled_strip(rng, memory, w, h, mode, qp, "kernel1")))
    last = Cu(5, 32, 32, mode, qp)
    cus.append(last.fill(lambda split, k, w, h: kernel1_full_strip(rng, memory, w, h, mode, qp)))
    check_drain_latency(cus, memory)

    order = grouped_order(cus[:4])
    order += [(4, split, k) for k in range(2) for split in (0, 1)]
    order += [(5, split, k) for k in range(4) for split in (1, 0)]
    return cus, order


def check_drain_latency(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    if lm.run_cu(cus[0].splits, memory).split != 1:
        raise RuntimeError("loaded drain set: CU A picks its horizontal split")
    if any(r.index != 1 for r in lm.run_cu(cus[5].splits, memory).strips[0]):
        raise RuntimeError("loaded drain set: CU C has a horizontal strip not won by kernel 1")


# RESET EDGE SET

def reset_edges_set(memory):
    """A small CU whose levels can be held on rate_ and a 16x16 CU with four-beat strips."""
    rng = SplitMix64(0x45444745)
    mode, qp = 40, 30
    small = Cu(0, 8, 4, mode, qp)
    small.fill(lambda split, k, w, h: styled_strip(rng, memory, w, h, mode, qp, rng.choice(STYLES)))
    large = Cu(1, 16, 16, mode, qp)
    large.fill(lambda split, k, w, h: styled_strip(rng, memory, w, h, mode, qp, rng.choice(STYLES)))
    return [small, large], sequential_order([small, large])


# DEFERRED DISCARD SET

def level_strip(rng, width, height, qp, low, high):
    """Every coefficient between low and high quantizer steps, so every level is non-zero."""
    return [rng.sign() * round((low + (high - low) * rng.uniform()) * step(qp)) for _ in range(width * height)]


def deferred_discard_set(memory):
    """Two rounds of four groups of four CUs, each group one CU a slice. In the first
    round the 32x32 CUs of groups A, C and D pick their vertical split, whose levels
    are all non-zero, and the 8x4 CUs of group B pick their horizontal split, so their
    vertical words are discarded while A's vertical drain runs on the same slice. The
    second round does the same with the splits swapped."""
    rng = SplitMix64(0x44495343)
    mode, qp = 28, 30

    def large(tag, picked):
        cu = Cu(tag, 32, 32, mode, qp)
        return cu.fill(lambda split, k, w, h: lm.Strip(w, h, mode, qp, level_strip(
            rng, w, h, qp, 1.0, 2.5) if split == picked else level_strip(rng, w, h, qp, 3.0, 6.0)))

    def small(tag, picked):
        cu = Cu(tag, 8, 4, mode, qp)
        return cu.fill(lambda split, k, w, h: lm.Strip(w, h, mode, qp, quiet_strip(
            rng, w, h, qp) if split == picked else level_strip(rng, w, h, qp, 1.0, 2.5)))

    cus = []
    for side in (1, 0):
        base = len(cus)
        cus += [large(base + n, side) for n in range(4)]
        cus += [small(base + 4 + n, 1 - side) for n in range(4)]
        cus += [large(base + 8 + n, side) for n in range(8)]
    check_deferred_discard(cus, memory)

    order = []
    for start in range(0, len(cus), 4):
        order += [(start + p, split, k) for p, split, k in grouped_order(cus[start:start + 4])]
    return cus, order


def check_deferred_discard(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    for position, cu in enumerate(cus):
        side = 1 if position < 16 else 0
        result = lm.run_cu(cu.splits, memory)
        if result.split != (1 - side if cu.width == 8 else side):
            raise RuntimeError("deferred discard set: CU %d picks the wrong split" % cu.tag)
        levels = [level for strip in result.strips[result.split] for level in strip.levels]
        if cu.width == 32 and not all(any(levels[i:i + 4]) for i in range(0, len(levels), 4)):
            raise RuntimeError("deferred discard set: CU %d has a level word of zeros" % cu.tag)


# REPLAY LATENCY SET

REPLAY_LONG_STRIPS = ((0, 0), (1, 1))    # horizontal strip 0 and vertical strip 1


def replay_latency_set(memory):
    """Four 32x32 CUs built alike, so that any of them can take any slice's part.
    Horizontal strip 0 and vertical strip 1 are won by kernel 1 after a full
    kernel 2, and every other strip aborts early to keep the run short."""
    rng = SplitMix64(0x5245504C)
    mode, qp = 26, 30
    cus = []
    for tag in range(4):
        cu = Cu(tag, 32, 32, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: kernel1_full_strip(rng, memory, w, h, mode, qp)
                           if (split, k) in REPLAY_LONG_STRIPS else early_abort_strip(rng, memory, w, h, mode, qp)))
    check_replay_latency(cus, memory)

    order = [(p, 1, 0) for p in range(4)]
    order += [(0, 0, 0), (0, 1, 1)]
    order += [(p, 0, 0) for p in (1, 2, 3)]
    order += [(p, split, k) for k in range(1, 4) for split in (0, 1) for p in range(4)
              if (p, split, k) != (0, 1, 1)]
    return cus, order


def check_replay_latency(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    for cu in cus:
        result = lm.run_cu(cu.splits, memory)
        for split, k in REPLAY_LONG_STRIPS:
            strip = cu.splits[split][k]
            outcome = result.strips[split][k]
            if (strip.width, strip.height) != ((32, 8) if split == 0 else (8, 32)):
                raise RuntimeError("replay latency set: CU %d strip %d of split %d has the wrong shape" % (cu.tag, k, split))
            if outcome.index != 1 or abort_outputs(outcome, strip) != (None, None):
                raise RuntimeError("replay latency set: CU %d strip %d of split %d is not won by kernel 1 after a "
                                   "full kernel 2" % (cu.tag, k, split))


# LATE COST0 SET

def late_cost_strip(rng, memory, width, height, mode, qp):
    """Kernel 1 wins a 48-entry strip whose cost0 lies almost all in its last four
    LF entries. The LF vector runs along one kernel 1 column of those entries, past
    the quantizer's clip there, so that kernel 1's first term plus (L - N) lambda
    already exceeds the cost0 of every entry before them."""
    length = lm.lf_length(width, height)
    outputs = lm.output_count(width, height)
    matrix = memory.matrix(1, lm.lfnst_set(mode), length)
    positions = lm.lf_positions(width, height, lm.is_transposed(mode))
    for _ in range(4000):
        column = rng.between(length - 12, length - 1)
        norm = sum(matrix[i][column] ** 2 for i in range(outputs))
        peak = rng.between(21000, 32767)
        weights = [peak * 128.0 * matrix[i][column] / norm for i in range(outputs)] + [0.0] * (16 - outputs)
        noise = sparse_weights(rng, qp, 2, 1.0, 4.0, outputs)
        vector = [round(v) for v in synthesize(matrix, [a + b for a, b in zip(weights, noise)])]
        coefficients = place(width, height, mode, vector, lambda p: quiet_value(rng, qp, 0.3))
        strip = lm.Strip(width, height, mode, qp, coefficients)
        result = lm.search_strip(strip, memory)
        if result.allowed and result.index == 1 and late_cost_margin(strip, result) >= 0:
            return strip
    raise RuntimeError("no late-cost strip for %dx%d mode %d qp %d" % (width, height, mode, qp))


def late_cost_margin(strip, result):
    """Kernel 1's first term plus (L - N) lambda, less the cost0 of all LF entries but the last four."""
    length = lm.lf_length(strip.width, strip.height)
    outputs = lm.output_count(strip.width, strip.height)
    x = [strip.at(r, q) for r, q in lm.lf_positions(strip.width, strip.height, lm.is_transposed(strip.mode))]
    head = sum(lm.term(v, strip.qp) for v in x[:length - 4])
    first = (length - outputs) * lm.lagrange(strip.qp) + lm.term(result.outputs[1][0], strip.qp)
    return first - head


LATE_COST_CUS = ((20, 0), (50, 1), (60, 0), (30, 0))


def late_cost_set(memory):
    """Four 32x32 CUs, one a slice, every strip a late-cost strip, across three
    LFNST sets and both transposes."""
    rng = SplitMix64(0x4C415445)
    cus = []
    for mode, qp in LATE_COST_CUS:
        cu = Cu(len(cus), 32, 32, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: late_cost_strip(rng, memory, w, h, cu.mode, cu.qp)))
    check_late_cost(cus, memory)
    return cus, grouped_order(cus)


def check_late_cost(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    for cu in cus:
        result = lm.run_cu(cu.splits, memory)
        for split in (0, 1):
            for strip, outcome in zip(cu.splits[split], result.strips[split]):
                if outcome.index != 1 or late_cost_margin(strip, outcome) < 0:
                    raise RuntimeError("late cost set: CU %d has a strip that kernel 1 does not win early" % cu.tag)


# SLOT REUSE SET

def slot_reuse_set(memory):
    """A 32x16 CU whose last vertical strip (8x16) and a 16x32 CU whose last
    horizontal strip (16x8) are won by kernel 1 after a full kernel 2. Their
    other strips abort early to keep the run short. An 8x4 CU follows either
    of them on the same slice, with one-beat strips."""
    rng = SplitMix64(0x534C4F54)
    mode, qp = 24, 30
    cus = []
    for width, height, long_slot in ((32, 16, (1, 3)), (16, 32, (0, 3))):
        cu = Cu(len(cus), width, height, mode, qp)
        cus.append(cu.fill(lambda split, k, w, h: kernel1_full_strip(rng, memory, w, h, mode, qp)
                           if (split, k) == long_slot else early_abort_strip(rng, memory, w, h, mode, qp)))
    small = Cu(len(cus), 8, 4, mode, qp)
    cus.append(small.fill(lambda split, k, w, h: styled_strip(rng, memory, w, h, mode, qp, "kernel1")))
    check_slot_reuse(cus, memory)
    return cus, sequential_order(cus)


def check_slot_reuse(cus, memory):
    """Fails when the set no longer shows what it was built for."""
    for position, split in ((0, 1), (1, 0)):
        cu = cus[position]
        strip = cu.splits[split][3]
        outcome = lm.run_cu(cu.splits, memory).strips[split][3]
        if (lm.lf_length(strip.width, strip.height), len(strip.coefficients) // 16) != (48, 8):
            raise RuntimeError("slot reuse set: CU %d strip 3 of split %d is not an 8-beat 48-entry strip" % (cu.tag, split))
        if outcome.index != 1 or abort_outputs(outcome, strip) != (None, None):
            raise RuntimeError("slot reuse set: CU %d strip 3 of split %d is not won by kernel 1 after a "
                               "full kernel 2" % (cu.tag, split))
    if any(len(strip.coefficients) != 16 for split in (0, 1) for strip in cus[2].splits[split]):
        raise RuntimeError("slot reuse set: the 8x4 CU has a strip of more than one beat")


# MAIN

SETS = (("workload", workload_set), ("shapes", shapes_set), ("review", review_set), ("mixed", mixed_set),
        ("aborts", aborts_set), ("drain", drain_set), ("idle", idle_set), ("kernel_reset", kernel_reset_set),
        ("handover", handover_set), ("drain_latency", drain_latency_set), ("reset_edges", reset_edges_set),
        ("deferred_discard", deferred_discard_set), ("replay_latency", replay_latency_set),
        ("late_cost", late_cost_set), ("slot_reuse", slot_reuse_set))

# Sets whose results are worked out on another kernel image than kernels.hex.
CHANGED_SETS = (("kernel_reset_new", kernel_reset_set, changed_memory),)


def generate(directory):
    memory = lm.KernelMemory(make_kernels())
    write_words(os.path.join(directory, "kernels.hex"), memory.words, 128)
    summary = {}
    for name, builder in SETS:
        cus, order = builder(memory)
        summary[name] = write_set(directory, name, cus, order, memory)
    for name, builder, change in CHANGED_SETS:
        cus, order = builder(memory)
        summary[name] = write_set(directory, name, cus, order, change(memory))
    return summary


def compare(generated, committed):
    names = sorted(set(os.listdir(generated)) | set(os.listdir(committed)))
    differing = []
    for name in names:
        paths = [os.path.join(generated, name), os.path.join(committed, name)]
        if not all(os.path.isfile(p) for p in paths):
            differing.append(name)
            continue
        with open(paths[0], "rb") as first, open(paths[1], "rb") as second:
            if first.read() != second.read():
                differing.append(name)
    return differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--cases", default=CASE_DIR, help="case folder")
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.cases, exist_ok=True)
        for name, counts in generate(arguments.cases).items():
            print("%-16s strips %4d  CUs %3d  coef beats %4d  rate beats %4d  "
                  "index 0/1/2 %d/%d/%d  not allowed %d  full runs %d" % ((name,) + tuple(counts)))
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        differing = compare(scratch, arguments.cases)
    for name in differing:
        print("differs: %s" % name)
    if differing:
        return 1
    print("tests/cases matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
