"""Picture of a routed layout's GDS: Metal2 to TopMetal1, drawn by KLayout without a display.

Usage: draw_routed.py LAYOUT.gds PICTURE.png WIDTH
"""
import sys

import klayout.db as db
import klayout.lay as lay

# The kit's GDS layer numbers of the drawn metals, and a colour for each
LAYERS = {
    (10, 0): 0x3050ff,   # Metal2
    (30, 0): 0xff3030,   # Metal3
    (50, 0): 0x20c020,   # Metal4
    (67, 0): 0xe0a000,   # Metal5
    (126, 0): 0x909090,  # TopMetal1
}


def main():
    gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    view.load_layout(gds, True)
    # One level down: the routed wires and the grid of the top cell, and the cells and SRAMs as their outer shapes
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    layout = view.cellview(0).layout()
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        colour = LAYERS.get((info.layer, info.datatype))
        if colour is None:
            continue
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = round(width * box.height() / box.width())
    view.save_image(picture, width, height)
    print(f"draw_routed: wrote {picture} ({width} x {height}) from {gds}")


if __name__ == "__main__":
    main()
