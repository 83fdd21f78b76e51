#!/usr/bin/env python3
"""FFT partition reference model

Bit-exact frame model of the R2^2 SDF core in rtl/fft, and the vector
writer for the testbench.
"""

import argparse
import math
import os
import sys

import numpy as np

CONFIGS = {
    "fft_part": {"log2n": 6, "width": 16, "twiddle_width": 16, "block_frames": 4},
    "fft_small": {"log2n": 3, "width": 8, "twiddle_width": 8, "block_frames": 4},
}


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def halve(value, width):
    return saturate((value + 1) >> 1, width)


def twiddle(k, n, twiddle_width):
    # same double arithmetic as the RTL's elaboration-time functions
    scale = 1 << (twiddle_width - 2)
    angle = 2.0 * math.pi * k / n
    return (math.floor(math.cos(angle) * scale + 0.5),
            math.floor(-math.sin(angle) * scale + 0.5))


def rotate(sample, factor, width, twiddle_width):
    a, b = sample
    c, d = factor
    shift = twiddle_width - 2
    bias = 1 << (twiddle_width - 3)
    return (saturate((a * c - b * d + bias) >> shift, width),
            saturate((a * d + b * c + bias) >> shift, width))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_input(word, width):
    shift = 16 - width
    return (to_signed(word, 16) >> shift, to_signed(word >> 16, 16) >> shift)


def pack_output(sample, width):
    shift = 16 - width
    re, im = sample
    return (((im << shift) & 0xFFFF) << 16) | ((re << shift) & 0xFFFF)


