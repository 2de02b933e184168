import os
import shutil
import subprocess
import sys

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
REF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
TOP = "chaffinch"
BLOCKS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
SRAMS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
GAP_FILL_LAYERS = (10, 30, 50)
GAP_FILL_PIECE = 3.0
GAP_FILL_SPACE = 0.6
# Fill width and space in um by layer, from the kit's deck (AFil.a1 and b,
# GFil.b and c, MxFil.a1 and b, TMxFil.a and b)
FILL_RULES = {
    1: (1.0, 0.42),
    5: (0.7, 0.8),
    8: (1.0, 0.42),
    10: (1.0, 0.42),
    30: (1.0, 0.42),
    50: (1.0, 0.42),
    67: (1.0, 0.42),
    126: (5.0, 3.0),
    134: (5.0, 3.0),
}


def run(command, log):
    print(" ".join(command), flush=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KLAYOUT_TECH)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed, see {log}")


def die_area(def_file):
    units = 1000.0
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                return db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
    sys.exit(f"no DIEAREA in {def_file}")


def flatten_into_top(layout, top, keep):
    # Fill and seal ring arrive as cells of their own; only the design's top
    # cell may carry extra shapes, so their shapes are copied into it and the
    # cells deleted.
    extra = [cell.cell_index() for cell in layout.each_cell()
             if cell.name not in keep and cell.cell_index() != top.cell_index()]
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(extra)
        top.shapes(layer).insert(shapes)
    layout.delete_cells(extra)


def front_end_fill(layout, top, design_cells):
    # The kit's Activ and GatPoly fill works on every shape of the flat chip
    # and does not finish on a die of this size. Here the keep-out is the
    # outline of every placed cell and block, grown by the largest fill
    # spacing (AFil.c, GFil.d), and the kit's fill patterns go into what is
    # left inside the seal ring: the channels, the gaps between macros and the
    # space between the core and the pads.
    margin = 1.5
    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
    inside = db.Region()
    for polygon in seal.each():
        for hole in range(polygon.holes()):
            inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    if inside.is_empty():
        sys.exit("no seal ring hole to fill")
    inside = inside.sized(-int(5.0 / layout.dbu))
    keep_out = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in design_cells:
            keep_out.insert(instance.bbox())
    for layer, datatype in ((1, 0), (5, 0), (6, 0), (31, 0)):
        keep_out.insert(db.Region(top.shapes(layout.layer(layer, datatype))))
    keep_out = keep_out.merged().sized(int(margin / layout.dbu))
    free = inside - keep_out

    def pattern(name, layer, shape, footprint):
        cell = layout.create_cell(name)
        cell.shapes(layout.layer(layer, 22)).insert(db.DBox(*shape).to_itype(layout.dbu))
        return cell, db.DBox(*footprint).to_itype(layout.dbu)

    activ, activ_box = pattern("activ_fill", 1, (0.8, 0.8, 4.2, 4.2), (0, 0, 5.0, 5.0))
    poly, poly_box = pattern("gatpoly_fill", 5, (2.5, 0.55, 7.5, 1.95), (0, 0, 10.0, 2.5))
    for cell, box in ((activ, activ_box), (poly, poly_box)):
        top.fill_region(free, cell.cell_index(), box, db.Point(0, 0), None, db.Vector(), None, db.Box())
    print(f"front-end fill over {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2")


