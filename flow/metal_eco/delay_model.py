#!/usr/bin/env python3
"""Writes a linear delay model of the spare cells for the spare assignment.

Usage: delay_model.py OUT PLAN LIB... For each spare master of the plan, each
arc from an input pin to an output pin gets delay = a + b * input slew + c *
load and slew = d + e * input slew + f * load, fitted by least squares to the
worse of its rising and falling tables over input slews of 10 to 320 ps and
loads up to 46 fF (ps and fF). Input pins get their capacitance, and a
flop's data pin its setup time at 40 ps slews.
"""
import gzip
import re
import sys

import numpy


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("delay_model: unbalanced braces")


def groups(text, keyword):
    """Name and body of each group of this keyword at the top of text."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        found.append((match.group(1), text[match.start():group_end(text, match.end() - 1)]))
    return found


def table(body, name):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S)
    if not match:
        return None
    inner = match.group(1)
    index_1 = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', inner).group(1).split(",")]
    index_2 = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', inner).group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", inner, re.S).group(1))
    values = numpy.array([[float(value) for value in row.split(",")] for row in rows])
    if values.shape != (len(index_1), len(index_2)):
        sys.exit(f"delay_model: table {name} is {values.shape}, not {len(index_1)} by {len(index_2)}")
    return numpy.array(index_1), numpy.array(index_2), values


def fit(tables):
    """Least-squares plane over the worst of the tables, which share indices."""
    slews, loads, _ = tables[0]
    worst = numpy.max([values for _, _, values in tables], axis=0)
    rows = []
    targets = []
    for row, slew in enumerate(slews):
        if not 10 <= slew <= 320:
            continue
        for column, load in enumerate(loads):
            rows.append([1.0, slew, load])
            targets.append(worst[row, column])
    coefficients, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(targets), rcond=None)
    error = numpy.max(numpy.abs(numpy.array(rows) @ coefficients - numpy.array(targets)))
    return coefficients, error


def main():
    out, plan, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters = []
    for line in open(plan):
        words = line.split()
        if len(words) == 3 and not words[0].startswith("#") and words[0] != "tie":
            masters.append(words[1])
    cells = {}
    for path in libs:
        text = read(path)
        for name, body in groups(text, "cell"):
            if name in masters and name not in cells:
                cells[name] = body
    missing = [name for name in masters if name not in cells]
    if missing:
        sys.exit("delay_model: cells not found: " + " ".join(missing))

    lines = []
    worst_error = 0.0
    for master in masters:
        outputs = 0
        for pin, body in groups(cells[master], "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
            if direction == "input":
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
                if not capacitance:
                    sys.exit(f"delay_model: {master}/{pin} has no capacitance")
                lines.append(f"cap {master} {pin} {float(capacitance.group(1)):.4f}")
                setups = []
                for _, timing in groups(body, "timing"):
                    if re.search(r"timing_type\s*:\s*setup_rising", timing):
                        for name in ("rise_constraint", "fall_constraint"):
                            found = table(timing, name)
                            if found:
                                slews, clocks, values = found
                                setups.append(values[list(slews).index(40.0), list(clocks).index(40.0)])
                if setups:
                    lines.append(f"setup {master} {pin} {max(setups):.2f}")
                continue
            if direction != "output":
                continue
            arcs = {}
            for _, timing in groups(body, "timing"):
                if re.search(r"timing_type\s*:\s*(setup|hold|min_pulse|recovery|removal)", timing):
                    continue
                related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing).group(1)
                delays, slews = arcs.setdefault(related, ([], []))
                delays += [found for found in (table(timing, "cell_rise"), table(timing, "cell_fall")) if found]
                slews += [found for found in (table(timing, "rise_transition"), table(timing, "fall_transition")) if found]
            for related, (delays, slews) in sorted(arcs.items()):
                if not delays or not slews:
                    sys.exit(f"delay_model: {master} {related} to {pin} has no delay tables")
                delay, delay_error = fit(delays)
                slew, slew_error = fit(slews)
                worst_error = max(worst_error, delay_error, slew_error)
                lines.append(f"delay {master} {related} {pin} " + " ".join(f"{value:.4f}" for value in delay))
                lines.append(f"slew {master} {related} {pin} " + " ".join(f"{value:.4f}" for value in slew))
                outputs += 1
        if not outputs:
            sys.exit(f"delay_model: {master} has no output pin")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"delay_model: {len(masters)} masters in {out}, largest fitting error {worst_error:.1f} ps")


if __name__ == "__main__":
    main()
