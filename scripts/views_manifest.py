#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

VIEW_FILES = ["cpe.gds", "cpe.lef", "cpe_ss.lib", "cpe_tt.lib", "cpe_ff.lib", "cpe_ss_early.lib",
              "cpe_tt_early.lib", "cpe_ff_early.lib", "cpe.v", "cpe.spef", "cpe_func.sdc", "cpe_shift.sdc"]
LIBERTY_CORNERS = {"cpe_ss.lib": "ss", "cpe_tt.lib": "tt", "cpe_ff.lib": "ff",
                   "cpe_ss_early.lib": "ss", "cpe_tt_early.lib": "tt", "cpe_ff_early.lib": "ff"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def liberty_header(path):
    """Library name, nominal conditions and operating conditions, read up to the first cell."""
    found = {"operating_conditions": [], "default_operating_conditions": None}
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*library\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                found["library"] = match.group(1)
            match = re.match(r"\s*(nom_process|nom_voltage|nom_temperature)\s*:\s*([-\d.eE+]+)", line)
            if match:
                found[match.group(1)] = match.group(2)
            match = re.match(r"\s*operating_conditions\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                found["operating_conditions"].append(match.group(1))
            match = re.match(r"\s*default_operating_conditions\s*:\s*\"?([^\";\s]+)", line)
            if match:
                found["default_operating_conditions"] = match.group(1)
    if "library" not in found:
        fail(f"{path} has no library name before its first cell")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", default="", help="name of the layout run, as in runs/")
    parser.add_argument("--root", default=".", help="the project's checkout")
    arguments = parser.parse_args()

    missing = [name for name in VIEW_FILES if not os.path.isfile(os.path.join(arguments.views, name))]
    if missing:
        fail(f"views missing in {arguments.views}: {' '.join(missing)}")
    for path in (arguments.database, arguments.spef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    commit = git(arguments.root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(arguments.root, "status", "--porcelain", "--untracked-files=no").splitlines() if line]
    tree = f"dirty, {len(changed)} tracked files changed" if changed else "clean"

    print(f"manifest of {arguments.views}: checksums of {len(VIEW_FILES)} views and the database")
    lines = ["cpe hand-off views", ""]
    lines.append(f"Written by scripts/views_manifest.py (make views) at {stamp(datetime.datetime.now().timestamp())}.")
    lines.append("")
    database_size = os.path.getsize(arguments.database)
    lines.append(f"database   {arguments.database}")
    lines.append(f"           {database_size} bytes, written {stamp(os.path.getmtime(arguments.database))}")
    lines.append(f"           sha256 {sha256(arguments.database)}")
    lines.append(f"parasitics {arguments.spef}")
    lines.append(f"           sha256 {sha256(arguments.spef)}")
    lines.append(f"run        {arguments.run or 'not named (make views VIEW_RUN=...)'}")
    lines.append(f"commit     {commit}, working tree {tree}")
    lines.append("")

    width = max(len(name) for name in VIEW_FILES)
    lines.append(f"{'file':{width}}  {'bytes':>11}  sha256")
    for name in VIEW_FILES:
        path = os.path.join(arguments.views, name)
        lines.append(f"{name:{width}}  {os.path.getsize(path):>11}  {sha256(path)}")
    lines.append("")

    lines.append("Liberty corners")
    lines.append(f"{'file':{width}}  {'library':13}  {'process':>7}  {'voltage, V':>10}  {'temperature, C':>14}  operating conditions")
    for name, tag in LIBERTY_CORNERS.items():
        header = liberty_header(os.path.join(arguments.views, name))
        conditions = ", ".join(header["operating_conditions"]) or "none"
        if header["default_operating_conditions"]:
            conditions += f" (default {header['default_operating_conditions']})"
        lines.append(f"{name:{width}}  {header['library']:13}  {header.get('nom_process', '-'):>7}  "
                     f"{header.get('nom_voltage', '-'):>10}  {header.get('nom_temperature', '-'):>14}  {conditions}")
        if tag not in header["library"]:
            print(f"note: {name} names its library {header['library']}, without the corner {tag}")
        if not header["operating_conditions"]:
            print(f"note: {name} defines no operating conditions")

    output = os.path.join(arguments.views, "MANIFEST")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {output}")


if __name__ == "__main__":
    main()
