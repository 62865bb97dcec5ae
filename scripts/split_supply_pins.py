#!/usr/bin/env python3
"""Give each supply strap of an abstract LEF as abutting segments.

The block's supply pins are its M7 straps, each 263.5 um long. The block's
current enters a strap at every M6 crossing, 5.4 um apart, but a grid
solver that takes a pin shape as one node (OpenROAD's PSM, which the
sign-off command runs at the pair) draws the whole strap's current at the
shape's centre, so that each copy's 128 mW entered the pair's grid along one
line through the copy's middle. This script rewrites every RECT of the
named layer in the POWER and GROUND pins as segments of about PITCH um
along its long side. The segments abut, so their union is the RECT: the
metal is the same, and only the pin's description changes.

Usage: split_supply_pins.py LEF_IN LEF_OUT [--layer M7] [--pitch 5.4]

Exits 1 on a RECT it cannot read, on a pitch under 0.1 um, or when the
segments written do not cover a strap exactly.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
GRID = 1000  # coordinates in nm


def fail(message):
    print(f"FAIL: split_supply_pins: {message}")
    sys.exit(1)


def to_nm(text, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"line {line_number}: '{text}' is not a coordinate")
    nm = round(value * GRID)
    if abs(nm - value * GRID) > 1e-6:
        fail(f"line {line_number}: {text} is off the 1 nm grid")
    return nm


def segments(low, high, pitch_nm):
    """Abutting intervals of about pitch_nm covering [low, high]."""
    length = high - low
    count = max(1, round(length / pitch_nm))
    edges = [low + (length * i) // count for i in range(count + 1)]
    pieces = list(zip(edges[:-1], edges[1:]))
    if pieces[0][0] != low or pieces[-1][1] != high or \
            any(a[1] != b[0] for a, b in zip(pieces, pieces[1:])):
        fail(f"segments of {low}..{high} do not cover the strap")
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=5.4)
    args = parser.parse_args()
    if args.pitch < 0.1:
        fail(f"pitch {args.pitch} um is under 0.1 um")
    pitch_nm = round(args.pitch * GRID)

    out = []
    in_pin = None
    supply = False
    layer = None
    straps = 0
    pieces_written = 0
    with open(args.lef_in) as lef:
        lines = lef.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            in_pin = words[1]
            supply = False
            layer = None
        elif in_pin and words[:2] == ["END", in_pin]:
            in_pin = None
        elif in_pin and words[:1] == ["USE"]:
            supply = len(words) > 1 and words[1] in ("POWER", "GROUND")
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1] if len(words) > 1 else None
        if in_pin and supply and layer == args.layer and words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match:
                fail(f"line {number}: cannot read '{line.strip()}'")
            indent = match.group(1)
            x0, y0, x1, y1 = (to_nm(match.group(i), number) for i in range(2, 6))
            x0, x1 = min(x0, x1), max(x0, x1)
            y0, y1 = min(y0, y1), max(y0, y1)
            if y1 - y0 >= x1 - x0:
                parts = [(x0, a, x1, b) for a, b in segments(y0, y1, pitch_nm)]
            else:
                parts = [(a, y0, b, y1) for a, b in segments(x0, x1, pitch_nm)]
            for part in parts:
                out.append(indent + "RECT  " + " ".join(f"{v / GRID:.3f}" for v in part) + " ;")
            straps += 1
            pieces_written += len(parts)
            continue
        out.append(line)
    if straps == 0:
        fail(f"no {args.layer} RECT in a POWER or GROUND pin of {args.lef_in}")
    with open(args.lef_out, "w") as lef:
        lef.write("\n".join(out) + "\n")
    print(f"split {straps} {args.layer} supply straps into {pieces_written} segments of about "
          f"{args.pitch} um: {args.lef_out}")


if __name__ == "__main__":
    main()
