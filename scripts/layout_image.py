"""Picture of a GDS layout: the routing layers M2 to M7.

usage: $PYTHON_EXE scripts/layout_image.py LAYERS.lyp LAYOUT.gds IMAGE.png [WIDTH]
"""

import sys

import klayout.lay as lay

# M2 to M7 drawing; the cells' own layers and the supply mesh on M8 and M9
# would hide the routing, and the macros have no layout of their own
SHOWN_LAYERS = {
    (20, 0): 0x3b6fd4,
    (30, 0): 0xd43b3b,
    (40, 0): 0x3bb44a,
    (50, 0): 0xe0902a,
    (60, 0): 0x9a4ed0,
    (70, 0): 0xe0d030,
}


def main():
    properties, layout, image = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.load_layout(layout)
    view.load_layer_props(properties)
    view.max_hier()
    shown = 0
    for node in view.each_layer():
        color = SHOWN_LAYERS.get((node.source_layer, node.source_datatype))
        node.visible = color is not None
        if color is not None:
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            shown += 1
    if shown == 0:
        sys.exit("layout image: no layer left to show")

    die = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(die)
    height = max(1, round(width * die.height() / die.width()))
    view.save_image(image, width, height)
    print(f"layout image: {image}, {width} x {height} pixels, {shown} layers shown")


if __name__ == "__main__":
    main()
