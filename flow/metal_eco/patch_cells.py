#!/usr/bin/env python3
"""Reads the mapped patch netlist and writes its cells and ports as Tcl data.

Usage: patch_cells.py PATCH.v OUT.tcl. The netlist must be flat and
structural: port declarations, wires and cell instances with named pins.
Anything else stops the stage.
"""
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def tcl_word(text):
    return "{" + text + "}"


def main():
    source, out = sys.argv[1], sys.argv[2]
    text = open(source).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    ports = []
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((direction, f"{name}[{bit}]"))
        else:
            ports.append((direction, name))
    body = PORT.sub("", body)
    body = re.sub(r"^\s*wire\s+[^;]*;", "", body, flags=re.M)
    if re.search(r"\bassign\b", body):
        sys.exit("patch_cells: the patch netlist holds assign statements")

    cells = []
    for master, name, pins in CELL.findall(body):
        connections = PIN.findall(pins)
        if not connections:
            sys.exit(f"patch_cells: cell {name} has no named pins")
        for pin, net in connections:
            if not net or net.startswith(("1'", "0'")) or "{" in net:
                sys.exit(f"patch_cells: {name}/{pin} is tied or joined ({net})")
        cells.append((master, name.lstrip("\\"), connections))
    rest = CELL.sub("", body).strip()
    if rest:
        sys.exit(f"patch_cells: text not understood: {rest[:80]}")

    with open(out, "w") as handle:
        handle.write("set patch_ports {\n")
        for direction, name in ports:
            handle.write(f"  {{{direction} {tcl_word(name)}}}\n")
        handle.write("}\nset patch_cells {\n")
        for master, name, connections in cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            handle.write(f"  {{{master} {tcl_word(name)} {{{pins}}}}}\n")
        handle.write("}\n")
    print(f"patch_cells: {len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    main()
