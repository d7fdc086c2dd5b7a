#!/usr/bin/env python3
import argparse
import math
import random

MASK64 = (1 << 64) - 1
IMAGE = [([0.030, -0.020, 0.015], [-0.020, 0.025, 0.010]),
         ([-0.025, 0.020, -0.010], [0.015, 0.010, 0.020])]
GAIN = [(0.5266, 0.2877), (0.7, -0.2)]


# STIMULUS
# The sawtooth follows test=lag_image and the random levels the workload. The feedback is
# g (y + h(u) conj(y)), with the image of one chain scaled to -25 to -35 dBc at its largest.
def ramp_random(seed, chain, edge, stream):
    value = (((edge & 0xFFFFFFFF) << 32) | seed) ^ ((stream << 56) & MASK64) ^ ((chain << 60) & MASK64)
    value = ((value ^ (value >> 33)) * 0xFF51AFD7ED558CCD) & MASK64
    value = ((value ^ (value >> 33)) * 0xC4CEB9FE1A85EC53) & MASK64
    return (value ^ (value >> 33)) & 0xFFFFFFFF


def polar_sample(level, phase):
    radius = (level + 0.5) * 8.0
    i = max(-32768, min(32767, int(radius * math.cos(phase))))
    q = max(-32768, min(32767, int(radius * math.sin(phase))))
    return i, q


def sawtooth(seed, chain, count):
    phase = 0.0
    samples = []
    for edge in range(count):
        level = 250 + 3520 * (edge % 256) // 256 + ramp_random(seed, chain, edge, 0) % 51
        phase += 0.05 + 0.3 * (ramp_random(seed, chain, edge, 1) % 1000) / 1000.0
        samples.append(polar_sample(level, phase))
    return samples


def workload(seed, chain, count):
    draw = random.Random(7 * seed + chain)
    return [polar_sample(draw.randrange(3901), draw.randrange(65536) * 2 * math.pi / 65536)
            for _ in range(count)]


def isqrt13(value):
    root = 0
    for bit in range(12, -1, -1):
        if (root | (1 << bit)) ** 2 <= value:
            root |= 1 << bit
    return root


def largest_image(chain):
    re, im = IMAGE[chain]
    return max(abs(complex(re[0] + u * (re[1] + u * re[2]), im[0] + u * (im[1] + u * im[2])))
               for u in (level / 4096.0 for level in range(250, 3821)))


LARGEST = [largest_image(chain) for chain in range(2)]


def image_polynomial(chain, dbc):
    re, im = IMAGE[chain]
    scale = 10 ** (dbc / 20) / LARGEST[chain]
    return [c * scale for c in re], [c * scale for c in im]


def observe(sample, image, gain):
    i, q = sample
    u = (isqrt13(min(i * i + q * q, (1 << 30) - 1) >> 6) & 0xFFF) / 4096.0
    re, im = image
    h_re = re[0] + u * (re[1] + u * re[2])
    h_im = im[0] + u * (im[1] + u * im[2])
    t_re = h_re * i + h_im * q + i
    t_im = h_im * i - h_re * q + q
    z_i = math.floor(gain[0] * t_re - gain[1] * t_im + 0.5)
    z_q = math.floor(gain[0] * t_im + gain[1] * t_re + 0.5)
    return max(-32768, min(32767, z_i)), max(-32768, min(32767, z_q))


# MODEL ARITHMETIC
def magnitude(sample):
    i, q = (abs(v) for v in sample)
    x, y = (i, q) if i > q else (q, i)
    for s in range(1, 5):
        if y >= 0:
            x, y = x + (y >> s), y - (x >> s)
        else:
            x, y = x - (y >> s), y + (x >> s)
    return x >> 6


def best_of(score, energy):
    # Lowest lag on a tie, compared by cross-multiplication as in the RTL.
    best = 0
    for k in range(1, 9):
        if score[k] * energy[best] > score[best] * energy[k]:
            best = k
    return best - 4


def metric_1_0(window):
    corr = [sum(w['ax'][k] * w['az'] for w in window) for k in range(9)]
    energy = [sum(w['ax'][k] ** 2 for w in window) for k in range(9)]
    return best_of([c * c for c in corr], energy)


