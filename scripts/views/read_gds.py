# Read the GDS back and print its top cells, outline and layers
import pya

layout = pya.Layout()
layout.read(gds)
for top in layout.top_cells():
    box = top.dbbox()
    print(f"gds top {top.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"gds cells {layout.cells()}")
print(f"gds layers {len(layout.layer_indexes())}")
