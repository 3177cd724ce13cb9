.. ============================================================================
.. interface.rst  Yaqui-BPE ports, registers and programming model
.. ============================================================================

=====================================
Yaqui-BPE Interface Specification
=====================================

1. Overview
===========

Yaqui-BPE executes one 64-bit micro-instruction per core clock (``clk``,
983.04 MHz). Six 6-bit indices in each micro-instruction address six
64-entry profile tables, and the profile words control the operators. The
pipeline is exposed: every action of a micro-instruction happens at a fixed
number of cycles after its issue, and firmware schedules around every
latency. The only stall is at issue.

The block has two supply domains. The engine (``u_engine``) is on the
switched supply VDD_SW. The always-on strip (``u_aon``) is on VDD_AON and
holds the AHB-Lite slave, the power-state controller and the output clamps.

Numbers are decimal unless written as ``0x`` hexadecimal. A complex word
is 32 bits, with I in bits [15:0] and Q in bits [31:16], each a signed
Q1.15 value. A 64-bit data word holds two complex words, the lower one in
bits [31:0].

2. Ports
========

All ports are on the south edge. The table below lists them by interface.

========================  =====  =====  ======================================
Port                      Dir    Clock  Function
========================  =====  =====  ======================================
``clk``                   in     --     core clock, 983.04 MHz
``rst_n``                 in     clk    core reset, active low, synchronous
``hclk``                  in     --     fabric clock, 400 MHz, asynchronous
``hresetn``               in     hclk   fabric reset, active low, synchronous
``s_axis_tdata[63:0]``    in     clk    input stream data
``s_axis_tvalid``         in     clk    input stream valid
``s_axis_tlast``          in     clk    input stream last beat
``s_axis_tready``         out    clk    input stream ready
``m_axis_tdata[63:0]``    out    clk    output stream data
``m_axis_tvalid``         out    clk    output stream valid
``m_axis_tlast``          out    clk    output stream last beat
``m_axis_tready``         in     clk    output stream ready
``hsel``                  in     hclk   AHB-Lite slave select
``haddr[15:0]``           in     hclk   byte address
``htrans[1:0]``           in     hclk   transfer type
``hwrite``                in     hclk   write
``hsize[2:0]``            in     hclk   transfer size, only 32-bit (``010``)
``hburst[2:0]``           in     hclk   burst type, not used
``hprot[3:0]``            in     hclk   protection, not used
``hmastlock``             in     hclk   locked transfer, not used
``hwdata[31:0]``          in     hclk   write data
``hready``                in     hclk   previous transfer complete
``hrdata[31:0]``          out    hclk   read data
``hreadyout``             out    hclk   transfer done
``hresp``                 out    hclk   error response
``irq``                   out    hclk   interrupt, level, active high
``pwr_req``               in     async  power request from the power manager
``pwr_ack``               out    async  power acknowledge
``scan_en``               in     --     scan shift enable
``scan_in[8:0]``          in     --     scan chain inputs
``scan_out[8:0]``         out    --     scan chain outputs
========================  =====  =====  ======================================

Every input is captured by a flip-flop beside its port, and every output is
driven by a flip-flop, through its clamp where it has one. Two ports are the
exception, because a registered handshake at both ends cannot move one beat
per cycle: ``m_axis_tready`` selects the next value of the output stage
registers directly, and ``hready``, ``hsel`` and ``htrans`` are decoded
into the AHB address-phase registers. No path runs from an input port to
an output port. ``rst_n`` passes two flip-flops before it is distributed.

3. Micro-instruction
====================

3.1 Format
----------

Each micro-instruction holds a sequencing field in bits [63:36] and six
profile indices in bits [35:0].

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
[63:61]    ``op``      0 NOP, 1 MODE, 2 HALT, 3 NOP, 4 to 7 LOOP level 0 to 3
[60]       ``pop``     pops one input stream beat
[59]       ``push``    pushes one output stream word
[58]       ``recip``   starts the reciprocal unit
[57:49]    ``end``     LOOP: address of the last body instruction
[48:37]    ``count``   LOOP: iterations minus one
[57:55]    ``wbdly``   MODE: write-back index delay, 0 to 7 cycles
[54:53]    ``macdly``  MODE: MAC index delay, 0 to 3 cycles
[36]       --          must be 0
[5:0]      ``i_mac``   MAC table index
[11:6]     ``i_opnd``  operand table index
[17:12]    ``i_agen``  address generator table index
[23:18]    ``i_wb``    write-back table index
[29:24]    ``i_spec``  special unit table index
[35:30]    ``i_strm``  stream table index
=========  ==========  ===================================================

Bits of a field that an ``op`` does not use must be 0.

3.2 Timing
----------

The table below gives the stage of a micro-instruction that issues (enters
stage X) in cycle t. Every action below is fixed to that cycle, whatever
happens to later micro-instructions.

======  =====  ============================================================
Stage   Cycle  Action
======  =====  ============================================================
F       t-2    next PC presented to the firmware memory, read at the edge
P       t-1    issue check, loop and mode set-up, profile tables read
X       t      pointers selected and updated, bank and register array
                addresses issued, stream beat popped, control registered
