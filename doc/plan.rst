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
``capture``  mode, stuck-at capture (section 16.6)            both clocks 10 ns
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
  synchronized acknowledge, or a toggle. Revision 1.3 also spaces the
  toggle's moves and passes the crossing's response through
  synchronizers (section 16.11).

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
``hresetn`` held high. From release 1.5 on, the test-mode register and its
entry flop are kept out of the chains too (section 16.2).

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
current, so the specification's limit is 2.4% at the peak power, on each
of VDD_SW, VDD_AON and VSS. The specification puts the peak in channel
estimation, with every lane and both banks busy every cycle, at about
37 mW at the typical corner: 22.8 mW of SRAM (3.0 mW for each 256x64
macro and 0.8 mW for each profile macro) and about 14 mW of logic. The
grid is checked with an early drop estimate at the floorplan. SLVT cells
are at most 28% of all cells, measured by the project's own script.

**Peak window.** Each testbench run starts the engine once or more, and a
kernel runs from the rise of the sequencer's ``running`` flag to its fall.
The ``workload`` run loads firmware, tables and samples over AHB-Lite,
runs the channel-estimation kernel and reads the results back. Its kernel
is 244 of its 23,853 cycles, so the whole run's power is an average over
mostly idle engine cycles, and a drop judged at it is not judged at the
peak (review finding P1). Each release's power and drop are therefore
signed off over its peak window: the kernel, of all kernels of all bench
runs, with the highest power in the sign-off analysis.

``make peak_survey`` ran the sign-off command's power and drop analysis,
at TT on the final netlist and layout, over every kernel of every bench
run of releases 1.1 and 1.3 (runs 013a and 013b, ``runs/013_peak_power.rst``,
which lists every kernel). Of the 47 kernels of each release, 35 were
analysed; the other 12 have the length of an earlier kernel of the same
run and repeat its program. The highest six of each release, with the
drop on each supply in the same window:

Release 1.1:

================  ======  ==========================  ==========  =========  =======  =======  =======  ====
Run               Kernel  Window                      Length      Power      VDD_SW   VSS      VDD_AON  Run
================  ======  ==========================  ==========  =========  =======  =======  =======  ====
``matmul``        1       3,850.9-3,876.3 ns          25.4 ns     75.55 mW   2.24%    2.18%    0.41%    013a
``workload``      1       23,028.4-23,276.6 ns        248.1 ns    74.70 mW   2.23%    2.17%    0.41%    013a
``units``         2       23,256.2-23,348.8 ns        92.5 ns     73.71 mW   2.22%    2.15%    0.41%    013a
``power``         2       4,200.7-5,245.2 ns          1,044.5 ns  72.63 mW   2.21%    2.14%    0.52%    013a
``reset_core``    2       2,263.3-3,307.8 ns          1,044.5 ns  72.63 mW   2.21%    2.14%    0.52%    013a
``reset_fabric``  6       7,263.9-8,308.4 ns          1,044.5 ns  72.63 mW   2.21%    2.14%    0.52%    013a
================  ======  ==========================  ==========  =========  =======  =======  =======  ====

Release 1.3:

================  ======  ==========================  ==========  =========  =======  =======  =======  ====
Run               Kernel  Window                      Length      Power      VDD_SW   VSS      VDD_AON  Run
================  ======  ==========================  ==========  =========  =======  =======  =======  ====
``workload``      1       23,028.4-23,276.6 ns        248.1 ns    71.50 mW   2.27%    2.14%    0.35%    013a
``matmul``        1       3,850.9-3,876.3 ns          25.4 ns     66.33 mW   1.95%    2.05%    0.35%    013a
``units``         2       23,256.2-23,348.8 ns        92.5 ns     64.84 mW   1.96%    2.10%    0.35%    013a
``bankconflict``  2       38,785.8-38,983.1 ns        197.3 ns    64.40 mW   1.98%    2.10%    0.35%    013a
``reset_core``    8       15,515.9-19,688.6 ns        4,172.8 ns  61.62 mW   1.95%    2.07%    0.35%    013a
``saturation``    2       6,513.4-6,550.0 ns          36.6 ns     60.20 mW   1.90%    2.02%    0.35%    013a
================  ======  ==========================  ==========  =========  =======  =======  =======  ====

In releases 1.0 to 1.2, whose memories are clocked on every cycle, the
matrix product's kernel (the 25 cycles of the ``matmul`` run) draws the
most: 75.5 mW on release 1.1, 1.1% above the channel-estimation kernel's
74.7 mW: its memories draw as much, and its logic switches more (6.8
against 5.9 mW in combinational cells). Release 1.3 clocks each memory
only when it is accessed. The matrix product leaves bank 0's two memories
idle for most of its kernel (0.45 mW each in the analysis, against
2.82 mW in the channel-estimation kernel), so it draws 66.3 mW there,
and the channel-estimation kernel is the peak at 71.5 mW. The specification's
statement that the peak comes from channel estimation therefore holds for
release 1.3; for releases 1.0 to 1.2 the matrix product is 1.1% higher in
power and within 0.01% in drop. Releases 1.0 and 1.2 were analysed over
both kernels (run 013c): 75.2 and 74.5 mW for release 1.0, 82.6 and
81.7 mW for release 1.2. Their other kernels were not analysed: they run
release 1.1's bench cycle for cycle with its function (release 1.0 lacks
only the saturation flag's 16 registers, release 1.2 runs every cycle
12.5% faster), and on release 1.1 every kernel but these two draws at
least 1.8 mW (2.4%) less than the matrix product.

==========  ============  ============================  ==============
Release     Bench run     Peak window                   Cycles of clk
==========  ============  ============================  ==============
1.0, 1.1    ``matmul``    3,850.870 to 3,876.295 ns     25 at 1,017.25 ps
1.2         ``matmul``    3,847.876 to 3,870.476 ns     25 at 904.22 ps
1.3         ``workload``  23,028.439 to 23,276.587 ns   244 at 1,017.25 ps
1.4, 1.4.1  ``workload``  23,028.439 to 23,276.587 ns   244 at 1,017.25 ps
1.5         ``workload``  25,898.413 to 26,146.561 ns   244 at 1,017.25 ps
==========  ============  ============================  ==============

Releases 1.4 and 1.4.1 run release 1.3's RTL and bench, revision 1.2
adding only the flag's clear and read, so their peak is taken to be
release 1.3's kernel, and ``make windows`` finds it in their own runs at
the same times. Release 1.4's 47 kernels were surveyed in run 017d, and
its peak window is the highest in power (71.66 mW, against 66.51 mW for
the matrix product's kernel) and in drop on VDD_SW and VSS. Release
1.4.1's were not surveyed.

Release 1.5 runs revision 1.3, whose engine runs the kernel cycle for
cycle as revision 1.2 does with test mode off, so its peak is taken to be
the same kernel. Each engine access over AHB-Lite takes one ``hclk``
cycle more (section 16.11), so the firmware, tables and samples load
more slowly and the kernel starts 2,869.974 ns later in the ``workload``
run. ``make windows`` found it at the times in the table. Release 1.5's
kernels were not surveyed.

The testbench prints no time, so each configuration states its window as
``[power]`` ``from_ns`` and ``to_ns``. ``make windows``, in ``make ci``
and ``make signoff``, reruns each configuration's bench run with the
release's own RTL and testbench at its ``clk`` period, and fails unless
the stated window is one of the run's kernels. Release 1.3's power goal
is set on the whole ``workload`` run (section 13) and is judged by a
second configuration of the same layout.

**Drop in the other windows.** The sign-off run judges the peak window.
On releases 1.1 and 1.3 no other kernel has a higher drop on VDD_SW or
VSS than the peak window, and none exceeds 2.4% on any supply. The
strip's highest drop does not come from the peak window: it is 0.52% on
release 1.1, 0.48% on release 1.3 and 0.52% on release 1.4, in the
1,044.5 ns kernel that the
``power``, ``reset_core`` and ``reset_fabric`` runs share. On the whole
``workload`` run, mostly loading over AHB-Lite, the strip's drop is 0.42%
(release 1.1, run 012) and 0.36% (release 1.3). The
VDD_AON figure given for a release is therefore the highest of the peak
window's, the whole run's and the survey's, with its window; for releases
1.0 and 1.2, whose other kernels were not analysed, it is the higher of
the peak window's and the whole run's, and the 0.11% by which release
1.1's survey exceeds its whole run is stated beside it.

10. Throughput
==============

The workload run of the testbench loads firmware, tables and samples
over AHB-Lite, runs the channel-estimation kernel and reads the results
back. Its kernel, 244 of the run's 23,853 cycles, has every lane and both
banks busy each cycle: it gives the activity of the peak power and drop
analysis (section 9.2), and the run prints the throughput figures below.
The low-power part's power goal is set on the whole run (section 13). The goals were first stated for two lanes.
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

12. Release 1.2: 1,105.92 MHz Grade
===================================

Release 1.2 is a faster grade of revision 1.1 for the modem's
high-bandwidth configuration. ``clk`` runs at 1,105.92 MHz, 36 times the
30.72 MHz sample rate, a period of 904.2245 ps, which the constraints
round down to 904.22 ps. The RTL is that of revision
1.1, release 1.0's RTL with ECO 1's patch, and it is laid out afresh from
synthesis on release 1.0's die. The outline (146.772 x 122.310 um), the
ports, pins and pin order, the bump map and feed points, the macros, the
strip and the power grid are those of release 1.0, so a cluster can take
either part without a change to its floorplan. Everything else in the
specification stands: ``hclk`` at 400 MHz, scan shift at 100 MHz, 30 ps of
setup and 10 ps of hold uncertainty, 5% OCV, and the port budgets in
picoseconds (410 ps at the stream ports, 1,250 ps at the AHB-Lite ports).
Throughput in cycles does not change (at most 32 cycles for a matrix
product, 3.0 complex MACs per cycle), so samples per second rise by 12.5%.
The control latency stays at two cycles and the accumulator loop in one.

12.1 Period budget
------------------

The period is 113 ps shorter than release 1.0's. The table below groups
the endpoints of release 1.0's final layout (run 008, slow corner, ``func``
mode) that have less than 113 ps of setup slack there, and so would fail
at the new period with the same cells. There are 799 such endpoints.

