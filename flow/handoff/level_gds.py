import pya

# TOP LEVEL ALONE
# The assembled GDS less the partition's contents. The partition cell stays
# as an empty cell, so its eight placements keep their names and positions
# and the partition's own GDS fills them in. The names assembled, partition
# and level come from klayout's -rd options.
layout = pya.Layout()
layout.read(assembled)
cell = layout.cell(partition)
if cell is None:
    raise RuntimeError("the assembled GDS has no cell " + partition)
placements = cell.parent_cells()
if placements == 0:
    raise RuntimeError(partition + " is not placed in the assembled GDS")
cell.prune_subcells()
cell.clear_shapes()
layout.write(level)
print("%s emptied in %s, placed by %d parent cells" % (partition, level, placements))
