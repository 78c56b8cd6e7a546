#!/usr/bin/env python3
"""Adds the held nets that the router's violations name to the free list.

Usage: free_nets.py DRC_REPORT ROUTE_NETS FREE_NETS. Supply nets are never
freed. Prints the number of violations and of nets added.
"""
import re
import sys


def main():
    report, route_path, free_path = sys.argv[1:4]
    text = open(report).read()
    violations = re.findall(r"violation type: .*?\n\s*srcs: (.*?)\n", text)
    routed = set(open(route_path).read().split())
    try:
        free = set(open(free_path).read().split())
    except FileNotFoundError:
        free = set()
    added = set()
    for sources in violations:
        for net in re.findall(r"net:(\S+)", sources):
            if net not in routed and net not in free and net not in ("VDD", "VSS"):
                added.add(net)
    with open(free_path, "w") as handle:
        handle.write("\n".join(sorted(free | added)) + "\n")
    print(f"free_nets: {len(violations)} violations, {len(added)} held nets freed")


if __name__ == "__main__":
    main()
