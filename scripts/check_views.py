#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Abstract LEF against the final layout
# ----------------------------------------------------------------------------

import re
import sys

TOP = 'yaqui_bpe'
SUPPLIES = {'VDD_SW': 'POWER', 'VDD_AON': 'POWER', 'VSS': 'GROUND'}


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Final DEF: die and ports
# ----------------------------------------------------------------------------

def read_def(path):
    scale = die = None
    section = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', line)]
            elif line.startswith('PINS'):
                inside = True
            elif line.startswith('END PINS'):
                break
            elif inside:
                section.append(line)
    if scale is None or die is None or not section:
        fail('no units, die area or pins in %s' % path)

    ports = {}
    for entry in ' '.join(section).split(';'):
        name = re.match(r'\s*-\s+(\S+)', entry)
        if not name:
            continue
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        use = re.search(r'\+ USE (\w+)', entry)
        ports[name.group(1)] = (direction.group(1) if direction else 'INPUT', use.group(1) if use else 'SIGNAL')
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    return width, height, ports


# ----------------------------------------------------------------------------
# Abstract LEF: size, pins and obstructions
# ----------------------------------------------------------------------------

def read_lef(path):
    words = open(path).read().replace(';', ' ; ').split()
    macro = size = None
    pins = {}
    obstructions = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == 'MACRO':
            macro = words[at + 1]
        elif word == 'SIZE':
            size = (float(words[at + 1]), float(words[at + 3]))
        elif word == 'PIN':
            name = words[at + 1]
            pin = {'DIRECTION': None, 'USE': 'SIGNAL', 'rects': []}
            layer = None
            at += 2
            while not (words[at] == 'END' and words[at + 1] == name):
                if words[at] in ('DIRECTION', 'USE'):
                    pin[words[at]] = words[at + 1]
                elif words[at] == 'LAYER':
                    layer = words[at + 1]
                elif words[at] == 'RECT':
                    pin['rects'].append((layer, [float(value) for value in words[at + 1:at + 5]]))
                at += 1
            pins[name] = pin
        elif word == 'OBS':
            layer = None
            at += 1
            while words[at] != 'END':
                if words[at] == 'LAYER':
                    layer = words[at + 1]
                elif words[at] == 'RECT':
                    obstructions.append(layer)
                at += 1
        at += 1
    if macro is None or size is None:
        fail('no macro or size in %s' % path)
    return macro, size, pins, obstructions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    fail('usage: check_views.py LEF DEF')
try:
    width, height, ports = read_def(sys.argv[2])
    macro, size, pins, obstructions = read_lef(sys.argv[1])
except (OSError, IndexError, ValueError) as error:
    fail('cannot read the views: %s' % error)

faults = []
if macro != TOP:
    faults.append('the LEF holds %s, not %s' % (macro, TOP))
if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
    faults.append('the LEF is %.3f x %.3f um, the die %.3f x %.3f um' % (size[0], size[1], width, height))

signals = [name for name, (_, use) in ports.items() if use not in ('POWER', 'GROUND')]
for name in signals:
    pin = pins.get(name)
    if pin is None:
        faults.append('port %s is missing from the LEF' % name)
        continue
    if pin['DIRECTION'] != ports[name][0]:
        faults.append('port %s is %s in the LEF, %s in the layout' % (name, pin['DIRECTION'], ports[name][0]))
    if not pin['rects']:
        faults.append('port %s has no shape' % name)
    for layer, (x0, y0, x1, y1) in pin['rects']:
        if y0 != 0.0 or x0 < 0.0 or x1 > size[0]:
            faults.append('port %s has a shape on %s at (%.3f %.3f), off the south edge' % (name, layer, x0, y0))

for name, use in SUPPLIES.items():
    if name not in pins or pins[name]['USE'] != use or not pins[name]['rects']:
        faults.append('supply %s is missing from the LEF or has no %s shape' % (name, use.lower()))

extra = sorted(set(pins) - set(ports))
if extra:
    faults.append('the LEF has pins that the layout lacks: %s' % ' '.join(extra[:5]))

routing = sorted({layer for layer in obstructions if re.match(r'M\d$', layer)})
if routing != ['M%d' % level for level in range(1, 10)]:
    faults.append('obstructions cover only %s of M1-M9' % (' '.join(routing) or 'none'))

for fault in faults[:40]:
    print('FAIL: ' + fault)
if faults:
    print('check_views: %d faults' % len(faults))
    sys.exit(1)
print('views: %s %.3f x %.3f um as the die, %d signal ports on the south edge, %d supplies, obstructions on M1-M9'
      % (macro, size[0], size[1], len(signals), len(SUPPLIES)))
print('check_views: pass')
