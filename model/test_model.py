#!/usr/bin/env python3

import os
import shutil
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
import gen_cases  # noqa: E402
import lfnst_model as lm  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
failures = []
checks = 0


def expect(name, actual, wanted):
    global checks
    checks += 1
    if actual != wanted:
        failures.append("%s: got %.80r, expected %.80r" % (name, actual, wanted))


# HAND-WORKED QUANTIZER VALUES

def test_quantizer():
    # QP 30: per 5, rem 0. (100*26214 + (85 << 11)) >> 19 = 2795480 >> 19 = 5
    expect("quant(100, 30)", lm.quant(100, 30), 5)
    # ((5*40 << 5) + 32) >> 6 = 6432 >> 6 = 100
    expect("dequant(5, 30)", lm.dequant(5, 30), 100)
    # (1600 << 10) >> 13 = 200
    expect("lambda(30)", lm.lagrange(30), 200)
    # error 0, rate(5) = 2*3 + 1 = 7, so 7*200
    expect("term(100, 30)", lm.term(100, 30), 1400)

    # QP 22: per 3, rem 4. (7*16384 + (85 << 9)) >> 17 = 158208 >> 17 = 1
    expect("quant(-7, 22)", lm.quant(-7, 22), -1)
    # ((64 << 3) + 32) >> 6 = 544 >> 6 = 8
    expect("dequant(-1, 22)", lm.dequant(-1, 22), -8)
    # (4096 << 6) >> 13 = 32
    expect("lambda(22)", lm.lagrange(22), 32)
    # (-7 + 8)^2 + 32*3
    expect("term(-7, 22)", lm.term(-7, 22), 97)
    # (5*16384 + 43520) >> 17 = 125440 >> 17 = 0
    expect("quant(5, 22)", lm.quant(5, 22), 0)
    # 5^2 + 32*1
    expect("term(5, 22)", lm.term(5, 22), 57)

    # QP 0: (32767*26214 + 5440) >> 14 = 52426, clipped
    expect("quant(32767, 0)", lm.quant(32767, 0), 32767)
    # (32767*40 + 32) >> 6 = 1310712 >> 6 = 20479
    expect("dequant(32767, 0)", lm.dequant(32767, 0), 20479)
    # 1600 >> 13 = 0, raised to 1
    expect("lambda(0)", lm.lagrange(0), 1)

    # QP 63: per 10, rem 3. (32768*18396 + (85 << 16)) >> 24 = 608370688 >> 24 = 36
    expect("quant(-32768, 63)", lm.quant(-32768, 63), -36)
    # ((36*57 << 10) + 32) >> 6 = 32832, clipped after the shift
    expect("dequant(-36, 63)", lm.dequant(-36, 63), -32767)
    # (3249 << 20) >> 13 = 3249*128
    expect("lambda(63)", lm.lagrange(63), 415872)

    for level, bits in ((0, 1), (1, 3), (-1, 3), (2, 5), (-3, 5), (4, 7), (32767, 31)):
        expect("rate(%d)" % level, lm.rate(level), bits)


# REGIONS, KERNEL LAYOUT AND SEARCH RULES

def test_regions():
    positions = lm.lf_positions(8, 8, False)
    expect("48-entry region size", len(positions), 48)
    expect("48-entry region j=31", positions[31], (3, 7))
    expect("48-entry region j=32", positions[32], (4, 0))
    expect("48-entry region j=47", positions[47], (7, 3))
    expect("transposed j=5", lm.lf_positions(32, 8, True)[5], (5, 0))
    expect("16-entry region j=6", lm.lf_positions(4, 16, False)[6], (1, 2))
    expect("no region below 4", lm.lf_length(2, 32), 0)
    expect("output 6 transposed", lm.output_positions(16, True)[6], (2, 1))
    expect("sets", [lm.lfnst_set(m) for m in (0, 1, 2, 12, 13, 23, 24, 44, 45, 55, 56, 66)],
           [0, 0, 1, 1, 2, 2, 3, 3, 2, 2, 1, 1])


