#!/usr/bin/env python3
# DEF to GDS stream-out

import os
import sys

import klayout.db as kdb


def main():
    separator = sys.argv.index("--")
    def_path, gds_path = sys.argv[1], sys.argv[2]
    lef_paths = sys.argv[3:separator]
    cell_gds_paths = sys.argv[separator + 1:]
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech"

    # Read the DEF with the cells' own layouts
    # The LEF views give the routing layers and vias; every cell and macro takes its GDS in place of its abstract.
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = kit + "/sg13g2.map"
    config.lef_files = lef_paths
    config.macro_layout_files = cell_gds_paths
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    config.produce_fills = True
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(def_path, options)
    print(f"def_to_gds: read {def_path} with {len(cell_gds_paths)} cell libraries")

    # Check that every placed cell has a layout
    # Only the cells placed in the top are checked: some of the SRAMs' own subcells are empty in the kit's views.
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"def_to_gds: expected one top cell, found {len(top)}")
    top = top[0]
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"def_to_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    # Write the stream
    layout.write(gds_path)
    print(f"def_to_gds: wrote {gds_path}, top cell {top.name}, {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
