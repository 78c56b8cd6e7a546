#!/usr/bin/env python3
"""Splices the routed changed nets into the patched DEF.

Usage: splice.py PATCHED.def ROUTED.def CHANGED_NETS OUT.def. Each changed
net's entry in the NETS section of the patched DEF is replaced by its entry
in the routed DEF, which must name the same pins. Everything else is kept
byte for byte.
"""
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS\s+\d+\s*;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match and start is None:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def pins(block):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]))


def main():
    patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    changed = [name for name in open(changed_path).read().split() if name]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in patched_entries else name
        if key not in patched_entries or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        start, end = patched_entries[key]
        old = "\n".join(patched[start:end + 1])
        rstart, rend = routed_entries[key]
        new = "\n".join(routed[rstart:rend + 1])
        if pins(old) != pins(new):
            sys.exit(f"splice: net {name} joins other pins in the routed DEF")
        if "ROUTED" not in new:
            sys.exit(f"splice: net {name} has no wires in the routed DEF")
        replacements[start] = (end, new)

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            end, new = replacements[index]
            out.append(new)
            index = end + 1
        else:
            out.append(patched[index])
            index += 1
    open(out_path, "w").write("\n".join(out))
    print(f"splice: {len(replacements)} nets routed into {out_path}")


if __name__ == "__main__":
    main()
