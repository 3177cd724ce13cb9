#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views against the final layout
# ----------------------------------------------------------------------------

import json
import os
import re
import struct
import sys

TOP = 'yaqui_bpe'
SUPPLIES = {'VDD_SW': 'POWER', 'VDD_AON': 'POWER', 'VSS': 'GROUND'}

# Nominal voltage and temperature of the kit's libraries at each corner
CORNERS = {'ss': (0.63, 100.0), 'ff': (0.77, 0.0), 'tt': (0.70, 25.0)}

# Clock periods in ps, scan_en and the clamps' pass inputs in each mode. The
# mission periods are the design description's, which a speed grade sets.
PERIODS = {clock['port']: round(1000.0 * clock['period_ns'], 2)
           for clock in json.load(open('design.json'))['clocks']}
MODES = {
    'func':    {'clk': PERIODS['clk'], 'hclk': PERIODS['hclk'], 'scan_en': '0', 'clamps': None},
    'off':     {'clk': PERIODS['clk'], 'hclk': PERIODS['hclk'], 'scan_en': '0', 'clamps': '0'},
    'shift':   {'clk': 10000.0, 'hclk': 10000.0, 'scan_en': '1', 'clamps': '1'},
    'capture': {'clk': 10000.0, 'hclk': 10000.0, 'scan_en': '0', 'clamps': '1'},
}

# The capture mode's SDC views exist only where the constraints define it.
SDC_MODES = [mode for mode in MODES if mode != 'capture' or os.path.isfile('constraints/capture.sdc')]

# The capture model always carries setup and hold of scan_en against both
# clocks, and the shift model only where the views were made with
# SCAN_EN_ARCS=1. Release 1.4.1's committed shift models have none.
SCAN_EN_ARCS = {'off': False, 'shift': os.environ.get('SCAN_EN_ARCS') == '1', 'capture': True}

# Ports that the constraints give no input or output delay: the clocks, the
# mode pin and the power handshake, which has its own bounds.
UNDELAYED = {'clk', 'hclk', 'scan_en', 'pwr_req', 'pwr_ack'}

# Stream outputs behind the clamps, and the clock of each scan chain
CLAMPED = re.compile(r'(m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tlast|s_axis_tready)$')
CHAIN_CLOCKS = ['clk'] * 8 + ['hclk']
STRIP_OUTPUTS = re.compile(r'(hrdata\[\d+\]|hreadyout|hresp|irq|pwr_ack)$')

SDC_COMMANDS = {
    'current_design', 'create_clock', 'set_clock_uncertainty', 'set_propagated_clock',
    'set_input_delay', 'set_output_delay', 'set_max_delay', 'set_false_path',
    'set_case_analysis', 'set_timing_derate', 'set_driving_cell', 'set_load',
}


class ViewFault(Exception):
    pass


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def expect(condition, message):
    if not condition:
        raise ViewFault(message)


# ----------------------------------------------------------------------------
# Final DEF: die, ports and nets
# ----------------------------------------------------------------------------

def read_def(path):
    scale = die = None
    section = None
    pin_text = []
    nets = {}
    entry = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    scale = float(line.split()[3])
                elif line.startswith('DIEAREA'):
                    die = [int(value) for value in re.findall(r'-?\d+', line)]
                elif line.startswith('PINS'):
                    section = 'pins'
                elif line.startswith('NETS'):
                    section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'pins':
                pin_text.append(line)
            else:
                # Connections stand between the net's name and its first '+'.
                name = re.match(r'\s*-\s+(\S+)', line)
                if name:
                    entry = plain(name.group(1))
                    nets[entry] = 0
                if entry is not None:
                    head = line.split('+')[0]
                    nets[entry] += len(re.findall(r'\(\s*\S+\s+\S+\s*\)', head))
                    if '+' in line or ';' in line:
                        entry = None
    if scale is None or die is None or not pin_text or not nets:
        fail('no units, die area, pins or nets in %s' % path)

    ports = {}
    for text in ' '.join(pin_text).split(';'):
        name = re.match(r'\s*-\s+(\S+)', text)
        if not name:
            continue
        direction = re.search(r'\+ DIRECTION (\w+)', text)
        use = re.search(r'\+ USE (\w+)', text)
        ports[plain(name.group(1))] = (direction.group(1) if direction else 'INPUT', use.group(1) if use else 'SIGNAL')
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    return width, height, ports, nets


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
    expect(macro is not None and size is not None, 'no macro or size in %s' % path)
    return macro, size, pins, obstructions


