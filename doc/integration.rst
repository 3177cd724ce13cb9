.. ============================================================================
.. integration.rst  Yaqui-BPE chip integration notes
.. ============================================================================

=============================
Yaqui-BPE Integration Notes
=============================

1. Block
========

Yaqui-BPE is delivered as one hard block, ``yaqui_bpe``, for the baseband
cluster, which carries eight copies. Each copy has a switched engine supply
(VDD_SW), an always-on strip supply (VDD_AON) and a shared ground (VSS).
Every port is on the long south edge. Ports, registers and the
programming model are given in the Yaqui-BPE Interface Specification. The
die is 146.772 um by 122.310 um.

2. Views
========

The Makefile builds the views below from the committed sources, under
``build/views``. ``make views`` builds them all and ends with the view
check, and ``make signoff`` builds them before the sign-off run. None of
them is committed, except release 1.4.1's hand-off set, which adds timing
models of the shift and off modes (section 12).

=============  ==============================================  ======================  ==============
View           File under ``build/views``                      Contents                Target
=============  ==============================================  ======================  ==============
GDS            ``yaqui_bpe.gds``                               final layout, merged    ``make gds``,
                                                               with the kit's cells    copied by
                                                                                       ``make views``
LEF            ``yaqui_bpe.lef``                               abstract with the       ``make views``
                                                               three supply pins
Netlist        ``yaqui_bpe.v``                                 final netlist,          ``make views``
                                                               without taps or fill
Parasitics     ``yaqui_bpe.spef``                              extracted final         ``make views``
                                                               layout
Liberty        ``yaqui_bpe_ss.lib``, ``_ff.lib``, ``_tt.lib``  functional mode, one    ``make views``
                                                               corner a session
Constraints    ``yaqui_bpe_MODE_CORNER.sdc``                   func, off, shift and    ``make views``
                                                               capture at ss, ff
                                                               and tt
Power intent   ``yaqui_bpe.upf``                               the committed UPF       ``make views``
=============  ==============================================  ======================  ==============

Each SDC holds one mode at one corner and sources no other file. Times are
in ps and loads in fF. The port delays count from the clock pin of the
register nearest the mean clock arrival at that corner
(``-reference_pin``), so the port budgets follow this layout's clock tree.
That register differs between corners, so the block is timed at each
corner with that corner's file. The SDC keeps the driving cell and load on
the ports, which stand for the block's neighbours when the block is timed
flat on its own.

The power intent names its cells by instance path, and the netlist is
flat, with the hierarchy kept in its escaped names (``\u_engine/...``).
Every cell under ``u_engine/`` belongs to PD_ENGINE and every other cell to
PD_AON, and each stands in rows of its domain's supply.

The view check fails when a view is missing or empty, when an SDC sources
any file, and when the LEF's size or ports differ from the final layout.

3. Timing Models
================

The Liberty models describe the functional mode with the engine powered.
They are written without a driving cell on the inputs, because the top
counts its own driver. The following are left out, and the integrator
must constrain them at the top instead:

- The off and shift modes. Scan is timed at the top from the shift-mode
  SDC, and the off mode needs no model beyond the clamped outputs at 0.
  Release 1.4.1 has models of both modes (section 12.4).
- The scan ports. ``scan_in[8:0]``, ``scan_out[8:0]`` and ``scan_en``
  carry no arc, so the top must time the chains with the netlist or leave
  them to its own test constraints. Release 1.4.1's shift models give the
  chains' arcs, and release 1.5's shift and capture models also time
  ``scan_en`` (section 13.4).
- The ``pwr_req`` bound. The model has only a setup check of the first
  synchronizer flop against ``hclk``. The top must keep ``pwr_req``
  asynchronous, with ``set_max_delay 1000`` ps from the power manager's
  flop (no clock latency) and ``set_false_path -hold``.
- The ``pwr_ack`` bound. The model gives a plain clock-to-output arc from
  ``hclk``, and leaves out the block's ``set_max_delay -to`` and its hold
  exception. The top must bound the path from the block's pin to the
  power manager's synchronizer with ``set_max_delay 1000`` ps and
  ``set_false_path -hold``, as the manager samples it on its own clock.
- The crossings between ``clk`` and ``hclk``. They lie inside the block
  and need nothing at the top.
- The unread AHB inputs ``hburst``, ``hprot``, ``hmastlock`` and
  ``htrans[0]``, which have no arc.

The stream outputs (``m_axis_*`` and ``s_axis_tready``) also carry an arc
from ``hclk`` through the clamp enable. The clamp enable switches only
while the engine holds those outputs at 0, so the top may set that arc
false.

4. Clocks and Resets
====================

``clk`` (983.04 MHz) and ``hclk`` (400 MHz) are asynchronous. The
neighbours of the stream ports run on ``clk`` with 410 ps of input and
output budget each, and the fabric has 1250 ps on the AHB ports. Both
budgets are taken from the mean clock arrival of the block's registers,
which the handed-off SDC resolves for this layout.

The resets are synchronous, and each needs its clock running.

=============  =====================================================================
Reset          Length
=============  =====================================================================
``hresetn``    at least 16 ``hclk`` cycles low at power-up, with ``clk`` running, so
               that the engine's outputs reach their reset value before the clamps
               assert 8 ``hclk`` cycles into the reset
``rst_n``      one ``clk`` cycle low is enough. It passes two flip-flops, and
               resets the engine alone
=============  =====================================================================