R       t+1    bank and register array data registered on buses X and Y
M1      t+2    four 16x16 products; CORDIC, compare-select start
M2      t+3    products added to the selected accumulator
M3      t+4    shift, round and saturate into the lane result register
W       t+5    write-back to a bank, a register array or the output FIFO
======  =====  ============================================================

A result register is read by a write-back in cycle w when it was updated at
the end of cycle w-1 or earlier. The result registers are updated as
follows, for a micro-instruction issued in cycle t.

=====================  ================  =================================
Result                 Updated at end    First write-back cycle
=====================  ================  =================================
lane result            t+4               t+5 (its own W)
compare-select         t+2               t+3
CORDIC                 t+7               t+8
reciprocal             t+18              t+19
=====================  ================  =================================

Control latency, from the firmware memory's read edge to the control
registers of the operators, is two cycles (end of F to end of X).

3.3 Issue check and stalls
--------------------------

A micro-instruction in P issues unless one of these holds:

- ``pop`` is set and the input FIFO holds no beat that is not already
  claimed by the micro-instruction in X;
- ``push`` is set and the output FIFO entries plus the pushes that can
  still be written reach 16. A push issued and not yet written counts,
  until a newer entry replaces it in the write-back delay line (section
  3.4);
- ``recip`` is set and the reciprocal unit is busy. The busy flag is set
  when a ``recip`` micro-instruction issues (end of P) and cleared at the
  end of cycle t+18, so two reciprocal starts are at least 20 cycles apart.

While the check fails, the firmware memory reads the same address again,
the micro-instruction stays in P, and stage X takes an empty slot. Loop
counters, loop set-up, mode writes and pointer updates hold. Every stage
after X, and both index delay lines, keep moving. An empty slot reads no
bank or register array, places zero on buses X and Y, pops nothing and
starts nothing.

Results never depend on stalls when firmware keeps to the rules below, in
the stall-free schedule. The testbench only runs such firmware, and the
reference model computes the stall-free schedule and rejects firmware that
breaks them.

- A bank word is read (X) only after the write to it has landed (W in an
  earlier cycle), and a register array word is read with its X stage no
  earlier than the W of the write to it.
- A write-back or MAC delay does not span a micro-instruction that can
  stall (one with ``pop``, ``push`` or ``recip``), because the delays count
  cycles, not micro-instructions. The same holds for reading a CORDIC,
  reciprocal or compare-select result, or the hold register, across such a
  micro-instruction.
- Writes to one location, and pushes, stay in issue order across any
  micro-instruction that can stall.

A schedule that breaks these rules still has a defined outcome in the
cycles where it runs, as sections 6.1 and 6.2 state, and the testbench
checks some such schedules with no stall.

3.4 Sequencing
--------------

A LOOP at address a sets up loop level L = ``op`` - 4 when it issues: start
a+1, end ``end``, count ``count``, remaining ``count``, active. ``end``
must be greater than a, so the first body instruction is never the LOOP
itself. The LOOP's own indices execute as in any micro-instruction, once.

For the micro-instruction at PC p in P, the next PC is found as follows.
The active levels whose ``end`` equals p are taken from level 3 down to
level 0. The first of them with remaining not zero gives the next PC, its
start, and its remaining count falls by one. Every active level above it
(inner) with ``end`` equal to p becomes inactive, and its LOOP, which lies
inside the outer body, sets it up again on the next pass. If none has
remaining not zero, all of them become inactive and the next PC is p+1.
Levels must be nested, with the inner loop on the higher level and its body
within the outer one's.
All four levels may end on one micro-instruction. Loop branches cost no
cycle.

A MODE micro-instruction writes the write-back and MAC delays when it
issues. Micro-instructions issued after it use the new delays. Entries
already in a delay line keep their timing. When a delay is reduced, a new
entry can land in the same slot as an older one, and the new entry then
replaces it, so the older action is lost. Only an issued
micro-instruction's entry replaces an older one. The invalid entry of an
empty slot replaces nothing. Because every issued
micro-instruction enters the line, NOPs included, firmware leaves the
difference in delays, in cycles, between the last entry that matters and
the MODE.

HALT issues like any micro-instruction and stops fetching after it. The
engine reports halted (``STATUS.halted``) 24 cycles after the HALT's X
stage, when every action in flight has ended. ``CTRL.stop`` acts like a
HALT in place of the micro-instruction in P, which does not issue, and
halted rises 25 cycles after the stop.

3.5 Index delays
----------------

The MAC index and the write-back index pass delay lines of 0 to 3 and 0 to
7 cycles before they address their tables. Each delay line moves every
cycle, stalls included, and each entry carries a valid bit. An empty slot
enters as an invalid entry, and an invalid entry performs no action.

The write-back delay line also carries, beside each index, the write
address taken from address generator 2 when the micro-instruction issued,
its ``push`` flag and the ``tlast`` bit of its stream table word. A
micro-instruction issued in cycle t with write-back delay d therefore
writes in cycle t+5+d, and writes the lane result of the slot issued in
cycle t+d.

