# Copies the block's pin shapes from the pin datatype (16) to the drawing
# datatype (20) of each metal in the top cell, so that a wire of the chip
# top that ends on a pin meets drawn metal.
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for layer in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    raise SystemExit("no pin shapes on datatype 16 in " + source)
layout.write(target)
print(f"copied {copied} pin shapes to datatype 20")