``clk`` must run whenever the engine is powered, and in particular during
wake. A fabric reset also resets and restarts a running engine.

5. Power Sequence
=================

The power manager drives ``pwr_req`` and watches ``pwr_ack`` in a
four-phase handshake, and switches VDD_SW through the external PMIC.
``pwr_req`` enters a two-flop synchronizer on ``hclk``, and ``pwr_ack``
is a flip-flop output on ``hclk`` that the manager synchronizes on its own
clock. The steps of each sequence are listed below in ``hclk`` cycles of
the power-state controller.

=======================================  ===========================================
Wake step                                Cycles
=======================================  ===========================================
``pwr_req`` rises, synchronized          2
OFF to WAKE                              1
WAKE: engine held in reset, clamps on    16 (at least 39 ``clk`` cycles); the clamps
                                         release on the last
RELEASE: engine reset request falls      1, then the engine's two-flop reset
                                         synchronizer on ``clk``
Engine ready, synchronized into strip    2, after the engine's ready flop sets
``pwr_ack`` rises (ON)                   on the cycle the ready level arrives
=======================================  ===========================================

VDD_SW must be stable before ``pwr_req`` rises. Firmware, tables and data
must be loaded again after a wake, because the engine's memories lose their
contents.

=======================================  ===========================================
Power-down step                          Cycles
=======================================  ===========================================
``pwr_req`` falls, synchronized          2
DRAIN: engine accesses get ERROR         until the open crossing handshake ends and
                                         the engine reports halted with its output
                                         empty (each level through 2 cycles)
QUIESCE: input stream stops              until the engine confirms (2 cycles of
                                         synchronizer)
Clamps assert                            on the cycle the confirmation arrives
ISOLATE: engine reset, ``pwr_ack``       1
falls (OFF)
=======================================  ===========================================

VDD_SW may be dropped once ``pwr_ack`` has fallen. If ``pwr_req`` rises
again in DRAIN or QUIESCE, the block returns to ON and ``pwr_ack`` never
falls. While the engine is off, every AHB access to the engine gets an
ERROR response at once, the stream ports are idle (``s_axis_tready`` and
``m_axis_tvalid`` low), ``irq`` stays valid, and the strip's registers
answer.

6. Power Grid and Bumps
=======================

The block's grid reaches M9, and M8 and M9 carry power only. The block
expects bumps on a 40 um grid from (20, 20) um at its lower-left corner,
with 16 um pads. VDD_SW and VSS alternate, and VDD_AON takes the VDD_SW
sites of the south row. The table gives each site, its centre and its
net. The east column's pads reach 1.2 um past the block's edge.

======  ================  ==========
Site    Centre (um)       Net
======  ================  ==========
A1      (20, 20)          VDD_AON
A2      (60, 20)          VSS
A3      (100, 20)         VDD_AON
A4      (140, 20)         VSS
B1      (20, 60)          VSS
B2      (60, 60)          VDD_SW
B3      (100, 60)         VSS
B4      (140, 60)         VDD_SW
C1      (20, 100)         VDD_SW
C2      (60, 100)         VSS
C3      (100, 100)        VDD_SW
C4      (140, 100)        VSS
======  ================  ==========

Row A is the south row, and column 1 the west column. Each VDD_AON bump
feeds a 1 um M9 strap that drops onto the strip's M8 straps. Every other
bump lands on the M9 straps of its net that cross its pad.

The specification allows 3% of static drop at 1.25 times peak power, which
is 2.4% at the peak power, that of the peak window (section 10). The
block's own drop, measured from ideal supplies at its bumps, is given with
each release's figures in the release notes. Release 1.0 was first
analysed over the whole workload run (at most 2.08% on VSS, that is 2.6%
at 1.25 times that power), which left the chip's grid 0.4%. Over the peak
window, the matrix product's kernel, it is 2.23% on VDD_SW, 2.79% at 1.25
times peak power, so the chip's grid and bumps may add at most 0.21%
(section 10, run 013). The analysis adds the kit Liberty's own SRAM power
to the specification's SRAM power, so the block's share is conservative.

7. Scan
=======

Nine chains run between ``scan_in[8:0]`` and ``scan_out[8:0]`` with
``scan_en`` high and both clocks at 100 MHz. Chains 0 to 7 are the
engine's, on ``clk``, and chain 8 is the strip's AHB slave, on ``hclk``.
Chains invert from input to output. The power-state controller is on no
chain. Scan must be run with the engine awake (after a wake, ``pwr_ack``
high) and with ``pwr_req`` and ``hresetn`` held high, so that the clamps
stay released. Outside shift, ``scan_out`` is held at 0. Release 1.4.1
is handed to test with patterns, their coverage and a memory test
(section 12). Release 1.5 adds a test mode, set at power-up, in which
every macro is bypassed (section 13).

8. Revision 1.1
===============

Release 1.1 is release 1.0 with ECO 1, which adds ``STATUS.saturated``
(bit 9 of ``STATUS``, interface specification 11.1). ``make eco1`` builds
it on release 1.0's final database, and its views lie under
``build/eco1/build/views`` with the same file names as release 1.0's. The
table below lists what changed for the chip.

=====================  =====================================================
Item                   Release 1.1 against release 1.0
=====================  =====================================================
Ports                  unchanged: names, directions, pin shapes, edge and
                       order (the sign-off frozen check, 0 changes)
