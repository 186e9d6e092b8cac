#!/usr/bin/env python3
# ==============================================================================
# pse_model.py : bit-exact reference model of the path searcher
# ==============================================================================

import argparse
import math
import os
import sys

# thread limit for numpy
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

POINTS          = 1024
LAGS            = 512
BUTTERFLIES     = 256
PASSES          = 5
DIGITS          = 5
TWIDDLES        = 768
TWIDDLE_ONE     = 512

SAMPLE_SCALE    = 4096
CHIP_SCALE      = 8192
QUARTER_BEATS   = 512
BLOCK_CHIPS     = 256
FRAME_CHIPS     = 38400
SEGMENT_CYCLES  = 7833

ENERGY_SHIFT    = 14
SUM_LIMIT       = (1 << 24) - 1
REPORT_ENTRIES  = 32

CODE_DEGREE     = 25
C2_SHIFT        = 16777232
X_FEEDBACK      = (0, 3)
Y_FEEDBACK      = (0, 1, 2, 3)
X_TAPS          = (4, 7, 18)
Y_TAPS          = (4, 6, 17)

FORWARD         = "forward"
INVERSE         = "inverse"


# ------------------------------------------------------------------------------
# Integer arithmetic
# ------------------------------------------------------------------------------

def saturate(values, bits, statistics=None, name=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if statistics is not None:
        clipped = int(np.count_nonzero((values < low) | (values > high)))
        statistics[name] = statistics.get(name, 0) + clipped
    return np.clip(values, low, high)


def digit(address, position):
    return (address >> (2 * position)) & 3


def digit_reverse(address):
    result = np.zeros_like(address)
    for position in range(DIGITS):
        result = result * 4 + digit(address, position)
    return result


# ------------------------------------------------------------------------------
# Twiddle table
# ------------------------------------------------------------------------------

def build_twiddles():
    angle = 2.0 * np.pi * np.arange(TWIDDLES) / POINTS
    cosine = np.clip(np.rint(TWIDDLE_ONE * np.cos(angle)), -512, 511).astype(np.int64)
    sine_negative = np.clip(np.rint(-TWIDDLE_ONE * np.sin(angle)), -512, 511).astype(np.int64)
    sine_positive = np.clip(np.rint(TWIDDLE_ONE * np.sin(angle)), -512, 511).astype(np.int64)
    return {FORWARD: (cosine, sine_negative), INVERSE: (cosine.copy(), sine_positive)}


TWIDDLE_TABLE = build_twiddles()


# ------------------------------------------------------------------------------
# Pass plans
# ------------------------------------------------------------------------------

def build_plan(direction, pass_index):
    position = DIGITS - 1 - pass_index if direction == FORWARD else pass_index
    address = np.arange(POINTS, dtype=np.int64)
    base = address[digit(address, position) == 0]
    legs = base[None, :] + np.arange(4, dtype=np.int64)[:, None] * (4 ** position)

    if direction == FORWARD:
        index = base & ((1 << (2 * (DIGITS - 1 - pass_index))) - 1)
    else:
        index = np.zeros_like(base)
        for weight, source in enumerate(range(DIGITS - 1, pass_index, -1)):
            index += digit(base, source) << (2 * weight)

    exponents = np.arange(4, dtype=np.int64)[:, None] * index[None, :] * (4 ** pass_index)
    return legs, exponents


PLANS = {(direction, pass_index): build_plan(direction, pass_index)
         for direction in (FORWARD, INVERSE) for pass_index in range(PASSES)}


# ------------------------------------------------------------------------------
# Butterfly and transform
# ------------------------------------------------------------------------------

def butterfly(real, imag, direction, exponents, table, statistics):
    s0r, s0i = real[0] + real[2], imag[0] + imag[2]
    s1r, s1i = real[0] - real[2], imag[0] - imag[2]
    s2r, s2i = real[1] + real[3], imag[1] + imag[3]
    s3r, s3i = real[1] - real[3], imag[1] - imag[3]

    # second layer, j*(x + jy) = -y + jx
    minus = (s1r + s3i, s1i - s3r)
    plus = (s1r - s3i, s1i + s3r)
    y1, y3 = (minus, plus) if direction == FORWARD else (plus, minus)
    y_real = np.stack([s0r + s2r, y1[0], s0r - s2r, y3[0]])
    y_imag = np.stack([s0i + s2i, y1[1], s0i - s2i, y3[1]])

    # quarter scale
    z_real = saturate((y_real + 2) >> 2, 16, statistics, "quarter_scale")
    z_imag = saturate((y_imag + 2) >> 2, 16, statistics, "quarter_scale")

    # twiddle multiply
    w_real = table[0][exponents]
    w_imag = table[1][exponents]
    p_real = z_real * w_real - z_imag * w_imag
    p_imag = z_real * w_imag + z_imag * w_real
    used = exponents != 0
    out_real = z_real.copy()
    out_imag = z_imag.copy()
    out_real[used] = saturate((p_real[used] + 256) >> 9, 16, statistics, "twiddle_round")
    out_imag[used] = saturate((p_imag[used] + 256) >> 9, 16, statistics, "twiddle_round")
    return out_real, out_imag


def transform(real, imag, direction, statistics, plans=PLANS, table=None):
    table = TWIDDLE_TABLE[direction] if table is None else table
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for pass_index in range(PASSES):
        legs, exponents = plans[(direction, pass_index)]
        out_real, out_imag = butterfly(real[legs], imag[legs], direction, exponents, table, statistics)
        real[legs] = out_real
        imag[legs] = out_imag
    return real, imag


def spectrum_bytes(real, imag, statistics):
    return (saturate((real + 4) >> 3, 8, statistics, "spectrum_byte"),
            saturate((imag + 4) >> 3, 8, statistics, "spectrum_byte"))


def spectral_product(real, imag, code_real, code_imag, statistics):
    p_real = real * code_real + imag * code_imag
    p_imag = imag * code_real - real * code_imag
    return (saturate((p_real + 1) >> 1, 16, statistics, "product"),
            saturate((p_imag + 1) >> 1, 16, statistics, "product"))


# ------------------------------------------------------------------------------
# Long scrambling code
# ------------------------------------------------------------------------------

def m_sequence(initial, feedback, length):
    sequence = np.zeros(length + CODE_DEGREE, dtype=np.uint8)
    sequence[:CODE_DEGREE] = initial

    # The newest feedback tap lies 22 chips behind the new chip, so 22 chips are filled per step.
    step = CODE_DEGREE - max(feedback)
    for start in range(0, length, step):
        count = min(step, length - start)
        value = np.zeros(count, dtype=np.uint8)
        for tap in feedback:
            value ^= sequence[start + tap:start + tap + count]
        sequence[start + CODE_DEGREE:start + CODE_DEGREE + count] = value
    return sequence


CODE_CACHE = {}


def long_code(code_number):
    if code_number in CODE_CACHE:
        return CODE_CACHE[code_number]

    x_initial = [(code_number >> bit) & 1 for bit in range(24)] + [1]
    y_initial = [1] * 25
    x = m_sequence(x_initial, X_FEEDBACK, FRAME_CHIPS)
    y = m_sequence(y_initial, Y_FEEDBACK, FRAME_CHIPS)

    chip = np.arange(FRAME_CHIPS)
    z1 = x[chip] ^ y[chip]
    z2 = np.zeros(FRAME_CHIPS, dtype=np.uint8)
    for tap in X_TAPS:
        z2 ^= x[chip + tap]
    for tap in Y_TAPS:
        z2 ^= y[chip + tap]
    c1 = 1 - 2 * z1.astype(np.int64)
    c2 = 1 - 2 * z2.astype(np.int64)

    alternate = 1 - 2 * (chip & 1)
    code_i = c1
    code_q = c1 * alternate * c2[chip & ~1]
    CODE_CACHE[code_number] = (code_i, code_q)
    return code_i, code_q


def code_block(code_number, quarter):
    code_i, code_q = long_code(code_number)
    chips = (BLOCK_CHIPS * quarter) % FRAME_CHIPS + np.arange(2 * BLOCK_CHIPS) // 2
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    real[:2 * BLOCK_CHIPS] = code_i[chips] * CHIP_SCALE
    imag[:2 * BLOCK_CHIPS] = code_q[chips] * CHIP_SCALE
    return real, imag


# ------------------------------------------------------------------------------
# Samples
# ------------------------------------------------------------------------------

def signed_nibble(beats, shift):
    field = (beats.astype(np.int64) >> shift) & 15
    return np.where(field >= 8, field - 16, field)


def decode_beats(beats):
    return [(signed_nibble(beats, 0), signed_nibble(beats, 4)),
            (signed_nibble(beats, 8), signed_nibble(beats, 12))]


def encode_beats(antennas):
    word = np.zeros(len(antennas[0][0]), dtype=np.int64)
    for index, (real, imag) in enumerate(antennas):
        word |= (np.asarray(real, dtype=np.int64) & 15) << (8 * index)
        word |= (np.asarray(imag, dtype=np.int64) & 15) << (8 * index + 4)
    return word


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

SCAN_ORDER = np.stack([np.arange(256), np.arange(256) + 256], axis=1).reshape(-1)


class Search:
    def __init__(self, code_number, coherent, noncoherent, pilot, tag, first_quarter):
        self.code_number = code_number
        self.coherent = coherent
        self.noncoherent = noncoherent
        self.pilot = pilot
        self.tag = tag
        self.first_quarter = first_quarter

    @property
    def segments(self):
        return self.coherent * self.noncoherent

    @property
    def last_quarter(self):
        return self.first_quarter + self.segments

    def simulation_quarters(self):
        return self.segments + self.first_quarter + 2


def peak_order(sums):
    scanned = sums[SCAN_ORDER]
    rank = np.argsort(-scanned.astype(np.int64), kind="stable")
    return SCAN_ORDER[rank]


def report_words(sums, order, tag):
    return [(int(sums[lag]) & SUM_LIMIT) | (int(lag) << 24) | ((tag & 127) << 33) for lag in order]


def run_search(beats, search, statistics=None, trace=None):
    statistics = {} if statistics is None else statistics
    needed = QUARTER_BEATS * (search.last_quarter + 1)
    if len(beats) < needed:
        raise ValueError("search needs %d beats, %d given" % (needed, len(beats)))
    antennas = decode_beats(np.asarray(beats))

    coherent = [None, None]
    sums = np.zeros(LAGS, dtype=np.int64)
    for segment in range(search.segments):
        quarter = search.first_quarter + segment
        position = segment % search.coherent
        record = {} if trace is not None else None

        # code spectrum
        code_real, code_imag = code_block(search.code_number, quarter)
        spectrum = transform(code_real, code_imag, FORWARD, statistics)
        spectrum = spectrum_bytes(*spectrum, statistics)
        if record is not None:
            record["code_load"] = (code_real, code_imag)
            record["spectrum"] = spectrum

        for antenna in range(2):
            first = QUARTER_BEATS * quarter
            real = antennas[antenna][0][first:first + POINTS] * SAMPLE_SCALE
            imag = antennas[antenna][1][first:first + POINTS] * SAMPLE_SCALE

            # correlation
            product = spectral_product(*transform(real, imag, FORWARD, statistics), *spectrum, statistics)
            inverse = transform(*product, INVERSE, statistics)
            lag_real = inverse[0][:LAGS]
            lag_imag = inverse[1][:LAGS]

            # pilot sign
            if (search.pilot >> position) & 1:
                lag_real = saturate(-lag_real, 16, statistics, "pilot_negate")
                lag_imag = saturate(-lag_imag, 16, statistics, "pilot_negate")

            # coherent sum
            if position == 0:
                coherent[antenna] = (lag_real, lag_imag)
            else:
                coherent[antenna] = (saturate(coherent[antenna][0] + lag_real, 16, statistics, "coherent_sum"),
                                     saturate(coherent[antenna][1] + lag_imag, 16, statistics, "coherent_sum"))

            if record is not None:
                record["ant%d_product" % antenna] = product
                record["ant%d_inverse" % antenna] = inverse
                record["ant%d_coherent" % antenna] = coherent[antenna]

        # energies and noncoherent sums
        if position == search.coherent - 1:
            for antenna in range(2):
                energy = (coherent[antenna][0] ** 2 + coherent[antenna][1] ** 2) >> ENERGY_SHIFT
                statistics["energy_max"] = max(statistics.get("energy_max", 0), int(energy.max()))
                total = sums + energy
                limited = int(np.count_nonzero(total > SUM_LIMIT))
                statistics["noncoherent_limit"] = statistics.get("noncoherent_limit", 0) + limited
                sums = np.minimum(total, SUM_LIMIT)
            if record is not None:
                record["ncoh"] = sums.copy()

        if trace is not None:
            trace.append(record)

    order = peak_order(sums)
    return sums, order, report_words(sums, order, search.tag)


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_searches(path):
    values = read_hex(path)
    searches = []
    for index in range(values[0]):
        fields = values[1 + 8 * index:9 + 8 * index]
        search = Search(fields[0], fields[1], fields[2], fields[3], fields[4], fields[5])
        if fields[6] != search.segments:
            raise ValueError("search %d: segment count %d, expected %d" % (index, fields[6], search.segments))
        searches.append(search)
    return searches


def check_case(folder):
    beats = np.array(read_hex(os.path.join(folder, "samples.hex")), dtype=np.int64)
    searches = read_searches(os.path.join(folder, "searches.hex"))
    expected = read_hex(os.path.join(folder, "expect.hex"))
    failures = 0
    for index, search in enumerate(searches):
        words = run_search(beats, search)[2][:REPORT_ENTRIES]
        stored = expected[REPORT_ENTRIES * index:REPORT_ENTRIES * (index + 1)]
        mismatches = sum(1 for word, value in zip(words, stored) if word != value)
        mismatches += REPORT_ENTRIES - len(stored)
        failures += mismatches
        print("%s search %d: %d report words, %d mismatches" % (folder, index, len(stored), mismatches))
    return failures == 0


# ------------------------------------------------------------------------------
# Intermediate dump
# ------------------------------------------------------------------------------

def point_words(real, imag):
    return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(real, imag)]


