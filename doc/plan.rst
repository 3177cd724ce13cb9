.. ============================================================================
.. plan.rst  Yaqui-BPE implementation plan and specification
.. ============================================================================

==================================
Yaqui-BPE Implementation Plan
==================================

1. Design
=========

Yaqui-BPE is a complex-arithmetic VLIW baseband processing element for a
handset modem, where a cluster carries eight copies. It is hardened as one
flat ASAP7 block, ``yaqui_bpe``, with the engine on the switched supply
VDD_SW and a thin always-on strip on VDD_AON along the south edge. The
engine issues one 64-bit micro-instruction per core clock. Six 6-bit
indices in each micro-instruction address six 64-entry profile tables,
which expand them into the wide control words of the operators. This
profile-table expansion and the operator mix follow the engine's ancestor,
described in "MEPHISTO: a low-power VLIW ASIP for complex signal
processing" (sections III and IV).

The operators are three complex MAC lanes, a 12-bit CORDIC, a 32-bit
reciprocal unit, a compare-select unit, two register arrays and five
modulo address generators. Samples enter and leave over 64-bit
AXI4-Stream. Firmware, tables and data are loaded over 32-bit AHB-Lite on
the fabric clock. The ports, registers and programming model are given in
the Yaqui-BPE Interface Specification, which is the reference for
verification.

The lane count is the parameter ``MAC_LANES`` (1 to 3). The datapath works
for every count, and throughput scales with it. The count is chosen to
bring the placed standard cells (taps, fill and decap aside) nearest
50,000. The first placements gave about 36,700 cells with two lanes and
about 42,000 with three, so the block is built with three lanes. The
specification's throughput limits were then set for three lanes (section
10).

2. Names, Clocks and Modes
==========================

The top holds two instances, ``u_aon`` (always-on strip) and ``u_engine``
(switched engine). Their prefixes survive synthesis, because the floorplan
assigns cells to supply regions by them and the power-down simulation
forces engine state by them. The names below are shared by the RTL, the
constraints, the sign-off configuration and the specification's limits.

===========  ===============================================  =======================
Name         Kind                                             Value
===========  ===============================================  =======================
``clk``      core clock, engine                               983.04 MHz, 1017.25 ps
``hclk``     fabric clock, AHB and strip                      400 MHz, 2500 ps
``rst_n``    core reset, active low, synchronous to clk       --
``hresetn``  fabric reset, active low, synchronous to hclk    --
``func``     mode, engine on                                  scan_en = 0
``off``      mode, engine off                                 clamps held asserted
``shift``    mode, scan shift                                 both clocks 10 ns
===========  ===============================================  =======================

The core clock is 32 times the 30.72 MHz sample rate. ``clk`` and
``hclk`` are asynchronous. Setup is signed off at SS (0.63 V, 100 C) and
hold at FF, with 5% OCV on cells and nets, 30 ps of setup uncertainty and
10 ps of hold uncertainty in every mode. The SRAM views are typical only,
so they carry a 10% derate, and every figure that rests on them is an
estimate.

3. Port Budgets
===============

All ports are on the south edge, grouped by interface. The budgets below
are counted from the mean clock arrival at the port registers.

==================  ==========  ========================================  ==================
Interface           Clock       Ports                                     Budget
==================  ==========  ========================================  ==================
Stream in and out   clk         ``s_axis_*``, ``m_axis_*``                410 ps
Core reset          clk         ``rst_n``                                 410 ps
AHB-Lite            hclk        ``h*``                                    1250 ps
Interrupt           hclk        ``irq``                                   1250 ps
Power handshake     none        ``pwr_req``, ``pwr_ack``                  1000 ps max delay
Scan                shift only  ``scan_en``, ``scan_in``, ``scan_out``    2500 ps
==================  ==========  ========================================  ==================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
The scan ports are timed only in ``shift``. In ``func`` and ``off`` they
are false paths, because the chains only shift with the core clocks at
100 MHz.

4. Engine Microarchitecture
===========================

4.1 Units
---------

Each unit is one module. The cell figures are measured at the first
synthesis and recorded in the runs table.

======================  =====================  ============================================
Instance                Unit                   Contents
======================  =====================  ============================================
``u_seq``               sequencer              PC, four nested loops, issue check, mode,
                                               counters, firmware macros
