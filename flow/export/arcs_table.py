#!/usr/bin/env python3
"""Table of port arcs: each Liberty view against flat timing of the layout.

Reads ARCS_DIR/<corner>_view.tsv and ARCS_DIR/<corner>_flat.tsv, written by
flow/export/view_arcs.tcl (port, arc, value in ps), and prints an RST table
with the difference view less flat. Fails on a missing file, an unparsed
line, or a port and arc that one side has and the other lacks.
"""
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PAIRS = {
    "setup": ("setup", "hold", "setup / hold"),
    "clock_to_output_late": ("clock_to_output_late", "clock_to_output_early",
                             "clock to output, late / early"),
}


def read(path):
    if not path.is_file():
        sys.exit(f"arcs_table: FAIL: {path} is missing")
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"arcs_table: FAIL: {path}:{number}: unparsed line {line!r}")
        port, arc, value = fields
        try:
            arcs[(port, arc)] = float(value)
        except ValueError:
            sys.exit(f"arcs_table: FAIL: {path}:{number}: not a number {value!r}")
    if not arcs:
        sys.exit(f"arcs_table: FAIL: {path} holds no arc")
    return arcs


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: arcs_table.py ARCS_DIR")
    folder = Path(sys.argv[1])
    rows = []
    worst = 0.0
    for corner in CORNERS:
        view = read(folder / f"{corner}_view.tsv")
        flat = read(folder / f"{corner}_flat.tsv")
        if set(view) != set(flat):
            sys.exit(f"arcs_table: FAIL: {corner}: arcs differ between view and flat: "
                     f"{sorted(set(view) ^ set(flat))}")
        ports = list(dict.fromkeys(port for port, _ in view))
        for port in ports:
            first = next(arc for (p, arc) in view if p == port)
            if first not in PAIRS:
                sys.exit(f"arcs_table: FAIL: {corner} {port}: unknown arc {first}")
            one, two, label = PAIRS[first]
            for arc in (one, two):
                if (port, arc) not in view:
                    sys.exit(f"arcs_table: FAIL: {corner} {port}: no {arc}")
            differences = [view[(port, arc)] - flat[(port, arc)] for arc in (one, two)]
            worst = max(worst, *(abs(d) for d in differences))
            rows.append((corner, port, label,
                         f"{view[(port, one)]:.2f} / {view[(port, two)]:.2f}",
                         f"{flat[(port, one)]:.2f} / {flat[(port, two)]:.2f}",
                         " / ".join(f"{d:+.2f}" for d in differences)))
    header = ("Corner", "Port", "Arc", "View", "Flat", "Difference")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    print(f"\nlargest difference {worst:.2f} ps over {len(rows)} ports and corners")


if __name__ == "__main__":
    main()
