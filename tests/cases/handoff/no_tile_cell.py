import sys

import klayout.db as db

# a cluster layout whose tile instances were dropped: the top cell with its outline and one cell of its own
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("tct_cluster")
row = layout.create_cell("TAPCELL_ASAP7_75t_R")
boundary = layout.layer(235, 0)
row.shapes(boundary).insert(db.DBox(0, 0, 0.216, 0.27))
top.shapes(boundary).insert(db.DBox(0, 0, 400, 300))
top.insert(db.DCellInstArray(row.cell_index(), db.DTrans(10, 10)))
layout.write(sys.argv[1])