def spectrum_words(real, imag):
    words = []
    for word in range(BUTTERFLIES):
        value = 0
        for k in range(4):
            point = 4 * word + k
            value |= ((int(real[point]) & 0xFF) | ((int(imag[point]) & 0xFF) << 8)) << (16 * k)
        words.append(value)
    return words


def coherent_words(coherent, offset):
    words = []
    for antenna in range(2):
        real, imag = coherent[antenna]
        words += point_words(real[offset:offset + 256], imag[offset:offset + 256])
    return words


def noncoherent_words(sums):
    return [int(sums[lag]) | (int(sums[lag + 256]) << 24) for lag in range(256)]


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def dump_search(beats, search, folder):
    trace = []
    sums, order, words = run_search(beats, search, trace=trace)
    os.makedirs(folder, exist_ok=True)
    for segment, record in enumerate(trace):
        prefix = os.path.join(folder, "seg%03d_" % segment)
        write_words(prefix + "code_load.hex", point_words(*record["code_load"]), 8)
        write_words(prefix + "spectrum.hex", spectrum_words(*record["spectrum"]), 16)
        for antenna in range(2):
            name = prefix + "ant%d_" % antenna
            write_words(name + "product.hex", point_words(*record["ant%d_product" % antenna]), 8)
            write_words(name + "inverse.hex", point_words(*record["ant%d_inverse" % antenna]), 8)

        # Coherent words hold the sums even in the last segment of a period, where the memory's
        # antenna 0 words end up holding the partial noncoherent sums instead.
        coherent = [record["ant0_coherent"], record["ant1_coherent"]]
        write_words(prefix + "coh_lo.hex", coherent_words(coherent, 0), 8)
        write_words(prefix + "coh_hi.hex", coherent_words(coherent, 256), 8)
        if "ncoh" in record:
            write_words(prefix + "ncoh.hex", noncoherent_words(record["ncoh"]), 16)
    write_words(os.path.join(folder, "peaks.hex"), words, 10)
    return len(trace)


