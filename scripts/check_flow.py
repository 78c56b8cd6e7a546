#!/usr/bin/env python3
"""Holds the layout flow's reports to the sign-off bars."""

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

DESIGN = "leduc_ulu"
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as source:
        return source.read().splitlines()


def number_after(line, prefix, path, number):
    match = re.fullmatch(re.escape(prefix) + r"\s+(" + NUMBER + r")\s*", line)
    if match is None:
        raise Unreadable(f"cannot read line {number} of {os.path.basename(path)}: {line.strip()!r}")
    return float(match.group(1))


def report_sections(lines):
    """Split an ORFS report into its sections by the ==== / ---- banners."""
    sections = {}
    index = 0
    while index < len(lines):
        if lines[index].startswith("=====") and index + 2 < len(lines) and lines[index + 2].startswith("-----"):
            title = lines[index + 1].strip()
            body_start = index + 3
            body_end = body_start
            while body_end < len(lines) and not lines[body_end].startswith("====="):
                body_end += 1
            sections.setdefault(title, []).append((body_start, lines[body_start:body_end]))
            index = body_end
        else:
            index += 1
    return sections


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        key = parts[0].split(":")
        if len(parts) < 2 or len(key) not in (1, 2, 3) or not all(key):
            raise Unreadable(f"cannot read line {number} of {path}: {text!r}")
        rows.append((key, parts[1].strip()))
    return rows


# a row of the sign-off's own keys (NAME:CHECK[:ITEM]) or of this script's
# keys without a colon (flow-CHECK-ITEM)
def waiver(rows, check, item):
    for key, reason in rows:
        if len(key) == 1:
            if fnmatch.fnmatchcase(f"flow-{check}-{item}", key[0]):
                return key[0], reason
            continue
        if not fnmatch.fnmatchcase(DESIGN, key[0]) or key[1] != check:
            continue
        if len(key) == 2 or fnmatch.fnmatchcase(item, key[2]):
            return ":".join(key), reason
    return None


# router DRC
def check_drc(reports, logs, uncounted_code):
    path = os.path.join(reports, "5_route_drc.rpt")
    listed = 0
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("violation type:"):
            listed += 1
        elif line.strip() and not re.match(r"\s+(srcs:|bbox\s*=|comment:|dst:|src:)", line):
            raise Unreadable(f"cannot read line {number} of 5_route_drc.rpt: {line.strip()!r}")

    log_path = os.path.join(logs, "5_2_route.log")
    counted = None
    uncounted = 0
    complete = False
    for number, line in enumerate(read_lines(log_path), 1):
        if "DRT-0199" in line:
            match = re.search(r"Number of violations = (\d+)\.", line)
            if match is None:
                raise Unreadable(f"cannot read line {number} of 5_2_route.log: {line.strip()!r}")
            counted = int(match.group(1))
        elif uncounted_code in line:
            match = re.search(r"\] (\d+) violation\(s\)", line)
            if match is None:
                raise Unreadable(f"cannot read line {number} of 5_2_route.log: {line.strip()!r}")
            uncounted = int(match.group(1))
        elif "DRT-0198" in line:
            complete = True
    if counted is None or not complete:
        raise Unreadable("5_2_route.log has no finished detailed route")

    # The router leaves violations among cells, supplies and fill out of its
    # count, so they are added here; check_drc lists them.
    detail = f"{listed} in 5_route_drc.rpt, {counted} at the last iteration, {uncounted} left out of the router's count"
    return listed == 0 and counted == 0 and uncounted == 0, detail


# setup and hold, from the report of the ECO, the flow's last closure stage,
# which times the layout that is handed off on the sign-off's extraction
ECO_LINE = re.compile(r"^after\s+setup_wns_ps (" + NUMBER + r") setup_tns_ps (" + NUMBER + r") hold_wns_ps (" + NUMBER + r")\s*$")


def read_eco(path):
    lines = read_lines(path)
    found = None
    for number, line in enumerate(lines, 1):
        if line.startswith("after"):
            match = ECO_LINE.match(line)
            if match is None:
                raise Unreadable(f"cannot read line {number} of {os.path.basename(path)}: {line.strip()!r}")
            found = tuple(float(value) for value in match.groups())
    if found is None:
        raise Unreadable(f"{os.path.basename(path)} has no 'after' line")
    return found


