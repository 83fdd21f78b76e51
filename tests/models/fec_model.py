#!/usr/bin/env python3
# FEC reference model
import argparse
import os
import sys

import numpy as np

CONFIGS = {
    "fec_part": dict(K=7, G0=0o171, G1=0o133, SOFT_BITS=3, SOFT_SHIFT=11,
                     FRAME_WORDS=128, INTERLEAVE_COLUMNS=8),
    "fec_small": dict(K=3, G0=0o7, G1=0o5, SOFT_BITS=3, SOFT_SHIFT=11,
                      FRAME_WORDS=16, INTERLEAVE_COLUMNS=4),
}

PARAM_ORDER = ["K", "G0", "G1", "SOFT_BITS", "SOFT_SHIFT", "FRAME_WORDS",
               "INTERLEAVE_COLUMNS", "OUT_WORDS"]


def clog2(value):
    return (value - 1).bit_length()


def parity(value):
    return bin(value).count("1") & 1


class Decoder:
    def __init__(self, K, G0, G1, SOFT_BITS, SOFT_SHIFT, FRAME_WORDS, INTERLEAVE_COLUMNS):
        self.K, self.G0, self.G1 = K, G0, G1
        self.soft_bits, self.soft_shift = SOFT_BITS, SOFT_SHIFT
        self.frame_words, self.columns = FRAME_WORDS, INTERLEAVE_COLUMNS
        self.rows = FRAME_WORDS // INTERLEAVE_COLUMNS
        self.states = 1 << (K - 1)
        self.steps = 2 * FRAME_WORDS
        self.info_bits = self.steps - (K - 1)
        self.out_words = (self.info_bits + 15) // 16
        self.bm_max = 2 * ((1 << SOFT_BITS) - 1)
        self.metric_start = 2 * self.bm_max
        self.metric_bits = clog2((K - 1) * self.bm_max + self.metric_start + 1) + 1

        # trellis, new state s has predecessors p0 and p0 + 1
        mask = self.states - 1
        new = np.arange(self.states)
        self.pred0 = (new << 1) & mask
        self.pred1 = self.pred0 | 1
        top = new >> (K - 2)
        reg0 = (top << (K - 1)) | self.pred0
        reg1 = reg0 | 1
        self.code0 = np.array([2 * parity(r & G1) + parity(r & G0) for r in reg0])
        self.code1 = np.array([2 * parity(r & G1) + parity(r & G0) for r in reg1])

    def params(self):
        return [self.K, self.G0, self.G1, self.soft_bits, self.soft_shift,
                self.frame_words, self.columns, self.out_words]

    # Receive side

    def link_position(self, index):
        return (index % self.columns) * self.rows + index // self.columns

    def demap(self, word):
        low, high = -(1 << (self.soft_bits - 1)), (1 << (self.soft_bits - 1)) - 1
        soft = []
        for part in range(4):
            value = (word >> (16 * part)) & 0xFFFF
            value -= (value & 0x8000) << 1
            soft.append(min(max(value >> self.soft_shift, low), high))
        return soft

    def branch_metrics(self, soft_a, soft_b):
        top = (1 << self.soft_bits) - 1
        cost_a = soft_a + (1 << (self.soft_bits - 1))
        cost_b = soft_b + (1 << (self.soft_bits - 1))
        return np.array([(top - cost_a) + (top - cost_b), cost_a + (top - cost_b),
                         (top - cost_a) + cost_b, cost_a + cost_b])

    def viterbi(self, pairs):
        modulus = 1 << self.metric_bits
        metrics = np.full(self.states, self.metric_start, dtype=np.int64)
        metrics[0] = 0
        exact = metrics.copy()
        decisions = []
        for soft_a, soft_b in pairs:
            bm = self.branch_metrics(soft_a, soft_b)
            candidate0 = (metrics[self.pred0] + bm[self.code0]) % modulus
            candidate1 = (metrics[self.pred1] + bm[self.code1]) % modulus
            pick1 = ((candidate1 - candidate0) % modulus) >> (self.metric_bits - 1)
            metrics = np.where(pick1 == 1, candidate1, candidate0)

            # check the modulo compare against exact metrics
            exact0 = exact[self.pred0] + bm[self.code0]
            exact1 = exact[self.pred1] + bm[self.code1]
            if not np.array_equal(pick1 == 1, exact1 < exact0):
                raise AssertionError("metric width too small for modulo compare")
            exact = np.minimum(exact0, exact1)
            decisions.append(pick1)

        # trace back from state 0, the frame ends with K-1 zero bits
        state = 0
        bits = [0] * self.steps
        for step in reversed(range(self.steps)):
            bits[step] = (state >> (self.K - 2)) & 1 if step < self.info_bits else 0
            state = ((state << 1) & (self.states - 1)) | int(decisions[step][state])
        return bits

    def decode(self, words):
        assert len(words) == self.frame_words
        soft = [self.demap(words[self.link_position(i)]) for i in range(self.frame_words)]
        pairs = []
        for s in soft:
            pairs += [(s[0], s[1]), (s[2], s[3])]
        bits = self.viterbi(pairs)
        return [sum(bits[16 * k + j] << j for j in range(16) if 16 * k + j < self.steps)
                for k in range(self.out_words)]

    # Transmit side, for stimulus

    def encode(self, info):
        state = 0
        coded = []
        for bit in list(info) + [0] * (self.K - 1):
            register = (bit << (self.K - 1)) | state
            coded.append((parity(register & self.G0), parity(register & self.G1)))
            state = register >> 1
        return coded

    def transmit(self, info, amplitude, sigma, rng):
        coded = self.encode(info)
        words = [0] * self.frame_words
        for i in range(self.frame_words):
            bits = coded[2 * i] + coded[2 * i + 1]
            word = 0
            for part, bit in enumerate(bits):
                value = amplitude * (-1 if bit else 1) + sigma * rng.standard_normal()
                value = int(min(max(round(value), -32768), 32767))
                word |= (value & 0xFFFF) << (16 * part)
            words[self.link_position(i)] = word
        return words