def metal_fill(layout, top, design_cells):
    # The kit's metal fill keeps 1.5 to 2 um between its squares and steps on
    # one grid over the whole die, so between the routed wires of the logic it
    # left 800 um windows at 14 to 18% on Metal2 to Metal5, under the 25%
    # minimum (MxFil.h). The space it left gets 1 um squares 0.5 um apart
    # (MxFil.a1 and MxFil.b allow 1.0 and 0.42), each free polygon on a grid
    # of its own, 0.42 um from any metal as the kit keeps them.
    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
    inside = db.Region()
    for polygon in seal.each():
        for hole in range(polygon.holes()):
            inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    blocks = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in design_cells and cell.name.startswith(BLOCKS):
            blocks.insert(instance.bbox())
    trans = db.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(int(1.0 / layout.dbu))
    no_fill = db.Region(top.begin_shapes_rec(layout.layer(160, 0)))
    size = int(1.0 / layout.dbu)
    pitch = size + int(0.5 / layout.dbu)
    for layer in (8, 10, 30, 50, 67):
        keep = db.Region()
        for datatype in (0, 2, 22):
            keep.insert(db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))))
        keep = keep.merged().sized(int(0.42 / layout.dbu))
        for datatype in (23, 24):
            keep.insert(db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))))
        free = inside - keep - trans - no_fill - blocks
        cell = layout.create_cell(f"metal{layer}_fill")
        cell.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, size, size))
        top.fill_region(free, cell.cell_index(), db.Box(0, 0, pitch, pitch), None, None, db.Vector(), None, db.Box())
        print(f"metal fill on layer {layer} over {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of free space")
        if layer in GAP_FILL_LAYERS:
            gap_fill(layout, top, layer, free)


def gap_fill(layout, top, layer, free):
    # The squares share one grid per free polygon, and the space between the
    # routed wires is one polygon with a hole for each wire, so most gaps
    # wider than a square stayed empty: 800 um windows beside the beam table
    # read 20 to 24% on Metal2 to Metal4. What is left 0.42 um from all metal
    # and fill is taken where a 1 um square fits, cut into pieces of at most
    # 3 um with 0.6 um between them (MxFil.a1, a2 and b), and any piece that
    # still breaks a width or space rule is dropped.
    unit = lambda microns: int(round(microns / layout.dbu))
    placed = db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
    room = (free - placed.sized(unit(0.42))).sized(-unit(0.5)).sized(unit(0.5))
    box = room.bbox()
    step = unit(GAP_FILL_PIECE + GAP_FILL_SPACE)
    cuts = db.Region()
    for x in range(box.left - box.left % step, box.right + step, step):
        cuts.insert(db.Box(x - unit(GAP_FILL_SPACE), box.bottom, x, box.top))
    for y in range(box.bottom - box.bottom % step, box.top + step, step):
        cuts.insert(db.Box(box.left, y - unit(GAP_FILL_SPACE), box.right, y))
    pieces = (room - cuts).sized(-unit(0.5)).sized(unit(0.5))

    # Two pieces of a pinched gap can touch at one corner. The checks mark
    # such a contact with edge pairs of zero area, whose polygons select no
    # piece, so the pieces are taken by the markers' edges.
    pieces = pieces.merged(True, 0)
    pieces -= pieces.interacting(fill_faults(pieces, *FILL_RULES[layer], layout.dbu).edges())
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    print(f"gap fill on layer {layer}: {pieces.area() * layout.dbu ** 2 / 1e6:.3f} mm2 in {pieces.count()} pieces")


def fill_faults(region, width, space, dbu):
    # As in the kit's deck, width is checked on merged polygons and space
    # between pieces that touch only at a corner, both Euclidian, so a pinch
    # breaks both.
    unit = lambda microns: int(round(microns / dbu))
    merged = region.merged(False, 0)
    apart = region.merged(True, 0)
    apart.min_coherence = True
    metrics = db.Region.Euclidian
    return merged.width_check(unit(width), False, metrics) + apart.space_check(unit(space), False, metrics)


def check_fill(layout, top):
    faults = []
    for layer, (width, space) in FILL_RULES.items():
        index = layout.find_layer(layer, 22)
        if index is None:
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        markers = fill_faults(fill, width, space, layout.dbu)
        print(f"fill check on layer {layer}: {fill.count()} pieces, {markers.count()} markers of width {width} or space {space} um")
        if not markers.is_empty():
            first = markers[0].bbox().to_dtype(layout.dbu).center()
            faults.append(f"fill on layer {layer}: {markers.count()} markers of width {width} or space {space} um, "
                          f"first near ({first.x:.3f}, {first.y:.3f})")
    return faults