Outline, supplies      unchanged: die, core, M8 and M9 straps, bump map
Registers              ``STATUS`` bit 9 added, reset 0; bit 9 read 0 in 1.0
Scan                   chains, their order and lengths unchanged; the 16 new
                       registers are on no chain
Power sequence         unchanged
GDS, LEF               new layout, same outline and pins; the LEF passes
                       the view check against the ECO layout
Netlist, SPEF          1,185 cells added, none removed or moved
Liberty                the same 597 arcs, with the ECO layout's delays
SDC                    the same constraints, written on the ECO netlist
UPF                    unchanged
=====================  =====================================================

The ECO's sign-off run gave +34.0 ps of setup at SS and +5.9 ps of hold at
FF, a port register skew of 6.0 ps on ``clk``, 67.4 mW on the workload,
and an IR drop of 2.08% on VSS (runs 007e). The block's IR share of
section 6 holds for both releases.

9. Release 1.2
==============

Release 1.2 is the 1,105.92 MHz grade of revision 1.1, with the same
function, registers and power sequence as release 1.1. It is laid out
afresh on release 1.0's die, so it has the same outline, ports, pin
shapes and pin order (the sign-off frozen check, 0 changes against
release 1.0), the same supplies, bump map and feed points, and its LEF
can replace release 1.0's or 1.1's in the cluster's floorplan. ``make
fast`` builds it in a patched copy of the repository, and its views lie
under ``build/fast/build/views`` with the same file names as release
1.0's. The table below lists what differs between the grades.

=====================  =====================================================
Item                   Release 1.2 against releases 1.0 and 1.1
=====================  =====================================================
``clk``                1,105.92 MHz; the constraints and timing views use
                       904.22 ps; ``hclk`` and scan shift are unchanged
Stream and reset       the same 410 ps input and output budgets, now of a
ports                  904.22 ps period; the port registers lie within
                       9.0 ps of the mean clock arrival
AHB-Lite ports         unchanged (1,250 ps of a 2,500 ps ``hclk``)
Clock latency          200 ps at SS to the mean register (186 ps in 1.1),
                       which the views' SDC resolves
Timing models          the same 597 arcs, functional mode, with the new
                       layout's delays; setup and hold arcs of the stream
                       ports are checked against the new period at the top
Netlist, SPEF, GDS     new layout: 47,061 cells, 13.2% of them SLVT
SDC                    the same constraints but the ``clk`` period, written
                       on the grade's netlist for each mode and corner
Scan                   all 8,059 scan flops on the nine chains, the ECO's
                       16 registers included; chains 0 to 6 hold 994 flops,
                       chain 7 988 and chain 8 113; the chain order differs
                       from release 1.0's, so patterns are the grade's own
Power                  73.2 mW on the workload at TT (67.4 mW in 1.1), of
                       which 60.1 mW in the macros and 1.66 mW leakage
IR drop                2.28% on VSS, 2.22% on VDD_SW, 0.41% on VDD_AON at
                       the workload's power
UPF                    unchanged
=====================  =====================================================

The block's own drop at 1.25 times peak power is 2.85% on VSS for
release 1.2, against 2.6% for releases 1.0 and 1.1. Of the
specification's 3%, the chip's grid and bumps may therefore add at most
0.15% over a release 1.2 block, and a cluster that may take either grade
must be built to that share. The figures come from run 009e. The
sign-off analysis at the peak window (section 10) gives the shares that
stand.

10. Release 1.3
===============

Release 1.3 is a low-power part of revision 1.1 at 983.04 MHz, with the
same function, registers, cycle counts and power sequence as release 1.1.
Each memory's clock is gated by its access enable, so a memory is clocked
only on the cycles on which it is read or written. The part is laid out
afresh on release 1.0's die, so it has the same outline, ports, pin
shapes and pin order (the sign-off frozen check, 0 changes against
release 1.0), the same supplies, bump map and feed points, and its LEF
can replace that of any earlier release in the cluster's floorplan.
``make lp`` builds it in a patched copy of the repository, and its views
lie under ``build/lp/build/views`` with the same file names as release
1.0's. The table below lists what differs from release 1.1.

=====================  =====================================================
Item                   Release 1.3 against release 1.1
=====================  =====================================================
``clk``, ``hclk``,     unchanged: 983.04 MHz (1,017.25 ps), 400 MHz,
scan shift             100 MHz
Ports and budgets      unchanged; the port registers lie within 6.8 ps of
                       the mean clock arrival at SS (6.0 ps in 1.1)
Clock latency          218 ps at SS to the mean register (186 ps in 1.1),
                       which the views' SDC resolves
Timing models          the same 597 arcs, functional mode, with the new
                       layout's delays
Netlist, SPEF, GDS     new layout: 44,837 cells, 12 memory clock gates
                       (``ICGx5``) beside the memories' clock pins
SDC                    the same constraints, written on the part's netlist
                       for each mode and corner
Scan                   all 8,059 scan flops on the nine chains, the ECO's
                       16 registers included, in the part's own order;
                       the memory clock gates pass the clock while
                       ``scan_en`` is high
Power                  35.9 mW on the workload at TT (67.4 mW in 1.1),
                       of which 24.7 mW in the macros
IR drop                1.30% on VDD_SW, 0.70% on VSS, 0.36% on VDD_AON at
                       the workload's power
UPF                    unchanged
=====================  =====================================================