def check_setup_slack(path):
    wns, tns, _ = read_eco(path)
    return wns >= 0 and tns >= 0, f"worst setup slack {wns:g} ps, total negative slack {tns:g} ps after the ECO"


def check_hold_slack(path):
    _, _, hold = read_eco(path)
    return hold >= 0, f"worst hold slack {hold:g} ps after the ECO"


def violation_count(sections, title, prefix, path):
    for start, body in sections.get(title, []):
        for offset, line in enumerate(body):
            if line.startswith(prefix):
                return int(number_after(line, prefix, path, start + offset + 1))
    raise Unreadable(f"6_finish.rpt has no {prefix!r} line")


# unconstrained endpoints
def setup_warnings(lines, start, end, path):
    """The check_setup warnings as {kind: names listed under it}."""
    counts = {}
    listed = {}
    kind = None
    for line in lines[start:end]:
        match = re.match(r"Warning: There (?:is|are) (\d+) (.*?)\.?\s*$", line)
        if match:
            kind = re.sub(r"^(input port|unconstrained endpoint)\b(?!s)", r"\1s", match.group(2))
            counts[kind] = counts.get(kind, 0) + int(match.group(1))
            listed.setdefault(kind, [])
        elif kind is not None and line.startswith("  ") and line.strip():
            listed[kind].append(line.strip())
    for kind, count in counts.items():
        if count != len(listed[kind]):
            raise Unreadable(f"{os.path.basename(path)} counts {count} {kind} but lists {len(listed[kind])}")
    return listed


def read_allowed(path):
    """Unread inputs and synchronized ports of the main mode that the sign-off configuration states."""
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    modes = [mode.get("name") for mode in config.get("mode", [])]
    unread = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            unread.update(entry.get("names", []))
    synchronized = set()
    for entry in config.get("crossing", []):
        if entry.get("scheme") == "synchroniser" and (not modes or modes[0] in entry.get("modes", modes)):
            synchronized.update(entry.get("from", []))
    if not unread and not synchronized:
        raise Unreadable(f"{path} states no unread input and no synchronized port")
    return unread, synchronized


# The timer lists a synchronized port as an input without a delay, and the
# first stage of its synchronizer as an unconstrained endpoint: the flop input
# that the port reaches through buffers and inverters alone.
def first_stages(port, pin_net, net_pins, components):
    stages = set()
    seen = set()
    pending = [pin_net[("PIN", port)]] if ("PIN", port) in pin_net else []
    if not pending:
        raise Unreadable(f"the final DEF has no port {port}")
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in net_pins[net]:
            master = components.get(instance, ("",))[0]
            if re.match(r"(BUF|HB|INV)", master) and pin == "A" and (instance, "Y") in pin_net:
                pending.append(pin_net[(instance, "Y")])
            elif re.search(r"DFF|SDF", master) and pin == "D":
                stages.add(instance.replace("\\", "") + "/D")
    if not stages:
        raise Unreadable(f"no flop is reached from {port} through buffers and inverters alone")
    return stages


def compare(found, expected, noun):
    extra = sorted(set(found) - expected)
    missing = sorted(expected - set(found))
    problems = []
    if extra:
        problems.append(f"{noun} not stated: {' '.join(extra)}")
    if missing:
        problems.append(f"{noun} stated but not listed: {' '.join(missing)}")
    return problems


