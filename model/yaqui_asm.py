# ----------------------------------------------------------------------------
# yaqui_asm.py  Micro-instruction and profile word assembler
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

REG_ID         = 0x0000
REG_PWR        = 0x0004
REG_IRQ        = 0x0008
REG_IRQEN      = 0x000C
REG_CTRL       = 0x0040
REG_STATUS     = 0x0044
REG_START_PC   = 0x0048
REG_PC         = 0x004C
REG_ERROR      = 0x0050
REG_MODE       = 0x0054
REG_CYCLES     = 0x0058
REG_MACS       = 0x005C
REG_FIRST_MAC  = 0x0060
REG_LAST_MAC   = 0x0064
REG_LAST_WRITE = 0x0068

FIRMWARE_BASE  = 0x1000
BANK_BASE      = (0x2000, 0x3000)
TABLE_BASE     = 0x4000
ARRAY_BASE     = 0x5000

AG_BASE, AG_STRIDE, AG_PTR01, AG_PTR23 = 0, 1, 2, 3

TABLE_MAC, TABLE_OPERAND, TABLE_AGEN, TABLE_WB, TABLE_SPECIAL, TABLE_STREAM = range(6)
TABLE_WIDTH = (28, 28, 28, 21, 21, 21)


def firmware_address(word):
    return FIRMWARE_BASE + 8 * word


def bank_address(bank, word):
    return BANK_BASE[bank] + 8 * word


def table_address(table, entry):
    return TABLE_BASE + 0x100 * table + 4 * entry


def array_address(array, word):
    return ARRAY_BASE + 0x80 * array + 4 * word


def agen_address(generator, register):
    return 0x0080 + 16 * generator + 4 * register


# ----------------------------------------------------------------------------
# Complex words
# ----------------------------------------------------------------------------

def cplx(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pair(low, high):
    return ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)