def test_kernel_layout():
    words = [0] * 512
    # kernel 2, set 1, 48-entry row 5, entry 16*2 + 3: word 256 + 48 + 15 + 2, lane 3
    words[256 + 48 * 1 + 3 * 5 + 2] = 0x85 << 24
    # kernel 1, set 3, 16-entry row 9, entry 15: word 192 + 48 + 9, lane 15
    words[192 + 16 * 3 + 9] = 0x7F << 120
    memory = lm.KernelMemory(words)
    expect("48-entry layout", memory.matrix(2, 1, 48)[5][35], -123)
    expect("16-entry layout", memory.matrix(1, 3, 16)[9][15], 127)
    round_trip = lm.KernelMemory(gen_cases.make_kernels())
    packed = {k: {s: {n: round_trip.matrix(k, s, n) for n in (48, 16)} for s in range(4)} for k in (1, 2)}
    expect("kernel image round trip", lm.pack_kernel_words(packed), round_trip.words)


def test_search_rules():
    expect("three-way tie", lm.choose_index(True, 10, 10, 10), (10, 0))
    expect("kernel tie", lm.choose_index(True, 10, 5, 5), (5, 1))
    expect("kernel 2 wins", lm.choose_index(True, 10, 6, 5), (5, 2))
    expect("not allowed", lm.choose_index(False, 10, 1, 1), (10, 0))
    expect("split tie", lm.pick_split(7, 7), 0)
    expect("vertical wins", lm.pick_split(8, 7), 1)

    memory = lm.KernelMemory(gen_cases.make_kernels())
    # Values that quantize to zero everywhere give three equal costs, so index 0.
    strip = lm.Strip(8, 32, 20, 30, [(3 * p) % 7 - 3 for p in range(256)])
    result = lm.search_strip(strip, memory)
    expect("zero-level tie costs", (result.cost1 == result.cost0, result.cost2 == result.cost0), (True, True))
    expect("zero-level tie index", result.index, 0)


def test_eight_outputs():
    expect("4x4 outputs", lm.output_count(4, 4), 8)
    expect("8x8 outputs", lm.output_count(8, 8), 8)
    expect("8x16 outputs", lm.output_count(8, 16), 16)
    expect("4x8 outputs", lm.output_count(4, 8), 16)

    memory = lm.KernelMemory(gen_cases.make_kernels())
    rng = gen_cases.SplitMix64(3)
    strip = gen_cases.short_kernel_strip(rng, memory, 8, 8, 10, 30)
    result = lm.search_strip(strip, memory)
    used = {r * 8 + q for r, q in lm.output_positions(8, False)}
    stray = [level for p, level in enumerate(result.levels) if level and p not in used]
    expect("8x8 levels outside outputs 0 to 7", stray, [])
    expect("8x8 kernel index", result.index in (1, 2), True)
    # The kernel cost counts 40 zero levels at lambda each, plus the dropped energy.
    matrix = memory.matrix(result.index, lm.lfnst_set(10), 48)
    x = [strip.at(r, q) for r, q in lm.lf_positions(8, 8, False)]
    y = lm.forward(matrix, x, 8)
    cost = sum(lm.term(v, 30) for v in y) + 40 * lm.lagrange(30)
    cost += max(0, sum(v * v for v in x) - sum(v * v for v in y))
    expect("8x8 kernel cost", result.best, cost)


def test_rate_beats():
    for area, beats in ((16, 3), (12, 2), (24, 3), (25, 4), (32, 4), (1024, 87)):
        expect("rate beats for area %d" % area, lm.rate_beat_count(area), beats)
    levels = list(range(1, 33))
    words = lm.rate_beats(5, 9, 1, [2, 1], levels)
    expect("rate beats produced", len(words), lm.rate_beat_count(32))
    expect("header", words[0], 5 | 1 << 48 | 1 << 49 | 2 << 51 | 1 << 53 | 9 << 59)
    expect("padding", words[3] >> (16 * 8), 0)
    expect("second level beat, lane 1", (words[2] >> 16) & 0xFFFF, 14)


