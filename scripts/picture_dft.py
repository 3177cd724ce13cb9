#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_dft.py  Layout picture with test logic and spare groups
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

ENGINE_COLOUR = 0xff2020
STRIP_COLOUR = 0x20a0ff
TEST_COLOUR = 0x20d020
MARKER_LAYERS = {ENGINE_COLOUR: 900, STRIP_COLOUR: 901, TEST_COLOUR: 902}
SHOWN_LAYERS = (20, 30)  # M2 and M3 show the cells and their wiring


def fail(message):
    print('picture_dft: %s' % message)
    sys.exit(1)


def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    nets = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not units or not components or not nets:
        fail('%s has no units, COMPONENTS or NETS section' % def_path)
    scale = float(units.group(1))
    places = {}
    masters = {}
    pattern = r'- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)'
    for name, master, x, y in re.findall(pattern, components.group(1)):
        places[name] = (int(x) / scale, int(y) / scale)
        masters[name] = master
    pins = {}
    for block in re.split(r'\n\s*- ', nets.group(1))[1:]:
        name = block.split(None, 1)[0]
        pins[name] = re.findall(r'\( (\S+) (\S+) \)', block.split(' + ', 1)[0])
    return places, masters, pins


def spare_groups(places):
    groups = {}
    for name, point in places.items():
        found = re.match(r'(u_engine|u_aon)\\/spare_(\d+)_\w+$', name)
        if found:
            groups.setdefault(found.groups(), []).append(point)
    if not groups:
        fail('the layout holds no spare cells')
    return groups


# The test-mode flops, the feed buffer and every buffer after it, the cells
# that the test-mode nets select (the bypass muxes), and the XOR gates that
# feed those muxes from the macros' inputs.
def test_logic(masters, pins):
    drivers = {}
    loads = {}
    inputs = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            if inst == 'PIN':
                continue
            if pin in ('Y', 'QN', 'Q', 'CON', 'SN'):
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append(inst)
                inputs.setdefault(inst, []).append(net)
    outputs = {}
    for net, inst in drivers.items():
        outputs.setdefault(inst, []).append(net)

    flops = [name for name in masters if re.match(r'u_aon\\/(test_mode_q|entry_scan_q|entry_ready_q)', name)]
    if len(flops) != 3:
        fail('found %d test-mode flops, not 3' % len(flops))
    marked = set(flops)
    frontier = [net for flop in flops for net in outputs.get(flop, [])]
    selects = set()
    while frontier:
        net = frontier.pop()
        for inst in loads.get(net, []):
            if inst in marked:
                continue
            marked.add(inst)
            if re.match(r'(BUF|INV)', masters[inst]) and not inst.startswith('u_aon\\/u_ahb'):
                frontier.extend(outputs.get(inst, []))
            else:
                selects.add(inst)

    macro_inputs = set()
    for net, connections in pins.items():
        for inst, pin in connections:
            if inst != 'PIN' and masters.get(inst, '').startswith('fakeram') and pin != 'clk' and not pin.startswith('rd_out'):
                macro_inputs.add(net)
    xors = 0
    for net, inst in drivers.items():
        if not re.match(r'X(N)?OR', masters.get(inst, '')):
            continue
        if not any(load in selects for load in loads.get(net, [])):
            continue
        if any(n in macro_inputs for n in inputs.get(inst, [])):
            marked.add(inst)
            xors += 1
    return marked, len(selects), xors


def main():
    if len(sys.argv) != 4:
        fail('usage: picture_dft.py GDS DEF PNG')
    gds, def_path, png = sys.argv[1:]
    places, masters, pins = read_def(def_path)
    groups = spare_groups(places)
    marked, selects, xors = test_logic(masters, pins)

    view = lay.LayoutView()
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell

    # Test cells as small boxes, spare groups as boxes around their cells,
    # grown so that they show at the picture's scale
    test_layer = layout.layer(db.LayerInfo(MARKER_LAYERS[TEST_COLOUR], 0))
    for name in marked:
        x, y = places[name]
        top.shapes(test_layer).insert(db.DPolygon(db.DBox(x - 0.3, y - 0.3, x + 0.9, y + 0.6)))
    for (scope, number), points in groups.items():
        colour = ENGINE_COLOUR if scope == 'u_engine' else STRIP_COLOUR
        layer = layout.layer(db.LayerInfo(MARKER_LAYERS[colour], 0))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = db.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 2.5, max(ys) + 2.0)
        top.shapes(layer).insert(db.DPolygon(box))

    view.add_missing_layers()
    colours = {layer: colour for colour, layer in MARKER_LAYERS.items()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.source_layer in colours:
            properties.fill_color = colours[properties.source_layer]
            properties.frame_color = colours[properties.source_layer]
            properties.dither_pattern = 0
            properties.width = 1 if properties.source_layer == MARKER_LAYERS[TEST_COLOUR] else 2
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
    print('picture_dft: %s, %d test cells (%d selected by test mode, %d XOR gates), %d engine and %d strip spare groups marked'
          % (png, len(marked), selects, xors, engine, len(groups) - engine))


main()
