# A hardened block's GDS for its parent's GDS merge, with its via cells renamed
#
# The merge reads the parent's DEF first, which defines a cell for each of its vias,
# and then the block's GDS, whose vias are cells of the same names (VIA_VIA45_1_2_58_58
# and so on). Where the two detailed routes gave one name two shapes, the merge drew
# both into every such via of the block, and the top's DRC found M4 faults in each
# tile's pin corner. Renamed, the block's vias keep their own shapes.

import sys

import klayout.db as db

source, target, prefix = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
layout.write(target)
print(f"merge_gds: {renamed} via cells of {source} renamed with the prefix {prefix}, written to {target}")
