#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_image.py
# Floorplan picture of a merged GDS
# ------------------------------------------------------------------
"""usage: gds_image.py GDS LAYER_PROPERTIES PNG LAYERS

Draws the GDS with only the layers named in LAYERS (comma-separated,
as the layer properties file labels them, for example "LVT drawing"),
so that the cells, SRAMs, channels and port bands of a level show
under its supply mesh.
"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 2
    gds, properties, png, layers = sys.argv[1:]
    shown = {name.strip() for name in layers.split(",")}

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(properties)

    found = set()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        words = node.name.split()
        label = " ".join(words[3:]) if len(words) > 3 else node.name
        node.visible = label in shown
        if node.visible:
            found.add(label)
        layer.next()
    missing = shown - found
    if missing:
        print(f"gds_image: no layer labelled {', '.join(sorted(missing))}")
        return 1

    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1400, 760)
    return 0


if __name__ == "__main__":
    sys.exit(main())
