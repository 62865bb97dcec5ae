#!/usr/bin/env python3
"""Issue vectors and expected results for the cpe_datapath testbench."""

import argparse
import os
import random
import sys

ANGLE = [0, 0,
         32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
         -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32,
         -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0,
         1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32]

FILTER = [
    (0, 64, 0, 0), (-1, 63, 2, 0), (-2, 62, 4, 0), (-2, 60, 7, -1),
    (-2, 58, 10, -2), (-3, 57, 12, -2), (-4, 56, 14, -2), (-4, 55, 15, -2),
    (-4, 54, 16, -2), (-5, 53, 18, -2), (-6, 52, 20, -2), (-6, 49, 24, -3),
    (-6, 46, 28, -4), (-5, 44, 29, -4), (-4, 42, 30, -4), (-4, 39, 33, -4),
    (-4, 36, 36, -4), (-4, 33, 39, -4), (-4, 30, 42, -4), (-4, 29, 44, -5),
    (-4, 28, 46, -6), (-3, 24, 49, -6), (-2, 20, 52, -6), (-2, 18, 53, -5),
    (-2, 16, 54, -4), (-2, 15, 55, -4), (-2, 14, 56, -4), (-2, 12, 57, -3),
    (-2, 10, 58, -2), (-1, 7, 60, -2), (0, 4, 62, -2), (0, 2, 63, -1),
]

HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]

# stimulus fields, most significant first
FIELDS = [("rst", 1), ("valid", 1), ("regen", 1), ("tag", 16),
          ("ref_cb", 330), ("ref_cr", 330), ("mode", 7), ("out", 2),
          ("lm_cb", 25), ("lm_cr", 25), ("dy", 160), ("src_cb", 160),
          ("src_cr", 160), ("sub_x", 1), ("sub_y", 1), ("w8", 1), ("h8", 1)]


def clip1(value):
    return min(max(value, 0), 1023)


def clamp(value, low, high):
    return min(max(value, low), high)


def angular(line, mode, x, y):
    vertical = mode >= 34
    along, across = (x, y) if vertical else (y, x)
    position = (across + 1) * ANGLE[mode]
    base = position >> 5
    phase = position & 31
    total = 32
    for k in range(4):
        i = base + along + k - 1
        index = clamp(17 + i, 0, 32) if vertical else clamp(15 - i, 0, 32)
        total += FILTER[phase][k] * line[index]
    return clip1(total >> 6)


def linear(model, luma):
    a, k, b = model
    return clip1(((luma * a) >> k) + b)


def fuse(lin, ang, x, y, width, height):
    weight = 2 + (x >> (width.bit_length() - 3)) + (y >> (height.bit_length() - 3))
    return (weight * lin + (8 - weight) * ang + 4) >> 3


def transform(block):
    rows = [[sum(HADAMARD[i][a] * block[4 * a + j] for a in range(4)) for j in range(4)] for i in range(4)]
    return [sum(rows[i][a] * HADAMARD[a][j] for a in range(4)) for i in range(4) for j in range(4)]


def satd(coefficients):
    return (sum(abs(t) for t in coefficients) + 1) >> 1


def predict(issue):
    """Cb and Cr prediction of the sub-block, raster order."""
    width = 8 if issue["w8"] else 4
    height = 8 if issue["h8"] else 4
    result = []
    for component in ("cb", "cr"):
        line = issue["ref_" + component]
        model = issue["model_" + component]
        samples = []
        for y in range(4):
            for x in range(4):
                xb = 4 * issue["sub_x"] + x
                yb = 4 * issue["sub_y"] + y
                ang = angular(line, issue["mode"], xb, yb)
                lin = linear(model, issue["dy"][4 * y + x])
                if issue["out"] == 0:
                    samples.append(ang)
                elif issue["out"] == 1:
                    samples.append(lin)
                else:
                    samples.append(fuse(lin, ang, xb, yb, width, height))
        result.append(samples)
    return result


def score(issue, prediction):
    r_cb = [s - p for s, p in zip(issue["src_cb"], prediction[0])]
    r_cr = [s - p for s, p in zip(issue["src_cr"], prediction[1])]
    r_joint = [(a - b) >> 1 for a, b in zip(r_cb, r_cr)]
    t_cb, t_cr, t_joint = transform(r_cb), transform(r_cr), transform(r_joint)

    # score eCb and eCr from the coefficients, where model_check.c
    # transforms the error blocks
    t_ecb = [a - b for a, b in zip(t_cb, t_joint)]
    t_ecr = [a + b for a, b in zip(t_cr, t_joint)]
    return satd(t_cb), satd(t_cr), satd(t_joint), satd(t_ecb), satd(t_ecr)


def pack(samples, width=10):
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & ((1 << width) - 1)) << (width * i)
    return value


def pack_model(model):
    a, k, b = model
    return (a & 31) | (k << 5) | ((b & 0xFFFF) << 9)


