#!/usr/bin/env python3
# Planted errors for the model checks

import os
import shutil
import subprocess
import sys

MODEL_OUT = os.environ.get("MODEL_OUT", os.path.join("build", "model"))
OUT = os.path.join(MODEL_OUT, "planted")
CC = ["gcc", "-std=c11", "-O2", "-Wall", "-Imodel"]

# Each entry plants one error in cpe_model.c. The self-check must fail on
# every one of them.
MODEL_ERRORS = [
    ("filter phase 5 with its outer taps swapped", [("{-3, 57, 12, -2}", "{-2, 57, 12, -3}")]),
    ("angle of mode 23", [("-1, -2, -3, -4, -6, -8,", "-1, -2, -3, -4, -5, -8,")]),
    ("quantizer tie counted", [("if (64 * lo >", "if (64 * lo >=")]),
    ("quantizer diagonal to the wrong side", [("if (ax <= ay)", "if (ax < ay)")]),
    ("divSig entry 9", [("3, 3, 2, 2, 1, 1, 1, 1, 0}", "3, 3, 3, 2, 1, 1, 1, 1, 0}")]),
    ("k clamp bound", [("if (lm->k < 1) {", "if (lm->k < 0) {")]),
    ("scale rounding", [("+ (1 << (y - 1))) >> y", "+ (1 << y)) >> y")]),
    ("luma rank tie order", [("pair_y[q] == pair_y[n] && q < n", "pair_y[q] == pair_y[n] && q > n")]),
    ("empty bins 18 before 50", [("a == 48 ? 0 : (a == 16 ? 1 : 2)", "a == 16 ? 0 : (a == 48 ? 1 : 2)"),
                                 ("b == 48 ? 0 : (b == 16 ? 1 : 2)", "b == 16 ? 0 : (b == 48 ? 1 : 2)")]),
    ("bin ties to the higher bin", [("    return a < b;\n}", "    return a > b;\n}")]),
    ("fusion rounding", [("+ 4) >> 3", "+ 3) >> 3")]),
    ("fusion weight uses the width twice", [("(y >> (cpe_floor_log2(h) - 2))", "(y >> (cpe_floor_log2(w) - 2))")]),
    ("Hadamard row", [("{1, 1, -1, -1}, {1, -1, -1, 1}", "{1, -1, 1, -1}, {1, -1, -1, 1}")]),
    ("joint residual truncates", [("(r_cb - r_cr) >> 1", "(r_cb - r_cr) / 2")]),
    ("joint on equal distortion", [("b->djoint[cand] < b->dsep[cand]", "b->djoint[cand] <= b->dsep[cand]")]),
    ("Cr error subtracts rJ", [("r_cr + r_j;", "r_cr - r_j;")]),
    ("Djoint without the Cb error", [("+ b->satd[cand][s][CPE_SATD_ECB]\n", "\n")]),
    ("rate scale", [("(p->lambda * p->rate[cand]) >> 8", "(p->lambda * p->rate[cand]) >> 7")]),
    ("cost ties to the higher index", [("cost[q] == cost[c] && q < c", "cost[q] == cost[c] && q > c")]),
    ("downsample rounding", [("+ 2) >> 2", "+ 1) >> 2")]),
    ("corner rounding", [("(top[0] + left[0] + 1) >> 1", "(top[0] + left[0]) >> 1")]),
    ("horizontal main line offset", [("clamp(15 - i, 0, 32)", "clamp(16 - i, 0, 32)")]),
    ("vertical main line offset", [("clamp(17 + i, 0, 32)", "clamp(16 + i, 0, 32)")]),
    ("LM pair position", [("(2 * n + 1) * w / 4", "(2 * n + 1) * w / 8")]),
    ("Sobel gy sign", [("*gy = (d[2][0] + 2 * d[2][1] + d[2][2]) - (d[0][0] + 2 * d[0][1] + d[0][2]);",
                        "*gy = (d[0][0] + 2 * d[0][1] + d[0][2]) - (d[2][0] + 2 * d[2][1] + d[2][2]);")]),
    ("histogram weight", [("hist[mode - 2] += iabs(gx) + iabs(gy);", "hist[mode - 2] += iabs(gx) + iabs(gx);")]),
    ("record block field", [("(uint64_t)block << 37", "(uint64_t)block << 36")]),
    ("left column across a CTU edge", [("previous[row->index + 3]", "previous[row->index + 2]")]),
    ("south line from region row 2", [("(row->index >> 2) == 3", "(row->index >> 2) == 2")]),
    ("prediction beat order", [("beat[2 * s + ch]", "beat[2 * ch + s]")]),
]

