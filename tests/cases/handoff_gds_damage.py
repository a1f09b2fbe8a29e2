import sys

import klayout.db as db

# delete one shape of the top cell, every copy of it, on its first layer that has any
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    if not shapes.is_empty():
        text = str(next(iter(shapes.each())))
        copies = [shape for shape in shapes.each() if str(shape) == text]
        for shape in copies:
            shapes.erase(shape)
        print(f"deleted {len(copies)} of {text} on {layout.get_info(layer)} of {top.name}")
        break
else:
    sys.exit(f"{source}: no shape in {top.name}")
layout.write(target)
