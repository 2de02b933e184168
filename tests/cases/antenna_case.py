"""Writes a GDS and DEF of two inverters whose inputs hang on Metal2 wires of 300 and 100 um.

The 300 um wire gives a ratio near 250 under the stricter antenna deck, the
100 um wire about 85. The kit's inverter is copied into the output at run time.
"""
import os
import sys

import klayout.db as db

gds, def_file = sys.argv[1:3]
kit = db.Layout()
kit.read(os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
components = []
nets = []
for name, y, length in (("inv_long", 0, 300), ("inv_short", 10, 100)):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, y)))
    top.shapes(via1).insert(db.DBox(0.37, y + 1.6, 0.56, y + 1.79))
    top.shapes(metal2).insert(db.DBox(-length, y + 1.595, 0.61, y + 1.795))
    components.append(f"- {name} sg13g2_inv_1 + PLACED ( 0 {y * 1000} ) N ;")
    nets.append(f"- {name}_in ( {name} A ) ;")
layout.write(gds)

with open(def_file, "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN antenna_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
    handle.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
