#!/usr/bin/env python3
# =============================================================================
# layout_picture.py  PNG picture of a placed or routed DEF
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        print("usage: layout_picture.py OUT.png DEF LEF...")
        return 2
    picture, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True

    # The supply straps cover the whole block, so only cells, macros and
    # signal wires are drawn.
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(picture, 900, 650)
    print(f"wrote {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
