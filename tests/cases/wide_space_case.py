"""Writes a GDS of TopMetal2 lines for the kit's recommended rule TM2.bR.

Five pairs of lines 100 um long, the lower one 10 um wide unless said:
10 um lines 3 um apart (breaks TM2.bR, as the base's power rings do); 10 um
lines 5 um apart (meets it, as the parts' rings do); 10 um lines 3 um apart
over a run of 40 um (outside the rule, which needs a run of more than
50 um); a 4 um line 3 um from a 10 um line (breaks it: one line is wide);
two 4 um lines 3 um apart (outside it: neither is wider than 5 um). The
check must mark the first and the fourth pair, once each.
"""
import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space_case")
topmetal2 = layout.layer(134, 0)
for y, lower, upper, space, run in ((0.0, 10.0, 10.0, 3.0, 100.0), (100.0, 10.0, 10.0, 5.0, 100.0),
                                    (200.0, 10.0, 10.0, 3.0, 40.0), (300.0, 10.0, 4.0, 3.0, 100.0),
                                    (400.0, 4.0, 4.0, 3.0, 100.0)):
    top.shapes(topmetal2).insert(db.DBox(0.0, y, 100.0, y + lower))
    top.shapes(topmetal2).insert(db.DBox(0.0, y + lower + space, run, y + lower + space + upper))
layout.write(gds)
