#!/usr/bin/env python3
"""Writes a miter of two versions of one module for a formal proof.

Usage: miter.py MODULE OLD.sv NEW.sv OUT_OLD.sv OUT_MITER.sv. The old
version is renamed MODULE_old; the miter drives both with the same inputs
and asserts that every output is equal from the second cycle on. Ports must
be declared ANSI style as 'input logic [w] name' or 'output logic [w] name'.
"""
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)


def header(text, module):
    start = text.find(f"module {module}")
    if start < 0:
        sys.exit(f"miter: no module {module}")
    end = text.find(");", start)
    return text[start:end + 2]


def main():
    module, old, new, out_old, out_miter = sys.argv[1:6]
    old_text = open(old).read()
    new_text = open(new).read()
    ports = PORT.findall(header(new_text, module))
    if ports != PORT.findall(header(old_text, module)):
        sys.exit("miter: the two versions have different ports")
    if not any(d == "output" for d, _, _ in ports):
        sys.exit("miter: no outputs found")
    open(out_old, "w").write(re.sub(rf"\bmodule\s+{module}\b", f"module {module}_old", old_text, count=1))
    inputs = [f"  input logic {width} {name}" for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["module miter (", ",\n".join(inputs), ");"]
    for width, name in outputs:
        lines.append(f"  logic {width} {name}_old, {name}_new;")
    for side in ("old", "new"):
        pins = ", ".join(f".{name}({name}_{side})" if direction == "output" else f".{name}({name})"
                         for direction, width, name in ports)
        lines.append(f"  {module}{'_old' if side == 'old' else ''} u_{side} ({pins});")
    lines.append("  logic first = 1'b1;")
    lines.append("  always_ff @(posedge clk) first <= 1'b0;")
    for width, name in outputs:
        lines.append(f"  always_comb if (!first) assert ({name}_old == {name}_new);")
    lines.append("endmodule")
    open(out_miter, "w").write("\n".join(lines) + "\n")
    print(f"miter: {len(inputs)} inputs, {len(outputs)} outputs compared")


if __name__ == "__main__":
    main()
