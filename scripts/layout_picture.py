#!/usr/bin/env python3
"""Layout picture of a GDS, for the README."""

import argparse
import os

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=640)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--show", default="20,30,40,50,60,70,80,90",
                        help="comma-separated GDS layer numbers to show (ASAP7 M2 to M9 by default)")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if os.path.exists(args.layers):
        view.load_layer_props(args.layers)
    view.max_hier()
    shown = {int(number) for number in args.show.split(",") if number}
    for layer in view.each_layer():
        layer.visible = layer.source_layer in shown and layer.source_datatype == 0
    view.zoom_fit()
    print(f"layout_picture: {args.gds} to {args.png}, {args.width} x {args.height}")
    view.save_image(args.png, args.width, args.height)


if __name__ == "__main__":
    main()
