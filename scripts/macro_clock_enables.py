#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the clock gates of its macros turned into enable terms.

A macro clock pin that a clock gate drives is tied to the gate's own clock,
and the macro's enable pin for that clock gets the gate's enable and test
enable ANDed in: pin = enable_pin & (ENA | SE). A macro acts on a clock edge
only while that enable pin is high, so the copy does exactly what the netlist
does, edge for edge. Gates left with no load are dropped.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def parse_instance(statement):
    match = INSTANCE.match(statement)
    if match is None or not match.group(3).lstrip().startswith("."):
        return None
    # an escaped name ends at white space, which the match took off
    pins = {pin: net + " " if net.startswith("\\") else net
            for pin, net in CONNECTION.findall(match.group(3))}
    return match.group(1), match.group(2), pins


def write_instance(cell, name, pins):
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"\n  {cell} {name} (\n{connections}\n  )"


def cell_spec(text):
    cell, *pins = text.split(":")
    if len(pins) != 3:
        raise argparse.ArgumentTypeError(f"{text}: want CELL:A:B:Y")
    return cell, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="clock gate cells, a regular expression")
    parser.add_argument("--gate-pins", default="CLK:ENA:SE:GCLK", help="clock, enable, test enable, gated clock")
    parser.add_argument("--macro", action="append", required=True, metavar="CELL:CLOCK:ENABLE",
                        help="a macro clock pin and the enable pin that it acts on")
    parser.add_argument("--clock", action="append", required=True, help="clock ports of the top")
    parser.add_argument("--and-cell", type=cell_spec, required=True, metavar="CELL:A:B:Y")
    parser.add_argument("--or-cell", type=cell_spec, required=True, metavar="CELL:A:B:Y")
    arguments = parser.parse_args()

    gate_cell = re.compile(arguments.gate)
    gate_clock, gate_enable, gate_test, gate_output = arguments.gate_pins.split(":")
    macro_pins = {}
    for spec in arguments.macro:
        cell, clock, enable = spec.split(":")
        macro_pins.setdefault(cell, []).append((clock, enable))

    with open(arguments.netlist) as source:
        text = source.read()
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\b", text, re.M)
    if header is None:
        sys.exit(f"macro_clock_enables: no module {arguments.top} in {arguments.netlist}")
    body_start = text.index(";", header.end()) + 1
    body_end = text.find("endmodule", body_start)
    statements = text[body_start:body_end].split(";")

    # gates by their output net
    gates = {}
    for index, statement in enumerate(statements):
        instance = parse_instance(statement)
        if instance and gate_cell.fullmatch(instance[0]):
            gates[instance[2][gate_output]] = (index, instance)

    declared = []
    added = []
    changed = 0
    for index, statement in enumerate(statements):
        instance = parse_instance(statement)
        if instance is None or instance[0] not in macro_pins:
            continue
        cell, name, pins = instance
        for clock_pin, enable_pin in macro_pins[cell]:
            net = pins.get(clock_pin)
            if net in arguments.clock:
                continue
            if net not in gates:
                sys.exit(f"macro_clock_enables: {name} {clock_pin} is driven by {net}, "
                         "neither a clock port nor a clock gate")
            enable = pins.get(enable_pin, "")
            if not re.fullmatch(r"\\\S+ |[\w$]+(\[\d+\])?|1'b[01]", enable):
                sys.exit(f"macro_clock_enables: {name} {enable_pin} is not one net: {enable}")
            gate_pins = gates[net][1][2]
            stem = f"macro_clock_enable_{changed}"
            or_cell, (or_a, or_b, or_y) = arguments.or_cell
            and_cell, (and_a, and_b, and_y) = arguments.and_cell
            declared += [f"\n  wire {stem}_gate", f"\n  wire {stem}_pin"]
            added.append(write_instance(or_cell, f"{stem}_or", {
                or_a: gate_pins[gate_enable], or_b: gate_pins[gate_test], or_y: f"{stem}_gate"}))
            added.append(write_instance(and_cell, f"{stem}_and", {
                and_a: enable, and_b: f"{stem}_gate", and_y: f"{stem}_pin"}))
            pins[clock_pin] = gate_pins[gate_clock]
            pins[enable_pin] = f"{stem}_pin"
            changed += 1
            print(f"macro_clock_enables: {name.strip()} {clock_pin} on {gate_pins[gate_clock]}, "
                  f"{enable_pin} = {enable.strip()} & ({gate_pins[gate_enable].strip()} | {gate_pins[gate_test].strip()})")
        statements[index] = write_instance(cell, name, pins)

    # gates that now drive nothing
    uses = " ".join(statement for statement in statements
                    if not re.match(r"\s*(wire|input|output)\b", statement))
    for net, (index, instance) in gates.items():
        name = net.strip()
        if name.startswith("\\"):
            pattern = re.escape(name) + r"(?=\s)"
        else:
            pattern = r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])"
        if len(re.findall(pattern, uses)) == 1:
            statements[index] = ""
    # new nets are declared ahead of the cells that use them
    statements = declared + [statement for statement in statements if statement.strip()] + added

    with open(arguments.output, "w") as result:
        result.write(text[:body_start] + ";".join(statements) + ";\n" + text[body_end:])
    print(f"macro_clock_enables: {changed} macro clock pins taken off their gates")


if __name__ == "__main__":
    main()
