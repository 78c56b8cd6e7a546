#!/usr/bin/env python3
"""Adds the wire segments of flow/metal_eco/corners.tcl to the routed DEF.

Usage: extend.py ROUTED.def SEGMENTS OUT.def. Each line of SEGMENTS,
"net layer x1 y1 x2 y2" in DEF units, becomes a NEW statement at the end of
that net's ROUTED wiring in the NETS section. Everything else is kept byte
for byte.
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


def read_segments(path):
    segments = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6 or not all(re.fullmatch(r"-?\d+", field) for field in fields[2:]):
            sys.exit(f"extend: line {number} of {path} is not 'net layer x1 y1 x2 y2': {line.rstrip()}")
        net, layer = fields[:2]
        x1, y1, x2, y2 = (int(field) for field in fields[2:])
        if x1 != x2 and y1 != y2:
            sys.exit(f"extend: the segment of line {number} of {path} is diagonal")
        if x1 == x2:
            text = f"NEW {layer} ( {x1} {y1} ) ( * {y2} )"
        else:
            text = f"NEW {layer} ( {x1} {y1} ) ( {x2} * )"
        segments.setdefault(net, []).append(text)
    return segments


def routed_end(lines, start, end):
    """Last line of the entry's ROUTED statement, before the next + keyword."""
    last = None
    for index in range(start, end + 1):
        line = lines[index]
        routed = re.search(r"\+\s+ROUTED\b", line)
        if last is None:
            if routed:
                last = index
                if re.search(r"\+\s+(?!ROUTED\b)\S", line[routed.end():]):
                    return last
            continue
        if re.match(r"\s*\+", line):
            return last
        last = index
    return last


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    routed_path, segments_path, out_path = sys.argv[1:]
    lines = open(routed_path).read().split("\n")
    entries = net_entries(lines)
    segments = read_segments(segments_path)

    for net, texts in segments.items():
        key = net if net in entries else net.replace("[", "\\[").replace("]", "\\]")
        if key not in entries:
            sys.exit(f"extend: net {net} is missing from {routed_path}")
        start, end = entries[key]
        last = routed_end(lines, start, end)
        if last is None:
            sys.exit(f"extend: net {net} has no ROUTED wires in {routed_path}")
        line = lines[last]
        indent = re.match(r"\s*", line).group(0) if line.lstrip().startswith("NEW") else "      "
        closing = last == end and line.rstrip().endswith(";")
        body = line.rstrip()[:-1].rstrip() if closing else line
        added = [indent + text for text in texts]
        if closing:
            added[-1] += " ;"
        lines[last] = "\n".join([body] + added)

    open(out_path, "w").write("\n".join(lines))
    print(f"extend: {sum(len(texts) for texts in segments.values())} segments added to {len(segments)} nets in {out_path}")


if __name__ == "__main__":
    main()
