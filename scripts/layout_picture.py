#!/usr/bin/env python3
"""Draws the routed layout from its GDS into a small PNG for the README."""
import argparse
import os

import klayout.lay as lay

# the lower signal metals, solid: the macros block M1 to M4, so they stand out
# as dark rectangles, while the upper layers would cover the whole block
SHOWN = {(20, 0): 0x707070, (30, 0): 0x3070d0, (40, 0): 0xd09030}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.set_config("min-inst-label-size", "100000")
    view.set_config("inst-color", "#000000")
    view.load_layout(args.gds, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
    view.max_hier()

    for layer in view.each_layer():
        key = (layer.source_layer, layer.source_datatype)
        layer.visible = key in SHOWN
        if key in SHOWN:
            layer.fill_color = SHOWN[key]
            layer.frame_color = SHOWN[key]
            layer.dither_pattern = 0

    cell = view.active_cellview().cell
    bbox = cell.dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, bbox, False)


if __name__ == "__main__":
    main()
