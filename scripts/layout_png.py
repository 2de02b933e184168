"""Render a DEF with its LEFs, or a GDS, to a small PNG for the records."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--size", type=int, default=800)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE (0/0)"
        config.produce_placement_blockages = True
        config.produce_special_routing = False
        config.produce_regions = False

    view = lay.LayoutView()
    view.load_layout(arguments.layout, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(arguments.png, arguments.size, arguments.size)


if __name__ == "__main__":
    main()