=================================  =========  ==========  ======================================
Path group                         Slack at   Endpoints   Content of the path
                                   1017 ps    < 113 ps
=================================  =========  ==========  ======================================
profile read to pointer update     +22.3 ps   180         SRAM clock-to-output (240 ps with its
(stage X, address generators)                             derate), select, 10-bit add
lane result (M3)                   +22.8 ps   90          shift, round, saturate
lane products (M1 to M2)           +23.9 ps   185         16x16 multiplier array
CORDIC result and stages           +24.3 ps   96          add and shift per stage
accumulator loop (M2)              +26.2 ps   159         40-bit add and feedback select
reciprocal remainder               +40.4 ps   32          subtract and select
compare-select                     +47.7 ps   48          compare and index select
sequencer cycle count, others      +69.0 ps   9           count, bank selects, operand reads
=================================  =========  ==========  ======================================

None of these paths gets shorter by placement alone. Every one is logic
that release 1.0's synthesis mapped for 1017 ps, mostly in LVT and RVT,
with repair barred from SLVT. The grade therefore synthesizes the RTL
again with the 904.22 ps clock, so that the adders, the multiplier
arrays and the selects are built for the shorter period, and lets repair
use SLVT logic. At SS a SLVT cell of the kit is about 15% faster than the
LVT cell of the same size and 30% faster than the RVT one, so SLVT on the
critical cells of a 700 ps logic path and a mapping made for the shorter
period together can win the 113 ps.

The X stage has the least room, because the SRAM's arc does not change
with Vt. On release 1.0's worst X path the macro's own clock buffer
launched the SRAM 40 ps after the capturing flop's leaf, and the SRAM
took 240 ps (clock to output with its 10% derate). At 904.22 ps, less
30 ps of uncertainty and 17 ps of setup, with 25 ps of common clock path
credited, about 600 ps remain for the select, the 10-bit add and the
wires. Release 1.0 spent 693 ps there, so the logic must get 13% faster,
close to what SLVT alone gives, and the new mapping has to supply the
rest. Clocking the profile macros
earlier is no help: their address paths, with 121 ps or more of slack in
release 1.0, keep only 8 ps at the new period. If the layout leaves X
short, the RTL change is to keep each pointer's next value (pointer plus
stride, wrapped) in a register, so that the profile word only selects.
That keeps the cycle count and the control latency.

12.2 Vt plan
------------

Flip-flops, clock buffers, taps and scan cells stay LVT, as in release
1.0, so that the scan swap and the clock tree are unchanged. Synthesis
maps logic from LVT, RVT and SLVT at the new period, and repair may
choose SLVT logic cells too. SLVT cells must stay at most 28% of all
standard cells, taps and fill aside, as section 9.2 counts them and as
the project's SLVT check does on the placed and routed design. Flops and
clock buffers are in that count, although they stay LVT.

A first trial synthesis at 904.24 ps gave an estimate 19 ps short
on the lane products and mapped mostly LVT and SLVT there.

12.3 Clock tree and useful skew
-------------------------------

The ``clk`` tree is built as in release 1.0: M5 wires, buffers from
BUFx4 to BUFx12f, a 20 ps skew target and each macro's clock pin on a
buffer of its own fed from the nearest register leaf. Release 1.0's tree
had 186 ps of insertion delay and 21 ps of skew at SS. Useful skew is
not planned. A register can take at most the slack of the paths that
leave it, and at the new period the paths that would lend time (the
profile address paths, the operand reads) keep under 30 ps. The port
skew bar of the sign-off command is 5% of the period, 45.2 ps at
``clk`` (release 1.0 had 6.1 ps).

12.4 Ports
----------

The stream and core reset ports keep their 410 ps budgets, so 494 ps of
the period remains inside the block instead of 607 ps. Every stream input
is captured by a flop beside its port, and every stream output leaves
one, so the inside path is a port buffer and a wire. In release 1.0 the
worst stream input path had 186 ps of slack (``m_axis_tready`` into the
output stage) and the worst stream output 304 ps, which leaves 73 ps and
191 ps at the new period. The AHB-Lite ports, the crossings (1 ns maximum
delay) and the power handshake are on ``hclk`` or on no clock and do not
change.

12.5 Hold at FF
---------------

Hold is checked at FF with 10 ps of uncertainty. SLVT cells are faster at
FF too, so short paths through them need more delay. Release 1.0 needed
2,855 hold buffers, and 1,969 of their 2,436 chains ended at a scan input.
A scan input takes the previous flop's output with no logic between, so
it misses hold wherever the next flop of its chain is clocked a few
picoseconds later. Chains are stitched by location before the tree, when
no clock arrival is known. Once the tree is built, the grade walks each
chain again from its first flop to the nearest next one, where each
picosecond of later clock at FF counts as 10 um of distance. A chain
keeps its flops, its first and its last, so its length, its domain and
the scan ports' timing do not change. The grade keeps release 1.0's
repair (delay cells for hold only, a 5 ps margin at the tree and at
global route, 3 ps on the routed block).

12.6 Power and IR drop
----------------------

Release 1.0's workload power was 67.3 mW at the typical corner, of which
56.1 mW was in the macros and 1.6 mW was leakage. The IR analysis counts
each macro twice: the kit's Liberty gives 2.78 mW per macro (2.65 mW of
it internal power that follows the clock), and the specification's 3.0
or 0.8 mW is added on top as a constant. At 1,105.92 MHz the dynamic power
rises by 12.5%, the constants stay, and SLVT adds leakage. The estimate
is 60 mW in the macros and 14 mW in the logic, about 74 mW in all, 10%
more current than release 1.0, whose worst drop was 2.08% on VSS. The
static drop should then be about 2.3%, within the 2.4% limit at the
workload's power, with little left. Scaling by the total current is only
an estimate, since each node's drop follows its own mix of currents: the
256x64 macros' charge rises by 5.7%, the profile macros' by 9.2% and the
logic's by about 25%, so the worst node lies between 2.27% and 2.60%. The
sign-off analysis of the grade's layout decides. If it is over, only the
macros' own M5 to M7 grids may change. The M8 and M9 straps, the bumps
and the feed points stay those of release 1.0.

The specification's SRAM power at the new rate is 3.375 mW for each
256x64 macro and 0.9 mW for each profile macro, 25.65 mW for the twelve.
The analysis gives each macro the kit's own power, about 3.1 mW at the new
clock, plus the constant, so each macro is charged more than the scaled
specification. The run record gives the measured macro power.

12.7 Area
---------

The utilization band of 55% to 57% (section 7.1) allows 6,993 to 7,246 um2
of cells and taps in the 12,713 um2 of core outside the macros. Release
1.0 used 7,104 um2 (55.9%) and release 1.1, with the ECO's 979 planned
cells and its repair, 7,230 um2 (56.9%), which leaves 16.5 um2 to the top
of the band. The grade is synthesized afresh, so the ECO's logic is
mapped with the rest and its repair cells go. With release 1.0's growth
of 10.9% from the synthesized cells (scan flops included) to the routed
layout, the band holds a synthesized area of at most 6,534 um2. SLVT
swaps cost no area, which is why the Vt plan comes before sizing. Hold
repair uses the smallest delay cells. A grade that leaves the band is
over the plan, and the record says by how much.

12.8 Test
---------

Every flip-flop but the power-state controller's is on a scan chain of
its own domain, the saturation flag's and the ECO's other registers
included, since the grade's scan insertion runs on the whole netlist. The
scan shift simulation runs through every chain of the grade's final
netlist.

13. Release 1.3: Low-Power Part
===============================

Release 1.3 is a low-power part of revision 1.1 at the specification's
983.04 MHz. It has the same function, the same cycle counts, the same die
and the same pins as release 1.1, so a cluster can take either part
without a change to its firmware or floorplan. Its target is the
workload's power at TT, as the sign-off power analysis measures it on the
testbench's ``workload`` run, at most 57.3 mW, 15% below release 1.1's
67.4 mW. The RTL is revision 1.1's with a power patch, and it is laid out
afresh from synthesis on release 1.0's die, as the speed grade is
(section 12). The outline, the ports, pins and pin order, the bump map
and feed points, the macros, the strip and the power grid are release
1.0's.

13.1 Power of Release 1.1
-------------------------

The table below splits release 1.1's workload power (run 010, sign-off
analysis at TT on the final netlist over the whole ``workload`` run of
24,265 ns) into the groups of the analysis. ``scripts/power_breakdown.py``
reads the groups from the report and each macro's figures from its
instance table and the simulated activity.

=============================================  =========  =====================================
Group                                          Power      Basis
=============================================  =========  =====================================
Macros, kit model: clock pin and other pins    31.75 mW   kit Liberty, typical view only
Macros, kit model: leakage                     1.55 mW    kit Liberty, typical view only
Macros, specification's SRAM power             22.80 mW   constant of the locked limits
Clock tree                                     3.48 mW    simulated activity
Registers and latches                          7.46 mW    simulated activity
Combinational logic                            0.33 mW    simulated activity
Total                                          67.37 mW
=============================================  =========  =====================================

