# Mask compare of two layouts

import argparse
import sys

import klayout.db as db

# Drawing layers of the kit's GDS, base layers first
LAYERS = [
    ("well", 1), ("fin", 2), ("Gate", 7), ("Dummy", 8), ("GCut", 10), ("Active", 11), ("Nselect", 12),
    ("Pselect", 13), ("LIG", 16), ("LISD", 17), ("SDT", 88), ("SLVT", 97), ("LVT", 98), ("SRAMVT", 110),
    ("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
    ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80),
    ("V8", 85), ("M9", 90), ("V9", 95),
]


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"MASK COMPARE FAIL: {path} has {len(top)} top cells")
    return layout, top[0]


def region(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--frozen", required=True, help="layers that must not change, comma separated")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", help="compare only these layers, comma separated")
    args = parser.parse_args()
    frozen = args.frozen.split(",")
    names = [name for name, _ in LAYERS]
    selected = args.layers.split(",") if args.layers else names
    unknown = [name for name in frozen + selected if name not in names]
    if unknown:
        sys.exit(f"MASK COMPARE FAIL: unknown layers {unknown}")

    print(f"Reading {args.start} and {args.final}")
    start_layout, start_top = read(args.start)
    final_layout, final_top = read(args.final)
    failures = []
    lines = [f"Mask compare of {args.final} against {args.start}", "",
             f"{'layer':8} {'gds':>4} {'frozen':>6} {'shapes':>8} {'area um2':>10}"]
    for name, number in LAYERS:
        if name not in selected:
            continue
        before = region(start_layout, start_top, number)
        after = region(final_layout, final_top, number)
        difference = before ^ after
        count = difference.count()
        area = difference.area() * start_layout.dbu ** 2
        held = name in frozen
        lines.append(f"{name:8} {number:4d} {'yes' if held else 'no':>6} {count:8d} {area:10.4f}")
        print(f"{name}: {count} shapes differ, {area:.4f} um2")
        if held and count:
            box = difference.bbox()
            failures.append(f"{name} changed in {count} shapes, first within ({box.left * start_layout.dbu:.3f}, "
                            f"{box.bottom * start_layout.dbu:.3f}) to ({box.right * start_layout.dbu:.3f}, "
                            f"{box.top * start_layout.dbu:.3f})")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("MASK COMPARE FAIL")
        return 1
    print(f"MASK COMPARE PASS: {len([name for name in frozen if name in selected])} frozen layers unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
