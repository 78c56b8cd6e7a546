#!/usr/bin/env python3
"""Writes a Liberty library of the spare cells' kinds, for mapping a patch.

Usage: spare_lib.py OUT.lib PLAN LIB... The cells are the masters of the
spare plan, with DFFHQNx1 standing in for the scan flop, whose scan pins the
patch leaves alone. Each cell's area becomes the inverse of its count in an
island, so that a mapper that saves area draws on the plentiful kinds.
"""
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    groups = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups[match.group(1)] = text[match.start():index + 1]
                    break
    return groups


def main():
    out, plan, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    counts = {}
    for line in open(plan):
        words = line.split()
        if len(words) == 3 and not words[0].startswith("#") and words[0] != "tie":
            master = words[1]
            if master.startswith("SDFH"):
                master = "DFFHQN" + master[len("SDFH"):]
            counts[master] = int(words[2])
    cells = list(counts)
    header = None
    found = {}
    for path in libs:
        text = read(path)
        if header is None:
            first = re.search(r"^\s*cell\s*\(", text, re.M)
            header = text[:first.start()]
        for name, group in cell_groups(text).items():
            if name in cells and name not in found:
                found[name] = group
    missing = [name for name in cells if name not in found]
    if missing:
        sys.exit("spare_lib: cells not found: " + " ".join(missing))
    with open(out, "w") as handle:
        handle.write(header)
        for name in cells:
            group = re.sub(r"(\barea\s*:\s*)[\d.eE+-]+", lambda match: f"{match.group(1)}{1 / counts[name]:.4f}", found[name], count=1)
            handle.write(group + "\n")
        handle.write("}\n")
    print(f"spare_lib: {len(cells)} cells in {out}")


if __name__ == "__main__":
    main()