The saving comes from the cycles on which a memory is idle, which are
nearly all of the ``workload`` run, since the run loads firmware, tables
and data over AHB-Lite before its kernel. Inside the kernel, where every
lane and both banks are busy, the part saves only the firmware memory
that the kernel does not read, and the peak is not lower.

Every release's power and static drop are signed off over its peak
window, the kernel of highest power among all kernels of all testbench
runs (plan, section 9.2): the matrix product's for releases 1.0 to 1.2,
whose memories are clocked on every cycle, and the channel-estimation
kernel of the ``workload`` run for release 1.3. The table below gives the
sign-off figures of run 013 at TT. The VDD_AON column is the highest
figure found for the strip, with its window: the peak window's, the whole
``workload`` run's (run 012 for releases 1.0 to 1.2) or, for releases 1.1
and 1.3, the 1,044.5 ns kernel of the ``reset_core`` run that the survey
of every kernel found highest (run 013a).

=======  ======================  =======  =======  =======  ================  ===========  ===========
Release  Peak window             Power    VDD_SW   VSS      VDD_AON           Own drop at  Left to the
                                                                              1.25 x peak  chip's grid
=======  ======================  =======  =======  =======  ================  ===========  ===========
1.0      ``matmul``,             75.2 mW  2.23%    2.18%    0.41%, whole run  2.79%        0.21%
         3,850.9-3,876.3 ns
1.1      ``matmul``,             75.5 mW  2.24%    2.18%    0.52%,            2.80%        0.20%
         3,850.9-3,876.3 ns                                 ``reset_core``
1.2      ``matmul``,             82.6 mW  2.34%    2.37%    0.41%, peak       2.96%        0.04%
         3,847.9-3,870.5 ns                                 window
1.3      ``workload``,           71.5 mW  2.27%    2.14%    0.48%,            2.84%        0.16%
         23,028.4-23,276.6 ns                               ``reset_core``
=======  ======================  =======  =======  =======  ================  ===========  ===========

Static drop scales with current, so the block's own drop at 1.25 times
peak power is 1.25 times the worst supply's figure at the peak window.
Of the specification's 3%, the chip's grid and bumps may add at most the
last column over a block of that release, and a cluster that may take
several releases must be built to the smallest share, 0.04% with release
1.2. These shares replace those given from the whole run's power in
sections 6, 8 and 9 (2.6% and 2.85% own drop) and from the kernel of the
``workload`` run in run 011 (0.21%, 0.05% and 0.16% for releases 1.1 to
1.3). The strip's figures for releases 1.0 and 1.2 come from the peak
window and the whole run only; on release 1.1 the survey of every kernel
found 0.11% more than the whole run. The part's other figures come from
run 011c. A cluster that runs at 983.04 MHz should take release 1.3, whose timing
views, abstract and pins are interchangeable with release 1.1's, and
whose average power on the ``workload`` run is 47% lower. Release 1.2
stays the part for the 1,105.92 MHz configuration.

11. Releases 1.4 and 1.4.1
==========================

Release 1.4 is release 1.3's RTL laid out afresh on release 1.0's die
with 462 spare cells in 33 groups (plan section 14), so that a later fix
needs new metal masks only. Release 1.4.1 is revision 1.2 made on release
1.4's layout in metal alone: ``ERROR[2]`` reads and clears the saturation
flag, and the flag joins the error status that sets ``IRQ.error``
(interface specification 11.2). Both have release 1.0's outline, ports,
pin shapes and pin order (the sign-off frozen check, 0 changes), supplies,
bump map and feed points. ``make lps`` and ``make eco2`` build them in
patched copies, with their views under ``build/lps/build/views`` and
``build/eco2/build/views`` and the same file names as release 1.0's. The
table below lists what a cluster sees change from release 1.3.

=====================  ===============================  ===============================
Item                   Release 1.4                      Release 1.4.1
=====================  ===============================  ===============================
Registers              as release 1.3                   ``ERROR[2]`` reads and clears
                                                        ``STATUS.saturated``
``irq``                as release 1.3                   ``IRQ.error`` also rises when
                                                        the flag sets the error status
Firmware               as release 1.3                   clears ``ERROR[2]`` after an
                                                        ``IRQ.error`` that it handles
``clk``, ``hclk``,     unchanged                        unchanged
scan shift
Ports and budgets      unchanged; port registers        as release 1.4
                       within 11.9 ps of the mean
                       clock arrival (6.8 ps in 1.3)
Clock latency          225 ps at SS to the mean         as release 1.4
                       register (218 ps in 1.3)
Timing models          the same 597 arcs, with the      as release 1.4, with the ECO's
                       new layout's delays              wires
Netlist, SPEF, GDS     new layout: 45,630 cells, of     the same cells in the same
                       them 462 spares and 33 ties      places; 25 spares wired in,
                                                        120 nets routed again
Scan                   all flops on the nine chains,    release 1.4's chains and order
                       the 33 spare flops included,
                       in a new order
Power at TT            35.9 mW on the workload run;     as release 1.4
                       71.7 mW at the peak window
IR drop at the peak    2.31% VDD_SW, 2.00% VSS,         as release 1.4
window                 0.41% VDD_AON
Own drop at 1.25 x     2.89%, 0.11% left to the         as release 1.4
peak                   chip's grid
UPF                    unchanged                        unchanged
=====================  ===============================  ===============================

