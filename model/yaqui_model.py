# ----------------------------------------------------------------------------
# yaqui_model.py  Instruction-accurate reference model of the engine
# ----------------------------------------------------------------------------


MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
CORDIC_TABLE = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0)

LATENCY_CMPSEL = 2
LATENCY_CORDIC = 7
LATENCY_RECIP  = 18
HALT_TO_HALTED = 24


class FirmwareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def product(x, y, conjugate):
    xi, xq = unpack(x)
    yi, yq = unpack(y)
    if conjugate:
        return xi * yi + xq * yq, xq * yi - xi * yq
    return xi * yi - xq * yq, xi * yq + xq * yi


def scale(acc, shift, rounding):
    value = signed(acc, 40)
    if rounding and shift > 0:
        value += 1 << (shift - 1)
    return sat16(value >> shift)


def cordic(x_word, y_word, vector):
    x = signed(x_word >> 4, 12)
    y = signed(x_word >> 20, 12)
    if vector:
        if x < 0:
            x, y, z = -x, -y, 2048
        else:
            z = 0
    else:
        a = signed(y_word >> 4, 12)
        if (a >> 11 & 1) != (a >> 10 & 1):
            x, y = -x, -y
            z = signed(a ^ 0x800, 12)
        else:
            z = a
    for i, step in enumerate(CORDIC_TABLE):
        direction = (y < 0) if vector else (z >= 0)
        if direction:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x, y, z = signed(x, 14), signed(y, 14), signed(z, 13)
    if vector:
        return pack(sat16(16 * x), 16 * signed(z, 12))
    return pack(sat16(16 * x), sat16(16 * y))


def reciprocal(value):
    value &= MASK32
    return MASK32 if value == 0 else MASK32 // value


def magnitude(word):
    i, q = unpack(word)
    return abs(i) + abs(q)


def better(operation, candidate, best):
    if operation == 0:
        return magnitude(candidate) > magnitude(best)
    if operation == 1:
        return magnitude(candidate) < magnitude(best)
    if operation == 2:
        return signed(candidate, 32) > signed(best, 32)
    return signed(candidate, 32) < signed(best, 32)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Decoded micro-instruction
# ----------------------------------------------------------------------------

class Micro:
    def __init__(self, pc, word):
        self.pc = pc
        self.word = word
        self.op = field(word, 61, 3)
        self.pop = field(word, 60, 1)
        self.push = field(word, 59, 1)
        self.recip = field(word, 58, 1)
        self.index = dict(mac=field(word, 0, 6), opnd=field(word, 6, 6),
                          agen=field(word, 12, 6), wb=field(word, 18, 6),
                          spec=field(word, 24, 6), strm=field(word, 30, 6))
        problems = []
        if field(word, 36, 1):
            problems.append('bit 36 set')
        if self.op >= 4:
            self.end = field(word, 49, 9)
            self.count = field(word, 37, 12)
            if self.end <= pc:
                problems.append('loop end %d not after the LOOP' % self.end)
        elif self.op == 1:
            self.wbdly = field(word, 55, 3)
            self.macdly = field(word, 53, 2)
            if field(word, 37, 16):
                problems.append('MODE with unused bits set')
        elif field(word, 37, 21):
            problems.append('unused sequencing bits set')
        self.problems = problems

    @property
    def stall_point(self):
        # a beat, an output FIFO slot or the reciprocal unit can hold this one in P
        return bool(self.pop or self.push or self.recip)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Generator:
    def __init__(self):
        self.base = 0
        self.length = 0
        self.stride = 0
        self.pointer = [0, 0, 0, 0]

    def span(self):
        return self.length or 512

    def step(self, select, update, errors, where):
        p = self.pointer[select]
        span = self.span()
        if not self.base <= p < self.base + span:
            errors.append('%s: pointer %d outside [%d, %d)' % (where, p, self.base, self.base + span))
        if update == 7:
            self.pointer[select] = self.base
            return p
        delta = {0: 0, 1: 1, 2: 2, 3: 4, 4: -1, 5: self.stride, 6: -self.stride}[update]
        if update and abs(delta) >= span:
            errors.append('%s: step %d not below length %d' % (where, abs(delta), span))
        q = p + delta
        if q >= self.base + span:
            q -= span
        elif q < self.base:
            q += span
        self.pointer[select] = q & 0x1FF
        return p


