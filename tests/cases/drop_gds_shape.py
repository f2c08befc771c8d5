# ==============================================================
# drop_gds_shape.py
# Layout view copy with one shape of its top cell lost
# ==============================================================

# klayout -zz -r tests/cases/drop_gds_shape.py -rd gds=VIEW -rd out=COPY
import sys

import pya

layout = pya.Layout()
layout.read(globals()["gds"])
top = layout.top_cells()[0]

for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
    shapes = top.shapes(index)
    if shapes.size():
        shape = next(iter(shapes.each()))
        shapes.erase(shape)
        break
else:
    sys.exit(f"drop_gds_shape: the top cell {top.name} has no shape")

layout.write(globals()["out"])
print(f"dropped one shape on {info.layer}/{info.datatype} of {top.name} in {globals()['out']}")
