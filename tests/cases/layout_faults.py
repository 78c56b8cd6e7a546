#!/usr/bin/env python3
# Copies a routed DEF with one fault planted for the layout checks. The line
# "planted: FIGURE" gives what the failing check must quote, written as the
# check prints it but without the DEF's escapes.

import re
import sys

CASES = (
    "reserved_signal", "reserved_supply", "padding", "clock_trunk",
    "macro_orient", "pin_side", "keepout_cell", "scan_cut",
)


def fail(message):
    print(f"layout_faults: {message}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    with open(path) as stream:
        return stream.readlines()


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start + 1, end


def statements(lines, name):
    """(first line, last line) of every "- ..." statement of a section"""
    start, end = section(lines, name)
    index = start
    while index < end:
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield first, index
        index += 1


def units(lines):
    for line in lines[:200]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    fail("no UNITS")


def die_area(lines):
    for line in lines[:200]:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) for value in match.groups()]
    fail("no DIEAREA")


def reserved_track(lines, layer, axis, fraction):
    """a reserved track (every fourth from the first) near a fraction of the grid"""
    for line in lines:
        match = re.match(rf"TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", line)
        if match:
            first, count, step = (int(value) for value in match.groups())
            return first + 4 * step * int(fraction * (count - 1) / 4)
        if line.startswith("COMPONENTS"):
            break
    fail(f"no {axis} tracks on {layer}")


def micron(value, dbu):
    """a coordinate as Tcl prints double(value) / dbu"""
    return repr(value / dbu)


def components(lines):
    placed = {}
    for first, last in statements(lines, "COMPONENTS"):
        text = " ".join(lines[first:last + 1])
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient, first)
    return placed


def net_connections(lines, first, last):
    text = " ".join(lines[first:last + 1])
    head = text.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def net_name(line):
    return line.split()[1]


def masters_from_lef(paths):
    """width and signal pin count of every CORE master"""
    masters = {}
    for path in paths:
        with open(path) as stream:
            name = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "signals": 0}
                elif name and words[0] == "CLASS" and len(words) > 1:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                elif name and words[0] == "PIN":
                    masters[name]["signals"] += 1
                elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["signals"] -= 1
    return masters


def reserved_signal(lines):
    dbu = units(lines)
    x0, _, x1, _ = die_area(lines)
    y = reserved_track(lines, "M6", "Y", 0.5)
    for first, last in statements(lines, "NETS"):
        if "+ USE SIGNAL" in " ".join(lines[first:last + 1]) and any("ROUTED" in line for line in lines[first:last + 1]):
            name = net_name(lines[first])
            start = (x0 + x1) // 3
            lines[last] = lines[last].rstrip().rstrip(";").rstrip() + "\n"
            lines.insert(last + 1, f"      NEW M6 ( {start} {y} ) ( {start + 4 * dbu} * ) ;\n")
            return f"{name.replace(chr(92), '')} (M6 {micron(y, dbu)})"
    fail("no routed signal net")


def reserved_supply(lines):
    dbu = units(lines)
    _, y0, _, y1 = die_area(lines)
    x = reserved_track(lines, "M7", "X", 0.55)
    for first, last in statements(lines, "SPECIALNETS"):
        if net_name(lines[first]) == "VDD":
            routed = next(index for index in range(first, last + 1) if "+ ROUTED" in lines[index])
            bottom = (y0 + y1) // 2
            lines.insert(routed + 1, f"      NEW M7 32 + SHAPE STRIPE ( {x} {bottom} ) ( {x} {bottom + 5 * dbu} )\n")
            return f"VDD (M7 {micron(x, dbu)})"
    fail("no VDD special net")


def padding(lines, lefs):
    dbu = units(lines)
    masters = masters_from_lef(lefs)
    placed = components(lines)
    rows = {}
    for name, (master, x, y, orient, line) in placed.items():
        if master not in masters or re.match(r"(FILLER|DECAP)", master):
            continue
        rows.setdefault(y, []).append((x, name))
    site = 0.054 * dbu
    for y in sorted(rows)[len(rows) // 2:]:
        cells = sorted(rows[y])
        for (x, name), (next_x, next_name) in zip(cells, cells[1:]):
            master = masters[placed[name][0]]
            if master["class"] != "CORE" or master["signals"] < 5 or "TAP" in placed[next_name][0]:
                continue
            right = x + round(master["width"] * dbu)
            if next_x - right >= site:
                line = placed[next_name][4]
                lines[line] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {right} {y} )", lines[line], count=1)
                return name.replace("\\", "")
    fail("no listed cell with a movable neighbour")


