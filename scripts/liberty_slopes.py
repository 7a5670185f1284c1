#!/usr/bin/env python3
"""Delay per unit of load of every output pin in a set of Liberty files.

For each cell's output pin, the slope of its delay tables (cell_rise and cell_fall) against the load, taken
at the input transition nearest 20 ps and over the loads up to about 12 fF, where a detour of a few tens of
microns lies. Rise and fall are averaged and the largest of the pin's arcs is kept, in ps/fF. Writes one line
per pin: cell, pin, slope.

Usage: liberty_slopes.py OUTPUT LIBERTY...
"""

import gzip
import re
import sys

SLEW_PS = 20.0
LOAD_LIMIT_FF = 12.0


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table_slope(body):
    """Slope of one table against its load index, or None when the table has no load index."""
    index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and values):
        return None
    slews = numbers(index_1.group(1))
    loads = numbers(index_2.group(1))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows) or len(loads) < 2:
        raise ValueError("table shape does not match its indices")
    row = rows[min(range(len(slews)), key=lambda i: abs(slews[i] - SLEW_PS))]
    last = max([i for i, load in enumerate(loads) if load <= LOAD_LIMIT_FF] + [1])
    return (row[last] - row[0]) / (loads[last] - loads[0])


def pin_slopes(text):
    """Yield (cell, pin, slope) for every output pin with a delay table."""
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        cell = cell_match.group(1)
        start = cell_match.end()
        next_cell = re.compile(r"\n\s*cell\s*\(").search(text, start)
        cell_text = text[start:next_cell.start() if next_cell else len(text)]
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", cell_text))
        for number, pin_match in enumerate(pins):
            end = pins[number + 1].start() if number + 1 < len(pins) else len(cell_text)
            pin_text = cell_text[pin_match.end():end]
            if not re.search(r"direction\s*:\s*output", pin_text):
                continue
            best = None
            for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", pin_text)[1:]:
                slopes = []
                for kind in ("cell_rise", "cell_fall"):
                    table = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S)
                    if table:
                        slope = table_slope(table.group(1))
                        if slope is not None:
                            slopes.append(slope)
                if slopes:
                    mean = sum(slopes) / len(slopes)
                    best = mean if best is None else max(best, mean)
            if best is not None:
                yield cell, pin_match.group(1), best


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lines = []
    for path in sys.argv[2:]:
        found = list(pin_slopes(read_text(path)))
        if not found:
            sys.exit(f"liberty_slopes: no output pin with a delay table in {path}")
        lines += [f"{cell} {pin} {slope:.4f}" for cell, pin, slope in found]
    with open(sys.argv[1], "w") as handle:
        handle.write("# Delay per unit of load (ps/fF) at SS, written by scripts/liberty_slopes.py\n")
        handle.write("\n".join(lines) + "\n")
    print(f"liberty_slopes: {len(lines)} output pins from {len(sys.argv) - 2} files")


if __name__ == "__main__":
    main()