# CASE FILES

WORD_BITS = {"kernels": 128, "strip": 64, "coef": 256, "recon": 256, "cu": 96, "rate": 192, "count": 32}


def read_words(directory, name):
    digits = WORD_BITS[name[:-4].split("_")[-1]] // 4
    with open(os.path.join(directory, name)) as handle:
        lines = handle.read().splitlines()
    expect(name + " line widths", sorted({len(line) for line in lines}), [digits])
    return [int(line, 16) for line in lines]


def test_case_files(directory):
    memory = lm.KernelMemory(read_words(directory, "kernels.hex"))
    for name, _ in gen_cases.SETS:
        strips = read_words(directory, name + "_strip.hex")
        coef = read_words(directory, name + "_coef.hex")
        recon = read_words(directory, name + "_recon.hex")
        cu_words = read_words(directory, name + "_cu.hex")
        rate = read_words(directory, name + "_rate.hex")
        counts = read_words(directory, name + "_count.hex")
        expect(name + " counts", counts, [len(strips), len(cu_words), len(coef), len(rate)])

        # Rebuild every CU from the coefficient beats alone and run it again.
        cus = {}
        next_beat = 0
        for word in strips:
            tag, split, k = word & 0xFF, (word >> 8) & 1, (word >> 9) & 3
            width = lm.SIZE_CODES[(word >> 12) & 7]
            height = lm.SIZE_CODES[(word >> 15) & 7]
            mode, qp = (word >> 18) & 0x7F, (word >> 25) & 0x3F
            beats, first = (word >> 31) & 0x1F, (word >> 36) & 0xFFF
            expect(name + " beat index", first, next_beat)
            expect(name + " beats", beats, width * height // 16)
            next_beat += beats
            values = []
            for beat in coef[first:first + beats]:
                for lane in range(16):
                    value = (beat >> (16 * lane)) & 0xFFFF
                    values.append(value - 65536 if value & 0x8000 else value)
            strip = lm.Strip(width, height, mode, qp, values)
            result = lm.search_strip(strip, memory)
            expect(name + " strip index", (word >> 48) & 3, result.index)
            expect(name + " full run", (word >> 50) & 1, int(result.full_run))
            expect(name + " recon", recon[first:first + beats], gen_cases.beat_words(result.recon))
            cus.setdefault(tag, {0: [], 1: []})[split].append(strip)

        next_rate = 0
        for word in cu_words:
            tag, first, beats = word & 0xFF, (word >> 8) & 0xFFF, (word >> 20) & 0xFF
            outcome = lm.run_cu(cus[tag], memory)
            expect(name + " rate index", first, next_rate)
            expect(name + " record", word >> 28, outcome.record)
            expect(name + " rate beats", rate[first:first + beats], outcome.rate)
            next_rate += beats


def test_check_catches_change(directory):
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "cases")
        shutil.copytree(directory, copy)
        path = os.path.join(copy, "review_recon.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[7] = lines[7][:-2] + ("0" if lines[7][-2] != "0" else "1") + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        run = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--check", "--cases", copy],
                             capture_output=True, text=True)
    expect("--check exit on a changed file", run.returncode, 1)
    expect("--check names the file", "review_recon.hex" in run.stdout, True)


def main():
    directory = gen_cases.CASE_DIR
    test_quantizer()
    test_regions()
    test_kernel_layout()
    test_search_rules()
    test_eight_outputs()
    test_rate_beats()
    test_case_files(directory)
    test_check_catches_change(directory)
    for failure in failures:
        print("FAIL " + failure)
    print("test_model: %d checks, %d failed" % (checks, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
