# Lane stream for the top's merge, with the kit's cells emptied
#
# The merge reads the kit's cells from the kit's streams and again from the
# lane's, and adds the second copy of each cell to the first. With the kit's
# cells empty here, every shape of a kit cell is in the top's stream once.
# Run as: klayout -zz -rd lane=GDS -rd out=GDS -rd kit="GDS ..." -r lane_stream.py
import pya

kit_cells = set()
for path in kit.split():
    layout = pya.Layout()
    layout.read(path)
    kit_cells.update(cell.name for cell in layout.each_cell())

layout = pya.Layout()
layout.read(lane)
emptied = 0
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear_shapes()
        emptied += 1
if emptied == 0:
    raise RuntimeError(f"{lane} holds none of the kit's cells")
layout.write(out)
print(f"{out}: {emptied} kit cells emptied of {layout.cells()}")