A micro-instruction issued in cycle t with MAC delay d applies its MAC
control to the operands of the slot issued in cycle t+d.

4. Profile tables
=================

Six tables of 64 entries are loaded over AHB. Bits not listed must be 0.

4.1 Operand table (28 bits)
---------------------------

============  ======================================================
Bits          Meaning
============  ======================================================
[0]           bank 0 read
[1]           bank 0 double read (even and odd word)
[2]           bank 1 read
[3]           bank 1 double read
[4]           register array 0 read, ports a and b
[5]           register array 1 read, ports a and b
[8:6]         bus X source
[11:9]        bus Y source
[13:12]       lane 0 X select
[15:14]       lane 1 X select
[17:16]       lane 2 X select
============  ======================================================

Buses X and Y each have four 32-bit slots. The sources are:

====  ========  ===========================================================
Code  Name      Slots 0, 1, 2, 3
====  ========  ===========================================================
0     ZERO      0, 0, 0, 0
1     BANK0     single: word[31:0], word[63:32], 0, 0; double: even word
                low, even word high, odd word low, odd word high
2     BANK1     as BANK0, from bank 1
3     RFILE     array 0 port a, array 0 port b, array 1 port a, array 1 port b
4     STREAM    popped beat [31:0], popped beat [63:32], 0, 0
5     HALF      ``0x00004000`` in every slot (0.5 + 0j)
6, 7  ZERO      0, 0, 0, 0
====  ========  ===========================================================

Bit [1] and bit [3] apply only with the bank's read bit set. A single read
of word address A returns word A. A double read of A returns
word A with bit 0 cleared (even) and word A with bit 0 set (odd). Data of a
bank that is not read, or of an array that is not read, is zero. STREAM is
the beat popped by the same micro-instruction, and zero when it pops none.

Lane l takes its Y operand from slot l of bus Y. Its X operand is chosen by
its X select: 0 slot l, 1 slot 0, 2 slot 1, 3 slot 2 of bus X.

4.2 Address generator table (28 bits)
-------------------------------------

Five address generators each own four 9-bit pointers, a base, a length and
a stride. Generator g uses bits [5g+4:5g]: [1:0] pointer select and [4:2]
update. The selected pointer's value before the update is the address.

====  =========  ====  =========
Code  Update     Code  Update
====  =========  ====  =========
0     none       4     -1
1     +1         5     +stride
2     +2         6     -stride
3     +4         7     base
====  =========  ====  =========

The update is modulo: q = p + step as a signed integer, then q - length if
q >= base + length, then q + length if q < base, and the pointer takes q
modulo 512. A length of 0 means 512.
The step must be smaller than the length, and pointers must lie in
[base, base + length). With a length below 512, base + length must not
exceed 512.

=========  ================================================================
Generator  Address
=========  ================================================================
0          bank 0 read word address
1          bank 1 read word address
2          write-back address (bank word address, or array word in [4:0])
3          register array 0 read: port a word [4:0], port b word [4:0] + 1
4          register array 1 read, as generator 3
=========  ================================================================

Generators update at the end of X, in every issued micro-instruction,
whether or not the address is used.

4.3 MAC table (28 bits)
-----------------------

One MAC word controls every lane.

=======  ================================================================
Bits     Meaning
=======  ================================================================
[0]      accumulate enable
[1]      clear: the accumulator takes the product alone
[2]      accumulator written in M2 (0 or 1)
[3]      negate the product
[4]      conjugate Y
[5]      accumulator read in M3 (0 or 1)
[9:6]    right shift in M3, 0 to 15
[10]     round in M3
[13:11]  lane enable, bit l for lane l
=======  ================================================================

A lane is enabled by its own lane enable bit, and it accumulates in M2
when bit [0] and that bit are both set. For operands x and y (16-bit I and Q), the product is
p = x * y, or x * conj(y) with [4]. Its parts are
p.I = x.I*y.I - x.Q*y.Q and p.Q = x.I*y.Q + x.Q*y.I
(conjugate: x.I*y.I + x.Q*y.Q and x.Q*y.I - x.I*y.Q), each exact in 40 bits.
In M2, an accumulating lane sets acc[s] = (clear ? 0 : acc[s]) + (negate ? -p : p)
for I and Q separately, in 40-bit two's complement that wraps. A lane that
does not accumulate keeps its accumulators.

In M3 every lane, enabled or not, reads acc[r] (its value after the M2 of
the same slot), and for I and Q computes v = (acc + (round and shift > 0 ?
2^(shift-1) : 0)) >> shift (arithmetic, with the sum taken exactly in
41 bits, so that it never wraps), saturated to [-32768, 32767]. The
two values form the lane result register. A slot that receives no valid
MAC word from the delay line (section 3.5) uses a word of zero. Lanes that
the build does not have give results of 0.

4.4 Write-back table (21 bits)
------------------------------

=======  ================================================================
Bits     Meaning
=======  ================================================================
[2:0]    destination: 0 none, 1 bank 0, 2 bank 1, 3 array 0, 4 array 1,
         5 to 7 none