def inside_build(folder):
    build = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build"))
    target = os.path.realpath(folder)
    return target == build or target.startswith(build + os.sep)


# ------------------------------------------------------------------------------
# Self-test: twiddles
# ------------------------------------------------------------------------------

def check_twiddles(table):
    failures = []
    limited = 0
    closest_half = 1.0
    for direction, sign in ((FORWARD, -1.0), (INVERSE, 1.0)):
        real, imag = table[direction]
        if real.min() < -512 or real.max() > 511 or imag.min() < -512 or imag.max() > 511:
            failures.append("%s table outside -512..511" % direction)
        for exponent in range(1, TWIDDLES):
            angle = 2.0 * math.pi * exponent / POINTS
            for stored, exact in ((real[exponent], 512.0 * math.cos(angle)),
                                  (imag[exponent], sign * 512.0 * math.sin(angle))):
                closest_half = min(closest_half, abs(abs(exact - math.floor(exact)) - 0.5))
                expected = min(511, max(-512, math.floor(exact + 0.5)))
                limited += expected != math.floor(exact + 0.5)
                if stored != expected:
                    failures.append("%s exponent %d: %d, expected %d" % (direction, exponent, stored, expected))
    if closest_half < 1e-6:
        failures.append("a twiddle lies within 1e-6 of a half")
    detail = "%d entries limited to 511, closest value to a half %.4f" % (limited, closest_half)
    return failures, detail