def pack_info(decoder, info):
    return [sum(info[16 * k + j] << j for j in range(16) if 16 * k + j < len(info))
            for k in range(decoder.out_words)]


def frame_starts(sofs, frame_words):
    """Frame starts by the link rule from before codeblock marks.

    A word with sof opens a frame when none is open, and the frame takes
    exactly frame_words words, sof or not. Words outside a frame are dropped.
    Only frames that the stream completes are listed. The chain model still
    marks every FFT frame and frames its stream this way, which gives the
    frames that link_frames gives when only codeblock starts are marked.
    """
    starts = []
    taken = 0
    for position, sof in enumerate(sofs):
        if taken == 0 and not sof:
            continue
        if taken == 0:
            start = position
        taken += 1
        if taken == frame_words:
            starts.append(start)
            taken = 0
    return starts


def link_frames(sofs, frame_words):
    """Frames that the FEC decodes from a word stream, and those it drops.

    Every word with sof opens a frame, and a frame still open then is
    dropped. Without sof a frame takes exactly frame_words words, and words
    outside a frame are dropped. Returns the start of every frame that the
    stream completes, with 1 when its sof dropped an open frame, and the start
    of every frame dropped.
    """
    starts, dropped = [], []
    taken = 0
    for position, sof in enumerate(sofs):
        if sof:
            if taken:
                dropped.append(start)
            reopened = int(taken > 0)
            start = position
            taken = 0
        elif taken == 0:
            continue
        taken += 1
        if taken == frame_words:
            starts.append((start, reopened))
            taken = 0
    return starts, dropped


# Frame kinds, with the codes that tb/fec_part_tb.v reads from kinds.hex
KIND_CODES = {"clean": 0, "noisy": 1, "heavy": 2, "random": 3, "saturated": 4,
              "long": 5, "junk": 6, "split": 7, "short": 8, "cut": 9, "cut_late": 10}

# The testbench resets the FEC inside a split frame, then the FFT after a cut
# frame and later after a cut_late frame, so the cycle offers them in that
# order. A split frame is a codeblock sent as four FFT frames, of which only
# the first is marked. Every short or cut frame is followed by a frame with
# its own sof, which drops the short frame and must decode whole.
KINDS = ["clean", "noisy", "split", "clean", "heavy", "short", "clean", "clean",
         "random", "split", "clean", "saturated", "clean", "noisy", "clean", "long",
         "junk", "cut", "clean", "clean", "short", "clean", "heavy", "clean",
         "split", "saturated", "noisy", "clean", "cut_late", "clean", "cut_late", "clean"]

SELF_DECODING = ("clean", "saturated", "long", "split")


