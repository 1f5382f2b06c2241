import sys

import klayout.db as db

# PIN METAL
# The stream puts each port's pin shape on the pin datatype (251) alone, and
# the deck reads metal on datatype 0, so the pins are copied there too.
# Otherwise a wire of the top level would end on a pin that has no metal.
PIN_DATATYPE = 251
METAL_DATATYPE = 0
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for number in METAL_LAYERS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    metal = layout.layer(number, METAL_DATATYPE)
    shapes = top.shapes(pins)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            copied += 1
    print(f"layer {number}: {shapes.size()} pin shapes")

if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype {PIN_DATATYPE}")
print(f"copied {copied} pin shapes to datatype {METAL_DATATYPE}")

# Without timestamps the same layout streams to the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
