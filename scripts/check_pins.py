#!/usr/bin/env python3
"""Pin order, LEF and Liberty of the hand-off views against the layout's DEF and the RTL's ports."""

import argparse
import re
import sys
from bisect import bisect_left


def fail_read(path, what):
    sys.exit(f"check_pins: cannot read {what} from {path}")


def rtl_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + top + r"\b(.*?)\);", text, re.S)
    if not match:
        fail_read(path, f"module {top}")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\b([^,;)]*)", header):
        direction, rest = declaration.groups()
        names = re.findall(r"(\[[^\]]*\])?\s*(\w+)\s*$", rest.strip())
        if not names:
            fail_read(path, f"the port in '{declaration.group(0).strip()}'")
        width, name = names[0]
        if width:
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
            if not bounds:
                fail_read(path, f"a numeric width for {name}")
            high, low = sorted(int(bound) for bound in bounds.groups())[::-1]
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail_read(path, "any port")
    return ports


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                high, low = sorted((int(high), int(low)))[::-1]
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail_read(path, "any port")
    return ports


def read_def(path):
    """Die box, pins (name -> direction, use, [(layer, rect)]) and routing blockages."""
    die = None
    pins = {}
    blockages = []
    section = None
    current = None
    shapes = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    pins[current] = {
                        "direction": direction.group(1) if direction else "",
                        "use": use.group(1) if use else "SIGNAL",
                        "shapes": [],
                    }
                    shapes = []
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    shapes.append((layer.group(1), tuple(int(value) for value in layer.groups()[1:])))
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                    if orient != "N":
                        sys.exit(f"check_pins: pin {current} has orientation {orient}, only N is read")
                    for layer_name, (x1, y1, x2, y2) in shapes:
                        pins[current]["shapes"].append((layer_name, (x + x1, y + y1, x + x2, y + y2)))
                    shapes = []
            elif section == "BLOCKAGES":
                match = re.search(r"- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
    if die is None or not pins:
        fail_read(path, "the die area and pins")
    return die, pins, blockages


def side_of(rect, die):
    if rect[0] == die[0]:
        return "west"
    if rect[2] == die[2]:
        return "east"
    if rect[1] == die[1]:
        return "south"
    if rect[3] == die[3]:
        return "north"
    return "inside"


def position_of(rect, side):
    if side in ("west", "east"):
        return (rect[1] + rect[3]) // 2
    return (rect[0] + rect[2]) // 2


def read_pin_order(path, dbu):
    order = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"check_pins: {path}:{number}: expected pin, side, layer and position")
        name, side, layer, position = words
        order.append((name, side, layer, round(float(position) * dbu), number))
    if not order:
        fail_read(path, "any pin")
    return order


def read_lef(path, dbu):
    pins = {}
    obstructions = []
    size = None
    block = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            block = words[1]
            pins[block] = {"direction": "", "use": "", "shapes": []}
        elif words[0] == "OBS":
            block = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == block:
            block = None
        elif words[0] == "DIRECTION" and block in pins:
            pins[block]["direction"] = words[1]
        elif words[0] == "USE" and block in pins:
            pins[block]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value) * dbu) for value in words[1:5])
            if block == "OBS":
                obstructions.append((layer, rect))
            elif block in pins:
                pins[block]["shapes"].append((layer, rect))
    if size is None or not pins:
        fail_read(path, "the macro size and pins")
    return size, pins, obstructions


def liberty_pins(path):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?leduc_ulu"?\s*\)', text)
    if not cell:
        fail_read(path, "cell leduc_ulu")
    return set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def compare_sets(problems, what, reference_name, reference, other_name, other):
    for name in sorted(set(reference) - set(other)):
        problems.append(f"{what}: {name} is in the {reference_name} but not in the {other_name}")
    for name in sorted(set(other) - set(reference)):
        problems.append(f"{what}: {name} is in the {other_name} but not in the {reference_name}")


