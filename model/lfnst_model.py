from dataclasses import dataclass, field

QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)
DEQUANT_SCALE = (40, 45, 51, 57, 64, 72)
SIZE_CODES = (1, 2, 4, 8, 16, 32)
LEVELS_PER_RATE_BEAT = 12
KERNEL_WORDS = 256
COST_MASK = (1 << 48) - 1


# QUANTIZER AND RATE

def clip16(value):
    return max(-32768, min(32767, value))


def quant(value, qp):
    per, rem = divmod(qp, 6)
    shift = 14 + per
    magnitude = min(32767, (abs(value) * QUANT_SCALE[rem] + (85 << (shift - 8))) >> shift)
    return -magnitude if value < 0 else magnitude


def dequant(level, qp):
    per, rem = divmod(qp, 6)
    magnitude = min(32767, (((abs(level) * DEQUANT_SCALE[rem]) << per) + 32) >> 6)
    return -magnitude if level < 0 else magnitude


def rate(level):
    if level == 0:
        return 1
    return 2 * abs(level).bit_length() + 1


def lagrange(qp):
    per, rem = divmod(qp, 6)
    return max(1, (DEQUANT_SCALE[rem] ** 2 << (2 * per)) >> 13)


def term(value, qp):
    level = quant(value, qp)
    return (value - dequant(level, qp)) ** 2 + lagrange(qp) * rate(level)


# REGIONS

def lfnst_set(mode):
    if mode <= 1:
        return 0
    if mode <= 12:
        return 1
    if mode <= 23:
        return 2
    if mode <= 44:
        return 3
    if mode <= 55:
        return 2
    return 1


def is_transposed(mode):
    return mode > 34


def lf_length(width, height):
    smaller = min(width, height)
    if smaller >= 8:
        return 48
    if smaller == 4:
        return 16
    return 0


def output_count(width, height):
    if (width, height) in ((4, 4), (8, 8)):
        return 8
    return 16


