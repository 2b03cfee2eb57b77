import sys

import klayout.db as db

# The drawn layers of the kit's GDS map, base layers first, then metals and
# vias. A mask is changed when the two layouts differ on it by any shape.
LAYERS = [
    ("well", 1, 0), ("fin", 2, 0), ("gate", 7, 0), ("dummy", 8, 0), ("gcut", 10, 0), ("active", 11, 0),
    ("nselect", 12, 0), ("pselect", 13, 0), ("lig", 16, 0), ("lisd", 17, 0), ("V0", 18, 0),
    ("M1", 19, 0), ("V1", 21, 0), ("M2", 20, 0), ("V2", 25, 0), ("M3", 30, 0), ("V3", 35, 0),
    ("M4", 40, 0), ("V4", 45, 0), ("M5", 50, 0), ("V5", 55, 0), ("M6", 60, 0), ("V6", 65, 0),
    ("M7", 70, 0), ("V7", 75, 0), ("M8", 80, 0), ("V8", 85, 0), ("M9", 90, 0),
]

before_path, after_path, report = sys.argv[1:4]
before = db.Layout()
before.read(before_path)
after = db.Layout()
after.read(after_path)


# Deep regions keep the cell hierarchy, so that equal cells compare once.
store = db.DeepShapeStore()


def region(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


changed = []
lines = ["layer   added_um2  removed_um2  changed"]
for name, number, datatype in LAYERS:
    old = region(before, number, datatype)
    new = region(after, number, datatype)
    added = (new - old).area() * before.dbu ** 2
    removed = (old - new).area() * before.dbu ** 2
    differs = not (new ^ old).is_empty()
    if differs:
        changed.append(name)
    lines.append(f"{name:<7} {added:10.4f} {removed:12.4f}  {'yes' if differs else 'no'}")
lines.append(f"masks changed: {' '.join(changed) if changed else 'none'}")
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