def metric_complex(reference_shift, feedback_shift, rounded=False):
    half = (1 << feedback_shift >> 1) if rounded else 0
    top = (1 << (15 - feedback_shift)) - 1

    def cut(v):
        return min((v + half) >> feedback_shift, top)

    def metric(window):
        score = []
        for k in range(9):
            real = imag = 0
            for w in window:
                x_i, x_q = (v >> reference_shift for v in w['x'][k])
                z_i, z_q = (cut(v) for v in w['z'])
                real += x_i * z_i + x_q * z_q
                imag += x_i * z_q - x_q * z_i
            score.append(real * real + imag * imag)
        return best_of(score, [sum(w['ax'][k] ** 2 for w in window) for k in range(9)])
    return metric


def metric_pearson(window):
    n = len(window)
    score = []
    for k in range(9):
        sx = sum(w['ax'][k] for w in window)
        sz = sum(w['az'] for w in window)
        c = sum(w['ax'][k] * w['az'] for w in window) - sx * sz / n
        e = sum(w['ax'][k] ** 2 for w in window) - sx * sx / n
        score.append(c * abs(c) / e if e > 0 else -math.inf)
    return score.index(max(score)) - 4


def metric_log(logarithm):
    def metric(window):
        spread = []
        for k in range(9):
            d = [logarithm(w['az']) - logarithm(w['ax'][k]) for w in window]
            spread.append(sum(v * v for v in d) - sum(d) ** 2 / len(d))
        return spread.index(min(spread)) - 4
    return metric


def exact_log(a):
    return math.log2(max(a, 1))


def mitchell_log(a):
    a = max(a, 1)
    e = a.bit_length() - 1
    return e + (a - (1 << e)) / (1 << e)


def metric_float_magnitude(window):
    score = []
    for k in range(9):
        c = sum(abs(complex(*w['x'][k])) * abs(complex(*w['z'])) for w in window)
        e = sum(abs(complex(*w['x'][k])) ** 2 for w in window)
        score.append(c * c / e)
    return score.index(max(score)) - 4


