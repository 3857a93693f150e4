#!/usr/bin/env python3
"""Routed layout picture"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py LAYOUT.gds PICTURE.png")
    source, picture = sys.argv[1:]

    # Load the layout with every layer shown
    print(f"picture: loading {source}")
    view = lay.LayoutView()
    view.load_layout(source, True)
    view.max_hier()
    view.zoom_fit()

    # Draw the wiring layers only, thin and without fill
    shown = {f"{layer}/0" for layer in (19, 20, 30, 40, 50, 60, 70)}
    for node in view.each_layer():
        name = f"{node.source_layer}/{node.source_datatype}"
        node.visible = name in shown
        node.dither_pattern = 1
    view.save_image(picture, 1600, 820)
    print(f"picture: wrote {picture}")


if __name__ == "__main__":
    main()