def check_lef(path, width, height, ports):
    macro, size, pins, obstructions = read_lef(path)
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

    expect(not faults, '; '.join(faults[:40]))
    return '%s %.3f x %.3f um as the die, %d signal ports on the south edge, %d supplies, obstructions on M1-M9' \
        % (macro, size[0], size[1], len(signals), len(SUPPLIES))


# ----------------------------------------------------------------------------
# GDS: structures and the top cell
# ----------------------------------------------------------------------------

STRNAME, SNAME, ENDLIB = 0x0606, 0x1206, 0x0400


def check_gds(path):
    data = open(path, 'rb').read()
    defined = []
    used = set()
    at = 0
    ended = False
    while at + 4 <= len(data):
        length, record = struct.unpack_from('>HH', data, at)
        expect(length >= 4 and at + length <= len(data), 'a broken record at byte %d' % at)
        if record == STRNAME:
            defined.append(data[at + 4:at + length].rstrip(b'\0').decode())
        elif record == SNAME:
            used.add(data[at + 4:at + length].rstrip(b'\0').decode())
        elif record == ENDLIB:
            ended = True
            break
        at += length
    expect(ended, 'no end of library record: the file is cut short')
    tops = [name for name in defined if name not in used]
    expect(tops == [TOP], 'top cells %s, not %s alone' % (' '.join(tops) or 'none', TOP))
    return 'top cell %s over %d structures' % (TOP, len(defined))


# ----------------------------------------------------------------------------
# Netlist: module, ports and instances
# ----------------------------------------------------------------------------

