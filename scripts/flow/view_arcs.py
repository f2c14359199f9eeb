#!/usr/bin/env python3
"""Timing view with measured boundary arcs.

Takes the library that write_timing_model wrote and the arcs that
write_abstract.tcl measured on the same database, and writes the view:
setup and hold tables of the inputs from the derated measurement, over the
clock's and the data's transition, and two clock-to-output arcs for each
output, the latest and the earliest path, over the clock's transition and
the load. A pin's capacitance, by edge and analysis, is the one that
write_abstract.tcl measured. Every other group is copied unchanged. The
view is a generated file; this script is its generator.
"""

import re
import sys
from collections import defaultdict

CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
CHECK_TEMPLATE = "view_check"
DELAY_TEMPLATE = "view_delay"
# OpenSTA keeps one of two arcs that agree in pins, role and conditions, so
# the latest and the earliest arc carry different SDF condition labels.
LABELS = {"max": "late", "min": "early"}


def read_arcs(path):
    checks = defaultdict(dict)
    delays = defaultdict(dict)
    caps = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "check" and len(fields) == 9:
                _, pin, rise_fall, kind, clock, edge, clock_slew, data_slew, value = fields
                checks[(pin, kind, clock, edge, rise_fall)][(float(clock_slew), float(data_slew))] = float(value)
            elif fields[0] == "delay" and len(fields) == 10:
                _, pin, rise_fall, side, clock, edge, clock_slew, load, delay, slew = fields
                delays[(pin, clock, edge, side, rise_fall)][(float(clock_slew), float(load))] = (float(delay), float(slew))
            elif fields[0] == "pin_cap" and len(fields) == 5:
                _, pin, rise_fall, side, value = fields
                caps[pin][(rise_fall, side)] = float(value)
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    return checks, delays, caps


def axes(points):
    """The two index lists of a full grid of measured points."""
    first = sorted({key[0] for key in points})
    second = sorted({key[1] for key in points})
    if len(points) != len(first) * len(second):
        return None
    return first, second


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"unbalanced group from line {start + 1}")


