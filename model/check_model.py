#!/usr/bin/env python3
"""Property checks of the reference model, and a check that tests/cases is current."""

import argparse
import filecmp
import math
import os
import sys
import tempfile

import gen_cases
import minicoy_model as model
import rsqrt_table
from stimulus import Generator

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print(f"FAIL {message}")
        return condition


# Float helpers

def full_matrix(entries, scale=1.0):
    matrix = [[0j] * 4 for _ in range(4)]
    for (i, j), entry in zip(model.ENTRIES, entries):
        value = complex(entry[0], entry[1]) * scale
        matrix[i][j] = value
        matrix[j][i] = value.conjugate()
    return matrix


def lower_matrix(entries, scale=1.0):
    matrix = [[0j] * 4 for _ in range(4)]
    for (i, j), entry in zip(model.ENTRIES, entries):
        matrix[i][j] = complex(entry[0], entry[1]) * scale
    return matrix


def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(4)) for j in range(4)] for i in range(4)]


def hermitian(a):
    return [[a[j][i].conjugate() for j in range(4)] for i in range(4)]


# Properties

def check_arithmetic_examples(checker):
    examples = [(3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1), (5, 2, 1), (6, 2, 2), (-6, 2, -2), (7, 0, 7)]
    for x, shift, expected in examples:
        checker.expect(model.rnd(x, shift) == expected, f"rnd({x}, {shift}) = {model.rnd(x, shift)}")
    for prbs, expected in [(16, 4096), (10, 6554), (4, 16384), (3, 21845), (1, 65536)]:
        checker.expect(model.k_factor(prbs) == expected, f"K[{prbs}] = {model.k_factor(prbs)}")
    checker.expect(model.normalize([(-32768, 0)] + [(0, 0)] * 9) == ([(-32767, 0)] + [(0, 0)] * 9, 0),
                   "normalize of -32768")
    checker.expect(model.normalize([(1 << 20, -5)] + [(0, 0)] * 9)[1] == 6, "exponent of 2^20")


def check_table(checker, seeds):
    for index, value in seeds.items():
        exact = math.sqrt(2 ** 35 / (2 * index + 1))
        checker.expect(abs(value - exact) <= 0.5, f"T[{index}] = {value}, exact {exact:.3f}")


def table_error(seeds):
    return max(abs(seeds[q >> 10] / 2 ** 14 * math.sqrt(q / 2 ** 16) - 1) for q in range(1 << 14, 1 << 16))


def check_rsqrt(checker, seeds):
    # One Newton step leaves at most 1.5 * e0^2 of relative error for a seed
    # error e0, and the roundings add at most one LSB.
    newton = 1.5 * table_error(rsqrt_table.table()) ** 2
    worst = 0.0
    beyond_one = 0
    for pivot in range(16, 32768):
        exact = 2 ** 17 / math.sqrt(pivot)
        error = abs(model.rsqrt(pivot, seeds) - exact)
        worst = max(worst, error)
        beyond_one += error > 1
        checker.expect(error <= 1 + newton * exact,
                       f"rsqrt({pivot}) = {model.rsqrt(pivot, seeds)}, exact {exact:.3f}")
    print(f"rsqrt: largest error {worst:.3f} LSB, {beyond_one} of 32752 inputs beyond 1 LSB")


def random_covariance(seed, magnitude, loading, tones=64):
    matrix = gen_cases.random_matrix(seed, magnitude)
    matrix = [(entry[0] + loading, entry[1]) if index % 5 == 0 else entry for index, entry in enumerate(matrix)]
    generator = Generator(matrix, 8, seed ^ 0x5EED)
    sums = model.zero_matrix()
    for _ in range(tones):
        sums = model.accumulate_tone(sums, generator.draw())
    return sums