# ------------------------------------------------------------------------------
# Self-test: transform structure
# ------------------------------------------------------------------------------

def exact_transform(values, direction, plans):
    values = np.array(values, dtype=np.complex128)
    sign = -1.0 if direction == FORWARD else 1.0
    for pass_index in range(PASSES):
        legs, exponents = plans[(direction, pass_index)]
        a = values[legs]
        s0, s1, s2, s3 = a[0] + a[2], a[0] - a[2], a[1] + a[3], a[1] - a[3]
        rotate = -1j if direction == FORWARD else 1j
        y = np.stack([s0 + s2, s1 + rotate * s3, s0 - s2, s1 - rotate * s3])
        values[legs] = y * np.exp(sign * 2j * np.pi * exponents / POINTS)
    return values


def check_transform_structure(plans):
    failures = []
    random = np.random.RandomState(7)
    reverse = digit_reverse(np.arange(POINTS))
    signal = random.standard_normal(POINTS) + 1j * random.standard_normal(POINTS)

    # forward: natural in, digit-reversed out
    forward = exact_transform(signal, FORWARD, plans)
    reference = np.fft.fft(signal)
    error = np.max(np.abs(forward[reverse] - reference)) / np.max(np.abs(reference))
    if error > 1e-9:
        failures.append("forward passes differ from the FFT (relative error %.2e)" % error)

    # inverse: digit-reversed in, natural out
    spectrum = np.zeros(POINTS, dtype=np.complex128)
    spectrum[reverse] = signal
    inverse = exact_transform(spectrum, INVERSE, plans)
    reference = POINTS * np.fft.ifft(signal)
    error_inverse = np.max(np.abs(inverse - reference)) / np.max(np.abs(reference))
    if error_inverse > 1e-9:
        failures.append("inverse passes differ from the FFT (relative error %.2e)" % error_inverse)

    # exponent range and the unity last pass
    for (direction, pass_index), (legs, exponents) in plans.items():
        if exponents.max() >= TWIDDLES:
            failures.append("%s pass %d reaches exponent %d" % (direction, pass_index, exponents.max()))
        if pass_index == PASSES - 1 and exponents.any():
            failures.append("%s last pass has a twiddle" % direction)

    detail = "forward %.1e, inverse %.1e relative error" % (error, error_inverse)
    return failures, detail


