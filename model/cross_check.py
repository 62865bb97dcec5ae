#!/usr/bin/env python3
# Second model for cross-checking the cases

import os
import sys

ANGLE = [None, None,
         32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
         -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32,
         -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0,
         1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32]

FC = [(0, 64, 0, 0), (-1, 63, 2, 0), (-2, 62, 4, 0), (-2, 60, 7, -1),
      (-2, 58, 10, -2), (-3, 57, 12, -2), (-4, 56, 14, -2), (-4, 55, 15, -2),
      (-4, 54, 16, -2), (-5, 53, 18, -2), (-6, 52, 20, -2), (-6, 49, 24, -3),
      (-6, 46, 28, -4), (-5, 44, 29, -4), (-4, 42, 30, -4), (-4, 39, 33, -4),
      (-4, 36, 36, -4), (-4, 33, 39, -4), (-4, 30, 42, -4), (-4, 29, 44, -5),
      (-4, 28, 46, -6), (-3, 24, 49, -6), (-2, 20, 52, -6), (-2, 18, 53, -5),
      (-2, 16, 54, -4), (-2, 15, 55, -4), (-2, 14, 56, -4), (-2, 12, 57, -3),
      (-2, 10, 58, -2), (-1, 7, 60, -2), (0, 4, 62, -2), (0, 2, 63, -1)]

DIV_SIG = [0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0]
TQ = [0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32]
PASSES = [((8, 8), [(0, 0)]),
          ((8, 4), [(0, 0), (0, 4)]),
          ((4, 8), [(0, 0), (4, 0)]),
          ((4, 4), [(0, 0), (4, 0), (0, 4), (4, 4)])]
H4 = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]


def clip1(v):
    return min(max(v, 0), 1023)


def log2(v):
    return v.bit_length() - 1


# case files

def words(path):
    with open(path) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("//")]


