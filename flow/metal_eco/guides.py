#!/usr/bin/env python3
"""Keeps the global-route guides of the nets to be routed.

Usage: guides.py ALL.guide NETS OUT.guide TOP_LAYER. The router checks
every guide that it reads against its layer range, so the held nets' guides
are left out, and so are the pieces of a freed net's guide above the
change's top layer (a freed net has no wire there).
"""
import sys


def main():
    source, nets_path, out, top = sys.argv[1:5]
    top_level = int(top[1:])
    nets = set(open(nets_path).read().split())
    kept = 0
    with open(source) as lines, open(out, "w") as handle:
        name = None
        keep = False
        for line in lines:
            text = line.strip()
            if name is None:
                if text:
                    name = text
                    keep = name in nets
                    kept += keep
                    if keep:
                        handle.write(line)
                continue
            words = text.split()
            above = len(words) == 5 and words[4].startswith("M") and int(words[4][1:]) > top_level
            if keep and not above:
                handle.write(line)
            if text == ")":
                name = None
    missing = len(nets) - kept
    if missing:
        sys.exit(f"guides: {missing} nets to route have no guide")
    print(f"guides: {kept} nets kept")


if __name__ == "__main__":
    main()
