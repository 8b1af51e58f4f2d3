#!/usr/bin/env python3
# Generator of the min and max Liberty models of dbf. It reads the nominal model that
# write_timing_model writes and the table of derated port figures from the same view session
# (flow/write_views.tcl).
# Usage: flow/model_bounds.py NOMINAL.lib FIGURES.tsv MIN.lib MAX.lib
import argparse
import os
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREE = {"min_clock_tree_path": "clock_early", "max_clock_tree_path": "clock_late"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class BoundError(Exception):
    pass


def read_figures(path):
    header = {}
    figures = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            words = line[1:].split()
            header.update(zip(words[0::2], words[1::2]))
            continue
        fields = line.split("\t")
        if fields == ["port", "transition", "figure", "value"]:
            continue
        if len(fields) != 4:
            raise BoundError("%s line %d: cannot read '%s'" % (path, number, line))
        port, transition, figure, value = fields
        figures[(port, transition, figure)] = float(value)
    for key in ("derate_early", "derate_late"):
        if key not in header:
            raise BoundError("%s has no %s in its header" % (path, key))
    if not figures:
        raise BoundError("%s holds no figures" % path)
    return float(header["derate_early"]), float(header["derate_late"]), figures


def numbers(line):
    match = re.search(r'\("([^"]*)"\)', line)
    if not match:
        raise BoundError("no values in '%s'" % line.strip())
    return [float(value) for value in match.group(1).split(",")]


def with_numbers(line, values):
    return re.sub(r'\("[^"]*"\)', '("%s")' % ",".join("%.5f" % value for value in values), line, count=1)


# OpenSTA reads a one-axis table by straight lines between its points, and beyond either end
# along the last segment.
def table_value(index, values, load):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load >= index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (load - low) / (high - low)
    return (1 - share) * values[segment] + share * values[segment + 1]


def bound(nominal, table, min_path, max_path):
    early_derate, late_derate, figures = read_figures(table)
    lines = open(nominal).read().split("\n")
    outputs = {"min": list(lines), "max": list(lines)}
    used = set()
    shifts = {"min": [], "max": []}
    arcs = 0

    def figure(port, transition, name):
        key = (port, transition, name)
        if key not in figures:
            raise BoundError("no %s %s figure for %s in %s" % (transition, name, port, table))
        used.add(key)
        return figures[key]

    # LIBRARY NAME
    for side, path in (("min", min_path), ("max", max_path)):
        name = os.path.splitext(os.path.basename(path))[0]
        for number, line in enumerate(lines):
            if re.match(r"\s*library\s*\(", line):
                outputs[side][number] = re.sub(r"library\s*\(\s*\"?[^\")]*\"?\s*\)", "library (%s)" % name, line)
                break
        else:
            raise BoundError("%s has no library group" % nominal)

    # TIMING GROUPS
    stack = []
    port = None
    capacitance = {}
    number = 0
    while number < len(lines):
        line = lines[number]
        stripped = line.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
        if opened:
            stack.append(opened.group(1))
            if opened.group(1) == "pin":
                port = opened.group(2)
        elif stripped == "}":
            if not stack:
                raise BoundError("%s line %d: unbalanced brace" % (nominal, number + 1))
            stack.pop()
        elif stack and stack[-1] == "pin":
            match = re.match(r"capacitance\s*:\s*([-0-9.eE+]+)", stripped)
            if match:
                capacitance[port] = float(match.group(1))
        if not (opened and opened.group(1) == "timing"):
            number += 1
            continue

        # One timing group, to its closing brace
        start = number
        depth = 1
        number += 1
        while depth > 0:
            if number >= len(lines):
                raise BoundError("%s ends inside a timing group of %s" % (nominal, port))
            depth += lines[number].count("{") - lines[number].count("}")
            number += 1
        stack.pop()
        group = range(start, number)
        kind = sense = related = None
        for index in group:
            match = re.match(r"\s*(timing_type|timing_sense|related_pin)\s*:\s*\"?([\w\[\]]+)\"?\s*;", lines[index])
            if match:
                if match.group(1) == "timing_type":
                    kind = match.group(2)
                elif match.group(1) == "timing_sense":
                    sense = match.group(2)
                else:
                    related = match.group(2)
        tables = []
        for index in group:
            match = re.match(r"\s*(\w+)\((\w+)\)\s*\{", lines[index])
            if match and match.group(1) in EDGES:
                axis = values = None
                for inner in range(index + 1, number):
                    if re.match(r"\s*index_1\(", lines[inner]):
                        axis = inner
                    elif re.match(r"\s*values\(", lines[inner]):
                        values = inner
                        break
                if values is None:
                    raise BoundError("%s line %d: a table without values" % (nominal, index + 1))
                tables.append((EDGES[match.group(1)], axis, values))
        if not tables:
            raise BoundError("%s line %d: a %s arc of %s without delay tables" % (nominal, start + 1, kind, port))
        arcs += 1

        if kind in CHECKS:
            for transition, axis, values in tables:
                if axis is not None:
                    raise BoundError("%s line %d: a %s check of %s with a table" % (nominal, start + 1, kind, port))
                value = figure(port, transition, CHECKS[kind])
                for side in ("min", "max"):
                    outputs[side][values] = with_numbers(lines[values], [value])
        elif kind in TREE:
            if sense != "positive_unate":
                raise BoundError("%s line %d: a %s %s arc" % (nominal, start + 1, sense, kind))
            for transition, axis, values in tables:
                value = figure(port, transition, TREE[kind])
                for side in ("min", "max"):
                    outputs[side][values] = with_numbers(lines[values], [value])
        elif kind == "rising_edge":
            load = capacitance.get(port)
            if load is None:
                raise BoundError("%s: no capacitance on %s ahead of its arcs" % (nominal, port))
            load += figure(port, "-", "load")
            for transition, axis, values in tables:
                delays = numbers(lines[values])
                index = numbers(lines[axis]) if axis is not None else [0.0]
                if len(index) != len(delays):
                    raise BoundError("%s line %d: index and values differ in length" % (nominal, values + 1))
                reference = table_value(index, delays, load)
                for side, name, derate in (("min", "early", early_derate), ("max", "late", late_derate)):
                    target = figure(port, transition, name)
                    shifted = [target + derate * (delay - reference) for delay in delays]
                    outputs[side][values] = with_numbers(lines[values], shifted)
                    shifts[side].append((target - reference, port, transition))
        else:
            raise BoundError("%s line %d: no figure for a %s arc of %s from %s" % (nominal, start + 1, kind, port,
                                                                                     related))
    if stack:
        raise BoundError("%s ends inside a %s group" % (nominal, stack[-1]))
    if arcs == 0:
        raise BoundError("%s holds no timing arcs" % nominal)

    for side, path in (("min", min_path), ("max", max_path)):
        with open(path, "w") as channel:
            channel.write("\n".join(outputs[side]))
    unused = sorted(key for key in figures if key not in used and key[2] != "load")
    return arcs, shifts, unused


def main():
    parser = argparse.ArgumentParser(description="Min and max Liberty models of dbf from the nominal model")
    parser.add_argument("nominal", help="model written by write_timing_model")
    parser.add_argument("figures", help="derated port figures of the same session")
    parser.add_argument("min", help="min library to write, named after the file")
    parser.add_argument("max", help="max library to write, named after the file")
    arguments = parser.parse_args()
    try:
        arcs, shifts, unused = bound(arguments.nominal, arguments.figures, arguments.min, arguments.max)
    except (BoundError, OSError, ValueError) as error:
        print("model_bounds: FAIL, %s" % error)
        return 1
    for side in ("min", "max"):
        if shifts[side]:
            low = min(shifts[side])
            high = max(shifts[side])
            print("model_bounds: %s clock-to-output arcs moved by %.1f ps (%s %s) to %.1f ps (%s %s) at the reference load"
                  % (side, low[0], low[1], low[2], high[0], high[1], high[2]))
    # A figure without an arc is a path that the nominal model does not carry.
    for port, transition, name in unused:
        print("model_bounds: note, the %s figure of %s (%s) has no arc in the model" % (name, port, transition))
    print("model_bounds: %d arcs written to %s and %s" % (arcs, arguments.min, arguments.max))
    return 0


if __name__ == "__main__":
    sys.exit(main())