Standard-cell leakage is 0.05 mW of the total. Each macro draws 2.645
mW of internal power from its kit model whether it is accessed or not,
because the model charges its clock pin on every edge and the macros are
clocked on every cycle. The other pins add under 4 uW a macro. The run
loads firmware, tables and samples over AHB-Lite, runs the kernel and
reads the results back, and the engine's clock runs throughout. The
kernel itself, from the engine's start to its stop, takes 248 ns of the
run (23,028 to 23,277 ns, 244 of 23,853 cycles). The table below gives,
for each macro, the share of the run's ``clk`` cycles on which it is
accessed (its ``ce`` high).

======================  ===============  ===========  =============
Macro                   Accessed cycles  Kit power    Constant
======================  ===============  ===========  =============
``bank[0]/u_ram0``      2.01%            2.78 mW      3.0 mW
``bank[0]/u_ram1``      2.11%            2.78 mW      3.0 mW
``bank[1]/u_ram0``      1.14%            2.78 mW      3.0 mW
``bank[1]/u_ram1``      1.14%            2.78 mW      3.0 mW
``u_fw0``               1.05%            2.77 mW      3.0 mW
``u_fw1``               0.00%            2.77 mW      3.0 mW
six profile tables      1.02% to 1.04%   2.77 mW      0.8 mW
======================  ===============  ===========  =============

So 31.4 mW of the 67.4 mW goes to clock edges of macros that are not
accessed on that cycle, nearly all of them outside the kernel. The target
is set on the whole run, as the specification's power check is. Inside
the kernel both banks and every lane are busy on every cycle, and a
measure that acts on idle cycles saves little there. The kernel's own
power is that of the peak window, which the sign-off analysis judges drop
at for every release (sections 9.2 and 13.6).

13.2 Candidate Measures
-----------------------

Each measure below is estimated on the whole ``workload`` run from the
breakdown above. Savings on the macros rest on the kit's macro power
model, which has a typical view only, and are estimates.

=================================  ===========  ===============================  ==================================
Measure                            Saving on    Cost                             Risk
                                   the run
=================================  ===========  ===============================  ==================================
Memory clock gating: each macro    31.4 mW      12 clock gates, a latch each,    a gate held off loses reads or
clocked only on cycles with                     no state that the function       writes, one held on wastes power;
``ce`` high                                     reads; the enable is the         a stale held output could be read;
                                                macro's own ``ce``, 175 ps or    the gate adds a stage to the
                                                more of slack in release 1.1     memory clock
Read suppression where the         0.2 mW       last address and valid bit a     stale firmware or table word after
address repeats (firmware and                   macro; a compare on the issue    an AHB-Lite write, a wake or scan
four undelayed profile tables)                  path into the firmware address   shift; hazards at stalls
Register clock gating while the    about 5 mW   gates from synthesis, gated      tree balance between gated and
engine is idle                                  and free branches, new scan and  free branches; equivalence with
                                                equivalence handling             gated clocks
Operand isolation of the lanes     0.3 mW at    an AND gate a multiplier input   little gain
                                   most
Leakage and sizing recovery        0.05 mW at   swaps off the critical paths     little gain; macro leakage is the
                                   most                                          kit's
=================================  ===========  ===============================  ==================================

Memory clock gating is chosen. It meets the target alone, adds no state
that the function reads, and leaves the RTL's logic unchanged. Read
suppression saves little on the run, because the engine accesses each
macro on about 1% of its cycles. Inside a kernel it would save up to 2.1
mW for each macro read at one address on four cycles of five, so it is
the next measure if a cluster's power is set by long kernels. It is not
taken now, since it adds state with hazards that the gating does not
have. The specification's SRAM power (22.8 mW) is a constant of the
analysis that no block measure changes.

13.3 Memory Clock Gating
------------------------

Each macro wrapper holds a clock gate (``yaqui_clock_gate``, the kit's
integrated clock gate) between ``clk`` and the macro's clock pin. Its
enable is the wrapper's ``ce``, the signal that also drives the macro's
``ce_in``, and its test enable is ``scan_en``, so scan shift clocks the
macros as release 1.1 does. A macro is clocked exactly on the cycles on
which it is read or written. The gate's latch is transparent while
``clk`` is low and takes ``ce`` again in every low phase, so it holds no
state from one cycle to the next that the function reads. Between
accesses the macro's output holds its last word instead of going
undefined. Every reader masks it there (the banks' registered output
selects, ``x_valid`` and the delay lines' valid bits in the profile
tables, ``fw_high_q`` and ``p_valid`` in the sequencer), and the project's
gating check forces each held output unknown to show it. Function, cycle
counts, the control latency and the accumulator loop do not change.

