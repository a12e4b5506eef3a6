"""Layout picture of the final GDS (runs/layout.png is made by this script).

Usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG
Draws the routed layers M1 to M7 and the macro outlines; the supply straps on M8 and M9, which cover the
whole die, and the front-end layers are hidden.
"""
import sys

import klayout.lay as lay

HIDDEN_BELOW = 19  # front-end layers (wells, diffusion, gate) of the kit's GDS map
HIDDEN_FROM = 80   # M8, M9 and above


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GDS PNG")
    gds, png = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        if props.source_layer >= HIDDEN_FROM or 0 < props.source_layer < HIDDEN_BELOW:
            props.visible = False
            view.set_layer_properties(layer, props)
        layer.next()
    view.zoom_fit()
    view.save_image(png, 400, 600)


if __name__ == "__main__":
    main()
