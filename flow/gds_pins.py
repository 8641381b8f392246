# Pin shapes as drawn metal
import klayout.db as db

# The streamed layout has each port's shape on the pin purpose (datatype 16)
# alone. Copy it to the drawing purpose (datatype 20) in the top cell, so that
# a wire from the chip's top level meets metal at the pin.
layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()

copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    drawn = layout.layer(info.layer, 20)
    for shape in top.shapes(layer_index).each():
        if shape.is_text():
            continue
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(out_gds)
print(f"gds_pins: {copied} pin shapes copied to the drawing purpose in {top.name}, wrote {out_gds}")