The figures are those of runs 014 and 015. Release 1.4's kernel survey
(run 017d) found no window above the peak window in power or in drop on
VDD_SW and VSS, and the strip's highest drop, 0.52%, in the 1,044.5 ns
kernel of the ``reset_core`` run, as on release 1.1. Release 1.4's own drop at
1.25 times its peak is 0.05% above release 1.3's, so the chip's grid may
add at most 0.11% over a block of release 1.4 or 1.4.1, against 0.16%
over release 1.3. Release 1.2's 0.04% stays the smallest share. Releases 1.4 and 1.4.1 replace release
1.3 at 983.04 MHz, with the same abstract and pins. Release 1.4.1 is the
part to take where firmware needs to learn of a clip while a kernel runs
on.

12. Test Hand-off of Release 1.4.1
==================================

Release 1.4.1 is handed to production test with a stuck-at pattern set,
its coverage report, a March program for the 12 macros and timing models
of every mode. The set is committed under ``handoff/1.4.1`` (section
12.5). The plan, section 15, gives the fault model, the classes and the
coverage bar.

12.1 Protocol and Pins
----------------------

Every test step starts with the power-up below, with both clocks at
10 ns and every other input low. Scan, the March program and the
functional program each start with it again, because scan leaves every
register holding fill bits.

===========  ==================================================================
Step         Pins
===========  ==================================================================
Reset        ``hresetn``, ``rst_n``, ``pwr_req`` and ``scan_en`` low for 32
             ``hclk`` cycles
Release      ``hresetn`` and ``rst_n`` high
Wake         ``pwr_req`` high until ``pwr_ack`` rises (26 cycles in the
             simulation), then 16 more cycles
Scan         ``pwr_req`` and ``hresetn`` held high, ``pwr_ack`` high
             throughout
===========  ==================================================================

In scan, both clocks pulse once in each shift cycle with ``scan_en``
high. A capture takes three 10 ns cycles: ``scan_en`` falls and the
inputs are applied in the first, the outputs are strobed at 4 ns and the
pattern's capture clock rises at 5 ns in the second, and ``scan_en``
rises in the third. The other clock stays low through the capture. A
pattern whose capture is ``none`` (a chain test) keeps ``scan_en`` high
and gives no edge.

12.2 Pattern File
-----------------

The pattern file (``yaqui_bpe_stuck.pat``) is plain text, one record a
line. Lines that begin with ``#`` are comments, and the file opens with a
header that says it is generated. Hex values hold element t in bit t,
with exactly as many digits as the width needs.

=========================================  ===================================================
Record                                     Meaning
=========================================  ===================================================
``format 1``                               format version
``design yaqui_bpe``                       block name
``netlist_sha256 HASH``                    SHA-256 of the netlist the patterns were made for
``shift_cycles 997``                       cycles of each shift phase, the longest chain
``chain K CLOCK LENGTH``                   one line per chain, K from 0 to 8
``inputs N NAME ...``                      bit-blasted data inputs, bit j of ``pi`` drives the
                                           j-th; every input but the clocks, ``scan_en``,
                                           ``scan_in``, ``pwr_req`` and ``hresetn``
``outputs M NAME ...``                     every output but ``scan_out``, bit j of ``po``
``hold pwr_req=1 hresetn=1``               inputs held for the whole test after power-up
``patterns N``                             pattern count
``pattern I CAPTURE``                      start of pattern I; CAPTURE is ``none``, ``clk`` or
                                           ``hclk``
``load K HEX``                             bits applied at ``scan_in[K]``
``pi HEX``                                 input values, applied after the shift phase
``po HEX CARE``                            expected outputs before the capture edge, compared
                                           where CARE is 1
``unload K HEX CARE``                      bits expected at ``scan_out[K]``, compared where CARE
                                           is 1
``end``                                    end of pattern I
=========================================  ===================================================

Each pattern begins with a shift phase of exactly ``shift_cycles``
cycles. A chain of length L takes load bit t in shift cycle
997 - L + t and 0 before that, so chain 8 (116 flops) loads in the last
116 cycles. The same phase unloads the previous pattern: ``scan_out[K]``
is sampled in each cycle before its clock edge, and the sample of cycle t
is compared with unload bit t for t below L. After the last pattern, one
more shift phase with zero loads unloads it. Load and unload bits are
values at the ports, so the chains' inversions are already in them and
no chain order is needed.

A file may carry the optional header line ``power_up test_mode`` after the
``hold`` line. It means that the power-up holds ``scan_en`` high at the
release edge of ``hresetn``, so that the test-mode register of revision 1.3
is set at power-up (section 13.1). Release 1.4.1's file has no such line,
and without it ``scan_en`` stays low through the whole power-up.

12.3 Memory Test
----------------

The March program (``yaqui_bpe_march.txt``) is one AHB-Lite transfer a
line, applied in order after the power-up with ``scan_en`` low and
``clk`` running. ``W AAAA DDDDDDDD`` writes a word and ``R AAAA EEEEEEEE
MMMMMMMM`` reads one and compares the bits of mask M with E. Every
transfer is a single word NONSEQ and must end OKAY. Engine memory
accesses cross to ``clk`` and take wait states, so the tester must wait
on ``hreadyout``. The number of wait cycles is not fixed. It depends on
the phase of the two clocks and on the engine access just before.

12.4 Timing Models of Every Mode
--------------------------------

Release 1.4.1 has timing models of the ``shift`` and ``off`` modes at SS,
TT and FF beside the functional ones, written as those are (section 3).
The table below lists the arcs that each mode's model holds.