def check_integer_transform(plans, table):
    failures = []
    random = np.random.RandomState(11)
    reverse = digit_reverse(np.arange(POINTS))
    real = random.randint(-8, 8, POINTS) * SAMPLE_SCALE
    imag = random.randint(-8, 8, POINTS) * SAMPLE_SCALE

    # scaled forward against the FFT
    statistics = {}
    out_real, out_imag = transform(real, imag, FORWARD, statistics, plans, table[FORWARD])
    reference = np.fft.fft(real + 1j * imag) / POINTS
    error = np.abs(out_real[reverse] + 1j * out_imag[reverse] - reference)
    ratio = np.sqrt(np.mean(error ** 2) / np.mean(np.abs(reference) ** 2))
    if ratio > 2e-3 or error.max() > 16:
        failures.append("scaled forward transform error %.2e rms, %.1f peak" % (ratio, error.max()))

    # scaled inverse against the FFT
    back_real, back_imag = transform(out_real, out_imag, INVERSE, statistics, plans, table[INVERSE])
    reference_back = np.fft.ifft(out_real[reverse] + 1j * out_imag[reverse])
    error_back = np.abs(back_real + 1j * back_imag - reference_back)
    if error_back.max() > 4:
        failures.append("scaled inverse transform error %.1f peak" % error_back.max())

    # scalar butterfly against the vectorized passes
    for direction in (FORWARD, INVERSE):
        vector = transform(real, imag, direction, {}, plans, table[direction])
        scalar = scalar_transform(real, imag, direction, plans, table[direction])
        if not (np.array_equal(vector[0], scalar[0]) and np.array_equal(vector[1], scalar[1])):
            failures.append("%s scalar and vectorized passes differ" % direction)

    detail = "forward %.1e rms, %.1f peak, inverse %.1f peak, scalar passes equal" % (
        ratio, error.max(), error_back.max())
    return failures, detail


