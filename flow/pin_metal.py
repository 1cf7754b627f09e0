# Pin shapes as metal

# The stream writes each pin of the top cell on its layer's pin datatype alone. Copy
# these shapes to the drawn metal, so that a parent's wire that ends on the pin meets
# metal there and not only a pin marker.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            copied += 1
layout.write(gds)
print(f"pin_metal: copied {copied} pin shapes to metal in {gds}")
