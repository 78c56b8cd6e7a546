#!/usr/bin/env python3
"""Tie an input of a module to a constant in a copy of its source, and drop its connection from instances."""

import argparse
import re
import sys


def tie(text, module, port, value):
    header = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^\);\n", text, re.M | re.S)
    if header is None:
        sys.exit(f"tie_input: no module {module}")
    block = header.group(0)
    block, count = re.subn(r"^\s*input\s+logic\s+" + re.escape(port) + r"\s*,[ \t]*\n", "", block, flags=re.M)
    if count != 1:
        sys.exit(f"tie_input: {module} does not declare input {port} once, ahead of other ports")
    block += f"\n  logic {port};\n  assign {port} = {value};\n"
    return text[:header.start()] + block + text[header.end():]


def drop(text, instance, pin):
    found = re.search(r"\)\s*" + re.escape(instance) + r"\s*\(.*?\n\s*\);", text, re.S) \
        or re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(.*?\n\s*\);", text, re.S | re.M)
    if found is None:
        sys.exit(f"tie_input: no instance {instance}")
    block, count = re.subn(r"^\s*\." + re.escape(pin) + r"\s*\([^)]*\)\s*,[ \t]*\n", "", found.group(0), flags=re.M)
    if count != 1:
        sys.exit(f"tie_input: {instance} does not connect {pin} once, ahead of other pins")
    return text[:found.start()] + block + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file")
    parser.add_argument("--port", required=True)
    parser.add_argument("--value", default="1'b0")
    parser.add_argument("--module", action="append", default=[])
    parser.add_argument("--instance", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.file) as source:
        text = source.read()
    for module in arguments.module:
        text = tie(text, module, arguments.port, arguments.value)
    for instance in arguments.instance:
        text = drop(text, instance, arguments.port)
    with open(arguments.file, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