def attribute(lines, name):
    for line in lines:
        match = re.match(r'\s*' + name + r'\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            return match.group(1).strip()
    return None


def table(indent, name, template, points, column=None):
    """A two-index table group, each row one value of the first index."""
    grid = axes(points)
    if grid is None:
        return None
    first, second = grid
    rows = []
    for one in first:
        values = [points[(one, two)] if column is None else points[(one, two)][column] for two in second]
        rows.append(", ".join(f"{value:.5f}" for value in values))
    joined = '", "'.join(rows)
    return [f"{indent}{name}({template}) {{",
            f'{indent}  index_1("{", ".join(f"{value:.5f}" for value in first)}");',
            f'{indent}  index_2("{", ".join(f"{value:.5f}" for value in second)}");',
            f'{indent}  values("{joined}");',
            f"{indent}}}"]


def edge_group(indent, pin, clock, timing_type, edge, side, delays, grids):
    out = [f"{indent}timing() {{",
           f'{indent}  related_pin : "{clock}";',
           f"{indent}  timing_type : {timing_type};",
           f'{indent}  sdf_cond : "{LABELS[side]}";']
    for rise_fall, cell, transition in (("rise", "cell_rise", "rise_transition"),
                                        ("fall", "cell_fall", "fall_transition")):
        points = delays.get((pin, clock, edge, side, rise_fall))
        if not points:
            sys.exit(f"no {side} {rise_fall} delay measured for {pin} from {clock}")
        delay_table = table(indent + "  ", cell, DELAY_TEMPLATE, points, 0)
        slew_table = table(indent + "  ", transition, DELAY_TEMPLATE, points, 1)
        if delay_table is None or slew_table is None:
            sys.exit(f"incomplete {side} {rise_fall} delays for {pin} from {clock}")
        grids[DELAY_TEMPLATE] = axes(points)
        out += delay_table + slew_table
    out.append(f"{indent}}}")
    return out


def rewrite_timing(lines, pin, direction, checks, delays, used, grids):
    """One timing group of a pin, rewritten as a list of lines."""
    timing_type = attribute(lines, "timing_type")
    clock = attribute(lines, "related_pin")
    indent = re.match(r"\s*", lines[0]).group(0)
    if timing_type in CHECK_TYPES and direction == "input":
        kind = timing_type.split("_")[0]
        edge = "rise" if timing_type.endswith("rising") else "fall"
        out = [lines[0]] + [line for line in lines[1:3] if "related_pin" in line or "timing_type" in line]
        for rise_fall in ("rise", "fall"):
            key = (pin, kind, clock, edge, rise_fall)
            if key not in checks:
                sys.exit(f"no {kind} value measured for {pin} {rise_fall} against {clock}")
            group = table(indent + "  ", f"{rise_fall}_constraint", CHECK_TEMPLATE, checks[key])
            if group is None:
                sys.exit(f"incomplete {kind} values for {pin} {rise_fall} against {clock}")
            grids[CHECK_TEMPLATE] = axes(checks[key])
            used.add(key)
            out += group
        out.append(f"{indent}}}")
        return out
    if timing_type in EDGE_TYPES and direction == "output":
        edge = "rise" if timing_type == "rising_edge" else "fall"
        out = []
        for side in ("max", "min"):
            out += edge_group(indent, pin, clock, timing_type, edge, side, delays, grids)
            used.add((pin, clock, edge, side))
        return out
    return lines


def main():
    model_path, arcs_path, out_path = sys.argv[1:4]
    checks, delays, caps = read_arcs(arcs_path)
    with open(model_path) as handle:
        lines = handle.read().split("\n")

    out = []
    used = set()
    replaced = set()
    grids = {}
    index = 0
    pin = None
    direction = None
    pin_end = -1
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
        if match:
            pin = match.group(1)
            pin_end = group_end(lines, index)
            direction = attribute(lines[index:pin_end + 1], "direction")
        if pin in caps and index <= pin_end and re.match(r"\s*capacitance\s*:", line):
            indent = re.match(r"\s*", line).group(0)
            values = caps[pin]
            wanted = {(edge, side) for edge in ("rise", "fall") for side in ("min", "max")}
            if set(values) != wanted:
                sys.exit(f"pin {pin}: capacitance not measured for both edges and both analyses")
            out += [f"{indent}capacitance : {max(values[(edge, 'max')] for edge in ('rise', 'fall')):.4f};"]
            for edge in ("rise", "fall"):
                out.append(f"{indent}{edge}_capacitance_range ({values[(edge, 'min')]:.4f}, {values[(edge, 'max')]:.4f});")
            replaced.add(pin)
            index += 1
            continue
        if pin and index <= pin_end and re.match(r"\s*timing\(\)\s*{", line):
            end = group_end(lines, index)
            out += rewrite_timing(lines[index:end + 1], pin, direction, checks, delays, used, grids)
            index = end + 1
            continue
        out.append(line)
        index += 1

    # An input with no timed path reads a slack of zero, so checks measured
    # where the model has none are left out and listed.
    unused = sorted({f"{key[0]}/{key[1]}" for key in checks if key not in used})
    if unused:
        print(f"view_arcs: no such check in the model, measured values left out: {' '.join(unused)}")
    if set(caps) != replaced:
        sys.exit(f"measured capacitance for pins the model lacks: {sorted(set(caps) - replaced)}")
    missing = [key for key in {k[:4] for k in delays} if key not in used]
    if missing:
        sys.exit(f"measured clock-to-output arcs that the model lacks: {sorted(missing)[:5]}")

    templates = ""
    for name, variables in ((CHECK_TEMPLATE, ("related_pin_transition", "constrained_pin_transition")),
                            (DELAY_TEMPLATE, ("input_net_transition", "total_output_net_capacitance"))):
        if name not in grids:
            continue
        first, second = grids[name]
        templates += (f"  lu_table_template({name}) {{\n"
                      f"    variable_1 : {variables[0]};\n"
                      f"    variable_2 : {variables[1]};\n"
                      f'    index_1("{", ".join(f"{value:.5f}" for value in first)}");\n'
                      f'    index_2("{", ".join(f"{value:.5f}" for value in second)}");\n'
                      f"  }}\n")
    text = "\n".join(out)
    anchor = "  lu_table_template(" if "  lu_table_template(" in text else "  cell ("
    position = text.index(anchor)
    text = text[:position] + templates + text[position:]
    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
