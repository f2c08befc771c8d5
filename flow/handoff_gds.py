# ==============================================================
# handoff_gds.py
# Layout view under the view's top cell name
# ==============================================================

# klayout -zz -r flow/handoff_gds.py -rd source=GDS -rd gds=VIEW -rd top=NAME [-rd mode=check]
import sys

import pya

source_gds = globals()["source"]
view_gds = globals()["gds"]
view_top = globals()["top"]
mode = globals().get("mode", "write")


def read(file):
    layout = pya.Layout()
    layout.read(file)
    return layout


def content(layout, top_name):
    """Shapes and instances of every cell by layer, the top cell under top_name"""
    top = layout.top_cells()[0].cell_index()
    layers = {index: f"{info.layer}/{info.datatype}" for index, info in
              zip(layout.layer_indexes(), layout.layer_infos())}
    cells = {}
    for cell in layout.each_cell():
        name = top_name if cell.cell_index() == top else cell.name
        counts = {layer: cell.shapes(index).size() for index, layer in layers.items() if cell.shapes(index).size()}
        counts["instances"] = cell.child_instances()
        counts["box"] = str(cell.bbox())
        cells[name] = counts
    return cells


source = read(source_gds)
if len(source.top_cells()) != 1:
    sys.exit(f"FAIL gds_view: {source_gds} has {len(source.top_cells())} top cells")

if mode == "write":
    source.top_cells()[0].name = view_top
    # Without timestamps the view repeats byte for byte from the same stream.
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    source.write(view_gds, options)

# The view is read back and must hold the stream's cells and shapes,
# only the top cell renamed.
view = read(view_gds)
findings = []
tops = [cell.name for cell in view.top_cells()]
if tops != [view_top]:
    findings.append(f"top cells {', '.join(tops)}, not {view_top}")
expected = content(source, view_top)
found = content(view, view_top) if len(tops) == 1 else {}
for name in sorted(set(expected) | set(found)):
    if name not in found:
        findings.append(f"cell {name} is missing")
    elif name not in expected:
        findings.append(f"cell {name} is not in {source_gds}")
    elif found[name] != expected[name]:
        for key in sorted(set(expected[name]) | set(found[name])):
            if expected[name].get(key) != found[name].get(key):
                findings.append(f"cell {name} {key}: {found[name].get(key)}, stream {expected[name].get(key)}")

for finding in findings:
    print(f"gds_view {view_gds}: {finding}")
if findings:
    print(f"FAIL gds_view {len(findings)} differences from {source_gds}")
    sys.exit(1)
print(f"PASS gds_view {view_gds}: top cell {view_top}, {view.cells()} cells as in {source_gds}")
