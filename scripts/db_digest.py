#!/usr/bin/env python3
"""Stage database digest: a hash of each DEF section and of the guides."""
import hashlib
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS")


def digest(def_path, guide_path):
    hashes = {}
    counts = {}
    current = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS and current is None and len(words) > 1 and words[1].isdigit():
                current = words[0]
                hashes[current] = hashlib.sha256()
                counts[current] = int(words[1])
                continue
            if current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current:
                hashes[current].update(line.encode())
            elif words[0] in ("ROW", "TRACKS"):
                key = "ROWS" if words[0] == "ROW" else "TRACKS"
                hashes.setdefault(key, hashlib.sha256()).update(line.encode())
                counts[key] = counts.get(key, 0) + 1
    if current:
        sys.exit(f"FAIL: section {current} of {def_path} has no END")
    guide = hashlib.sha256()
    guide_lines = 0
    with open(guide_path) as handle:
        for line in handle:
            guide.update(line.encode())
            guide_lines += 1
    hashes["GUIDES"] = guide
    counts["GUIDES"] = guide_lines
    for required in ("COMPONENTS", "NETS"):
        if required not in hashes:
            sys.exit(f"FAIL: {def_path} has no {required} section")
    for name in sorted(hashes):
        print(f"digest {name:12s} {counts[name]:9d} {hashes[name].hexdigest()[:16]}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: db_digest.py DEF GUIDES")
    digest(sys.argv[1], sys.argv[2])
