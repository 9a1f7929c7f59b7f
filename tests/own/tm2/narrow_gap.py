"""Damaged input for the TopMetal2 space check.

Copies a top GDS and adds a 2.0 um TopMetal2 line, 200 um long, in the
middle of the 5.0 um gap between the supply ring's two lower sides, so that
it lies 1.5 um from each 14 um side over its whole length.

    $PYTHON_EXE tests/own/tm2/narrow_gap.py IN.gds TOPCELL OUT.gds
"""
import sys

import klayout.db as db

source, topcell, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(topcell)
if top is None:
    sys.exit(f"no cell {topcell} in {source}")
tm2 = layout.layer(134, 0)
dbu = layout.dbu
# The ring's lower sides: 2.8 to 16.8 um and 21.8 to 35.8 um above the die's
# lower edge (edge margin 37.8 um, core offset 2.0, width 14.0, spacing 5.0).
top.shapes(tm2).insert(db.Box(round(500 / dbu), round(18.3 / dbu), round(700 / dbu), round(20.3 / dbu)))
layout.write(target)
print(f"wrote {target}: a TopMetal2 line from (500, 18.3) to (700, 20.3) um")
