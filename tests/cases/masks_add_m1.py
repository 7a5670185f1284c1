# Layout with one M1 shape added

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
print(f"Reading {source}")
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# Add an M1 rectangle of 18 by 100 nm in the middle of the die
layer = layout.layer(19, 0)
box = top.bbox()
x = box.center().x
y = box.center().y
top.shapes(layer).insert(db.Box(x, y, x + round(0.018 / layout.dbu), y + round(0.1 / layout.dbu)))
layout.write(target)
print(f"Wrote {target} with an M1 shape at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um")
