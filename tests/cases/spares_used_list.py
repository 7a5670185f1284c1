#!/usr/bin/env python3
# Edited list of used spares

import re
import sys

SPARE_NAME = re.compile(r"^spare_([a-z]+\d*_[gd]?\d+)_([a-z]+(?:_[a-z]+)?)_(\d+)$")


def fail(message):
    print(f"USED LIST FAIL: {message}")
    sys.exit(1)


def kind_of(name):
    match = SPARE_NAME.match(name)
    if not match:
        fail(f"{name} is not named spare_ISLAND_KIND_INDEX")
    return match.group(2)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("drop", "add"):
        fail("usage: spares_used_list.py drop|add LIST OUTPUT SPARE")
    action, source, destination, spare = sys.argv[1:]

    # Read the list
    print(f"Reading {source}")
    with open(source) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    names = [line.split()[0] for line in lines]

    # Drop the spare's line, so that the spare is used but not listed
    if action == "drop":
        if spare not in names:
            fail(f"{spare} is not on {source}")
        lines = [line for line in lines if line.split()[0] != spare]
        print(f"Dropped {spare}")

    # Add a line for a free spare, with the master and pins of a listed spare of the same kind
    else:
        if spare in names:
            fail(f"{spare} is already on {source}")
        kind = kind_of(spare)
        models = [line for line in lines if kind_of(line.split()[0]) == kind]
        if not models:
            fail(f"no spare of the kind {kind} is on {source}")
        fields = models[0].split()
        lines.append(" ".join([spare] + fields[1:]))
        print(f"Added {spare} with the pins of {fields[0]}")

    # Write the copy
    with open(destination, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"Wrote {destination}")


if __name__ == "__main__":
    main()