=========================  ===========================  ===========================  ==========
Ports                      ``func``                     ``shift``                    ``off``
=========================  ===========================  ===========================  ==========
``clk``, ``hclk``          pulse width, least period,   as ``func``                  as ``func``
                           clock latency
Stream and reset inputs    setup and hold to ``clk``    as ``func``                  as ``func``
Stream outputs (67)        from ``clk``, and from       from ``clk`` only            none
                           ``hclk`` through the clamp
                           enable
AHB-Lite, ``irq``,         to and from ``hclk``         as ``func``                  as ``func``
``pwr_ack``
``pwr_req``                setup to ``hclk``            as ``func``                  as ``func``
``scan_in``, ``scan_out``  none                         chains 0 to 7 on ``clk``,    none
                                                        chain 8 on ``hclk``
``scan_en``                none                         none                         none
=========================  ===========================  ===========================  ==========

Release 1.4.1's models carry no arc on ``scan_en``, which every mode's
constraints hold at a constant, so for this release the top must time its
tree from the shift-mode SDC. Release 1.5's shift and capture models carry
its setup and hold (section 13.4). The models leave out the exceptions
that name ``-through`` or ``-to`` pins, as the functional ones do
(section 3), so the ``pwr_ack`` bound and the limits between the two
clocks must be set at the top.

12.5 Committed Set
------------------

``make handoff`` copies the set below from the build into
``handoff/1.4.1``, and the sign-off run of release 1.4.1 compares each
committed file with the one just built (``[[rebuilt]]`` in
``signoff/yaqui_bpe_eco2.toml``). The LEF, the models and the UPF gain a
first line that says they are generated. The GDS (79 MB), the SPEF
(38 MB), the netlist (8.6 MB) and the SDCs are not committed because of
their size, and ``make eco2_views`` builds them.

12.6 Coverage and Test Time
---------------------------

The coverage report (``yaqui_bpe_stuck_coverage.rpt``) gives the fault
counts by class and group with their formulas. The table below gives the
main figures of run 017, which the plan, section 15.7, explains.

==============================  ===========================================
Figure                          Release 1.4.1
==============================  ===========================================
Faults                          399,596 before collapsing, 313,355 after
Test coverage                   92.02% of the design without unused
                                spares, against a bar of 98%
Fault coverage                  85.02%
Shadow of the macros            16,860 faults, none covered
Patterns                        1,112: 4 chain tests, 294 random, 814
                                top-up; 1,054 capture on ``clk``, 54 on
                                ``hclk``
Scan test time                  11.13 ms at 100 MHz
March test                      69,122 transfers, 1.32 ms at 400 MHz
==============================  ===========================================

The bar is missed by the macros' shadow, which no pattern reaches without
a change of design. The plan, section 15.8, lists the changes planned for
a later release.

13. Release 1.5
===============

Release 1.5 is the test-ready part. It implements revision 1.3, which is
revision 1.2 with a test mode that replaces the read data of each of the
12 macros by a bypass value formed from the macro's own inputs (interface
specification, section 11.3). With test mode off, its function, registers
and power sequence are those of release 1.4.1, and ``PWR[7]`` reads 0. The
part is laid out afresh on release 1.4's die with release 1.4's spare plan,
and the sign-off frozen check compares its outline, ports, pin shapes and
pin order with release 1.0's. ``make dft`` builds it in a patched copy of
the repository, and its views lie under ``build/dft/build/views`` with the
same file names as release 1.0's and the models of the other modes beside
them. The table below lists what a cluster sees change from release 1.4.1.

=====================  =====================================================
Item                   Release 1.5 against release 1.4.1
=====================  =====================================================
Registers              ``PWR[7]`` reads test mode, every other bit as in
                       release 1.4.1
Function               revision 1.2's with test mode off, and in test mode
                       a macro read returns the bypass value
Ports and pins         unchanged, with no port added for test
``clk``, ``hclk``,     unchanged
scan shift
Outline, supplies      release 1.4's die, grid and bump map
Scan                   every flop on the nine chains but the power-state
                       controller and the three test-mode flops, in the
                       part's own order, so its patterns are its own
Timing models          ``func``, ``shift``, ``capture`` and ``off`` at SS,
                       TT and FF, with ``scan_en`` timed in ``shift`` and
                       ``capture``
Netlist, SPEF, GDS     new layout, with the bypass logic (531 mux bits and
                       108 XOR gates in the RTL) and the feed buffer
                       ``u_aon/test_mode_feed`` in the strip
UPF                    unchanged
=====================  =====================================================

13.1 Test-Mode Entry and Exit
-----------------------------

Test mode is one flip-flop of the strip, ``test_mode_q``, on ``hclk`` and
VDD_AON and on no chain, and ``PWR[7]`` reads it. No port is added for it,
so the tester asks for it through ``scan_en`` during a strip reset. Two
more strip flops on no chain, ``entry_scan_q`` and ``entry_ready_q``,
watch ``scan_en`` at the reset edges. Test mode is set at the edge that
releases ``hresetn`` if ``scan_en`` was high at the last-but-one reset
edge, low at the last reset edge and low at the release edge, so every
scan register takes its reset value at the last reset edge and leaves
reset with ``scan_en`` low (interface specification, section 11.3). Every
strip reset clears it at its first edge. All three flops take ``hresetn``
from the port, so no shift or capture can change them while ``hresetn``
is held high.

The entry needs a strip reset of at least 2 ``hclk`` cycles. The table
below gives it cycle by cycle for the tester's reset of 32 cycles, with
``clk`` running.

