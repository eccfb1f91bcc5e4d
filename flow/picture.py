#!/usr/bin/env python3
import argparse

import klayout.lay as lay

# Routing layers of the kit's GDS and the colours they are drawn in.
LAYER_COLOURS = {
    "M2": ((20, 0), 0x9e9e9e),
    "M3": ((30, 0), 0x1f77b4),
    "M4": ((40, 0), 0xd62728),
    "M5": ((50, 0), 0x2ca02c),
    "M6": ((60, 0), 0xff7f0e),
    "M7": ((70, 0), 0x9467bd),
}
OUTLINE = (235, 0)


def main():
    parser = argparse.ArgumentParser(description="Draw a layout's wiring as a small PNG.")
    parser.add_argument("--layout", required=True, help="GDS file")
    parser.add_argument("--layers", default="M3,M4,M5,M6,M7", help="comma-separated layers to draw")
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(args.layout, False)
    view.max_hier()
    view.clear_layers()

    for name in args.layers.split(","):
        (layer, datatype), colour = LAYER_COLOURS[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    outline = lay.LayerPropertiesNode()
    outline.source = f"{OUTLINE[0]}/{OUTLINE[1]}@1"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    outline.width = 2
    view.insert_layer(view.end_layers(), outline)

    box = view.cellview(0).layout().top_cell().dbbox()
    width = max(1, round(args.height * box.width() / box.height()))
    view.save_image_with_options(args.output, width, args.height, 0, 2, 0, box, False)
    print(f"picture: {args.output}, {width} x {args.height}")


if __name__ == "__main__":
    main()
