#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : test case generator for the path searcher
# ==============================================================================

import math
import os
import sys

import pse_model as model
import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

COMMAND         = "python3 model/gen_cases.py"
REPOSITORY      = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES_FOLDER    = os.path.join(REPOSITORY, "tests", "cases")
NOISE_SIGMA     = 2.5
PEAK_DEPTH      = 16
SHORTEST_DEPTH  = 8
GUARD_LAGS      = 2

WORK_LIMIT      = 7800
SCAN_CYCLES     = 512
RUN_FALL_CYCLES = 8
START_BEAT      = 64


# ------------------------------------------------------------------------------
# Case description
# ------------------------------------------------------------------------------

class Path:
    def __init__(self, lag, amplitude0, phase0, amplitude1, phase1):
        self.lag = lag
        self.gains = (amplitude0 * np.exp(1j * math.radians(phase0)),
                      amplitude1 * np.exp(1j * math.radians(phase1)))


class Case:
    def __init__(self, name, searches, paths, seed, noise=NOISE_SIGMA, quarters=None, square=None):
        self.name = name
        self.searches = searches
        self.paths = paths
        self.seed = seed
        self.noise = noise
        self.quarters = quarters or max(search.simulation_quarters() for search in searches)
        self.square = square

    @property
    def beats(self):
        return model.QUARTER_BEATS * self.quarters


def two_searches():
    first = model.Search(0x0A0B0C, 1, 2, 0x00, 0x21, 1)

    # The last segment of the first search is quarters Q0+N-1 and Q0+N. Its work runs in quarter
    # Q0+N+1, and the scan and report end early in quarter Q0+N+2, during which START is written.
    # The second search therefore begins at quarter Q0+N+3, two whole quarters after the first
    # search's last quarter.
    second_quarter = first.last_quarter + 3
    second = model.Search(0x7E1F03, 2, 1, 0x01, 0x5A, second_quarter)

    # slack of the START write after the first search has ended, at the largest work time
    end = WORK_LIMIT + SCAN_CYCLES + PEAK_DEPTH + RUN_FALL_CYCLES - model.SEGMENT_CYCLES
    start = START_BEAT * model.SEGMENT_CYCLES // model.QUARTER_BEATS
    print("twosearch: first search quarters %d to %d, ends by cycle %d of quarter %d, START at cycle %d, "
          "second search from quarter %d" % (first.first_quarter, first.last_quarter, end,
                                             first.last_quarter + 2, start, second_quarter))
    return [first, second]


def build_cases():
    return [
        # Three coherent periods of two segments. The second is the sustained window of the
        # power analysis: neither the search's first (no old noncoherent sums read) nor its
        # last (followed by the scan and the report).
        Case("workload",
             [model.Search(0x2C41D7, 2, 3, 0b10, 0x11, 1)],
             [[Path(45, 0.9, 30, 0.7, -60), Path(262, 0.6, 135, 0.8, 10), Path(407, 0.45, -100, 0.5, 75)]],
             seed=1),
        Case("coh1",
             [model.Search(0x000000, 1, 3, 0xFE, 0x00, 2)],
             [[Path(0, 0.8, 0, 0.8, 90), Path(256, 0.5, 45, 0.5, -45), Path(511, 0.7, 200, 0.6, 20)]],
             seed=2),
        Case("coh8",
             [model.Search(0xFFFFFF, 8, 1, 0xA5, 0x7F, 1)],
             [[Path(77, 1.0, 60, 0.9, -150), Path(333, 0.4, -20, 0.5, 100)]],
             seed=3),
        Case("ncoh16",
             [model.Search(0x5A3C96, 1, 16, 0x01, 0x40, 1)],
             [[Path(150, 0.3, 10, 0.3, 170), Path(389, 0.25, -75, 0.3, 40)]],
             seed=4),
        Case("saturate",
             [model.Search(0x123456, 5, 1, 0x16, 0x2A, 1)],
             [[Path(100, 7.0, 0, 7.0, -90)]],
             seed=5, noise=0.5, square=(1, 3 * model.QUARTER_BEATS)),
        Case("twosearch",
             two_searches(),
             [[Path(60, 0.8, 45, 0.6, -30), Path(300, 0.5, 160, 0.6, 80)],
              [Path(200, 0.8, -120, 0.7, 0), Path(455, 0.6, 90, 0.5, 200)]],
             seed=6),
        Case("short",
             [model.Search(0x000001, 1, 1, 0x00, 0x03, 1)],
             [[Path(12, 1.0, 0, 0.8, 120), Path(290, 0.7, -45, 0.9, 30)]],
             seed=7, quarters=12),
    ]


SATURATING = ["quarter_scale", "twiddle_round", "product", "coherent_sum"]


# ------------------------------------------------------------------------------
# Signal synthesis
# ------------------------------------------------------------------------------