[5:3]    source of data word bits [31:0]
[8:6]    source of data word bits [63:32]
[11:9]   source of a register array write
[12]     load the hold register
[15:13]  source of the hold register
=======  ================================================================

The 32-bit sources are 0 lane 0, 1 lane 1, 2 lane 2, 3 CORDIC, 4
reciprocal, 5 compare-select value, 6 compare-select index (zero-extended),
7 hold register. A bank write and a push both take the 64-bit data word.
The hold register is loaded at the end of W, so a source of 7 in the same W
reads its previous value. A bank write goes to the word address from
generator 2. An array write goes to word [4:0] of that address.

4.5 Special unit table (21 bits)
--------------------------------

=====  =================================================================
Bits   Meaning
=====  =================================================================
[0]    CORDIC start
[1]    CORDIC mode: 0 rotate, 1 vector
[2]    compare-select enable
[3]    compare-select clear (start a new search with this element)
[5:4]  compare-select operation
=====  =================================================================

4.6 Stream table (21 bits)
--------------------------

=====  =================================================================
Bits   Meaning
=====  =================================================================
[0]    ``tlast`` of the word that this micro-instruction pushes
[1]    firmware event: sets ``IRQ_STATUS.event`` (bit 2)
=====  =================================================================

5. Operators
============

5.1 MAC lanes
-------------

``MAC_LANES`` lanes (1 to 3, built with 3) take their operands from the
buses at the end of R. The accumulate path (40-bit add and the clear
select) completes in M2, so accumulation runs back to back.

5.2 CORDIC
----------

The CORDIC starts on slot 0 of bus X (x = I[15:4], y = Q[15:4], 12-bit
signed) and, in rotate mode, on the angle a = I[15:4] of slot 0 of bus Y
(12-bit signed, 2048 = pi). Values x and y are held in 14 bits and the
angle z in 13 bits, all signed, and a >>> i is an arithmetic shift.

- Rotate: if a[11] differs from a[10], x0 = -x, y0 = -y and z0 =
  {~a[11], a[10:0]} sign-extended; otherwise x0 = x, y0 = y, z0 = a. For
  i = 0 to 11: if z >= 0, x' = x - (y >>> i), y' = y + (x >>> i),
  z' = z - T[i]; otherwise x' = x + (y >>> i), y' = y - (x >>> i),
  z' = z + T[i]. The result is I = sat16(16 x12), Q = sat16(16 y12).
- Vector: if x < 0, x0 = -x, y0 = -y, z0 = 2048; otherwise x0 = x,
  y0 = y, z0 = 0. For i = 0 to 11: if y < 0, x' = x - (y >>> i),
  y' = y + (x >>> i), z' = z - T[i]; otherwise x' = x + (y >>> i),
  y' = y - (x >>> i), z' = z + T[i]. The result is I = sat16(16 x12) and
  Q = 16 times z12 taken as a 12-bit signed value (bits [11:0]).

T = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0 (round(atan(2^-i) 2048/pi)).
The gain of about 1.647 is not removed. The unit takes a new start every
cycle, two iterations a stage.

5.3 Reciprocal
--------------

A ``recip`` micro-instruction starts the unit on slot 0 of bus X, taken as
a 32-bit unsigned value v. The result is 0xFFFFFFFF for v = 0, and
floor(0xFFFFFFFF / v) otherwise. The unit is iterative (radix 4).

5.4 Compare-select
------------------

The unit compares slot 0 of bus X with its best element. The operations
are 0 largest magnitude, 1 smallest magnitude, 2 largest signed 32-bit
word, 3 smallest signed 32-bit word, where the magnitude is abs(I) + abs(Q) (17
bits). A clear takes the element as best with index 0 and sets the count
to 1. Otherwise an enabled element replaces the best only when it is
strictly better, with the count as its index, and the count rises by one.
The index is 16 bits and wraps. A clear acts whether or not the enable
bit is set.

6. Memories
===========

6.1 Data banks
--------------

Each bank holds 512 words of 64 bits in two macros, even words in macro 0
and odd words in macro 1. A bank serves in each cycle one read (single or
double) and one write. A read takes its macros. A write whose macro is
free is written at once, unless an older write for that macro waits in the
write buffer. Otherwise the write enters the bank's two-entry write buffer.
Writes to one macro complete in order: in each cycle in which a macro has
no read, the oldest buffered write for it retires, and a new write for it
then queues behind any waiting entry. A read returns the newest buffered
data for its word. A read and a write of one word at the same clock edge
return the old word.

A write that finds the buffer full after the retirements of its cycle is
dropped and sets the bank's sticky flag (``ERROR``, ``STATUS`` and
``IRQ_STATUS.error``). The buffer fills when a macro is read in every cycle
while writes to it arrive, for example with a double read of the bank on
three cycles in a row, each with a write to the bank.

6.2 Register arrays
-------------------

Each array holds 32 complex words with two read ports and one write port.
A read in R of the word written in the same cycle (W of an earlier
micro-instruction) returns the old word.

6.3 Firmware and profile memories
---------------------------------