def main(def_file, work, gds_file, picture_file):
    def_file, work, gds_file, picture_file = (os.path.abspath(path) for path in (def_file, work, gds_file, picture_file))
    os.makedirs(work, exist_ok=True)

    # Run-time copies of the kit's technology and layer map
    tech_file = os.path.join(work, "sg13g2.lyt")
    map_file = os.path.join(work, "sg13g2.map")
    shutil.copy(os.path.join(KLAYOUT_TECH, "tech", "sg13g2.lyt"), tech_file)
    shutil.copy(os.path.join(KLAYOUT_TECH, "tech", "sg13g2.map"), map_file)

    # DEF with every LEF by absolute path, so no via is lost
    lefs = [
        os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(REF, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
    ] + [os.path.join(REF, "sg13g2_sram", "lef", f"{name}.lef") for name in SRAMS]
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(TOP).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Cell layouts
    gds_files = [
        os.path.join(REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(REF, "sg13g2_io", "gds", "sg13g2_io.gds"),
        os.path.join(PLATFORM, "gds", "bondpad_70x70.gds"),
    ] + [os.path.join(REF, "sg13g2_sram", "gds", f"{name}.gds") for name in SRAMS]
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(TOP)
    top.copy_tree(layout.cell(TOP))
    placed = {merged.cell(index).name for index in top.each_child_cell()}
    empty = [name for name in placed if merged.cell(name).is_empty()]
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
    design_cells = {cell.name for cell in merged.each_cell()}
    die = top.bbox()
    plain = os.path.join(work, "design.gds")
    write_options = db.SaveLayoutOptions()
    write_options.write_context_info = False
    merged.write(plain, write_options)
    print(f"design streamed, die {die.width() * merged.dbu:.3f} x {die.height() * merged.dbu:.3f} um")

    # SEAL RING
    # The ring spans the die outline as the DEF gives it.
    die_box = die_area(def_file)
    sealed = os.path.join(work, "sealed.gds")
    scripts = os.path.join(KLAYOUT_TECH, "tech", "scripts")
    run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
         "-rd", f"width={die_box.width():.3f}", "-rd", f"height={die_box.height():.3f}",
         "-rd", f"offset_x={die_box.left:.3f}", "-rd", f"offset_y={die_box.bottom:.3f}",
         "-rd", f"input={plain}", "-rd", f"output={sealed}"],
        os.path.join(work, "sealring.log"))

    # FILL
    # Metal and top metal fill from the kit's script; its Activ and poly step
    # takes far too long on a die of this size.
    filled = os.path.join(work, "filled.gds")
    run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
         "-rd", f"output_file={filled}", "-rd", "no_activ", sealed],
        os.path.join(work, "filler.log"))

    final = db.Layout()
    final.read(filled)
    front_end_fill(final, final.cell(TOP), design_cells - {TOP})
    metal_fill(final, final.cell(TOP), design_cells - {TOP})
    flatten_into_top(final, final.cell(TOP), design_cells)
    extra = [cell.name for cell in final.top_cells() if cell.name != TOP]
    if extra:
        sys.exit(f"top cells besides {TOP}: {' '.join(extra)}")

    # FILL CHECK
    faults = check_fill(final, final.cell(TOP))
    for line in faults:
        print(line)
    if faults:
        sys.exit(f"fill breaks the kit's width or space rules on {len(faults)} layers, {gds_file} not written")
    final.write(gds_file, write_options)
    print(f"wrote {gds_file}")

    # PICTURE
    run(["klayout", "-zz", "-r", os.path.join(os.path.dirname(os.path.abspath(__file__)), "picture.py"),
         "-rd", f"layout_file={sealed}", "-rd", f"layer_file={os.path.join(KLAYOUT_TECH, 'tech', 'sg13g2.lyp')}",
         "-rd", f"picture_file={picture_file}"],
        os.path.join(work, "picture.log"))
    print(f"wrote {picture_file}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
