#!/usr/bin/env python3
"""FFT to FEC chain model"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fec_model
import fft_model

FFT = "fft_small"
FEC = "fec_small"

# Every fourth FEC frame comes from random full-scale FFT input, which
# decodes to nothing in particular but reaches the saturation paths.
RANDOM_EVERY = 4

# Runs with a reset of one side, two of the FFT and one of the FEC, and their
# codeblocks: three before the reset and six after it
RESET_RUNS = 3
RESET_CODEBLOCKS = 9

# A QPSK amplitude that keeps N times the inverse transform within 16 bits
AMPLITUDE = 2800


def to_signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def input_frame(link_words, log2n):
    """FFT input whose output, in output order, is the given link words."""
    n = 1 << log2n
    spectrum = np.zeros(n, dtype=complex)
    for j in range(n):
        sample = (link_words[j // 2] >> (32 * (j % 2))) & 0xFFFFFFFF
        value = complex(to_signed(sample), to_signed(sample >> 16))
        spectrum[fft_model.bit_reverse(j, log2n)] = value

    # output k is X[k] / N, so the input is N times the inverse transform
    signal = np.fft.ifft(spectrum) * n
    words = []
    for value in signal:
        re = fft_model.saturate(int(round(value.real)), 16)
        im = fft_model.saturate(int(round(value.imag)), 16)
        words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
    return words


def link_frame(samples, config):
    """Link words that the FFT sends for one input frame."""
    result = fft_model.transform(samples, config["log2n"], config["width"], config["twiddle_width"])
    packed = [fft_model.pack_output(sample, config["width"]) for sample in result]
    return [(packed[j + 1] << 32) | packed[j] for j in range(0, len(packed), 2)]


def make_lane(decoder, config, fec_frames, rng):
    log2n = config["log2n"]
    n = 1 << log2n
    fft_words = n // 2
    if decoder.frame_words % fft_words:
        raise ValueError("an FEC frame is not a whole number of FFT frames")

    samples, stream, sofs, wanted = [], [], [], []
    for frame in range(fec_frames):
        info = [int(b) for b in rng.integers(0, 2, decoder.info_bits)]
        coded = decoder.transmit(info, AMPLITUDE, 0, rng)
        for first in range(0, decoder.frame_words, fft_words):
            if frame % RANDOM_EVERY == RANDOM_EVERY - 1:
                inputs = [int(w) for w in rng.integers(0, 1 << 32, n, dtype=np.uint64)]
            else:
                inputs = input_frame(coded[first:first + fft_words], log2n)
            samples += inputs
            words = link_frame(inputs, config)
            stream += words
            sofs += [1] + [0] * (len(words) - 1)
        wanted.append(None if frame % RANDOM_EVERY == RANDOM_EVERY - 1
                      else fec_model.pack_info(decoder, info))

    # frame the FFT's words as the FEC does and decode them
    expected = []
    own = 0
    starts = fec_model.frame_starts(sofs, decoder.frame_words)
    for index, start in enumerate(starts):
        result = decoder.decode(stream[start:start + decoder.frame_words])
        expected += result
        own += result == wanted[index]
    return samples, expected, len(starts), own, sum(w is not None for w in wanted)


def make_reset_set(decoder, config, codeblocks, rng):
    """Clean codeblocks for the reset runs, each decoded on its own."""
    log2n = config["log2n"]
    fft_words = (1 << log2n) // 2
    samples, blocks, expected = [], [], []
    failures = 0
    for _ in range(codeblocks):
        info = [int(b) for b in rng.integers(0, 2, decoder.info_bits)]
        coded = decoder.transmit(info, AMPLITUDE, 0, rng)
        block = []
        for first in range(0, decoder.frame_words, fft_words):
            inputs = input_frame(coded[first:first + fft_words], log2n)
            samples += inputs
            block += link_frame(inputs, config)
        blocks.append(block)
        expected.append(decoder.decode(block))
        failures += expected[-1] != fec_model.pack_info(decoder, info)

    # A checker that matches frames to codeblocks must be able to tell them
    # apart, also from a frame that an FEC out of step by one to three FFT
    # frames takes across two of them.
    straddling = [decoder.decode(blocks[k][shift:] + blocks[k + 1][:shift])
                  for k in range(codeblocks - 1)
                  for shift in range(fft_words, decoder.frame_words, fft_words)]
    keys = [tuple(result) for result in expected]
    failures += len(set(keys)) != len(keys)
    failures += sum(tuple(result) in keys for result in straddling)
    return samples, [word for result in expected for word in result], failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--fec-frames", type=int, default=32)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()

    config = fft_model.CONFIGS[FFT]
    decoder = fec_model.Decoder(**fec_model.CONFIGS[FEC])
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    header = f"// Generated by tests/models/chain_model.py, seed {args.seed}\n"
    failures = 0

    for lane in range(2):
        samples, expected, framed, own, structured = make_lane(decoder, config,
                                                               args.fec_frames, rng)
        with open(os.path.join(args.out, f"lane{lane}_input.hex"), "w") as handle:
            handle.write(header)
            handle.writelines(f"{word:08x}\n" for word in samples)
        with open(os.path.join(args.out, f"lane{lane}_expected.hex"), "w") as handle:
            handle.write(header)
            handle.writelines(f"{word:04x}\n" for word in expected)
        print(f"chain model: lane {lane}, {len(samples) >> config['log2n']} FFT frames, "
              f"{framed} FEC frames, {own} of {structured} built from data decode to it")

        # every FFT word belongs to a frame, and the coded frames survive the FFT
        if framed != args.fec_frames or own != structured:
            print(f"chain model: FAIL, lane {lane} does not frame or decode as built",
                  file=sys.stderr)
            failures += 1

    # Clean codeblocks for the runs with one side reset, from a generator of
    # their own so that the vectors above stay as they were
    reset_rng = np.random.default_rng([args.seed, 1])
    reset_codeblocks = RESET_RUNS * RESET_CODEBLOCKS
    for lane in range(2):
        reset_samples, reset_expected, bad = make_reset_set(decoder, config, reset_codeblocks,
                                                            reset_rng)
        with open(os.path.join(args.out, f"lane{lane}_reset_input.hex"), "w") as handle:
            handle.write(header)
            handle.writelines(f"{word:08x}\n" for word in reset_samples)
        with open(os.path.join(args.out, f"lane{lane}_reset_expected.hex"), "w") as handle:
            handle.write(header)
            handle.writelines(f"{word:04x}\n" for word in reset_expected)
        print(f"chain model: lane {lane}, {reset_codeblocks} clean codeblocks for the reset runs")
        if bad:
            print(f"chain model: FAIL, lane {lane} has reset codeblocks that do not decode to "
                  f"their data, repeat or decode like a straddling frame", file=sys.stderr)
            failures += 1

    with open(os.path.join(args.out, "chain_vectors.vh"), "w") as handle:
        handle.write(header)
        handle.write(f"`define CHAIN_LOG2N {config['log2n']}\n")
        handle.write(f"`define CHAIN_SAMPLES {len(samples)}\n")
        handle.write(f"`define CHAIN_FEC_FRAMES {args.fec_frames}\n")
        handle.write(f"`define CHAIN_FRAME_WORDS {decoder.frame_words}\n")
        handle.write(f"`define CHAIN_OUT_WORDS {decoder.out_words}\n")
        handle.write(f"`define CHAIN_RESET_RUNS {RESET_RUNS}\n")
        handle.write(f"`define CHAIN_RESET_CODEBLOCKS {RESET_CODEBLOCKS}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