# CAPTURES
def captures(kind, seeds, per_chain, gain_scale=1.0, image=True, jitter=True):
    for seed in seeds:
        draw = random.Random(1000 + seed)
        for chain in range(2):
            count = 600 + 1100 * per_chain + 600
            x = sawtooth(seed, chain, count) if kind == 'sawtooth' else workload(seed, chain, count)
            if not jitter:
                x = [polar_sample(250 + 3520 * (e % 256) // 256, math.atan2(q, i)) for e, (i, q) in enumerate(x)]
            gain = tuple(g * gain_scale for g in GAIN[chain])
            for s in range(per_chain):
                true_lag = (3 * seed + 5 * chain + s) % 7 - 3
                dbc = -25.0 - 10.0 * draw.random()
                polynomial = image_polynomial(chain, dbc if image else -300.0)
                first = 600 + 1100 * s + draw.randrange(256)
                yield true_lag, first, x, polynomial, gain


def windows(kind, seeds, per_chain, stride=16, count=32, pairs=False, **options):
    for true_lag, first, x, polynomial, gain in captures(kind, seeds, per_chain, **options):
        used = [first + stride * j for j in range(count)]
        if pairs:
            used = sorted(used + [m + 1 for m in used])
        window = []
        for m in used:
            z = observe(x[m], polynomial, gain)
            references = [x[m + true_lag + 4 - k] for k in range(9)]
            window.append({'z': z, 'az': magnitude(z), 'x': references,
                           'ax': [magnitude(r) for r in references]})
        yield true_lag, window


# The random levels of 10 to 1500 in random phases of test=est_errors, with a constant real
# image h and gain 1, so that the image can match or exceed the direct term.
def disk_windows(image, trials, seed=1):
    draw = random.Random(seed)
    for _ in range(trials):
        x = [polar_sample(draw.randrange(10, 1501), draw.randrange(65536) * 2 * math.pi / 65536)
             for _ in range(16 * 32 + 16)]
        true_lag = draw.randrange(-3, 4)
        window = []
        for m in range(8, 8 + 16 * 32, 16):
            z = observe(x[m], ([image, 0.0, 0.0], [0.0, 0.0, 0.0]), (1.0, 0.0))
            references = [x[m + true_lag + 4 - k] for k in range(9)]
            window.append({'z': z, 'az': magnitude(z), 'x': references,
                           'ax': [magnitude(r) for r in references]})
        yield true_lag, window


def image_ratio_rows(trials):
    print(f'{"image h, gain 1":16s} {"1.0: C^2/E":>12s} {"1.1: |C|^2/E":>13s}')
    for image in (0.0, 0.1, 0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 2.0):
        chosen = list(disk_windows(image, trials))
        counts = [misses(metric, chosen) for metric in (metric_1_0, metric_complex(6, 8, rounded=True))]
        print(f'{image:<16.2f} ' + ' '.join(f'{f"{c}/{len(chosen)}":>12s}' for c in counts), flush=True)


def misses(metric, sets):
    return sum(metric(window) != true_lag for true_lag, window in sets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seeds', type=int, default=80)
    parser.add_argument('--per-chain', type=int, default=8)
    parser.add_argument('--workload-seeds', type=int, default=20)
    parser.add_argument('--image-ratio', type=int, metavar='TRIALS',
                        help='misses against a strong constant image on the levels of test=est_errors')
    args = parser.parse_args()
    if args.image_ratio:
        image_ratio_rows(args.image_ratio)
        return
    gains = (1.0, 0.5, 0.25)
    cache = {}

    def sets(kind, scale, **options):
        key = (kind, scale, tuple(sorted(options.items())))
        if key not in cache:
            seeds = range(1, (args.seeds if kind == 'sawtooth' else args.workload_seeds) + 1)
            cache[key] = list(windows(kind, seeds, args.per_chain, gain_scale=scale, **options))
        return cache[key]

    def row(name, metric, kind='sawtooth', scales=gains, **options):
        counts = []
        for scale in gains:
            if scale in scales:
                chosen = sets(kind, scale, **options)
                counts.append(f'{misses(metric, chosen)}/{len(chosen)}')
            else:
                counts.append('-')
        print(f'{name:48s} {kind:9s} ' + '  '.join(f'{c:>9s}' for c in counts), flush=True)

    print(f'{"metric":48s} {"traffic":9s} {"gain 1":>9s}  {"1/2":>9s}  {"1/4":>9s}')
    row('1.0: C^2/E of magnitudes', metric_1_0)
    row('1.0: C^2/E of magnitudes', metric_1_0, kind='workload')
    row('1.0, without the image', metric_1_0, scales=(1.0,), image=False)
    row('1.0, without the jitter', metric_1_0, scales=(1.0,), jitter=False)
    row('1.0, without image or jitter', metric_1_0, scales=(1.0,), image=False, jitter=False)
    row('1.0 on unrounded magnitudes', metric_float_magnitude, scales=(1.0,))
    row('1.0 on every 8th sample, 64 a window', metric_1_0, stride=8, count=64)
    row('1.0 on both samples of a word, 64', metric_1_0, pairs=True)
    row('magnitudes less their means', metric_pearson)
    row('log2 of magnitudes, exact', metric_log(exact_log))
    row('log2 of magnitudes, piecewise linear', metric_log(mitchell_log))
    row('log2 exact, both samples of a word', metric_log(exact_log), pairs=True)
    row('|C|^2/E of 16-bit samples', metric_complex(0, 0))
    row('|C|^2/E, x cut to 10 bits, z rounded to 8', metric_complex(6, 8, rounded=True))
    row('|C|^2/E, x cut to 10 bits, z rounded to 8', metric_complex(6, 8, rounded=True), kind='workload')
    row('|C|^2/E, x cut to 10 bits, z cut to 8', metric_complex(6, 8))
    row('|C|^2/E, x cut to 10 bits, z cut to 9', metric_complex(6, 7))
    row('|C|^2/E, x cut to 9 bits, z cut to 9', metric_complex(7, 7))
    row('|C|^2/E, x cut to 10 bits, z rounded to 7', metric_complex(6, 9, rounded=True))


if __name__ == '__main__':
    main()