def transmitted(search, lag, beats):
    code_i, code_q = model.long_code(search.code_number)
    chip = (np.arange(beats) - lag) // 2
    frame_chip = chip % model.FRAME_CHIPS

    # Each code block carries the pilot sign of the segment that correlates it.
    block = chip // model.BLOCK_CHIPS
    sign = 1 - 2 * ((search.pilot >> ((block - search.first_quarter) % search.coherent)) & 1)
    return (code_i[frame_chip] + 1j * code_q[frame_chip]) * sign


def square_wave(beats, shift):
    return np.where((np.arange(beats) + shift) % 128 < 64, 7, -8)


def quantize(values):
    return np.clip(np.floor(values + 0.5), -8, 7).astype(np.int64)


def synthesize(case):
    beats = case.beats

    # RandomState keeps its stream across numpy releases, so the committed cases regenerate exactly.
    random = np.random.RandomState(case.seed)
    noise = random.standard_normal((2, 2, beats)) * case.noise

    received = [noise[antenna, 0] + 1j * noise[antenna, 1] for antenna in range(2)]
    for search, paths in zip(case.searches, case.paths):
        for path in paths:
            signal = transmitted(search, path.lag, beats)
            for antenna in range(2):
                received[antenna] = received[antenna] + path.gains[antenna] * signal

    antennas = [(quantize(values.real), quantize(values.imag)) for values in received]

    # runs of 64 samples at -8 and 7 drive the transform into saturation
    if case.square:
        antenna, end = case.square
        antennas[antenna][0][:end] = square_wave(end, 16)
        antennas[antenna][1][:end] = square_wave(end, 48)
    return model.encode_beats(antennas)


# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

def margin(sums, order, paths):
    lags = np.arange(model.LAGS)
    near = np.zeros(model.LAGS, dtype=bool)
    for path in paths:
        near |= np.abs(lags - path.lag) <= GUARD_LAGS
    weakest = min(int(sums[path.lag]) for path in paths)
    noise = int(sums[~near].max())
    ranks = [int(np.nonzero(order == path.lag)[0][0]) for path in paths]
    return 10.0 * math.log10(weakest / max(noise, 1)), weakest, noise, ranks


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def write_file(folder, name, case, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("// generated by %s (case %s)\n" % (COMMAND, case.name))
        for line in lines:
            handle.write(line + "\n")


def write_case(case, beats, reports):
    folder = os.path.join(CASES_FOLDER, case.name)
    os.makedirs(folder, exist_ok=True)

    write_file(folder, "samples.hex", case, ["%04x" % int(word) for word in beats])

    lines = ["%06x" % len(case.searches)]
    for search in case.searches:
        fields = [search.code_number, search.coherent, search.noncoherent, search.pilot,
                  search.tag, search.first_quarter, search.segments, 0]
        lines += ["%06x" % value for value in fields]
    write_file(folder, "searches.hex", case, lines)

    lines = []
    for words in reports:
        lines += ["%010x" % word for word in words[:model.REPORT_ENTRIES]]
    write_file(folder, "expect.hex", case, lines)
    return folder


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    failed = False
    rows = []
    for case in build_cases():
        beats = synthesize(case)
        reports = []
        statistics = {}
        for index, (search, paths) in enumerate(zip(case.searches, case.paths)):
            sums, order, words = model.run_search(beats, search, statistics)
            reports.append(words)
            decibels, weakest, noise, ranks = margin(sums, order, paths)
            rows.append((case.name, index, len(beats), search.segments, search.simulation_quarters(),
                         decibels, weakest, noise, ranks))

        folder = write_case(case, beats, reports)
        if not model.check_case(os.path.relpath(folder)):
            failed = True

        # saturation counts
        counts = ", ".join("%s %d" % (name, statistics.get(name, 0)) for name in
                           SATURATING + ["spectrum_byte", "pilot_negate", "noncoherent_limit"])
        print("%s saturations: %s" % (case.name, counts))
        if case.name == "saturate":
            missing = [name for name in SATURATING if not statistics.get(name)]
            if missing:
                print("saturate: no saturation in %s" % ", ".join(missing))
                failed = True

    # summary
    print()
    print("%-10s %6s %6s %8s %8s %8s %8s %8s  %s" % ("case", "search", "beats", "segments", "cycles",
                                                    "margin", "weakest", "noise", "path ranks"))
    for name, index, beats, segments, quarters, decibels, weakest, noise, ranks in rows:
        print("%-10s %6d %6d %8d %8d %6.1fdB %8d %8d  %s" % (name, index, beats, segments,
                                                          quarters * model.SEGMENT_CYCLES,
                                                          decibels, weakest, noise, ranks))
        if max(ranks) >= SHORTEST_DEPTH:
            print("%s search %d: a path ranks below the shortest report" % (name, index))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
