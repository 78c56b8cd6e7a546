#!/usr/bin/env python3
"""Adds the held nets that a pass's violations name to the free list.

Usage: free_nets.py [--between] REPORT ROUTE_NETS FREE_NETS. REPORT is a
violation report in the detailed router's format: its own, or that of the
rule check of the spliced layout (check.tcl). With --between only violations
between two nets, one of them routed in the pass, count, since the check of
the spliced layout also reports shapes of single held nets that the base
layout has and the sign-off passes. Supply nets are never freed, and
hold.tcl frees only small signal nets of the list. Prints the number of
violations that count and of nets added.
"""
import re
import sys


def main():
    args = sys.argv[1:]
    between = "--between" in args
    args = [arg for arg in args if arg != "--between"]
    if len(args) != 3:
        sys.exit(__doc__)
    report, route_path, free_path = args
    text = open(report).read()
    found = len(re.findall(r"violation type: ", text))
    violations = re.findall(r"violation type: .*?\n\s*srcs: (.*?)\n", text)
    if found != len(violations):
        sys.exit(f"free_nets: {found - len(violations)} violations of {report} have no sources line")
    routed = set(open(route_path).read().split())
    try:
        free = set(open(free_path).read().split())
    except FileNotFoundError:
        free = set()
    counted = 0
    added = set()
    for sources in violations:
        nets = set(re.findall(r"net:(\S+)", sources))
        if between and (len(nets) < 2 or not nets & routed):
            continue
        counted += 1
        for net in nets:
            if net not in routed and net not in free and net not in ("VDD", "VSS"):
                added.add(net)
    with open(free_path, "w") as handle:
        handle.write("\n".join(sorted(free | added)) + "\n")
    print(f"free_nets: {counted} violations, {len(added)} held nets freed")


if __name__ == "__main__":
    main()
