import collections
import sys

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
# Legend order, by the unit names that placed_picture_dump.py writes.
UNITS = [
    ("lanes", "Beam lanes", 0x1f77b4),
    ("crossbar", "Stave crossbar", 0xff7f0e),
    ("correlator", "Correlator", 0x2ca02c),
    ("bist", "BIST collars and controller", 0xd62728),
    ("spi", "SPI and registers", 0x9467bd),
    ("stave_rx", "Stave receiver", 0x17becf),
    ("beam_tx", "Beam transmitter", 0xe377c2),
    ("other", "Other", 0xb4b4b4),
]
MACRO_FILL = 0xdccb9f
PAD_FILL = 0xd8d8d8
FILLER_FILL = 0xeeeeee
INK = 0x202020

# PICTURE SIZE
# Texts use the viewer's bitmap font, whose size is fixed in pixels. The
# picture is saved at a resolution of 0.5, which doubles the font to about
# 15 pixels a character and 20 pixels a line.
WIDTH_PIXELS = 1900
RESOLUTION = 0.5
CHARACTER_PIXELS = 15
SWATCH_PIXELS = 28
ROW_PIXELS = 40
MARGIN_PIXELS = 30


def read_table(path):
    rows = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit(f"placed_picture: {path} line {number} is not a box row")
            box = db.DBox(*(float(word) for word in words[1:5]))
            rows[words[0]].append((box, words[5]))
    for kind in ("die", "core", "cell"):
        if not rows[kind]:
            sys.exit(f"placed_picture: {path} has no {kind} rows")
    return rows


def label(text, x, y, centred=False):
    shape = db.DText(text, x, y)
    shape.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    return shape


def main():
    table_path, png_path = sys.argv[1:3]
    rows = read_table(table_path)
    die = rows["die"][0][0]

    known = {unit for unit, _, _ in UNITS}
    totals = collections.Counter(unit for _, unit in rows["cell"])
    unknown = set(totals) - known
    if unknown:
        sys.exit(f"placed_picture: unknown units {sorted(unknown)} in {table_path}")
    legend_lines = [f"{title} {100.0 * totals[unit] / len(rows['cell']):.1f}%" for unit, title, _ in UNITS]

    # SCALE
    # The legend is sized in pixels and the die fills the rest of the width.
    legend_pixels = 2 * SWATCH_PIXELS + CHARACTER_PIXELS * max(len(line) for line in legend_lines)
    microns_per_pixel = die.width() / (WIDTH_PIXELS - legend_pixels - 4 * MARGIN_PIXELS)
    margin = MARGIN_PIXELS * microns_per_pixel
    target = db.DBox(die.left - margin, die.bottom - margin,
                     die.left + WIDTH_PIXELS * microns_per_pixel - margin, die.top + margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    # DIE
    for box, unit in rows["cell"]:
        shapes(unit).insert(box)
    for kind in ("pad_filler", "pad", "bondpad"):
        for box, _ in rows[kind]:
            shapes(kind).insert(box)
    shapes("die").insert(die)
    shapes("core").insert(rows["core"][0][0])
    for box, name in rows["macro"]:
        shapes("macro").insert(box)
        shapes("macro_label").insert(label(name, box.center().x, box.center().y, centred=True))

    # LEGEND
    # The legend stands right of the die, so the die carries no text but the
    # SRAM names.
    swatch = SWATCH_PIXELS * microns_per_pixel
    pitch = ROW_PIXELS * microns_per_pixel
    left = die.right + 2 * margin
    y = die.top - swatch
    shapes("legend_text").insert(label("Standard cells by unit", left, y + swatch / 2))
    entries = [(unit, line) for (unit, _, _), line in zip(UNITS, legend_lines)]
    entries += [(None, None), ("macro", "SRAM"), ("pad", "I/O pad")]
    for kind, line in entries:
        y -= pitch
        if kind is None:
            continue
        shapes(kind).insert(db.DBox(left, y, left + swatch, y + swatch))
        shapes("legend_text").insert(label(line, left + 1.5 * swatch, y + swatch / 2))

    # VIEW
    # Later layers in the list are drawn over earlier ones; pattern 0 is a
    # solid fill and 1 is hollow. Every text takes the one text colour, but
    # the dot that marks its origin takes the frame colour of its layer, so
    # text layers are framed in the colour of the ground below them.
    styles = [(unit, colour, colour, 0) for unit, _, colour in UNITS] + [
        ("pad_filler", FILLER_FILL, FILLER_FILL, 0),
        ("pad", PAD_FILL, 0x909090, 0),
        ("bondpad", PAD_FILL, 0xa0a0a0, 1),
        ("core", INK, 0x707070, 1),
        ("die", INK, INK, 1),
        ("macro", MACRO_FILL, INK, 0),
        ("macro_label", MACRO_FILL, MACRO_FILL, 0),
        ("legend_text", 0xffffff, 0xffffff, 0),
    ]
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, pattern in styles:
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{INK:06x}")
    view.max_hier()

    height_pixels = round(target.height() / microns_per_pixel)
    view.save_image_with_options(png_path, WIDTH_PIXELS, height_pixels, 0, 1, RESOLUTION, target, False)


if __name__ == "__main__":
    main()