def samples(word):
    value = int(word, 16)
    return [(value >> (10 * i)) & 1023 for i in range(len(word) * 4 // 10)]


def read_case(folder):
    cfg = [int(w, 16) for w in words(os.path.join(folder, "cfg.hex"))]
    n = cfg[5]
    luma = [samples(w) for w in words(os.path.join(folder, "luma.hex"))]
    nbr = [samples(w) for w in words(os.path.join(folder, "nbr.hex"))]
    src = [samples(w) for w in words(os.path.join(folder, "src.hex"))]
    regions = []
    for r in range(n):
        y = [[0] * 16 for _ in range(16)]
        for k in range(32):
            y[k >> 1][8 * (k & 1):8 * (k & 1) + 8] = luma[32 * r + k]
        cb = [[0] * 8 for _ in range(8)]
        cr = [[0] * 8 for _ in range(8)]
        for b in range(16):
            beat = src[16 * r + b]
            row, half = b >> 1, b & 1
            cb[row][4 * half:4 * half + 4] = beat[0:4]
            cr[row][4 * half:4 * half + 4] = beat[4:8]
        regions.append({"luma": y, "cb": cb, "cr": cr, "nbr": nbr[4 * r:4 * r + 4]})
    north = [int(w, 16) for w in words(os.path.join(folder, "north.hex"))][:cfg[6]]
    cand = [int(w, 16) for w in words(os.path.join(folder, "cand.hex"))]
    pred = [samples(w) for w in words(os.path.join(folder, "pred.hex"))]
    south = [int(w, 16) for w in words(os.path.join(folder, "south.hex"))][:cfg[7]]
    return cfg, regions, north, cand, pred, south


# function

def angular(line, mode, w, h):
    a = ANGLE[mode]
    out = [[0] * w for _ in range(h)]
    for y in range(h):
        for x in range(w):
            if mode >= 34:
                p, along = (y + 1) * a, x
                main = lambda i: line[min(max(17 + i, 0), 32)]
            else:
                p, along = (x + 1) * a, y
                main = lambda i: line[min(max(15 - i, 0), 32)]
            base, f = p >> 5, p & 31
            acc = sum(FC[f][k] * main(base + along + k - 1) for k in range(4))
            out[y][x] = clip1((acc + 32) >> 6)
    return out


def derive(pairs):
    order = sorted(range(4), key=lambda n: (pairs[n][0], n))
    lo, hi = order[:2], order[2:]
    x_min = (pairs[lo[0]][0] + pairs[lo[1]][0] + 1) >> 1
    y_min = (pairs[lo[0]][1] + pairs[lo[1]][1] + 1) >> 1
    x_max = (pairs[hi[0]][0] + pairs[hi[1]][0] + 1) >> 1
    y_max = (pairs[hi[0]][1] + pairs[hi[1]][1] + 1) >> 1
    diff = x_max - x_min
    if diff == 0:
        return 0, 0, y_min
    diff_c = y_max - y_min
    x = log2(diff)
    norm = ((diff << 4) >> x) & 15
    x += norm != 0
    y = log2(abs(diff_c)) + 1 if diff_c else 0
    a = 0 if y == 0 else (diff_c * (DIV_SIG[norm] | 8) + (1 << (y - 1))) >> y
    k = 3 + x - y
    if k < 1:
        k = 1
        a = (a > 0) - (a < 0)
        a *= 15
    return a, k, y_min - ((a * x_min) >> k)


def mode_of(gx, gy):
    lo, hi = min(abs(gx), abs(gy)), max(abs(gx), abs(gy))
    q = sum(1 for j in range(16) if 64 * lo > (TQ[j] + TQ[j + 1]) * hi)
    positive = gx * gy >= 0
    if abs(gx) <= abs(gy):
        return 18 - q if positive else 18 + q
    return 50 + q if positive else 50 - q


def derived_modes(dy, bx, by, w, h):
    hist = {}
    at = lambda r, c: dy[min(max(r, 0), 7)][min(max(c, 0), 7)]
    for r in range(by, by + h):
        for c in range(bx, bx + w):
            gx = (at(r - 1, c + 1) + 2 * at(r, c + 1) + at(r + 1, c + 1)) - \
                 (at(r - 1, c - 1) + 2 * at(r, c - 1) + at(r + 1, c - 1))
            gy = (at(r + 1, c - 1) + 2 * at(r + 1, c) + at(r + 1, c + 1)) - \
                 (at(r - 1, c - 1) + 2 * at(r - 1, c) + at(r - 1, c + 1))
            if gx or gy:
                m = mode_of(gx, gy)
                hist[m] = hist.get(m, 0) + abs(gx) + abs(gy)
    empty_rank = {50: 0, 18: 1}
    ranked = sorted(range(2, 67), key=lambda m: (-hist.get(m, 0), 0 if hist.get(m, 0) else empty_rank.get(m, 2), m))
    return ranked[0], ranked[1]


def transform(block):
    return [sum(H4[i][a] * block[a][b] * H4[b][j] for a in range(4) for b in range(4))
            for i in range(4) for j in range(4)]


def satd(coefficients):
    return (sum(abs(v) for v in coefficients) + 1) >> 1


def score_block(dy, src, above, left, bx, by, w, h, lam, rate):
    # references of Y, Cb, Cr
    planes = [dy, src[0], src[1]]
    top = [[above[p][bx + i] if by == 0 else planes[p][by - 1][bx + i] for i in range(w)] for p in range(3)]
    side = [[left[p][by + j] if bx == 0 else planes[p][by + j][bx - 1] for j in range(h)] for p in range(3)]

    lines, models = [], []
    for p in (1, 2):
        line = [0] * 33
        line[16] = (top[p][0] + side[p][0] + 1) >> 1
        for i in range(16):
            line[17 + i] = top[p][min(i, w - 1)]
            line[15 - i] = side[p][min(i, h - 1)]
        lines.append(line)
        sets = [
            [(top[0][(2 * i + 1) * w // 4], top[p][(2 * i + 1) * w // 4]) for i in range(2)] +
            [(side[0][(2 * j + 1) * h // 4], side[p][(2 * j + 1) * h // 4]) for j in range(2)],
            [(top[0][(2 * i + 1) * w // 8], top[p][(2 * i + 1) * w // 8]) for i in range(4)],
            [(side[0][(2 * j + 1) * h // 8], side[p][(2 * j + 1) * h // 8]) for j in range(4)],
        ]
        models.append([derive(s) for s in sets])

    d1, d2 = derived_modes(dy, bx, by, w, h)
    v = 66 if 50 in (d1, d2) else 50
    hh = 2 if 18 in (d1, d2) else 18
    angular_modes = [d1, d2, v, hh]

    preds, modes = [], []
    for c in range(10):
        per_chroma = []
        for ch in range(2):
            if c < 4:
                per_chroma.append(angular(lines[ch], angular_modes[c], w, h))
                continue
            a, k, b = models[ch][(c - 4) % 3]
            lin = [[clip1(((dy[by + y][bx + x] * a) >> k) + b) for x in range(w)] for y in range(h)]
            if c < 7:
                per_chroma.append(lin)
                continue
            ang = angular(lines[ch], d1, w, h)
            fused = [[0] * w for _ in range(h)]
            for y in range(h):
                for x in range(w):
                    wt = 2 + (x >> (log2(w) - 2)) + (y >> (log2(h) - 2))
                    fused[y][x] = (wt * lin[y][x] + (8 - wt) * ang[y][x] + 4) >> 3
            per_chroma.append(fused)
        preds.append(per_chroma)
        modes.append(angular_modes[c] if c < 4 else (0 if c < 7 else d1))

    # The errors that rJ leaves are scored from the coefficients, as the
    # hardware does, while the C model transforms eCb and eCr themselves.
    costs, joints = [], []
    for c in range(10):
        dsep = djoint = 0
        for sy in range(0, h, 4):
            for sx in range(0, w, 4):
                r_cb = [[src[0][by + sy + i][bx + sx + j] - preds[c][0][sy + i][sx + j] for j in range(4)] for i in range(4)]
                r_cr = [[src[1][by + sy + i][bx + sx + j] - preds[c][1][sy + i][sx + j] for j in range(4)] for i in range(4)]
                r_j = [[(r_cb[i][j] - r_cr[i][j]) >> 1 for j in range(4)] for i in range(4)]
                t_cb, t_cr, t_j = transform(r_cb), transform(r_cr), transform(r_j)
                dsep += satd(t_cb) + satd(t_cr)
                djoint += satd(t_j) + satd([a - b for a, b in zip(t_cb, t_j)]) + satd([a + b for a, b in zip(t_cr, t_j)])
        joint = djoint < dsep
        costs.append((djoint if joint else dsep) + ((lam * rate[c]) >> 8))
        joints.append(int(joint))
    order = sorted(range(10), key=lambda c: (costs[c], c))
    return order, costs, joints, modes, preds


def run_case(cfg, regions, north):
    lam = cfg[0] & 0xffff
    rate = [(cfg[1] >> (4 * c)) & 15 for c in range(8)] + [cfg[2] & 15, (cfg[2] >> 4) & 15]
    ctus = (cfg[3] & 0xff) or 1
    per_row = 16 * ctus
    records, beats, south = [], [], []
    kept = {}
    north_at = 0
    line = []

    for n, region in enumerate(regions):
        row, ctu, index = n // per_row, (n % per_row) // 16, n % 16
        ry, rx = index >> 2, index & 3
        row_next = cfg[8] if row else cfg[4]
        first, last = row_next & 1, (row_next >> 1) & 1
        if n % per_row == 0:
            kept = {}
            if not first:
                line = north[north_at:north_at + 24 * ctus]
                north_at += 24 * ctus

        luma = region["luma"]
        dy = [[(luma[2 * y][2 * x] + luma[2 * y][2 * x + 1] + luma[2 * y + 1][2 * x] + luma[2 * y + 1][2 * x + 1] + 2) >> 2
               for x in range(8)] for y in range(8)]

        # neighbours
        if ry > 0:
            above = kept[(ctu, index - 4)]["bottom"]
        elif first:
            above = [[512] * 8 for _ in range(3)]
        else:
            ws = line[24 * ctu + 6 * rx:24 * ctu + 6 * rx + 6]
            above = [[(ws[2 * p + (i >> 2)] >> (10 * (i & 3))) & 1023 for i in range(8)] for p in range(3)]
        if rx > 0:
            left = kept[(ctu, index - 1)]["right"]
        elif ctu > 0:
            left = kept[(ctu - 1, index + 3)]["right"]
        else:
            left = [[512] * 8 for _ in range(3)]

        src = [region["cb"], region["cr"]]
        for pass_number, ((w, h), origins) in enumerate(PASSES):
            for block, (bx, by) in enumerate(origins):
                order, costs, joints, modes, preds = score_block(dy, src, above, left, bx, by, w, h, lam, rate)
                for rank in range(4):
                    c = order[rank]
                    records.append(costs[c] | c << 21 | modes[c] << 25 | rank << 32 | joints[c] << 34 |
                                   pass_number << 35 | block << 37 | index << 39 | ctu << 43)
                win = preds[order[0]]
                for sy in range(0, h, 4):
                    for sx in range(0, w, 4):
                        for ch in range(2):
                            beats.append([win[ch][sy + (i >> 2)][sx + (i & 3)] for i in range(16)])

        nbr = region["nbr"]
        edges = {"bottom": [dy[7], nbr[2], nbr[3]], "right": [[dy[y][7] for y in range(8)], nbr[0], nbr[1]]}
        kept[(ctu, index)] = edges
        if not last and ry == 3:
            for p in range(3):
                for half in range(2):
                    south.append(sum(edges["bottom"][p][4 * half + i] << (10 * i) for i in range(4)))
    return records, beats, south


def main():
    folders = sys.argv[1:]
    if not folders:
        print("usage: cross_check.py CASE_DIR...")
        return 2
    failed = 0
    for folder in folders:
        cfg, regions, north, cand, pred, south = read_case(folder)
        records, beats, words_south = run_case(cfg, regions, north)
        errors = sum(a != b for a, b in zip(records, cand)) + abs(len(records) - len(cand))
        errors += sum(a != b for a, b in zip(beats, pred)) + abs(len(beats) - len(pred))
        errors += sum(a != b for a, b in zip(words_south, south)) + abs(len(words_south) - len(south))
        print(f"{folder}: {len(regions)} regions, {len(records)} records, {len(beats)} beats, "
              f"{len(words_south)} south words, {'ok' if errors == 0 else f'FAIL ({errors} differences)'}")
        failed += errors != 0
    print(f"cross-check: {len(folders) - failed} of {len(folders)} cases agree")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
