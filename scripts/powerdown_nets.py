#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# powerdown_nets.py  Forced and watched nets of the power-down simulation
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CLAMP = re.compile(r'^u_aon/u_iso/u_clamp_[a-z_]+/bits\[[0-9]+\]\.u_and$')
STATE_PIN = {'DFFHQNx1': 'int_fwire_IQN', 'SDFHx1': 'int_fwire_IQN', 'ICGx1': 'int_fwire_IQ'}


def fail(message):
    print('POWERDOWN FAIL %s' % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell and macro pin directions
# ----------------------------------------------------------------------------

def read_directions(files):
    directions = {}
    module = None
    for path in files:
        for line in open(path):
            found = re.match(r'\s*module\s+(\w+)', line)
            if found:
                module = found.group(1)
                directions.setdefault(module, {})
                continue
            found = re.match(r'\s*(input|output|inout)\b(?:\s+(?:reg|wire))?\s*(\[[^\]]*\])?\s*([^;]*)', line)
            if found and module:
                for name in found.group(3).replace(',', ' ').split():
                    directions[module][name] = found.group(1)
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?')


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '')


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    instances = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'wire', 'inout', 'endmodule', '//', '/*')):
            continue
        found = re.match(r'(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not found:
            if statement.startswith('assign'):
                fail('%s: assign statements are not handled (%s)' % (path, statement[:60]))
            continue
        cell, name, pins = found.group(1), found.group(2), found.group(3)
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(([^()]*)\)', pins, re.S):
            if "'" in pin.group(2):
                fail('%s: constant on pin %s of %s' % (path, pin.group(1), plain(name)))
            text = pin.group(2).replace('{', ' ').replace('}', ' ') + ' '
            connections[pin.group(1)] = [token.strip() if not token.startswith('\\') else token.rstrip() + ' '
                                         for token in TOKEN.findall(text)]
        instances.append((cell, name.strip() if not name.startswith('\\') else name.rstrip() + ' ', connections))
    if not instances:
        fail('%s: no cell instances found' % path)
    return instances


# ----------------------------------------------------------------------------
# Supply of each cell in the layout
# ----------------------------------------------------------------------------

def read_supplies(path):
    text = open(path).read()
    start = text.find('\nSPECIALNETS')
    end = text.find('\nEND SPECIALNETS', start)
    if start < 0 or end < 0:
        fail('%s: no SPECIALNETS section' % path)
    supplies = {}
    for net in re.split(r'\n\s*- ', text[start:end])[1:]:
        supply = net.split()[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', net.split('\n+')[0]):
            if instance != 'PIN' and pin == 'VDD':
                supplies[plain(instance)] = supply
    if 'VDD_SW' not in supplies.values() or 'VDD_AON' not in supplies.values():
        fail('%s: no cells found on VDD_SW or VDD_AON' % path)
    return supplies


# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------

def write_netlist(args):
    directions = read_directions(args.models)
    instances = read_netlist(args.netlist)
    supplies = read_supplies(args.layout) if args.layout else None

    switched_nets = []
    aon_inputs = []
    state = []
    counts = {'VDD_SW': 0, 'VDD_AON': 0}
    seen = set()
    for cell, name, connections in instances:
        if cell not in directions:
            fail('cell %s of %s has no model' % (cell, plain(name)))
        if supplies is not None:
            supply = supplies.get(plain(name))
            if supply is None:
                fail('%s is in the netlist but has no supply in the layout' % plain(name))
        else:
            supply = 'VDD_SW' if plain(name).startswith('u_engine/') else 'VDD_AON'
        counts[supply] = counts.get(supply, 0) + 1
        for pin, nets in connections.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail('cell %s has no pin %s' % (cell, pin))
            for net in nets:
                if supply == 'VDD_SW' and direction == 'output' and net not in seen:
                    seen.add(net)
                    switched_nets.append(net)
                if supply != 'VDD_SW' and direction == 'input':
                    if pin == 'A' and CLAMP.match(plain(name)):
                        continue
                    aon_inputs.append((net, '%s/%s' % (plain(name), pin)))
        base = re.sub(r'_ASAP7_75t_\w+$', '', cell)
        if supply == 'VDD_SW' and base in STATE_PIN:
            state.append((name, base, connections))

    if not switched_nets or not aon_inputs:
        fail('no switched cells or no always-on inputs found')

    with open(args.out + '/force_off.svh', 'w') as out:
        for net in switched_nets:
            out.write('force dut.%s = 1\'bx;\n' % net)
    with open(args.out + '/release_off.svh', 'w') as out:
        for net in switched_nets:
            out.write('release dut.%s;\n' % net)
    # A flop whose data input comes straight from a port or an always-on cell
    # samples a live value on every clock edge while the engine is off, so it
    # is not expected to hold an unknown state.
    unknown_expected = []
    live = 0
    for name, base, connections in state:
        data = connections.get('ENA' if base == 'ICGx1' else 'D', [])
        if data and data[0] not in seen:
            live += 1
            continue
        unknown_expected.append('dut.%s.%s' % (name, STATE_PIN[base]))

    with open(args.out + '/watch.svh', 'w') as out:
        out.write('localparam string WATCHED_KIND = "always-on input";\n')
        out.write('localparam int AON_INPUTS = %d;\n' % len(aon_inputs))
        out.write('localparam int STATE_BITS = %d;\n' % len(unknown_expected))
        out.write('localparam int LIVE_STATE_BITS = %d;\n\n' % live)
        out.write('function automatic int first_unknown_aon_input();\n')
        for index, (net, _) in enumerate(aon_inputs):
            out.write('  if ($isunknown(dut.%s)) return %d;\n' % (net, index))
        out.write('  return -1;\nendfunction\n\n')
        out.write('function automatic string aon_input_name(input int index);\n  case (index)\n')
        for index, (_, pin) in enumerate(aon_inputs):
            out.write('    %d: return "%s";\n' % (index, pin))
        out.write('    default: return "?";\n  endcase\nendfunction\n\n')
        out.write('function automatic int known_state_count();\n  int count;\n  count = 0;\n')
        for element in unknown_expected:
            out.write('  if (!$isunknown(%s)) count++;\n' % element)
        out.write('  return count;\nendfunction\n')

    print('cells on VDD_SW %d, on VDD_AON %d (%s); %d switched nets forced, %d always-on inputs watched, '
          '%d engine state elements, %d of them on a live input' % (
              counts['VDD_SW'], counts['VDD_AON'],
              'from the layout' if supplies is not None else 'by instance name',
              len(switched_nets), len(aon_inputs), len(state), live))


# ----------------------------------------------------------------------------
# RTL sources
# ----------------------------------------------------------------------------

# The reader takes ANSI port lists and connections by name, as the RTL is
# written, and fails on other forms.
ENGINE = 'u_engine'
STRIP = 'u_aon'
LITERAL = re.compile(r"[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\b[0-9]+\b")
DIRECTION = re.compile(r'\s*(input|output|inout)\b')
DECLARATION = re.compile(r'(?:var\s+)?(?:logic|wire|reg|bit)\b(?:\s+signed)?\s*((?:\[[^\]]*\]\s*)*)(.*)$', re.S)


def matching(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '(':
            depth += 1
        elif text[position] == ')':
            depth -= 1
            if depth == 0:
                return position
    fail('unbalanced parentheses after %r' % text[start:start + 40])


def split_top(text):
    items, depth, item = [], 0, ''
    for character in text:
        if character in '([{':
            depth += 1
        elif character in ')]}':
            depth -= 1
        if character == ',' and depth == 0:
            items.append(item)
            item = ''
        else:
            item += character
    if item.strip():
        items.append(item)
    return items


def names_of(declared, where):
    names = []
    for item in split_top(declared):
        item = item.split('=')[0].strip()
        if not item:
            continue
        found = re.fullmatch(r'(\w+)\s*(\[.*\])?', item, re.S)
        if not found:
            fail('%s: declaration %r not understood' % (where, item))
        names.append(found.group(1) + ('[]' if found.group(2) else ''))
    return names


def read_modules(sources, models):
    modules = {}
    for path in models:
        for name in re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M):
            modules[name] = {'path': path, 'model': True, 'ports': [], 'locals': [], 'instances': []}
    for path in sources:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', open(path).read(), flags=re.S)
        for found in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            name, rest = found.group(1), found.group(2)
            start = 0
            if rest.lstrip().startswith('#'):
                start = matching(rest, rest.index('(')) + 1
            opening = rest.find('(', start)
            if opening < 0 or ';' in rest[start:opening]:
                fail('%s: module %s has no port list' % (path, name))
            closing = matching(rest, opening)
            header, body = rest[opening + 1:closing], rest[closing + 1:]
            ports, direction = [], None
            for item in split_top(header):
                given = DIRECTION.match(item)
                if given:
                    direction = given.group(1)
                    item = item[given.end():]
                if direction is None:
                    fail('%s: port list of %s is not in ANSI form' % (path, name))
                typed = DECLARATION.match(item.strip())
                item = typed.group(2) if typed else re.sub(r'^\s*(\[[^\]]*\]\s*)*', '', item)
                for port in names_of(item, '%s, module %s' % (path, name)):
                    if port.endswith('[]'):
                        fail('%s: port %s of %s is an unpacked array' % (path, port[:-2], name))
                    ports.append((direction, port))
            modules[name] = {'path': path, 'model': False, 'ports': ports, 'body': body}
    for name, module in modules.items():
        if not module['model']:
            module['locals'] = read_locals(module, name)
    for name, module in modules.items():
        if not module['model']:
            module['instances'] = read_instances(module, name, modules)
    return modules


# A declaration starts a statement: it follows a semicolon, a block keyword
# or a block label. Function and task bodies and generate blocks are skipped.
STATEMENT_START = re.compile(r'(?:;|\b(?:begin|end|endfunction|endtask|endcase|endgenerate|generate)|:\s*\w+)\s*$')


def read_locals(module, name):
    body = module['body']
    names = []
    for found in re.finditer(r'(?<![\w$.])((?:var\s+)?(?:logic|wire|reg|bit)\b[^;]*);', body):
        before = body[:found.start(1)]
        if not STATEMENT_START.search(before):
            continue
        depth = (len(re.findall(r'\b(?:begin|function|task)\b', before))
                 - len(re.findall(r'\b(?:end|endfunction|endtask)\b', before)))
        if depth:
            continue
        typed = DECLARATION.match(found.group(1))
        names += names_of(typed.group(2), '%s, module %s' % (module['path'], name))
    return names


def read_instances(module, name, modules):
    body = module['body']
    instances = []
    pattern = r'(?<![\w.$])(%s)\b\s*(#\s*\(|\w+\s*\()' % '|'.join(re.escape(known) for known in modules)
    position = 0
    while True:
        found = re.compile(pattern).search(body, position)
        if not found:
            break
        cursor = found.end(1)
        if found.group(2).startswith('#'):
            cursor = matching(body, body.index('(', cursor)) + 1
        label = re.match(r'\s*(\w+)\s*(\[[^\]]*\])?\s*\(', body[cursor:])
        if not label:
            fail('%s: instance of %s in %s not understood' % (module['path'], found.group(1), name))
        if label.group(2):
            fail('%s: instance array %s in %s is not handled' % (module['path'], label.group(1), name))
        opening = cursor + label.end() - 1
        closing = matching(body, opening)
        connections = {}
        for item in split_top(body[opening + 1:closing]):
            pin = re.fullmatch(r'\s*\.(\w+)\s*\((.*)\)\s*', item, re.S)
            if not pin:
                fail('%s: connection %r of %s is not by name' % (module['path'], item.strip(), label.group(1)))
            connections[pin.group(1)] = pin.group(2)
        instances.append((found.group(1), label.group(1), connections))
        position = closing + 1
    return instances


def identifiers(expression):
    return set(re.findall(r'[A-Za-z_]\w*', LITERAL.sub(' ', expression)))


def engine_side(connection, engine_nets, where):
    used = identifiers(connection)
    if used and used <= engine_nets:
        return True
    if used & engine_nets:
        fail('%s mixes engine outputs with other signals (%s)' % (where, connection.strip()))
    return False


def find_instance(modules, parent, label):
    for module, name, connections in modules[parent]['instances']:
        if name == label:
            return module, connections
    fail('no instance %s in %s' % (label, parent))


# ----------------------------------------------------------------------------
# RTL run
# ----------------------------------------------------------------------------

def rtl_nets(modules, top):
    if top not in modules:
        fail('top module %s not found in the sources' % top)
    engine, engine_connections = find_instance(modules, top, ENGINE)
    strip, strip_connections = find_instance(modules, top, STRIP)

    # engine outputs and the nets they drive in the top
    forced = []
    engine_nets = {}
    for direction, port in modules[engine]['ports']:
        if direction != 'output':
            continue
        if port not in engine_connections or not identifiers(engine_connections[port]):
            fail('engine output %s is not connected in %s' % (port, top))
        forced.append(port)
        for net in identifiers(engine_connections[port]):
            engine_nets[net] = port
    if not forced:
        fail('no output ports found on %s' % engine)

    # strip ports that take them
    strip_side = []
    reached = set()
    for direction, port in modules[strip]['ports']:
        connection = strip_connections.get(port, '')
        if engine_side(connection, set(engine_nets), '%s.%s' % (STRIP, port)):
            if direction != 'input':
                fail('engine output net %s drives %s port %s' % (connection.strip(), STRIP, port))
            strip_side.append(port)
            reached |= identifiers(connection)
    for net in sorted(set(engine_nets) - reached):
        fail('engine output %s (net %s) does not enter the strip' % (engine_nets[net], net))

    # every other signal of the strip, down its hierarchy
    watched = []

    def walk(module, path, engine_names):
        for _, port in modules[module]['ports']:
            if port not in engine_names:
                watched.append('%s.%s' % (path, port))
        for name in modules[module]['locals']:
            if name.endswith('[]'):
                fail('%s: array %s in the strip is not handled' % (modules[module]['path'], name[:-2]))
            if name not in engine_names:
                watched.append('%s.%s' % (path, name))
        for child, label, connections in modules[module]['instances']:
            if modules[child]['model']:
                continue
            below = set()
            for direction, port in modules[child]['ports']:
                if engine_side(connections.get(port, ''), engine_names, '%s.%s.%s' % (path, label, port)):
                    below.add(port)
            walk(child, '%s.%s' % (path, label), below)

    walk(strip, STRIP, set(strip_side))
    return forced, strip_side, watched


def write_rtl(args):
    modules = read_modules(args.rtl, args.models)
    forced, strip_side, watched = rtl_nets(modules, args.top)

    with open(args.out + '/force_off.svh', 'w') as out:
        for port in forced:
            out.write("force dut.%s.%s = 'x;\n" % (ENGINE, port))
    with open(args.out + '/release_off.svh', 'w') as out:
        for port in forced:
            out.write('release dut.%s.%s;\n' % (ENGINE, port))

    # No engine state is forced in the RTL, so the state functions of the
    # netlist run give way to a check that the forces reach the clamps.
    with open(args.out + '/watch.svh', 'w') as out:
        out.write('`define POWERDOWN_RTL\n\n')
        out.write('localparam string WATCHED_KIND = "strip signal";\n')
        out.write('localparam int AON_INPUTS = %d;\n' % len(watched))
        out.write('localparam int ENGINE_OUTPUTS = %d;\n\n' % len(strip_side))
        out.write('function automatic int first_unknown_aon_input();\n')
        for index, name in enumerate(watched):
            out.write('  if ($isunknown(dut.%s)) return %d;\n' % (name, index))
        out.write('  return -1;\nendfunction\n\n')
        out.write('function automatic string aon_input_name(input int index);\n  case (index)\n')
        for index, name in enumerate(watched):
            out.write('    %d: return "%s";\n' % (index, name))
        out.write('    default: return "?";\n  endcase\nendfunction\n\n')
        out.write('function automatic int first_known_engine_output();\n')
        for index, port in enumerate(strip_side):
            out.write('  if (!$isunknown(dut.%s.%s)) return %d;\n' % (STRIP, port, index))
        out.write('  return -1;\nendfunction\n\n')
        out.write('function automatic string engine_output_name(input int index);\n  case (index)\n')
        for index, port in enumerate(strip_side):
            out.write('    %d: return "%s.%s";\n' % (index, STRIP, port))
        out.write('    default: return "?";\n  endcase\nendfunction\n')

    print('RTL: %d engine output ports forced, %d strip ports take them, %d strip signals watched '
          '(no engine state forced)' % (len(forced), len(strip_side), len(watched)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument('--netlist')
    design.add_argument('--rtl', nargs='+')
    parser.add_argument('--top')
    parser.add_argument('--def', dest='layout')
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if args.rtl:
        if args.layout or not args.top:
            fail('an RTL run takes a top module and no layout')
        write_rtl(args)
    else:
        write_netlist(args)


if __name__ == '__main__':
    main()