=============  =========  =========  ==========================================
``hclk`` edge  hresetn    scan_en    Effect
=============  =========  =========  ==========================================
1 to 31        0          1          the scan registers shift and the
                                     controller is in RESET; edge 31 takes the
                                     request
32             0          0          every register of the strip takes its
                                     reset value
33             1          0          test mode is set, the strip leaves reset
34 on          1          0          wake: ``pwr_req`` rises, ``scan_en``
                                     stays low until ``pwr_ack`` has risen and
                                     16 more cycles have passed
=============  =========  =========  ==========================================

The table below gives each event that could reach test mode and its
effect.

=================================  ==========================================
Event                              Effect on test mode
=================================  ==========================================
Power-up with ``scan_en`` low      stays 0
The sequence above                 set at the release edge
``scan_en`` still high at the      not set; the scan registers shift at that
last reset edge or at the          edge instead of resetting, so AHB-Lite
release edge                       transfers are not defined until the next
                                   strip reset with ``scan_en`` low
A strip reset of one cycle         not set
``scan_en`` high with ``hresetn``  none, since both entry flops are held at
high                               0 then
AHB-Lite write to any address      none, since ``PWR`` is read-only and no
                                   register bit writes test mode
``rst_n`` low                      none, since the engine's reset does not
                                   reach the strip
``hresetn`` low                    cleared at the first ``hclk`` edge that
                                   samples it
Power-down while set               kept through OFF, where ``PWR[7]`` reads
                                   1, and the bypass acts again after the
                                   wake
Scan shift and capture             none, since the flops are on no chain
                                   and keep their state with ``hresetn``
                                   high
=================================  ==========================================

Functional traffic cannot enter test mode, because entry needs ``scan_en``
high at a strip reset edge. The chip must hold ``scan_en`` low, free of
glitches, whenever the block is not under scan test, and then the block
never enters it. Boot firmware should read ``PWR[7]`` as 0 before
it loads the macros. In test mode the engine must be halted, by
``rst_n`` or ``CTRL.stop``, before ``pwr_req`` falls, since a bypassed
firmware word need not halt it and the controller waits in DRAIN for the
halt. Leaving test mode takes a strip reset with
``scan_en`` low (section 4), which also resets the engine (interface
specification, section 10). The macros are clocked and written in test
mode, so their contents are lost, and firmware, tables and data must be
loaded again after the wake that follows.

13.2 Capture Protocol
---------------------

Release 1.5 is timed in four modes. The table below gives what each mode's
constraints hold. The scan ports have 2,500 ps of the tester's budget in
every mode, and outside ``shift`` the paths from ``scan_in`` are false.

===========  ==================  ===========  ==============  ===========  ==================
Mode         Clocks              ``scan_en``  Clamps          Test mode    Port budgets
===========  ==================  ===========  ==============  ===========  ==================
``func``     ``clk`` 1,017.25    0            follow the      0            410 ps stream,
             ps, ``hclk``                     controller                   1,250 ps AHB-Lite
             2,500 ps
``off``      as ``func``         0            held asserted   0            as ``func``
``shift``    both at 10 ns       1            held released   1            2,500 ps
``capture``  both at 10 ns       0            held released   1            2,500 ps
===========  ==================  ===========  ==============  ===========  ==================

The constraints hold test mode by case analysis, which removes the bypass
paths from ``func`` and ``off`` and times them in ``capture``, hold at FF
included. The earlier releases have the same ``capture`` mode without test
mode, in which it times their functional paths at 10 ns with the clamps
released.

Every scan test of release 1.5 starts with the power-up below, with both
clocks at 10 ns and every other input low. It differs from the power-up of
section 12.1 in its reset step alone.

===========  ==================================================================
Step         Pins
===========  ==================================================================
Reset        ``hresetn``, ``rst_n`` and ``pwr_req`` low for 32 ``hclk``
             cycles, with ``scan_en`` high for the first 31 and low for the
             last, which sets up test mode
Release      ``hresetn`` and ``rst_n`` high, ``scan_en`` low; this cycle's
             ``hclk`` edge sets test mode
Wake         ``scan_en`` low, ``pwr_req`` high until ``pwr_ack`` rises, then
             16 more cycles
Scan         ``pwr_req`` and ``hresetn`` held high, ``pwr_ack`` high
             throughout
===========  ==================================================================

Each pattern is then a shift phase of ``shift_cycles`` cycles with
``scan_en`` high and both clocks pulsing once a cycle, followed by the
three-cycle capture of section 12.1, and one more shift phase unloads the
last pattern. The pattern file of release 1.5 carries the header line
``power_up test_mode`` (section 12.2), and the tester applies the reset
step above only to a file that has it.

A capture gives one rising edge of the clock that the pattern
names, and the other clock stays low, so only that clock's flip-flops
capture. The table below gives what each capture clock observes.

=============  ==========================  ========================================
Capture clock  Flip-flops that capture     Logic observed
=============  ==========================  ========================================
``clk``        the engine's, chains 0      engine logic, the bypass of every macro,
               to 7                        the stream and reset inputs, and the
                                           crossing levels from the strip
``hclk``       the strip's AHB slave,      strip logic, the AHB-Lite inputs and the
               chain 8                     crossing levels from the engine
=============  ==========================  ========================================

