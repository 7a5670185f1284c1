#!/usr/bin/env python3
# Timing arc comparison of two block models

import argparse
import re
import sys
from collections import defaultdict

TRANSITION_PS = 40.0
LOAD_FF = 11.52
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def fail(message):
    print(f"ARC COMPARE FAIL: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            span = axis[index + 1] - axis[index]
            return index, index + 1, (value - axis[index]) / span
    return 0, 0, 0.0


# Evaluate a table at the comparison point, by its template's variables
def evaluate(template, values, point):
    axes = [point[variable] for variable in template["variables"]]
    first = template["index_1"]
    if len(template["variables"]) == 1:
        low, high, weight = interpolate(first, axes[0])
        return values[low] + (values[high] - values[low]) * weight
    second = template["index_2"]
    width = len(second)
    if len(values) != len(first) * width:
        fail(f"table of {len(values)} values against a {len(first)} x {width} template")
    row_low, row_high, row_weight = interpolate(first, axes[0])
    column_low, column_high, column_weight = interpolate(second, axes[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_weight
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_weight
    return low + (high - low) * row_weight


# Read the templates and every pin's arcs
def read_model(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        template = {"variables": re.findall(r"variable_\d\s*:\s*(\w+)", body)}
        for key in ("index_1", "index_2"):
            found = re.search(key + r'\("([^"]*)"\)', body)
            if found:
                template[key] = numbers(found.group(1))
        templates[match.group(1)] = template
    if not templates:
        fail(f"no table templates in {path}")
    point = {"input_net_transition": TRANSITION_PS, "related_pin_transition": TRANSITION_PS,
             "constrained_pin_transition": TRANSITION_PS, "total_output_net_capacitance": LOAD_FF}
    arcs = {}
    pins = re.split(r'\n\s*pin\("', text)[1:]
    for chunk in pins:
        name = chunk[:chunk.index('"')]
        for timing in re.split(r"\n\s*timing\(\)\s*\{", chunk)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                fail(f"arc of {name} without a type in {path}")
            if not related and not kind.group(1).endswith("clock_tree_path"):
                fail(f"arc of {name} without a related pin in {path}")
            related_name = related.group(1) if related else "-"

            for table in DELAY_TABLES + CONSTRAINT_TABLES:
                found = re.search(table + r'\((\w+)\)\s*\{\s*values\((.*?)\);', timing, re.S)
                if not found:
                    continue
                if found.group(1) == "scalar":
                    values = numbers(found.group(2))
                    if len(values) != 1:
                        fail(f"scalar table of {name} with {len(values)} values in {path}")
                    arcs[(name, related_name, kind.group(1), table)] = values[0]
                    continue
                template = templates.get(found.group(1))
                if template is None:
                    fail(f"unknown template {found.group(1)} in {path}")
                for variable in template["variables"]:
                    if variable not in point:
                        fail(f"template {found.group(1)} has an unknown variable {variable}")
                value = evaluate(template, numbers(found.group(2)), point)
                arcs[(name, related_name, kind.group(1), table)] = value
    if not arcs:
        fail(f"no timing arcs in {path}")
    return arcs


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two block models")
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    print(f"Reading {arguments.old}")
    old = read_model(arguments.old)
    print(f"Reading {arguments.new}")
    new = read_model(arguments.new)

    # Group the arcs by port bus, related pin, type and table
    groups = defaultdict(lambda: {"old": [], "new": []})
    for side, arcs in (("old", old), ("new", new)):
        for (pin, related, kind, table), value in arcs.items():
            groups[(port_group(pin), related, kind, table)][side].append(value)

    print(f"\nWorst value of each arc group at {TRANSITION_PS:g} ps transition and {LOAD_FF:g} fF load, in ps\n")
    print(f"{'port':<16}{'related':<13}{'type':<21}{'table':<17}{'arcs':>10}{'old':>10}{'new':>10}{'change':>9}")
    added = removed = 0
    for key in sorted(groups):
        sides = groups[key]
        count = f"{len(sides['old'])}/{len(sides['new'])}"
        worst_old = max(sides["old"]) if sides["old"] else None
        worst_new = max(sides["new"]) if sides["new"] else None
        old_text = f"{worst_old:.1f}" if worst_old is not None else "-"
        new_text = f"{worst_new:.1f}" if worst_new is not None else "-"
        change = f"{worst_new - worst_old:+.1f}" if worst_old is not None and worst_new is not None else "-"
        if worst_old is None:
            added += len(sides["new"])
        if worst_new is None:
            removed += len(sides["old"])
        print(f"{key[0]:<16}{key[1]:<13}{key[2]:<21}{key[3]:<17}{count:>10}{old_text:>10}{new_text:>10}{change:>9}")
    print(f"\n{len(old)} tables in the old model, {len(new)} in the new, {added} added, {removed} removed")
    print("ARC COMPARE DONE")


if __name__ == "__main__":
    main()