def lf_positions(width, height, transposed):
    """(row, column) of every LF vector entry, in vector order."""
    length = lf_length(width, height)
    if length == 48:
        natural = [(r, q) for r in range(8) for q in range(8) if r < 4 or q < 4]
    elif length == 16:
        natural = [(j // 4, j % 4) for j in range(16)]
    else:
        natural = []
    if transposed:
        return [(q, r) for r, q in natural]
    return natural


def output_positions(count, transposed):
    if transposed:
        return [(i % 4, i // 4) for i in range(count)]
    return [(i // 4, i % 4) for i in range(count)]


# KERNEL MEMORIES

def signed8(value):
    return value - 256 if value & 0x80 else value


class KernelMemory:
    """Kernel 1 in words 0 to 255 and kernel 2 in words 256 to 511."""

    def __init__(self, words):
        if len(words) != 2 * KERNEL_WORDS:
            raise ValueError("kernel image must hold 512 words")
        self.words = list(words)

    def entry(self, kernel, address, lane):
        word = self.words[(kernel - 1) * KERNEL_WORDS + address]
        return signed8((word >> (8 * lane)) & 0xFF)

    def matrix(self, kernel, set_index, length):
        """16 rows of `length` entries for kernel 1 or 2 of a set."""
        rows = []
        for i in range(16):
            if length == 48:
                row = [self.entry(kernel, 48 * set_index + 3 * i + t, e)
                       for t in range(3) for e in range(16)]
            else:
                row = [self.entry(kernel, 192 + 16 * set_index + i, e) for e in range(16)]
            rows.append(row)
        return rows


def pack_kernel_words(matrices):
    """Memory image from matrices[kernel][set][length] (kernel 1 or 2, length 48 or 16)."""
    words = [0] * (2 * KERNEL_WORDS)
    for kernel in (1, 2):
        base = (kernel - 1) * KERNEL_WORDS
        for set_index in range(4):
            for length in (48, 16):
                rows = matrices[kernel][set_index][length]
                for i, row in enumerate(rows):
                    for j, value in enumerate(row):
                        if length == 48:
                            address, lane = 48 * set_index + 3 * i + j // 16, j % 16
                        else:
                            address, lane = 192 + 16 * set_index + i, j
                        words[base + address] |= (value & 0xFF) << (8 * lane)
    return words


# TRANSFORMS

def forward(matrix, vector, count, events=None):
    outputs = []
    for i in range(count):
        total = (sum(k * v for k, v in zip(matrix[i], vector)) + 64) >> 7
        if events is not None and clip16(total) != total:
            events.add("forward_clip")
        outputs.append(clip16(total))
    return outputs


def inverse(matrix, levels, qp, length, events=None):
    values = [dequant(level, qp) for level in levels]
    outputs = []
    for j in range(length):
        total = (sum(matrix[i][j] * values[i] for i in range(len(levels))) + 64) >> 7
        if events is not None and clip16(total) != total:
            events.add("inverse_clip")
        outputs.append(clip16(total))
    return outputs


def note_quant_clips(values, qp, events):
    for value in values:
        per, rem = divmod(qp, 6)
        shift = 14 + per
        raw = (abs(value) * QUANT_SCALE[rem] + (85 << (shift - 8))) >> shift
        if raw > 32767:
            events.add("quant_clip")
        level = min(32767, raw)
        if ((((level * DEQUANT_SCALE[rem]) << per) + 32) >> 6) > 32767:
            events.add("dequant_clip")


# STRIP SEARCH

@dataclass
class Strip:
    width: int
    height: int
    mode: int
    qp: int
    coefficients: list

    def at(self, row, column):
        return self.coefficients[row * self.width + column]


@dataclass
class StripResult:
    index: int
    allowed: bool
    full_run: bool              # both kernels reach their end without an abort
    cost0: int
    cost1: int = None
    cost2: int = None
    best: int = 0
    hf: int = 0
    total: int = 0
    lf_energy: int = 0
    output_energy: dict = field(default_factory=dict)
    outputs: dict = field(default_factory=dict)     # kernel -> forward outputs
    recon: list = field(default_factory=list)
    levels: list = field(default_factory=list)
    events: set = field(default_factory=set)


def candidate_cost(outputs, qp, length, lf_energy):
    count = len(outputs)
    output_energy = sum(y * y for y in outputs)
    cost = sum(term(y, qp) for y in outputs)
    cost += (length - count) * lagrange(qp)
    cost += max(0, lf_energy - output_energy)
    return cost, output_energy


def choose_index(allowed, cost0, cost1, cost2):
    """Best cost and LFNST index, ties to the lower index."""
    best, index = cost0, 0
    if allowed and cost1 < best:
        best, index = cost1, 1
    if allowed and cost2 < best:
        best, index = cost2, 2
    return best, index


def search_strip(strip, memory):
    width, height, qp = strip.width, strip.height, strip.qp
    transposed = is_transposed(strip.mode)
    positions = lf_positions(width, height, transposed)
    length = len(positions)
    count = output_count(width, height)
    events = set()
    note_quant_clips(strip.coefficients, qp, events)

    lf_set = set(positions)
    hf_positions = [(r, q) for r in range(height) for q in range(width) if (r, q) not in lf_set]
    allowed = length > 0 and all(quant(strip.at(r, q), qp) == 0 for r, q in hf_positions)

    # NO-TRANSFORM CANDIDATE
    x = [strip.at(r, q) for r, q in positions]
    lf_energy = sum(v * v for v in x)
    cost0 = sum(term(v, qp) for v in x)
    result = StripResult(index=0, allowed=allowed, full_run=False, cost0=cost0,
                         lf_energy=lf_energy, events=events)

    # KERNEL CANDIDATES
    outputs = {}
    if length > 0:
        set_index = lfnst_set(strip.mode)
        for kernel in (1, 2):
            matrix = memory.matrix(kernel, set_index, length)
            y = forward(matrix, x, count, events)
            cost, energy = candidate_cost(y, qp, length, lf_energy)
            outputs[kernel] = (matrix, y)
            result.outputs[kernel] = y
            result.output_energy[kernel] = energy
            if kernel == 1:
                result.cost1 = cost
            else:
                result.cost2 = cost

    best, index = choose_index(allowed, cost0, result.cost1, result.cost2)
    result.best, result.index = best, index
    result.full_run = allowed and result.cost1 < cost0 and result.cost2 < result.cost1

    # STRIP OUTPUT
    area = width * height
    if index == 0:
        levels = [quant(c, qp) for c in strip.coefficients]
        recon = [dequant(level, qp) for level in levels]
    else:
        matrix, y = outputs[index]
        secondary = [quant(v, qp) for v in y]
        z = inverse(matrix, secondary, qp, length, events)
        recon = [0] * area
        for (r, q), value in zip(positions, z):
            recon[r * width + q] = value
        levels = [0] * area
        for (r, q), level in zip(output_positions(count, transposed), secondary):
            levels[r * width + q] = level
    result.recon, result.levels = recon, levels

    result.hf = sum(term(strip.at(r, q), qp) for r, q in hf_positions)
    result.total = best + result.hf
    return result


# SPLIT PICK AND RECORDS

def pick_split(total_horizontal, total_vertical):
    """0 for the horizontal split, 1 for the vertical one."""
    return 0 if total_horizontal <= total_vertical else 1


def decision_fields(total, split, indices):
    word = total & COST_MASK
    word |= split << 48
    word |= (len(indices) - 1) << 49
    for k, index in enumerate(indices):
        word |= index << (51 + 2 * k)
    return word


def decision_record(total, split, indices):
    """64-bit log record with the slice field [63:60] left at zero."""
    return decision_fields(total, split, indices) | (1 << 59)


def rate_beat_count(area):
    return 1 + -(-area // LEVELS_PER_RATE_BEAT)


def rate_beats(total, other_total, split, indices, levels):
    header = decision_fields(total, split, indices) | ((other_total & COST_MASK) << 59)
    beats = [header]
    for start in range(0, len(levels), LEVELS_PER_RATE_BEAT):
        word = 0
        for m, level in enumerate(levels[start:start + LEVELS_PER_RATE_BEAT]):
            word |= (level & 0xFFFF) << (16 * m)
        beats.append(word)
    return beats


@dataclass
class CuResult:
    strips: dict                # split -> list of StripResult
    totals: tuple
    split: int
    record: int
    rate: list


def run_cu(splits, memory):
    """splits[0] and splits[1] are the horizontal and vertical strip lists."""
    results = {s: [search_strip(strip, memory) for strip in splits[s]] for s in (0, 1)}
    totals = tuple(sum(r.total for r in results[s]) for s in (0, 1))
    split = pick_split(*totals)
    picked = results[split]
    indices = [r.index for r in picked]
    levels = [level for r in picked for level in r.levels]
    record = decision_record(totals[split], split, indices)
    beats = rate_beats(totals[split], totals[1 - split], split, indices, levels)
    return CuResult(results, totals, split, record, beats)