Firmware holds 512 micro-instructions in two macros (PC bit 8 selects).
The six profile tables are one macro each. These memories, the banks and
the register arrays are read and written over AHB only while the engine
is halted.

7. AHB-Lite slave
=================

7.1 Transfers
-------------

The slave takes 32-bit transfers at word-aligned addresses. A transfer of
another size, an unaligned one, an unmapped address, or an access that the
engine's state forbids gets an ERROR response (two cycles with ``hresp``
high, ``hreadyout`` low in the first). IDLE and BUSY transfers get OKAY
with no wait. Strip registers answer with no wait state. Engine accesses
cross to ``clk`` and take wait states.

An engine access is refused at once with ERROR while the engine is off,
waking, isolated, draining for power-down, or in reset (``rst_n`` or the
power-state controller, as seen through a synchronizer). Memories, and
every engine register write except ``CTRL`` and ``ERROR``, are refused
while the engine runs.

An engine register read returns the value that the register holds in the
``clk`` cycle after the engine takes the crossing request. The request
passes a two-flop synchronizer, so the engine takes it in the second or
third ``clk`` cycle after the one in which the strip raises it, and the
sampled cycle is not fixed relative to ``hclk``.

7.2 Address map
---------------

The map below gives byte addresses.

===============  ================  =======================================
Address          Space             Notes
===============  ================  =======================================
0x0000-0x000F    strip registers   always answered
0x0040-0x00CF    engine registers  see 7.4
0x1000-0x1FFF    firmware          word n at 0x1000 + 8n
0x2000-0x2FFF    bank 0            word n at 0x2000 + 8n
0x3000-0x3FFF    bank 1            word n at 0x3000 + 8n
0x4000-0x45FF    profile tables    table k entry n at 0x4000 + 0x100k + 4n
0x5000-0x50FF    register arrays   array r word n at 0x5000 + 0x80r + 4n
===============  ================  =======================================

Profile tables are numbered 0 MAC, 1 operand, 2 address generator, 3
write-back, 4 special, 5 stream. Unused upper bits read 0. In a 64-bit
memory, byte offset 0 is bits [31:0] and offset 4 is bits [63:32]. A write
of the low half is held in the load port, and a write of the high half
writes the whole word with the held low half. Every engine reset clears
the held half to 0. Reads of either half read the word.

7.3 Strip registers
-------------------

==========  ======  ======================================================
Address     Name    Bits
==========  ======  ======================================================
0x0000      ID      R: 0x59425045
0x0004      PWR     R: [2:0] state, [3] clamps, [4] engine reset request,
                    [5] ``pwr_req`` synchronized, [6] engine ready,
                    [7] test mode (revision 1.3, section 11.3)
0x0008      IRQ     R, write 1 to clear: [0] halted, [1] error, [2] event
0x000C      IRQEN   RW: [2:0] enables, reset 0
==========  ======  ======================================================

Writes to ``ID`` and ``PWR`` are ignored with OKAY.

``IRQ.halted`` is set when the engine's halted status rises, ``IRQ.error``
when the engine's error status rises, and ``IRQ.event`` on each firmware
event. ``IRQ.event`` is set at most 16 ``clk`` cycles and 4 ``hclk``
cycles after the X stage of the micro-instruction that makes the event,
and events less than 16 ``clk`` cycles apart can set it once. An event
with no other event in the 32 ``clk`` cycles before it sets ``IRQ.event``
at most 1 ``clk`` cycle and 4 ``hclk`` cycles after its X stage. This holds
while the ``hclk`` period is at most 8 ``clk`` periods. An engine reset is
no firmware event. The error status is the OR of the bank flags, and from revision
1.2 of the saturation flag too (section 11.2).
``irq`` is high while any enabled status bit is set. The strip takes
these edges only in the states ON, DRAIN and QUIESCE, so that clamping and
waking never set a bit.

The state codes are 0 OFF, 1 WAKE, 2 RELEASE, 3 ON, 4 DRAIN, 5 QUIESCE, 6
ISOLATE, 7 RESET.

7.4 Engine registers
--------------------

==========  ==========  ==================================================
Address     Name        Bits
==========  ==========  ==================================================
0x0040      CTRL        W: [0] start, [1] stop; reads 0
0x0044      STATUS      R: [0] running, [1] halted, [2] quiesced, [3] input
                        FIFO empty, [4] output empty, [5] bank 0 dropped,
                        [6] bank 1 dropped, [7] reciprocal busy, [8]
                        ``tlast`` of the last popped beat, [9] saturated
                        (revision 1.1, section 11.1; reads 0 in 1.0)
0x0048      START_PC    RW: [8:0], reset 0
0x004C      PC          R: [8:0], PC of the micro-instruction in P;
                        after a HALT, the HALT's address; after a stop,
                        the address of the micro-instruction that the
                        stop kept from issuing
0x0050      ERROR       R, write 1 to clear: [0] bank 0, [1] bank 1
                        dropped, [2] saturated (revision 1.2, section
                        11.2; reads 0 and ignores writes before 1.2);
                        for every bit, a set in the cycle of a clearing
                        write wins
