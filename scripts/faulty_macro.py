#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# faulty_macro.py  Netlist copy with one memory macro made faulty
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The models' array accesses, which the faults rewrite
WRITE = 'mem[addr_in] <= wd_in;'
INDEX = 'mem[addr_in]'


def fail(message):
    print('MARCH FAIL faulty macro: %s' % message)
    sys.exit(1)


def numbers(text, count):
    parts = text.split(':')
    if len(parts) != count:
        fail('%s does not hold %d numbers' % (text, count))
    try:
        return [int(part, 0) for part in parts]
    except ValueError:
        fail('%s is not a list of numbers' % text)


# ----------------------------------------------------------------------------
# Faulty model
# ----------------------------------------------------------------------------

def faulty_model(source, module, fault_module, args, rows, width):
    text = source
    count = len(re.findall(r'^module\s+%s\b' % module, text, re.M))
    if count != 1:
        fail('model of %s has %d module headers' % (module, count))
    text = re.sub(r'^(module\s+)%s\b' % module, r'\g<1>%s' % fault_module, text, flags=re.M)
    for pattern, expected in ((WRITE, 1), (INDEX, 3)):
        if text.count(pattern) != expected:
            fail('model of %s has %d of "%s", expected %d' % (module, text.count(pattern), pattern, expected))

    if args.stuck:
        # A stuck cell keeps its value through every write.
        row, bit, value = numbers(args.stuck, 3)
        if not (0 <= row < rows and 0 <= bit < width and value in (0, 1)):
            fail('stuck cell %s outside the %dx%d macro' % (args.stuck, rows, width))
        replacement = ('begin\n'
                       '            mem[addr_in] <= wd_in;\n'
                       '            if (addr_in == %d) mem[addr_in][%d] <= 1\'b%d;\n'
                       '        end' % (row, bit, value))
        text = text.replace(WRITE, replacement)
        summary = 'row 0x%02X bit %d stuck at %d' % (row, bit, value)
    elif args.ignore_bit is not None:
        # The decoder drops one address bit, so row r and its partner share
        # the cells of the row with that bit clear.
        bit = args.ignore_bit
        if not 0 <= bit < rows.bit_length() - 1:
            fail('address bit %d outside the macro' % bit)
        text = text.replace(INDEX, 'mem[addr_in & ~%d\'d%d]' % (rows.bit_length() - 1, 1 << bit))
        summary = 'address bit %d ignored' % bit
    elif args.bridge:
        # Two cells of one row shorted as a wired AND, which only a
        # background with the two bits unequal can show.
        row, first, second = numbers(args.bridge, 3)
        if not (0 <= row < rows and 0 <= first < width and 0 <= second < width and first != second):
            fail('bridge %s outside the %dx%d macro' % (args.bridge, rows, width))
        replacement = ('begin\n'
                       '            mem[addr_in] <= wd_in;\n'
                       '            if (addr_in == %d) begin\n'
                       '                mem[addr_in][%d] <= wd_in[%d] & wd_in[%d];\n'
                       '                mem[addr_in][%d] <= wd_in[%d] & wd_in[%d];\n'
                       '            end\n'
                       '        end' % (row, first, first, second, second, first, second))
        text = text.replace(WRITE, replacement)
        summary = 'row 0x%02X bits %d and %d bridged' % (row, first, second)
    else:
        # A write to row a also writes row b.
        first, second = numbers(args.also_writes, 2)
        if not (0 <= first < rows and 0 <= second < rows and first != second):
            fail('rows %s outside the macro or equal' % args.also_writes)
        replacement = ('begin\n'
                       '            mem[addr_in] <= wd_in;\n'
                       '            if (addr_in == %d) mem[%d] <= wd_in;\n'
                       '        end' % (first, second))
        text = text.replace(WRITE, replacement)
        summary = 'a write to row 0x%02X also writes row 0x%02X' % (first, second)

    lines = text.splitlines()
    for index, line in enumerate(lines[:4]):
        if re.match(r'^// [A-Za-z0-9_.]+\.v\s', line):
            lines[index] = '// fault_model.v  %s with %s' % (module, summary)
    return '\n'.join(lines) + '\n', summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Copy a netlist with one macro instance made faulty.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--models', required=True, help='folder of the macro models')
    parser.add_argument('--instance', required=True, help='instance name in the netlist, without escape')
    parser.add_argument('--out', required=True, help='folder for yaqui_bpe.v and fault_model.v')
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument('--stuck', help='ROW:BIT:VALUE')
    faults.add_argument('--ignore-bit', type=int, help='address bit that the decoder drops')
    faults.add_argument('--also-writes', help='ROW_A:ROW_B, a write to A also writes B')
    faults.add_argument('--bridge', help='ROW:BIT_A:BIT_B, two cells shorted as a wired AND')
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail('netlist %s missing' % args.netlist)
    with open(args.netlist) as handle:
        netlist = handle.read()

    # Find the one instance and its module
    header = re.compile(r'^(\s*)(\w+)(\s+\\%s\s)' % re.escape(args.instance), re.M)
    matches = list(header.finditer(netlist))
    if len(matches) != 1:
        fail('instance %s found %d times in %s' % (args.instance, len(matches), args.netlist))
    module = matches[0].group(2)
    shape = re.match(r'^fakeram7?_(\d+)x(\d+)$', module)
    if not shape:
        fail('instance %s is a %s, not a memory macro' % (args.instance, module))
    rows, width = int(shape.group(1)), int(shape.group(2))

    model_path = os.path.join(args.models, module + '.v')
    if not os.path.isfile(model_path):
        fail('model %s missing' % model_path)
    with open(model_path) as handle:
        source = handle.read()

    fault_module = module + '_fault'
    model, summary = faulty_model(source, module, fault_module, args, rows, width)

    match = matches[0]
    netlist = netlist[:match.start(2)] + fault_module + netlist[match.end(2):]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'fault_model.v'), 'w') as handle:
        handle.write(model)
    with open(os.path.join(args.out, 'yaqui_bpe.v'), 'w') as handle:
        handle.write(netlist)
    print('faulty macro %s (%s): %s' % (args.instance, module, summary))


if __name__ == '__main__':
    main()
