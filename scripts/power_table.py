#!/usr/bin/env python3
# Power table of a sign-off run

import argparse
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")
GROUP_TITLES = {"clock": "clock network", "sequential": "registers", "combinational": "other gates",
                "macro": "macros (Liberty)", "fixed": "macros (fixed for IR)"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkinv_|clkload\d|clk_trunk_|clk_tap_)")
UNIT_NAME = re.compile(r"^(u_\w+|g_\w+\[\d+\])\.")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Name the rows of cells that carry no unit name
LOOSE_ROWS = (
    ("clock tree", CLOCK_TREE_NAME),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|load_slew|remap|split|wire|max_length|fanout)\d+$")),
    ("ports", re.compile(r"^(input\d+|output\d+|\w+_port_buffer|scan_out_\d+_gate)$")),
    ("unnamed logic", re.compile(r"^_\d+_$")),
    ("fill and tap", re.compile(r"^(FILLER_|TAP_|PHY_EDGE_|WELLTAP_|DECAP_)")),
)


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    print(f"Reading {path}")
    return path


# Read the figures of the power check
def read_figures(path):
    try:
        with open(need_file(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    given = report.get("figures")
    if not isinstance(given, dict):
        fail(f"{path} has no figures")
    figures = {}
    for name in FIGURES:
        if name not in given:
            fail(f"{path} lacks the figure {name}")
        if not isinstance(given[name], (int, float)) or isinstance(given[name], bool):
            fail(f"{path}: the figure {name} is not a number")
        figures[name] = number(str(given[name]), f"{path}: {name}")
    return report.get("name"), figures


# Find the fixed macro power of the run's configuration
def read_fixed_power(path):
    with open(need_file(path), "rb") as handle:
        try:
            settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML ({error})")
    fixed = {}
    if "include" in settings:
        fixed |= read_fixed_power(os.path.join(ROOT, settings["include"]))
    for master, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
        fixed[master] = number(str(milliwatts), f"{path}: power.macro_mw.{master}")
    return fixed


# Read every instance's power, in mW
def read_instances(path):
    instances = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for count, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{count}: {len(fields)} fields where the header has {len(header)}")
            name = fields[where["instance"]]
            if not name or name in instances:
                fail(f"{path}:{count}: the instance '{name}' is empty or listed twice")
            power = {part: 1e3 * number(fields[where[part + "_w"]], f"{path}:{count}") for part in PARTS}
            total = 1e3 * number(fields[where["total_w"]], f"{path}:{count}")
            if abs(total - sum(power.values())) > 1e-6 + 1e-6 * abs(total):
                fail(f"{path}:{count}: total_w is not the sum of its parts")
            instances[name] = {"cell": fields[where["cell"]], "total": total, **power}
    if not instances:
        fail(f"{path} has no instances")
    return instances


# Read the workload's activity as {pin or port: (toggles per second, static probability)}
def read_activity(path):
    activity = {}
    with open(need_file(path)) as handle:
        for count, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # Skip the annotation loop at the end, whose own lines are indented
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{count}: cannot read '{line[:120]}'")
            name = re.sub(r"\\(.)", r"\1", match[1])
            activity[name] = (number(match[2], f"{path}:{count}"), number(match[3], f"{path}:{count}"))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# Sign-off groups whole instances, so the power of a register's clock pin stays with the registers. Clock
# gates drive a clock, so they count as clock network.
def group_of(name, cell):
    if not STANDARD_CELL.search(cell):
        return "macro"
    if REGISTER_CELL.match(cell):
        return "sequential"
    if CLOCK_GATE_CELL.match(cell) or CLOCK_TREE_NAME.match(name):
        return "clock"
    return "combinational"


def row_of(name):
    unit = UNIT_NAME.match(name)
    if unit:
        return unit[1]
    for title, pattern in LOOSE_ROWS:
        if pattern.match(name):
            return title
    return "other"


def allowed(figure):
    return max(0.005 * abs(figure), 0.05)


def table(head, rows, left=1):
    cells = [head] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = [cell.ljust(width) if column < left else cell.rjust(width)
                for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append(" ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and macro")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/edec")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "edec.limits.toml"),
                        help="sign-off configuration that holds power.macro_mw (default: signoff/edec.limits.toml)")
    parser.add_argument("--rst", help="also write the tables to this reStructuredText file")
    parser.add_argument("--gated-macros", action="store_true",
                        help="require each macro's clock edges to match its accesses")
    arguments = parser.parse_args()

    # Read the run
    name, figures = read_figures(os.path.join(arguments.run, "report.json"))
    fixed_mw = read_fixed_power(arguments.config)
    instances = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    print(f"Read {len(instances)} instances and the activity of {len(activity)} pins and ports")

    # Classify each instance by group and unit
    for instance_name, instance in instances.items():
        instance["group"] = group_of(instance_name, instance["cell"])
        instance["row"] = row_of(instance_name)
        instance["fixed"] = 0.0
        if instance["group"] == "macro":
            if instance["cell"] not in fixed_mw:
                print(f"Note: {arguments.config} adds no fixed power to the macro {instance['cell']}")
            instance["fixed"] = fixed_mw.get(instance["cell"], 0.0)
    macros = sorted(instance_name for instance_name, instance in instances.items() if instance["group"] == "macro")
    strays = sorted(instance_name for instance_name, instance in instances.items() if instance["row"] == "other")
    print(f"Classified: {len(macros)} macros, {len(strays)} instances with no unit or known kind"
          + (f", such as {strays[0]}" if strays else ""))

    # Sum by group and part
    sums = {group: dict.fromkeys(PARTS + ("total", "fixed"), 0.0) for group in GROUPS}
    for instance in instances.values():
        for key in PARTS + ("total", "fixed"):
            sums[instance["group"]][key] += instance[key]
    gates = [instance["total"] for instance in instances.values() if CLOCK_GATE_CELL.match(instance["cell"])]
    print(f"Clock network: {len(gates)} clock gates draw {sum(gates):.3f} mW and the tree's buffers "
          f"{sums['clock']['total'] - sum(gates):.3f} mW")
    liberty = {part: sum(sums[group][part] for group in GROUPS) for part in PARTS}
    fixed_total = sums["macro"]["fixed"]
    total = sum(sums[group]["total"] for group in GROUPS) + fixed_total

    # Compare each sum with sign-off's figure
    print("Checking the sums against the run's figures")
    checks = [(f"{group}_power_mw", sums[group]["total"] + sums[group]["fixed"]) for group in GROUPS]
    checks += [(f"{part}_power_mw", liberty[part]) for part in PARTS]
    checks.append(("power_mw", total))
    failures = []
    for figure, value in checks:
        difference = value - figures[figure]
        verdict = "ok" if abs(difference) <= allowed(figures[figure]) else "MISMATCH"
        print(f"  {figure:24} table {value:9.3f} mW, sign-off {figures[figure]:9.3f} mW, "
              f"difference {difference:+.4f} (allowed {allowed(figures[figure]):.3f})  {verdict}")
        if verdict != "ok":
            failures.append(figure)

    # Check that every pin of the workload belongs to a listed instance
    strangers = sorted({pin.rsplit(".", 1)[0] for pin in activity if "." in pin} - instances.keys())
    if strangers:
        print(f"  the activity names pins of {len(strangers)} instance(s) that the power table lacks, "
              f"such as {strangers[0]}")
        more = f" and {len(strangers) - 1} more" if len(strangers) > 1 else ""
        failures.append(f"no row for {strangers[0]}{more}")

    # Find each macro's access rate
    print("Reading the macros' pin activity")
    macro_rows = []
    for instance_name in macros:
        instance = instances[instance_name]
        enable = activity.get(f"{instance_name}.ce_in")
        if enable is None:
            fail(f"the activity lacks {instance_name}.ce_in, so the access rate of the macro is not known")
        write = activity.get(f"{instance_name}.we_in")
        if write is None:
            fail(f"the activity lacks {instance_name}.we_in, so the write rate of the macro is not known")
        clock = activity.get(f"{instance_name}.clk")
        edge_energy = f"{instance['internal'] / clock[0] * 1e9:.3f}" if clock and clock[0] > 0 else "-"
        # A gated macro sees two clock edges in each access cycle and none in the others
        if arguments.gated_macros:
            core = activity.get("clk")
            if core is None or clock is None:
                fail(f"the activity lacks clk or {instance_name}.clk, so the macro's gating cannot be checked")
            expected = core[0] * enable[1]
            verdict = "ok" if abs(clock[0] - expected) <= 0.02 * core[0] * max(enable[1], 0.01) else "MISMATCH"
            print(f"  {instance_name:38} clk {clock[0] / 1e9:6.3f} G edges/s, accesses give {expected / 1e9:6.3f}  {verdict}")
            if verdict != "ok":
                failures.append(f"{instance_name} clocked outside its accesses")
        macro_rows.append([instance_name, instance["cell"]]
                          + [milliwatts(instance[key]) for key in PARTS + ("total",)]
                          + [f"{100 * enable[1]:.2f}", f"{100 * write[1]:.2f}",
                             f"{clock[0] / 1e9:.3f}" if clock else "-", edge_energy])

    # Build the group table
    group_rows = []
    for group in GROUPS:
        group_rows.append([GROUP_TITLES[group]] + [milliwatts(sums[group][part]) for part in PARTS]
                          + [milliwatts(sums[group]["total"]), f"{100 * sums[group]['total'] / total:.1f}"])
    group_rows.append([GROUP_TITLES["fixed"], "", "", "", milliwatts(fixed_total), f"{100 * fixed_total / total:.1f}"])
    group_rows.append(["total"] + [milliwatts(liberty[part]) for part in PARTS] + [milliwatts(total), "100.0"])
    group_table = table(["group", "internal", "switching", "leakage", "total", "share (%)"], group_rows)

    # Build the unit table, with generated copies of one unit summed
    units = {}
    for instance in instances.values():
        row = re.sub(r"^g_(\w+)\[\d+\]$", r"\1 copies", instance["row"])
        unit = units.setdefault(row, {"cells": 0, "copies": set(), "fixed": 0.0, **dict.fromkeys(GROUPS, 0.0)})
        unit["cells"] += 1
        unit["copies"].add(instance["row"])
        unit[instance["group"]] += instance["total"]
        unit["fixed"] += instance["fixed"]
    loose = [title for title, _ in LOOSE_ROWS] + ["other"]
    named = sorted((row for row in units if row not in loose),
                   key=lambda row: -sum(units[row][group] for group in GROUPS))
    unit_rows = []
    for row in named + [title for title in loose if title in units]:
        unit = units[row]
        copies = len(unit["copies"])
        label = f"{row.split()[0]}s ({copies})" if row.endswith(" copies") else row
        values = [unit[group] for group in GROUPS] + [unit["fixed"]]
        unit_rows.append([label, unit["cells"]] + [milliwatts(value) for value in values] + [milliwatts(sum(values))])
        if copies > 1:
            unit_rows.append([f"{row.split()[0]} (mean of {copies})", f"{unit['cells'] / copies:.0f}"]
                             + [milliwatts(value / copies) for value in values] + [milliwatts(sum(values) / copies)])
    unit_rows.append(["total", len(instances)] + [milliwatts(sums[group]["total"]) for group in GROUPS]
                     + [milliwatts(fixed_total), milliwatts(total)])
    unit_table = table(["unit", "cells", "clock", "registers", "other gates", "macros", "fixed", "total"], unit_rows)

    macro_table = table(["macro", "cell", "internal", "switching", "leakage", "total", "ce_in high (%)",
                         "we_in high (%)", "clk (G toggles/s)", "pJ per clk edge"], macro_rows, left=2)

    # Rank the largest consumers
    ranked = sorted(instances.items(), key=lambda item: -item[1]["total"])
    largest = table(["instance", "cell", "group", "total"],
                    [[instance_name, instance["cell"], instance["group"], milliwatts(instance["total"])]
                     for instance_name, instance in ranked[:10]], left=3)
    cells = [item for item in ranked if item[1]["group"] != "macro"]
    largest_cells = table(["instance", "cell", "group", "total"],
                          [[instance_name, instance["cell"], instance["group"], milliwatts(instance["total"])]
                           for instance_name, instance in cells[:10]], left=3)
    pairs = sorted(((units[row][group], row, group) for row in units for group in GROUPS if units[row][group] > 0),
                   reverse=True)
    largest_pairs = table(["unit", "group", "total", "share (%)"],
                          [[row.replace(" copies", "s"), GROUP_TITLES[group], milliwatts(value),
                            f"{100 * value / total:.1f}"]
                           for value, row, group in pairs[:10]], left=2)

    # Print and write the tables
    sections = [("Power by group (mW)", group_table), ("Power by unit and group (mW)", unit_table),
                ("SRAM macros (mW, Liberty part)", macro_table), ("Largest instances (mW)", largest),
                ("Largest standard cells (mW)", largest_cells), ("Largest unit and group pairs (mW)", largest_pairs)]
    text = "\n\n".join(f"{title}\n{'-' * len(title)}\n\n{body}" for title, body in sections) + "\n"
    print()
    print(text)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(text)
        print(f"Wrote {arguments.rst}")

    if failures:
        fail(f"the table does not match the run: {', '.join(failures)}")
    print(f"POWER TABLE PASS: {name}, {total:.3f} mW on {figures['workload_ns']:.1f} ns of workload, "
          f"every group within 0.5% or 0.05 mW of the run's figures"
          + (", every macro clocked only in its accesses" if arguments.gated_macros else ""))


if __name__ == "__main__":
    main()
