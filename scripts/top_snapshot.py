#!/usr/bin/env python3
"""Render a DEF of the top to a small PNG (banks, cells, supply straps)."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layers", default="M5,M6,M7,M8,M9")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--max-kb", type=int, default=200)
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    for path in args.lef + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_regions = True
    config.region_layer = "REGIONS"
    view = lay.LayoutView()
    index = view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    wanted = set(args.layers.split(","))
    styles = {"OUTLINE": (0x202020, 1), "REGIONS": (0x00a000, 1), "PLACEMENT_BLK": (0xff6000, 9),
              "M5": (0x6060ff, 5), "M6": (0xff6060, 5), "M7": (0x40a040, 5), "M8": (0xd09020, 9),
              "M9": (0xa040d0, 9)}
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = view.cellview(index).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        name = info.name if info is not None else ""
        visible = name in styles and (name in wanted or name in ("OUTLINE", "REGIONS", "PLACEMENT_BLK"))
        node.visible = visible
        if visible:
            color, pattern = styles[name]
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = pattern
            shown += 1
        iterator.next()
    if shown == 0:
        sys.exit("no layer to show")
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.png, args.width, height)
    size_kb = os.path.getsize(args.png) / 1024
    print(f"{args.png}: {args.width} x {height} px, {size_kb:.0f} kB, {shown} layers")
    if size_kb > args.max_kb:
        sys.exit(f"{args.png} is {size_kb:.0f} kB, over {args.max_kb}")


if __name__ == "__main__":
    main()
