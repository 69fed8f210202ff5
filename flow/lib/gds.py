#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def read_def(def_file, lefs, cell_layouts, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(layer_map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.macro_layout_files = [os.path.abspath(gds) for gds in cell_layouts]
    # Every cell takes its layout from the GDS files, never from its LEF.
    config.macro_resolution_mode = 2
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def ghost_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())


# PIN SHAPES ON METAL
# A port's shape on the pin datatype must also be metal on the drawing
# datatype, or the decks see the wire stop short of the pin.
def pins_on_metal(layout, top, pin_datatype, drawing_datatype):
    added = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawing = layout.layer(info.layer, drawing_datatype)
        pins = db.Region(top.shapes(index))
        missing = pins - db.Region(top.begin_shapes_rec(drawing))
        if not missing.is_empty():
            top.shapes(drawing).insert(missing)
            added += missing.count()
    return added


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, default=2)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map, *args.lef, *args.cells]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing input {path}")

    layout = read_def(args.def_file, args.lef, args.cells, args.map)
    missing = ghost_cells(layout)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {' '.join(tops)}, where only {args.top} is expected")

    added = pins_on_metal(layout, top, args.pin_datatype, args.drawing_datatype)
    print(f"gds: {added} pin shapes added on the drawing datatype")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(partial, options)
    os.replace(partial, args.out)
    cells = sum(1 for _ in layout.each_cell())
    print(f"gds: wrote {args.out}, top {args.top}, {cells} cells")


if __name__ == "__main__":
    main()