def check_whitening(checker, corrupt):
    # Diagonal loading keeps the condition number of these covariances up to about 60.
    worst = 0.0
    for seed in range(1, 201):
        sums = random_covariance(seed, 320, 896)
        mantissas, exponent = model.normalize(model.scale_sums(sums, 16))
        factor = model.factorize(mantissas, exponent, 0)
        if corrupt:
            mantissas = list(mantissas)
            mantissas[model.DIAGONAL[1]] = (2 * mantissas[model.DIAGONAL[1]][0], 0)
        largest = max(mantissas[index][0] for index in model.DIAGONAL)
        t = 6 + exponent - model.factor_shift(largest, exponent)

        # W R W^H = 2^(28 + t) I, with R = m 2^e.
        covariance = full_matrix(mantissas, 2.0 ** (exponent - 28 - t))
        w = lower_matrix(factor.entries)
        product = multiply(multiply(w, covariance), hermitian(w))
        deviation = max(abs(product[i][j] - (1 if i == j else 0)) for i in range(4) for j in range(4))
        worst = max(worst, deviation)
        checker.expect(deviation < 0.01, f"W R W^H of seed {seed} off identity by {deviation:.4f}")
        checker.expect(factor.dead_mask == 0 and not factor.zero, f"seed {seed}: pivot flags")
    print(f"whitening: W R W^H within {worst:.4f} of identity over 200 covariances")


def check_special_cases(checker):
    zero = model.factorize(model.zero_matrix(), 0, 7)
    checker.expect(zero.zero and zero.shift == 10 and zero.dead_mask == 0, "all-zero subband flags")
    identity = model.identity_factor(zero=False)
    checker.expect(zero.entries == identity.entries, "all-zero subband factor is the identity")
    for value in (-2048, -1, 0, 1, 2047):
        column = [(value, -value - 1 if value > -2048 else 2047)] * 4
        checker.expect(model.whiten_column(identity, column) == column, f"identity whitening of {value}")

    diagonal = [(9000, 0) if index in model.DIAGONAL else (0, 0) for index in range(10)]
    factor = model.factorize(diagonal, 4, 0)
    off_diagonal = [factor.entries[index] for index in range(10) if index not in model.DIAGONAL]
    values = {factor.entries[index] for index in model.DIAGONAL}
    checker.expect(all(entry == (0, 0) for entry in off_diagonal) and len(values) == 1,
                   "equal diagonal covariance gives an equal diagonal factor")

    sums = random_covariance(77, 320, 896)
    mantissas, exponent = model.normalize(model.scale_sums(sums, 16))
    for index, (i, j) in enumerate(model.ENTRIES):
        if 2 in (i, j) or 3 in (i, j):
            mantissas[index] = (0, 0)
    factor = model.factorize(mantissas, exponent, 0)
    dead_rows = [factor.w(i, j) for i in (2, 3) for j in range(i + 1)]
    checker.expect(factor.dead_mask == 0b1100 and all(entry == (0, 0) for entry in dead_rows),
                   "two dead antennas give mask 1100 and zero rows")

    words = model.factor_words(factor)
    memory = {(2 + bank, 3 * 5 + k): word for (bank, k), word in words.items()}
    entries, last = model.read_matrix(memory, 2, 5)
    checker.expect(entries == factor.entries and last == factor.shift | (0b1100 << 8),
                   "factor words unpack to the factor")


def check_scaling(checker):
    for prbs in (1, 3, 4, 10, 16):
        matrix = [(entry[0] + (600 if index % 5 == 0 else 0), entry[1])
                  for index, entry in enumerate(gen_cases.random_matrix(prbs, 320))]
        generator = Generator(matrix, 8, 0xC0 + prbs)
        tones = [generator.draw() for _ in range(4 * prbs)]
        sums = model.zero_matrix()
        for samples in tones:
            sums = model.accumulate_tone(sums, samples)
        scaled = model.scale_sums(sums, prbs)
        largest = max(abs(part) for entry in scaled for part in entry)
        for index, (i, j) in enumerate(model.ENTRIES):
            mean = sum(complex(*x[i]) * complex(*x[j]).conjugate() for x in tones) / len(tones)
            error = abs(complex(*scaled[index]) - mean * 2 ** 14)
            checker.expect(error <= 1e-4 * largest, f"scaled sum {index} of {prbs} PRBs off by {error:.1f}")


