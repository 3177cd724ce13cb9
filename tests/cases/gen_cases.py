#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Test kernels and expected results for the testbench
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

from yaqui_asm import *                                   # noqa: E402,F401,F403
from yaqui_model import Engine, FirmwareError, unpack     # noqa: E402

MASK32 = 0xFFFFFFFF

CMD_END, CMD_WRITE, CMD_READ, CMD_WRITE_ERR, CMD_READ_ERR = 0x00, 0x01, 0x02, 0x03, 0x04
CMD_IN_BEAT, CMD_OUT_BEAT, CMD_RUN, CMD_FIGURE, CMD_WAIT, CMD_MARK = 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A

HALF = 0x4000
COMMAND = 'python3 tests/cases/gen_cases.py'


# ----------------------------------------------------------------------------
# Case file builder
# ----------------------------------------------------------------------------

# The block is built with three lanes. Other lane counts get their own
# matrix product and workload cases.
BUILT_LANES = 3


class Case:
    def __init__(self, name, lanes=BUILT_LANES):
        self.name = name
        self.lanes = lanes
        self.engine = Engine(lanes)
        self.words = []
        self.runs = []

    def command(self, opcode, *operands):
        self.words.append(opcode << 24)
        self.words.extend(value & MASK32 for value in operands)

    def write(self, address, data):
        self.command(CMD_WRITE, address, data)

    def read(self, address, expected, mask=MASK32):
        self.command(CMD_READ, address, expected, mask)

    def write_error(self, address, data):
        self.command(CMD_WRITE_ERR, address, data)

    def read_error(self, address):
        self.command(CMD_READ_ERR, address)

    def wait(self, cycles):
        self.command(CMD_WAIT, cycles)

    def figure(self, number):
        self.command(CMD_FIGURE, number)

    # loads, mirrored into the model

    def write64(self, address, value):
        self.write(address, value & MASK32)
        self.write(address + 4, value >> 32)

    def read64(self, address, value):
        self.read(address, value & MASK32)
        self.read(address + 4, value >> 32)

    def load(self, program):
        for n, word in enumerate(program.firmware()):
            self.engine.firmware[program.origin + n] = word
            self.write64(firmware_address(program.origin + n), word)
        for table, entries in enumerate(program.tables):
            for index, word in enumerate(entries):
                self.engine.tables[table][index] = word
                self.write(table_address(table, index), word)

    def bank(self, bank, word, value):
        self.engine.banks[bank].word[word] = value
        self.write64(bank_address(bank, word), value)

    def array(self, array, word, value):
        self.engine.arrays[array][word] = value
        self.write(array_address(array, word), value)

    def generators(self, **settings):
        # generators(g0=dict(base=0, length=64, stride=0, pointers=(0, 0, 0, 0)), ...)
        for g in range(5):
            setting = settings.get('g%d' % g, {})
            pointers = tuple(setting.get('pointers', ())) + (0, 0, 0, 0)
            values = (setting.get('base', 0) | setting.get('length', 0) << 16,
                      setting.get('stride', 0),
                      pointers[0] | pointers[1] << 16,
                      pointers[2] | pointers[3] << 16)
            for register, value in enumerate(values):
                self.engine.load_generator(g, register, value)
                self.write(agen_address(g, register), value)

    # one run of the engine

    def run(self, program, beats=(), allow_replace=False, slack=1):
        self.write(REG_START_PC, program.origin)
        self.engine.start_pc = program.origin
        try:
            result = self.engine.run(beats, allow_replace=allow_replace)
        except FirmwareError as error:
            raise SystemExit('%s: firmware rejected by the model\n%s' % (self.name, error))
        if result.popped != len(beats):
            raise SystemExit('%s: %d beats supplied, %d popped' % (self.name, len(beats), result.popped))
        for data, last in beats:
            self.command(CMD_IN_BEAT, data & MASK32, data >> 32, last)
        for data, last in result.outputs:
            if data is None:
                raise SystemExit('%s: output beat with unknown data' % self.name)
            self.command(CMD_OUT_BEAT, data & MASK32, data >> 32, last)
        timeout = 4000 + slack * (result.cycles + 64 * (len(beats) + len(result.outputs)))
        self.command(CMD_RUN, timeout)
        self.runs.append((program, result))
        return result

    def check(self, result, counters=True, status=True, unknown_allowed=0):
        engine = self.engine
        unknown = 0
        for kind, number, word in sorted(result.written):
            if kind == 'bank':
                value = engine.banks[number].word[word]
                if value is None:
                    unknown += 1
                    continue
                self.read64(bank_address(number, word), value)
            else:
                value = engine.arrays[number][word]
                if value is None:
                    unknown += 1
                    continue
                self.read(array_address(number, word), value)
        if unknown > unknown_allowed:
            raise SystemExit('%s: %d written words with unknown content' % (self.name, unknown))
        if counters:
            self.read(REG_MACS, result.macs)
            if result.macs:
                self.read(REG_FIRST_MAC, result.first_mac)
                self.read(REG_LAST_MAC, result.last_mac)
            if result.last_write is not None:
                self.read(REG_LAST_WRITE, result.last_write)
        if status:
            self.read(REG_STATUS, engine.status(result), 0x1FF)
            self.read(REG_ERROR, engine.error_register())
            self.read(REG_MODE, engine.mode_register())

    def check_generators(self):
        for g in range(5):
            for register in range(4):
                self.read(agen_address(g, register), self.engine.generator_register(g, register))

    def clear_errors(self):
        self.write(REG_ERROR, 0x3)
        for bank in self.engine.banks:
            bank.dropped = 0
        self.read(REG_ERROR, 0)

    # A run that the model cannot schedule: the caller supplies every
    # expected value and updates the model's memories itself.
    def run_unmodelled(self, program, timeout):
        self.write(REG_START_PC, program.origin)
        self.engine.start_pc = program.origin
        self.command(CMD_RUN, timeout)

    def save(self):
        lines = ['// generated by %s (MAC_LANES=%d), do not edit' % (COMMAND, self.lanes)]
        lines += ['%08x' % word for word in self.words + [CMD_END << 24]]
        with open(os.path.join(HERE, self.name + '.hex'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        return len(lines) - 1


def lane_mask(lanes):
    return (1 << lanes) - 1


def random_complex(rng, amplitude):
    return cplx(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def stream_beats(rng, count, amplitude=30000):
    beats = []
    for n in range(count):
        data = pair(random_complex(rng, amplitude), random_complex(rng, amplitude))
        beats.append((data, int(n == count - 1)))
    return beats


# ----------------------------------------------------------------------------
# Channel estimation
# ----------------------------------------------------------------------------

BLOCK  = 20
BLOCKS = 12


def workload(lanes):
    case = Case('workload' if lanes == BUILT_LANES else 'workload_l%d' % lanes, lanes)
    rng = random.Random(0x5EED + lanes)
    lanes_on = lane_mask(lanes)

    # pilots: 32 QPSK pairs, both words of each double read
    for word in range(64):
        case.bank(1, word, pair(cplx(rng.choice((-3000, 3000)), rng.choice((-3000, 3000))),
                                cplx(rng.choice((-3000, 3000)), rng.choice((-3000, 3000)))))

    # received samples: per-lane channel times pilot plus noise
    channel = [[complex(rng.uniform(-0.7, 0.7), rng.uniform(-0.7, 0.7)) for _ in range(4)]
               for _ in range(BLOCKS)]
    rx_words = BLOCK * BLOCKS * 2
    for word in range(rx_words):
        block = word // (2 * BLOCK)
        pilot_pair = case.engine.banks[1].word[word % 64]
        values = []
        for half in (0, 1):
            slot = 2 * (word & 1) + half
            i, q = unpack(pilot_pair >> (32 * half))
            rx = channel[block][slot] * complex(i, q)
            values.append(cplx(int(rx.real) + rng.randint(-200, 200),
                               int(rx.imag) + rng.randint(-200, 200)))
        case.bank(0, word, pair(*values))
    result_word = rx_words + 1

    case.generators(g0=dict(length=rx_words),
                    g1=dict(length=64),
                    g2=dict(pointers=(result_word, 0)))

    # both banks double read in every cycle but the last of a block, whose single read of
    # bank 0 frees its odd macro so that the buffered result write retires
    stream_in = operand_word('bank0', 'bank1', bank0='double', bank1='double')
    block_end_in = operand_word('bank0', 'bank1', bank0='single', bank1='double')
    advance = agen_word(g0=(0, '+2'), g1=(0, '+2'))
    first = mac_word(lanes_on, clear=True, conjugate=True, shift=15, round=True)
    accumulate = mac_word(lanes_on, conjugate=True, shift=15, round=True)
    if lanes == 3:
        lane2_out = dict(wb=wb_word('array0', array_source='hold'),
                         agen=agen_word(g0=(0, '+2'), g1=(0, '+2'), g2=(1, '+1')))
        result_out = wb_word('bank0', 'lane0', 'lane1', hold='lane2')
    else:
        lane2_out = dict(agen=advance)
        result_out = wb_word('bank0', 'lane0', 'lane1')

    p = Program()
    p.loop(0, BLOCKS - 1, 'block_end')
    p.nop(mac=first, opnd=stream_in, **lane2_out)
    p.loop(1, BLOCK - 4, 'inner', mac=accumulate, opnd=stream_in, agen=advance)
    p.label('inner')
    p.nop(mac=accumulate, opnd=stream_in, agen=advance)
    p.label('block_end')
    p.nop(mac=accumulate, opnd=block_end_in, wb=result_out,
          agen=agen_word(g0=(0, '+2'), g1=(0, '+2'), g2=(0, '+2')))
    if lanes == 3:
        p.nop(wb=wb_word('array0', array_source='hold'), agen=agen_word(g2=(1, '+1')))
    p.halt()

    case.load(p)
    result = case.run(p)
    case.check(result, unknown_allowed=int(lanes == 3))
    case.figure(2)

    # each block sum is close to the channel times the pilot energy
    energy = BLOCK * 2 * 3000 ** 2 / 32768
    for block in range(BLOCKS):
        word = case.engine.banks[0].word[result_word + 2 * block]
        for lane in range(min(lanes, 2)):
            estimate = complex(*unpack(word >> (32 * lane)))
            assert abs(estimate - channel[block][lane] * energy) < 0.05 * energy, (block, lane)
    return case, result


# ----------------------------------------------------------------------------
# 4x4 complex matrix product
# ----------------------------------------------------------------------------

def matrices(rng):
    a = [[random_complex(rng, 16000) for _ in range(4)] for _ in range(4)]
    b = [[random_complex(rng, 16000) for _ in range(4)] for _ in range(4)]
    return a, b


def reference_product(a, b):
    c = []
    for i in range(4):
        row = []
        for j in range(4):
            total = sum(complex(*unpack(a[i][k])) * complex(*unpack(b[k][j])) for k in range(4))
            row.append(total)
        c.append(row)
    return c


def matmul(lanes):
    case = Case('matmul' if lanes == BUILT_LANES else 'matmul_l%d' % lanes, lanes)
    rng = random.Random(0xC0FFEE)
    a, b = matrices(rng)
    case.a, case.b = a, b
    p = Program()
    mac = dict(shift=15, round=True)

    if lanes == 2:
        # A row-major in array 0, B row k in bank 1 words 2k and 2k+1
        for i in range(4):
            for k in range(4):
                case.array(0, 4 * i + k, a[i][k])
        for k in range(4):
            for half in (0, 1):
                case.bank(1, 2 * k + half, pair(b[k][2 * half], b[k][2 * half + 1]))
        case.generators(g1=dict(length=8, pointers=(0, 1)), g3=dict(length=16))
        operands = operand_word('rfile', 'bank1', bank1='single', array0=True,
                                lane_x=('slot0', 'slot0', 'own'))
        for i in range(4):
            for column_pair in (0, 1):
                for k in range(4):
                    last = i == 3 and column_pair == 1 and k == 3
                    fields = dict(mac=mac_word(0b11, clear=k == 0, **mac), opnd=operands,
                                  agen=agen_word(g1=(column_pair, '+2'), g3=(column_pair, '+1'),
                                                 g2=(0, '+1' if k == 3 else None)),
                                  wb=wb_word('bank0', 'lane0', 'lane1') if k == 3 else 0)
                    (p.halt if last else p.nop)(**fields)

    elif lanes == 1:
        # A row-major in array 0 feeds bus Y, B feeds bus X so that lane 0 reaches both halves
        for i in range(4):
            for k in range(4):
                case.array(0, 4 * i + k, a[i][k])
        for k in range(4):
            for half in (0, 1):
                case.bank(1, 2 * k + half, pair(b[k][2 * half], b[k][2 * half + 1]))
        case.generators(g1=dict(length=8, pointers=(0, 0, 1, 1)), g3=dict(length=16))
        for i in range(4):
            for j in range(4):
                operands = operand_word('bank1', 'rfile', bank1='single', array0=True,
                                        lane_x=('slot0' if j % 2 == 0 else 'slot1', 'own', 'own'))
                for k in range(4):
                    last = i == 3 and j == 3 and k == 3
                    if k < 3:
                        wb = 0
                    elif j % 2 == 0:
                        wb = wb_word(None, hold='lane0')
                    else:
                        wb = wb_word('bank0', 'hold', 'lane0')
                    fields = dict(mac=mac_word(0b1, clear=k == 0, **mac), opnd=operands, wb=wb,
                                  agen=agen_word(g1=(j, '+2'), g3=(j, '+1'),
                                                 g2=(0, '+1' if k == 3 and j % 2 else None)))
                    (p.halt if last else p.nop)(**fields)

    else:
        # three outputs of C in row-major order per group of four cycles; A column-major in
        # array 0 (ports a and b give rows i and i+1), each row of B stored in all four
        # rotations in bank 1 so that lane l finds its column in slot l of a double read
        for i in range(4):
            for k in range(4):
                case.array(0, 4 * k + i, a[i][k])
        for k in range(4):
            for r in range(4):
                case.bank(1, 8 * k + 2 * r, pair(b[k][r], b[k][(r + 1) % 4]))
                case.bank(1, 8 * k + 2 * r + 1, pair(b[k][(r + 2) % 4], b[k][(r + 3) % 4]))
        case.generators(g1=dict(length=32, stride=8, pointers=(0, 2, 4, 6)),
                        g3=dict(length=16, pointers=(0, 1, 2, 3)))
        groups = 6
        pending = False                     # hold carries an even output awaiting its pair
        late_pair = False                   # lanes 1 and 2 still to write after the group
        for g in range(groups):
            outputs = [3 * g + l for l in range(3) if 3 * g + l < 16]
            base_row = outputs[0] // 4
            rotation = outputs[0] % 4
            selects = tuple('slot0' if n // 4 == base_row else 'slot1' for n in outputs)
            selects += ('own',) * (3 - len(selects))
            operands = operand_word('rfile', 'bank1', bank1='double', array0=True, lane_x=selects)
            on = lane_mask(len(outputs))
            for k in range(4):
                last = g == groups - 1 and k == 3
                wb, write = 0, False
                if k == 0 and g and late_pair:
                    # the accumulator of the previous group is still read in this slot
                    wb, write = wb_word('bank0', 'lane1', 'lane2'), True
                if k == 3:
                    if pending:
                        wb, write = wb_word('bank0', 'hold', 'lane0'), True
                        pending = False
                        late_pair = len(outputs) == 3
                    else:
                        wb, write = wb_word('bank0', 'lane0', 'lane1', hold='lane2'), True
                        pending = len(outputs) == 3
                        late_pair = False
                read_acc = (g - 1) % 2 if k == 0 and g else g % 2
                fields = dict(mac=mac_word(on, clear=k == 0, acc_write=g % 2, acc_read=read_acc, **mac),
                              opnd=operands, wb=wb,
                              agen=agen_word(g1=(rotation, '+stride'), g3=(base_row, '+4'),
                                             g2=(0, '+1' if write else None)))
                (p.halt if last else p.nop)(**fields)

    case.load(p)
    result = case.run(p)
    case.check(result)
    case.figure(1)

    # C must land row-major, two outputs per bank 0 word
    c = reference_product(a, b)
    for n in range(16):
        word = case.engine.banks[0].word[n // 2]
        value = complex(*unpack(word >> (32 * (n % 2))))
        expected = c[n // 4][n % 4] / 32768
        assert abs(value - expected) < 2, (case.name, n, value, expected)
    return case, result


# ----------------------------------------------------------------------------
# AHB access to every memory and register
# ----------------------------------------------------------------------------

def ahb():
    case = Case('ahb')
    rng = random.Random(0xA4B)

    # strip registers; the testbench powers the engine up before the case
    case.read(REG_ID, 0x59425045)
    case.read(REG_PWR, 0x63, 0x7F)
    case.read(REG_IRQEN, 0)
    case.write(REG_IRQEN, 0x5)
    case.read(REG_IRQEN, 0x5, 0x7)
    case.write(REG_IRQEN, 0x2)
    case.read(REG_IRQEN, 0x2, 0x7)
    case.write(REG_IRQEN, 0)
    case.read(REG_IRQEN, 0, 0x7)

    # engine registers after reset
    case.read(REG_STATUS, 0x01A, 0x1FF)
    for register in (REG_CTRL, REG_START_PC, REG_ERROR, REG_MODE, REG_CYCLES, REG_MACS,
                     REG_FIRST_MAC, REG_LAST_MAC, REG_LAST_WRITE):
        case.read(register, 0)
    for value in (0x1FF, 0x0AA, 0x155, 0):
        case.write(REG_START_PC, value)
        case.read(REG_START_PC, value)
    for g in range(5):
        values = ((0x40 + g) | (0x80 + g) << 16, 0x1FF - g,
                  (0x100 + g) | (0x0FF - g) << 16, (0x1AA - g) | (0x055 + g) << 16)
        for register, value in enumerate(values):
            case.write(agen_address(g, register), value)
        for register, value in enumerate(values):
            case.read(agen_address(g, register), value)

    # memories: both macros, first, middle and last words
    words = (0, 1, 2, 3, 126, 127, 128, 129, 254, 255, 256, 257, 382, 383, 508, 509, 510, 511)
    for base in (firmware_address, lambda n: bank_address(0, n), lambda n: bank_address(1, n)):
        patterns = {n: rng.getrandbits(64) for n in words}
        patterns[0], patterns[511] = 0xFFFFFFFFFFFFFFFF, 0
        for n in words:
            case.write64(base(n), patterns[n])
        for n in words:
            case.read64(base(n), patterns[n])

    # the low half waits in the load port until the high half is written
    case.write(bank_address(0, 5), 0x11111111)
    case.write(bank_address(1, 5), 0x22222222)
    case.write(bank_address(1, 5) + 4, 0x33333333)
    case.write(bank_address(0, 5) + 4, 0x44444444)
    case.read(bank_address(1, 5), 0x22222222)
    case.read(bank_address(1, 5) + 4, 0x33333333)

    entries = (0, 1, 2, 31, 32, 33, 62, 63)
    for table in range(6):
        width = TABLE_WIDTH[table]
        patterns = {n: rng.getrandbits(width) for n in entries}
        for n in entries:
            case.write(table_address(table, n), patterns[n])
        for n in entries:
            case.read(table_address(table, n), patterns[n])
        case.write(table_address(table, 63), MASK32)
        case.read(table_address(table, 63), (1 << width) - 1)

    for array in (0, 1):
        patterns = {n: rng.getrandbits(32) for n in range(32)}
        for n in range(32):
            case.write(array_address(array, n), patterns[n])
        for n in range(32):
            case.read(array_address(array, n), patterns[n])

    # refused while running: a long loop, stopped by CTRL.stop
    p = Program()
    p.loop(0, 4095, 'outer_end')
    p.loop(1, 3, 'outer_end')
    p.label('outer_end')
    p.nop()
    p.halt()
    case.load(p)
    case.generators()
    case.write(REG_START_PC, 0)
    case.write(REG_CTRL, 1)
    case.read(REG_STATUS, 0x1, 0x3)
    case.read_error(bank_address(0, 0))
    case.read_error(firmware_address(0))
    case.write_error(table_address(0, 0), 0)
    case.write_error(array_address(0, 0), 0)
    case.write_error(REG_START_PC, 0)
    case.write_error(agen_address(0, 0), 0)
    case.write(REG_ERROR, 0)
    case.write(REG_CTRL, 2)
    case.wait(200)
    case.read(REG_STATUS, 0x2, 0x3)
    case.read(bank_address(0, 0), MASK32)

    # unmapped addresses
    for address in (0x0010, 0x0020, 0x003C, 0x00D0, 0x00FC, 0x0100, 0x0800, 0x0FFC,
                    0x4600, 0x4FFC, 0x5100, 0x6000, 0x8000, 0xFFFC):
        case.read_error(address)
        case.write_error(address, 0)

    # the long loop alone in the model: 4096 x 4 body cycles
    engine = case.engine
    engine.start_pc = 0
    result = engine.run()
    return case, result


# ----------------------------------------------------------------------------
# Stream in, lanes, bank and stream out
# ----------------------------------------------------------------------------

def stream():
    case = Case('stream')
    rng = random.Random(0x57)
    scaled, copied = 24, 16
    beats = stream_beats(rng, scaled + copied)

    weights = (cplx(23170, -23170), cplx(-16384, 8192))
    case.array(0, 0, weights[0])
    case.array(0, 1, weights[1])
    case.generators(g2=dict(pointers=(0, 0x40)))

    p = Program()

    # scale each beat by a weight per lane, write bank 0 and push at the slot's own W
    p.loop(0, scaled - 1, 'scale')
    p.label('scale')
    p.nop(pop=True, push=True,
          mac=mac_word(0b11, clear=True, shift=15, round=True),
          opnd=operand_word('stream', 'rfile', array0=True),
          wb=wb_word('bank0', 'lane0', 'lane1'), agen=agen_word(g2=(0, '+1')))

    # write-back delay 4: the pop slot is the only one that can stall, and the slot four
    # cycles later turns the accumulator into the lane result that the delayed entry writes
    p.mode(4, 0)
    copy = dict(pop=True, push=True, mac=mac_word(0b11, clear=True),
                opnd=operand_word('stream', 'half'),
                wb=wb_word('bank1', 'lane0', 'lane1'), agen=agen_word(g2=(1, '+1')))
    finish = mac_word(0, shift=14, round=True)
    p.loop(0, copied - 2, 'copy')
    p.nop(**copy)
    for _ in range(3):
        p.nop()
    p.label('copy')
    p.nop(mac=finish)
    p.nop(strm=stream_word(last=True), **copy)
    for _ in range(3):
        p.nop()
    p.halt(mac=finish)

    case.load(p)
    result = case.run(p, beats, slack=4)
    case.check(result)

    for n, (data, _) in enumerate(beats[scaled:]):
        assert case.engine.banks[1].word[0x40 + n] == data
    return case, result


def stream_copy():
    case = Case('stream_copy')
    rng = random.Random(0xC0)
    count = 1024
    beats = stream_beats(rng, count)
    case.generators()

    copy = dict(pop=True, push=True, mac=mac_word(0b11, clear=True, shift=14, round=True),
                opnd=operand_word('stream', 'half'), wb=wb_word(None, 'lane0', 'lane1'))
    p = Program()
    p.loop(0, count - 2, 'copy')
    p.label('copy')
    p.nop(**copy)
    p.nop(strm=stream_word(last=True), **copy)
    p.halt()

    case.load(p)
    result = case.run(p, beats, slack=4)
    case.check(result)
    assert [data for data, _ in result.outputs] == [data for data, _ in beats]

    # Unit results read before any start: the reset tests repeat the case
    # after an engine reset, when these must read 0 again.
    case.bank(0, 0, pair(cplx(1500 * 16, -700 * 16), 0x00012345))
    case.bank(1, 0, pair(cplx(600 * 16, 0), 0))
    case.generators(g2=dict(pointers=(16,)))
    unit = dict(opnd=operand_word('bank0', 'bank1', bank0='single', bank1='single'))
    p = Program()
    p.nop(wb=wb_word('bank0', 'cordic', 'recip'), agen=agen_word(g2=(0, '+1')))
    p.nop(wb=wb_word('bank0', 'cmp_value', 'cmp_index'), agen=agen_word(g2=(0, '+1')))
    for _ in range(4):
        p.nop()
    p.nop(recip=True, spec=special_word(cordic='rotate', cmp='max_mag', cmp_clear=True), **unit)
    for _ in range(16):
        p.nop()
    p.nop(wb=wb_word('bank0', 'cordic', 'recip'), agen=agen_word(g2=(0, '+1')))
    p.halt(wb=wb_word('bank0', 'cmp_value', 'cmp_index'), agen=agen_word(g2=(0, '+1')))

    case.load(p)
    started = case.run(p)
    case.check(started)
    assert case.engine.banks[0].word[16] == 0 and case.engine.banks[0].word[17] == 0
    assert case.engine.banks[0].word[18] & MASK32 and case.engine.banks[0].word[18] >> 32
    return case, result


# ----------------------------------------------------------------------------
# Write buffer: in-order completion, forwarding and a dropped write
# ----------------------------------------------------------------------------

def bankconflict():
    case = Case('bankconflict')
    rng = random.Random(0xBC)
    for word in range(64):
        case.bank(0, word, rng.getrandbits(64))
        case.bank(1, word, rng.getrandbits(64))
    case.generators(g0=dict(pointers=(8, 4, 40)),
                    g1=dict(pointers=(20,)),
                    g2=dict(pointers=(4, 0, 60, 10)))

    copy = mac_word(0b11, clear=True, shift=14, round=True)
    from_bank0 = operand_word('bank0', 'half', bank0='single')
    from_bank1 = operand_word('bank1', 'half', bank1='single')
    p = Program()

    # A then B to word 4 of bank 0, landing while bank 0 reads words 8, 9, 4, 4
    p.nop(mac=copy, opnd=from_bank1, agen=agen_word(g1=(0, '+1')), wb=wb_word('bank0'))
    p.nop(mac=copy, opnd=from_bank1, agen=agen_word(g1=(0, '+1')), wb=wb_word('bank0'))
    for _ in range(3):
        p.nop()
    for pointer, update in ((0, '+1'), (0, '+1'), (1, None), (1, None)):
        p.nop(mac=copy, opnd=from_bank0, wb=wb_word('bank1'),
              agen=agen_word(g0=(pointer, update), g2=(1, '+1')))
    for _ in range(6):
        p.nop()

    # three writes land on three double reads in a row: the third finds the buffer full
    double = operand_word('bank0', 'half', bank0='double')
    for n in range(8):
        p.nop(mac=copy if n < 3 else 0, opnd=double,
              wb=wb_word('bank0') if n < 3 else 0,
              agen=agen_word(g0=(2, '+2'), g2=(2, '+1' if n < 3 else None)))
    for _ in range(4):
        p.nop()
    p.halt(mac=copy, opnd=from_bank1, wb=wb_word('bank1'), agen=agen_word(g2=(3, None)))

    case.load(p)
    result = case.run(p)
    assert result.dropped == [1, 0]
    case.check(result)
    case.read(REG_IRQ, 0x2, 0x2)
    case.write(REG_ERROR, 0x3)
    case.read(REG_ERROR, 0)
    case.read(REG_STATUS, 0x2, 0x60 | 0x2)
    case.write(REG_IRQ, 0x2)
    case.read(REG_IRQ, 0, 0x2)

    banks = case.engine.banks
    b_value = banks[1].word[21]
    assert banks[0].word[4] == b_value and banks[1].word[2] == b_value == banks[1].word[3]
    assert banks[0].word[62] != banks[0].word[44]
    case.engine.banks[0].dropped = case.engine.banks[1].dropped = 0

    # write buffer states on both banks
    for target in (0, 1):
        buffered = buffer_kernel(case, target, rng)
        assert buffered.dropped[target] and not buffered.dropped[1 - target]

    # register array read during write, the last runs of the case
    for array, port in ((0, 'a'), (0, 'b'), (1, 'a')):
        array_read_during_write(case, rng, array, port)
    return case, result


# Cycle plans for one bank: the read that the slot issued in the cycle makes
# (e even, o odd, d double, h double of the hot pair) and the write that lands
# in it (E new even word, O new odd word, HE and HO the hot pair).
BUFFER_PLANS = (
    # an older write waits for the macro the new write needs
    [('o', 'O'), ('e', 'O'), (None, None)],
    [('e', 'E'), ('o', 'E'), (None, None)],
    [('d', 'HO'), ('e', 'HO'), (None, None), (None, None), ('h', None)],
    [('d', 'HE'), ('o', 'HE'), (None, None), (None, None), ('h', None)],

    # the other macro's entry waits, the new write goes straight in
    [('e', 'E'), ('e', 'O'), ('d', 'E'), ('d', None), (None, None)],
    [('o', 'O'), ('o', 'E'), ('d', 'O'), ('d', None), (None, None)],
    [('e', 'HE'), ('e', 'HO'), ('d', 'HE'), ('d', None), ('d', None), ('h', None)],

    # slot 0 retires, slot 1 stays and moves down, a new write follows it
    [('d', 'E'), ('d', 'O'), ('o', 'E'), (None, None)],
    [('d', 'O'), ('d', 'E'), ('e', 'O'), (None, None)],
    [('d', 'E'), ('d', 'E'), ('o', 'E'), ('o', None), (None, None)],
    [('d', 'O'), ('d', 'O'), ('e', 'O'), ('e', None), (None, None)],
    [('d', 'HE'), ('d', 'HO'), ('o', 'HE'), ('e', 'HO'), (None, None), ('h', None)],

    # both slots held for several cycles, then a write is dropped
    [('d', 'E'), ('d', 'O'), ('d', None), ('d', None), ('d', 'E'), ('e', None), (None, None)],
)


def buffer_kernel(case, target, rng):
    source = 1 - target
    hot = 100
    read_start = dict(e=256, o=257, d=384, h=hot)
    for word in list(range(0, 96)) + [hot, hot + 1] + list(range(256, 512)):
        case.bank(target, word, rng.getrandbits(64))
    for word in range(200, 400):
        case.bank(source, word, rng.getrandbits(64))

    # directed plans, then a seeded mix without the hot pair
    cycles = [(None, None)] * 5
    for plan in BUFFER_PLANS:
        cycles += plan + [(None, None)] * 5
        if plan[-1][0] == 'h':
            cycles[-1] = (None, 'E')
    for _ in range(60):
        cycles.append((rng.choice((None, 'e', 'o', 'd', 'd')), rng.choice((None, 'E', 'O', 'E', 'O'))))
    cycles += [(None, None)] * 5

    reads = dict(e=(0, '+2'), o=(1, '+2'), d=(2, '+2'), h=(3, None))
    writes = dict(E=(0, '+2'), O=(1, '+2'), HE=(2, None), HO=(3, None))
    generators = {'g%d' % target: dict(pointers=(read_start['e'], read_start['o'],
                                                 read_start['d'], read_start['h'])),
                  'g%d' % source: dict(pointers=(200,)),
                  'g2': dict(pointers=(0, 1, hot, hot + 1))}
    case.generators(**generators)

    copy = mac_word(0b11, clear=True, shift=14, round=True)
    bank_name = ('bank0', 'bank1')
    p = Program()
    slots = len(cycles) - 5
    for k in range(slots):
        read = cycles[k][0]
        write = cycles[k + 5][1]
        agen = {'g%d' % source: (0, '+1')}
        if read:
            agen['g%d' % target] = reads[read]
        if write:
            agen['g2'] = writes[write]
        modes = {bank_name[source]: 'single'}
        if read:
            modes[bank_name[target]] = 'double' if read in 'dh' else 'single'
        bus_x = bank_name[target] if read == 'h' else bank_name[source]
        fields = dict(mac=copy, opnd=operand_word(bus_x, 'half', **modes),
                      agen=agen_word(**agen), wb=wb_word(bank_name[target]) if write else 0)
        (p.halt if k == slots - 1 else p.nop)(**fields)

    case.load(p)
    result = case.run(p)
    case.check(result)
    case.clear_errors()
    return result


# Each register array word written in W while a slot reads it in R: the
# read returns the old word (6.2). Section 3.3 keeps such firmware out of
# the model, so the expected words follow from 6.2 here.
def array_read_during_write(case, rng, array, port):
    for a in (0, 1):
        for word in range(32):
            case.array(a, word, rng.getrandbits(32))
    value = rng.getrandbits(32)
    source_word, result_base = 450, 300
    case.bank(0, source_word, pair(value, rng.getrandbits(32)))
    first_pointer = 31 if port == 'b' else 0
    case.generators(g0=dict(pointers=(source_word,)),
                    g2=dict(pointers=(0, result_base)),
                    g3=dict(length=32, pointers=(first_pointer,)),
                    g4=dict(length=32, pointers=(first_pointer,)))

    copy = mac_word(0b11, clear=True, shift=14, round=True)
    lane0_x = {(0, 'a'): 'own', (0, 'b'): 'slot1', (1, 'a'): 'slot2'}[(array, port)]
    reader = dict(mac=copy, opnd=operand_word('rfile', 'half', array0=array == 0, array1=array == 1,
                                              lane_x=(lane0_x, 'own', 'own')),
                  agen=agen_word(g2=(1, '+1'), **{'g%d' % (3 + array): (0, '+1')}),
                  wb=wb_word('bank1', 'lane0', 'lane1'))
    writer = dict(agen=agen_word(g2=(0, '+1')),
                  wb=wb_word(('array0', 'array1')[array], array_source='hold'))

    # hold loaded at W = 5, groups of four writes with their four reads four slots later
    p = Program()
    p.nop(mac=copy, opnd=operand_word('bank0', 'half', bank0='single'), wb=wb_word(None, hold='lane0'))
    issue = 1
    writes = {}
    reads = []
    for group in range(8):
        for n in range(4):
            word = 4 * group + n
            p.nop(**writer)
            writes[issue + 5] = word
            issue += 1
        for n in range(4):
            word = 4 * group + n
            p.nop(**reader)
            reads.append(issue + 1)
            issue += 1
    for _ in range(4):
        p.nop()
    p.halt()

    # the old word unless its write ended in an earlier cycle
    expected = []
    for n, read_cycle in enumerate(reads):
        words = list(case.engine.arrays[array])
        for write_cycle, word in writes.items():
            if write_cycle < read_cycle:
                words[word] = value
        pointer = (first_pointer + n) % 32
        bus_x = [0, 0, 0, 0]
        bus_x[2 * array] = words[pointer]
        bus_x[2 * array + 1] = words[(pointer + 1) % 32]
        lane0 = bus_x[{'own': 0, 'slot1': 1, 'slot2': 2}[lane0_x]]
        expected.append(pair(lane0, bus_x[1]))

    case.load(p)
    case.run_unmodelled(p, 4000)
    for n, data in enumerate(expected):
        case.engine.banks[1].word[result_base + n] = data
        case.read64(bank_address(1, result_base + n), data)
    for word in range(32):
        case.engine.arrays[array][word] = value
        case.read(array_address(array, word), value)
    case.read(REG_STATUS, 0x2, 0x3)
    assert any(e != pair(value, 0) for e in expected)


# ----------------------------------------------------------------------------
# Compare-select, reciprocal and CORDIC
# ----------------------------------------------------------------------------

RECIP_INPUTS = (1, 2, 3, 0, MASK32, 0x80000000, 12345, 0x7FFF, 0x10000, 0xDEADBEEF, 7)


def units():
    case = Case('units')
    rng = random.Random(0x0417)

    # compare-select elements, ties included
    elements = []
    for search in range(4):
        group = [random_complex(rng, 20000) for _ in range(8)]
        group[5] = group[2]
        elements += group
    for n, value in enumerate(elements):
        case.bank(0, n, pair(value, rng.getrandbits(32)))
    for n, value in enumerate(RECIP_INPUTS):
        case.bank(0, 32 + n, pair(value, rng.getrandbits(32)))

    vectors = []
    for degrees in (5, 40, 95, 135, 178, 200, 260, 300, 350, -90, 0, 180):
        radius = 900 if degrees % 3 else 1200
        vectors.append(cplx(int(radius * 16 * math.cos(math.radians(degrees))),
                            int(radius * 16 * math.sin(math.radians(degrees)))))
    vectors.append(cplx(32767, 32767))
    angles = []
    for degrees in (10, 80, 100, 170, -10, -80, -100, -170, 90, -90, 179.9, 45):
        angles.append(cplx(int(round(degrees / 180 * 2048)) * 16, 0))
    for n, value in enumerate(vectors):
        case.bank(0, 64 + n, pair(value, 0))
    for n, value in enumerate(angles):
        case.bank(1, 100 + n, pair(value, 0))
        case.bank(0, 96 + n, pair(cplx(1000 * 16, 0), 0))

    case.generators(g0=dict(pointers=(0, 64, 96)), g1=dict(pointers=(100,)), g2=dict(pointers=(0, 0)))
    p = Program()
    element = operand_word('bank0', 'zero', bank0='single')
    next_element = agen_word(g0=(0, '+1'))

    # compare-select, one search per operation
    for operation in ('max_mag', 'min_mag', 'max_word', 'min_word'):
        for n in range(8):
            p.nop(opnd=element, spec=special_word(cmp=operation, cmp_clear=n == 0),
                  agen=agen_word(g0=(0, '+1'), g2=(0, '+1' if n == 7 else None)),
                  wb=wb_word('bank1', 'cmp_value', 'cmp_index') if n == 7 else 0)
        p.nop()
        p.nop()

    # reciprocal starts back to back: each one stalls 19 cycles behind the one before
    # and then writes the result of that one
    for n in range(len(RECIP_INPUTS)):
        p.nop(recip=True, opnd=element, agen=agen_word(g0=(0, '+1'), g2=(0, '+1' if n else None)),
              wb=wb_word('bank1', 'recip', 'recip') if n else 0,
              strm=stream_word(event=n == 3))
    for _ in range(13):
        p.nop()
    p.nop(wb=wb_word('bank1', 'recip', 'recip'), agen=agen_word(g2=(0, '+1')))

    # CORDIC every cycle, both modes mixed, each result written at its first chance
    p.mode(3, 0)
    cordic_write = wb_word('array0', array_source='cordic')
    for n in range(len(vectors)):
        p.nop(opnd=operand_word('bank0', 'zero', bank0='single'),
              spec=special_word(cordic='vector'),
              agen=agen_word(g0=(1, '+1'), g2=(1, '+1')), wb=cordic_write)
        if n < len(angles):
            p.nop(opnd=operand_word('bank0', 'bank1', bank0='single', bank1='single'),
                  spec=special_word(cordic='rotate'),
                  agen=agen_word(g0=(2, '+1'), g1=(0, '+1'), g2=(1, '+1')), wb=cordic_write)
    p.halt()

    case.load(p)
    result = case.run(p)
    case.check(result)
    case.read(REG_IRQ, 0x4, 0x4)

    engine = case.engine
    for n, value in enumerate(RECIP_INPUTS):
        assert engine.banks[1].word[4 + n] & MASK32 == (MASK32 // value if value else MASK32)
    results = iter(engine.arrays[0])
    for n, vector in enumerate(vectors):
        x, y = (v >> 4 for v in unpack(vector))
        i, q = unpack(next(results))
        error = (q / 16 - math.atan2(y, x) / math.pi * 2048 + 2048) % 4096 - 2048
        assert abs(error) <= 6, (n, error)
        if n < len(angles):
            i, q = unpack(next(results))
            turn = unpack(angles[n])[0] / 16 / 2048 * math.pi
            assert abs(i - 1647 * 16 * math.cos(turn)) < 0.01 * 1647 * 16
            assert abs(q - 1647 * 16 * math.sin(turn)) < 0.01 * 1647 * 16

    cordic_hold(case, rng)
    for part in range(len(SCALE_TARGETS) // (6 * SCALE_SETS)):
        lane_scaling(case, SCALE_TARGETS[6 * SCALE_SETS * part:6 * SCALE_SETS * (part + 1)])
    return case, result


# CORDIC starts far apart and close together, MAC traffic on buses X and Y
# in between, and full-scale inputs that saturate I and Q both ways
def cordic_hold(case, rng):
    full = 2047 * 16
    vectors = [cplx(full, full), cplx(-full, full), cplx(full, -full), cplx(-full, -full),
               cplx(full, 0), cplx(0, -full), cplx(-full, 0), cplx(0, full)]
    angles = [cplx(16 * n, 0) for n in (256, -256, 768, -768, 0, 1024, -1024, 2047,
                                         -2048, 512, -512, 1536, -1536, 128, 900, -1900)]
    for n in range(16):
        case.bank(0, 120 + n, pair(vectors[n % 8], rng.getrandbits(32)))
        case.bank(1, 120 + n, pair(angles[n], rng.getrandbits(32)))
    for n in range(100):
        case.bank(0, 140 + n, rng.getrandbits(64))
        case.bank(1, 240 + n, rng.getrandbits(64))
    case.generators(g0=dict(pointers=(120, 140)), g1=dict(pointers=(120, 240)), g2=dict(pointers=(200,)))

    rotate = dict(opnd=operand_word('bank0', 'bank1', bank0='single', bank1='single'),
                  spec=special_word(cordic='rotate'), agen=agen_word(g0=(0, '+1'), g1=(0, '+1')))
    vector = dict(opnd=operand_word('bank0', 'zero', bank0='single'),
                  spec=special_word(cordic='vector'), agen=agen_word(g0=(0, '+1'), g1=(0, '+1')))
    traffic = dict(mac=mac_word(0b111, clear=True, shift=14, round=True),
                   opnd=operand_word('bank0', 'bank1', bank0='single', bank1='single'),
                   agen=agen_word(g0=(1, '+1'), g1=(1, '+1')))
    keep = dict(wb=wb_word('bank1', 'cordic', 'lane0'), agen=agen_word(g0=(1, '+1'), g1=(1, '+1'), g2=(0, '+1')))
    keep['mac'], keep['opnd'] = traffic['mac'], traffic['opnd']

    p = Program()
    p.mode(0, 0)
    for gap in (12, 3, 1, 0, 2, 20, 1, 0):
        start = p.pc
        p.nop(**(rotate if (start & 1) else vector))
        for n in range(gap + 3):
            p.nop(**(keep if n in (2, gap + 2) else traffic))

    # starts in every cycle, each written in its own W by a write-back delay of 3
    p.mode(3, 0)
    for _ in range(8):
        p.nop(wb=keep['wb'], **dict(rotate, agen=agen_word(g0=(0, '+1'), g1=(0, '+1'), g2=(0, '+1'))))
    for _ in range(8):
        p.nop()
    p.halt()

    case.load(p)
    result = case.run(p)
    case.check(result)
    values = [unpack(case.engine.banks[number].word[word]) for _, number, word in result.written]
    for part in (0, 1):
        assert {-32768, 32767} <= {value[part] for value in values}
    return result


# ----------------------------------------------------------------------------
# CORDIC started in every cycle
# ----------------------------------------------------------------------------

# The core reset test pulses rst_n for one cycle while this kernel keeps a
# start in every CORDIC stage, and then runs the whole case again. The
# first write-back reads the result before any start and expects 0, so the
# case must follow an engine reset.
def cordic_starts():
    case = Case('cordic_starts')
    rng = random.Random(0xC0DC)
    for n in range(16):
        case.bank(0, n, pair(random_complex(rng, 30000), rng.getrandbits(32)))
        case.bank(1, n, pair(cplx(16 * rng.randint(-2048, 2047), rng.randint(-32768, 32767)),
                             rng.getrandbits(32)))
    case.generators(g0=dict(length=16), g1=dict(length=16), g2=dict(pointers=(32,)))

    operands = dict(opnd=operand_word('bank0', 'bank1', bank0='single', bank1='single'),
                    agen=agen_word(g0=(0, '+1'), g1=(0, '+1')))
    write = dict(wb=wb_word('bank0', 'cordic', 'cordic'), agen=agen_word(g2=(0, '+1')))
    p = Program()
    p.mode(0, 0)
    p.nop(**write)
    p.loop(0, 2047, 'vector')
    p.nop(spec=special_word(cordic='rotate'), **operands)
    p.label('vector')
    p.nop(spec=special_word(cordic='vector'), **operands)
    p.nop()
    p.nop()
    p.halt(**write)

    case.load(p)
    result = case.run(p)
    case.check(result)
    assert case.engine.banks[0].word[32] == 0 and case.engine.banks[0].word[33] & MASK32
    return case, result


# ----------------------------------------------------------------------------
# Lane shift, round and saturate
# ----------------------------------------------------------------------------

def scale_targets():
    rng = random.Random(0x5CA1E)
    targets = [0x7FF, 0x800, 0xFFF, 0x1000, 0x17FF, 0x3FFF, -1, -0x800, -0x801, -0xFFF,
               -0x1000, -0x1001, 0x7FFF, -0x8000, 0xFFFFF, -0xFFFFF]
    for shift in range(16):
        half = 1 << shift >> 1
        high = 32767 * (1 << shift) + half
        low = -32768 * (1 << shift) - half
        targets += [high - 1, high, low, low - 1]
        for _ in range(2):
            base = rng.randint(-32000, 32000) << shift
            targets += [base + half - 1, base + half]
    while len(targets) % (6 * SCALE_SETS):
        targets.append(rng.randint(-(1 << 30), 1 << 30))
    return targets


SCALE_SETS = 6


# Three slots build an accumulator of any value below 2^30 per lane and part:
# two products with 2^14 and one with 1. The scale slots then read it at
# every shift with and without rounding, lanes off.
def lane_scaling(case, targets):
    rng = random.Random(len(targets) + targets[0])
    pieces = []
    for target in targets:
        high = max(-65536, min(65534, target // 16384))
        rest = target - high * 16384
        assert -32768 <= rest <= 32767
        pieces.append((high // 2, high - high // 2, rest))

    sets = len(targets) // 6
    top = 6 * sets
    for s in range(sets):
        for step in range(3):
            values = [pieces[6 * s + n][step] for n in range(6)]
            lanes = [cplx(values[2 * l], values[2 * l + 1]) for l in range(3)]
            y = cplx(16384 if step < 2 else 1, 0)
            word = 2 * (3 * s + step)
            case.bank(0, top - word, pair(lanes[0], lanes[1]))
            case.bank(0, top - word + 1, pair(lanes[2], rng.getrandbits(32)))
            case.bank(1, word, pair(y, y))
            case.bank(1, word + 1, pair(y, rng.getrandbits(32)))
    case.generators(g0=dict(stride=2, pointers=(top,)),
                    g2=dict(pointers=(511,)),
                    g3=dict(base=10, length=7, pointers=(10, 13)),
                    g4=dict(base=40, length=20, stride=6, pointers=(41, 59)))

    operands = operand_word('bank0', 'bank1', bank0='double', bank1='double')
    build = agen_word(g0=(0, '-stride'), g1=(0, '+2'))
    p = Program()
    p.mode(0, 0)
    p.loop(0, sets - 1, 'set_end', agen=agen_word(g3=(0, '-1'), g4=(0, '-stride')))
    p.nop(mac=mac_word(0b111, clear=True), opnd=operands, agen=build)
    p.nop(mac=mac_word(0b111), opnd=operands, agen=build)
    p.nop(mac=mac_word(0b111), opnd=operands, agen=build)
    for shift in range(16):
        for rounding in (True, False):
            scale = mac_word(0, shift=shift, round=rounding)
            p.nop(mac=scale, wb=wb_word('bank0', 'lane0', 'lane1'), agen=agen_word(g2=(0, None)))
            p.nop(mac=scale, wb=wb_word('bank1', 'lane2', 'lane0'), agen=agen_word(g2=(0, '-1')))
    for _ in range(4):
        p.nop()
    p.label('set_end')
    p.nop(agen=agen_word(g3=(1, 'base'), g4=(1, '+stride')))
    p.halt()

    case.load(p)
    result = case.run(p)
    case.check(result)
    case.check_generators()
    return result


# ----------------------------------------------------------------------------
# Loop nests
# ----------------------------------------------------------------------------

def loops():
    case = Case('loops')
    case.array(0, 0, cplx(2, 0))
    case.array(0, 1, cplx(2, 0))
    case.generators(g2=dict(pointers=(0, 0, 0)))

    # each enabled lane adds exactly 1 per MAC: 0.5 times 2^-14, shifted by 15
    count = dict(opnd=operand_word('half', 'rfile', array0=True))
    clear = dict(opnd=operand_word('zero', 'zero'))

    def add(lanes):
        return mac_word(lanes, shift=15)

    def reset(lanes):
        return mac_word(lanes, clear=True, shift=15)

    p = Program()
    p.loop(0, 2, 'nest', mac=reset(0b11), **clear)
    p.loop(1, 1, 'nest')
    p.loop(2, 2, 'nest')
    p.loop(3, 1, 'nest')
    p.nop(mac=add(0b01), wb=wb_word('array1', array_source='lane0'), agen=agen_word(g2=(2, '+1')), **count)
    p.label('nest')
    p.nop(mac=add(0b10), wb=wb_word('bank0'), agen=agen_word(g2=(0, '+1')), **count)

    # bodies of one micro-instruction right after the LOOP
    p.loop(0, 4, p.pc + 1, mac=reset(0b11), **clear)
    p.nop(mac=add(0b01), wb=wb_word('bank1'), agen=agen_word(g2=(1, '+1')), **count)
    p.loop(1, 2, p.pc + 2, mac=reset(0b10), **clear)
    p.loop(2, 3, p.pc + 1, mac=add(0b10), **count)
    p.nop(mac=add(0b01), wb=wb_word('bank1'), agen=agen_word(g2=(1, '+1')), **count)
    p.loop(3, 0, p.pc + 1)
    p.nop(mac=add(0b01), wb=wb_word('bank1'), agen=agen_word(g2=(1, '+1')), **count)
    p.loop(2, 299, p.pc + 1, mac=reset(0b10), **clear)
    p.nop(mac=add(0b10), **count)
    p.halt(mac=mac_word(0, shift=15), wb=wb_word('bank1'), agen=agen_word(g2=(1, '+1')))

    case.load(p)
    result = case.run(p)
    case.check(result)

    upper_firmware(case)
    return case, result


# Kernels in the upper firmware macro: a loop whose body crosses from word
# 255 to 256, a start at 300 and a halt in the last word
def upper_firmware(case):
    count = dict(opnd=operand_word('half', 'rfile', array0=True))

    def add(lanes):
        return mac_word(lanes, shift=15)

    p = Program(origin=249)
    p.loop(0, 5, 'crossing', mac=mac_word(0b111, clear=True, shift=15), opnd=operand_word('zero', 'zero'))
    for n in range(9):
        lanes = (0b001, 0b010, 0b100, 0b011, 0b110, 0b101, 0b111, 0b001, 0b010)[n]
        p.nop(mac=add(lanes), **count)
    p.label('crossing')
    p.nop(mac=add(0b100), wb=wb_word('bank0', 'lane0', 'lane1', hold='lane2'), agen=agen_word(g2=(0, '+1')),
          **count)
    p.nop(wb=wb_word('bank1', 'hold', 'lane2'), agen=agen_word(g2=(0, '+1')))
    p.halt()
    case.generators(g2=dict(pointers=(100,)))
    case.load(p)
    result = case.run(p)
    case.check(result)
    assert p.pc > 256

    p = Program(origin=300)
    p.loop(0, 3, 'outer', mac=mac_word(0b111, clear=True, shift=15), opnd=operand_word('zero', 'zero'))
    p.loop(1, 2, 'inner', mac=add(0b001), **count)
    p.label('inner')
    p.nop(mac=add(0b010), **count)
    p.label('outer')
    p.nop(mac=add(0b100), wb=wb_word('bank0', 'lane0', 'lane1'), agen=agen_word(g2=(0, '+1')), **count)
    p.nop(wb=wb_word('array1', array_source='lane2'), agen=agen_word(g2=(0, '+1')))
    p.halt()
    case.load(p)
    result = case.run(p)
    case.check(result)

    p = Program(origin=505)
    for n in range(7):
        (p.halt if n == 6 else p.nop)(mac=mac_word(0b11, clear=n == 0, shift=15), wb=wb_word('bank1'),
                                     agen=agen_word(g2=(0, '+1')), **count)
    case.load(p)
    result = case.run(p)
    case.check(result)
    assert p.pc == 512


# ----------------------------------------------------------------------------
# Delay changes with entries in flight
# ----------------------------------------------------------------------------

def modes():
    case = Case('modes')
    rng = random.Random(0x3D)
    for word in range(64):
        case.bank(0, word, rng.getrandbits(64))
        case.bank(1, word, 0xDEAD0000DEAD0000 | word << 32 | word)
    case.generators()

    read = dict(opnd=operand_word('bank0', 'half', bank0='single'))
    copy = mac_word(0b11, clear=True, shift=14, round=True)
    negated = mac_word(0b11, clear=True, negate=True, shift=14, round=True)
    swapped = mac_word(0b11, clear=True, conjugate=True, shift=14, round=True)
    write = wb_word('bank1')

    def step(mac=copy, wb=write, **fields):
        return dict(mac=mac, wb=wb, agen=agen_word(g0=(0, '+1'), g2=(0, '+1' if wb else None)),
                    **dict(read, **fields))

    p = Program()
    for _ in range(3):
        p.nop(**step())

    # write-back delay up to 5: older entries keep their W
    p.mode(5, 0, **step())
    for _ in range(4):
        p.nop(**step())

    # down to 2 after three slots whose entries have nothing to lose
    p.nop(**step(wb=0))
    p.nop(**step(wb=0))
    p.mode(2, 0, **step(wb=0))
    for _ in range(3):
        p.nop(**step())

    # MAC delay up to 2: two slots get no MAC entry, so nothing writes their results
    p.nop(**step(wb=0))
    p.mode(2, 2, **step(wb=0))
    for n in range(5):
        p.nop(**step(mac=(copy, negated, swapped)[n % 3]))

    # both delays to 0 at once without waiting: the last entries of the slot before the
    # MODE are replaced, so its write is lost and its address stays as loaded
    p.mode(0, 0, **step(mac=0, wb=0))
    for _ in range(3):
        p.nop(**step())
    p.halt(**step(wb=0))

    case.load(p)
    result = case.run(p, allow_replace=True)
    case.check(result)
    case.replaced = [w for w in result.warnings if 'replaces' in w]
    return case, result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

SCALE_TARGETS = scale_targets()


def main():
    builders = [lambda: workload(3), lambda: matmul(3), ahb, stream_copy, stream,
                bankconflict, units, cordic_starts, loops, modes,
                lambda: matmul(1), lambda: matmul(2), lambda: workload(1), lambda: workload(2)]
    for build in builders:
        case, result = build()
        words = case.save()
        notes = ''
        if result.warnings:
            notes = '  (%d model notes)' % len(result.warnings)
        print('%-14s %6d words  halt at %6d  halted at %6d%s'
              % (case.name, words, result.halt_issue, result.cycles, notes))


if __name__ == '__main__':
    main()