def check_constrained(sections, finish_lines, logs, finish_path, allowed_path, nets, components):
    titles = [title for title in sections if "check_setup" in title]
    if not titles:
        floorplan = os.path.join(logs, "2_1_floorplan.log")
        earlier = ""
        if os.path.isfile(floorplan):
            lines = read_lines(floorplan)
            for index, line in enumerate(lines):
                if line.strip() == "Floorplan check_setup":
                    found = setup_warnings(lines, index + 1, min(index + 40, len(lines)), floorplan)
                    summary = ", ".join(f"{len(names)} {kind}" for kind, names in found.items())
                    earlier = f" (the floorplan's check_setup: {summary or 'clean'})"
        raise Unreadable("6_finish.rpt has no check_setup section" + earlier)
    warnings = {}
    for title in titles:
        for start, body in sections[title]:
            for kind, names in setup_warnings(finish_lines, start, start + len(body), finish_path).items():
                warnings.setdefault(kind, []).extend(names)

    unread, synchronized = read_allowed(allowed_path)
    if nets is None:
        raise Unreadable("the final DEF cannot be read for the synchronizers' first stages")
    # crossings from registers have no place in the port lists
    pin_net = {connection: net["name"] for net in nets for connection in net["connections"]}
    net_pins = {net["name"]: net["connections"] for net in nets}
    synchronized = {name for name in synchronized if ("PIN", name) in pin_net}
    stages = set()
    for port in sorted(synchronized):
        stages |= first_stages(port, pin_net, net_pins, components)

    expected = {"input ports missing set_input_delay": synchronized,
                "unconstrained endpoints": unread | stages}
    problems = []
    for kind in warnings:
        if kind not in expected:
            problems.append(f"{len(warnings[kind])} {kind}: {' '.join(warnings[kind])}")
    problems += compare(warnings.get("input ports missing set_input_delay", []),
                        synchronized, "inputs without a delay")
    problems += compare(warnings.get("unconstrained endpoints", []),
                        unread | stages, "unconstrained endpoints")
    if problems:
        return False, "; ".join(problems)
    return True, (f"{len(synchronized)} inputs without a delay (synchronized ports) and "
                  f"{len(unread | stages)} unconstrained endpoints ({len(unread)} unread inputs, "
                  f"{len(stages)} first synchronizer stages), as {os.path.basename(allowed_path)} states")


# placement and macros from the final DEF
def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    die = None
    components = {}
    expected_components = expected_nets = None
    section = None
    nets = []
    supplies = []
    net = None
    special = None
    statement = ""
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", text)
                    if len(values) != 4:
                        raise Unreadable(f"cannot read line {number} of {os.path.basename(path)}: {text!r}")
                    die = tuple(int(value) for value in values)
                elif re.match(r"COMPONENTS \d+ ;", text):
                    section = "COMPONENTS"
                    expected_components = int(text.split()[1])
                elif re.match(r"NETS \d+ ;", text):
                    section = "NETS"
                    expected_nets = int(text.split()[1])
                elif re.match(r"SPECIALNETS \d+ ;", text):
                    section = "SPECIALNETS"
                continue
            if text == f"END {section}":
                if section == "NETS" and net is not None:
                    nets.append(net)
                section = None
                net = None
                continue
            if section == "SPECIALNETS":
                if text.startswith("- "):
                    special = text.split()[1]
                if special is not None and re.search(r"\+ USE (POWER|GROUND)\b", text) and special not in supplies:
                    supplies.append(special)
            elif section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+)(.*);$", statement)
                statement = ""
                if match is None:
                    raise Unreadable(f"cannot read the component ending on line {number} of {os.path.basename(path)}")
                name, master, rest = match.groups()
                placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                if placement:
                    status, x, y, orient = placement.groups()
                    components[name] = (master, status, int(x), int(y), orient)
                else:
                    status = "UNPLACED" if "UNPLACED" in rest else "NONE"
                    components[name] = (master, status, None, None, None)
            else:
                if text.startswith("- "):
                    if net is not None:
                        nets.append(net)
                    net = {"name": text.split()[1], "pins": 0, "connections": [], "routed": False, "header": True}
                if net is None:
                    raise Unreadable(f"cannot read line {number} of {os.path.basename(path)}: {text!r}")
                if net["header"]:
                    head = text.split("+", 1)[0]
                    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    net["pins"] += len(connections)
                    net["connections"] += connections
                    if "+" in text or text.endswith(";"):
                        net["header"] = False
                if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text):
                    net["routed"] = True
    if die is None or expected_components is None or expected_nets is None:
        raise Unreadable(f"{os.path.basename(path)} lacks its die area, components or nets")
    if len(components) != expected_components or len(nets) != expected_nets:
        raise Unreadable(f"{os.path.basename(path)} lists {len(components)} of {expected_components} components "
                         f"and {len(nets)} of {expected_nets} nets")
    return die, components, nets, supplies


