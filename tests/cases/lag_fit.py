#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from fractions import Fraction

import numpy as np

MANTISSA = 16
RELATIVE_SHIFT = 11                              # margin part of 2^-11 of the best fit
ABSOLUTE_SHIFT = 2                               # margin part of 4 in units of z'^2
GAIN_SHIFT = 5                                   # margin part of 32 Q / E
FEEDBACK_FLOOR = 512
CONDITION = 16                                   # ill when 16 D <= e^2, |C|^2 / E^2 >= 15/16
SPREAD = 8                                       # ill when 8 e_L < largest e
LOWEST_RMS = 2500                                # lowest specified rms of z over a window, LSB
QUOTIENT_BITS = 30
LAGS = np.arange(9) - 4

IMAGE = [([0.030, -0.020, 0.015], [-0.020, 0.025, 0.010]),
         ([-0.025, 0.020, -0.010], [0.015, 0.010, 0.020])]
GAIN = [(0.5266, 0.2877), (0.7, -0.2)]
SUM_NAMES = ('A_re', 'A_im', 'B_re', 'B_im', 'E', 'C_re', 'C_im')


# ROUNDING AND SUMS
def round_reference(value, fault=None):
    if fault == 'cut-reference':
        return value >> 6
    return np.clip((value + 32) >> 6, -511, 511)


def round_feedback(value):
    return np.minimum((value + 128) >> 8, 127)


def magnitude(i, q):
    x = np.maximum(np.abs(i), np.abs(q))
    y = np.minimum(np.abs(i), np.abs(q))
    for s in range(1, 5):
        up = y >= 0
        x, y = np.where(up, x + (y >> s), x - (y >> s)), np.where(up, y - (x >> s), y + (x >> s))
    return x >> 6


# Reference parts are (windows, 9, 32) with lag -4 first, feedback parts (windows, 32).
def window_sums(x_i, x_q, z_i, z_q, fault=None):
    r_i = round_reference(x_i, fault)
    r_q = round_reference(x_q, fault)
    f_i = round_feedback(z_i)[:, None, :]
    f_q = round_feedback(z_q)[:, None, :]
    sums = {
        'A_re': (r_i * f_i + r_q * f_q).sum(-1),
        'A_im': (r_i * f_q - r_q * f_i).sum(-1),
        'B_re': (r_i * f_i - r_q * f_q).sum(-1),
        'B_im': (r_i * f_q + r_q * f_i).sum(-1),
        'E': (r_i * r_i + r_q * r_q).sum(-1),
        'C_re': (r_i * r_i - r_q * r_q).sum(-1),
        'C_im': 2 * (r_i * r_q).sum(-1),
        'F': (f_i[:, 0] ** 2 + f_q[:, 0] ** 2).sum(-1),
    }
    return sums


def bit_length(value):
    return np.frexp(value.astype(np.float64))[1].astype(np.int64)


