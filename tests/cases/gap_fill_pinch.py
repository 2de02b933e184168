import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import stream


def layout_with(boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(stream.TOP)
    for box in boxes:
        top.shapes(layout.layer(30, 22)).insert(db.DBox(*box).to_itype(layout.dbu))
    return layout, top


def expect(name, boxes, rejected):
    layout, top = layout_with(boxes)
    faults = stream.check_fill(layout, top)
    if bool(faults) != rejected:
        print(f"FAIL: {name}: {'passed' if not faults else 'rejected'}")
        return False
    print(f"{name}: {'rejected' if faults else 'passed'}, as it must")
    return True


# The two Metal3 gap-fill pieces of the four-lane part's release GDS, which
# touch at (1347.925, 689.54)
pinch = [(1346.4, 687.6, 1347.925, 689.54), (1347.925, 689.54, 1349.4, 690.6)]
clean = (1339.2, 688.04, 1342.2, 689.12)

# FILL CHECK
results = [
    expect("corner contact", pinch, True),
    expect("corners 0.25 um apart in x and y (0.354 um)", [(0, 0, 1.5, 1.5), (1.75, 1.75, 3.25, 3.25)], True),
    expect("piece 0.8 um wide", [(0, 0, 0.8, 3.0)], True),
    expect("corners 0.3 um apart in x and y (0.424 um)", [(0, 0, 1.5, 1.5), (1.8, 1.8, 3.3, 3.3)], False),
    expect("sides 0.42 um apart", [(0, 0, 1.5, 1.5), (1.92, 0, 3.42, 1.5)], False),
]

# GAP FILL
# Free space pinched at the same corner, inside one cell of the gap fill's
# grid, and one plain gap beside it
layout, top = layout_with([])
free = db.Region([db.DBox(*box).to_itype(layout.dbu) for box in pinch + [clean]])
stream.gap_fill(layout, top, 30, free)
fill = db.Region(top.shapes(layout.layer(30, 22)))
kept = fill.count() == 1 and fill.bbox() == db.DBox(*clean).to_itype(layout.dbu)
faults = stream.check_fill(layout, top)
if kept and not faults:
    print("gap fill dropped both pieces of the pinch and kept the plain gap, as it must")
else:
    print(f"FAIL: gap fill left {fill.count()} pieces: {' '.join(str(polygon) for polygon in fill.each())}")
results.append(kept and not faults)

if not all(results):
    sys.exit(1)
print("gap fill pinch test passed")