def macro_sizes(kit, macros, dbu):
    sizes = {}
    for macro in macros:
        text = "\n".join(read_lines(os.path.join(kit, "lef", f"{macro}.lef")))
        match = re.search(r"SIZE\s+(" + NUMBER + r")\s+BY\s+(" + NUMBER + r")", text)
        if match is None:
            raise Unreadable(f"{macro}.lef has no SIZE")
        sizes[macro] = (round(float(match.group(1)) * dbu), round(float(match.group(2)) * dbu))
    return sizes


def read_spare_plan(path):
    """Masters and counts of an island, the number of islands and of island units."""
    lines = read_lines(path)
    masters = {}
    islands = units = 0
    tie = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 3 and words[2].isdigit():
            masters[words[1]] = int(words[2])
            if words[0] == "tie":
                tie = words[1]
        elif len(words) == 2 and words[0] == "islands" and words[1].isdigit():
            islands += int(words[1])
            units += int(words[1])
        elif len(words) == 5 and words[0] == "register_port" and words[2].isdigit() and words[3].isdigit():
            islands += int(words[2])
            units += int(words[2]) * int(words[3])
        else:
            raise Unreadable(f"cannot read line {number} of {os.path.basename(path)}: {line!r}")
    if not masters or not islands:
        raise Unreadable(f"{os.path.basename(path)} gives no spare kinds or no islands")
    return masters, tie, islands, units


def check_spares(components, plan_path):
    masters, tie, islands, units = read_spare_plan(plan_path)
    found = {}
    for name, entry in components.items():
        if name.startswith("spare_"):
            found[entry[0]] = found.get(entry[0], 0) + 1
    expected = {master: count * (islands if master == tie else units) for master, count in masters.items()}
    wrong = [f"{master} {found.get(master, 0)} of {count}"
             for master, count in sorted(expected.items()) if found.get(master, 0) != count]
    wrong += [f"{master} {count} not in the plan" for master, count in sorted(found.items()) if master not in masters]
    total = sum(found.values())
    if wrong:
        return False, f"{total} spare cells, by master: {', '.join(wrong)}"
    return True, f"{total} spare cells in {islands} islands, every master as planned"


def check_unplaced(components):
    unplaced = sorted(name for name, entry in components.items() if entry[1] not in ("PLACED", "FIXED", "COVER"))
    return not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced {' '.join(unplaced[:5])}".strip()


def check_macros(components, die, sizes):
    problems = []
    boxes = []
    for name, (master, status, x, y, orient) in sorted(components.items()):
        if master not in sizes:
            continue
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{name} {status}")
            continue
        if orient not in ("N", "FN"):
            problems.append(f"{name} turned {orient}")
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} outside the die")
        for other_name, other in boxes:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                problems.append(f"{name} overlaps {other_name}")
        boxes.append((name, box))
    if not boxes:
        raise Unreadable("the final DEF holds none of the macros")
    return not problems, f"{len(boxes)} macros, {len(problems)} problems {'; '.join(problems[:4])}".strip()


def check_unrouted(nets):
    unrouted = sorted(net["name"] for net in nets if net["pins"] >= 2 and not net["routed"])
    return not unrouted, f"{len(nets)} nets, {len(unrouted)} with two or more pins unrouted {' '.join(unrouted[:5])}".strip()


