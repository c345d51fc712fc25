# Layout of the small views test level: its outline on the boundary layer
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("small_block")
top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 5400, 2160))
layout.write(sys.argv[1])