class Generator:
    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.tag = 0
        self.mode_sweep = 0

    def sample_line(self):
        style = self.rng.randrange(8)
        if style == 0:
            return [self.rng.choice((0, 1023)) for _ in range(33)]
        if style == 1:
            level = self.rng.randrange(1024)
            return [level] * 33
        if style == 2:
            start = self.rng.randrange(1024)
            slope = self.rng.randrange(-60, 61)
            return [clip1(start + slope * (i - 16)) for i in range(33)]
        return [self.rng.randrange(1024) for _ in range(33)]

    def model(self):
        style = self.rng.randrange(6)
        if style == 0:
            return (self.rng.choice((-15, 15)), self.rng.choice((0, 1, 13, 14, 15)),
                    self.rng.choice((-32768, -16384, 0, 16383, 32767)))
        if style == 1:
            return (0, 0, self.rng.randrange(-200, 1300))
        return (self.rng.randrange(-15, 16), self.rng.randrange(0, 14), self.rng.randrange(-16384, 16384))

    def block(self, style):
        if style == 0:
            return [self.rng.choice((0, 1023)) for _ in range(16)]
        return [self.rng.randrange(1024) for _ in range(16)]

    def issue(self, regen):
        w8 = self.rng.randrange(2)
        h8 = self.rng.randrange(2)
        # walk through every mode, then pick at random
        if self.mode_sweep < 65 * 4:
            mode = 2 + self.mode_sweep // 4
            self.mode_sweep += 1
        else:
            mode = self.rng.randrange(2, 67)
        issue = {
            "regen": regen,
            "tag": self.tag,
            "ref_cb": self.sample_line(),
            "ref_cr": self.sample_line(),
            "mode": mode,
            "out": self.rng.randrange(3),
            "model_cb": self.model(),
            "model_cr": self.model(),
            "dy": self.block(self.rng.randrange(4)),
            "src_cb": self.block(self.rng.randrange(4)),
            "src_cr": self.block(self.rng.randrange(4)),
            "sub_x": self.rng.randrange(2) if w8 else 0,
            "sub_y": self.rng.randrange(2) if h8 else 0,
            "w8": w8,
            "h8": h8,
        }
        self.tag = (self.tag + 1) & 0xFFFF
        return issue

    def pattern(self, cycles):
        """Per cycle: None (idle), 'score' or 'regen', within the SATD lane limit."""
        slots = []
        while len(slots) < cycles:
            kind = self.rng.randrange(7)
            length = self.rng.randrange(20, 120)
            if kind == 6:
                # isolated issues, so that the pipeline drains between them
                for _ in range(length // 10):
                    slots.append(self.rng.choice(("score", "regen")))
                    slots.extend([None] * self.rng.randrange(1, 30))
                continue
            for _ in range(length):
                window = [s for s in slots[-2:] if s == "score"]
                may_score = len(window) < self.lanes
                if kind == 0:
                    # the sequencer's slot pattern: two scored, one regenerated
                    choice = "regen" if len(slots) % 3 == 2 else "score"
                elif kind == 1:
                    choice = None if self.rng.random() < 0.8 else "score"
                elif kind == 2:
                    choice = "score"
                elif kind == 3:
                    choice = self.rng.choice((None, "regen"))
                else:
                    choice = self.rng.choice((None, "score", "score", "regen"))
                if choice == "score" and not may_score:
                    choice = "regen" if self.rng.random() < 0.5 else None
                slots.append(choice)
        return slots[:cycles]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(2, 3), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    generator = Generator(args.lanes, args.seed)
    pattern = generator.pattern(args.cycles)

    # reset at the start and four more times with every stage busy
    resets = set(range(4))
    for _ in range(4):
        start = generator.rng.randrange(args.cycles // 8, args.cycles - 20)
        length = generator.rng.randrange(1, 4)
        phase = generator.rng.randrange(3)
        pattern[start - 14:start - 12] = [None, None]
        for cycle in range(start - 12, start + length):
            if args.lanes == 2:
                pattern[cycle] = ("score", "score", "regen")[(cycle + phase) % 3]
            else:
                pattern[cycle] = generator.rng.choice(("score", "regen"))
        pattern[start + length:start + length + 2] = [None, None]
        resets.update(range(start, start + length))

    stimulus = []
    satd_lines = []
    pred_lines = []
    issues = 0
    for cycle, slot in enumerate(pattern):
        fields = {"rst": int(cycle in resets), "valid": 0}
        if slot is not None and cycle >= 4:
            issue = generator.issue(int(slot == "regen"))
            prediction = predict(issue)
            fields.update({
                "valid": 1,
                "regen": issue["regen"],
                "tag": issue["tag"],
                "ref_cb": pack(issue["ref_cb"]),
                "ref_cr": pack(issue["ref_cr"]),
                "mode": issue["mode"],
                "out": issue["out"],
                "lm_cb": pack_model(issue["model_cb"]),
                "lm_cr": pack_model(issue["model_cr"]),
                "dy": pack(issue["dy"]),
                "src_cb": pack(issue["src_cb"]),
                "src_cr": pack(issue["src_cr"]),
                "sub_x": issue["sub_x"],
                "sub_y": issue["sub_y"],
                "w8": issue["w8"],
                "h8": issue["h8"],
            })
            if issue["regen"]:
                pred_lines.append("%x" % ((issue["tag"] << 320) | (pack(prediction[1]) << 160) | pack(prediction[0])))
            else:
                result = issue["tag"]
                for figure in score(issue, prediction):
                    result = (result << 17) | figure
                satd_lines.append("%x" % result)
            issues += 1
        word = 0
        for name, width in FIELDS:
            word = (word << width) | (fields.get(name, 0) & ((1 << width) - 1))
        stimulus.append("%x" % word)
        if (cycle + 1) % 2000 == 0:
            print("gen_vectors: %d cycles, %d issues" % (cycle + 1, issues), flush=True)

    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(args.out, "satd.hex"), "w") as handle:
        handle.write("\n".join(satd_lines) + "\n")
    with open(os.path.join(args.out, "pred.hex"), "w") as handle:
        handle.write("\n".join(pred_lines) + "\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n" % (len(stimulus), len(satd_lines), len(pred_lines)))
    print("gen_vectors: %d lanes, seed %d: %d cycles, %d scored, %d regenerated"
          % (args.lanes, args.seed, len(stimulus), len(satd_lines), len(pred_lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
