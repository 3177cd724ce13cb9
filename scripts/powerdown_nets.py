#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# powerdown_nets.py  Switched-supply nets and always-on inputs of a netlist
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
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='layout')
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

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


if __name__ == '__main__':
    main()
