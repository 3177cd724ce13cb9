#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_powerdown.py  Short stream kernel for the power-down simulation
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases                                            # noqa: E402
from gen_cases import (Case, Program, mac_word, operand_word, stream_beats,  # noqa: E402
                       stream_word, wb_word)

BEATS = 96


# The copy kernel of stream_copy, shortened so that the gate-level run stays
# within a minute.
def powerdown_copy():
    case = Case('powerdown_copy')
    rng = random.Random(0xD0)
    beats = stream_beats(rng, BEATS)
    case.generators()

    copy = dict(pop=True, push=True, mac=mac_word(0b11, clear=True, shift=14, round=True),
                opnd=operand_word('stream', 'half'), wb=wb_word(None, 'lane0', 'lane1'))
    program = Program()
    program.loop(0, BEATS - 2, 'copy')
    program.label('copy')
    program.nop(**copy)
    program.nop(strm=stream_word(last=True), **copy)
    program.halt()

    case.load(program)
    result = case.run(program, beats, slack=4)
    case.check(result)
    assert [data for data, _ in result.outputs] == [data for data, _ in beats]
    return case


def main():
    gen_cases.COMMAND = 'python3 tests/cases/gen_powerdown.py'
    case = powerdown_copy()
    print('%s %d words' % (case.name, case.save()))


if __name__ == '__main__':
    main()