def groups(log2n):
    """Stage groups: threes from the input, the rest in the last group."""
    sizes = [3] * (log2n // 3)
    if log2n % 3:
        sizes.append(log2n % 3)
    start = 0
    for size in sizes:
        yield start, size
        start += size


def butterfly(data, delay, turns, width):
    out = list(data)
    for block in range(0, len(data), 2 * delay):
        for i in range(delay):
            a_re, a_im = data[block + i]
            b_re, b_im = data[block + i + delay]
            out[block + i] = (halve(a_re + b_re, width), halve(a_im + b_im, width))
            d_re, d_im = a_re - b_re, a_im - b_im
            if turns and i >= delay // 2:
                d_re, d_im = d_im, -d_re
            out[block + i + delay] = (halve(d_re, width), halve(d_im, width))
    return out


def transform(words, log2n, width, twiddle_width):
    """Return the output frame, in pipeline order, for one input frame."""
    n = 1 << log2n
    unit = 1 << (twiddle_width - 2)
    half_root = twiddle(n // 8, n, twiddle_width)[0] if n >= 8 else 0
    eighths = [(unit, 0), (half_root, -half_root), (0, -unit), (-half_root, -half_root)]
    data = [unpack_input(word, width) for word in words]
    for start, size in groups(log2n):
        log2block = log2n - start
        block_size = 1 << log2block
        for stage in range(start, start + size):
            delay = 1 << (log2n - 1 - stage)
            data = butterfly(data, delay, stage == start and size > 1, width)
            if size == 3 and stage == start + 1:
                for p in range(n):
                    q = p % block_size
                    h0 = (q >> (log2block - 1)) & 1
                    h1 = (q >> (log2block - 2)) & 1
                    c = (q >> (log2block - 3)) & 1
                    data[p] = rotate(data[p], eighths[c * (h0 + 2 * h1)], width, twiddle_width)
        if start + size < log2n:
            for p in range(n):
                q = p % block_size
                weight = sum(((q >> (log2block - 1 - i)) & 1) << i for i in range(size))
                exponent = (q % (block_size >> size)) * weight
                factor = twiddle(exponent * (n // block_size), n, twiddle_width)
                data[p] = rotate(data[p], factor, width, twiddle_width)
    return data


def bit_reverse(index, bits):
    return int(format(index, "0%db" % bits)[::-1], 2)


def check_against_float(words, result, log2n, width):
    """Largest error in output LSBs against numpy's FFT scaled by 1/N."""
    n = 1 << log2n
    x = np.array([complex(*unpack_input(w, width)) for w in words])
    reference = np.fft.fft(x) / n
    order = [bit_reverse(j, log2n) for j in range(n)]
    got = np.array([complex(*s) for s in result])
    return float(np.max(np.abs(got - reference[order])))


def make_frames(count, log2n, rng):
    n = 1 << log2n
    frames = []
    for index in range(count):
        kind = index % 6
        if kind == 0:
            re = rng.integers(-32768, 32768, n)
            im = rng.integers(-32768, 32768, n)
        elif kind == 1:
            bin_ = int(rng.integers(0, n))
            t = np.arange(n)
            re = np.round(30000 * np.cos(2 * np.pi * bin_ * t / n)).astype(int)
            im = np.round(30000 * np.sin(2 * np.pi * bin_ * t / n)).astype(int)
        elif kind == 2:
            re = np.zeros(n, dtype=int)
            im = np.zeros(n, dtype=int)
            re[int(rng.integers(0, n))] = 32767
            im[int(rng.integers(0, n))] = -32768
        elif kind == 3:
            # full-scale corners to reach the saturation paths
            re = rng.choice([-32768, 32767], n)
            im = rng.choice([-32768, 32767], n)
        elif kind == 4:
            re = rng.integers(-2000, 2000, n)
            im = rng.integers(-2000, 2000, n)
        else:
            re = np.full(n, -32768)
            im = np.full(n, 32767)
        frames.append([((int(i) & 0xFFFF) << 16) | (int(r) & 0xFFFF) for r, i in zip(re, im)])
    return frames


def self_test():
    """Check the model's arithmetic against numpy on moderate inputs."""
    rng = np.random.default_rng(1)
    failures = 0
    for top, config in CONFIGS.items():
        log2n, width = config["log2n"], config["width"]
        n = 1 << log2n
        worst = 0.0
        for _ in range(20):
            re = rng.integers(-16000, 16000, n)
            im = rng.integers(-16000, 16000, n)
            words = [((int(i) & 0xFFFF) << 16) | (int(r) & 0xFFFF) for r, i in zip(re, im)]
            result = transform(words, log2n, width, config["twiddle_width"])
            worst = max(worst, check_against_float(words, result, log2n, width))
        # Each stage rounds by at most half an LSB and each rotator adds
        # about one more, so log2(N) LSBs is a loose bound.
        bound = float(log2n)
        status = "ok" if worst <= bound else "FAIL"
        print("model self-test %s: worst error %.2f LSB, bound %.1f: %s" % (top, worst, bound, status))
        failures += status != "ok"
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top", choices=sorted(CONFIGS))
    parser.add_argument("outdir")
    parser.add_argument("--frames", type=int, default=16)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if not self_test():
        return 1

    config = CONFIGS[args.top]
    log2n, width = config["log2n"], config["width"]
    rng = np.random.default_rng(args.seed)
    frames = make_frames(args.frames, log2n, rng)

    os.makedirs(args.outdir, exist_ok=True)
    generated = "Generated by tests/models/fft_model.py for %s, seed %d" % (args.top, args.seed)
    with open(os.path.join(args.outdir, "input.hex"), "w") as stream:
        stream.write("// %s\n" % generated)
        for frame in frames:
            for word in frame:
                stream.write("%08x\n" % word)
    with open(os.path.join(args.outdir, "expected.hex"), "w") as stream:
        stream.write("// %s\n" % generated)
        for frame in frames:
            result = transform(frame, log2n, width, config["twiddle_width"])
            packed = [pack_output(sample, width) for sample in result]
            for j in range(0, len(packed), 2):
                stream.write("%016x\n" % ((packed[j + 1] << 32) | packed[j]))
    with open(os.path.join(args.outdir, "fft_vectors.vh"), "w") as stream:
        stream.write("// %s\n" % generated)
        stream.write("`define FFT_TOP %s\n" % args.top)
        stream.write("`define FFT_NAME \"%s\"\n" % args.top)
        stream.write("`define FFT_LOG2N %d\n" % log2n)
        stream.write("`define FFT_WIDTH %d\n" % width)
        stream.write("`define FFT_TWIDDLE_WIDTH %d\n" % config["twiddle_width"])
        stream.write("`define FFT_FRAMES %d\n" % args.frames)
        stream.write("`define FFT_BLOCK_FRAMES %d\n" % config["block_frames"])
        stream.write("`define FFT_SEED %d\n" % args.seed)
        stream.write("`define FFT_VECTORS \"%s\"\n" % os.path.abspath(args.outdir))
    print("model: wrote %d frames of %d samples for %s to %s" % (args.frames, 1 << log2n, args.top, args.outdir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
