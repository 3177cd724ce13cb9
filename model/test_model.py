#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from yaqui_asm import *                                    # noqa: E402,F403
from yaqui_model import (Bank, Engine, FirmwareError, Generator, cordic,   # noqa: E402
                         product, reciprocal, scale, unpack)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def engine_with(program, lanes=2, banks=None, arrays=None, generators=None):
    engine = Engine(lanes)
    for n, word in enumerate(program.firmware()):
        engine.firmware[program.origin + n] = word
    for table, entries in enumerate(program.tables):
        for index, word in enumerate(entries):
            engine.tables[table][index] = word
    for (bank, word), value in (banks or {}).items():
        engine.banks[bank].word[word] = value
    for (array, word), value in (arrays or {}).items():
        engine.arrays[array][word] = value
    for (g, register), value in (generators or {}).items():
        engine.load_generator(g, register, value)
    engine.start_pc = program.origin
    return engine


def rejected(engine, **options):
    try:
        engine.run(**options)
    except FirmwareError as error:
        return str(error)
    return None


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

@check
def complex_product():
    x, y = cplx(3, 4), cplx(5, -2)
    assert product(x, y, False) == (3 * 5 - 4 * -2, 3 * -2 + 4 * 5) == (23, 14)
    assert product(x, y, True) == (3 * 5 + 4 * -2, 4 * 5 - 3 * -2) == (7, 26)
    assert product(cplx(-32768, -32768), cplx(-32768, -32768), True) == (2 ** 31, 0)


@check
def shift_round_saturate():
    assert scale(3, 1, True) == 2
    assert scale(3, 1, False) == 1
    assert scale((-3) & (2 ** 40 - 1), 1, True) == -1
    assert scale((-5) & (2 ** 40 - 1), 1, False) == -3
    assert scale(2 ** 30, 15, True) == 32767
    assert scale((-2 ** 30) & (2 ** 40 - 1), 15, True) == -32768
    assert scale(5, 0, True) == 5
    assert scale(2 ** 39, 15, False) == -32768


@check
def mac_kernel_timing_and_wrap():
    # clear then accumulate 0.5 x 0.5 on lane 0, -0.5 x 0.5 on lane 1 by negation
    p = Program()
    half = operand_word('half', 'half')
    p.nop(mac=mac_word(0b11, clear=True, shift=15, round=True), opnd=half)
    p.nop(mac=mac_word(0b01, shift=15, round=True), opnd=half)
    p.halt(mac=mac_word(0b10, negate=True, shift=15, round=True), opnd=half,
           wb=wb_word('bank0'), agen=agen_word(g2=(0, '+1')))
    engine = engine_with(p)
    result = engine.run()
    word = engine.banks[0].word[0]
    # lane 0: 2 x 0.25 = 0.5 -> 0x4000; lane 1: 0.25 - 0.25 = 0
    assert unpack(word) == (0x4000, 0) and unpack(word >> 32) == (0, 0)
    assert result.macs == 4 and result.first_mac == 2 + 3 and result.last_mac == 4 + 3
    assert result.last_write == 4 + 5
    assert result.cycles == 4 + 24


@check
def lane_count_one():
    p = Program()
    p.halt(mac=mac_word(0b111, clear=True, shift=14), opnd=operand_word('half', 'half'),
           wb=wb_word('bank0'), agen=agen_word(g2=(0, '+1')))
    engine = engine_with(p, lanes=1)
    result = engine.run()
    # 0.5 x 0.5 shifted by 14 is 0.5; lanes 1 and 2 are not built
    assert engine.banks[0].word[0] == 0x4000, hex(engine.banks[0].word[0])
    assert result.macs == 1


# ----------------------------------------------------------------------------
# CORDIC and reciprocal
# ----------------------------------------------------------------------------

@check
def cordic_rotate_every_quadrant():
    # 12-bit tolerance: within 6 angle steps of 2048/pi and 1 % of the scaled radius
    gain = 1.6468
    for degrees in range(-179, 180, 7):
        for start in (0, 60, 150, -100):
            angle = int(round(degrees / 180 * 2048))
            x = int(1000 * math.cos(math.radians(start)))
            y = int(1000 * math.sin(math.radians(start)))
            i, q = unpack(cordic(cplx(x * 16, y * 16), cplx(angle * 16, 0), vector=False))
            expected = math.atan2(y, x) + angle / 2048 * math.pi
            error = (math.atan2(q, i) - expected + math.pi) % (2 * math.pi) - math.pi
            assert abs(error) <= 6 * math.pi / 2048, (degrees, start, i, q)
            assert abs(math.hypot(i, q) / 16 - gain * math.hypot(x, y)) < 0.01 * gain * 1000, (degrees, start)