def clock_trunk(lines):
    placed = components(lines)
    tree = re.compile(r"^(BUF|INV|CKINV|ICG)")
    best = None
    for first, last in statements(lines, "NETS"):
        text = " ".join(lines[first:last + 1])
        if "+ USE CLOCK" not in text:
            continue
        connections = net_connections(lines, first, last)
        if not all(inst == "PIN" or tree.match(placed.get(inst, ("",))[0]) for inst, _ in connections):
            continue
        upper = 0
        for match in re.finditer(r"(?:ROUTED|NEW) M[67] \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text):
            x0, y0, x1, y1 = match.groups()
            upper += abs(int(x0) - int(x1)) if x1 != "*" else abs(int(y0) - int(y1)) if y1 != "*" else 0
        if best is None or upper > best[0]:
            best = (upper, first, last)
    if best is None:
        fail("no clock trunk net")
    # The vias up to M6 and M7 go with the wires, and a via that was the only
    # shape of its path leaves nothing.
    _, first, last = best
    kept = []
    for line in lines[first:last + 1]:
        line = re.sub(r"\b(ROUTED|NEW) M[67] ", r"\1 M5 ", line.rstrip().rstrip(";").rstrip())
        line = re.sub(r" VIA(56|67)\b", "", line)
        if re.fullmatch(r"\s*NEW M5 \( -?\d+ -?\d+ \)", line):
            continue
        kept.append(line + "\n")
    kept[-1] = kept[-1].rstrip() + " ;\n"
    lines[first:last + 1] = kept
    return net_name(lines[first]).replace("\\", "")


def macro_orient(lines):
    # the west macro of a facing pair, turned so that its pins face away from the channel
    for name, (master, x, y, orient, line) in components(lines).items():
        if master == "fakeram_256x128" and orient == "FN" and "g_log" in name:
            lines[line] = lines[line].replace(") FN", ") N", 1)
            return name.replace("\\", "")
    fail("no mirrored log-buffer SRAM")


def pin_side(lines):
    dbu = units(lines)
    _, _, x1, _ = die_area(lines)
    for first, last in statements(lines, "PINS"):
        if net_name(lines[first]) == "fab_req_valid":
            for index in range(first, last + 1):
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+", lines[index])
                if match:
                    status, x, y = match.groups()
                    lines[index] = lines[index][:match.start()] + f"+ {status} ( {x1 - int(x)} {y} ) N" + lines[index][match.end():]
                    return f"fab_req_valid (M6 at {(x1 - int(x)) / dbu:.3f} {int(y) / dbu:.3f})"
    fail("no pin fab_req_valid")


def keepout_cell(lines):
    _, _, x1, y1 = die_area(lines)
    for name, (master, x, y, orient, line) in components(lines).items():
        if name.startswith("u_regs") and not master.startswith(("fake", "FILLER", "DECAP", "TAP")):
            lines[line] = re.sub(r"\( -?\d+ -?\d+ \) \S+ ;", f"( {x1 - 20000} {y1 - 20250} ) N ;", lines[line], count=1)
            return name.replace("\\", "")
    fail("no cell to move")


def scan_cut(lines):
    # the scan input of a flop well inside a chain is left open
    cut = 0
    for first, last in statements(lines, "NETS"):
        for index in range(first, last + 1):
            match = re.search(r" \( (\S+) SI \)", lines[index])
            if match and "scan_in" not in lines[first]:
                cut += 1
                if cut == 5000:
                    lines[index] = lines[index][:match.start()] + lines[index][match.end():]
                    return f"{match.group(1).replace(chr(92), '')}/SI"
    fail("no scan input to cut")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in CASES:
        fail(f"usage: layout_faults.py {{{'|'.join(CASES)}}} IN.def OUT.def [LEF ...]")
    case, source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    lines = read_def(source)
    if case == "padding":
        figure = padding(lines, lefs)
    else:
        figure = globals()[case](lines)
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"planted: {figure}")


if __name__ == "__main__":
    main()
