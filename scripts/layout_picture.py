"""Layout picture of atmr

Renders a DEF (placed or routed) with the platform's LEF views to a small
PNG. Run with the Python that has the klayout module:

    $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH]
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DEF PNG [WIDTH]")
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the DEF with the technology, cell and macro LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_64x256.lef",
    )]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    print(f"layout_picture: read {def_file}, top cell {layout.top_cell().name}")

    # Draw every layer, then save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    box = layout.top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_file, width, height)
    print(f"layout_picture: wrote {png_file} ({width} x {height})")


if __name__ == "__main__":
    main()
