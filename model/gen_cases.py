#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
import os
import sys

import minicoy_model as model
from stimulus import Case, Generator

SYMBOL_CYCLES = 35072
FULL_BAND = 273
ALL_CARRIERS = 0xF


def random_matrix(seed, magnitude):
    """Sixteen complex entries in [-magnitude, magnitude], drawn with the case generator."""
    identity = [(1, 0) if i == j else (0, 0) for i in range(4) for j in range(4)]
    generator = Generator(identity, 0, seed)
    entries = []
    while len(entries) < 16:
        for value in generator.draw():
            entries.append((value[0] * magnitude // 128, value[1] * magnitude // 128))
    return entries[:16]


def zero_rows(matrix, rows):
    return [(0, 0) if index // 4 in rows else entry for index, entry in enumerate(matrix)]


def subbands_of(carrier, width):
    count = -(-width // model.SUBBAND_PRBS)
    return [carrier * model.SUBBANDS_PER_CARRIER + band for band in range(count)]


def group_prbs(group, width=FULL_BAND):
    prbs = []
    for position in range(4):
        band = (4 * group + position) % model.SUBBANDS_PER_CARRIER
        prbs.append(max(0, min(model.SUBBAND_PRBS, width - model.SUBBAND_PRBS * band)))
    return prbs


# Four-carrier traffic

def workload():
    case = Case("workload")
    symbol = 2
    offset = 4
    gain = 13
    carriers = {carrier: (FULL_BAND, False, symbol, offset) for carrier in range(4)}
    case.configure(ALL_CARRIERS, shift=1, rho=16, gain=gain, carriers=carriers)

    for carrier in range(4):
        index = case.add_matrix(random_matrix(0x1CE0 + carrier, 768))
        case.gen_fft(carrier, index, 8, 0x51A7E000 + carrier)
        case.gen_est(carrier, index, 8, 0xE5717000 + carrier)

    case.fft_start(symbol, ALL_CARRIERS, 0, 4095, 2, SYMBOL_CYCLES)
    case.settle()
    case.mem_check(range(model.SUBBANDS))

    # The last bank is held back until the second symbol has ended, so that
    # it is whitened with no tone waiting. Group 16 is used because group 17
    # holds only 49 PRBs.
    last_group = 16
    case.fft_start(symbol, ALL_CARRIERS, 0, 4095, 2, SYMBOL_CYCLES)
    for group in range(18):
        if group != last_group:
            case.est(group, group_prbs(group))
    case.settle()
    case.est(last_group, group_prbs(last_group), measure=True)
    case.wht_wait()
    case.mem_check(range(model.SUBBANDS))
    case.check_counters()
    case.end()
    return case


# Two-step averaging of 2x2 occasions

def two_symbol_occasion(case, first_only=False, second_only=False):
    if not second_only:
        case.fft_start(5, 0x7, 0, 384, 2)
        case.fft_start(15, 0x8, 0, 384, 2)
    if not first_only:
        case.fft_start(6, 0x7, 0, 384, 2)
        case.fft_start(0, 0x8, 0, 384, 2)


def average_2x2():
    case = Case("average_2x2")
    carriers = {
        0: (32, True, 5, 0),
        1: (32, True, 5, 2),
        2: (32, True, 5, 6),
        3: (32, True, 15, 10),
    }
    case.configure(ALL_CARRIERS, shift=2, rho=32, gain=12, carriers=carriers)
    for carrier in range(4):
        index = case.add_matrix(random_matrix(0x2A20 + carrier, 640))
        case.gen_fft(carrier, index, 8, 0x22000000 + carrier)
        case.gen_est(carrier, index, 8, 0x22E50000 + carrier)
    subbands = [subband for carrier in range(4) for subband in subbands_of(carrier, 32)]

    for _ in range(2):
        two_symbol_occasion(case)
        case.settle()
        case.mem_check(subbands)

    # The APB reset cuts the occasion between its symbols, and the second
    # symbols that follow are not taken.
    two_symbol_occasion(case, first_only=True)
    case.settle()
    case.mem_check(subbands)
    case.reset_apb()
    case.configure(ALL_CARRIERS, shift=2, rho=32, gain=12, carriers=carriers)
    two_symbol_occasion(case, second_only=True)
    case.settle()

    two_symbol_occasion(case)
    case.settle()
    case.mem_check(subbands)

    case.est(0, [3, 3, 1, 0])
    case.est(13, [0, 0, 2, 2])
    case.wht_wait()
    case.check_counters()
    case.end()
    return case


# Two-step averaging at a low level. Block exponents stay small, so the
# rounding of the stored average with w = 4 reaches the mantissas.

def average_low():
    case = Case("average_low")
    carriers = {
        0: (32, True, 5, 0),
        1: (32, True, 5, 2),
        2: (32, True, 5, 6),
        3: (32, True, 15, 10),
    }
    case.configure(ALL_CARRIERS, shift=4, rho=32, gain=12, carriers=carriers)
    for carrier in range(4):
        index = case.add_matrix(random_matrix(0x2B20 + carrier, 12))
        case.gen_fft(carrier, index, 8, 0x23000000 + carrier)
        case.gen_est(carrier, index, 8, 0x23E50000 + carrier)
    subbands = [subband for carrier in range(4) for subband in subbands_of(carrier, 32)]

    for _ in range(2):
        two_symbol_occasion(case)
        case.settle()
        case.mem_check(subbands)

    case.est(0, [2, 2, 0, 0])
    case.est(9, [2, 0, 0, 0])
    case.wht_wait()
    case.check_counters()
    case.end()
    return case


# Dead pivots and the all-zero subband

def pivots():
    case = Case("pivots")
    symbol = 7
    carriers = {
        0: (32, False, symbol, 0),
        1: (16, False, symbol, 3),
        2: (16, False, symbol, 5),
        3: (16, False, symbol, 8),
    }
    case.configure(ALL_CARRIERS, shift=0, rho=0, gain=12, carriers=carriers)

    # Antennas 2 and 3 dead, rank 1 with integer gains, all zero, antenna 0 dead
    two_dead = case.add_matrix(zero_rows(random_matrix(0x3D00, 768), {2, 3}))
    rank_one = case.add_matrix([(9, 0), (0, 0), (0, 0), (0, 0),
                                (5, 4), (0, 0), (0, 0), (0, 0),
                                (-6, 3), (0, 0), (0, 0), (0, 0),
                                (0, -7), (0, 0), (0, 0), (0, 0)])
    silent = case.add_matrix([(0, 0)] * 16)
    first_dead = case.add_matrix(zero_rows(random_matrix(0x3D03, 768), {0}))
    live = case.add_matrix(random_matrix(0x3E00, 768))
    for carrier, (index, shift) in enumerate([(two_dead, 8), (rank_one, 0), (silent, 0), (first_dead, 8)]):
        case.gen_fft(carrier, index, shift, 0x9170 + carrier)
        case.gen_est(carrier, live, 8, 0x91E5 + carrier)

    case.fft_start(symbol, ALL_CARRIERS, 0, 384, 2)
    case.settle()
    case.mem_check([0, 1, 18, 36, 54])

    case.est(0, [4, 4, 2, 0])
    case.est(4, [0, 0, 4, 0])
    case.est(9, [4, 0, 0, 0])
    case.est(13, [0, 0, 4, 0])
    case.wht_wait()
    case.check_counters()
    case.end()
    return case


# Last subbands of 10, 1, 4 and 3 PRBs

def narrow():
    case = Case("narrow")
    symbol = 3
    widths = [106, 300, 100, 51]
    carriers = {carrier: (width, False, symbol, offset)
                for carrier, (width, offset) in enumerate(zip(widths, [0, 3, 8, 5]))}
    case.configure(ALL_CARRIERS, shift=2, rho=64, gain=12, carriers=carriers)
    for carrier in range(4):
        index = case.add_matrix(random_matrix(0x4A00 + carrier, 768))
        case.gen_fft(carrier, index, 8, 0x4FF70000 + carrier)
        case.gen_est(carrier, index, 8, 0x4E570000 + carrier)
    subbands = [subband for carrier, width in enumerate(widths)
                for subband in subbands_of(carrier, min(width, FULL_BAND))]

    # The 300-PRB carrier runs alone so that the others need not stream to bin 3276.
    for _ in range(2):
        case.fft_start(symbol, 0xD, 0, 12 * 106, 2)
        case.fft_start(symbol, 0x2, 0, 12 * FULL_BAND, 2)
        case.settle()
        case.mem_check(subbands)

    case.est(1, [2, 0, 10, 3])
    case.est(8, [0, 0, 0, 1])
    case.est(10, [0, 0, 4, 0])
    case.est(14, [0, 3, 0, 0])
    case.wht_wait()
    case.check_counters()
    case.end()
    return case


# Short closes and a compute reset in mid-symbol

def short():
    case = Case("short")
    carriers = {
        0: (64, False, 9, 1),
        1: (32, True, 11, 4),
    }
    case.configure(0x3, shift=1, rho=8, gain=12, carriers=carriers)
    for carrier in range(2):
        index = case.add_matrix(random_matrix(0x5A00 + carrier, 768))
        case.gen_fft(carrier, index, 8, 0x5FF70000 + carrier)
        case.gen_est(carrier, index, 8, 0x5E570000 + carrier)
    carrier_0 = subbands_of(0, 64)
    carrier_1 = subbands_of(1, 32)

    case.fft_start(9, 0x1, 0, 768, 2)
    case.fft_start(11, 0x2, 0, 384, 2)
    case.fft_start(12, 0x2, 0, 384, 2)
    case.settle()
    case.mem_check(carrier_0 + carrier_1)

    # Bins 304 and 305 are missing from the first symbol, so subband 19 closes
    # short there, its step is cleared, and its full second close is discarded.
    case.fft_start(11, 0x2, 0, 299, 2)
    case.fft_start(11, 0x2, 311, 384, 2)
    case.fft_start(12, 0x2, 0, 384, 2)
    case.settle()
    case.mem_check(carrier_1)
    case.est(4, [0, 0, 2, 2])
    case.wht_wait()

    # Subband 0 closes before the reset, and the rest of the symbol starts nothing.
    case.fft_start(9, 0x1, 0, 250, 2)
    case.settle()
    case.reset_clk()
    case.fft_start(9, 0x1, 251, 768, 2)
    case.settle()
    case.mem_check(carrier_0)
    case.est(0, [2, 2, 2, 2])
    case.est(4, [0, 0, 1, 1])
    case.wht_wait()
    case.check_counters()

    # Bins 200 to 205 are missing, so subband 1 closes short and stays invalid.
    case.fft_start(9, 0x1, 0, 199, 2)
    case.fft_start(9, 0x1, 206, 768, 2)
    case.settle()
    case.mem_check(carrier_0)
    case.est(0, [2, 2, 2, 2])
    case.wht_wait()
    case.check_counters()
    case.end()
    return case


# 4x1 and 2x2 occasions side by side. Carriers c and c xor 2 run different
# patterns in symbols 5 and 6. One pair has its 4x1 carrier on symbol 5 and
# the other on symbol 6, so 4x1 closes meet both steps of a 2x2 occasion.
# The patterns swap for the third occasion.

def mixed_occasion(case, width):
    case.fft_start(5, ALL_CARRIERS, 0, 12 * width, 2)
    case.fft_start(6, ALL_CARRIERS, 0, 12 * width, 2)
    case.settle()


def mixed():
    case = Case("mixed")
    width = 32
    first = {
        0: (width, False, 5, 1),
        1: (width, True, 5, 4),
        2: (width, True, 5, 7),
        3: (width, False, 6, 8),
    }
    swapped = {
        0: (width, True, 5, 3),
        1: (width, False, 5, 0),
        2: (width, False, 6, 6),
        3: (width, True, 5, 10),
    }
    case.configure(ALL_CARRIERS, shift=2, rho=32, gain=12, carriers=first)
    for carrier in range(4):
        index = case.add_matrix(random_matrix(0x6A00 + carrier, 640))
        case.gen_fft(carrier, index, 8, 0x66000000 + carrier)
        case.gen_est(carrier, index, 8, 0x66E50000 + carrier)
    subbands = [subband for carrier in range(4) for subband in subbands_of(carrier, width)]

    for _ in range(2):
        mixed_occasion(case, width)
        case.mem_check(subbands)

    case.configure(ALL_CARRIERS, shift=2, rho=32, gain=12, carriers=swapped)
    mixed_occasion(case, width)
    case.mem_check(subbands)

    case.est(0, [3, 2, 0, 0])
    case.est(4, [0, 0, 2, 3])
    case.est(9, [3, 2, 0, 0])
    case.est(13, [0, 0, 2, 3])
    case.wht_wait()
    case.check_counters()
    case.end()
    return case


CASES = [workload, average_2x2, average_low, pivots, narrow, short, mixed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    for build in CASES:
        if args.only and build.__name__ not in args.only:
            continue
        case = build()
        case.write(args.out)
        counters = case.engine.counters
        statistics = case.statistics
        print(f"{case.name:12s} commands {len(case.commands):4d}  words {len(case.memory_items):4d}"
              f"  columns {len(case.whitened_items):4d}  tones {counters['TONES_KEPT']}"
              f"  factors {counters['FACTORS']}  dead {counters['DEAD_PIVOTS']}"
              f"  zero {counters['ZERO_SUBBANDS']}  short {counters['CLOSES_SHORT']}"
              f"  cut {counters['OCCASIONS_CUT']}  largest output {statistics['largest']}"
              f"  saturated {statistics['saturated']}/{statistics['outputs']}"
              f"  clipped inputs {statistics['clipped_inputs']}/{statistics['inputs']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