def read_netlist(path):
    modules = []
    ports = {}
    instances = set()
    with open(path) as lines:
        for line in lines:
            module = re.match(r'\s*module\s+(\S+?)\s*\(', line)
            declaration = re.match(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', line)
            instance = re.match(r' ([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s+\(', line)
            if module:
                modules.append(module.group(1))
            elif declaration:
                direction, msb, lsb, name = declaration.groups()
                if msb is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports['%s[%d]' % (name, bit)] = direction.upper()
            elif instance and instance.group(1) not in ('wire', 'input', 'output', 'assign'):
                instances.add(plain(instance.group(2)))
    return modules, ports, instances


def same_ports(found, signals, what):
    missing = sorted(set(signals) - set(found))
    extra = sorted(set(found) - set(signals))
    turned = sorted(name for name in set(found) & set(signals) if found[name] != signals[name])
    expect(not missing, '%s lacks ports of the layout: %s' % (what, ' '.join(missing[:5])))
    expect(not extra, '%s has ports that the layout lacks: %s' % (what, ' '.join(extra[:5])))
    expect(not turned, '%s turns the direction of %s' % (what, ' '.join(turned[:5])))


def check_netlist(modules, ports, instances, signals):
    expect(modules == [TOP], 'modules %s, not %s alone' % (' '.join(modules) or 'none', TOP))
    same_ports(ports, signals, 'the netlist')
    expect(instances, 'no instances')
    return 'module %s, %d ports as the layout, %d instances' % (TOP, len(ports), len(instances))


# ----------------------------------------------------------------------------
# Parasitics: design, ports and nets
# ----------------------------------------------------------------------------

def check_spef(path, signals, nets):
    design = None
    names = {}
    ports = {}
    extracted = set()
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith('*DESIGN '):
                design = line.split('"')[1]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*PORTS'):
                section = 'ports'
            elif line.startswith('*D_NET'):
                section = None
                net = line.split()[1]
                extracted.add(plain(names.get(net, net)))
            elif section == 'map' and line.startswith('*'):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == 'ports' and line.strip():
                name, direction = line.split()[:2]
                ports[plain(names.get(name, name))] = {'I': 'INPUT', 'O': 'OUTPUT', 'B': 'INOUT'}[direction]
    expect(design == TOP, 'design %s, not %s' % (design, TOP))
    same_ports(ports, signals, 'the SPEF')
    # Nets with fewer than two connections carry no wire and are not extracted.
    connected = [name for name, count in nets.items() if count >= 2]
    missing = sorted(set(connected) - extracted)
    expect(not missing, '%d connected nets of the layout are missing, such as %s' % (len(missing), ' '.join(missing[:3])))
    return 'design %s, %d ports, %d nets, every connected net of the layout' % (design, len(ports), len(extracted))


# ----------------------------------------------------------------------------
# Liberty: library, corner, cell and pins
# ----------------------------------------------------------------------------

def read_liberty(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S).replace('\\\n', ' ')
    root = {'kind': 'root', 'args': '', 'attrs': {}, 'groups': []}
    stack = [root]
    for number, line in enumerate(text.split('\n'), 1):
        line = line.strip()
        if not line:
            continue
        group = re.match(r'([\w.]+)\s*\(([^()]*)\)\s*\{$', line)
        simple = re.match(r'(\w+)\s*:\s*(.*?)\s*;$', line)
        complex_attribute = re.match(r'(\w+)\s*\((.*)\)\s*;$', line)
        if group:
            child = {'kind': group.group(1), 'args': group.group(2).strip().strip('"'), 'attrs': {}, 'groups': []}
            stack[-1]['groups'].append(child)
            stack.append(child)
        elif line == '}':
            expect(len(stack) > 1, 'a brace closes nothing at line %d' % number)
            stack.pop()
        elif simple:
            stack[-1]['attrs'][simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            stack[-1]['attrs'].setdefault(complex_attribute.group(1), complex_attribute.group(2))
        else:
            raise ViewFault('unparsed line %d: %s' % (number, line[:60]))
    expect(len(stack) == 1, 'a group is left open')
    libraries = [group for group in root['groups'] if group['kind'] == 'library']
    expect(len(libraries) == 1, '%d library groups' % len(libraries))
    return libraries[0]


def pins_of(group):
    found = {}
    for child in group['groups']:
        if child['kind'] == 'pin':
            found[child['args']] = child
        elif child['kind'] == 'bus':
            found.update(pins_of(child))
    return found


def arcs_of(pins):
    return {name: {(group['attrs'].get('related_pin'), group['attrs'].get('timing_type'))
                   for group in pin['groups'] if group['kind'] == 'timing'}
            for name, pin in pins.items()}


# The model holds no clock period, only the least one that its paths allow.
def check_clocks(pins, mode):
    found = []
    for clock in ('clk', 'hclk'):
        expect(clock in pins and pins[clock]['attrs'].get('clock') == 'true', 'no clock pin %s' % clock)
        periods = [group for group in pins[clock]['groups']
                   if group['kind'] == 'timing' and group['attrs'].get('timing_type') == 'minimum_period']
        expect(len(periods) == 1, '%d minimum periods on %s' % (len(periods), clock))
        values = [float(value) for table in periods[0]['groups']
                  for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', table['attrs'].get('values', ''))]
        expect(values, 'no minimum period value on %s' % clock)
        least = max(values)
        expect(least <= MODES[mode][clock], '%s needs %.2f ps, over the %s period of %.2f ps' % (clock, least, mode, MODES[mode][clock]))
        found.append('%s %.1f of %.1f ps' % (clock, least, MODES[mode][clock]))
    return ', '.join(found)


def check_scan_en(arcs, mode):
    found = arcs.get('scan_en', set())
    if not SCAN_EN_ARCS[mode]:
        expect(not found, 'scan_en has arcs in the %s model, which has it held' % mode)
        return None
    missing = [clock for clock in ('clk', 'hclk') if not {(clock, 'setup_rising'), (clock, 'hold_rising')} <= found]
    expect(not missing, 'scan_en has no setup and hold against %s' % ' and '.join(missing))
    other = {related for related, _ in found} - {'clk', 'hclk'}
    expect(not other, 'scan_en has arcs from %s' % ' '.join(sorted(other)))
    return 'scan_en setup and hold against clk and hclk'


def check_mode_arcs(arcs, mode):
    clamped = sorted(name for name in arcs if CLAMPED.match(name))
    scan = sorted(name for name in arcs if name.startswith(('scan_in', 'scan_out')))
    expect(clamped, 'no clamped stream outputs')
    notes = []
    if mode == 'shift':
        for index, clock in enumerate(CHAIN_CLOCKS):
            data_in, data_out = 'scan_in[%d]' % index, 'scan_out[%d]' % index
            wanted = {(clock, 'setup_rising'), (clock, 'hold_rising')}
            expect(wanted <= arcs.get(data_in, set()), '%s has no setup and hold against %s' % (data_in, clock))
            expect((clock, 'rising_edge') in arcs.get(data_out, set()), '%s has no arc from %s' % (data_out, clock))
            other = {related for related, _ in arcs[data_in] | arcs[data_out]} - {clock}
            expect(not other, 'chain %d has arcs from %s' % (index, ' '.join(sorted(other))))
        notes.append('every chain timed against its clock')
    else:
        # Outside shift the chain inputs are false paths and the scan gates
        # hold the chain outputs low; the off mode also closes the clamps.
        timed = [name for name in (clamped if mode == 'off' else []) + scan if arcs[name]]
        expect(not timed, 'clamped or scan ports with arcs: %s' % ' '.join(timed[:5]))
        strip = sorted(name for name in arcs if STRIP_OUTPUTS.match(name))
        untimed = [name for name in strip if ('hclk', 'rising_edge') not in arcs[name]]
        expect(not untimed, 'strip outputs without an arc from hclk: %s' % ' '.join(untimed[:5]))
        expect(('hclk', 'setup_rising') in arcs.get('pwr_req', set()), 'pwr_req has no setup against hclk')
        notes.append('%s ports without arcs, %d strip outputs from hclk' % ('clamped and scan' if mode == 'off' else 'scan', len(strip)))
    if mode != 'off':
        # Open clamps: the stream outputs follow clk alone.
        stray = [name for name in clamped if {related for related, _ in arcs[name]} != {'clk'}]
        expect(not stray, 'stream outputs with arcs other than from clk alone: %s' % ' '.join(stray[:5]))
        notes.append('stream outputs from clk alone')
    notes.append(check_scan_en(arcs, mode))
    return ', '.join(note for note in notes if note)


def check_liberty(path, corner, signals, mode='func'):
    name = '_'.join([TOP] + ([mode] if mode != 'func' else []) + [corner])
    library = read_liberty(path)
    expect(library['args'] == name, 'library %s, not %s' % (library['args'], name))
    voltage, temperature = CORNERS[corner]
    found = (float(library['attrs'].get('nom_voltage', 'nan')), float(library['attrs'].get('nom_temperature', 'nan')))
    expect(found == (voltage, temperature), 'made at %s V %s C, not at the %s corner' % (found[0], found[1], corner.upper()))
    cells = [group for group in library['groups'] if group['kind'] == 'cell']
    expect([cell['args'] for cell in cells] == [TOP], 'cells %s, not %s alone' % (' '.join(cell['args'] for cell in cells), TOP))
    cell = cells[0]
    pins = pins_of(cell)
    same_ports({name: pin['attrs'].get('direction', '').upper() for name, pin in pins.items()}, signals, 'the cell')
    supplies = {group['args']: group['attrs'].get('pg_type') for group in cell['groups'] if group['kind'] == 'pg_pin'}
    wanted = {name: 'primary_' + use.lower() for name, use in SUPPLIES.items()}
    expect(supplies == wanted, 'supply pins %s, not %s' % (supplies, wanted))
    count = sum(1 for pin in pins.values() for group in pin['groups'] if group['kind'] == 'timing')
    expect(count, 'no timing arcs')
    arcs = arcs_of(pins)
    line = '%s at %.2f V %.0f C, cell %s with %d pins and %d supplies as the layout, %d arcs, %s' \
        % (library['args'], voltage, temperature, TOP, len(pins), len(supplies), count, check_clocks(pins, mode))
    if mode != 'func':
        line += ', ' + check_mode_arcs(arcs, mode)
    return line


# ----------------------------------------------------------------------------
# Constraints of one mode and corner
# ----------------------------------------------------------------------------

def outside(token, views_dir):
    views = os.path.abspath(views_dir)
    place = os.path.abspath(os.path.expanduser(token))
    return not (place == views or place.startswith(views + os.sep))


def check_sdc(path, mode, corner, views_dir, instances, signals):
    text = open(path).read()
    expect(text.startswith('# %s mode %s at %s,' % (TOP, mode, corner.upper())),
           'the first line does not name mode %s at %s' % (mode, corner.upper()))

    clocks = {}
    propagated = set()
    cases = {}
    delayed = {}
    references = set()
    lines = text.replace('\\\n', ' ').split('\n')
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        command = words[0]
        expect(command != 'source', 'sources a file at line %d: %s' % (number, line[:60]))
        expect(command in SDC_COMMANDS, 'unexpected command %s at line %d' % (command, number))
        if command == 'create_clock':
            found = re.match(r'create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]$', line)
            expect(found and found.group(1) == found.group(3), 'unparsed clock at line %d' % number)
            clocks[found.group(1)] = float(found.group(2))
        elif command == 'set_propagated_clock':
            propagated.update(re.findall(r'get_clocks \{(\S+)\}', line))
        elif command == 'set_case_analysis':
            found = re.match(r'set_case_analysis (\S+) \[get_(?:ports|pins) \{(\S+)\}\]$', line)
            expect(found, 'unparsed case analysis at line %d' % number)
            cases[plain(found.group(2))] = found.group(1)
        elif command in ('set_input_delay', 'set_output_delay'):
            # The layout tool reads the macros as no macros, so the reference
            # at the mean arrival can be a macro's clock pin too.
            found = re.search(r' -(min|max) .*-reference_pin \[get_pins \{(\S+)/(?:CLK|clk)\}\] \[get_ports \{(\S+)\}\]$', line)
            expect(found, 'a port delay without a register or macro clock pin at line %d' % number)
            expect(plain(found.group(2)) in instances, 'reference register %s is not in the netlist' % plain(found.group(2)))
            references.add(plain(found.group(2)))
            delayed.setdefault(found.group(3), set()).add(found.group(1))

    # Absolute paths, home and parent folders, and relative paths to a file.
    paths = re.findall(r'(?:^|[\s{"\[])(~?/[\w.+-]+(?:/[\w.+-]*)*|\.\.?/\S*|[\w.-]+/[\w./-]*\.(?:tcl|sdc|lib|gz|v|spef|upf|lef|def|gds|odb)\b)', text, re.M)
    stray = [token for token in paths if outside(token, views_dir)]
    if stray:
        raise ViewFault('names a path outside %s: %s' % (views_dir, stray[0]))

    marks = MODES[mode]
    for clock in ('clk', 'hclk'):
        expect(clock in clocks, 'no clock %s' % clock)
        expect(abs(clocks[clock] - marks[clock]) < 0.01, '%s at %.2f ps, not %.2f ps' % (clock, clocks[clock], marks[clock]))
        expect(clock in propagated, '%s is not propagated' % clock)
    expect(sorted(clocks) == ['clk', 'hclk'], 'clocks %s, not clk and hclk' % ' '.join(sorted(clocks)))
    expect(cases.get('scan_en') == marks['scan_en'], 'scan_en at %s, not %s' % (cases.get('scan_en'), marks['scan_en']))
    clamps = {value for pin, value in cases.items() if pin.startswith('u_aon/u_iso/')}
    wanted = set() if marks['clamps'] is None else {marks['clamps']}
    expect(clamps == wanted, 'clamp pass inputs at %s, not %s' % (' '.join(sorted(clamps)) or 'free', marks['clamps'] or 'free'))

    undelayed = sorted(set(signals) - set(delayed))
    expect(set(undelayed) == UNDELAYED, 'ports without a delay: %s' % ' '.join(undelayed[:8]))
    single = sorted(name for name, sides in delayed.items() if sides != {'min', 'max'})
    expect(not single, 'ports with one side of delay only: %s' % ' '.join(single[:5]))
    return 'clk %.2f ps, hclk %.2f ps, scan_en %s, clamps %s, %d ports delayed from %d registers of the netlist' \
        % (clocks['clk'], clocks['hclk'], cases['scan_en'], marks['clamps'] or 'free', len(delayed), len(references))


# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------

def check_upf(path, committed):
    text = open(path).read()
    expect(text == open(committed).read(), 'differs from %s' % committed)
    domains = re.findall(r'^create_power_domain\s+(\S+)', text, re.M)
    supplies = re.findall(r'^create_supply_port\s+(\S+)', text, re.M)
    expect(sorted(supplies) == sorted(SUPPLIES), 'supply ports %s' % ' '.join(supplies))
    return 'as committed, domains %s, supplies %s' % (' '.join(domains), ' '.join(supplies))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if len(sys.argv) < 4:
    fail('usage: check_views.py VIEWS_DIR DEF UPF [MODE ...]')
views_dir, def_path, upf_path = sys.argv[1:4]
model_modes = sys.argv[4:]
odd = [mode for mode in model_modes if mode not in MODES or mode == 'func']
if odd or len(set(model_modes)) != len(model_modes):
    fail('models of modes %s: only off, shift and capture, each once' % ' '.join(model_modes))

try:
    width, height, ports, nets = read_def(def_path)
except (OSError, IndexError, ValueError) as error:
    fail('cannot read the layout: %s' % error)
signals = {name: direction for name, (direction, use) in ports.items() if use not in ('POWER', 'GROUND')}

views = [('gds', TOP + '.gds'), ('lef', TOP + '.lef'), ('netlist', TOP + '.v'), ('spef', TOP + '.spef')]
views += [('liberty ' + corner, '%s_%s.lib' % (TOP, corner)) for corner in CORNERS]
views += [('liberty %s %s' % (mode, corner), '%s_%s_%s.lib' % (TOP, mode, corner)) for mode in model_modes for corner in CORNERS]
views += [('sdc %s %s' % (mode, corner), '%s_%s_%s.sdc' % (TOP, mode, corner)) for mode in SDC_MODES for corner in CORNERS]
views += [('upf', TOP + '.upf')]

faults = []
netlist = None
for label, name in views:
    path = os.path.join(views_dir, name)
    try:
        expect(os.path.isfile(path), 'missing')
        expect(os.path.getsize(path) > 0, 'empty')
        kind = label.split()[0]
        if kind == 'gds':
            line = check_gds(path)
        elif kind == 'lef':
            line = check_lef(path, width, height, ports)
        elif kind == 'netlist':
            netlist = read_netlist(path)
            line = check_netlist(*netlist, signals)
        elif kind == 'spef':
            line = check_spef(path, signals, nets)
        elif kind == 'liberty':
            words = label.split()
            line = check_liberty(path, words[-1], signals, words[1] if len(words) == 3 else 'func')
        elif kind == 'sdc':
            expect(netlist is not None, 'no netlist to find the reference registers in')
            line = check_sdc(path, label.split()[1], label.split()[2], views_dir, netlist[2], signals)
        else:
            line = check_upf(path, upf_path)
        print('%-18s %s' % (label + ':', line))
    except ViewFault as fault:
        faults.append('%s (%s): %s' % (label, path, fault))
    except (OSError, IndexError, KeyError, ValueError, UnicodeDecodeError, struct.error) as error:
        faults.append('%s (%s): cannot read: %s' % (label, path, error))

for fault in faults:
    print('FAIL: ' + fault)
if faults:
    print('check_views: %d faults' % len(faults))
    sys.exit(1)
print('check_views: pass')