The power-state controller and the two test-mode flops take the ``hclk``
edge too, but keep their state, because ``pwr_req`` and ``hresetn`` are
held high. Every crossing is a level from a flip-flop of the other domain,
which is static in the capture, so no capture races across it. The bypass
value is formed in the same cycle as the macro's inputs, so a ``clk``
capture controls the logic behind each macro and observes the logic in
front of it. The firmware's bypass forms the profile addresses, whose
bypass forms the bank addresses, whose bypass feeds the lanes, so one
capture path can cross three bypasses.

13.3 Test Set
-------------

Release 1.5 is handed to production test with a set of the same kinds as
release 1.4.1's, with timing models of the ``capture`` mode added.
``make dft_test`` makes the patterns on the final netlist with the
test-mode power-up and the complete search of every aborted fault,
simulates them through the chains, checks that a flipped bit and planted
faults fail them, runs the March program with its faulty macros, and
stages the set. ``make dft_handoff`` copies it into ``handoff/1.5``, and
the sign-off run of release 1.5 compares each committed file with the one
just built. The table below lists the files of the set.

=================================  ===========================================  ======================
File                               Contents                                     Built by
=================================  ===========================================  ======================
``yaqui_bpe.lef``                  abstract with the three supply pins          ``make dft_views``
``yaqui_bpe_ss.lib``,              timing models of ``func``, engine powered    ``make dft_views``
``yaqui_bpe_tt.lib``,
``yaqui_bpe_ff.lib``
``yaqui_bpe_shift_ss.lib``,        timing models of ``shift``                   ``make dft_views``
``yaqui_bpe_shift_tt.lib``,
``yaqui_bpe_shift_ff.lib``
``yaqui_bpe_capture_ss.lib``,      timing models of ``capture``                 ``make dft_views``
``yaqui_bpe_capture_tt.lib``,
``yaqui_bpe_capture_ff.lib``
``yaqui_bpe_off_ss.lib``,          timing models of ``off``, engine off and     ``make dft_views``
``yaqui_bpe_off_tt.lib``,          clamps held
``yaqui_bpe_off_ff.lib``
``yaqui_bpe.upf``                  power intent, as ``upf/yaqui_bpe.upf``       ``make dft_views``
``yaqui_bpe_stuck.pat``            stuck-at patterns with the test-mode         ``make dft_atpg``
                                   power-up
``yaqui_bpe_stuck_coverage.rpt``   stuck-at coverage of those patterns          ``make dft_atpg``
``yaqui_bpe_march.txt``            March C- program of the 12 macros over       ``make dft_test``
                                   AHB-Lite
=================================  ===========================================  ======================

The LEF, the models and the UPF gain a first line that says they are
generated by ``make dft_handoff``. The GDS, the SPEF, the netlist and the
SDCs are not committed, and ``make dft_views`` builds them.

The coverage report gives the fault counts by class and group with their
formulas, the test coverage, the pattern count and the scan test time at
100 MHz. Release 1.5 is released against the 98% bar of the plan, section
15.7, and reaches it. The table below gives the figures of run 029, whose
patterns and coverage report are those handed off.

==============================  ==========================================
Figure                          Release 1.5
==============================  ==========================================
Test coverage, design without   99.10% (291,332 of 293,982 counted
unused spares                   collapsed faults), fault coverage 91.34%
Patterns                        1,425, 4 of them chain tests
Scan test time at 100 MHz       14.289 ms, power-up of 75 cycles included
March test                      69,122 transfers, as release 1.4.1's
==============================  ==========================================

The March program is
made by the same generator as release 1.4.1's and is applied as in section
12.3, after the power-up of section 12.1 with ``scan_en`` low, so it runs
with test mode off. It must not follow the test-mode power-up, because a
read of a macro in test mode returns the bypass value of its inputs. The
functional program also starts from a power-up with test mode off.

13.4 Timing Models
------------------

Release 1.5 has timing models of the ``func``, ``shift``, ``capture`` and
``off`` modes at SS, TT and FF, written as those of section 3 are. The
``func``, ``shift`` and ``off`` models hold the arcs of section 12.4, and
the ``shift`` models also carry those of ``scan_en``. The table below
gives the arcs of the ``capture`` model.

=========================  ===================================================
Ports                      ``capture``
=========================  ===================================================
``clk``, ``hclk``          pulse width, least period, clock latency
Stream and reset inputs    setup and hold to ``clk``
Stream outputs (67)        from ``clk`` only, since the clamps are held
                           released
AHB-Lite, ``irq``,         to and from ``hclk``
``pwr_ack``
``pwr_req``                setup to ``hclk``
``scan_in``, ``scan_out``  none
``scan_en``                setup and hold to ``clk`` and ``hclk``
=========================  ===================================================

The ``capture`` and ``shift`` models carry the setup and hold of
``scan_en`` against ``clk`` and ``hclk``, so the top can time the
``scan_en`` tree from the block's models in both modes. The views are
written with ``SCAN_EN_ARCS=1`` for release 1.5, and release 1.4.1's
committed ``shift`` models have none of these arcs. The arcs are taken
from a second model written with ``scan_en`` free, and its arcs from
``scan_en`` through the scan gates to ``scan_out`` are left out, because
each chain output is timed against its own clock. The view check fails a
``capture`` or ``shift`` model of release 1.5 that lacks either clock's
setup or hold on ``scan_en``. The bypass paths lie inside the block and
are judged in ``capture`` by the sign-off run, so they need nothing at the
top. The exceptions that name ``-through`` or ``-to`` pins are left out as
in section 12.4.
