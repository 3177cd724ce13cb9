#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# march.py  March C- program of the memory macros over AHB-Lite
# ----------------------------------------------------------------------------

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Memory spaces
# ----------------------------------------------------------------------------

# Each space lists its macros with the words that land in each. The banks
# interleave (word n in u_ram0 or u_ram1 by n[0], row n[8:1]), the firmware
# splits (word n in u_fw0 or u_fw1 by n[8], row n[7:0]), and each profile
# table is one macro, entry n at row n.
WIDE = [
    ('firmware', 0x1000, [
        ('u_engine/u_seq/u_fw0/u_macro', 'words 0 to 255, row r is word r'),
        ('u_engine/u_seq/u_fw1/u_macro', 'words 256 to 511, row r is word 256 + r'),
    ]),
    ('bank0', 0x2000, [
        ('u_engine/bank[0].u_bank/u_ram0/u_macro', 'even words, row r is word 2r'),
        ('u_engine/bank[0].u_bank/u_ram1/u_macro', 'odd words, row r is word 2r + 1'),
    ]),
    ('bank1', 0x3000, [
        ('u_engine/bank[1].u_bank/u_ram0/u_macro', 'even words, row r is word 2r'),
        ('u_engine/bank[1].u_bank/u_ram1/u_macro', 'odd words, row r is word 2r + 1'),
    ]),
]

TABLES = [
    ('mac',   0, 28, 'u_engine/u_prof/u_mac/u_macro'),
    ('opnd',  1, 28, 'u_engine/u_prof/u_opnd/u_macro'),
    ('agen',  2, 28, 'u_engine/u_prof/u_agen/u_macro'),
    ('wback', 3, 21, 'u_engine/u_prof/u_wback/u_macro'),
    ('spec',  4, 21, 'u_engine/u_prof/u_spec/u_macro'),
    ('strm',  5, 21, 'u_engine/u_prof/u_strm/u_macro'),
]

WIDE_WORDS  = 512
TABLE_WORDS = 64
MACRO_TYPE  = {64: 'fakeram_256x64', 28: 'fakeram7_64x28', 21: 'fakeram7_64x21'}

ADDR_PWR    = 0x0004
ADDR_STATUS = 0x0044
PWR_ON      = 0x63
PWR_MASK    = 0x7F

# March C-: (order, operations), a 0 standing for the background and a 1
# for its complement
MARCH_C_MINUS = [
    ('up',   ['w0']),
    ('up',   ['r0', 'w1']),
    ('up',   ['r1', 'w0']),
    ('down', ['r0', 'w1']),
    ('down', ['r1', 'w0']),
    ('up',   ['r0']),
]

BACKGROUNDS = ('solid', 'checkerboard')