def check_obstructions(problems, die, pins, blockages, obstructions, keepout):
    """Obstructions stay off pins and the block's own routing obstructions (keep-out and reserved tracks)."""
    by_layer = {}
    for layer, rect in obstructions:
        by_layer.setdefault(layer, []).append(rect)
    kept_clear = {}
    for layer, rect in blockages:
        kept_clear.setdefault(layer, []).append(("routing obstruction", rect))
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            kept_clear.setdefault(layer, []).append((f"pin {name}", rect))
    usable = area(die) - area(keepout)
    for layer in [f"M{level}" for level in range(1, 10)]:
        rects = sorted(by_layer.get(layer, []), key=lambda rect: rect[1])
        if not rects:
            problems.append(f"lef: no obstruction on {layer}")
            continue
        starts = [rect[1] for rect in rects]
        tallest = max(rect[3] - rect[1] for rect in rects)
        hits = 0
        for label, clear in kept_clear.get(layer, []):
            # obstructions are sorted by their lower edge, so only those that start below the
            # shape's top and no more than the tallest obstruction below its bottom can meet it
            low = bisect_left(starts, clear[1] - tallest)
            high = bisect_left(starts, clear[3])
            for rect in rects[low:high]:
                if overlaps(rect, clear):
                    hits += 1
                    if hits <= 5:
                        problems.append(f"lef: {layer} obstruction {rect} covers {label} {clear}")
        if hits > 5:
            problems.append(f"lef: {layer} has {hits} such overlaps in all")
        covered = sum(area(rect) for rect in rects) / usable
        print(f"check_pins: {layer} obstruction covers {100 * covered:.1f}% of the block outside the keep-out")
        floor = {"M6": 0.55, "M7": 0.55, "M9": 0.0}.get(layer, 0.98)
        if covered < floor:
            problems.append(f"lef: {layer} obstruction covers {100 * covered:.1f}%, expected at least {100 * floor:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="leduc_ulu")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan", help="pin order recorded when the pins were placed")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="*", default=[])
    options = parser.parse_args()

    problems = []
    ports = rtl_ports(options.rtl, options.top)
    die, def_pins, blockages = read_def(options.def_file)
    dbu = 1000
    signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}

    # DEF against RTL
    compare_sets(problems, "ports", "RTL", ports, "DEF", signal)
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"].lower() != ports[name]:
            problems.append(f"ports: {name} is {ports[name]} in the RTL and {signal[name]['direction']} in the DEF")
    if not supply:
        problems.append("def: no supply pins")
    for name, pin in supply.items():
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"M9"}:
            problems.append(f"def: supply pin {name} is on {sorted(layers)}, expected M9 only")

    # pin order against DEF
    placed = {}
    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            problems.append(f"def: pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        side = side_of(rect, die)
        placed[name] = (side, layer, position_of(rect, side))
    order = read_pin_order(options.pins, dbu)
    listed = {}
    for name, side, layer, position, number in order:
        if name in listed:
            problems.append(f"pins: {name} is listed twice")
        listed[name] = (side, layer, position)
    compare_sets(problems, "pins", "DEF", placed, "pin order", listed)
    moved = 0
    for name in sorted(set(placed) & set(listed)):
        if placed[name] != listed[name]:
            moved += 1
            problems.append(
                f"pins: {name} moved, pin order has {listed[name][0]} {listed[name][1]} {listed[name][2] / dbu:.3f}, "
                f"DEF has {placed[name][0]} {placed[name][1]} {placed[name][2] / dbu:.3f}")
    previous = {}
    for name, side, layer, position, number in order:
        if side in previous and position <= previous[side][1]:
            problems.append(f"pins: {options.pins}:{number}: {name} is not beyond {previous[side][0]} along the {side} edge")
        previous[side] = (name, position)
    sides = {}
    for side, _, _ in placed.values():
        sides[side] = sides.get(side, 0) + 1
    print(f"check_pins: {len(ports)} RTL ports, {len(signal)} DEF signal pins ("
          + ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
          + f"), {len(order)} in the pin order, {moved} moved")

    if options.floorplan:
        recorded = {}
        for line in open(options.floorplan):
            words = line.split()
            if len(words) == 4 and not line.startswith("#"):
                recorded[words[3]] = (words[0], words[1], round(float(words[2]) * dbu))
        if not recorded:
            fail_read(options.floorplan, "any pin")
        compare_sets(problems, "floorplan", "DEF", placed, "floorplan record", recorded)
        for name in sorted(set(placed) & set(recorded)):
            if placed[name] != recorded[name]:
                problems.append(f"floorplan: {name} was placed at {' '.join(map(str, recorded[name]))}, DEF has {' '.join(map(str, placed[name]))}")

    if options.netlist:
        compare_sets(problems, "netlist", "RTL", ports, "netlist", netlist_ports(options.netlist))

    if options.lef:
        size, lef_pins, obstructions = read_lef(options.lef, dbu)
        if size != (die[2] - die[0], die[3] - die[1]) or die[:2] != (0, 0):
            problems.append(f"lef: size {size} does not match the die {die}")
        compare_sets(problems, "lef", "DEF", def_pins, "LEF", lef_pins)
        for name in sorted(set(def_pins) & set(lef_pins)):
            expected = sorted(def_pins[name]["shapes"])
            found = sorted(lef_pins[name]["shapes"])
            if expected != found:
                problems.append(f"lef: pin {name} has shapes {found[:2]}, DEF has {expected[:2]}")
            if lef_pins[name]["direction"] != def_pins[name]["direction"]:
                problems.append(f"lef: pin {name} is {lef_pins[name]['direction']}, DEF has {def_pins[name]['direction']}")
            if (def_pins[name]["use"] in ("POWER", "GROUND")) != (lef_pins[name]["use"] in ("POWER", "GROUND")):
                problems.append(f"lef: pin {name} has use {lef_pins[name]['use']}, DEF has {def_pins[name]['use']}")
        keepouts = [rect for layer, rect in blockages if layer == "M9"]
        if len(keepouts) != 1:
            problems.append(f"def: expected the keep-out as the only M9 blockage, found {len(keepouts)}")
        else:
            check_obstructions(problems, die, def_pins, blockages, obstructions, keepouts[0])
        lef_sides = {}
        for name, pin in lef_pins.items():
            if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]:
                side = side_of(pin["shapes"][0][1], die)
                lef_sides[side] = lef_sides.get(side, 0) + 1
        supply_layers = sorted({layer for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")
                                for layer, _ in pin["shapes"]})
        supply_shapes = sum(len(pin["shapes"]) for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND"))
        if supply_layers != ["M9"]:
            problems.append(f"lef: supply pins on {supply_layers}, expected M9 only")
        print(f"check_pins: LEF has {len(lef_pins)} pins ("
              + ", ".join(f"{count} {side}" for side, count in sorted(lef_sides.items()))
              + f", {supply_shapes} supply shapes on {' '.join(supply_layers)}) and {len(obstructions)} obstructions")

    for path in options.liberty:
        found = liberty_pins(path)
        compare_sets(problems, f"liberty {path}", "RTL", ports, "Liberty", found)
        print(f"check_pins: {path} has {len(found)} pins")

    for problem in problems:
        print(f"check_pins: {problem}")
    if problems:
        print(f"check_pins: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    print("check_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
