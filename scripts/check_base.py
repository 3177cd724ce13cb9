#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_base.py  Base layers of a metal-only change against its start
# ----------------------------------------------------------------------------

import re
import sys


def fail(message):
    print('FAIL base: %s' % message)
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))
    section = re.search(r'\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        fail('%s has no COMPONENTS section' % path)
    count = int(section.group(1))
    cells = {}
    for statement in section.group(2).split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        found = re.match(r'- (\S+) (\S+)(.*)$', statement)
        if not found:
            fail('%s: unread component: %s' % (path, statement[:80]))
        name, master, rest = found.groups()
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', rest)
        if not place:
            fail('%s: %s is not placed' % (path, name))
        if name in cells:
            fail('%s: %s appears twice' % (path, name))
        cells[name] = (master,) + place.groups()
    if len(cells) != count:
        fail('%s: %d components read, %d declared' % (path, len(cells), count))
    return cells


def main():
    if len(sys.argv) != 3:
        fail('usage: check_base.py START_DEF FINAL_DEF')
    start = components(sys.argv[1])
    final = components(sys.argv[2])

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = {'master': [], 'status': [], 'place': [], 'orientation': []}
    for name in sorted(set(start) & set(final)):
        before, after = start[name], final[name]
        if before[0] != after[0]:
            changed['master'].append('%s %s -> %s' % (name, before[0], after[0]))
        if before[1] != after[1]:
            changed['status'].append('%s %s -> %s' % (name, before[1], after[1]))
        if before[2:4] != after[2:4]:
            changed['place'].append('%s (%s %s) -> (%s %s)' % ((name,) + before[2:4] + after[2:4]))
        if before[4] != after[4]:
            changed['orientation'].append('%s %s -> %s' % (name, before[4], after[4]))

    print('base: %d cells at the start, %d in the final layout' % (len(start), len(final)))
    problems = 0
    for label, names in (('added', added), ('removed', removed)):
        print('base: %d cells %s' % (len(names), label))
        for name in names[:10]:
            print('    %s' % name)
        problems += len(names)
    for label, lines in changed.items():
        print('base: %d cells with another %s' % (len(lines), label))
        for line in lines[:10]:
            print('    %s' % line)
        problems += len(lines)
    if problems:
        fail('%d differences from the start' % problems)
    print('base: every cell keeps its master, status, place and orientation: pass')


main()