``u_prof``              profile tables         six profile macros, index delay lines
``u_agen0..4``          address generators     four 9-bit pointers, base, length, stride
``u_bank0..1``          data banks             two 256x64 macros, two-entry write buffer
``u_rfile0..1``         register arrays        32 complex words, 2 reads, 1 write, word
                                               clock gates
``u_lane[l]``           complex MAC lanes      four 16x16 multipliers, two 40-bit
                                               accumulator pairs, shift, round, saturate
``u_cordic``            CORDIC                 12-bit, 12 iterations, two a stage
``u_recip``             reciprocal             32-bit, radix 4, 16 iterations
``u_cmpsel``            compare-select         magnitude and signed compare, index
``u_opnd``              operand crossbar       buses X and Y into the lanes and units
``u_wback``             write-back crossbar    results into whole words, hold register
``u_sin``, ``u_sout``    stream FIFOs           16 beats of 64 bits each, port stages
``u_load``              load port              engine side of the AHB crossing, registers
======================  =====================  ============================================

The strip holds ``u_ahb`` (AHB-Lite slave and strip registers), ``u_psc``
(power-state controller) and ``u_iso`` (clamps).

4.2 Pipeline
------------

The pipeline is exposed, and the only stall is at issue. The stages, their
work and their cycle relative to issue are given in section 3.2 of the
interface specification. The control latency from the firmware read edge
to the operators' control registers is two cycles against the limit of
four, with no spare register, so the profile macros stand beside the units
they control. A 4x4 complex matrix product takes 32 issue cycles on two
lanes, and its last result is written in cycle 38 after the first fetch,
which gives the figure ``matmul_cycles`` = 39 against the goal of 40. On
three lanes the 16 results form six groups of three, so it takes 24 issue
cycles and gives 31.

4.3 Hazards closed by the design
--------------------------------

- The accumulator loop (40-bit add and feedback select) completes in M2,
  and is never retimed across the feedback.
- A macro output is used only in the cycle after its read, because the
  model drives unknown data when ``ce_in`` is low.
- Bank reads and writes meeting in one macro are resolved by the write
  buffer with in-order completion and forwarding (interface section 6.1).
- Register arrays return the old word on a read of the word being written.
- A loop whose body ends on the micro-instruction after its set-up needs no
  bypass, because the set-up is written at issue and read by the next P
  stage. A LOOP whose end is its own address is not allowed.
- Index delay lines move every cycle with a valid bit, and carry the write
  address taken at issue, so a stall never loses or misplaces a delayed
  write-back.
- Every input port is captured by a flip-flop beside its port, and every
  output is driven by one. ``rst_n`` passes two flip-flops before it is
  distributed.
- Every signal between ``clk`` and ``hclk`` is a level held until its
  synchronized acknowledge, or a toggle.

5. Memories
===========

Twelve macros are placed, all on VDD_SW. Each stands behind a wrapper, and
the project has its own behavioural model of each, because the kit's
64x28 model is an empty stub and its 256x64 model ORs writes.

========================  ===================  ============  ==================
Instance                  Macro                Size (um)     Use
========================  ===================  ============  ==================
``u_bank0/u_ram0..1``     ``fakeram_256x64``   16.72 x 42.0  data bank 0
``u_bank1/u_ram0..1``     ``fakeram_256x64``   16.72 x 42.0  data bank 1
``u_seq/u_fw0..1``        ``fakeram_256x64``   16.72 x 42.0  firmware
``u_prof/u_mac``          ``fakeram7_64x28``   14.63 x 6.0   MAC table
``u_prof/u_opnd``         ``fakeram7_64x28``   14.63 x 6.0   operand table
``u_prof/u_agen``         ``fakeram7_64x28``   14.63 x 6.0   address table
``u_prof/u_wback``        ``fakeram7_64x21``   5.51 x 11.2   write-back table
``u_prof/u_spec``         ``fakeram7_64x21``   5.51 x 11.2   special table
``u_prof/u_strm``         ``fakeram7_64x21``   5.51 x 11.2   stream table
========================  ===================  ============  ==================

The macro area is 4,662 um2.

6. Power Domains
================

The engine (``u_engine``) runs on VDD_SW, which the PMIC switches off the
die. The strip (``u_aon``) runs on VDD_AON, with its own rows and grid.
VSS is shared and joined in metal. Both domains are described in
``upf/yaqui_bpe.upf``.

Every cell on an always-on net is placed in the strip and powered by
VDD_AON: the ``hclk`` tree, the buffers of the ports that the strip
serves, the buffers between clamps and pins, and the input buffers that
carry ports across the strip into the engine. The flow adds each cell that
a step inserts on such a net to the strip's region.