@check
def cordic_vector_every_quadrant():
    for degrees in range(-178, 180, 11):
        x = int(900 * math.cos(math.radians(degrees)))
        y = int(900 * math.sin(math.radians(degrees)))
        out = cordic(cplx(x * 16, y * 16), 0, vector=True)
        i, q = unpack(out)
        expected = math.atan2(y, x) / math.pi * 2048
        error = (q / 16 - expected + 2048) % 4096 - 2048
        assert abs(error) <= 3, (degrees, q / 16, expected)
        assert abs(i / 16 - 1.6468 * math.hypot(x, y)) < 6, (degrees, i)


@check
def cordic_saturates():
    i, q = unpack(cordic(cplx(32767, 32767), 0, vector=True))
    assert i == 32767 and abs(q / 16 - 512) <= 2


@check
def reciprocal_values():
    assert reciprocal(0) == 0xFFFFFFFF
    assert reciprocal(1) == 0xFFFFFFFF
    assert reciprocal(2) == 0x7FFFFFFF
    assert reciprocal(3) == 0x55555555
    assert reciprocal(0xFFFFFFFF) == 1
    assert reciprocal(0x80000000) == 1
    assert reciprocal(0x10000) == 0xFFFF


@check
def reciprocal_back_to_back():
    p = Program()
    source = operand_word('bank0', 'zero', bank0='single')
    p.nop(recip=True, opnd=source, agen=agen_word(g0=(0, '+1')))
    p.nop(recip=True, opnd=source, agen=agen_word(g0=(0, '+1')))
    p.nop(wb=wb_word('bank1', 'recip', 'recip'), agen=agen_word(g2=(0, '+1')))
    for _ in range(13):
        p.nop()
    p.halt(wb=wb_word('bank1', 'recip', 'recip'), agen=agen_word(g2=(0, '+1')))
    engine = engine_with(p, banks={(0, 0): 3, (0, 1): 7})
    result = engine.run()
    first, second = result.issued[0], result.issued[1]
    assert second.issue - first.issue == 20
    assert engine.banks[1].word[0] == 0x55555555 * 0x100000001
    assert engine.banks[1].word[1] == (0xFFFFFFFF // 7) * 0x100000001


# ----------------------------------------------------------------------------
# Compare-select
# ----------------------------------------------------------------------------

@check
def compare_select_operations():
    values = [cplx(3, -4), cplx(-1, 1), cplx(7, 0), cplx(-7, 0), cplx(0, 5), cplx(0, -9), cplx(2, 2)]
    expected = {'max_mag': (cplx(0, -9), 5), 'min_mag': (cplx(-1, 1), 1),
                'max_word': (cplx(0, 5), 4), 'min_word': (cplx(0, -9), 5)}
    for operation, (value, index) in expected.items():
        p = Program()
        for n in range(len(values)):
            p.nop(opnd=operand_word('bank0', 'zero', bank0='single'),
                  spec=special_word(cmp=operation, cmp_clear=n == 0), agen=agen_word(g0=(0, '+1')))
        p.halt(wb=wb_word('bank1', 'cmp_value', 'cmp_index'), agen=agen_word(g2=(0, '+1')))
        banks = {(0, n): v for n, v in enumerate(values)}
        engine = engine_with(p, banks=banks)
        engine.run()
        assert engine.banks[1].word[0] == pair(value, index), operation


@check
def compare_select_keeps_first_of_ties():
    values = [cplx(1, 1), cplx(5, 0), cplx(0, 5), cplx(-5, 0)]
    p = Program()
    for n in range(4):
        p.nop(opnd=operand_word('bank0', 'zero', bank0='single'),
              spec=special_word(cmp='max_mag', cmp_clear=n == 0), agen=agen_word(g0=(0, '+1')))
    p.halt(wb=wb_word('bank1', 'cmp_value', 'cmp_index'), agen=agen_word(g2=(0, '+1')))
    engine = engine_with(p, banks={(0, n): v for n, v in enumerate(values)})
    engine.run()
    assert engine.banks[1].word[0] == pair(cplx(5, 0), 1)


# ----------------------------------------------------------------------------
# Address generators
# ----------------------------------------------------------------------------

@check
def modulo_pointers():
    gen = Generator()
    gen.base, gen.length, gen.stride = 16, 8, 3
    gen.pointer[0] = 16
    errors = []
    seen = [gen.step(0, u, errors, 'test') for u in (1, 1, 3, 3, 5, 5, 6, 4, 4, 7, 2)]
    # 16 +1 17 +1 18 +4 22 +4 26->18 +3 21 +3 24->16 -3 13->21 -1 20 -1 19 base 16
    assert seen == [16, 17, 18, 22, 18, 21, 16, 21, 20, 19, 16], seen
    assert gen.pointer[0] == 18 and not errors


@check
def generator_length_zero_is_512():
    gen = Generator()
    errors = []
    gen.pointer[1] = 511
    assert gen.step(1, 1, errors, 'test') == 511 and gen.pointer[1] == 0
    assert gen.step(1, 4, errors, 'test') == 0 and gen.pointer[1] == 511
    assert not errors


@check
def generator_step_too_large():
    gen = Generator()
    gen.base, gen.length = 0, 2
    errors = []
    gen.step(0, 3, errors, 'test')
    assert errors


# ----------------------------------------------------------------------------
# Write buffer
# ----------------------------------------------------------------------------

@check
def buffer_in_order_and_forwarding():
    bank = Bank()
    bank.word[4], bank.word[8], bank.word[9] = 0x100, 0x800, 0x900
    assert bank.read(8) == 0x800
    assert not bank.cycle({0}, (4, 0xA))           # read 8, A buffered
    assert bank.word[4] == 0x100 and bank.buffer == [[4, 0xA]]
    assert bank.read(4) == 0xA
    assert not bank.cycle({1}, (4, 0xB))           # read 9, A retires, B queues
    assert bank.word[4] == 0xA and bank.buffer == [[4, 0xB]]
    assert bank.read(4) == 0xB
    assert not bank.cycle({0}, None)               # read 4, B forwarded
    assert not bank.cycle(set(), None)
    assert bank.word[4] == 0xB and bank.buffer == []


@check
def buffer_free_macro_writes_at_once():
    bank = Bank()
    assert not bank.cycle({1}, (6, 0xC))
    assert bank.word[6] == 0xC and bank.buffer == []


@check
def buffer_drop_on_third_write():
    bank = Bank()
    assert not bank.cycle({0, 1}, (10, 1))
    assert not bank.cycle({0, 1}, (11, 2))
    assert bank.cycle({0, 1}, (12, 3))
    assert bank.dropped == 1
    bank.cycle(set(), None)
    bank.cycle(set(), None)
    assert bank.word[10] == 1 and bank.word[11] == 2 and bank.word[12] is None


@check
def same_edge_read_returns_old_word():
    # bank 0 word 0 written at W = 7 by the first slot, read at X = 7 and X = 8
    p = Program()
    p.nop(mac=mac_word(0b11, clear=True, shift=14), opnd=operand_word('half', 'half'),
          wb=wb_word('bank0'), agen=agen_word(g2=(0, '+1')))
    for _ in range(4):
        p.nop()
    p.nop(opnd=operand_word('bank0', 'zero', bank0='single'))
    p.halt()
    engine = engine_with(p, banks={(0, 0): 0x1234})
    assert 'rule of 3.3' in rejected(engine)


# ----------------------------------------------------------------------------
# Sequencing
# ----------------------------------------------------------------------------

def issued_pcs(program):
    engine = engine_with(program)
    return [m.pc for m in engine.run().issued]


@check
def four_loops_on_one_instruction():
    p = Program()
    p.loop(0, 1, 5)
    p.loop(1, 1, 5)
    p.loop(2, 0, 5)
    p.loop(3, 2, 5)
    p.nop()
    p.nop()
    p.halt()
    pcs = issued_pcs(p)
    # level 3 body (4, 5) three times per pass; levels 2, 1, 0 give 1 x 2 x 2 passes
    assert pcs.count(5) == 3 * 1 * 2 * 2
    assert pcs.count(3) == 4 and pcs.count(2) == 4 and pcs.count(1) == 2 and pcs.count(0) == 1
    # level 1 restarts at 2, so the LOOP of level 2 sets up again
    assert pcs[:10] == [0, 1, 2, 3, 4, 5, 4, 5, 4, 5] and pcs[10] == 2 and pcs[-1] == 6


@check
def loop_body_right_after_setup():
    p = Program()
    p.loop(0, 3, 1)
    p.nop()
    p.loop(1, 0, 3)
    p.nop()
    p.halt()
    assert issued_pcs(p) == [0, 1, 1, 1, 1, 2, 3, 4]


@check
def loop_end_not_after_loop():
    p = Program()
    p.loop(0, 1, 0)
    p.halt()
    assert 'not after the LOOP' in rejected(engine_with(p))


@check
def unused_bits_rejected():
    p = Program()
    p.halt()
    engine = engine_with(p)
    engine.firmware[0] |= 1 << 36
    assert 'bit 36' in rejected(engine)


# ----------------------------------------------------------------------------
# Delays and stall independence
# ----------------------------------------------------------------------------

@check
def write_back_delay_reads_later_slot():
    # slot t writes with delay 2 the lane result of slot t+2
    p = Program()
    read = operand_word('bank0', 'half', bank0='single')
    copy = mac_word(0b11, clear=True, shift=14, round=True)
    p.mode(2, 0)
    p.nop(mac=copy, opnd=read, agen=agen_word(g0=(0, '+1'), g2=(0, '+1')), wb=wb_word('bank1'))
    p.nop(mac=copy, opnd=read, agen=agen_word(g0=(0, '+1')))
    p.nop(mac=copy, opnd=read, agen=agen_word(g0=(0, '+1')))
    p.halt()
    engine = engine_with(p, banks={(0, 0): 0x11, (0, 1): 0x22, (0, 2): 0x33})
    result = engine.run()
    assert engine.banks[1].word[0] == 0x33 and result.last_write == 3 + 5 + 2


@check
def mac_delay_applies_to_later_operands():
    p = Program()
    read = operand_word('bank0', 'half', bank0='single')
    p.mode(0, 1)
    p.nop(mac=mac_word(0b11, clear=True, negate=True, shift=14), opnd=read, agen=agen_word(g0=(0, '+1')))
    p.nop(opnd=read, agen=agen_word(g0=(0, '+1')), wb=wb_word('bank1'), )
    p.halt()
    engine = engine_with(p, banks={(0, 0): cplx(5, 6), (0, 1): cplx(100, -7)})
    engine.run()
    assert engine.banks[1].word[0] == cplx(-100, 7)


@check
def delayed_write_across_pop_rejected():
    p = Program()
    p.mode(4, 0)
    p.loop(0, 7, 2)
    p.nop(pop=True, mac=mac_word(0b11, clear=True, shift=14), opnd=operand_word('stream', 'half'),
          wb=wb_word('bank0'), agen=agen_word(g2=(0, '+1')))
    p.halt()
    beats = [(n, 0) for n in range(8)]
    assert 'can stall' in rejected(engine_with(p), beats=beats)


@check
def replaced_entry_is_lost():
    p = Program()
    copy = mac_word(0b11, clear=True, shift=14)
    read = operand_word('bank0', 'half', bank0='single')
    write = wb_word('bank1')
    p.mode(3, 0)
    p.nop(mac=copy, opnd=read, wb=write, agen=agen_word(g0=(0, '+1'), g2=(0, '+1')))
    p.mode(0, 0, mac=copy, opnd=read, agen=agen_word(g0=(0, '+1')))
    p.nop(mac=copy, opnd=read, agen=agen_word(g0=(0, '+1')))
    p.nop(mac=copy, opnd=read, wb=write, agen=agen_word(g0=(0, '+1'), g2=(0, '+1')))
    p.halt()
    banks = {(0, n): 0x10 + n for n in range(4)}
    banks[(1, 0)] = banks[(1, 1)] = 0xEE
    assert 'replaces' in rejected(engine_with(p, banks=banks))
    engine = engine_with(p, banks=banks)
    engine.run(allow_replace=True)
    # the first write (delay 3, lands at slot 4) is replaced by the slot-4 write
    assert engine.banks[1].word[0] == 0xEE and engine.banks[1].word[1] == 0x13


@check
def unit_read_across_stall_rejected():
    # the write-back lands before the result, but a stall at the pop would delay it past
    p = Program()
    p.nop(recip=True, opnd=operand_word('bank0', 'zero', bank0='single'))
    p.nop(pop=True)
    p.mode(7, 0)
    p.nop(wb=wb_word('bank1', 'recip', 'recip'))
    p.halt()
    engine = engine_with(p, banks={(0, 0): 5})
    assert rejected(engine, beats=[(0, 0)]) is not None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print('FAIL %s' % function.__name__)
            traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