class Bank:
    def __init__(self):
        self.word = [None] * 512
        self.buffer = []          # [word address, data], oldest first
        self.dropped = 0

    def read(self, address):
        value = self.word[address]
        for entry_address, data in self.buffer:
            if entry_address == address:
                value = data
        return value

    def cycle(self, macros_read, write):
        # one retirement per macro without a read
        retired = set()
        for macro in (0, 1):
            if macro in macros_read:
                continue
            for n, (address, data) in enumerate(self.buffer):
                if address & 1 == macro:
                    self.word[address] = data
                    del self.buffer[n]
                    retired.add(macro)
                    break
        if write is None:
            return False
        address, data = write
        macro = address & 1
        waiting = any(a & 1 == macro for a, _ in self.buffer)
        if macro not in macros_read and macro not in retired and not waiting:
            self.word[address] = data
            return False
        if len(self.buffer) >= 2:
            self.dropped = 1
            return True
        self.buffer.append([address, data])
        return False

    def drain(self):
        for address, data in self.buffer:
            self.word[address] = data
        self.buffer = []


class RunResult:
    pass


class Engine:
    def __init__(self, lanes=2):
        assert 1 <= lanes <= 3
        self.lanes = lanes
        self.firmware = [None] * 512
        self.tables = [[None] * 64 for _ in range(6)]
        self.banks = [Bank(), Bank()]
        self.arrays = [[None] * 32, [None] * 32]
        self.generators = [Generator() for _ in range(5)]
        self.start_pc = 0
        self.reset()

    def reset(self):
        self.acc = [[[0, 0], [0, 0]] for _ in range(3)]
        self.lane_result = [0, 0, 0]
        self.cordic_result = 0
        self.recip_result = 0
        self.cmp_value = 0
        self.cmp_index = 0
        self.cmp_count = 0
        self.hold = None
        self.wbdly = 0
        self.macdly = 0
        self.irq_event = 0
        self.last_tlast = 0
        for bank in self.banks:
            bank.dropped = 0

    # ------------------------------------------------------------------------
    # Loading
    # ------------------------------------------------------------------------

    def load_generator(self, g, register, value):
        gen = self.generators[g]
        if register == 0:
            gen.base = value & 0x1FF
            gen.length = (value >> 16) & 0x1FF
        elif register == 1:
            gen.stride = value & 0x1FF
        elif register == 2:
            gen.pointer[0] = value & 0x1FF
            gen.pointer[1] = (value >> 16) & 0x1FF
        else:
            gen.pointer[2] = value & 0x1FF
            gen.pointer[3] = (value >> 16) & 0x1FF

    def generator_register(self, g, register):
        gen = self.generators[g]
        return (gen.base | gen.length << 16, gen.stride,
                gen.pointer[0] | gen.pointer[1] << 16,
                gen.pointer[2] | gen.pointer[3] << 16)[register]

    def table(self, number, index, where):
        word = self.tables[number][index]
        if word is None:
            raise FirmwareError('%s: profile table %d entry %d not loaded' % (where, number, index))
        return word

    # ------------------------------------------------------------------------
    # Sequencing: issue order and issue cycles
    # ------------------------------------------------------------------------

    def schedule(self, beats, max_cycles):
        issued = []
        levels = [None] * 4
        pc = self.start_pc
        cycle = 1                 # P of the first micro-instruction
        recip_free = 0            # first P cycle in which a recip may issue
        popped = 0
        errors = []
        while True:
            if cycle > max_cycles:
                raise FirmwareError('no HALT within %d cycles' % max_cycles)
            word = self.firmware[pc]
            if word is None:
                raise FirmwareError('firmware word %d not loaded' % pc)
            micro = Micro(pc, word)
            for problem in micro.problems:
                errors.append('pc %d: %s' % (pc, problem))
            if micro.recip and cycle < recip_free:
                cycle += 1
                continue
            if micro.pop:
                if popped >= len(beats):
                    raise FirmwareError('pc %d pops beat %d, only %d supplied' % (pc, popped, len(beats)))
                micro.beat = beats[popped]
                popped += 1
            micro.issue = cycle + 1
            micro.number = len(issued)
            micro.wbdly_used = self.wbdly
            micro.macdly_used = self.macdly
            issued.append(micro)
            if micro.recip:
                recip_free = micro.issue + 19

            if micro.op == 1:
                self.wbdly = micro.wbdly
                self.macdly = micro.macdly
            elif micro.op >= 4:
                level = micro.op - 4
                levels[level] = dict(start=pc + 1, end=micro.end, count=micro.count,
                                     remaining=micro.count)
                for outer in range(level):
                    if levels[outer] and not levels[outer]['start'] <= pc < micro.end <= levels[outer]['end']:
                        errors.append('pc %d: loop level %d not nested in level %d' % (pc, level, outer))
            if micro.op == 2:
                break

            ending = [n for n in (3, 2, 1, 0) if levels[n] and levels[n]['end'] == pc]
            next_pc = pc + 1
            for n in ending:
                if levels[n]['remaining']:
                    levels[n]['remaining'] -= 1
                    next_pc = levels[n]['start']
                    for inner in ending:
                        if inner > n:
                            levels[inner] = None
                    break
            else:
                for n in ending:
                    levels[n] = None
            if next_pc > 511:
                raise FirmwareError('PC runs past the firmware memory')
            pc = next_pc
            cycle += 1
        return issued, popped, errors

    # ------------------------------------------------------------------------
    # Execution on the schedule
    # ------------------------------------------------------------------------

    def run(self, beats=(), allow_replace=False, max_cycles=200000):
        """Run from START_PC to HALT. beats: list of (data64, last)."""
        self.irq_event = 0
        for bank in self.banks:
            bank.dropped_now = 0
        issued, popped, errors = self.schedule(list(beats), max_cycles)
        warnings = []
        slot = {m.issue: m for m in issued}
        halt = issued[-1]
        end_cycle = halt.issue + HALT_TO_HALTED

        # stall points by issue number
        stall_after = [None] * len(issued)
        next_stall = None
        for m in reversed(issued):
            stall_after[m.number] = next_stall
            if m.stall_point:
                next_stall = m
        stalls_before = [0]
        for m in issued:
            stalls_before.append(stalls_before[-1] + int(m.stall_point))

        def rigid(j, k):
            lo, hi = min(j, k), max(j, k)
            return stalls_before[hi + 1] - stalls_before[lo + 1] == 0

        # delay lines
        mac_line = {}
        wb_line = {}
        for m in issued:
            where = 'pc %d (issue %d)' % (m.pc, m.issue)
            for line, delay, name in ((mac_line, m.macdly_used, 'MAC'), (wb_line, m.wbdly_used, 'write-back')):
                land = m.issue + delay
                following = stall_after[m.number]
                acts = self.entry_acts(m, name)
                if acts and delay and following is not None and following.issue <= land:
                    errors.append('%s: %s delay %d spans pc %d, which can stall' % (where, name, delay, following.pc))
                older = line.get(land)
                if older is not None and self.entry_acts(older, name):
                    text = '%s: %s entry replaces the one of pc %d (issue %d)' % (where, name, older.pc, older.issue)
                    if allow_replace and rigid(older.number, m.number):
                        warnings.append(text)
                    else:
                        errors.append(text)
                line[land] = m

        # per-cycle state
        bank_data = {}            # slot -> (bank0 slots, bank1 slots)
        array_request = {}        # slot -> (array0 address or None, array1 address or None)
        wb_address = {}
        operands = {}             # slot -> dict
        pending_writes = {}       # location -> [(W cycle, writer number)]
        hold_events = []
        unit_events = {'cordic': [], 'recip': [], 'cmp': []}
        unit_reads = []
        outputs = []
        push_order = []
        written = set()
        macs = 0
        first_mac = last_mac = last_write = None

        def where_of(m):
            return 'pc %d (issue %d)' % (m.pc, m.issue)

        def note_write(location, w, m):
            entries = pending_writes.setdefault(location, [])
            for w_old, j in entries:
                if j < m.number and w_old >= w and not rigid(j, m.number):
                    errors.append('%s: write to %s can overtake the one of issue number %d' % (where_of(m), location, j))
            entries.append((w, m.number))

        def check_read(location, m, seen_by):
            for w, j in pending_writes.get(location, ()):
                if j < m.number and w > seen_by:
                    errors.append('%s: reads %s before the write at cycle %d lands (rule of 3.3)' % (where_of(m), location, w))

        for cycle in range(2, end_cycle + 1):
            updates = {}
            bank_write = [None, None]
            array_write = [None, None]

            # W: write-back entry that emerged at X five cycles ago
            entry = wb_line.get(cycle - 5)
            if entry is not None:
                m = entry
                wb = self.table(3, m.index['wb'], where_of(m))
                sources = self.sources()
                dest = field(wb, 0, 3)
                used = {field(wb, 3, 3), field(wb, 6, 3)} if dest in (1, 2) or m.push else set()
                if dest in (3, 4):
                    used.add(field(wb, 9, 3))
                if field(wb, 12, 1):
                    used.add(field(wb, 13, 3))
                for code in used:
                    name = {3: 'cordic', 4: 'recip', 5: 'cmp', 6: 'cmp', 7: 'hold'}.get(code)
                    if name:
                        unit_reads.append((name, cycle, m))
                low = sources[field(wb, 3, 3)]
                high = sources[field(wb, 6, 3)]
                data = None if low is None or high is None else low | high << 32
                address = wb_address[m.number]
                if dest in (1, 2):
                    bank_write[dest - 1] = (address, data)
                    written.add(('bank', dest - 1, address))
                elif dest in (3, 4):
                    array_write[dest - 3] = (address & 31, sources[field(wb, 9, 3)])
                    written.add(('array', dest - 3, address & 31))
                if field(wb, 12, 1):
                    updates['hold'] = sources[field(wb, 13, 3)]
                    hold_events.append((cycle, m.number))
                if m.push:
                    strm = self.table(5, m.index['strm'], where_of(m))
                    outputs.append((data, field(strm, 0, 1)))
                    push_order.append(m)
                if dest in (1, 2, 3, 4) or m.push:
                    last_write = cycle

            # X: pointers, read addresses, pop, index delay lines
            m = slot.get(cycle)
            if m is not None:
                opnd = self.table(1, m.index['opnd'], where_of(m))
                agen = self.table(2, m.index['agen'], where_of(m))
                addresses = []
                for g, gen in enumerate(self.generators):
                    bits = field(agen, 5 * g, 5)
                    addresses.append(gen.step(bits & 3, bits >> 2, errors, where_of(m) + ' generator %d' % g))
                wb_address[m.number] = addresses[2]
                wb = self.table(3, m.index['wb'], where_of(m))
                dest = field(wb, 0, 3)
                w = m.issue + 5 + m.wbdly_used
                if wb_line.get(m.issue + m.wbdly_used) is m:
                    if dest in (1, 2):
                        note_write(('bank', dest - 1, addresses[2]), w, m)
                    elif dest in (3, 4):
                        note_write(('array', dest - 3, addresses[2] & 31), w, m)
                reads = []
                for b in (0, 1):
                    single, double = field(opnd, 2 * b, 1), field(opnd, 2 * b + 1, 1)
                    if single or double:
                        a = addresses[b]
                        words = [a & ~1, a | 1] if double else [a]
                        for word in words:
                            check_read(('bank', b, word), m, cycle - 1)
                        reads.append((b, words, bool(double)))
                m.bank_reads = reads
                array_request[cycle] = (addresses[3] & 31 if field(opnd, 4, 1) else None,
                                        addresses[4] & 31 if field(opnd, 5, 1) else None)
                for r in (0, 1):
                    a = array_request[cycle][r]
                    if a is not None:
                        for word in (a, (a + 1) & 31):
                            check_read(('array', r, word), m, cycle)

            # banks: read at X, retire, then the write at W
            slots = {}
            for b, bank in enumerate(self.banks):
                reads = [r for r in (m.bank_reads if m is not None else ()) if r[0] == b]
                macros = set()
                values = [0, 0, 0, 0]
                for _, words, double in reads:
                    data = [bank.read(word) for word in words]
                    macros.update(word & 1 for word in words)
                    for word, value in zip(words, data):
                        if value is None:
                            warnings.append('%s: bank %d word %d read before it was loaded' % (where_of(m), b, word))
                    halves = []
                    for value in data:
                        halves += [None, None] if value is None else [value & MASK32, value >> 32]
                    values = halves + [0, 0] if not double else halves
                slots[b] = values
                if bank.cycle(macros, bank_write[b]):
                    bank.dropped_now = 1
                    warnings.append('cycle %d: bank %d write to word %d dropped' % (cycle, b, bank_write[b][0]))
                    if any(x.stall_point for x in issued):
                        errors.append('cycle %d: a dropped write with stall points in the firmware' % cycle)
            if m is not None:
                bank_data[cycle] = slots

            # R: array reads of the slot issued last cycle, then the array write
            request = array_request.get(cycle - 1)
            array_data = None
            if request is not None:
                array_data = []
                for r, a in enumerate(request):
                    if a is None:
                        array_data += [0, 0]
                    else:
                        array_data += [self.arrays[r][a], self.arrays[r][(a + 1) & 31]]
            for r, item in enumerate(array_write):
                if item is not None:
                    self.arrays[r][item[0]] = item[1]

            # R: buses and lane operands of the slot issued last cycle
            reader = slot.get(cycle - 1)
            if reader is not None:
                operands[cycle - 1] = self.buses(reader, bank_data[cycle - 1], array_data)

            # M3 of slot c-4, then M2 of slot c-3 (end of cycle)
            mac_m3 = self.mac_word(mac_line.get(cycle - 4), where_of)
            results = []
            for lane in range(3):
                if lane >= self.lanes:
                    results.append(0)
                    continue
                r = field(mac_m3, 5, 1)
                shift = field(mac_m3, 6, 4)
                rounding = field(mac_m3, 10, 1)
                acc = self.acc[lane][r]
                if acc[0] is None or acc[1] is None:
                    results.append(None)
                else:
                    results.append(pack(scale(acc[0], shift, rounding), scale(acc[1], shift, rounding)))
            updates['lanes'] = results

            mac_m2 = self.mac_word(mac_line.get(cycle - 3), where_of)
            if field(mac_m2, 0, 1):
                ops = operands.get(cycle - 3)
                for lane in range(self.lanes):
                    if not field(mac_m2, 11 + lane, 1):
                        continue
                    s = field(mac_m2, 2, 1)
                    x = ops['lane_x'][lane] if ops else 0
                    y = ops['lane_y'][lane] if ops else 0
                    if x is None or y is None or None in self.acc[lane][s]:
                        self.acc[lane][s] = [None, None]
                    else:
                        pi, pq = product(x, y, field(mac_m2, 4, 1))
                        if field(mac_m2, 3, 1):
                            pi, pq = -pi, -pq
                        old = [0, 0] if field(mac_m2, 1, 1) else self.acc[lane][s]
                        self.acc[lane][s] = [(old[0] + pi) & MASK40, (old[1] + pq) & MASK40]
                    macs += 1
                    if first_mac is None:
                        first_mac = cycle
                    last_mac = cycle

            # compare-select, CORDIC and reciprocal results
            starter = slot.get(cycle - LATENCY_CMPSEL)
            if starter is not None:
                spec = self.table(4, starter.index['spec'], where_of(starter))
                if field(spec, 2, 1):
                    element = operands[starter.issue]['bus_x0']
                    self.compare(spec, element)
                    unit_events['cmp'].append((cycle, starter.number))
            starter = slot.get(cycle - LATENCY_CORDIC)
            if starter is not None:
                spec = self.table(4, starter.index['spec'], where_of(starter))
                if field(spec, 0, 1):
                    ops = operands[starter.issue]
                    if ops['bus_x0'] is None or (not field(spec, 1, 1) and ops['bus_y0'] is None):
                        updates['cordic'] = None
                    else:
                        updates['cordic'] = cordic(ops['bus_x0'], ops['bus_y0'], field(spec, 1, 1))
                    unit_events['cordic'].append((cycle, starter.number))
            starter = slot.get(cycle - LATENCY_RECIP)
            if starter is not None and starter.recip:
                value = operands[starter.issue]['bus_x0']
                updates['recip'] = None if value is None else reciprocal(value)
                unit_events['recip'].append((cycle, starter.number))

            # events at X
            if m is not None:
                strm = self.table(5, m.index['strm'], where_of(m))
                if field(strm, 1, 1):
                    self.irq_event = 1
                if m.pop:
                    self.last_tlast = m.beat[1] & 1

            self.lane_result = updates['lanes']
            for name in ('cordic', 'recip'):
                if name in updates:
                    setattr(self, name + '_result', updates[name])
            if 'hold' in updates:
                self.hold = updates['hold']

        # robustness of unit and hold reads against stalls
        for name, read_cycle, reader in unit_reads:
            events = hold_events if name == 'hold' else unit_events[name]
            for update_cycle, j in events:
                if abs(update_cycle - read_cycle) > 64:
                    continue
                visible = update_cycle < read_cycle
                if j < reader.number and not visible and not rigid(j, reader.number):
                    errors.append('%s: %s read at cycle %d can see the update of issue number %d after a stall'
                                  % (where_of(reader), name, read_cycle, j))
                if j > reader.number and visible and not rigid(reader.number, j):
                    errors.append('%s: %s read at cycle %d can miss the update of issue number %d after a stall'
                                  % (where_of(reader), name, read_cycle, j))
        for a, b in zip(push_order, push_order[1:]):
            if a.number > b.number and not rigid(b.number, a.number):
                errors.append('%s: push order depends on stalls' % where_of(b))

        for bank in self.banks:
            bank.drain()
        if errors:
            raise FirmwareError('\n'.join(dict.fromkeys(errors)))

        result = RunResult()
        result.issued = issued
        result.halt_issue = halt.issue
        result.cycles = end_cycle
        result.popped = popped
        result.outputs = outputs
        result.written = written
        result.macs = macs
        result.first_mac = first_mac
        result.last_mac = last_mac
        result.last_write = last_write
        result.warnings = warnings
        result.dropped = [bank.dropped_now for bank in self.banks]
        return result

    # ------------------------------------------------------------------------
    # Stage functions
    # ------------------------------------------------------------------------

    def entry_acts(self, m, line):
        where = 'pc %d' % m.pc
        if line == 'MAC':
            return self.table(0, m.index['mac'], where) != 0
        wb = self.table(3, m.index['wb'], where)
        return bool(m.push or field(wb, 0, 3) in (1, 2, 3, 4) or field(wb, 12, 1))

    def mac_word(self, m, where_of):
        if m is None:
            return 0
        return self.table(0, m.index['mac'], where_of(m))

    def sources(self):
        lanes = self.lane_result
        return [lanes[0], lanes[1], lanes[2], self.cordic_result, self.recip_result,
                self.cmp_value, self.cmp_index, self.hold]

    def buses(self, m, bank_slots, array_data):
        opnd = self.table(1, m.index['opnd'], 'pc %d' % m.pc)
        beat = m.beat[0] if m.pop else 0
        array_slots = array_data or [0, 0, 0, 0]
        choices = {1: bank_slots[0], 2: bank_slots[1], 3: array_slots,
                   4: [beat & MASK32, beat >> 32, 0, 0], 5: [0x4000] * 4}
        bus_x = choices.get(field(opnd, 6, 3), [0, 0, 0, 0])
        bus_y = choices.get(field(opnd, 9, 3), [0, 0, 0, 0])
        lane_x = []
        for lane in range(3):
            select = field(opnd, 12 + 2 * lane, 2)
            lane_x.append(bus_x[lane] if select == 0 else bus_x[select - 1])
        return dict(lane_x=lane_x, lane_y=list(bus_y[:3]), bus_x0=bus_x[0], bus_y0=bus_y[0])

    def compare(self, spec, element):
        operation = field(spec, 4, 2)
        if element is None or self.cmp_value is None:
            self.cmp_value = self.cmp_index = None
            return
        if field(spec, 3, 1):
            self.cmp_value, self.cmp_index, self.cmp_count = element, 0, 1
            return
        if better(operation, element, self.cmp_value):
            self.cmp_value, self.cmp_index = element, self.cmp_count & 0xFFFF
        self.cmp_count = (self.cmp_count + 1) & 0xFFFF

    # ------------------------------------------------------------------------
    # Registers after a run
    # ------------------------------------------------------------------------

    def status(self, result, fifo_empty=True):
        value = 1 << 1
        value |= int(fifo_empty) << 3 | 1 << 4
        value |= self.banks[0].dropped << 5 | self.banks[1].dropped << 6
        value |= self.last_tlast << 8
        return value

    def error_register(self):
        return self.banks[0].dropped | self.banks[1].dropped << 1

    def mode_register(self):
        return self.wbdly | self.macdly << 4
