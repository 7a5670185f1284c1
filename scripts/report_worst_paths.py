#!/usr/bin/env python3
# Worst paths of a sign-off run

import os
import re
import sys

COUNT = 10
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
SLACK_LINE = re.compile(r"^slack\t(max|min)\t([a-z ]+)\t([01])\t(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\t([^\t]+)\t([^\t]*)$")


def fail(message):
    print(f"WORST PATHS FAIL: {message}")
    sys.exit(1)


def unit(pin):
    if "/" not in pin:
        return "port"
    parts = pin.rsplit("/", 1)[0].split(".")
    if re.fullmatch(r"g_\w+\[\d+\]", parts[0]) and len(parts) > 1:
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if parts[0].startswith("u_") else "top"


# Read every endpoint's worst slack of one mode and corner, in ps, from sign-off's sta.tsv
def read_facts(path):
    print(f"Reading {path}")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ends = {"max": {}, "min": {}}
    worst = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            kind = line.split("\t", 1)[0]
            if kind == "slack":
                match = SLACK_LINE.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the slack line '{line[:120]}'")
                side, role, _, slack, endpoint, startpoint = match.groups()
                ends[side][(endpoint, startpoint)] = (float(slack) * 1000, role)
            elif kind == "worst":
                fields = line.split("\t")
                if len(fields) != 3 or fields[1] not in ends:
                    fail(f"{path}:{number}: cannot read the worst slack line '{line}'")
                try:
                    worst[fields[1]] = float(fields[2]) * 1000
                except ValueError:
                    fail(f"{path}:{number}: cannot read the worst slack line '{line}'")
            elif kind == "end":
                finished = True
    if not finished:
        fail(f"{path} ends before its end line, so the timing run did not finish")

    # Check the endpoints against the run's own worst slack
    for side, word in (("max", "setup"), ("min", "hold")):
        if not ends[side]:
            fail(f"{path} lists no {word} endpoints")
        if side not in worst:
            fail(f"{path} gives no worst {word} slack")
        lowest = min(slack for slack, _ in ends[side].values())
        if abs(lowest - worst[side]) > 0.01:
            fail(f"{path}: the worst {word} endpoint reads {lowest:.3f} ps, the run's worst {worst[side]:.3f} ps")
    return ends


# Rank the paths of all modes, each endpoint and start point once, with the modes that give its slack
def worst_paths(timing, modes, corner, side):
    paths = {}
    for mode in modes:
        ends = read_facts(os.path.join(timing, mode, corner, "sta.tsv"))[side]
        for key, (slack, role) in ends.items():
            if key not in paths or slack < paths[key][0] - 0.05:
                paths[key] = (slack, role, [mode])
            elif abs(slack - paths[key][0]) <= 0.05:
                paths[key][2].append(mode)
    ranked = sorted(paths.items(), key=lambda item: (item[1][0], item[0]))
    return ranked[:COUNT]


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 8 12 14 30 30 22", "",
             "   * - Rank", "     - Slack (ps)", "     - Mode", "     - Start point", "     - End point", "     - Unit"]
    for rank, ((endpoint, startpoint), (slack, role, modes)) in enumerate(rows, 1):
        start_unit = unit(startpoint)
        end_unit = unit(endpoint)
        units = end_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
        check = "" if role in ("setup", "hold") else f" ({role})"
        lines += [f"   * - {rank}", f"     - {slack:+.1f}{check}", f"     - {', '.join(modes)}",
                  f"     - ``{startpoint}``", f"     - ``{endpoint}``", f"     - {units}"]
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: report_worst_paths.py SIGNOFF_RUN_FOLDER REPORT.rst")
    run, output = sys.argv[1], sys.argv[2]
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} is missing")
    modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
    if not modes:
        fail(f"{timing} holds no mode")
    print(f"Modes in {timing}: {', '.join(modes)}")

    # Rank setup at the slow corner and hold at the fast corner over every mode
    setup = worst_paths(timing, modes, SETUP_CORNER, "max")
    hold = worst_paths(timing, modes, HOLD_CORNER, "min")

    # Write both tables
    name = os.path.basename(os.path.normpath(run))
    lines = table(f"Worst setup paths at {SETUP_CORNER}, {name}", setup) + [""] + \
        table(f"Worst hold paths at {HOLD_CORNER}, {name}", hold)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Setup at {SETUP_CORNER}: worst {setup[0][1][0]:+.1f} ps at {setup[0][0][0]}")
    print(f"Hold at {HOLD_CORNER}: worst {hold[0][1][0]:+.1f} ps at {hold[0][0][0]}")
    print(f"Wrote {output}")
    print("WORST PATHS PASS")


if __name__ == "__main__":
    main()