def fail(message):
    print('march.py: %s' % message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Data backgrounds
# ----------------------------------------------------------------------------

def pattern(width, bits):
    value = 0
    for bit in range(0, width, 2):
        value |= bits << bit
    return value & ((1 << width) - 1)


def background(kind, width, row):
    # Rows alternate between 0101 and 1010, so every bit differs from its
    # neighbours in the word and, if rows are laid in address order, from
    # the same bit in the next row.
    if kind == 'solid':
        return 0
    return pattern(width, 0b01 if row % 2 == 0 else 0b10)


def wide_row(space, word):
    return word % 256 if space == 'firmware' else word // 2


# ----------------------------------------------------------------------------
# Program lines
# ----------------------------------------------------------------------------

class Program:
    def __init__(self):
        self.lines = []
        self.transfers = 0

    def comment(self, text=''):
        self.lines.append(('# ' + text).rstrip())

    def write(self, address, data):
        self.lines.append('W %04X %08X' % (address, data))
        self.transfers += 1

    def read(self, address, expected, mask=0xFFFFFFFF):
        self.lines.append('R %04X %08X %08X' % (address, expected & mask, mask))
        self.transfers += 1


def march_wide(program, space, base, kind):
    full = (1 << 64) - 1
    for number, (order, operations) in enumerate(MARCH_C_MINUS):
        words = range(WIDE_WORDS) if order == 'up' else range(WIDE_WORDS - 1, -1, -1)
        program.comment('element %s %s M%d %s(%s)' % (space, kind, number, order, ','.join(operations)))
        for word in words:
            address = base + 8 * word
            zero = background(kind, 64, wide_row(space, word))
            for operation in operations:
                value = zero if operation[1] == '0' else zero ^ full
                low, high = value & 0xFFFFFFFF, value >> 32
                if operation[0] == 'w':
                    program.write(address, low)
                    program.write(address + 4, high)
                else:
                    program.read(address, low)
                    program.read(address + 4, high)


def march_table(program, name, table, width, kind):
    # Writes drive every bit of the 32-bit word, so the unused upper bits are
    # checked to read 0 with both values written.
    used = (1 << width) - 1
    for number, (order, operations) in enumerate(MARCH_C_MINUS):
        entries = range(TABLE_WORDS) if order == 'up' else range(TABLE_WORDS - 1, -1, -1)
        program.comment('element %s %s M%d %s(%s)' % (name, kind, number, order, ','.join(operations)))
        for entry in entries:
            address = 0x4000 + 0x100 * table + 4 * entry
            zero = background(kind, 32, entry)
            for operation in operations:
                value = zero if operation[1] == '0' else zero ^ 0xFFFFFFFF
                if operation[0] == 'w':
                    program.write(address, value)
                else:
                    program.read(address, value & used)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    names = [space for space, _, _ in WIDE] + [name for name, _, _, _ in TABLES]
    parser = argparse.ArgumentParser(description='Write the March C- program of the memory macros.')
    parser.add_argument('--out', required=True, help='program file to write')
    parser.add_argument('--spaces', default=','.join(names),
                        help='comma-separated spaces, of: %s' % ', '.join(names))
    parser.add_argument('--backgrounds', default=','.join(BACKGROUNDS),
                        help='comma-separated, of: %s' % ', '.join(BACKGROUNDS))
    args = parser.parse_args()

    spaces = [space for space in args.spaces.split(',') if space]
    kinds = [kind for kind in args.backgrounds.split(',') if kind]
    for space in spaces:
        if space not in names:
            fail('unknown space %s' % space)
    for kind in kinds:
        if kind not in BACKGROUNDS:
            fail('unknown background %s' % kind)
    if not spaces or not kinds:
        fail('no space or no background chosen')

    body = Program()
    body.comment('precondition: engine on and halted')
    body.read(ADDR_PWR, PWR_ON, PWR_MASK)
    body.read(ADDR_STATUS, 0x2, 0x3)

    macros = []
    for space, base, parts in WIDE:
        if space in spaces:
            for instance, words in parts:
                macros.append((instance, MACRO_TYPE[64], '%s at 0x%04X + 8n, %s' % (space, base, words)))
            for kind in kinds:
                march_wide(body, space, base, kind)
    for name, table, width, instance in TABLES:
        if name in spaces:
            address = 0x4000 + 0x100 * table
            macros.append((instance, MACRO_TYPE[width],
                           'table %d (%s) at 0x%04X + 4n, row n is entry n, bits [%d:0]'
                           % (table, name, address, width - 1)))
            for kind in kinds:
                march_table(body, name, table, width, kind)

    name = os.path.basename(args.out)
    head = Program()
    head.comment('=' * 76)
    head.comment('%s  March C- test of the memory macros over AHB-Lite' % name)
    head.comment('=' * 76)
    head.comment('Generated by scripts/march.py, do not edit.')
    head.comment('Spaces: %s' % ' '.join(spaces))
    head.comment('Backgrounds: %s' % ' '.join(kinds))
    head.comment()
    head.comment('Apply after power-up with hresetn high, pwr_ack high and the engine')
    head.comment('halted (it is after every engine reset), scan_en low and clk running.')
    head.comment('Every line below is one AHB-Lite transfer: HSIZE word, HTRANS NONSEQ,')
    head.comment('applied in order, wait states allowed. Every transfer must end OKAY.')
    head.comment('Numbers are hexadecimal.')
    head.comment()
    head.comment('  W AAAA DDDDDDDD           write DDDDDDDD to address AAAA')
    head.comment('  R AAAA EEEEEEEE MMMMMMMM  read AAAA, HRDATA AND MMMMMMMM must equal EEEEEEEE')
    head.comment()
    head.comment('A 64-bit word is written low half first, which the load port holds,')
    head.comment('then high half, which writes the word. Each read of a 64-bit word reads')
    head.comment('both halves. Profile table writes set the unused upper bits, which must')
    head.comment('read 0. The checkerboard background is 0x5555... on even macro rows and')
    head.comment('0xAAAA... on odd ones. Lines "# element" open a March C- element, and')
    head.comment('lines "# macro" name each macro covered.')
    head.comment()
    head.comment('Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)')
    head.comment('Transfers: %d' % body.transfers)
    head.comment()
    for instance, macro, words in macros:
        head.comment('macro %s  %s  %s' % (instance, macro, words))
    head.comment()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(head.lines + body.lines) + '\n')
    print('march program %s: %d macros, %d transfers' % (args.out, len(macros), body.transfers))


if __name__ == '__main__':
    main()
