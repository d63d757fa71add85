# GDS pin shapes on the drawing layers

import pya

# Read the streamed layout
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Copy the top cell's pin shapes from datatype 16 to the drawing datatype 20
# The stream puts the block's pins on the pin datatype alone, where a wire of the level above can stop short of
# the metal that it is meant to meet.
copied = 0
for number, name in ((68, "met1"), (69, "met2"), (70, "met3"), (71, "met4"), (72, "met5")):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin_layer)
    top.shapes(drawing).insert(shapes)
    print(f"gds: {shapes.size()} pin shapes of {name} copied to datatype 20")
    copied += shapes.size()

# Write the result
layout.write(target)
print(f"gds: wrote {target} with {copied} pin shapes on the drawing layers")
