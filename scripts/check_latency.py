#!/usr/bin/env python3
# Latency check of a first-window hit

import json
import os
import re
import sys

LIMIT_CYCLES = 20

# The bench sees only the ports. Ahead of the parameter read lies the input port register, and after
# the output-word register the SRAM write, the drain read, the drain register and the output port register.
PORT_CYCLES = 1 + 4


def fail(message):
    print(f"LATENCY CHECK FAIL: {message}")
    sys.exit(1)


def read_report(path):
    print(f"Reading the bench report {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    values = [figures[name] for name in ("bench_latency_cycles", "bench_max_latency_cycles") if name in figures]
    if not values:
        fail(f"{path} has no latency figure")
    items = report.get("checks", {}).get("bench", {}).get("items", [])
    runs = [item for item in items if item.get("name", "").startswith("run/test=latency")]
    if not runs:
        fail(f"{path} has no latency run")
    failed = [item["name"] for item in runs if item.get("status") != "pass"]
    if failed:
        fail(f"bench run {failed[0]} did not pass")
    return max(values), f"{runs[0]['name']} passed"


def read_log(path):
    print(f"Reading the bench log {path}")
    with open(path) as handle:
        text = handle.read()
    values = [int(value) for value in re.findall(r"^FIGURE latency_cycles (\d+)\s*$", text, re.MULTILINE)]
    if not values:
        fail(f"{path} has no FIGURE latency_cycles line")
    if not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        fail(f"{path} does not end in BENCH PASS")
    return max(values), "BENCH PASS"


def main():
    source = os.environ.get("BENCH_REPORT")
    output = os.environ.get("REPORT")
    if not source or not output:
        fail("BENCH_REPORT and REPORT must be set")
    limit = LIMIT_CYCLES
    if "LATENCY_LIMIT_CYCLES" in os.environ:
        given = os.environ["LATENCY_LIMIT_CYCLES"]
        if not given.isdigit() or int(given) > LIMIT_CYCLES:
            fail(f"LATENCY_LIMIT_CYCLES = {given} must be a whole number no larger than {LIMIT_CYCLES}")
        limit = int(given)

    # Read the port-to-port figure and the run's result
    try:
        if source.endswith(".json"):
            port_to_port, run = read_report(source)
        else:
            port_to_port, run = read_log(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {source}: {error}")

    # Take off the port path and compare with the limit
    inside = int(port_to_port) - PORT_CYCLES
    passed = 0 < inside <= limit
    verdict = "LATENCY CHECK PASS" if passed else "LATENCY CHECK FAIL"
    lines = [
        "Latency of a latent found in its first window",
        "",
        f"Source        {source} ({run})",
        f"Port to port  {int(port_to_port)} cycles, from the record's transfer to latent_valid",
        f"Port path     {PORT_CYCLES} cycles, the input port register ahead of the read and four after the output word",
        f"Inside        {inside} cycles, from the parameter read to the output-word register, limit {limit}",
        "",
        verdict,
    ]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{'PASS' if passed else 'FAIL'}  inside latency {inside} cycles (limit {limit}), port to port {int(port_to_port)}")
    print(f"Wrote {output}")
    print(verdict)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
