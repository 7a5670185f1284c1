#!/usr/bin/env python3
# Check of the speed grades: each sign-off configuration against its grade's period, and the grades against
# each other
#
# Each --grade gives a configuration and its grade's clk period in ps; the first is the specification's grade.
# A grade's configuration must set that period in its func mode, its design file must give clk that period and
# target, and its period_ns goal, where it has one, must be that period. Every other grade must equal the first
# in its design file but for clk's period and target, and in its configuration but for the design file, the func
# mode's period, the period goal and the hand-off constraints that it compares. The flow's period may be no longer
# than the fastest grade's, since the one database serves every grade.

import argparse
import copy
import json
import os
import sys
import tomllib


def fail(message):
    print(f"GRADES CHECK FAIL: {message}")
    sys.exit(1)


def read_toml(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        try:
            return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")


def func_mode(config, path):
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        fail(f"{path} has {len(modes)} func modes, not one")
    return modes[0]


# The parts of a configuration that may differ between grades, taken out
def common_part(config):
    rest = copy.deepcopy(config)
    rest.pop("design", None)
    for mode in rest.get("mode", []):
        if mode.get("name") == "func":
            mode.get("vars", {}).pop("EDEC_CLK_PERIOD_PS", None)
            if not mode.get("vars"):
                mode.pop("vars", None)
    rest["goal"] = [goal for goal in rest.get("goal", []) if goal.get("figure") != "period_ns"]
    rest["rebuilt"] = [entry for entry in rest.get("rebuilt", []) if not entry.get("committed", "").endswith(".sdc")]
    return rest


def main():
    parser = argparse.ArgumentParser(description="Check the speed grades' configurations")
    parser.add_argument("--grade", action="append", required=True, metavar="CONFIG:PERIOD_PS")
    parser.add_argument("--flow-period", type=float, required=True, metavar="PS")
    args = parser.parse_args()

    grades = []
    for entry in args.grade:
        path, _, period = entry.rpartition(":")
        try:
            grades.append((path, float(period)))
        except ValueError:
            fail(f"cannot read the grade '{entry}'")
    if len(grades) < 2:
        fail("fewer than two grades given")

    first = None
    failures = 0
    for path, period in grades:
        config = read_toml(path)
        design_path = config.get("design")
        if not design_path:
            fail(f"{path} names no design file")
        design = read_json(design_path)
        problems = []

        # The grade's period in the func mode, the design file and the period goal
        value = func_mode(config, path).get("vars", {}).get("EDEC_CLK_PERIOD_PS")
        if value is None or abs(float(value) - period) > 0.001:
            problems.append(f"func sets EDEC_CLK_PERIOD_PS {value}, not {period:g}")
        clocks = design.get("clocks") or [{}]
        clock = clocks[0]
        if clock.get("port") != "clk":
            problems.append(f"{design_path}'s first clock is {clock.get('port')}, not clk")
        for key in ("period_ns", "target_ns"):
            if clock.get(key) is None or abs(clock[key] * 1000.0 - period) > 0.001:
                problems.append(f"{design_path} gives clk {key} {clock.get(key)}, not {period / 1000.0:g}")
        for goal in config.get("goal", []):
            if goal.get("figure") == "period_ns" and abs(goal.get("max", 0.0) * 1000.0 - period) > 0.001:
                problems.append(f"its period_ns goal is {goal.get('max')}, not {period / 1000.0:g}")

        # Every other grade against the first
        if first is None:
            first = (path, config, design_path, design)
        else:
            first_path, first_config, first_design_path, first_design = first
            same_design = copy.deepcopy(design)
            other_design = copy.deepcopy(first_design)
            for item in (same_design, other_design):
                for key in ("period_ns", "target_ns"):
                    item["clocks"][0].pop(key, None)
            if same_design != other_design:
                keys = sorted(key for key in set(same_design) | set(other_design)
                              if same_design.get(key) != other_design.get(key))
                problems.append(f"{design_path} differs from {first_design_path} beyond clk's period, in {', '.join(keys)}")
            ours = common_part(config)
            theirs = common_part(first_config)
            if ours != theirs:
                keys = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
                problems.append(f"differs from {first_path} beyond the grade, in {', '.join(keys)}")
            ours_sdc = sum(1 for entry in config.get("rebuilt", []) if entry.get("committed", "").endswith(".sdc"))
            theirs_sdc = sum(1 for entry in first_config.get("rebuilt", []) if entry.get("committed", "").endswith(".sdc"))
            if ours_sdc != theirs_sdc:
                problems.append(f"compares {ours_sdc} hand-off constraint files, {first_path} {theirs_sdc}")

        if problems:
            failures += 1
            print(f"FAIL  {path} ({period:g} ps): {'; '.join(problems)}")
        else:
            print(f"PASS  {path} ({period:g} ps), design {design_path}")

    fastest = min(period for _, period in grades)
    if args.flow_period > fastest + 0.001:
        failures += 1
        print(f"FAIL  the flow's period {args.flow_period:g} ps is longer than the fastest grade's {fastest:g} ps")
    else:
        print(f"PASS  the flow's period {args.flow_period:g} ps serves every grade (fastest {fastest:g} ps)")

    if failures:
        print(f"GRADES CHECK FAIL: {failures} problems")
        sys.exit(1)
    print("GRADES CHECK PASS")


if __name__ == "__main__":
    main()