# supply nets
def check_supply(logs, supplies):
    path = os.path.join(logs, "6_report.log")
    connected = set()
    faults = []
    for line in read_lines(path):
        match = re.search(r"PSM-0040\] All shapes on net (\S+) are connected", line)
        if match:
            connected.add(match.group(1))
        elif re.search(r"PSM-\d+\].*(unconnected|not connected|floating|no connection)", line, re.I):
            faults.append(line.strip())
    missing = sorted(set(supplies) - connected)
    detail = f"connected: {' '.join(sorted(connected)) or 'none'}"
    if missing:
        detail += f", no report of {' '.join(missing)}"
    if faults:
        detail += f", {len(faults)} faults ({faults[0]})"
    return not missing and not faults, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", default="build/flow", help="the flow's work folder")
    parser.add_argument("--uncounted-code", required=True,
                        help="message code of the router's line that counts violations left out of its total")
    parser.add_argument("--reports", help="default: FLOW/reports/asap7/leduc_ulu/base")
    parser.add_argument("--logs", help="default: FLOW/logs/asap7/leduc_ulu/base")
    parser.add_argument("--def", dest="def_file", help="default: FLOW/db/6_final.def")
    parser.add_argument("--eco-report", help="default: FLOW/eco/report.txt")
    parser.add_argument("--pending", action="append", help="default: tb/pending and signoff/pending, where they exist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--spare-plan", default="flow/spares/plan.txt")
    parser.add_argument("--allowed", default="signoff/leduc_ulu.common.toml",
                        help="sign-off configuration with the unread inputs and synchronized ports")
    arguments = parser.parse_args()

    base = os.path.join("asap7", DESIGN, "base")
    reports = arguments.reports or os.path.join(arguments.flow, "reports", base)
    logs = arguments.logs or os.path.join(arguments.flow, "logs", base)
    def_file = arguments.def_file or os.path.join(arguments.flow, "db", "6_final.def")
    eco_report = arguments.eco_report or os.path.join(arguments.flow, "eco", "report.txt")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    results = []

    def run(check, item, function, *parameters):
        try:
            passed, detail = function(*parameters)
        except Unreadable as error:
            passed, detail = False, f"not evaluated: {error}"
        results.append((check, item, passed, detail))

    try:
        pending = []
        for path in arguments.pending or ["tb/pending", "signoff/pending"]:
            pending += read_pending(path)
    except Unreadable as error:
        print(f"FAIL pending               {error}")
        print("check_flow: the pending list cannot be read")
        return 1

    finish_path = os.path.join(reports, "6_finish.rpt")
    try:
        finish_lines = read_lines(finish_path)
        finish_error = None
    except Unreadable as error:
        finish_lines, finish_error = [], error
    sections = report_sections(finish_lines)

    def finish(function, *parameters):
        if finish_error is not None:
            raise finish_error
        return function(*parameters)

    try:
        die, components, nets, supplies = read_def(def_file)
        def_error = None
    except (Unreadable, OSError, ValueError) as error:
        components, nets, def_error = {}, None, error

    run("routing", "drc", check_drc, reports, logs, arguments.uncounted_code)
    run("slack", "setup", check_setup_slack, eco_report)
    run("slack", "hold", check_hold_slack, eco_report)
    run("constrained", "endpoints", finish, check_constrained, sections, finish_lines, logs, finish_path,
        arguments.allowed, nets, components)

    try:
        if def_error is not None:
            raise def_error
        with open(arguments.design) as source:
            macros = json.load(source)["macros"]
        dbu_match = None
        with open(def_file, errors="replace") as source:
            for line in source:
                dbu_match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line.strip())
                if dbu_match or line.startswith("COMPONENTS"):
                    break
        if dbu_match is None:
            raise Unreadable(f"{os.path.basename(def_file)} has no UNITS line")
        sizes = macro_sizes(kit, macros, int(dbu_match.group(1)))
        run("placement", "unplaced", check_unplaced, components)
        run("placement", "spares", check_spares, components, arguments.spare_plan)
        run("macros", "legal", check_macros, components, die, sizes)
        run("routing", "unrouted", check_unrouted, nets)
        run("grid", "supply", check_supply, logs, supplies)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        for check, item in (("placement", "unplaced"), ("placement", "spares"), ("macros", "legal"), ("routing", "unrouted"), ("grid", "supply")):
            results.append((check, item, False, f"not evaluated: {error}"))

    failures = 0
    opened = 0
    for check, item, passed, detail in results:
        verdict = "PASS"
        if not passed:
            # an item that could not be read is never covered by the pending list
            row = None if detail.startswith("not evaluated") else waiver(pending, check, item)
            if row is None:
                verdict = "FAIL"
                failures += 1
            else:
                verdict = "OPEN"
                opened += 1
                detail += f" (pending {row[0]}: {row[1]})"
        print(f"{verdict:4} {check + ':' + item:22} {detail}")

    if failures:
        print(f"check_flow: {failures} failing items")
    elif opened:
        print(f"check_flow: no failing items, {opened} pending")
    else:
        print("check_flow: all items pass")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
