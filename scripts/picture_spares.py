#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_spares.py  Layout picture with the spare groups marked
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

ENGINE_COLOUR = 0xff2020
STRIP_COLOUR = 0x20a0ff
MARKER_LAYERS = {ENGINE_COLOUR: 900, STRIP_COLOUR: 901}
SHOWN_LAYERS = (20, 30)  # M2 and M3 show the cells and their wiring


def fail(message):
    print('picture_spares: %s' % message)
    sys.exit(1)


def spare_groups(def_path):
    text = open(def_path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not units or not section:
        fail('%s has no units or no COMPONENTS section' % def_path)
    scale = float(units.group(1))
    groups = {}
    pattern = r'- (u_engine|u_aon)\\/spare_(\d+)_\w+ \S+ \+ \w+ \( (\d+) (\d+) \)'
    for scope, number, x, y in re.findall(pattern, section.group(1)):
        groups.setdefault((scope, number), []).append((int(x) / scale, int(y) / scale))
    if not groups:
        fail('%s holds no spare cells' % def_path)
    return groups


def main():
    if len(sys.argv) != 4:
        fail('usage: picture_spares.py GDS DEF PNG')
    gds, def_path, png = sys.argv[1:]
    groups = spare_groups(def_path)

    view = lay.LayoutView()
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell

    # Each group as a box around its cells, grown so that it shows at the
    # picture's scale
    for (scope, number), points in groups.items():
        colour = ENGINE_COLOUR if scope == 'u_engine' else STRIP_COLOUR
        layer = layout.layer(db.LayerInfo(MARKER_LAYERS[colour], 0))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = db.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 2.5, max(ys) + 2.0)
        top.shapes(layer).insert(db.DPolygon(box))

    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.source_layer in MARKER_LAYERS.values():
            colour = ENGINE_COLOUR if properties.source_layer == MARKER_LAYERS[ENGINE_COLOUR] else STRIP_COLOUR
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 2
        elif properties.source_layer in SHOWN_LAYERS:
            properties.visible = True
            properties.dither_pattern = 1
        else:
            properties.visible = False
        node.next()

    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 640, 535)
    engine = sum(1 for scope, _ in groups if scope == 'u_engine')
    print('picture_spares: %s, %d engine and %d strip groups marked' % (png, engine, len(groups) - engine))


main()
