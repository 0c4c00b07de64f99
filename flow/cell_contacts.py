import sys

import klayout.db as db

gds, masters_file, table_file = sys.argv[1:4]

with open(masters_file) as names:
    masters = [line.strip() for line in names if line.strip()]

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    sys.exit(f"cell contacts: cannot read {gds}: {error}")

# LAYERS
contact_layer = layout.find_layer(67, 44)
metal1_layer = layout.find_layer(68, 20)
if contact_layer is None or metal1_layer is None:
    sys.exit(f"cell contacts: {gds} has no mcon (67/44) or met1 (68/20) layer")


def nanometres(value):
    return round(value * layout.dbu * 1000)


# CONTACTS PER MASTER
# The x extent of met1 gives the cell's frame, since the supply rails run
# across the whole cell; the query holds it to the LEF width.
rows = []
faults = []
for name in masters:
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"{name}: no such cell")
        continue
    rails = cell.bbox(metal1_layer)
    if rails.empty():
        faults.append(f"{name}: no met1 shapes")
        continue
    boxes = []
    shapes = cell.begin_shapes_rec(contact_layer)
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        if not polygon.is_box():
            faults.append(f"{name}: a contact that is not a rectangle at {polygon.bbox()}")
        box = polygon.bbox()
        boxes.append(" ".join(str(nanometres(value)) for value in (box.left, box.bottom, box.right, box.top)))
        shapes.next()
    rows.append(f"{name} {nanometres(rails.left)} {nanometres(rails.right)} {len(boxes)} {' '.join(boxes)}".rstrip())

if faults:
    sys.exit(f"cell contacts: cannot read from {gds}:\n  " + "\n  ".join(faults))

with open(table_file, "w") as table:
    table.write("\n".join(rows) + "\n")
print(f"cell contacts: {len(rows)} masters, {sum(int(row.split()[3]) for row in rows)} contacts from {gds}")
