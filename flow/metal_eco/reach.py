#!/usr/bin/env python3
"""Lists the pins that a routing pass's wires do not reach.

Usage: reach.py ROUTED.def NETS LEF... For each net of NETS, a cell pin is
reached when a wire, patch or via of the net on one of the pin's layers
touches one of the pin's shapes there. The router's own connectivity check
passed a pass whose wires stopped 1.2 um short of a flop's scan input, which
only the sign-off's LVS found. Prints one line for each pin not reached and
a count; a net, cell or macro that cannot be read fails.
"""
import re
import sys

ORIENTS = ("N", "S", "FN", "FS")


def read_lef(paths):
    widths, macros = {}, {}
    for path in paths:
        layer = macro = pin = None
        in_port = False
        port_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and macro is None and len(words) >= 2:
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer and macro is None:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif macro and pin and words[0] == "PORT":
                in_port = True
            elif macro and pin and in_port and words[0] == "LAYER":
                port_layer = words[1]
            elif macro and pin and in_port and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                macros[macro]["pins"][pin].append((port_layer, values))
            elif macro and pin and in_port and words[0] == "POLYGON":
                values = [float(value) for value in words[1:] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                macros[macro]["pins"][pin].append((port_layer, [min(xs), min(ys), max(xs), max(ys)]))
            elif words[0] == "END" and pin and in_port and len(words) == 1:
                in_port = False
            elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and macro and len(words) == 2 and words[1] == macro:
                macro = None
    return widths, macros


def placed_rect(rect, size, x, y, orient, scale):
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        box = (x1, height - y2, x2, height - y1)
    return (x + round(box[0] * scale), y + round(box[1] * scale), x + round(box[2] * scale), y + round(box[3] * scale))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_shapes(routing, widths, scale):
    """Shapes of a net's ROUTED text by layer: wires, patches and via points."""
    shapes = {}
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            raise ValueError(f"layer {layer} of a wire is not in the LEF")
        half = round(widths[layer] * scale / 2)
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                last = points[-1] if points else (None, None)
                px = last[0] if values[0] == "*" else int(values[0])
                py = last[1] if values[1] == "*" else int(values[1])
                points.append((px, py))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = [int(value) for value in words[index + 2:close]]
                px, py = points[-1]
                shapes.setdefault(layer, []).append((px + dx1, py + dy1, px + dx2, py + dy2))
                index = close + 1
            elif re.match(r"^VIA(\d)(\d)", word):
                bottom, top = re.match(r"^VIA(\d)(\d)", word).groups()
                px, py = points[-1]
                for number in (bottom, top):
                    shapes.setdefault(f"M{number}", []).append((px, py, px, py))
                index += 1
            elif word in ("MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
                index += 2
            elif word == ";":
                index += 1
            else:
                raise ValueError(f"'{word}' in a wire is not understood")
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            shapes.setdefault(layer, []).append(box)
    return shapes


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, nets_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    widths, macros = read_lef(lef_paths)
    wanted = set(open(nets_path).read().split())
    text = open(def_path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

    nets_section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    entries = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets_section, re.M | re.S):
        if match.group(1) in wanted:
            entries[match.group(1)] = match.group(2)
    missing = wanted - set(entries)
    if missing:
        sys.exit(f"reach: nets missing from {def_path}: {' '.join(sorted(missing))}")

    unreached = []
    pins_seen = 0
    for name in sorted(entries):
        body = entries[name]
        head, _, routing = body.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        try:
            shapes = net_shapes("+ ROUTED" + routing, widths, scale) if routing else {}
        except (ValueError, IndexError) as error:
            sys.exit(f"reach: net {name}: {error}")
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in components:
                sys.exit(f"reach: cell {inst} of net {name} is not placed in {def_path}")
            master, x, y, orient = components[inst]
            if master not in macros or pin not in macros[master]["pins"] or macros[master]["size"] is None:
                sys.exit(f"reach: pin {master}/{pin} is not in the LEF")
            if orient not in ORIENTS:
                sys.exit(f"reach: cell {inst} has orientation {orient}, which is not read")
            pins_seen += 1
            reached = False
            for layer, rect in macros[master]["pins"][pin]:
                box = placed_rect(rect, macros[master]["size"], x, y, orient, scale)
                if any(touches(box, shape) for shape in shapes.get(layer, [])):
                    reached = True
                    break
            if not reached:
                unreached.append((name, inst, pin))
    for name, inst, pin in unreached:
        print(f"{name} {inst}/{pin}")
    print(f"reach: {len(unreached)} of {pins_seen} pins on {len(entries)} nets not reached")


if __name__ == "__main__":
    main()