# Each entry changes one line of a copied case, by default flipping bit 2
# of its last digit. The case check must fail.
CASE_ERRORS = [
    ("workload", "cand.hex", 40, "a record", None),
    ("workload", "pred.hex", 100, "a prediction beat", None),
    ("south", "south.hex", 10, "a south word", None),
    ("workload", "luma.hex", 70, "an s_luma beat", None),
    ("north", "north.hex", 3, "a north word", None),
    ("two_rows", "nbr.hex", 20, "an s_nbr beat", None),
    ("ties", "cfg.hex", 1, "LAMBDA", "00001000"),
]


def run(command):
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def plant_model_errors(source):
    missed = 0
    for number, (name, edits) in enumerate(MODEL_ERRORS):
        text = source
        for old, new in edits:
            if text.count(old) != 1:
                print(f"  {name}: the text to change appears {text.count(old)} times, expected once")
                missed += 1
                break
            text = text.replace(old, new)
        else:
            planted = os.path.join(OUT, f"cpe_model_{number}.c")
            binary = os.path.join(OUT, f"cpe_check_{number}")
            with open(planted, "w") as f:
                f.write(text)
            build = run(CC + ["-o", binary, "model/cpe_check.c", planted])
            if build.returncode != 0:
                print(f"  {name}: does not compile\n{build.stdout}")
                missed += 1
                continue
            result = run([binary])
            caught = result.returncode != 0
            print(f"  {'caught' if caught else 'MISSED'}: {name}")
            missed += not caught
    return missed


def corrupt_cases(dump):
    missed = 0
    for case, name, line, what, replacement in CASE_ERRORS:
        copy = os.path.join(OUT, f"{case}_{name.split('.')[0]}")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join("tests", "cases", case), copy)
        path = os.path.join(copy, name)
        with open(path) as f:
            lines = f.read().split("\n")
        word = lines[line]
        lines[line] = replacement or word[:-1] + format(int(word[-1], 16) ^ 4, "x")
        with open(path, "w") as f:
            f.write("\n".join(lines))
        for checker, command in (("cpe_dump", [dump, "--verify", copy]),
                                 ("cross_check", [sys.executable, "model/cross_check.py", copy])):
            caught = run(command).returncode != 0
            print(f"  {'caught' if caught else 'MISSED'} by {checker}: {what} changed in {case}/{name}")
            missed += not caught
    return missed


def main():
    os.makedirs(OUT, exist_ok=True)
    dump = os.path.join(MODEL_OUT, "cpe_dump")
    with open("model/cpe_model.c") as f:
        source = f.read()

    # the unchanged model must pass first
    baseline = os.path.join(OUT, "cpe_check_baseline")
    if run(CC + ["-o", baseline, "model/cpe_check.c", "model/cpe_model.c"]).returncode != 0 or run([baseline]).returncode != 0:
        print("plant check: the unchanged model does not pass its self-check")
        return 1
    originals = [os.path.join("tests", "cases", c) for c in sorted({e[0] for e in CASE_ERRORS})]
    if run([dump, "--verify"] + originals).returncode != 0 or \
       run([sys.executable, "model/cross_check.py"] + originals).returncode != 0:
        print("plant check: the unchanged cases do not verify")
        return 1

    print(f"planting {len(MODEL_ERRORS)} errors in the model")
    missed = plant_model_errors(source)
    print(f"corrupting {len(CASE_ERRORS)} case files")
    missed += corrupt_cases(dump)

    total = len(MODEL_ERRORS) + 2 * len(CASE_ERRORS)
    print(f"plant check: {total - missed} of {total} planted errors caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