# SPECIFIED DECISION
# Outcome 0 is a decided window, 1 the feedback floor, 2 an ill-conditioned fit, 3 the margin,
# 4 the share floor.
def decide(sums, mantissa=MANTISSA, fault=None, relative_shift=RELATIVE_SHIFT):
    parts = np.stack([np.abs(sums[name]) for name in SUM_NAMES[:4]], -1)
    feedback_shift = np.maximum(0, bit_length(parts.max(axis=(1, 2))) - (mantissa - 1))[:, None]
    energy_shift = np.maximum(0, bit_length(sums['E'].max(axis=1)) - (mantissa - 1))[:, None]
    a_re, a_im, b_re, b_im = (sums[name] >> feedback_shift for name in SUM_NAMES[:4])
    if fault == 'without-image':
        b_re = b_re * 0
        b_im = b_im * 0
    e = sums['E'] >> energy_shift
    c_re = sums['C_re'] >> energy_shift
    c_im = sums['C_im'] >> energy_shift

    divisor = e * e - c_re * c_re - c_im * c_im
    if fault == 'unsigned-divisor':
        divisor = divisor & ((1 << 30) - 1)
    power = a_re * a_re + a_im * a_im + b_re * b_re + b_im * b_im
    cross_re = a_re * b_re + a_im * b_im
    cross_im = a_im * b_re - a_re * b_im
    numerator = e * power - 2 * (cross_re * c_re - cross_im * c_im)
    ill = (CONDITION * divisor <= e * e) | (SPREAD * e < e.max(axis=1, keepdims=True))
    quotient = np.where(divisor > 0, numerator // np.maximum(divisor, 1), 0)
    quotient = np.minimum(quotient, (1 << QUOTIENT_BITS) - 1)

    best = quotient.argmax(1)
    best_value = quotient.max(1)
    second = np.where(np.arange(9)[None, :] == best[:, None], -1, quotient).max(1)
    exponent = ABSOLUTE_SHIFT + energy_shift[:, 0] - 2 * feedback_shift[:, 0]
    absolute = np.where(exponent >= 0, np.left_shift(1, np.maximum(exponent, 0)), 0)
    lead = best_value - second - (best_value >> relative_shift) - absolute
    best_energy = e[np.arange(len(best)), best]
    clear = lead * best_energy > (best_value << GAIN_SHIFT) >> energy_shift[:, 0]
    small_share = (best_value + 1) << (2 * feedback_shift[:, 0] + 1) <= sums['F'] << energy_shift[:, 0]

    outcome = np.full(len(best), 3)
    outcome[clear] = 0
    outcome[small_share] = 4
    outcome[ill.any(axis=1)] = 2
    outcome[sums['F'] < FEEDBACK_FLOOR] = 1
    scale = 2 * feedback_shift[:, 0] - energy_shift[:, 0]
    return outcome, best - 4, quotient, scale


# ONE WINDOW, WRITTEN FROM THE TEXT
def decide_one(sums):
    feedback_parts = [abs(v) for name in SUM_NAMES[:4] for v in sums[name]]
    feedback_shift = max(0, max(feedback_parts).bit_length() - 15)
    energy_shift = max(0, max(sums['E']).bit_length() - 15)
    quotients = []
    ill = False
    largest = max(sums['E']) >> energy_shift
    for lag in range(9):
        a_re, a_im, b_re, b_im = (sums[name][lag] >> feedback_shift for name in SUM_NAMES[:4])
        e = sums['E'][lag] >> energy_shift
        c_re = sums['C_re'][lag] >> energy_shift
        c_im = sums['C_im'][lag] >> energy_shift
        divisor = e * e - c_re * c_re - c_im * c_im
        if 16 * divisor <= e * e or 8 * e < largest:
            ill = True
        numerator = e * (a_re ** 2 + a_im ** 2 + b_re ** 2 + b_im ** 2) - 2 * (
            (a_re * b_re + a_im * b_im) * c_re - (a_im * b_re - a_re * b_im) * c_im)
        quotients.append(min(numerator // divisor, (1 << 30) - 1) if divisor > 0 else 0)
    best = 0
    for lag in range(1, 9):
        if quotients[lag] > quotients[best]:
            best = lag
    second = max(q for lag, q in enumerate(quotients) if lag != best)
    exponent = 2 + energy_shift - 2 * feedback_shift
    absolute = 1 << exponent if exponent >= 0 else 0
    lead = quotients[best] - second - (quotients[best] >> 11) - absolute
    if sums['F'] < 512:
        return 1, best - 4, quotients
    if ill:
        return 2, best - 4, quotients
    if (quotients[best] + 1) << (2 * feedback_shift + 1) <= sums['F'] << energy_shift:
        return 4, best - 4, quotients
    if lead * (sums['E'][best] >> energy_shift) <= (quotients[best] << 5) >> energy_shift:
        return 3, best - 4, quotients
    return 0, best - 4, quotients


# EXACT AND FLOATING FITS
def exact_fit(sums, window):
    values = []
    for lag in range(9):
        a_re, a_im, b_re, b_im, e, c_re, c_im = (int(sums[name][window, lag]) for name in SUM_NAMES)
        divisor = e * e - c_re * c_re - c_im * c_im
        numerator = e * (a_re ** 2 + a_im ** 2 + b_re ** 2 + b_im ** 2) - 2 * (
            (a_re * b_re + a_im * b_im) * c_re - (a_im * b_re - a_re * b_im) * c_im)
        values.append((numerator, divisor, e, c_re * c_re + c_im * c_im))
    return values


def decide_exact(sums):
    count = len(sums['F'])
    outcome = np.zeros(count, int)
    best_lags = np.zeros(count, int)
    for window in range(count):
        values = exact_fit(sums, window)
        largest = max(v[2] for v in values)
        ill = any(CONDITION * d <= e * e or SPREAD * e < largest for _, d, e, _ in values)
        fits = [Fraction(n, d) if d > 0 else Fraction(0) for n, d, _, _ in values]
        best = max(range(9), key=lambda lag: (fits[lag], -lag))
        second = max(f for lag, f in enumerate(fits) if lag != best)
        best_lags[window] = best - 4
        if sums['F'][window] < FEEDBACK_FLOOR:
            outcome[window] = 1
        elif ill:
            outcome[window] = 2
        elif 2 * fits[best] < int(sums['F'][window]):
            outcome[window] = 4
        elif fits[best] - second <= threshold(fits[best], values[best][2]):
            outcome[window] = 3
    return outcome, best_lags


def exact_margins(sums):
    rows = []
    for window in range(len(sums['F'])):
        values = exact_fit(sums, window)
        if all(d > 0 for _, d, _, _ in values):
            fits = [Fraction(n, d) for n, d, _, _ in values]
            best = max(range(9), key=lambda lag: fits[lag])
            lead = fits[best] - max(f for lag, f in enumerate(fits) if lag != best)
            if fits[best] > 0:
                rows.append((float(fits[best]), float(lead), float(threshold(fits[best], values[best][2]))))
    return np.array(rows).reshape(-1, 3)


def fitted_energy(sums):
    a = (sums['A_re'] + 1j * sums['A_im']).astype(complex)
    b = (sums['B_re'] + 1j * sums['B_im']).astype(complex)
    e = sums['E'].astype(float)
    c = (sums['C_re'] + 1j * sums['C_im']).astype(complex)
    divisor = e * e - np.abs(c) ** 2
    numerator = e * (np.abs(a) ** 2 + np.abs(b) ** 2) - 2 * np.real(a * c * np.conj(b))
    return numerator / np.where(divisor > 0, divisor, np.inf)


def best_share(sums):
    return fitted_energy(sums).max(1) / np.maximum(sums['F'], 1)


# First-order bound of the truncation of q_L, as a share of q_L: e and c, then a and b, then the
# quotient's floor.
def truncation_bound(sums, quotient):
    energy_shift = np.maximum(0, bit_length(sums['E'].max(axis=1)) - (MANTISSA - 1))[:, None]
    e = (sums['E'] >> energy_shift).astype(float)
    c = np.abs((sums['C_re'] >> energy_shift) + 1j * (sums['C_im'] >> energy_shift))
    weakest = np.maximum(e - c, 1e-9)
    q = np.maximum(quotient, 1).astype(float)
    return (1 + np.sqrt(2)) / weakest + 4 / np.sqrt(q * weakest) + 1 / q


def threshold(fit, energy):
    return (1 << ABSOLUTE_SHIFT) + fit / (1 << RELATIVE_SHIFT) + fit * (1 << GAIN_SHIFT) / energy


def float_fit(x_i, x_q, z_i, z_q):
    x = (x_i + 1j * x_q) / 64.0
    z = ((z_i + 1j * z_q) / 256.0)[:, None, :]
    a = (z * np.conj(x)).sum(-1)
    b = (z * x).sum(-1)
    e = (np.abs(x) ** 2).sum(-1)
    c = (x * x).sum(-1)
    numerator = e * (np.abs(a) ** 2 + np.abs(b) ** 2) - 2 * np.real(a * c * np.conj(b))
    return numerator / np.where(e * e - np.abs(c) ** 2 > 0, e * e - np.abs(c) ** 2, np.inf)


# Release 2.3: |R + jI|^2 / U by cross-multiplication, reference cut to 10 bits, lowest lag on ties.
def decide_release_2_3(x_i, x_q, z_i, z_q):
    r_i = x_i >> 6
    r_q = x_q >> 6
    f_i = round_feedback(z_i)[:, None, :]
    f_q = round_feedback(z_q)[:, None, :]
    real = (r_i * f_i + r_q * f_q).sum(-1)
    imag = (r_i * f_q - r_q * f_i).sum(-1)
    score = (real * real + imag * imag).astype(object)
    energy = (magnitude(x_i, x_q) ** 2).sum(-1).astype(object)
    best = np.zeros(len(score), int)
    rows = np.arange(len(score))
    for lag in range(1, 9):
        better = score[:, lag] * energy[rows, best] > score[rows, best] * energy[:, lag]
        best = np.where(better.astype(bool), lag, best)
    return best - 4


# STIMULUS
def polar_sample(level, phase):
    radius = (level + 0.5) * 8.0
    i = np.clip(np.trunc(radius * np.cos(phase)), -32768, 32767).astype(np.int64)
    q = np.clip(np.trunc(radius * np.sin(phase)), -32768, 32767).astype(np.int64)
    return i, q


def observe(i, q, image_re, image_im, gain_re, gain_im):
    t_re = image_re * i + image_im * q + i
    t_im = image_im * i - image_re * q + q
    z_i = np.floor(gain_re * t_re - gain_im * t_im + 0.5)
    z_q = np.floor(gain_re * t_im + gain_im * t_re + 0.5)
    return np.clip(z_i, -32768, 32767).astype(np.int64), np.clip(z_q, -32768, 32767).astype(np.int64)


def envelope_level(i, q):
    p = np.minimum(i * i + q * q, (1 << 30) - 1) >> 6
    root = np.floor(np.sqrt(p)).astype(np.int64)
    root = np.where(root * root > p, root - 1, root)
    return np.where((root + 1) ** 2 <= p, root + 1, root) & 0xFFF


def image_polynomial(chain, dbc):
    real, imag = IMAGE[chain]
    u = np.arange(250, 3821) / 4096.0
    largest = np.abs(real[0] + u * (real[1] + u * real[2]) + 1j * (imag[0] + u * (imag[1] + u * imag[2]))).max()
    scale = 10 ** (dbc / 20) / largest
    return [c * scale for c in real], [c * scale for c in imag]


def observe_modelled(i, q, polynomial, gain):
    u = envelope_level(i, q) / 4096.0
    real, imag = polynomial
    return observe(i, q, real[0] + u * (real[1] + u * real[2]), imag[0] + u * (imag[1] + u * imag[2]), *gain)


def gather(stream_i, stream_q, used, true_lag):
    index = used[:, :, None] + true_lag[:, None, None] - LAGS[None, None, :]
    x_i = np.take_along_axis(stream_i, index.reshape(len(index), -1), 1).reshape(index.shape)
    x_q = np.take_along_axis(stream_q, index.reshape(len(index), -1), 1).reshape(index.shape)
    return x_i.transpose(0, 2, 1), x_q.transpose(0, 2, 1)


# The levels of 10 to 1500 in random phases of test=est_errors, gain 1 and a constant image h,
# real or turned by (0.6, 0.8). Each used sample has references of its own, as in run 018's study.
def disk_windows(count, image, turned, seed):
    draw = np.random.default_rng(seed)
    true_lag = draw.integers(-3, 4, count)
    length = 32 * 16
    level = draw.integers(10, 1501, (count, length))
    phase = draw.integers(0, 65536, (count, length)) * 2 * np.pi / 65536
    stream_i, stream_q = polar_sample(level, phase)
    used = np.broadcast_to(8 + 16 * np.arange(32), (count, 32))
    image_re, image_im = (0.6 * image, 0.8 * image) if turned else (image, 0.0)
    z_i, z_q = observe(np.take_along_axis(stream_i, used, 1), np.take_along_axis(stream_q, used, 1),
                       image_re, image_im, 1.0, 0.0)
    return true_lag, *gather(stream_i, stream_q, used, true_lag), z_i, z_q


def hashed(seed, chain, edge, stream):
    with np.errstate(over='ignore'):
        value = (edge.astype(np.uint64) << np.uint64(32)) | np.uint64(seed)
        value ^= np.uint64(stream << 56) ^ np.uint64(chain << 60)
        for multiplier in (0xFF51AFD7ED558CCD, 0xC4CEB9FE1A85EC53):
            value = (value ^ (value >> np.uint64(33))) * np.uint64(multiplier)
        return ((value ^ (value >> np.uint64(33))) & np.uint64(0xFFFFFFFF)).astype(np.int64)


# The sawtooth of test=lag_image: 13.75 levels a sample over 256 samples, 0 to 50 levels of
# jitter, phase steps of 0.05 to 0.35 rad.
def sawtooth(seed, chain, count):
    edge = np.arange(count)
    level = 250 + 3520 * (edge % 256) // 256 + hashed(seed, chain, edge, 0) % 51
    phase = np.cumsum(0.05 + 0.3 * (hashed(seed, chain, edge, 1) % 1000) / 1000.0)
    return polar_sample(level, phase)


def workload(draw, count):
    return polar_sample(draw.integers(0, 3901, count), draw.integers(0, 65536, count) * 2 * np.pi / 65536)


# A capture offers the windows at 512 w; after a refused window the next one is lost to the
# decision, so windows 0, 2, 4 and 6 are judged at most at CAPTURE_LEN 4096.
def capture_windows(kind, seeds, per_chain, scale, seed, true_lags=None, image=None):
    draw = np.random.default_rng(seed)
    rows = []
    for stream_seed in seeds:
        for chain in range(2):
            length = 4200 * per_chain + 64
            if kind == 'sawtooth':
                stream_i, stream_q = sawtooth(stream_seed, chain, length)
            else:
                stream_i, stream_q = workload(draw, length)
            gain = (GAIN[chain][0] * scale, GAIN[chain][1] * scale)
            for capture in range(per_chain):
                if true_lags is None:
                    lag = (3 * stream_seed + 5 * chain + capture) % 7 - 3
                else:
                    lag = true_lags[(stream_seed + chain + capture) % len(true_lags)]
                polynomial = image_polynomial(chain, draw.uniform(-32.0, -29.0))
                start = 16 + 4200 * capture + draw.integers(16)
                for window in (0, 2, 4, 6):
                    used = start + 512 * window + 16 * np.arange(32)
                    if image is None:
                        z_i, z_q = observe_modelled(stream_i[used], stream_q[used], polynomial, gain)
                    else:
                        z_i, z_q = observe(stream_i[used], stream_q[used], 0.6 * image, 0.8 * image,
                                           gain[0] / (1 + image), gain[1] / (1 + image))
                    rows.append((lag, stream_i, stream_q, used, z_i, z_q))
    true_lag = np.array([r[0] for r in rows])
    x_i = np.stack([r[1][r[3][:, None] + r[0] - LAGS[None, :]].T for r in rows])
    x_q = np.stack([r[2][r[3][:, None] + r[0] - LAGS[None, :]].T for r in rows])
    return true_lag, x_i, x_q, np.stack([r[4] for r in rows]), np.stack([r[5] for r in rows])


def tone_windows(count, level, frequency, gain, image, seed):
    draw = np.random.default_rng(seed)
    true_lag = draw.integers(-3, 4, count)
    used = draw.integers(0, 1 << 20, count)[:, None] + 16 * np.arange(32)[None, :]
    start = draw.uniform(0, 2 * np.pi, count)
    reference = used[:, None, :] + true_lag[:, None, None] - LAGS[None, :, None]
    x_i, x_q = polar_sample(np.full(reference.shape, level), 2 * np.pi * frequency * reference + start[:, None, None])
    f_i, f_q = polar_sample(np.full(used.shape, level), 2 * np.pi * frequency * used + start[:, None])
    turn = gain * np.exp(2j * np.pi * draw.random(count))[:, None]
    z_i, z_q = observe(f_i, f_q, image, 0.0, turn.real, turn.imag)
    return true_lag, x_i, x_q, z_i, z_q


# Complex noise band-limited to a share of the sample rate, on a carrier of 0.21 rad a sample.
def narrowband_windows(count, share, seed):
    draw = np.random.default_rng(seed)
    true_lag = draw.integers(-3, 4, count)
    length = 1024
    noise = draw.normal(size=(count, length)) + 1j * draw.normal(size=(count, length))
    kept = np.abs(np.fft.fftfreq(length)) <= share / 2
    signal = np.fft.ifft(np.fft.fft(noise, axis=1) * kept, axis=1)
    signal *= 6400.0 / np.sqrt((np.abs(signal) ** 2).mean(1, keepdims=True))
    signal *= np.exp(0.21j * np.arange(length))
    stream_i = np.clip(np.trunc(signal.real), -32768, 32767).astype(np.int64)
    stream_q = np.clip(np.trunc(signal.imag), -32768, 32767).astype(np.int64)
    used = np.broadcast_to(200 + 16 * np.arange(32), (count, 32))
    z_i, z_q = observe(np.take_along_axis(stream_i, used, 1), np.take_along_axis(stream_q, used, 1),
                       0.02, 0.0, 0.6, 0.2)
    return true_lag, *gather(stream_i, stream_q, used, true_lag), z_i, z_q


# STUDIES, ONE PER PROCESS
def study_image(image, turned, windows):
    true_lag, x_i, x_q, z_i, z_q = disk_windows(windows, image, turned, seed=int(100 * image) + 7 * turned + 1)
    sums = window_sums(x_i, x_q, z_i, z_q)
    outcome, lag, _, _ = decide(sums)
    exact, exact_lag = decide_exact(sums)
    return {
        'old': int((decide_release_2_3(x_i, x_q, z_i, z_q) != true_lag).sum()),
        'float': int((float_fit(x_i, x_q, z_i, z_q).argmax(1) - 4 != true_lag).sum()),
        'wrong': int(((outcome == 0) & (lag != true_lag)).sum()),
        'refused': int((outcome != 0).sum()),
        'exact_differs': int(((outcome == 0) != (exact == 0)).sum() + ((outcome == 0) & (lag != exact_lag)).sum()),
        'windows': windows,
    }


def study_captures(kind, scale, seeds, per_chain, image=None):
    true_lag, x_i, x_q, z_i, z_q = capture_windows(kind, range(1, seeds + 1), per_chain, scale,
                                                   seed=int(64 * scale) + int(10 * (image or 0)), image=image)
    sums = window_sums(x_i, x_q, z_i, z_q)
    outcome, lag, quotient, _ = decide(sums)
    taken = (outcome == 0).reshape(-1, 4)
    first = np.where(taken.any(1), taken.argmax(1), 4)
    decided_lag = np.where(first < 4, lag.reshape(-1, 4)[np.arange(len(first)), np.minimum(first, 3)], 99)
    capture_lag = true_lag.reshape(-1, 4)[:, 0]
    ratio = np.abs(sums['C_re'] + 1j * sums['C_im']) / sums['E']
    margins = exact_margins(sums)
    return {
        'captures': len(first), 'refused': int((first == 4).sum()), 'wrong': int(((first < 4) & (decided_lag != capture_lag)).sum()),
        'later': int(((first > 0) & (first < 4)).sum()), 'windows': len(outcome),
        'windows_refused': int((outcome != 0).sum()), 'windows_wrong': int(((outcome == 0) & (lag != true_lag)).sum()),
        'ratio': ratio, 'floor': int(sums['F'].min()), 'spread': float((sums['E'].max(1) / sums['E'].min(1)).max()),
        'relative': float((margins[:, 1] / margins[:, 0]).min()), 'absolute': float(margins[:, 1].min()),
        'headroom': float((margins[:, 1] / margins[:, 2]).min()),
        'largest_q': int(quotient.max()),
        'rms': 256 * np.sqrt(sums['F'].min() / 32),
        'fit_share': float(best_share(sums)[outcome == 0].min()) if (outcome == 0).any() else float('nan'),
        'wider': int((decide(sums, relative_shift=RELATIVE_SHIFT - 1)[0] != 0).sum()),
    }


def study_tones(level, windows):
    accepted = [0, 0]
    count = 0
    spread = []
    for gain, image in ((1.0, 2.0), (1.0, 1.0), (1.0, 0.0), (0.5, 0.5), (0.25, 0.0)):
        for frequency in (0.013, 0.1, 0.27, 0.33, 0.5):
            seed = int(level * 7 + gain * 100 + image * 10 + frequency * 1000)
            sums = window_sums(*tone_windows(windows, level, frequency, gain, image, seed)[1:])
            outcome, _, _, _ = decide(sums)
            clipped = level * 8 * (1 + image) * gain > 32767
            accepted[clipped] += int((outcome == 0).sum())
            count += windows
            margins = exact_margins({name: value[:1000] for name, value in sums.items()})
            if len(margins):
                spread.append((clipped, margins[:, 1].max(), (margins[:, 1] / margins[:, 2]).max(), len(margins), gain))
    return accepted, count, spread


def study_edges(kind, lag):
    true_lag, *window = capture_windows(kind, range(1, 21), 8, 0.5, seed=300 + lag, true_lags=[lag])
    sums = window_sums(*window)
    outcome, best, _, _ = decide(sums)
    taken = (outcome == 0).reshape(-1, 4)
    first = np.where(taken.any(1), taken.argmax(1), 4)
    decided = np.where(first < 4, best.reshape(-1, 4)[np.arange(len(first)), np.minimum(first, 3)], 99)
    interior = (outcome == 0) & (np.abs(best) <= 3)
    share = best_share(sums)
    return {'captures': len(first), 'edge': int((np.abs(decided) == 4).sum()), 'interior': int((np.abs(decided) <= 3).sum()),
            'refused': int((first == 4).sum()), 'windows': len(outcome), 'interior_windows': int(interior.sum()),
            'share_refused': int((outcome == 4).sum()),
            'interior_share': float(share[interior].min()) if interior.any() else float('nan'),
            'largest_share': float(share.max())}


def study_narrowband(share, windows):
    true_lag, *window = narrowband_windows(windows, share, seed=int(share * 1000))
    outcome, lag, _, _ = decide(window_sums(*window))
    return int((outcome == 0).sum()), int(((outcome == 0) & (lag != true_lag)).sum()), windows


# A capture of 4096 judges windows 0, 2, 4 and 6, taken as independent draws at the window rate.
def capture_estimate(rate):
    pairs_after = [pairs(4096, 2, sample) for sample in (974, 1998, 3022, 4046)]
    decided = 1 - (1 - rate) ** 4
    mean = sum(rate * (1 - rate) ** k * pairs_after[k] for k in range(4))
    return decided, mean


# The levels of test=est_errors at the lowest receiver gain, without an image.
def study_low_level(windows):
    true_lag, x_i, x_q, _, _ = disk_windows(windows, 0.0, False, seed=61)
    rows = np.arange(windows)
    gain = complex(*GAIN[0]) / 4
    z_i, z_q = observe(x_i[rows, true_lag + 4], x_q[rows, true_lag + 4], 0.0, 0.0, gain.real, gain.imag)
    sums = window_sums(x_i, x_q, z_i, z_q)
    outcome, lag, _, _ = decide(sums)
    rms = 256 * np.sqrt(sums['F'] / 32)
    return {'windows': windows, 'floor': int((outcome == 1).sum()), 'other': int((outcome > 1).sum()),
            'wrong': int(((outcome == 0) & (lag != true_lag)).sum()), 'rms_median': float(np.median(rms)),
            'below': int((rms < LOWEST_RMS).sum())}


# Nearly fixed phase: a sawtooth envelope of random period at one angle with Gaussian phase jitter,
# and an image h of random phase, the direct gain cut to 1 / (1 + h).
def fixed_phase_windows(count, seed, jitter, image, gain, slope):
    draw = np.random.default_rng(seed)
    true_lag = draw.integers(-3, 4, count)
    length = 560
    index = np.arange(length)
    period = draw.integers(20, 300, count)[:, None]
    level = 200 + (3000 * ((index[None, :] * slope) % period) / period).astype(int)
    phase = draw.uniform(0, 2 * np.pi, count)[:, None] + jitter * draw.standard_normal((count, length))
    stream_i, stream_q = polar_sample(level, phase)
    used = np.broadcast_to(16 + 16 * np.arange(32), (count, 32))
    direct = gain * np.exp(2j * np.pi * draw.random(count))[:, None] / (1 + image)
    turned = image * np.exp(2j * np.pi * draw.random(count))[:, None]
    z_i, z_q = observe(np.take_along_axis(stream_i, used, 1), np.take_along_axis(stream_q, used, 1),
                       turned.real, turned.imag, direct.real, direct.imag)
    return true_lag, *gather(stream_i, stream_q, used, true_lag), z_i, z_q


def study_mantissa(kind, scale, image, jitter=0.0):
    if kind == 'disk':
        true_lag, *window = disk_windows(2000, image, False, seed=900 + int(10 * image))
    elif kind == 'fixed':
        true_lag, *window = fixed_phase_windows(3000, 105 + int(10 * image), jitter, image, scale, 1)
    else:
        true_lag, *window = capture_windows(kind, range(1, 21), 8, scale, seed=500, image=image)
    sums = window_sums(*window)
    exact, exact_lag = decide_exact(sums)
    row = []
    for mantissa in (8, 10, 12, 13, 14, 16):
        outcome, lag, _, _ = decide(sums, mantissa)
        differs = ((outcome == 0) != (exact == 0)) | ((outcome == 0) & (lag != exact_lag))
        row.append((int(((outcome == 0) & (lag != true_lag)).sum()), int(differs.sum())))

    # Error of q_best and q_next against the exact fit, in shares of the best fit, on windows that
    # pass the feedback floor and the conditioning limit.
    outcome, lag, quotient, scale_shift = decide(sums)
    fitted = fitted_energy(sums)
    judged = (outcome != 1) & (outcome != 2)
    rows = np.arange(len(outcome))
    order = np.argsort(-fitted, 1)
    scaled = quotient * np.power(2.0, scale_shift)[:, None]
    error = sum(np.abs(scaled[rows, order[:, k]] - fitted[rows, order[:, k]]) for k in range(2)) / fitted[rows, order[:, 0]]
    bound = truncation_bound(sums, quotient)
    both = bound[rows, order[:, 0]] + bound[rows, order[:, 1]] * quotient[rows, order[:, 1]] / np.maximum(quotient[rows, order[:, 0]], 1)
    ratio = (np.abs(sums['C_re'] + 1j * sums['C_im']) / sums['E']).max(1)
    largest = float(error[judged].max()) if judged.any() else 0.0
    return (len(true_lag), int(((exact == 0) & (exact_lag != true_lag)).sum()), row, largest,
            float(both[judged].max()) if judged.any() else 0.0, int(judged.sum()),
            float(np.median(ratio[judged])) if judged.any() else 0.0,
            float(np.median(both[judged])) if judged.any() else 0.0)


# DERIVED FIGURES
def widths():
    # e^2 - |c|^2 with each part of c cut by under one unit below C / 2^sE and |C| <= E
    largest = (1 << 15) - 1
    lowest_divisor = int(np.ceil(2 * (1 + np.sqrt(2)) * largest + 3))
    step = 511 * 128
    cross = 32 * 2 * step
    energy = 32 * 2 * 511 * 511
    return [
        ('x\'_i, x\'_q', '-511 to 511', 10),
        ('A, B (each part)', f'-{cross:,} to {cross:,}', (cross).bit_length() + 1),
        ('E', f'0 to {energy:,}', energy.bit_length()),
        ('C_re', f'-{energy // 2:,} to {energy // 2:,}', (energy // 2).bit_length() + 1),
        ('C_im', f'-{energy:,} to {energy:,}, even', energy.bit_length() + 1),
        ('F', f'0 to {32 * 2 * 128 * 128:,}', (32 * 2 * 128 * 128).bit_length()),
        ('D', f'above -{lowest_divisor:,}, below 2^30', 32),
        ('P', '0 to 2^32', 33),
        ('T_re, T_im', '-2^31 to 2^31', 33),
        ('lead e_best', f'-2^{20 + 15} to 2^{30 + 15}', 47),
    ]


def decision_cycles():
    normalize = 9 + 2
    products = 17
    pipeline = 3
    divide = QUOTIENT_BITS + 1
    per_lag = max(products, divide)
    margin = 2 + pipeline + 1
    total = normalize + products + pipeline + 9 * per_lag + margin
    return normalize, products, divide, per_lag, total


def pairs(capture_len, spacing, decision_sample):
    return max(0, (capture_len - decision_sample + spacing - 1) // spacing)


# SELF-CHECK
def check_sets():
    draw = np.random.default_rng(11)
    cases = [disk_windows(300, image, turned, seed=40 + k) for k, (image, turned) in
             enumerate(((0.0, False), (1.5, False), (2.0, True)))]
    cases.append(capture_windows('sawtooth', range(1, 4), 4, 0.25, seed=41))
    cases.append(tone_windows(200, 1000, 0.1, 1.0, 0.0, seed=42))
    full_i = np.where(draw.random((50, 9, 32)) < 0.5, 32767, -32768)
    full_q = np.where(draw.random((50, 9, 32)) < 0.5, 32767, -32768)
    cases.append((np.zeros(50, int), full_i, full_q, full_i[:, 4], full_q[:, 4]))
    cases.append((np.zeros(20, int), full_i[:20], full_q[:20], np.zeros((20, 32), int), np.zeros((20, 32), int)))

    # References on the q axis alone, where D of the mantissas is negative.
    axis_q = draw.integers(2000, 30000, (50, 9, 32)) * np.where(draw.random((50, 9, 32)) < 0.5, 1, -1)
    cases.append((np.zeros(50, int), 0 * axis_q, axis_q, axis_q[:, 4] // 2, axis_q[:, 4] // 3))

    # Random traffic with the true lag beyond the edge, refused by the share floor.
    cases.append(capture_windows('workload', range(1, 3), 4, 0.5, seed=49, true_lags=[6]))
    return cases


def self_check(fault):
    failures = []
    cases = check_sets()
    for number, (true_lag, x_i, x_q, z_i, z_q) in enumerate(cases):
        sums = window_sums(x_i, x_q, z_i, z_q, fault)
        outcome, lag, quotient, _ = decide(sums, fault=fault)
        reference = window_sums(x_i, x_q, z_i, z_q)
        for window in range(len(outcome)):
            single = {name: [int(v) for v in reference[name][window]] for name in SUM_NAMES}
            single['F'] = int(reference['F'][window])
            expected = decide_one(single)
            if (outcome[window], lag[window], list(quotient[window])) != expected:
                failures.append(f'set {number} window {window}: model gives outcome {outcome[window]} lag {lag[window]}, '
                                f'the text gives {expected[0]} lag {expected[1]}, quotients differ at '
                                f'{[k - 4 for k in range(9) if quotient[window][k] != expected[2][k]]}')
                break

    # Easy windows against the floating fit, and an image twice the direct term.
    for image, turned, seed in ((0.0, False, 43), (2.0, True, 44)):
        true_lag, *window = disk_windows(500, image, turned, seed=seed)
        outcome, lag, _, _ = decide(window_sums(*window, fault), fault=fault)
        floating = float_fit(*window).argmax(1) - 4
        if not ((outcome == 0).all() and (lag == floating).all() and (floating == true_lag).all()):
            failures.append(f'image {image}: {int((outcome != 0).sum())} of 500 windows refused, '
                            f'{int((lag != floating).sum())} differ from the floating fit')
    for line in failures:
        print('FAIL', line)
    print('self-check', 'failed' if failures else 'passed', f'({len(cases) + 2} sets)')
    return 1 if failures else 0


# VECTORS
# One window a line for a second model: the references of lags -4 to +4 and the feedback as
# (i, q), then the outcome, the best lag and q_L. The sets are the self-check's, with tones
# refused by the margin, narrowband windows near it, a sawtooth at 1/16 under the floor and
# real references that the conditioning limit refuses.
def write_vectors(path):
    cases = check_sets()
    cases.append(tone_windows(200, 100, 0.1, 1.0, 2.0, seed=45))
    cases.append(narrowband_windows(200, 0.02, seed=46))
    cases.append(capture_windows('sawtooth', range(1, 3), 4, 0.0625, seed=47))
    true_lag, x_i, x_q, z_i, z_q = disk_windows(100, 0.5, False, seed=48)
    cases.append((true_lag, x_i, x_q * 0, z_i, z_q * 0))
    count = 0
    with open(path, 'w') as out:
        for true_lag, x_i, x_q, z_i, z_q in cases:
            sums = window_sums(x_i, x_q, z_i, z_q)
            outcome, lag, quotient, _ = decide(sums)
            for window in range(len(outcome)):
                fields = np.stack([x_i[window], x_q[window]], -1).transpose(1, 0, 2).ravel().tolist()
                fields += np.stack([z_i[window], z_q[window]], -1).ravel().tolist()
                fields += [int(outcome[window]), int(lag[window])] + quotient[window].tolist()
                out.write(' '.join(str(int(v)) for v in fields) + '\n')
                count += 1
    print(f'{count} windows written to {path}')
    return 0


# TABLES
def print_tables(args):
    images = (0.0, 0.5, 1.0, 1.25, 1.5, 2.0)
    scales = (1.0, 0.5, 0.25, 0.125, 0.0625)
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        image_jobs = {(i, t): pool.submit(study_image, i, t, args.windows) for i in images for t in (False, True)}
        capture_jobs = {(k, s): pool.submit(study_captures, k, s, args.seeds, 8) for k in ('sawtooth', 'workload') for s in scales}
        large_jobs = {s: pool.submit(study_captures, 'sawtooth', s, args.seeds, 8, 1.5) for s in (1.0, 0.5)}
        tone_jobs = [pool.submit(study_tones, level, args.tone_windows) for level in (100, 150, 300, 1000, 2000, 3800)]
        edge_lags = (-4, 4, -5, 5, -6, 6, -7, 7, -8, 8)
        edge_jobs = {(k, lag): pool.submit(study_edges, k, lag) for k in ('sawtooth', 'workload') for lag in edge_lags}
        low_job = pool.submit(study_low_level, 2000)
        band_jobs = {share: pool.submit(study_narrowband, share, 600) for share in (0.25, 0.083, 0.04, 0.03, 0.02, 0.017)}
        mantissa_jobs = [('sawtooth, gain 1/4', pool.submit(study_mantissa, 'sawtooth', 0.25, None)),
                         ('sawtooth, gain 1', pool.submit(study_mantissa, 'sawtooth', 1.0, None)),
                         ('sawtooth, h = 1.5, 1/2', pool.submit(study_mantissa, 'sawtooth', 0.5, 1.5)),
                         ('workload, gain 1/4', pool.submit(study_mantissa, 'workload', 0.25, None)),
                         ('est_errors levels, h = 2', pool.submit(study_mantissa, 'disk', 0, 2.0)),
                         ('fixed phase, h = 2, 0.15', pool.submit(study_mantissa, 'fixed', 1.0, 2.0, 0.15)),
                         ('fixed phase, h = 1, 0.3', pool.submit(study_mantissa, 'fixed', 0.6, 1.0, 0.3)),
                         ('fixed phase, h = 1, 0.2', pool.submit(study_mantissa, 'fixed', 0.3, 1.0, 0.2))]

        print('Image h against the direct term (levels 10 to 1500, random phases, gain 1), windows:', args.windows)
        print(f'{"h":>6s}  {"h":9s} {"2.3 missed":>10s} {"float fit":>10s} {"fit wrong":>10s} {"refused":>8s} {"not exact":>10s}')
        for image in images:
            for turned in (False, True):
                r = image_jobs[(image, turned)].result()
                print(f'{image:6.2f}  {"x (0.6, 0.8)" if turned else "real":9s} {r["old"]:10d} {r["float"]:10d} {r["wrong"]:10d} {r["refused"]:8d} {r["exact_differs"]:10d}', flush=True)

        print('\nModelled image of -29 to -32 dBc, both chains\' receiver gains scaled, windows 0, 2, 4, 6 a capture')
        print(f'{"traffic":13s} {"gain":>6s} {"captures":>9s} {"refused":>8s} {"wrong":>6s} {"later":>6s} {"windows":>8s} '
              f'{"refused":>8s} {"wrong":>6s} {"F min":>7s} {"rms min":>8s} {"margin":>7s} {"lead":>8s} {"x needed":>9s} '
              f'{"fit share":>9s} {"2^-10":>6s}')
        ratios = {}
        rows = [(kind, scale, capture_jobs[(kind, scale)]) for kind in ('sawtooth', 'workload') for scale in scales]
        rows += [('sawtooth h 1.5', scale, job) for scale, job in large_jobs.items()]
        for kind, scale, job in rows:
            r = job.result()
            ratios.setdefault(kind, []).append(r['ratio'])
            print(f'{kind:13s} {scale:6.4g} {r["captures"]:9d} {r["refused"]:8d} {r["wrong"]:6d} {r["later"]:6d} {r["windows"]:8d} '
                  f'{r["windows_refused"]:8d} {r["windows_wrong"]:6d} {r["floor"]:7d} {r["rms"]:8.0f} {r["absolute"]:7.1f} {r["relative"]:8.5f} '
                  f'{r["headroom"]:9.2f} {r["fit_share"]:9.4f} {r["wider"]:6d}', flush=True)
        print('rms min: rms of z over the weakest window in LSB; margin and lead: smallest exact lead of the true lag over the next, '
              'in z\'^2 and of the fit; x needed: smallest lead over the refusal margin; fit share: smallest share of F that a '
              'decided window\'s best fit explains; 2^-10: windows refused with that relative margin')
        low = low_job.result()
        print(f'test=est_errors levels at direct gain 0.15, no image: {low["below"]} of {low["windows"]} windows below an rms of '
              f'{LOWEST_RMS} (median {low["rms_median"]:.0f}), refused by the feedback floor {low["floor"]}, otherwise '
              f'{low["other"]}, wrong {low["wrong"]}')
        spreads = [capture_jobs[(k, s)].result()['spread'] for k in ('sawtooth', 'workload') for s in scales]
        largest_q = max(capture_jobs[(k, s)].result()['largest_q'] for k in ('sawtooth', 'workload') for s in scales)

        tone_results = [job.result() for job in tone_jobs]
        accepted = [sum(r[0][k] for r in tone_results) for k in range(2)]
        count = sum(r[1] for r in tone_results)
        tone_spread = [s for r in tone_results for s in r[2]]
        clean = [s for s in tone_spread if not s[0]]
        clipped = [s for s in tone_spread if s[0]]
        print(f'\nSingle tones (levels 100 to 3800, gains 1/4 to 1, images 0 to 2, 5 frequencies): windows accepted '
              f'{accepted[0]} unclipped, {accepted[1]} with clipped feedback, of {count}')
        print(f'exact fits of the first {sum(s[3] for s in tone_spread)} windows with nine proper fits; '
              f'largest lead of one lag over the next: {max(s[1] for s in clean):.2f} unclipped, '
              f'{max(s[1] for s in clipped):.1f} clipped, {max(s[1] for s in clean if s[4] < 1):.2f} at gains 1/4 and 1/2; '
              f'largest share of the refusal margin: {max(s[2] for s in clean):.2f} unclipped, {max(s[2] for s in clipped):.2f} clipped')

        print('\nTrue lag at or beyond the edge (gain 1/2, 320 captures and 1,280 windows each)')
        print(f'{"traffic":9s} {"T":>3s} {"edge":>5s} {"interior":>9s} {"refused":>8s} {"windows":>8s} {"share":>6s} '
              f'{"smallest":>9s} {"largest":>8s}')
        for kind in ('sawtooth', 'workload'):
            for lag in edge_lags:
                e = edge_jobs[(kind, lag)].result()
                print(f'{kind:9s} {lag:+3d} {e["edge"]:5d} {e["interior"]:9d} {e["refused"]:8d} {e["interior_windows"]:8d} '
                      f'{e["share_refused"]:6d} {e["interior_share"]:9.3f} {e["largest_share"]:8.3f}')
        print('edge, interior, refused: captures by outcome; windows: windows decided on an interior lag; share: windows '
              'refused by the share floor; smallest: smallest fit share of an interior decision; largest: largest fit share')

        print('\nBand-limited noise on a carrier, share of the sample rate: windows accepted, wrong, of; '
              'captures of 4096 that decide and their mean pairs (an estimate from the window rate)')
        for share in band_jobs:
            r = band_jobs[share].result()
            decided, mean = capture_estimate(r[0] / r[2])
            print(f'{share:.3f}: {r[0]:4d} {r[1]:2d} {r[2]:4d}   captures decided {decided:.3f}, mean pairs {mean:6.0f}')

        print('\nMantissa width against the exact comparison: wrong lags / windows that differ from exact')
        print(f'{"case":26s} {"windows":>7s} {"exact":>6s} ' + ' '.join(f'{f"M = {m}":>10s}' for m in (8, 10, 12, 13, 14, 16))
              + f' {"judged":>7s} {"|C|/E":>6s} {"error":>8s} {"bound":>8s} {"median":>8s}')
        for name, job in mantissa_jobs:
            count, exact_wrong, row, error, bound, judged, ratio, median = job.result()
            print(f'{name:26s} {count:7d} {exact_wrong:6d} ' + ' '.join(f'{f"{w} / {d}":>10s}' for w, d in row)
                  + f' {judged:7d} {ratio:6.3f} {error:8.2e} {bound:8.2e} {median:8.2e}', flush=True)
        print('at 16 bits, on windows past the floor and the conditioning limit: median of the window\'s largest |C|/E, '
              f'largest error of q_best and q_next against the exact fit, largest and median first-order bound, in shares '
              f'of the best fit (2^-11 = {2.0 ** -11:.2e})')

    print('\nDerived figures')
    for kind in ('sawtooth', 'workload'):
        ratio = np.concatenate([r.max(1) for r in ratios[kind][:5]])
        print(f'largest |C| / E of a {kind} window: median {np.median(ratio):.3f}, 99th percentile {np.percentile(ratio, 99):.3f}, '
              f'largest {ratio.max():.3f}, above 0.9 in {int((ratio > 0.9).sum())} of {len(ratio)} windows')
    spreads += [job.result()['spread'] for job in large_jobs.values()]
    print(f'largest E_max / E_min of a window: {max(spreads):.2f}; largest quotient: {largest_q:,} (saturation at {(1 << QUOTIENT_BITS) - 1:,})')
    for name, span, bits in widths():
        print(f'width {name:18s} {span:32s} {bits} bits')
    normalize, products, divide, per_lag, total = decision_cycles()
    print(f'decision: {normalize} cycles of exponents, {products} products and {divide} divider cycles a lag, '
          f'{per_lag} cycles a lag overlapped, {total} cycles in all, held to 452')
    for window, sample in ((0, 974), (2, 1998), (4, 3022), (6, 4046)):
        print(f'decision on window {window} at sample {sample}: {pairs(4096, 2, sample)} pairs at CAPTURE_LEN 4096, PAIR_SPACING 2')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--windows', type=int, default=5000, help='windows per image case')
    parser.add_argument('--seeds', type=int, default=80, help='sawtooth seeds per gain, 16 captures each')
    parser.add_argument('--tone-windows', type=int, default=4000)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--self-check', action='store_true')
    parser.add_argument('--fault', choices=('cut-reference', 'without-image', 'unsigned-divisor'),
                        help='run the self-check on a model with this fault, which must fail')
    parser.add_argument('--vectors', metavar='FILE', help='write the check windows with their decisions to FILE')
    args = parser.parse_args()
    if args.vectors:
        sys.exit(write_vectors(args.vectors))
    if args.self_check or args.fault:
        sys.exit(self_check(args.fault))
    print_tables(args)


if __name__ == '__main__':
    main()
