#!/usr/bin/env python3
"""Kunzum-EDEC synthesized area by unit.

Reads the cell usage by module that tools/area_units.tcl writes: one section a module, with the module's
own cells and the count of each submodule. Each module's total is its own cells and those of its
submodules, times their counts, so that a module built once for all its places counts at each. The table
has one row for each unit that the top level instantiates (the ten columns in one row) and one for the
top's own logic. Macros are counted apart. Registers are the flip-flops and latches; the scan swap later
replaces each flip-flop by a scan flop, which --scan-uplift adds to the area.

    area_units.py CELLS.txt [--title TEXT] [--scan-uplift UM2] [--csv FILE]

Exits 1 on a line that it cannot read, a submodule without a section, or when the units do not sum to the
design's total.
"""
import argparse
import re
import sys

TOP = "edec"
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram")
NAMES = {
    "u_param_buffer": "Parameter buffer",
    "u_front_end": "Front end",
    "g_column": "Columns",
    "u_compare": "Compare",
    "u_rans": "rANS decoder",
    "u_bitstream_buffer": "Bitstream buffer",
    "u_output_buffer": "Output buffer",
    "u_apb_regs": "Registers (APB)",
}


def read_sections(path):
    sections = {}
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            header = re.match(r"^=== (.+) ===$", text)
            if header:
                name = header.group(1)
                sections[name] = {"cells": None, "area": None, "registers": 0, "register_area": 0.0,
                                  "macros": 0, "macro_area": 0.0, "children": {}}
                continue
            if name is None or not text:
                continue
            section = sections[name]
            fields = text.split()
            if re.match(r"^\d+\s+-\s+(ports|port bits|submodules)$", text):
                continue
            if re.match(r"^\d+\s+-\s+\S+$", text):
                section["children"][fields[2]] = section["children"].get(fields[2], 0) + int(fields[0])
            elif re.match(r"^\d+\s+[0-9.]+\s+cells$", text):
                section["cells"] = int(fields[0])
                section["area"] = float(fields[1])
            elif re.match(r"^\d+\s+[0-9.]+\s+\S+$", text):
                count, area, cell = int(fields[0]), float(fields[1]), fields[2]
                if REGISTER.match(cell):
                    section["registers"] += count
                    section["register_area"] += area
                if MACRO.match(cell):
                    section["macros"] += count
                    section["macro_area"] += area
            elif text.startswith("Chip area for ") or text.startswith("of which used for"):
                continue
            else:
                raise SystemExit(f"{path}:{number}: cannot read: {text}")
    return sections


KEYS = ("cells", "area", "registers", "register_area", "macros", "macro_area")


def totals(sections, name, memo):
    if name in memo:
        return memo[name]
    if name not in sections:
        raise SystemExit(f"submodule {name} has no section")
    section = sections[name]
    if section["cells"] is None:
        raise SystemExit(f"section {name} has no cell count")
    total = {key: section[key] for key in KEYS}
    for child, count in section["children"].items():
        sub = totals(sections, child, memo)
        for key in KEYS:
            total[key] += count * sub[key]
    memo[name] = total
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells")
    parser.add_argument("--title", default="")
    parser.add_argument("--scan-uplift", type=float, default=0.0,
                        help="area added to each flip-flop by the scan swap (um2)")
    parser.add_argument("--csv", help="write the rows to this file too")
    args = parser.parse_args()
    sections = read_sections(args.cells)
    design = sections.pop("design hierarchy", None)
    if design is None or design["cells"] is None:
        raise SystemExit(f"{args.cells}: no section 'design hierarchy' with a total")
    if TOP not in sections:
        raise SystemExit(f"{args.cells}: no section for the top level {TOP}")
    memo = {}
    whole = totals(sections, TOP, memo)
    if whole["cells"] != design["cells"] or abs(whole["area"] - design["area"]) > 0.5:
        raise SystemExit(f"the modules sum to {whole['cells']} cells and {whole['area']:.3f} um2, the design "
                         f"holds {design['cells']} and {design['area']:.3f}")

    # Direct children of the top, by module: the unit of a module is the instance name that the cell
    # names of the flat netlist carry, found from the module's name
    by_module = {
        "edec_param_buffer": "u_param_buffer", "edec_front_end": "u_front_end", "edec_column": "g_column",
        "edec_compare": "u_compare", "edec_rans": "u_rans", "edec_bitstream_buffer": "u_bitstream_buffer",
        "edec_output_buffer": "u_output_buffer", "edec_apb_regs": "u_apb_regs",
    }
    rows = {}
    counts = {}
    top = sections[TOP]
    own = {key: top[key] for key in KEYS}
    for child, count in top["children"].items():
        base = re.sub(r"(__[0-9a-f]+)?(\$[0-9]+)?$", "", child)
        unit = NAMES.get(by_module.get(base, ""), "Top level: synchronizers, clock gates")
        row = rows.setdefault(unit, {key: 0 for key in KEYS})
        for key in KEYS:
            row[key] += count * memo[child][key]
        counts[unit] = counts.get(unit, 0) + count
    top_row = rows.setdefault("Top level: synchronizers, clock gates", {key: 0 for key in KEYS})
    for key in KEYS:
        top_row[key] += own[key]

    order = list(NAMES.values()) + ["Top level: synchronizers, clock gates"]
    lines = []
    if args.title:
        lines += [args.title, ""]
    header = f"{'Unit':<38} {'cells':>7} {'area um2':>9} {'regs':>6} {'reg um2':>8} {'with scan':>9} {'macros':>6}"
    lines += [header, "-" * len(header)]
    csv_rows = []
    for unit in order:
        if unit not in rows:
            continue
        row = rows[unit]
        logic = row["area"] - row["macro_area"]
        scan = logic + row["registers"] * args.scan_uplift
        label = f"{unit} ({counts[unit]})" if unit == "Columns" else unit
        lines.append(f"{label:<38} {row['cells'] - row['macros']:>7,} {logic:>9.1f} {row['registers']:>6,} "
                     f"{row['register_area']:>8.1f} {scan:>9.1f} {row['macros']:>6}")
        csv_rows.append((label, row["cells"] - row["macros"], round(logic, 1), row["registers"],
                         round(row["register_area"], 1), round(scan, 1), row["macros"]))
    logic = whole["area"] - whole["macro_area"]
    lines += ["-" * len(header),
              f"{'Standard cells':<38} {whole['cells'] - whole['macros']:>7,} {logic:>9.1f} "
              f"{whole['registers']:>6,} {whole['register_area']:>8.1f} "
              f"{logic + whole['registers'] * args.scan_uplift:>9.1f} {whole['macros']:>6}",
              f"{'Macros':<38} {'':>7} {whole['macro_area']:>9.1f}"]
    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("unit,cells,area_um2,registers,register_um2,with_scan_um2,macros\n")
            for row in csv_rows:
                handle.write(",".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
