#!/usr/bin/env python3
# Timing model with an early output arc

import os
import re
import sys

PORT = "latent_last"
CLOCK = "clk"
SHIFT_PS = 3.5
TABLES = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def fail(message):
    print(f"OPTIMISTIC ARC FAIL: {message}")
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces from offset {start}")


def shifted(match):
    return f"{float(match.group(0)) - SHIFT_PS:.2f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: views_optimistic_arc.py SOURCE_LIB DESTINATION_LIB")
    source, destination = sys.argv[1:]

    # Read the model
    print(f"Reading {source}")
    with open(source) as handle:
        text = handle.read()

    # Find the output pin
    pins = list(re.finditer(r'\n\s*pin\("?%s"?\) \{' % re.escape(PORT), text))
    if len(pins) != 1:
        fail(f"{len(pins)} pin groups named {PORT} in {source}")
    pin_start = pins[0].end() - 1
    pin_end = group_end(text, pin_start)

    # Find the late arc from the clock
    # The writer puts the earliest times in a second group of the same arc, marked by an sdf_cond. The latest
    # clock-to-output is the larger of the late group's rise and fall, so both of its tables move.
    late = []
    for timing in re.finditer(r"timing\(\) \{", text[pin_start:pin_end]):
        start = pin_start + timing.end() - 1
        end = group_end(text, start)
        body = text[start:end]
        if re.search(r'related_pin : "%s";' % CLOCK, body) and "timing_type : rising_edge;" in body \
                and "sdf_cond" not in body:
            late.append((start, end))
    if len(late) != 1:
        fail(f"{len(late)} late rising_edge groups from {CLOCK} on pin {PORT}")
    start, end = late[0]
    print(f"Found the late arc from {CLOCK} to {PORT}")

    # Move every point of its delay tables
    body = text[start:end]
    for table in TABLES:
        found = list(re.finditer(r"%s\(\w+\) \{\s*values\((.*?)\);" % table, body, re.S))
        if len(found) != 1:
            fail(f"{len(found)} {table} tables in the late arc from {CLOCK} to {PORT}")
        values = found[0].group(1)
        before = [float(value) for value in NUMBER.findall(values)]
        if not before:
            fail(f"the {table} table of {PORT} holds no values")
        edited = NUMBER.sub(shifted, values)
        after = [float(value) for value in NUMBER.findall(edited)]
        body = body[:found[0].start(1)] + edited + body[found[0].end(1):]
        print(f"Moved {len(after)} points of {table} by -{SHIFT_PS} ps: {before[0]} to {after[0]} ps at the "
              f"first point, {before[-1]} to {after[-1]} ps at the last")
    text = text[:start] + body + text[end:]

    # Write the copy
    # Replace the destination rather than write into it, since it may be a link to the built model.
    temporary = destination + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, destination)
    print(f"Wrote {destination}")


if __name__ == "__main__":
    main()