0x0054      MODE        R: [2:0] write-back delay, [5:4] MAC delay
0x0058      CYCLES      R: cycles since the first fetch
0x005C      MACS        R: lane MACs performed (M2 of an accumulating lane)
0x0060      FIRST_MAC   R: CYCLES value at the first MAC's M2
0x0064      LAST_MAC    R: CYCLES value at the last MAC's M2
0x0068      LAST_WRITE  R: CYCLES value at the W of the last bank or
                        array write or push, a dropped bank write
                        included
0x0080+16g  AG_BASE     RW: [8:0] base, [24:16] length (0 means 512)
0x0084+16g  AG_STRIDE   RW: [8:0] stride
0x0088+16g  AG_PTR01    RW: [8:0] pointer 0, [24:16] pointer 1
0x008C+16g  AG_PTR23    RW: [8:0] pointer 2, [24:16] pointer 3
==========  ==========  ==================================================

A write of ``CTRL.start`` while halted clears the counters, loads the PC
from ``START_PC`` and starts fetching, and that fetch is cycle 0 of
``CYCLES``. It also makes every loop level inactive, and keeps MODE, the
bank drop flags, the pointers, the accumulators and the result registers.
It is ignored while running or quiesced. ``CTRL.stop`` stops fetching as
a HALT would. A write with both bits set acts as a start while halted and
as a stop while running. Engine registers all reset to 0 (halted set).
``CYCLES`` counts from cycle 0 until halted rises. ``STATUS.running``
falls when the HALT issues or ``CTRL.stop`` is taken, and halted rises
at the end of the drain (section 3.4). Other
addresses from 0x0040 to 0x00FF are unmapped and get ERROR. A write to a
read-only register is ignored with OKAY while halted. Memory accesses, and
register writes other than ``CTRL`` and ``ERROR``, are refused from the
start until halted rises again, the drain included. A ``CTRL`` write is
taken with OKAY in every engine state in which accesses are not refused. Clearing an ``ERROR`` bit also clears the
matching ``STATUS`` bit. The write
that ends a 4x4 matrix product in cycle c of ``CYCLES`` gives the figure
``matmul_cycles`` = c + 1.

8. Streams
==========

The streams follow AXI4-Stream. ``s_axis_tready`` is high while the input
FIFO, with the beat in the input register, holds fewer than 14 beats, and
low during engine reset and after a quiesce request. A beat is taken at a
rising edge of ``clk`` with ``tvalid`` and ``tready`` high. The input FIFO
and the output FIFO hold 16 beats each, and the output stage adds two more
registers. A word that the W stage of cycle w writes into an empty output
FIFO, with the output stage empty, raises ``m_axis_tvalid`` at the start
of cycle w+2. The output holds ``tvalid`` and its data until taken.

9. Power states
===============

9.1 Sequence
------------