def limit(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def scalar_transform(real, imag, direction, plans, table):
    points = [(int(i), int(q)) for i, q in zip(real, imag)]
    for pass_index in range(PASSES):
        legs, exponents = plans[(direction, pass_index)]
        for column in range(BUTTERFLIES):
            a = [points[int(legs[m, column])] for m in range(4)]
            s0 = (a[0][0] + a[2][0], a[0][1] + a[2][1])
            s1 = (a[0][0] - a[2][0], a[0][1] - a[2][1])
            s2 = (a[1][0] + a[3][0], a[1][1] + a[3][1])
            s3 = (a[1][0] - a[3][0], a[1][1] - a[3][1])
            j_s3 = (-s3[1], s3[0])
            if direction == FORWARD:
                y1 = (s1[0] - j_s3[0], s1[1] - j_s3[1])
                y3 = (s1[0] + j_s3[0], s1[1] + j_s3[1])
            else:
                y1 = (s1[0] + j_s3[0], s1[1] + j_s3[1])
                y3 = (s1[0] - j_s3[0], s1[1] - j_s3[1])
            y = [(s0[0] + s2[0], s0[1] + s2[1]), y1, (s0[0] - s2[0], s0[1] - s2[1]), y3]
            for m in range(4):
                z = (limit((y[m][0] + 2) >> 2, 16), limit((y[m][1] + 2) >> 2, 16))
                exponent = int(exponents[m, column])
                if exponent:
                    w = (int(table[0][exponent]), int(table[1][exponent]))
                    p = (z[0] * w[0] - z[1] * w[1], z[0] * w[1] + z[1] * w[0])
                    z = (limit((p[0] + 256) >> 9, 16), limit((p[1] + 256) >> 9, 16))
                points[int(legs[m, column])] = z
    return (np.array([point[0] for point in points]), np.array([point[1] for point in points]))


# ------------------------------------------------------------------------------
# Self-test: correlation
# ------------------------------------------------------------------------------

def check_correlation():
    failures = []
    random = np.random.RandomState(13)
    samples = np.clip(np.rint(random.standard_normal((2, POINTS)) * 2.5), -8, 7).astype(np.int64)
    # This check measures the datapath where nothing saturates. The products of
    # noise-like samples stay below full scale by about six standard deviations
    # of a product, and their heavy tails still reach it: with these samples,
    # 53 of code 0x1234's 75 blocks saturate one product or more, and block 5 is
    # one that does not.
    code_real, code_imag = code_block(0x1234, 5)

    # integer datapath of one antenna and segment
    statistics = {}
    spectrum = spectrum_bytes(*transform(code_real, code_imag, FORWARD, statistics), statistics)
    forward = transform(samples[0] * SAMPLE_SCALE, samples[1] * SAMPLE_SCALE, FORWARD, statistics)
    lag_real, lag_imag = transform(*spectral_product(*forward, *spectrum, statistics), INVERSE, statistics)
    result = lag_real[:LAGS] + 1j * lag_imag[:LAGS]

    # The scaling of the datapath makes each lag twice the correlation in sample and chip units.
    signal = samples[0] + 1j * samples[1]
    code = (code_real[:LAGS] + 1j * code_imag[:LAGS]) / CHIP_SCALE
    reference = np.array([2.0 * np.sum(signal[lag:lag + LAGS] * np.conj(code)) for lag in range(LAGS)])
    ratio = np.sqrt(np.mean(np.abs(result - reference) ** 2) / np.mean(np.abs(reference) ** 2))
    if ratio > 0.05:
        failures.append("lags differ from the direct correlation (%.2e rms)" % ratio)
    if any(statistics.values()):
        failures.append("saturation in a noise-like segment: %s" % statistics)
    return failures, "%.1e rms against the direct correlation" % ratio


# ------------------------------------------------------------------------------
# Self-test: c2 taps
# ------------------------------------------------------------------------------

def polynomial_mod(value, modulus):
    degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def power_of_d(exponent, modulus):
    result = 1
    square = 2
    while exponent:
        if exponent & 1:
            result = polynomial_mod(polynomial_multiply(result, square), modulus)
        square = polynomial_mod(polynomial_multiply(square, square), modulus)
        exponent >>= 1
    return result


def polynomial_multiply(left, right):
    result = 0
    while right:
        if right & 1:
            result ^= left
        left <<= 1
        right >>= 1
    return result


def characteristic(feedback):
    value = 1 << CODE_DEGREE
    for tap in feedback:
        value |= 1 << tap
    return value


def check_taps(x_taps, y_taps):
    failures = []
    found = {}
    for name, feedback, taps, initial in (("x", X_FEEDBACK, x_taps, [1] + [0] * 23 + [1]),
                                          ("y", Y_FEEDBACK, y_taps, [1] * 25)):
        modulus = characteristic(feedback)

        # method against the recurrence at a short shift
        sequence = m_sequence(initial, feedback, 400)
        short = power_of_d(100, modulus)
        combined = np.zeros(300, dtype=np.uint8)
        for bit in range(CODE_DEGREE):
            if (short >> bit) & 1:
                combined ^= sequence[bit:bit + 300]
        if not np.array_equal(combined, sequence[100:400]):
            failures.append("%s: polynomial shift disagrees with the recurrence" % name)

        # taps of the long shift
        shift = power_of_d(C2_SHIFT, modulus)
        found[name] = tuple(bit for bit in range(CODE_DEGREE) if (shift >> bit) & 1)
        if found[name] != tuple(sorted(taps)):
            failures.append("%s: shift %d gives taps %s, model uses %s" % (
                name, C2_SHIFT, found[name], tuple(taps)))
    detail = "x taps %s, y taps %s" % (found["x"], found["y"])
    return failures, detail


# ------------------------------------------------------------------------------
# Self-test: peak order
# ------------------------------------------------------------------------------

def sorter_list(sums, depth):
    entries = []
    for lag in SCAN_ORDER:
        value = int(sums[lag])
        position = len(entries)
        while position > 0 and entries[position - 1][0] < value:
            position -= 1
        entries.insert(position, (value, int(lag)))
        del entries[depth:]
    return [lag for value, lag in entries]


def check_peak_order():
    failures = []
    random = np.random.RandomState(5)
    sums = random.randint(0, 12, LAGS)
    order = peak_order(sums)
    for depth in (8, 16, 32):
        if list(order[:depth]) != sorter_list(sums, depth):
            failures.append("stable order differs from the sorter list at depth %d" % depth)
    return failures, "ties resolved in scan order at depths 8, 16, 32"


# ------------------------------------------------------------------------------
# Self-test driver
# ------------------------------------------------------------------------------

def selftest(fault=None):
    plans = dict(PLANS)
    table = {direction: (real.copy(), imag.copy()) for direction, (real, imag) in TWIDDLE_TABLE.items()}
    x_taps, y_taps = X_TAPS, Y_TAPS

    # deliberate faults
    if fault == "exponent":
        legs, exponents = plans[(FORWARD, 1)]
        exponents = exponents.copy()
        exponents[2, 5] += 1
        plans[(FORWARD, 1)] = (legs, exponents)
    elif fault == "taps":
        x_taps = (4, 8, 18)
    elif fault == "twiddle":
        table[FORWARD][1][100] += 1
    if fault:
        print("selftest with a deliberate %s fault" % fault)

    checks = [("twiddle table", lambda: check_twiddles(table)),
              ("transform passes", lambda: check_transform_structure(plans)),
              ("integer transform", lambda: check_integer_transform(plans, table)),
              ("correlation", check_correlation),
              ("c2 taps", lambda: check_taps(x_taps, y_taps)),
              ("peak order", check_peak_order)]
    failed = 0
    for name, check in checks:
        failures, detail = check()
        print("%-18s %s  %s" % (name, "FAIL" if failures else "pass", detail))
        for failure in failures[:5]:
            print("    %s" % failure)
        failed += bool(failures)
    print("SELFTEST %s" % ("FAIL" if failed else "PASS"))
    return failed == 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Nettle-PSE reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--selftest-bad", choices=["exponent", "taps", "twiddle"],
                        help="run the self-test with one deliberate fault; it must fail")
    parser.add_argument("--case", help="case folder to check against its expect.hex")
    parser.add_argument("--search", type=int, default=0, help="search of the case to dump")
    parser.add_argument("--dump", help="folder under build/ for the intermediate vectors")
    arguments = parser.parse_args()

    passed = True
    if arguments.selftest:
        passed &= selftest()
    if arguments.selftest_bad:
        passed &= selftest(arguments.selftest_bad)
    if arguments.case:
        passed &= check_case(arguments.case)
    if arguments.dump:
        if not arguments.case:
            parser.error("--dump needs --case")
        if not inside_build(arguments.dump):
            parser.error("dumps go under build/")
        beats = np.array(read_hex(os.path.join(arguments.case, "samples.hex")), dtype=np.int64)
        search = read_searches(os.path.join(arguments.case, "searches.hex"))[arguments.search]
        count = dump_search(beats, search, arguments.dump)
        print("dumped %d segments to %s" % (count, arguments.dump))
    if not (arguments.selftest or arguments.selftest_bad or arguments.case):
        parser.print_usage()
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