The power intent gives the top scope, and so every cell that a step
inserts at the top level, to the always-on domain. A cell inserted at the
top level that stands in the engine's rows is powered by VDD_SW, so the
flow names it into ``u_engine`` (for example ``u_engine/hold5103``), and
it belongs to the engine's domain. Every cell's domain in the power intent
then matches the supply of its row, which the floorplan check confirms.

ASAP7 has no isolation cells, so the clamps are plain AND gates
(``AND2x2_ASAP7_75t_R``) behind the wrapper ``yaqui_clamp``, placed in the
strip. Every clamped value is 0, which is also each signal's reset value,
so the clamps switch only while the engine already drives 0. The
power-state sequence and the behaviour of each reset are given in sections
9 and 10 of the interface specification.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 1.2:1 rectangle with the long edge south. Utilization is
the standard-cell area (taps, clock tree and repair buffers included, fill
and decap excluded) over the core area outside the macros, and the target
is 56% on the routed design, held within one point. The sign-off
command's utilisation_pct counts the macros as well, and is reported
beside it.

The die is sized from the synthesized cell area S, with the scan flops'
extra area, and the macro area M = 4,662 um2. Taps, port buffers, clock
trees and repair grew the cells by 10.9% from S to the routed layout of
run 004, so the routed area is taken as A = 1.109 S, and the core as
W x H = A / 0.56 + M with W = 1.2 H, its height rounded to the nearest
row. The frozen RTL gives S = 6,427 um2 and A = 7,128 um2, so the core
is 144.6 um by 120.2 um and the die, with four rows of margin on each
side, 146.8 um by 122.3 um (17,952 um2). The specification's die-area
limit is 18,000 um2. The measured figures are in the runs table.

7.2 Placement
-------------

- The strip is about 20 rows (5.4 um) high across the whole width, fenced
  to the strip's cells, with its own VDD_AON rails and straps.
- Data bank 0 stands in a column flush with the west edge, and bank 1 with
  the east edge, each pair stacked with pins facing the center.
- The firmware macros stand flush with the north edge at the center, pins
  facing each other across the sequencer.
- Each profile macro stands beside the unit it controls: the address
  generator and operand tables toward the banks and lanes, the MAC table at
  the lanes.
- The lanes and register arrays fill the center between the bank columns.
  The operand crossbar sits between the lanes, and each bank's address
  generator sits at its column.
- The stream FIFOs sit above the strip, the input FIFO under the stream-in
  pins (south-west of center) and the output FIFO under the stream-out
  pins (south-east). The AHB pins and ``u_ahb`` are at the center of the
  south edge.

7.3 Power grid and bumps
------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. Bumps lie on a
40 um grid from (20, 20) um at the die's lower-left corner. VDD_SW and VSS
alternate in a checkerboard, and in the south row VDD_AON takes the VDD_SW
sites. VDD_SW therefore has no bump below y = 60 um, so its M8 and M9
straps cover at least 40% of each layer. Each bump feeds the IR analysis
at every strap crossing under its 16 um pad.

The kit asks 1 um of space beside M8 and M9 wires wider than 1 um. The
engine's M9 straps (1.7 um) stand in pairs 1.2 um apart at an 8 um pitch,
which leaves a 3.4 um gap at x = 20 + 80k um. A 1 um VDD_AON feed climbs
in each gap from the strip to its bump, with 1.2 um on each side. The
strip's M8 straps are 0.8 um wide with 0.55 um between them, where the
rule asks 0.5 um. The feed's via arrays stand inside the M8 straps that
they land on, so that no cut enclosure makes a step in a strap's edge.

Each profile macro draws about 5 mA in the sign-off analysis from under
90 um2, through M4 pins. A grid of its own carries that current up
through M5, M6 and M7 straps over the macro to the M8 straps that cross
it, because one M6 strap per net, which the engine grid gave each macro,
dropped 19 to 21 mV there. The engine's M8 straps (1.8 um, alternating
every 4 um) leave 2.2 um between them, so a 6 um tall profile macro can
fall between two straps of one net. The floorplan moves each profile
macro down by whole rows until straps of both nets cross it.

8. Test
=======