def make_frame(decoder, kind, rng):
    width = decoder.frame_words
    slot = width + 8
    info = [int(b) for b in rng.integers(0, 2, decoder.info_bits)]
    amplitude = 20000 if kind == "saturated" else 5000
    sigma = {"noisy": 2500, "heavy": 5000}.get(kind, 0)
    words = decoder.transmit(info, amplitude, sigma, rng)
    if kind in ("random", "junk"):
        words = [int(w) for w in rng.integers(0, 1 << 63, width, dtype=np.uint64) * 2
                 + rng.integers(0, 2, width, dtype=np.uint64)]
    words += [int(w) for w in rng.integers(0, 1 << 62, slot - width)]

    sofs = [1] + [0] * (slot - 1)
    length = width
    if kind == "long":
        length = width + int(rng.integers(1, slot - width + 1))
    elif kind == "junk":
        length = int(rng.integers(1, width))
        sofs[0] = 0
    elif kind == "short":
        length = int(rng.integers(2, width - 1))
    elif kind == "cut":
        length = width // 3
    elif kind == "cut_late":
        length = width - 3
    return dict(kind=kind, info=info, words=words, sofs=sofs, length=length)


def generate(args):
    decoder = Decoder(**CONFIGS[args.wrapper])
    rng = np.random.default_rng(args.seed)
    width = decoder.frame_words
    slot = width + 8
    frames = [make_frame(decoder, KINDS[index % len(KINDS)], rng) for index in range(args.frames)]

    # lay the frames out as the link sends them
    stream = []
    for index, frame in enumerate(frames):
        stream += [(frame["sofs"][word], frame["words"][word], index, word)
                   for word in range(frame["length"])]

    # Decode every frame that the stream completes. A reset of either side
    # only closes frames, so the FEC can decode no others.
    sofs = [item[0] for item in stream]
    starts, dropped = link_frames(sofs, width)
    rows = [0xFFFF] * (len(frames) * slot)
    flags, expected = [], []
    for position, reopened in starts:
        _, _, index, word = stream[position]
        rows[index * slot + word] = len(flags)
        flags.append(reopened)
        expected += decoder.decode([item[1] for item in stream[position:position + width]])

    # check the frames that decode to their own data
    errors = 0
    own = 0
    for position in range(len(stream)):
        if sofs[position] and stream[position][3] != 0:
            errors += 1
            print(f"fec_model: sof inside source frame {stream[position][2]}", file=sys.stderr)
    for position, _ in starts:
        _, _, index, word = stream[position]
        frame = frames[index]
        if word != 0 or frame["kind"] not in SELF_DECODING:
            continue
        own += 1
        row = rows[index * slot]
        result = expected[row * decoder.out_words:(row + 1) * decoder.out_words]
        if result != pack_info(decoder, frame["info"]):
            errors += 1
            print(f"fec_model: frame {index} ({frame['kind']}) does not decode to its data",
                  file=sys.stderr)
    reopened = sum(flags)

    os.makedirs(args.out, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(f"// Generated by tests/models/fec_model.py for {args.wrapper}, seed {args.seed}\n")
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("params.hex", decoder.params() + [args.frames, slot, len(flags)], 8)
    write("words.hex", [w for frame in frames for w in frame["words"]], 16)
    write("sofs.hex", [s for frame in frames for s in frame["sofs"]], 1)
    write("lengths.hex", [frame["length"] for frame in frames], 4)
    write("kinds.hex", [KIND_CODES[frame["kind"]] for frame in frames], 2)
    write("rows.hex", rows, 4)
    write("flags.hex", flags, 1)
    write("expected.hex", expected, 4)

    counts = {}
    for frame in frames:
        counts[frame["kind"]] = counts.get(frame["kind"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"fec_model: {args.frames} frames for {args.wrapper} in {args.out} ({summary})")
    print(f"fec_model: K={decoder.K}, {decoder.states} states, {decoder.steps} steps, "
          f"{decoder.info_bits} data bits, {decoder.metric_bits}-bit metrics")
    print(f"fec_model: {len(stream)} link words, {len(starts)} frames decoded, "
          f"{len(dropped)} dropped by a sof inside, {reopened} opened on such a sof, "
          f"{own} decoding to their own data")
    if errors:
        print(f"fec_model: FAIL, {errors} errors in the frames or their decoding", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="FEC reference model and vector generator")
    parser.add_argument("--wrapper", choices=sorted(CONFIGS), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    return generate(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