def run_symbol(block, carrier, symbol, bins, samples):
    for subcarrier in bins:
        block.fft(carrier, symbol, subcarrier, samples)


def check_ingest(checker):
    samples = [(100, -50), (30, 20), (-70, 10), (5, 90)]
    full_band = range(4096)

    block = model.Block()
    block.apb_write(model.ADDRESS_CARRIER[2], 273 | (4 << 10))
    block.apb_write(model.ADDRESS_CTRL, 0x4)
    run_symbol(block, 2, 4, full_band, samples)
    counters = block.engine.counters
    checker.expect(counters["TONES_KEPT"] == 1092 and counters["CLOSES_FULL"] == 18,
                   f"4x1 at 273 PRBs: {counters['TONES_KEPT']} tones, {counters['CLOSES_FULL']} closes")

    block = model.Block()
    block.apb_write(model.ADDRESS_CARRIER[1], 273 | (1 << 9) | (13 << 10) | (10 << 16))
    block.apb_write(model.ADDRESS_CTRL, 0x2)
    run_symbol(block, 1, 13, full_band, samples)
    run_symbol(block, 1, 14, full_band, samples)
    counters = block.engine.counters
    checker.expect(counters["TONES_KEPT"] == 1092 and counters["CLOSES_FULL"] == 36
                   and counters["FACTORS"] == 18, "2x2 at 273 PRBs over two symbols")

    # Bin 384 closes subband 0 while subband 1 is still open, so its tone is
    # not kept and subband 2 closes short as well as subband 1.
    block = model.Block()
    block.apb_write(model.ADDRESS_CARRIER[0], 64)
    block.apb_write(model.ADDRESS_CTRL, 0x1)
    run_symbol(block, 0, 0, list(range(0, 192)) + list(range(384, 800)), samples)
    counters = block.engine.counters
    checker.expect(counters["CLOSES_FULL"] == 2 and counters["CLOSES_SHORT"] == 2,
                   f"jump over a subband: {counters['CLOSES_FULL']} full, {counters['CLOSES_SHORT']} short")

    block = model.Block()
    block.apb_write(model.ADDRESS_CARRIER[3], 32 | (9 << 16))
    block.apb_write(model.ADDRESS_CTRL, 0x8)
    run_symbol(block, 3, 0, full_band, samples)
    counters = block.engine.counters
    checker.expect(counters["CLOSES_SHORT"] == 2 and counters["TONES_KEPT"] == 96, "offset 9 closes short")


def check_cases_current(checker):
    with tempfile.TemporaryDirectory() as scratch:
        for build in gen_cases.CASES:
            build().write(scratch)
        for name in sorted(os.listdir(scratch)):
            for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                fresh = os.path.join(scratch, name, file_name)
                committed = os.path.join(CASES_DIR, name, file_name)
                checker.expect(os.path.exists(committed) and filecmp.cmp(fresh, committed, shallow=False),
                               f"tests/cases/{name}/{file_name} differs from the model; run make model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-input", action="store_true",
                        help="check a seed table with one wrong entry and covariances changed after factoring")
    args = parser.parse_args()

    seeds = rsqrt_table.table()
    if args.bad_input:
        seeds[40] += 2000

    checker = Checker()
    check_arithmetic_examples(checker)
    check_table(checker, seeds)
    check_rsqrt(checker, seeds)
    check_whitening(checker, args.bad_input)
    check_special_cases(checker)
    check_scaling(checker)
    check_ingest(checker)
    if not args.bad_input:
        check_cases_current(checker)

    if checker.failures:
        print(f"MODEL CHECK FAIL ({checker.failures} failures)")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