``hresetn`` low puts the power-state controller in RESET. The engine reset
request rises at once, the clamps assert 8 ``hclk`` cycles later (the
engine's outputs are at their reset value by then, with ``clk`` running),
``pwr_ack`` falls, and the controller enters OFF at the first edge with
``hresetn`` high once the clamps are on. It stays in RESET while
``hresetn`` is low. ``hresetn`` must be held low for at least 16 ``hclk``
cycles at power-up, with ``clk`` running.

Wake starts in OFF when the synchronized ``pwr_req`` is high. In WAKE, the
engine reset is held for 16 ``hclk`` cycles (at least 39 core cycles), the
clamps then release (RELEASE), the reset request falls, and once the
engine reports ready through its synchronizer, ``pwr_ack`` rises (ON).

Power-down starts in ON when the synchronized ``pwr_req`` falls (DRAIN).
New engine accesses are refused with ERROR, and the open crossing
handshake finishes. Once the engine reports halted and its output empty,
the controller raises the quiesce request (QUIESCE). The engine drops
``s_axis_tready``, refuses ``CTRL.start``, and confirms once halted and
empty. An engine that ``rst_n`` holds in reset is halted and empty, so it
confirms too, and the power-down ends while ``rst_n`` is low. Beats still in the input FIFO at ISOLATE are lost. The clamps then
assert (ISOLATE), the engine reset request rises, ``pwr_ack`` falls and
the controller enters OFF. If ``pwr_req`` rises again in DRAIN or
QUIESCE, the controller returns to ON and drops the quiesce request. The
engine sees the drop through its synchronizer two to three ``clk`` cycles
later, and ignores a ``CTRL.start`` taken before then. A rise that the
controller sees after QUIESCE does not cancel. ``pwr_ack`` falls, then
rises after a full wake, with the engine's state lost.

9.2 Clamps
----------

Every engine output to the strip or a port passes a clamp whose value is
0: the output stream (data, ``tvalid``, ``tlast``), ``s_axis_tready``, the
crossing's acknowledge, error and read data, the engine status levels and
``scan_out[7:0]``. Every clamped port value is also the port's reset value,
so the clamps never move a pin. The status levels are internal to the
block, and the strip ignores their edges while clamping or waking.

10. Resets
==========

=============  ============================================================
Reset          Effect
=============  ============================================================
``rst_n``      resets the engine only: sequencer halted, FIFOs empty,
               pipeline empty, accumulators and result registers 0,
               registers and address generators 0. Memories and register
               arrays keep their contents. The strip sees the engine not
               ready and refuses engine accesses. ``rst_n`` does not
               change the crossing's acknowledge, error flag or read
               data, so an access that the engine acknowledged before
               the reset ends with that response, also while ``rst_n``
               is low. An access that the engine took but did not
               acknowledge, and a request that waits while the engine
               is in reset, are answered with ERROR while the engine
               is in reset, as fast as an access that the engine
               refuses. A memory write of such an access can have
               taken effect. ``rst_n`` sets ``IRQ.halted`` if the engine
               was running, and no other ``IRQ`` bit.
``hresetn``    resets the strip. The controller passes RESET to OFF, which
               also resets the engine. A transfer in progress is lost.
               After the reset, the strip raises a new crossing request
               only once its synchronized acknowledge reads 0. From
               revision 1.3 on it clears test mode, which is set again at
               the release edge only after the entry sequence of section
               11.3, with ``scan_en`` low at the last reset edge and at
               the release edge.
=============  ============================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are low, and AHB accesses to the
engine are refused.


11. Revisions
=============

Each revision after 1.0 is made as an ECO on the layout of the one before
it. The ports, the clocks and the power states do not change. The table
below lists the revisions.

========  ===================================================================
Revision  Change
========  ===================================================================
1.0       first release
1.1       ``STATUS.saturated`` (bit 9), a sticky flag of lane saturation
1.2       the flag in ``ERROR[2]``, cleared by firmware, and in the error
          status that sets ``IRQ.error``
1.3       test mode, ``PWR[7]``, and a bypass of every macro in test mode
          (section 11.3); laid out afresh, not as an ECO
========  ===================================================================

11.1 Saturation flag
--------------------

``STATUS.saturated`` tells firmware that a lane clipped a value in M3
since the kernel started, so that a block floating-point kernel can
rescale its input and run again.

A lane clips when, in M3, the value v of section 4.3 for its I or its Q
part lies outside -32768 to 32767 before saturation. The clip counts when
the MAC word applied in that M3 enables the lane (bit [11+l]), whether or
not the word accumulates and whether or not a write-back takes the
result. A lane that the applied word does not enable, a lane that the
build does not have, and a slot that receives no valid MAC word never set
the flag. One clip of I or Q on any lane sets the one flag.

Because every enabled M3 counts, a partial sum that clips sets the flag
even when the final sum fits, and a result read out by a word that does
not enable the lane is not tested. A shift or round in M3 changes only
the lane result register, never the accumulator, so firmware that wants
the flag to stand for its written results gives every MAC word of an
accumulation the shift and round of its read-out, and enables the lane in
the read-out word.

For the slot issued in cycle t (section 3.2), M3 is cycle t+4 whatever the
MAC delay, and a clip there sets the flag at the end of cycle t+5. A read
of ``STATUS`` whose sampled cycle (section 7.1) is t+6 or later returns 1,
one sampled in t+5 or earlier returns the value before the clip, and every
read after a 1 returns 1 until the flag is cleared. The flag never falls
by itself.

A taken ``CTRL.start`` clears the flag at the end of the cycle before
cycle 0 of ``CYCLES``, together with the counters. Every engine reset
(``rst_n``, or the reset that the power-state controller requests) clears
it too, and a reset wins over a set in the same cycle. Writes to
``STATUS`` do not change it. A start is taken only while halted, and the
MAC words of the micro-instructions issued up to and including the HALT
(or before a ``CTRL.stop``) reach M3 at most 7 cycles after the HALT's X,
well inside the drain of section 3.4. A start and a set therefore never
fall in the same cycle, and the flag is final once ``STATUS.halted``
reads 1. Tests judge the flag in reads that start after that.

The flag is part of the engine's state. It is lost while the engine is
off, reads 0 after the wake, and is refused with the rest of ``STATUS``
while the strip refuses engine accesses.

11.2 Saturation in ERROR
------------------------

Revision 1.2 lets firmware clear ``STATUS.saturated`` without a new start,
and raises an interrupt when it is set, so that a streaming kernel that is
never stopped can still learn of a clip. Everything else, the cycle
counts, the control latency and the accumulator, is that of revision 1.1.

``ERROR[2]`` reads the saturation flag, so ``ERROR[2]`` and ``STATUS[9]``
always read the same value. A write to ``ERROR`` with bit 2 set clears the
flag. The write is taken in every engine state in which ``ERROR`` writes
are taken (section 7.1), running and draining included, and the flag is 0
at the end of the write's sampled cycle. Bit 2 of a write is independent of
bits 0 and 1, and a write with bit 2 clear leaves the flag as it is. A
taken ``CTRL.start`` and every engine reset clear the flag as in section
11.1.

A set wins over a clear. For a clip in the M3 cycle t+4 of a slot (section
11.1), whose set falls at the end of cycle t+5, a clearing write whose
sampled cycle is t+5 or earlier leaves the flag at 1, and one whose sampled
cycle is t+6 or later clears it. A reset or a taken start wins over a set,
as before.

The engine's error status, which crosses into the strip, is the OR of
``ERROR[2:0]``. It is registered once in the engine, so it rises at the end
of the cycle after the flag is set, and ``IRQ.error`` is set when the strip
sees it rise (section 7.3). The strip sees every rise after a low of at
least two ``hclk`` cycles that stays high for two. A shorter low or high
can be missed.
``irq`` then follows ``IRQEN[1]`` as for a bank flag. While a bank flag
already holds the error status high, a set of the saturation flag makes
no rise, so ``IRQ.error`` is not set again if firmware has cleared it. Firmware reads ``ERROR`` after each ``IRQ.error`` and clears
every bit that it has handled, so that the next flag makes a new rise.
Clearing ``IRQ.error`` never changes ``ERROR``, and clearing ``ERROR``
never changes ``IRQ``.

The flag is still part of the engine's state. A power-down with the flag
set loses it, and it reads 0 after the wake. ``IRQ.error`` lies in the
strip: a bit set before the power-down stays set through OFF and the wake
until firmware clears it, and ``irq`` stays high meanwhile if ``IRQEN[1]``
is set. The clamped error status is 0 while the engine is isolated, and
the strip ignores its edges while clamping or waking, so the power-down and
the wake set no ``IRQ`` bit.


11.3 Test Mode
--------------

Revision 1.3 adds a test mode for production scan test. In test mode the
read data of each of the 12 macros is replaced by a bypass value formed
in the same cycle from the macro's own inputs, so that scan patterns can
control the logic behind each macro and observe the logic in front of it.
With test mode off, every port and register behaves as in revision 1.2,
and ``PWR[7]`` reads 0.

Test mode is a register of the strip. It is entered only at the end of
a strip reset, and only if ``scan_en`` was high at the last-but-one
``hclk`` edge that sampled ``hresetn`` low, low at the last such edge and
low at the edge that releases ``hresetn``. Every strip reset clears it.
No AHB-Lite write, engine reset (``rst_n``), power state or ``pwr_req``
edge sets or clears it, and ``scan_en`` has no effect on it while
``hresetn`` is high. It keeps its value while the engine is powered down,
and the bypass acts again after the wake. ``PWR[7]`` reads it. Systems
that hold ``scan_en`` low outside scan test never enter it. Test mode is
defined, and timed, only with both clocks at the scan rate of 10 ns. The
engine must be halted, by ``rst_n`` or ``CTRL.stop``, before ``pwr_req``
falls in test mode, because the bypassed firmware words need not halt it.

The entry takes a strip reset of at least 2 ``hclk`` cycles, with
``clk`` running. The table below gives it for a reset of N cycles, with
edge k the k-th rising ``hclk`` edge that samples ``hresetn`` low and
edge N+1 the release edge.

=================  =========  =========  ==============================================
Edges              hresetn    scan_en    Effect
=================  =========  =========  ==============================================
1 to N-2           0          any        every strip register is reset where
                                         ``scan_en`` is low, test mode is 0
N-1                0          1          the request is taken
N                  0          0          every register of the strip takes its reset
                                         value
N+1                1          0          test mode is set, the strip leaves reset
after N+1          1          any        ``scan_en`` may rise for the first shift once
                                         the wake of section 9.1 has ended
=================  =========  =========  ==============================================

Since ``scan_en`` is low at the last reset edge and at the release edge,
every register leaves reset with its reset value, and an AHB-Lite
transfer in the first cycle after the reset is answered as in revision
1.2. Any other sequence leaves test mode off. If ``scan_en`` is high at
edge N or N+1, the scan registers shift there instead of taking their
reset values, and AHB-Lite transfers are not defined until the next strip
reset with ``scan_en`` low. A strip reset of one cycle cannot enter test
mode.

For a macro of address width A (8 for the 256x64 macros, 6 for the
profile macros) and data width W, the control vector c holds ``addr`` in
bits A-1 to 0, ``we`` in bit A and ``ce`` in bit A+1. The bypass value is
given in the table below.

==================  ==========================================
Read data bits      Bypass value
==================  ==========================================
i < A + 2           ``wdata[i]`` XOR ``c[i]``
A + 2 <= i < W      ``wdata[i]``
==================  ==========================================

The macros are still clocked and written in test mode, so their contents
are lost. After entry, with the registers at their reset values, an
AHB-Lite read of a macro word in
test mode returns the bypass value of the macro's inputs in the ``clk`` cycle in which the load
port takes the read data, one cycle after the access. The firmware and
profile macros are still driven by the load port then, with its address
and its write data word. That word takes ``hwdata`` on every accepted
transfer, reads included. Two reads of one firmware or profile macro with
the same ``hwdata`` therefore differ only in bits A-1 to 0, by the XOR of
the two macro addresses. The bank macros are driven by their idle
write-back port in that cycle, so every bank read in test mode returns 0.