The clock tree is built as in release 1.0. Each macro's clock pin, here
the gate's clock pin, is taken off the tree builder and hung after it
beside the macro's pin, fed from the tree. Release 1.0 puts the macro's
own buffer on the net that feeds the nearest register leaf buffer, level
with that leaf. The gate takes the buffer's place beside the pin, and it
is sized in the clock tree step to drive the macro's 25 fF clock pin
(the RTL's gate cell is ``ICGx1``, as in section 8). Three placements
were tried:

=====  ===========================================  ============================================
Run    Gate                                         Result at SS
=====  ===========================================  ============================================
011a   ``ICGx1`` level with the leaf                288 ps of slew at the macros' clock pins,
                                                    profile tables clocked 186 ps later than in
                                                    release 1.1, worst path the address table's
                                                    read into the pointers at -21.0 ps
011b   ``ICGx5`` level with the leaf                macros clocked 39 to 51 ps later than in
                                                    release 1.1, address table read +22.8 ps
011c   ``ICGx5`` fed one buffer ahead of the leaf   macros clocked 0 to 21 ps later than in
                                                    release 1.1, enables +141.9 ps or more
=====  ===========================================  ============================================

The gate's clock to output is about 45 ps longer than the buffer's, so
the part feeds the gate from the net one buffer ahead of the leaf. The
project's floorplan check holds each memory's clock pin to a driver of
its own within 15 um.

13.4 Budget
-----------

With every macro clocked only when accessed, each draws its kit
internal power in proportion to its accessed cycles. The table below
gives the plan for the whole run.

=============================================  ============  ============
Group                                          Release 1.1   Release 1.3
=============================================  ============  ============
Macros, kit model: clock pin and other pins    31.75 mW      0.4 mW
Macros, kit model: leakage                     1.55 mW       1.55 mW
Macros, specification's SRAM power             22.80 mW      22.80 mW
Clock tree, with the 12 gates                  3.48 mW       3.5 mW
Registers and latches                          7.46 mW       7.5 mW
Combinational logic                            0.33 mW       0.3 mW
Total                                          67.37 mW      36.1 mW
=============================================  ============  ============

The planned 36.1 mW is 21 mW under the 57.3 mW target. The target needs
10.1 mW of saving, 32% of the 31.4 mW that the kit model charges to idle
edges. The saving exists in the kit's model, which charges the clock pin
on every edge. A macro that gates its own internal clock on ``ce_in``
would save less, and the part's figure is an estimate for that reason.

13.5 Timing of the Gates
------------------------

A gate's enable must be stable before the rising edge at the gate's own
clock pin, which sees the clock one gate delay ahead of the macro. In
release 1.1 every ``ce`` had 175 ps or more of setup slack at SS at the
macro's pin, the least at the firmware macros, where ``issue`` selects
the next fetch. The gate's clock pin is fed earlier than the macro's, so
the enable loses that difference and the gate's own setup. Hold at the
enable is that of a flop, since the latch closes at the rising edge. The
macros' input and output paths keep release 1.1's timing if the macro
is clocked when it was. The run record gives each enable's slack at SS
and FF, and each macro's clock arrival, slew and worst input hold at FF
against release 1.1's.

13.6 IR Drop and Peak Power
---------------------------

The gating never adds an edge, so a kernel in which every macro is
accessed on every cycle draws at most release 1.1's macro power plus that
of the 12 gates, and the whole run's lower figure is no lower peak. Power
and drop are signed off over each release's peak window (section 9.2).
Release 1.3's is the channel-estimation kernel, at 71.5 mW with 2.27% on
VDD_SW. Release 1.1's is the matrix product's kernel, at 75.5 mW with
2.24%; its channel-estimation kernel draws 74.7 mW with 2.23%, so the
part's drop there is 0.04% above release 1.1's. The goal of at most 57.3 mW is
judged on the whole ``workload`` run by a second configuration of the
same layout (``signoff/yaqui_bpe_lp_workload.toml``), which draws 35.9 mW
with 1.30% on VDD_SW and 0.70% on VSS at that average power. Release
1.1's drop on the whole workload run was 2.08% on VSS (run 010).

13.7 Area and Test
------------------

The 12 gates replace the 12 memory clock buffers, and the part's
utilization must stay within 55% to 57% (section 7.1). Every register is
on a scan chain of its domain, the saturation flag's included. The
project's gating check runs six testbench runs on the part's RTL with a
monitor that counts each macro's clock edges against its accesses, fails
on a missed or an extra edge, and forces each macro's output unknown on
every cycle that does not follow an access. The scan shift simulation
runs through every chain of the part's final netlist and checks that
every clock gate passes the clock while ``scan_en`` is high. The
gate-level power-down and wake simulation runs on the part's final
netlist, with the gates' latches in the switched domain.

14. Releases 1.4 and 1.4.1: Spare Base and ECO 2
================================================

Release 1.4 is the low-power part of section 13 laid out afresh from
synthesis on release 1.0's die, as release 1.3 is, with spare cells added
so that a later change of function needs new metal masks only. Release
1.4.1 is revision 1.2 (interface specification, section 11.2) made on
release 1.4's layout in metal alone. Both keep release 1.0's outline,
ports, pins, pin order, bump map and feed points, and every target of
release 1.3: ``clk`` at SS with 5% OCV and hold at FF, the port budgets,
the modes func, off and shift, at most 57.3 mW on the whole workload run,
at most 2.4% of drop over the kernel window, at most 28% SLVT cells and a
utilization of 55% to 57% with the spares counted. Releases 1.0 to 1.3
are built from the same scripts and do not change.

14.1 Spare Cells
----------------

The spares are chosen for fixes of the kind that a block of this size
meets late: a decode or an enable widened in a register block or a
control path, a bit added to a read path, a state bit added, and hold
repair of the new paths. Such a fix takes a few tens of two-input gates
with inverters for either polarity, and-or gates to merge a term into an
existing next-state function, an XOR for a compare or a toggle, buffers
and delay cells for hold, and a flip-flop for new state. The mix is the
same in every group, so that any group can serve any part of a fix. The
table below gives one group.

=======================  =====  ==========================================
Cell                     Count  Use
=======================  =====  ==========================================
``INVx1`` (RVT)          2      polarity of register outputs (QN only)
``NAND2x1`` (RVT)        2      and, or of inverted inputs
``NOR2x1`` (RVT)         2      or, and of inverted inputs
``AOI21x1`` (RVT)        1      term merged into a next-state function
``OAI21x1`` (RVT)        1      term merged into a next-state function
``AOI22x1`` (RVT)        1      two-way select, read-path bit
``OAI22x1`` (RVT)        1      two-way select
``XOR2x1`` (RVT)         1      compare, toggle, parity
``BUFx2`` (RVT)          1      long wire, hold
``HB1xp67`` (RVT)        1      hold delay
``SDFHx1`` (LVT)         1      state bit, on the scan chain of its domain
``TIELOx1`` (RVT)        1      ties every input of the group low
=======================  =====  ==========================================

Release 1.3 has 44,837 standard cells. Thirty groups in the engine and
three in the strip give 462 spares, 1.0% of that count, and 33 tie cells.
Engine spares are named ``u_engine/spare_GG_KIND_N`` and strip spares
``u_aon/spare_GG_KIND_N``, so that the power intent, the power-down
simulation and the chains take each into its own domain. The engine's
groups stand on a regular grid over its logic area, each point moved off
the macros and their halos to the nearest free area of the engine's rows,
never into the strip, so that every standard-cell row point of the engine
is within 25 um (Manhattan) of a group. A fix then crosses a few such
hops between registers and spares, which the trial of ECO 2 measures at
SS and FF before release 1.4 is frozen (section 14.4). The strip's three groups
stand at its west end, at its centre by the AHB-Lite slave and at its
east end, so that every point of the strip's rows is within 27 um of one. They are in the strip's region and on VDD_AON, and their flops
are clocked by ``hclk``, so a fix of the strip never crosses the domain
boundary, and a fix of the engine takes engine spares only. The
floorplan check counts the groups and their mix, measures both distances
over the rows, and checks the supplies, the ties and the chains.

Each group's tie cell holds every input of the group low, the flop's D
included, 29 inputs in all, so that no input floats and every output is
at a fixed level. The outputs are left open. Each group is a
two-row cluster on the free sites nearest its point, placed FIRM after
the scan swap and before global placement, so that placement and
legalization leave it where it is. The spare gates, the tie cells and the
tie nets are marked do-not-touch, so that no repair uses, sizes or
buffers them. The spare flops are not, since the database then refuses
their pins to the stitch, the clock tree and the scan enable's tree, and
repair never sizes a scan flop. The clock tree therefore balances each
spare flop as a sink of its domain, and hold repair reaches its scan
input as any other. A spare flop takes its domain's clock,
``scan_en`` and its place in a chain through the same stitch by location
as every other flop. A fix that uses it rewires only D and the loads of
QN beside the chain, so the chains and their order do not change, and
scan covers the new state at once. The power-state controller stays off
the chains (section 8), so a fix of the controller that needs a state bit
takes a strip spare flop out of chain 8 in metal, by joining its
neighbours' scan nets.

The engine's spares and ties are on VDD_SW. While the engine is off they
are unknown with the rest of its cells, and the clamps keep them from the
strip and the ports as they keep every engine output. The spare flops are
not in the RTL. Their D is a constant and their QN feeds only the next
scan input, so in the functional mode that equivalence compares they
reach no output and no other register.

The 462 spares and 33 tie cells add 55.3 um2 of cell area, 0.4 points of
utilization on the core outside the macros. Release 1.3's routed
utilization is 55.3% (run 012), so release 1.4 is planned at about 55.7%,
inside the 55% to 57% band. The spares' leakage is a fraction of a
microwatt at TT, and the 33 spare flops' clock pins draw some tens of
microwatts, since they are clocked on every cycle as any flop of a chain
is. The measured figures are in the run record of release 1.4.

14.2 Grid
---------

In release 1.0's grid, which releases 1.1 to 1.3 keep, two M7 straps of
the west profile stack's own grid overlap a VSS M8 strap of the engine by
only 16 nm, and the grid step inserts no via there (PDN-0110). The
macros of a stack stand 0.13 to 0.24 um apart, so the 0.3 um halo above
and below each macro made the grids of neighbouring macros overlap, and
each lower grid's M7 straps stopped 72 nm short of the upper grid's
outline, 16 nm into the M8 strap. Release 1.4's grid step gives the
profile grids no halo above and below their macros, so that every M7
strap that reaches an M8 strap of its net gets a via and the step warns
of none. The other releases keep their grids.

14.3 ECO 2 Logic
----------------

Revision 1.2 changes the next-state function of three registers of
release 1.4, and adds none. The table below lists them.

===================================  ==========================================
Register                             Next state added
===================================  ==========================================
``u_engine/u_load/saturated``        cleared by an ``ERROR`` write with bit 2
                                     set, unless a lane clips in that cycle
``u_engine/u_load/xrdata[2]``        the flag, on a register read of ``ERROR``
``u_engine/error_q``                 the flag, ORed into the bank flags
===================================  ==========================================

An ``ERROR`` write reaches the flag in one ``clk`` cycle only, the cycle
in which the load port applies the write (the write's sampled cycle), and
a clip reaches it in the cycle in which a lane's clip register is high
(cycle t+5 of section 11.1 of the interface specification). The set wins
when both fall in one cycle. The flag's register output, not its next
value, is ORed into ``error_q``, so the error status follows the flag one
cycle later, as it follows the bank flags. A set never stops a running
kernel, and no cycle count changes.

The release netlist keeps register names but no net of the RTL's decodes,
so the patch computes its terms again from register outputs: the access,
direction and target registers and offset bits 3 to 0 of the load port,
bit 2 of the write data, the three lanes' clip registers, the flag, and
the two engine reset registers. Each changed register keeps the net that
drove its D pin as an input of the patch, and the patch drives the pin.
The patch (``eco/eco2/load_patch.sv``) is synthesized with only the spare
gates' masters free. The old next-state nets arrive late, some 850 ps
after the edge at SS, so synthesis is told so and puts each one gate from
its D pin. The read data register's path is the latest of the three, and
its D pin was driven by an inverter, so the patch takes that inverter's
input instead and the inverter is left without a load. The patch needs
about 25 gates, most of them NAND2 and NOR2 with a few inverters and
OAI21s, which four to six groups around the load port's registers hold.
No buffer, delay cell or flop is needed for the function. Only engine
spares are candidates, so no patch gate lands on VDD_AON.

14.4 Metal-Only Stage
---------------------

ECO 2 is a scripted stage (``flow/eco2.tcl``) on release 1.4's final
database. Each patch cell is first given the free spare of its master
nearest to the mean place of the pins that it connects to, the cells with
the most register pins choosing first. Moves to another free spare and
swaps of two cells of one master then follow while they shorten the
patch's wire, in which the wires from the old next-state nets to the D
pins count four times. A register output reaches its loads through a tree
of buffers and inverters, and the patch takes the copy of the right
polarity that costs least in distance and arrival. Where a copy has less
than 150 ps of slack, the delay that the patch's load would add to it
counts three times, so the patch does not slow the block's own paths
through a weak flop output. A used spare leaves its tie net and takes the
patch's nets. No cell is created, removed, moved or resized, and no
placement or repair command runs, so fill and taps stay too. Only the nets
that gained or lost a pin lose their wires and are routed again, by
incremental global routing and detailed routing on M1 to M7. Every other
wire stays as it was, and M8 and M9 carry only the grid, which the stage
does not touch. No repair command runs, since it
would add cells. The stage stops if a patch path misses setup or hold at
its corner, and a hold miss is then mended by wiring a free spare buffer
or delay cell into the path, which the script does not do by itself.

The configuration ``signoff/yaqui_bpe_eco2.toml`` freezes ports, pins,
pin order, outline, placement and the base layers against release 1.4's
final layout, and the wires of V7, M8, V8 and M9. The table below gives
its goals.

==================  =====  ===================================================
Figure              Bound  Derivation
==================  =====  ===================================================
``cells_added``     0      metal only
``cells_moved``     0      metal only
``cells_removed``   0      metal only
``nets_rerouted``   150    25 patch nets, 24 release nets that gain or lose a
                           pin and at most 25 tie nets (one for each spare
                           used), doubled for the nets that the router wires
                           again around them
==================  =====  ===================================================

The frozen check does not compare each cell's master and orientation, so
``scripts/check_base.py`` compares every cell of the final DEF with
release 1.4's, fill and taps included: name, master, status, place and
orientation.

14.5 Test
---------

The testbench gains revision 1.2's cases (``eco/eco2/tests.patch``): a
clear while running and while halted, a clip and a clear in one cycle, the
interrupt enabled and masked, a bank flag that already holds the error
status high, a reset over a set, and a power-down and wake with the flag
set and ``IRQ.error`` pending. The model follows the same rules
(``eco/eco2/model.patch``), and the sign-off command's mutant check runs
on the patched RTL. The final netlist is proved equal to the revision 1.2
RTL register by register. The chains are release 1.4's, spare flops
included, and the scan shift simulation runs them with release 1.4's
chain report. The gate-level power-down and wake simulation on the final
netlist sets the flag before the power-down.

15. Test
========

Release 1.4.1 is the part handed to production test. It is tested in
three steps: a chain test and stuck-at patterns through the nine scan
chains of section 8, a March test of each of the 12 macros over AHB-Lite,
and the functional checks of the tester's own program. This section
states the fault model, the protocol and the bar that the first two are
released at. No layout or RTL of a released line changes for test, so
every gap found here is planned for a later release (section 15.8).

15.1 Fault Model
----------------

The fault list holds a stuck-at-0 and a stuck-at-1 fault on every pin of
every standard cell of the final netlist that the sign-off command reads,
which holds no fill or tap cells. The clock, scan-enable and scan-input
pins of the scan flops, the pins of the clock gates and of the tie cells
are included. Faults are collapsed by structural equivalence: the input
and output of a buffer or inverter, a controlling value on an input with
the matching output fault, and the driver and load pins of a net with one
load. Coverage is counted on the collapsed list, and the report gives the
counts before and after collapsing.

Each fault falls in exactly one class, named as test tools name them. A
fault that fits several takes the first in the table's order.

=================  =========================================================
Class              Meaning
=================  =========================================================
DT                 detected by a capture pattern
DI                 detected by implication: the chain test fails with it
UT_TIED            a tie cell or a held input (``pwr_req``, ``hresetn``)
                   holds the pin at the stuck value
UT_UNUSED          no structural path to any observation point or macro pin
UT_BLOCKED         every path is blocked by a held input or by the
                   controller's constant state, or from release 1.5 by
                   test mode
UT_REDUNDANT       a complete search, with no unknown value involved, finds
                   no test
AU                 no test in the one-capture model: every test needs a
                   macro output, another unknown value or a sequence
                   through a non-scan flip-flop
AB                 the search reached its limit: PODEM's backtrack
                   limit, and from release 1.5 on the complete search's
                   conflict limit too
ND                 none of the above: not detected
=================  =========================================================

Fault coverage is (DT + DI) / all faults. Test coverage is
(DT + DI) / (all faults - UT), so it counts AU, AB and ND against the
design. Both are given over the design without its unused spare cells,
and for three groups:

- Unused spares: the spare gates whose inputs are all still on their
  group's tie net, and the tie cells. They are read from the final
  netlist, so the spares that ECO 2 wired in count with the design, and so
  do the spare flops, which are on the chains.
- The shadow of the macros: faults whose every path ends at a macro
  input, or whose every test needs a macro output. They are AU and count
  against test coverage.
- Logic out of the chains: the power-state controller with its ``pwr_req``
  synchronizer and its settling counter (section 8), and the clamps'
  enable.

15.2 Protocol
-------------

Every test step starts from the power-up of the interface specification,
section 9.1: both clocks at 10 ns, ``hresetn``, ``rst_n`` and ``pwr_req``
low for 32 ``hclk`` cycles, then ``hresetn`` and ``rst_n`` high, then
``pwr_req`` high until ``pwr_ack`` rises. The engine is then awake and
halted. Scan leaves every register holding fill bits, so the memory test
and the functional program each start with the power-up again.

In scan, ``pwr_req`` and ``hresetn`` are held high, and ``pwr_ack`` must
stay high. The controller is then in ON. In ON its state, ``pwr_ack``,
the engine reset request, the clamp enable and its counters depend only
on the synchronized ``pwr_req``, so no shift or capture can move them
(section 8). Only ``engine_available`` follows the synchronized engine
ready, whose synchronizer is scanned, so it can change while the chains
shift. The pattern generator reads the ON state from a file of its own
(``atpg/test_mode.txt``), proves with every scan flop unknown that each
of those flip-flops keeps its value, and treats any that it cannot prove
as unknown.

Each pattern is a shift phase, a capture and the next shift phase. Both
clocks shift together at 100 MHz with ``scan_en`` high, and the phase is
as long as the longest chain, 997 cycles. The shorter chain 8 takes its
116 bits in the last cycles of the phase. The shift phase that loads one
pattern unloads the one before it. For the capture, ``scan_en`` falls,
the inputs are applied and the outputs strobed, and then exactly one
rising edge of exactly one clock is given: ``clk`` or ``hclk``, named by
the pattern. The other clock stays low, so its domain's flip-flops hold
their loaded values. Every signal between the domains is a level from a
flip-flop of the other domain (section 4.3), so in a capture of either
clock every crossing path is static, and no capture can race across the
crossing. A pattern therefore observes one domain. Faults on a crossing
path are observed in the domain that receives it. The synchronizers'
first stages are scanned and capture like any other flip-flop of their
domain. Their inputs come from the other domain, which is static in the
capture, so a metastable first stage cannot occur on the tester.

Every clock gate has its test enable on ``scan_en``, so in shift every
gate passes its clock and every chain shifts whole. In capture the gates
follow their functional enables, as latched before the edge. A flip-flop
behind a gate whose enable is low keeps its loaded value, and the pattern
generator models exactly that, so the enable faults of the gates in
front of flip-flops are tested. The memory clock gates of section 13.3
clock only the macros, so their faults are in the shadow. An enable stuck
at 1 there changes only power, and no step of the test sees it.

The macros have no bypass and no scan collar. In shift they are clocked
with whatever enables the chains hold, so their contents are lost, which
the memory test's own writes make harmless. Their outputs are unknown in
a capture, because a pattern loads no macro, and their inputs are
observed by nothing. The pattern file masks every bit that depends on a
macro output.

Resets are synchronous (section 4.3). The engine's reset is the OR of
its registered ``rst_n`` and its synchronized reset request, both from
scanned flip-flops, and is ordinary logic in capture, tested as any other
input of a flip-flop's next-state function. In shift, ``scan_en`` selects
the scan input, so no reset can disturb the chains.

15.3 Pattern Generation
-----------------------

The machine has no pattern generator, so the project has its own
(``atpg/``), written for this full-scan netlist. It reads the cell
functions from the kit's Liberty files and the netlist as the router
writes it, and traces the chains, their inversions and the clock trees
from the netlist itself. It first applies a chain test, then random
patterns with parallel-pattern fault simulation and fault dropping, and
then a deterministic top-up by PODEM for each fault left, with a stated
backtrack limit. Bits that no fault needs are filled from a fixed seed.
The seed and the thread count are fixed, so the same netlist gives the
same patterns, byte for byte. The self-test runs small netlists of the
kit's cells, in one of which a fault is redundant by construction. From
release 1.5 on, a complete search follows PODEM for every fault that it
aborts (section 16.4). Release 1.4.1's set is made without it, so that its
patterns stay those handed off.

15.4 Pattern File
-----------------

The pattern file is plain text. Each pattern names its capture clock and
gives each chain's load as the bits at its ``scan_in`` port, the input
values, the expected outputs and each chain's expected unload at its
``scan_out`` port, with a care mask for every unknown bit. The chains'
inversions are therefore inside the load and unload values, and the
tester needs no chain order. The integration notes, section 12, give the
format.

The patterns are simulated on the final netlist with the kit's cell
models and the macro models, through the chains at the shift clock, and
every bit that the mask keeps must match. Two checks prove the
simulation: a copy of the file with one expected bit flipped fails, and
faults drawn at random from the detected list, each planted in a copy of
the netlist, fail the pattern that the generator says detects them.

15.5 Memory Test
----------------

Every macro is readable and writable over AHB-Lite (interface
specification, section 7.2), so the memory test is a March C- program of
AHB-Lite transfers at the ``hclk`` rate, applied after the power-up with
the engine halted. March C- detects stuck-at, transition and
address-decoder faults, and coupling faults between cells of different
words. A word of a 64-bit macro is written as two halves, since the load
port holds the low half, and read as both halves, which each read the
whole word. The test runs with solid backgrounds and again with a
checkerboard, which reaches coupling between neighbouring bits of one
word only where the checkerboard gives them opposite values. It does not
test the engine's own read and write paths at 983.04 MHz. Every bit of
the 12 macros is written and read as 0 and 1 over AHB-Lite, so no macro
or bit needs another route. A bank's even words are in its first macro
and its odd words in its second, and the firmware's words 0 to 255 in
its first macro and 256 to 511 in its second.

15.6 Test Time
--------------

At 100 MHz a pattern costs one shift phase of 997 cycles and a capture of
three cycles. For N patterns, the chain tests included, the scan time is
(N + 1) x 997 x 10 ns + N x 3 x 10 ns, plus the power-up. The generator
simulates the power-up on the netlist as the pattern simulation applies it,
32 cycles of reset, one release cycle, the wake until ``pwr_ack`` and 16
cycles to the first shift, and counts the 75 cycles that release 1.4.1
takes. Run 017 had bounded it at 448 cycles. The
memory test's time is its transfer count times the ``hclk`` cycles that
each takes, as measured in its simulation. The table below gives the
figures of release 1.4.1 (run 017).

========================  ==========  ==================================
Step                      Count       Time
========================  ==========  ==================================
Scan, stuck-at            1,112       11.13 ms at 100 MHz
                          patterns
March C-, two             69,122      1.32 ms at 400 MHz (7.6 cycles a
backgrounds               transfers   transfer, at most 9 wait cycles)
========================  ==========  ==================================


15.7 Coverage Bar
-----------------

A production handset part is released at a test coverage of at least
98% of the stuck-at faults of the design without its unused spares. The
escape rate grows with the uncovered share, and at 2% it stays within
what such parts allow. The faults that UT_BLOCKED takes out of the
denominator, and the shadow's AU faults, are listed with the step that
would cover each, since they are real defects that scan does not see.
A miss of the bar is recorded with its figure and cause, the part is
handed off with its measured coverage, and the changes of section 15.8
are planned for the next release.

Release 1.4.1 misses the bar. Three attempts on its final netlist (run
017) gave the test coverages below, on 311,209 collapsed faults of the
design without its unused spares.

=======  ================================================  ========  ========
Attempt  Method                                            TC        FC
=======  ================================================  ========  ========
A        random patterns, PODEM at 256 backtracks and a    91.09%    84.17%
         retry at 2,048 (classes of section 15.1)
B        A, with four reordered searches of every aborted  91.25%    84.32%
         fault before the retry
C        B, with a shift-mode proof of the scan-enable     92.02%    85.02%
         faults, from random chain loads
=======  ================================================  ========  ========

The figures by group, from attempt C, are given below.

====================  ========  ========  ========  ===================================
Group                 Faults    TC        FC        Uncovered, and the step for them
====================  ========  ========  ========  ===================================
Design without        311,209   92.02%    85.02%    see the rows below
unused spares
Other                 293,679   97.83%    90.05%    5,126 aborted (test points), 743 AU
Shadow of the macros  16,860    0%        0%        16,860 AU (macro bypass or
                                                    RAM-sequential patterns)
Out of the chains     670       36.96%    20.30%    280 blocked, 232 AU (clamp pattern,
                                                    controller on a chain)
Unused spares         2,146     --        --        counted apart
====================  ========  ========  ========  ===================================

The shadow alone costs 5.86 of the 5.98 points missing, and no pattern
can reach it without a change of design or protocol. Without the shadow
the figure would be 97.75%, short of the bar by the aborted faults. Counting the blocked
faults as uncovered gives 91.92%. Of the faults that test coverage leaves
out, 22,985 are redundant, most of them pins of complex cells that
synthesis joins to one net.

15.8 Planned for a Later Release
--------------------------------

The following are not made in release 1.4.1, whose RTL and layout do not
change for test:

- A clamp pattern, so that the clamps' enable and the controller's
  power-down path are tested: ``pwr_req`` is dropped with chains loaded
  with ones on the clamped outputs, and every clamped port is strobed at
  0.
- RAM-sequential patterns with the macros modelled, or a bypass from each
  macro's inputs to its outputs in test, for the shadow.
- Launch-on-capture transition patterns at the ``clk`` period, for delay
  defects that stuck-at patterns do not reach.
- The controller on a chain of its own, shifted only with the engine
  held, for the logic out of the chains.


16. Release 1.5: Test-Ready Part
================================

Release 1.5 is the part that production test accepts. It implements
revision 1.3, which is revision 1.2 with a test mode that bypasses the 12
macros, and it is laid out afresh on release 1.4's die with release 1.4's
spare plan. With test mode off its function is revision 1.2's. Its bar
is the 98% stuck-at test coverage of section 15.7, on the same fault
model and classes (section 15.1).

16.1 Recovery by Fault Class
----------------------------

Run 017 left 5.98 points of test coverage short of the bar on release
1.4.1. The table below takes each uncovered class of that run and gives
the change that recovers it.

=======================  ========  ==========================  =========================
Group and class          Faults    Cause                       Change in release 1.5
=======================  ========  ==========================  =========================
Shadow of the macros,    16,860    a macro output is unknown   bypass of every macro in
AU                                 in capture, and no flop     test mode (16.3)
                                   observes a macro input
Other, AB                5,126     PODEM's backtrack limit     complete search of each
                                                               aborted fault (16.4)
Other, AU                743       unknown values from the     partly the bypass, the
                                   macros and the controller   rest stands
Out of the chains, AU    232       the controller's state      clamp pattern, planned
and UT_BLOCKED           and 280   and the clamp enable are    (16.5)
                                   held in scan
Other, UT_REDUNDANT      22,985    no test exists              none; proved on a sample
                                                               (16.9)
=======================  ========  ==========================  =========================

Run 017's figures set what must be recovered. Of the 287,557 faults that
test coverage counts, 264,596 were detected, and the bar needs 281,806.
A bypass that detects every shadow fault brings 281,456, 97.88%, so at
least 350 more must come from the complete search, and more again for
every fault that the bypass itself adds and leaves undetected. The
bypass's muxes add a macro-side input each, whose faults test mode
blocks (UT_BLOCKED), a ``test_mode`` stuck at 0 at a mux selects the
macro's unknown output (AU), and the memory clock gates stay in the
shadow, since no bypass observes a macro's clock pin. These change the
fault list itself, so release 1.5's figure is taken from its own list,
and section 16.10 gives what it reached.

16.2 Test Mode
--------------

Test mode is one flip-flop in the strip, ``test_mode_q``, on ``hclk``
and VDD_AON. Two more strip flops, ``entry_scan_q`` and ``entry_ready_q``,
watch ``scan_en`` during a strip reset. None of the three is on a chain.
No port is added, and ``PWR[7]`` reads test mode back (interface
specification, section 11.3).

The tester asks for test mode with ``scan_en`` high in the strip reset
and drops it for the reset's last edge. Test mode is set at the release
edge (the first rising ``hclk`` edge that samples ``hresetn`` high) if,
and only if, ``scan_en`` was high at the last-but-one edge that sampled
``hresetn`` low, low at the last such edge, and low at the release edge.
Resets are synchronous, so the last reset edge, with ``scan_en`` low,
loads every flop of the strip with its reset value, and the release edge,
with ``scan_en`` low too, is an ordinary functional edge. In the tester's
sequence no flop therefore sees ``scan_en`` high at the edge that ends its
reset. The three flops are plain flip-flops, which the layout leaves out of
the scan swap, so ``scan_en`` reaches them only through their next-state
logic. Their next state is given in the table below.

==============  ============================  ==================================================
Flop            ``hresetn`` low at the edge   ``hresetn`` high at the edge
==============  ============================  ==================================================
entry_scan_q    ``scan_en``                   0
entry_ready_q   ``entry_scan_q`` AND NOT      0
                ``scan_en``
test_mode_q     0                             ``test_mode_q`` OR (``entry_ready_q`` AND NOT
                                              ``scan_en``)
==============  ============================  ==================================================

``entry_ready_q`` is 1 only after a reset edge with ``scan_en`` low that
follows a reset edge with ``scan_en`` high, and every edge with
``hresetn`` high clears both entry flops, so only the release edge can
set test mode. Every strip reset clears it, at its first edge.

A wrong sequence leaves test mode off, and ``PWR[7]`` reads 0:

* ``scan_en`` still high at the last reset edge (dropped one cycle late):
  ``entry_ready_q`` stays 0. The strip's scan flops shift at that edge
  instead of taking their reset values.
* ``scan_en`` high at the release edge: test mode is not set. The scan
  flops shift at that edge, as they did in the first form of revision 1.3.
* ``scan_en`` low at the last two reset edges (dropped early): the request
  has expired. Every flop is reset.
* A strip reset of one ``hclk`` cycle cannot enter test mode, so the entry
  takes at least two reset cycles.

In the first two cases the strip's registers need not hold their reset
values, so AHB-Lite transfers are not defined until a strip reset with
``scan_en`` low. A functional system holds ``scan_en`` low, which clears
``entry_scan_q`` at the first reset edge and ``entry_ready_q`` at the
second, whatever their power-on state. The power-up reset is at least 16
``hclk`` cycles (interface specification, section 9.1), so no power-on
state can enter test mode, and no AHB-Lite write reaches the three flops.
A single ``scan_en`` pulse at the last-but-one edge of a functional strip
reset would enter test mode, so ``scan_en`` must be held low, free of
glitches, outside scan test.

The controller stays in RESET at every edge with ``hresetn`` low and
holds the engine reset request there, so no wake can start in the strip
reset. The tester also holds ``rst_n`` and ``pwr_req`` low through it
(section 15.2). The engine's flops of ``clk`` shift while ``scan_en`` is
high in the strip reset, and take their reset values in the wake that
follows, whose engine reset ends with ``scan_en`` low.

The entry flops' next-state paths are held constant by the case analysis
of every timed mode (``hresetn`` high in ``shift`` and ``capture``,
``scan_en`` low in ``func`` and ``off``), so they are timed in none. The
fall of ``scan_en`` before the last reset edge is the tester's fall before
a capture edge, whose setup at every scan enable pin the ``capture`` mode
times. An entry flop that sees the fall late leaves test mode off, which
fails safe.

The first form of revision 1.3 set test mode with ``scan_en`` high at
the release edge. On the stitched netlist that edge is also a shift edge,
so every scan flop of both clocks left reset holding its chain
neighbour's reset value, and the strip's AHB-Lite slave answered ERROR
outside a transfer (run 022k). Two corrections were considered. Gating
the scan enable tree with a strip flop would keep the tester's sequence,
but it puts a gate and a flop of ``hclk`` in front of every scan enable
pin of both clocks, changes the shift and capture models and the tree
that the layout builds, and still lets the flops shift at a one-cycle
reset. Taking the request during the reset changes only the strip's
entry logic and the tester's power-up, and sets test mode only where the
tester's sequence met the rule, so it was chosen.

The table below gives the events that could reach test mode and what
each does.

===============================  ==========================================
Event                            Effect on test mode
===============================  ==========================================
Functional traffic               none: functional systems hold ``scan_en``
                                 low, so no request is taken
AHB-Lite write to any address    none: no register bit writes it
``scan_en`` high with            none: the entry flops are held at 0
``hresetn`` high
``hresetn`` low                  cleared at the first reset edge, and set
                                 again at the release only after a request
``rst_n`` low                    none: the engine's reset does not reach
                                 the strip
``pwr_req`` low while set        none: the engine powers down and wakes as
                                 in section 6, and the bypass acts again
                                 after the wake
Scan shift                       none: the flops are on no chain, and their
                                 next state is their own with ``hresetn``
                                 high
===============================  ==========================================

The tester enters test mode in the power-up of section 15.2. It holds
``scan_en`` high from the start of the 32 reset cycles, drops it for the
last reset cycle, releases ``hresetn`` with ``scan_en`` low, and keeps
``scan_en`` low until the wake has ended. The engine then wakes as in
section 9.1, with its resets applied, and the first pattern's shift
follows. Leaving test mode takes a strip reset with ``scan_en`` low,
which also resets the engine (interface specification, section 10).

``test_mode_q`` fans out to the 12 wrappers across the strip's edge, and
is neither a handshake level nor a toggle of section 4.3. It is constant
in every mode that is timed or run: 0 from reset on in ``func`` and
``off``, and 1 from the power-up on in ``shift`` and ``capture``, and the
constraints of each mode hold it there by case analysis, which removes
the bypass paths from ``func`` and ``off``. It changes at the first
``hclk`` edge after a strip reset, while the controller still holds the
engine off, and at the first edge of a strip reset, after which the
controller passes RESET to OFF and the engine loses its state anyway. A
capture across that edge is not a case of any test step. The sign-off
command's crossing check finds no crossing on it, since the case analysis
of every timed mode holds it constant.

The flop takes ``hresetn`` at the port, not a registered copy, so no
chain and no capture can clear it. The strip's PWR read and the engine's
muxes share its output, and nets into strip gates are held around repair
(section 6), so the layout moves the engine's loads behind a strip buffer
of their own (``u_aon/test_mode_feed``), which repair then buffers across
the engine.

16.3 Macro Bypass
-----------------

Two routes reach the shadow: patterns that model each macro as a memory
(a write and a later read in one pattern, several captures), or a bypass
from each macro's inputs to its outputs in test mode. The project's
generator is a one-capture generator, the macros sit behind gated clocks
(section 13.3), and a sequential search through 12 memories would cost
far more than the logic it reaches. The bypass keeps the single capture,
so it was chosen.

Each wrapper gains an input ``test_mode``. With it low, ``rdata`` is the
macro's read data. With it high, ``rdata`` is the bypass value, formed in
the same cycle from the wrapper's own inputs. For an address width A and
a data width W, the control vector ``c`` holds ``addr`` in its bits
A-1 to 0, ``we`` in bit A and ``ce`` in bit A+1, and bypass bit i is
``wdata[i]`` XOR ``c[i]`` for i below A+2 and ``wdata[i]`` above. Every
read data bit is then controlled by a write data bit, and every macro
input is observed at a read data bit. The macro itself is still clocked
and written, so its contents are lost in test, which the memory test's
own writes make harmless.

A combinational bypass forms a loop if a macro's inputs depend on its own
read data in the same cycle. The firmware's read data reaches its own
``ce`` and address through the instruction's sequencing field, but only
bits 63 to 58 do, and those bypass bits are plain write data bits. No
loop is left at gate level.

The table below gives the bypass logic and its cost. Area is taken from
synthesis of revision 1.3 against revision 1.2, with the constraints of
16.6, so it includes synthesis's re-optimisation of the paths around the
muxes.

========================  ===========  ============  ==========================
Macros                    Mux bits     XOR gates     Notes
========================  ===========  ============  ==========================
6 x ``fakeram_256x64``    6 x 64       6 x 10        firmware and banks
3 x ``fakeram7_64x28``    3 x 28       3 x 8         MAC, operand, address
3 x ``fakeram7_64x21``    3 x 21       3 x 8         write-back, special, stream
Total                     531          108           +793 cells, +70.1 um2 at
                                                     synthesis (+1.0%)
========================  ===========  ============  ==========================

The kit has no mux cell, so each mux is folded into the AND-OR gate that
already takes the read data. Each read path gains that gate's extra
input, about 20 ps at SS. The table below gives each macro group's worst
read path (from its outputs) and input path (to its pins) at SS, with
the views' parasitics and propagated clocks, on release 1.4.1 and on
release 1.5 (``make macro_slack``, run 019d). The figures are the router's
own timing and rest on the macros' typical-only views.

======================  ==================  ==================  ==================  ==================
Macros                  Read, 1.4.1 (ps)    Read, 1.5 (ps)      Input, 1.4.1 (ps)   Input, 1.5 (ps)
======================  ==================  ==================  ==================  ==================
Banks (4)               194.3 to 211.8      161.2 to 171.6      102.5 to 119.6      128.5 to 145.1
Firmware (2)            115.7 to 119.6      127.5 to 128.7      111.0 to 111.2      140.3 to 141.7
Address table           44.6                3.7                 372.1               327.0
Other profile (5)       174.3 to 355.3      179.7 to 219.5      150.6 to 403.9      148.3 to 400.5
======================  ==================  ==================  ==================  ==================

The address table's read path is the tightest, and it sets release 1.5's
setup slack: its read data passes the bypass gate into the address
generators' arithmetic, and its clock arrives through the memory clock
gate 23 ps after the capturing flop's (sign-off timing of run 019d). The XOR gates load ``addr``, ``we`` and ``ce`` with
one more input each, which the input paths' slack absorbs.

The bypass toggles in function too, since its inputs do. Its 108 XOR
gates and the extra mux inputs switch with the macros' inputs, which at
the peak window is about 0.2 mW, against release 1.4.1's 71.7 mW and
2.31% drop on VDD_SW over the same window (run 015f), 0.09 points below
the limit. At the drop's rate of about 0.032 points per mW, 0.2 mW costs
under 0.01 points.

In ``capture`` the bypasses chain within one cycle: firmware read data
forms the profile addresses, whose bypass forms the bank addresses, whose
bypass feeds the lanes. That path crosses three bypasses and about 2 ns
of logic at SS, within the 10 ns capture period. A bypass bit without an
XOR is one gate between a flop and the next flop, so hold in ``capture``
is the risk. The flow repairs hold on the ``func`` constraints, in which
the scan inputs' hold checks stand, since the flops' checks on them are
not conditioned on ``scan_en``, but the bypass paths are held off. So
``capture`` is judged on the routed layout by the sign-off command, and a
miss is repaired by the ECO stage. The clocks
stay asynchronous in ``capture``: the crossing constraints of every mode
bound the paths between ``clk`` and ``hclk`` and take hold off them, as
section 15.2's single-clock capture allows.

16.4 Aborted Faults and Test Points
-----------------------------------

A fault is aborted when PODEM reaches its backtrack limit, which says
nothing about the fault itself. The generator therefore runs a complete
search on each aborted fault before any test point is placed: a SAT
problem over the fault's cone, first with every unknown source in
three-valued form, so that a solution is a test, and then with those
sources as free values, so that no solution proves the fault redundant
whatever the unknowns hold. A fault that the search leaves undecided
within its conflict limit stays AB.

Test points would cost a scan flop and a gate each, about 0.45 um2, and
the utilization of 16.7 leaves little room for them. They are placed only
if the bar is missed after the search, where the faults that it leaves
aborted or AU cluster, with their area counted against 16.7.

The search was first run on release 1.4.1's netlist (run 021a), to read
the 5,126 aborted faults of run 017 by cause. The table below gives what
it found. Almost every aborted fault needs a macro's output: 3,986 of
them lie in the five address generators, whose arithmetic takes the
address table's read data, and 422 in the sequencer behind the firmware.
They are the shadow's edge, which PODEM could not tell from a hard fault,
so the bypass recovers them and no test point is needed.

===========================  ==============  ==============
Final class                  Release 1.4.1   Release 1.5
                             (run 021a)      (run 021b)
===========================  ==============  ==============
Aborted by PODEM             5,126           268
Detected by the search       55              73
Redundant                    107             191
Needs an unknown value       4,963           3
Still aborted                1               1
===========================  ==============  ==============

On release 1.4.1 the search raises test coverage only from 92.02% to
92.07%. On release 1.5 the bypass leaves PODEM 268 aborted faults, and
no test point is placed.

16.5 Controller, Clamps and Logic Out of the Chains
---------------------------------------------------

The power-state controller, its ``pwr_req`` synchronizer and settling
counter, and the clamp enable stay out of the chains. On a chain, the
shift would move the power state, ``pwr_ack`` and the clamps, so the
engine could be clamped or reset while its chains shift. Their 670
faults are 0.2% of the list. A clamp pattern (``pwr_req`` dropped with
the clamped outputs loaded with ones, every clamped port strobed at 0)
and a pattern of the controller's power-down path are planned for a
later release, and the gate-level power-down and wake simulation
exercises both on the final netlist in the meantime, without counting
toward coverage.

16.6 Modes and Constraints
--------------------------

The specification's limits add the mode ``capture``: both clocks at
10 ns, ``scan_en`` low and the tester's port budgets of 2.5 ns. In release
1.5 it also sets test mode by case analysis, so every bypass path is timed
in ``capture``, hold at FF included. ``shift`` sets test mode too, and
``func`` and ``off`` hold it at 0. The earlier releases, which have no
test mode, gain the same ``capture`` mode without it: it times their
functional paths at 10 ns with the clamps open, as their patterns of
section 15 capture.

16.7 Layout
-----------

Release 1.5 takes release 1.4's outline, macro places, grid, bumps and
spare plan (section 14.1): 462 spares and 33 tie cells in 33 groups,
within 25 um of every engine row point and 27 um of every strip row
point. Its ports, pins and pin order are release 1.0's. The bypass gates
take the macros' read data and inputs, whose pins lie on the macros'
edges that face the logic (section 7.2), so placement puts them beside
those pins. ``test_mode_q`` and its feed buffer stand in the strip, and
repair's buffers carry it into the engine on VDD_SW.

Release 1.4's utilization is 56.1%, about 7,132 um2 of 12,713 um2. The
bypass adds about 70 um2 at synthesis, about 78 um2 after the growth from
synthesis to routing, so about 0.6 points, which leaves about 0.3 points
below 57% for the feed buffers, hold cells and any test point. The routed
layout of run 019d reached 56.9%, 0.8 points above release 1.4.1's, with
1,618 more cells and no test point.

Hold repair pads only the ends under its 5 ps margin, at the tree, at
global route and on the routed block, and may use the RVT delay cells
HB1xp67 and HB2xp67 beside the LVT ones. Padding every end that met the
margin narrowly, as the repair does by default, took 1,683 hold buffers
(about 128 um2) in run 026, 1,225 of them on scan inputs that kept 15 ps
or more after routing, and left the block at 57.6%. The layout of run
029 has 727 hold cells and 56.7%.

Each memory's clock gate takes the clock one buffer ahead of the nearest
register leaf, as in release 1.4, but no feed net takes more than one
gate. Five of the profile tables' gates on one net made it 30 ps later
than the other feed nets, and the address table's read paths missed
setup by 20.5 ps (run 029).

16.8 Protocol
-------------

The test-mode power-up of section 15.2 holds ``scan_en`` high for the
first 31 of the 32 reset cycles and low from the last reset cycle on
(section 16.2), so test mode is set at the release edge, and the engine
wakes as it does in function. The pattern file says so in its header
(``power_up test_mode``). The generator takes ``test_mode_q`` as a held 1
and ``entry_scan_q`` and ``entry_ready_q`` as held 0s, and proves all
three stable as it does the controller's flops. The memory test and the
functional program start from the power-up of section 15.2 with
``scan_en`` low, so test mode is off.

16.9 Redundant Faults
---------------------

Run 017 counted 22,985 faults redundant, 7.4% of the collapsed list, on
the generator's search alone. They are broken down by cell type and by
cause: an input joined to another input of the same cell, a fault masked
in its fan-in or fan-out by reconvergent logic, a value held by a tie
cell or by the test constraints, and the rest. A fault is proved
redundant with the equivalence checker on a copy of the final netlist
with the pin tied to its stuck value, proved equal to the netlist under
the test constraints (``scan_en`` at 0, ``pwr_req`` and ``hresetn`` at 1,
the controller's held state, and on release 1.5 test mode set), with
registers matched by name, so that one capture frame is compared. A
fault that is not proved counts as not detected.

A sample of 50 would leave one failure standing for about 460 faults,
more than the bar's margin, so every fault whose cause is not a joined
input is proved, and a uniform sample of 60 and a sample of 60 joined
faults, seed 17, are proved as well (run 020). The table below gives the
causes and the proofs.

=========================  ==============  ==============
Cause, and proofs          Release 1.4.1   Release 1.5
=========================  ==============  ==============
Joined input               22,354          24,256
Reconvergent               240             300
Held by test constraints   0               1
Other                      391             417
Proved, of them            751             838
Refuted or undecided       0               0
=========================  ==============  ==============

A joined input's fault is masked by its own cell's function, since the
cell sees the same value on both pins. Synthesis joins them because the
wider cell is the smaller one in the kit (an AO32x1 is 0.117 um2 against
0.131 um2 for an AO22x1), so the 8,996 such cells of release 1.4.1 and
9,875 of release 1.5 are not area to recover. No redundant fault was
refuted, so the coverage figures stand.

16.10 Targets and Results
-------------------------

Release 1.5 has the targets of every release, and the table below
gives them. The figures are those of the run records named in the
release notes, section 8.

==================================  ==========================================
Target                              Bar
==================================  ==========================================
Setup at SS, ``func``               at least 0, with the margin stated
Setup at SS, other modes            at least 0 in ``off``, ``shift`` and
                                    ``capture``
Hold at FF                          at least 0 in every mode, ``capture``
                                    included
Utilization                         55% to 57%
SLVT share                          at most 28%
Static drop over the peak window    at most 2.4% on VDD_SW, VDD_AON and VSS
Power over the workload run         at most 57.3 mW (goal)
Registers on chains                 all but the listed out-of-chain set
                                    (section 8, section 16.2)
Stuck-at test coverage              at least 98% of the design without its
                                    unused spares
==================================  ==========================================

The table below gives what release 1.5 reached against release 1.4.1,
from run 029 and runs 029c and 029d for release 1.5, with its corrected
entry, port corrections and hold repair, and runs 015f and 017 for
release 1.4.1. The release notes, section 8.3,
give every figure with its run, power and drop included.

==================================  ==============  ==============
Figure                              Release 1.4.1   Release 1.5
==================================  ==============  ==============
Placed standard cells               45,630          46,461
Utilization                         56.1%           56.7%
SLVT share                          3.4%            2.5%
Setup at SS, ``func``               +35.2 ps        +15.2 ps
Hold at FF, every mode              +2.5 ps         +4.9 ps
Test coverage, design               92.02%          99.10%
Fault coverage, design              85.02%          91.34%
Shadow of the macros (AU)           16,860          1,833
Patterns                            1,112           1,425
Scan test time at 100 MHz           11.13 ms        14.29 ms
==================================  ==============  ==============

The bypass turned the shadow and nearly every aborted fault into
detected ones, and the complete search decided the faults that PODEM
still aborted, so no test point was placed. The address table's read
path, which takes a bypass gate, set the setup margin of the first
layout at 7.2 ps. The ECO stage now rebuilds those gates with the read
bit on their fastest input (run 023), and with one memory clock gate on
each feed net (section 16.7) the same path sets the margin of run 029 at
15.2 ps. The corrected layouts of runs 023 and 026 stood 0.5 and 0.6
points above the utilization band, and hold repair that pads only the
ends under the margin (section 16.7) keeps run 029 at 56.7%.

16.11 Events, Push Count, Power-Down and Crossing Response
----------------------------------------------------------

Revision 1.3 also corrects six behaviours at the ports that revisions
1.0 to 1.2 share (release notes, section 9.6). The changes are listed
below.

- Firmware events. The engine's event toggle moves at most once in 16
  ``clk`` cycles. An event within that time sets a pending flag, and the
  toggle moves for it when the 4-bit wait counter has run out. Each level
  then lasts at least 16.3 ns, two ``hclk`` periods whenever ``hclk`` is
  at least an eighth of ``clk``, so the strip's synchronizer samples
  every level and sees every move. The toggle, the flag and the counter
  reset with the controller's engine reset request alone, so ``rst_n``
  moves nothing that the strip counts.
- Push count. The write-back delay line carries a push bit beside each
  valid bit, written at issue. An issue with delay d from 1 to 6 writes
  slot d-1 in place of the entry moving down from slot d, and an issue
  with delay 0 reads the table in place of the entry leaving slot 0.
  When that entry is a push, the sequencer's count of pushes still to be
  written falls by one in that cycle, so the count rises with each push
  issued and falls with each push written or replaced.
- Power-down in reset. The quiesce request's synchronizer and the
  engine's confirmation register reset with the controller's request
  alone, and keep running through ``rst_n``. An engine in reset is
  halted, with its output empty and ``s_axis_tready`` low, so it
  confirms, and after ``rst_n`` it stays quiesced.
- Crossing response. ``rst_n`` no longer resets the engine's
  acknowledge, error flag and read data. In reset the acknowledge falls
  once the request has fallen, as outside it, and the other two hold. A
  request that waits in reset is answered with ERROR in reset, as a
  refused access is, so that neither the bus nor a power-down waits for
  ``rst_n`` to rise.
  The engine's request synchronizer resets with the controller's
  request, so it sees that fall. In the strip, the error flag and the
  read data pass a 33-bit two-flop synchronizer, and the slave takes the
  response in a phase of its own one ``hclk`` cycle after it sees the
  acknowledge, when every bit has passed both stages. The registers
  that form the response then decide from synchronized bits, and an
  engine access takes one ``hclk`` cycle more.

Synthesis gives 79 more registers and 26.6 um2 more area than the
revision before the change (8,162 against 8,083 registers).