def split(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


# ----------------------------------------------------------------------------
# Profile words
# ----------------------------------------------------------------------------

BUS = {'zero': 0, 'bank0': 1, 'bank1': 2, 'rfile': 3, 'stream': 4, 'half': 5}

X_SELECT = {'own': 0, 'slot0': 1, 'slot1': 2, 'slot2': 3}

UPDATE = {None: 0, '+1': 1, '+2': 2, '+4': 3, '-1': 4, '+stride': 5, '-stride': 6, 'base': 7}

DEST = {None: 0, 'bank0': 1, 'bank1': 2, 'array0': 3, 'array1': 4}

SOURCE = {'lane0': 0, 'lane1': 1, 'lane2': 2, 'cordic': 3, 'recip': 4,
          'cmp_value': 5, 'cmp_index': 6, 'hold': 7}

CMP_OP = {'max_mag': 0, 'min_mag': 1, 'max_word': 2, 'min_word': 3}


def mac_word(lanes=0, clear=False, acc_write=0, negate=False, conjugate=False,
             acc_read=0, shift=0, round=False, accumulate=None):
    if accumulate is None:
        accumulate = lanes != 0
    assert 0 <= shift <= 15 and 0 <= lanes <= 7
    return (int(accumulate)
            | int(clear) << 1
            | (acc_write & 1) << 2
            | int(negate) << 3
            | int(conjugate) << 4
            | (acc_read & 1) << 5
            | shift << 6
            | int(round) << 10
            | lanes << 11)


def operand_word(bus_x='zero', bus_y='zero', bank0=None, bank1=None,
                 array0=False, array1=False, lane_x=('own', 'own', 'own')):
    word = 0
    for bank, mode in ((0, bank0), (1, bank1)):
        if mode == 'single':
            word |= 1 << (2 * bank)
        elif mode == 'double':
            word |= 3 << (2 * bank)
        else:
            assert mode is None
    word |= int(array0) << 4 | int(array1) << 5
    word |= BUS[bus_x] << 6 | BUS[bus_y] << 9
    for lane, select in enumerate(lane_x):
        word |= X_SELECT[select] << (12 + 2 * lane)
    return word


def agen_word(**generators):
    # agen_word(g0=(pointer, update), g2=(0, '+1'), ...)
    word = 0
    for name, (pointer, update) in generators.items():
        g = int(name[1:])
        assert 0 <= g <= 4 and 0 <= pointer <= 3
        word |= (pointer | UPDATE[update] << 2) << (5 * g)
    return word


def wb_word(dest=None, low='lane0', high='lane1', array_source='lane0',
            hold=None):
    word = DEST[dest] | SOURCE[low] << 3 | SOURCE[high] << 6 | SOURCE[array_source] << 9
    if hold is not None:
        word |= 1 << 12 | SOURCE[hold] << 13
    return word


def special_word(cordic=None, cmp=None, cmp_clear=False):
    word = 0
    if cordic is not None:
        word |= 1 | {'rotate': 0, 'vector': 1}[cordic] << 1
    if cmp is not None:
        word |= 1 << 2 | int(cmp_clear) << 3 | CMP_OP[cmp] << 4
    return word


def stream_word(last=False, event=False):
    return int(last) | int(event) << 1


# ----------------------------------------------------------------------------
# Micro-instructions
# ----------------------------------------------------------------------------

OP_NOP, OP_MODE, OP_HALT, OP_LOOP = 0, 1, 2, 4


def micro(op=OP_NOP, pop=False, push=False, recip=False, end=0, count=0,
          wbdly=0, macdly=0, mac=0, opnd=0, agen=0, wb=0, spec=0, strm=0):
    word = op << 61 | int(pop) << 60 | int(push) << 59 | int(recip) << 58
    if op >= OP_LOOP:
        assert 0 <= end < 512 and 0 <= count < 4096
        word |= end << 49 | count << 37
    elif op == OP_MODE:
        assert 0 <= wbdly <= 7 and 0 <= macdly <= 3
        word |= wbdly << 55 | macdly << 53
    for shift, index in ((0, mac), (6, opnd), (12, agen), (18, wb), (24, spec), (30, strm)):
        assert 0 <= index < 64
        word |= index << shift
    return word


class Program:
    """Firmware with its six profile tables, entries shared by value."""

    def __init__(self, origin=0):
        self.origin = origin
        self.code = []
        self.labels = {}
        self.tables = [[0] for _ in range(6)]

    def entry(self, table, word):
        assert word < (1 << TABLE_WIDTH[table])
        entries = self.tables[table]
        if word not in entries:
            entries.append(word)
            assert len(entries) <= 64, 'profile table %d full' % table
        return entries.index(word)

    @property
    def pc(self):
        return self.origin + len(self.code)

    def label(self, name):
        self.labels[name] = self.pc

    def emit(self, op=OP_NOP, pop=False, push=False, recip=False, end=None,
             count=0, wbdly=0, macdly=0, mac=0, opnd=0, agen=0, wb=0, spec=0,
             strm=0):
        indices = dict(mac=self.entry(TABLE_MAC, mac),
                       opnd=self.entry(TABLE_OPERAND, opnd),
                       agen=self.entry(TABLE_AGEN, agen),
                       wb=self.entry(TABLE_WB, wb),
                       spec=self.entry(TABLE_SPECIAL, spec),
                       strm=self.entry(TABLE_STREAM, strm))
        self.code.append(dict(op=op, pop=pop, push=push, recip=recip, end=end,
                              count=count, wbdly=wbdly, macdly=macdly, **indices))
        return self.pc - 1

    def nop(self, **fields):
        return self.emit(OP_NOP, **fields)

    def halt(self, **fields):
        return self.emit(OP_HALT, **fields)

    def mode(self, wbdly, macdly, **fields):
        return self.emit(OP_MODE, wbdly=wbdly, macdly=macdly, **fields)

    def loop(self, level, count, end, **fields):
        # end is a label name or an address
        return self.emit(OP_LOOP + level, count=count, end=end, **fields)

    def firmware(self):
        words = []
        for item in self.code:
            end = item['end']
            if isinstance(end, str):
                end = self.labels[end]
            fields = dict(item, end=end or 0)
            words.append(micro(**fields))
        return words