Scan chains stay within one domain and one clock. Chains 0 to 7 hold the
engine's flip-flops on ``clk``, and chain 8 holds the strip's AHB slave
flip-flops on ``hclk``. Flip-flops are swapped to ``SDFHx1`` after the
floorplan and stitched by location after global placement. Chains invert,
because the scan flop has only QN. Clock gates use ``ICGx1`` with SE on
``scan_en``. No chain ends on a synchronizer's first stage. The whole
power-state controller, its ``pwr_req`` synchronizer and the reset flops
that feed it are kept out of the chains, so that neither shifting nor
capture can load the off state, clamp the engine's scan outputs or move
``pwr_ack``. Scan is run with the engine awake and ``pwr_req`` and
``hresetn`` held high.

9. Budgets
==========

9.1 Timing
----------

The timing budget at SS is 1017 ps, less 30 ps of uncertainty and about 5%
OCV. The SRAMs' 218 ps clock-to-output and 50 ps setup grow by their 10%
typical-view derate. The tightest planned stages are listed below.

=========  ======================================================  ==========
Stage      Path                                                    Estimate
=========  ======================================================  ==========
M2         40-bit accumulate and feedback select                   800-950 ps
X          profile read, pointer select, bank address, hold        about 700 ps
P          firmware read, issue check, re-read select              about 600 ps
R          bank read into the lanes' operand registers             about 500 ps
=========  ======================================================  ==========

9.2 Power and IR drop
---------------------

The IR limit is 3% at 1.25 times peak power. Static drop scales with
current, so the specification's limit is 2.4% at the peak workload's
power, on each of VDD_SW, VDD_AON and VSS. Peak power comes from channel
estimation, with every lane and both banks busy every cycle. It is about
37 mW at the typical corner: 22.8 mW of SRAM (3.0 mW for each 256x64 macro
and 0.8 mW for each profile macro) and about 14 mW of logic. The grid is
checked with an early drop estimate at the floorplan. SLVT cells are at
most 28% of all cells, measured by the project's own script.

10. Throughput
==============

The workload run of the testbench is channel estimation with every lane
and both banks busy each cycle. It gives the activity for power and prints
the throughput figures below. The goals were first stated for two lanes.
At RTL freeze the specification's locked limits took the three-lane
values of the table's last column, which the sign-off run holds the
design to.

=====================  ==========================================  ============  ============
Figure                 Definition                                  Two lanes     Three lanes
=====================  ==========================================  ============  ============
``matmul_cycles``      core cycles from the first fetch of a 4x4   at most 40    at most 32
                       complex matrix product to its last write
``cmacs_per_cycle``    complex MACs divided by the cycles from     at least 2.0  at least 3.0
                       the first to the last MAC of the main loop
=====================  ==========================================  ============  ============

11. Revision 1.1
================

Revision 1.1 adds ``STATUS.saturated`` (interface specification 11.1) as
an ECO on the release 1.0 layout. The ports, clocks, modes, floorplan and
power grid are those of release 1.0, and release 1.0 stays buildable from
the same scripts.

11.1 Logic
----------

Each lane gets four registers that carry its enable bit from R to M3 and a
register that takes the saturation test of M3, so a clip sets the flag one
cycle after M3. The flag itself sits in the engine's register block and is
read through the existing crossing. The table below lists the planned
cells, from synthesis of the gate patch alone.

=================  ====================  ========  =========
Part               Function              Cells     Registers
=================  ====================  ========  =========
each lane (x3)     enable pipeline,      322       5
                   saturation test
register block     flag, read path       13        1
total                                    979       16
=================  ====================  ========  =========

The release netlist keeps no net of the saturation test, so each lane's
patch computes it again from the accumulator registers. That test is a
whole M3 cycle of logic, like the result register's own path.

11.2 Layout
-----------

The ECO is a scripted stage on the release's final database. The patch is
synthesized apart from the block, for 850 ps, and its cells are created in
the database beside the registers that they read, in free sites, while
every release cell is locked. Fill cells make way and are placed again.
Each new register takes a nearby leaf of the ``clk`` tree, the saturation
test's register the latest leaf within 30 um. Only the new cells and the
nets that gained or lost a pin are routed again, and timing repair may
size and buffer the new logic alone.

11.3 Test
---------

The 16 new registers stay off the scan chains, so that the release's
chains, their order and lengths, and the patterns built for them stay
valid. The cost is that scan neither loads nor observes those registers,
so the faults of the patch's logic, about 2% of the block's cells, are
not covered by scan. The flag is covered by the testbench's saturation
run, and the gate-level power-down run checks that it is unknown while
the engine is off and 0 after the wake.
