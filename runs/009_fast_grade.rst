.. ============================================================================
.. 009_fast_grade.rst  The 1,105.92 MHz grade of release 1.2
.. ============================================================================

=====================================
Run 009: 1,105.92 MHz Grade
=====================================

1. Change
=========

Release 1.2 is revision 1.1 (release 1.0's RTL with ECO 1's patch) laid
out afresh at 1,105.92 MHz on release 1.0's die (plan section 12).
``flow/fast.mk`` copies the repository to ``build/fast``, applies
``eco/eco1/*.patch`` and ``grade/fast/layout.patch``, and runs the copy's
own flow from synthesis. The grade's patch changes the following:

- the ``clk`` period in ``func`` and ``off`` (904.24 ps in run 009a,
  904.22 ps from run 009b on);
- a fixed die height of 122.310 um, so that the floorplan script places
  macros, strip and grid as in release 1.0, and every signal pin copied
  from release 1.0's floorplan;
- SLVT logic cells freed for repair (flops stay LVT);
- the scan enable's tree rebuilt through inverter pairs as well as
  buffers, since placement repair put inverters on it;
- each scan chain walked again after the clock tree by clock arrival
  (from run 009c);
- one more repair of the strip's own nets, alone (from run 009e).

No RTL change was made. The testbench, the cases and ECO 1's test patch
are those of release 1.1.

2. Runs
=======

Runs 009a to 009d were made from working states of the grade's patch
that were not committed, and their changes are described below. Run
009e's patch is the one of commit ``c076c90``. Slack is the sign-off
command's where it ran, and the layout tool's own on the routed block
otherwise (LT). Utilization is the plan's (section 7.1), whose band is
55% to 57%.

=====  =====================================  ============  ==========  ===========  ==================================
Run    Change                                 Setup (ps)    Hold (ps)   Utilization  Outcome
=====  =====================================  ============  ==========  ===========  ==================================
009a   first layout at 904.24 ps              +24.9 LT      +6.1 LT     56.5%        sign-off run read the release's
                                                                                     SDC in every mode
009b   904.22 ps                              +17.1 LT      +6.4 LT     57.3%        over the band
009c   chains ordered by clock arrival        +25.3         +5.9        56.5%        sign-off: 28 strip pins over the
                                                                                     slew limit
009d   strip nets free in every repair        --            --          --           engine gate driving a strip gate
009e   strip nets repaired alone              +21.2         +7.2        56.5%        signed off
=====  =====================================  ============  ==========  ===========  ==================================

Run 009a. The first clock tree step stopped with a division by zero:
placement repair had put two INVx4 cells on ``scan_en``, and the step
that rebuilds the enable's tree followed buffers only, so it found no
engine enable. It now follows inverter pairs and stops if an enable would
see the enable inverted (seen to fail on a spoiled database). Routed, the
layout met timing with the layout tool's own figures. The view check
then failed six times ("clk at 904.24 ps, not 1017.25 ps"), because it
held the release's period; it now reads the periods from the design
description. The sign-off run failed ``sdc`` and ``power``::

    fail target/clk: 1.0172 ns (at most 0.90424), the shortest period of any mode, against the design's target_ns
    fail period/clk: the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 1.0172 ns

The copy's mode files source ``constraints/yaqui_bpe.sdc`` by a path from
the copy's root, which the sign-off command, running from the project's
root, resolved to the release's file. Its slack figures of this run were
therefore at 1017.25 ps and are not given. The grade's configuration now
reads ``build/fast/constraints/yaqui_bpe.sdc`` with the mode set by
``vars``. ECO 1's configuration has the same indirection, which is
harmless there because its constraints equal the release's.

Run 009b. The plan review found that 904.24 ps is the period of
1,105.90 MHz (case G6), so the clock became 904.22 ps, the next 10 fs
below 904.2245 ps. The new synthesis drew its cells anew, and the routed
layout came out at 57.3%, 36 um2 over the band. The split of the routed
cell area showed the growth:

======================  ============  ============  ============
Cells                   Release 1.1   Run 009b      Run 009e
                        (um2)         (um2)         (um2)
======================  ============  ============  ============
logic                   3,639.7       3,655.0       3,635.2
flops                   2,959.3       2,960.4       2,960.4
hold buffers            224.6         268.5         191.3
setup repair buffers    170.5         144.9         144.9
clock tree              105.2         123.8         123.1
scan enable tree        34.5          34.5          34.5
port buffers            20.0          19.4          19.7
total                   7,153.8       7,206.6       7,109.1
======================  ============  ============  ============

Of run 009b's 3,357 hold buffers, 2,491 head a chain of delay cells, and
1,967 of those chains end at a flop's scan input. A scan input takes the
previous flop's output with no logic between, so a hop to a flop clocked
a few picoseconds later misses hold at FF, and the chains are stitched
before the tree by location alone. A trial of power recovery after setup
repair at the tree (``repair_timing -recover_power 100``) swapped 3,749
cells to a slower Vt and changed the area by +0.0%, so it was dropped.

Run 009c. After the tree, each chain is walked again from its first flop
to the nearest next one, where each picosecond of later clock at FF
counts as 10 um (costs of 3 and 30 um per ps gave 2,012 and 1,799 hold
buffers at the tree step, against 1,845 at 10 um, with 12,750, 17,456 and
14,316 um of chain). The chains keep their flops, their ends and their
lengths. Hold buffers fell from 3,357 to 2,438 and the layout to 56.5%.
The sign-off run passed all but two checks. ``record`` had no row yet,
and ``electrical`` failed::

    fail slew/func/SS: 28 pins over; worst u_aon/_0585_/B 0.3892 ns (at most 0.32)

One RVT inverter of the strip drove 27 strip gates. The strip guard holds
every net into a strip gate around each repair, so that repair cannot
hand an engine signal to the strip, and that held this net too. Release
1.0's layout had no strip net over the limit.

Run 009d. Nets driven by a strip cell were let go in every repair. The
floorplan check failed::

    FAIL: u_engine/_46265_ on VDD_SW drives u_aon/_0744_/A3 on VDD_AON

Run 009e. The guard is as in release 1.0, and detailed placement runs
``repair_design`` once more with every net held but those that a strip
cell drives. It found one slew violation, resized one cell and added two
buffers. The floorplan check passes, and the sign-off run passed every
check (section 4).

3. Results
==========

The table compares release 1.1 (run 008, 983.04 MHz) with the grade
(run 009e). Slacks are the sign-off command's, with 5% OCV and the
specification's uncertainties; ``off`` reads as ``func`` in both.

======================================  ========================  ========================
Figure                                  Release 1.1 (run 008)     Grade (run 009e)
======================================  ========================  ========================
``clk`` period                          1017.25 ps                904.22 ps
Setup, ``func`` at SS                   +34.0 ps                  +21.2 ps
Setup, ``func`` at FF                   +353.3 ps                 +263.7 ps
Setup, ``shift`` at SS                  +115.8 ps                 +140.8 ps
Hold, ``func`` and ``shift`` at FF      +5.9 ps                   +7.2 ps
Hold, ``func`` and ``shift`` at SS      +23.1 ps                  +24.5 ps
Worst setup path                        lane 0 ``m1_y_i_qi`` to   lane 0 ``m1_y_i_qi`` to
                                        ``m2_prod_qi``            ``m2_prod_qi``
Port register skew, ``clk`` (func)      6.0 ps                    9.0 ps (bar 45.2 ps)
Clock latency at SS                     186 ps                    200 ps
SLVT share (SLVT check)                 1.6% (757 cells)          13.2% (6,189 cells)
Cell area by Vt, LVT / RVT / SLVT       4,262 / 2,819 / 73 um2    4,135 / 2,371 / 603 um2
Cell area                               7,153.8 um2               7,109.1 um2
Utilization (plan)                      56.9%                     56.5%
Placed cells                            47,027                    47,061
Hold buffers                            2,855                     2,413
Registers on scan chains                8,043 of 8,059            8,059 of 8,059
Workload power at TT                    67.4 mW                   73.2 mW
Of it, macros                           56.1 mW                   60.1 mW
Of it, leakage                          1.60 mW                   1.66 mW
IR drop, VDD_SW / VSS / VDD_AON         2.06 / 2.08 / 0.42%       2.22 / 2.28 / 0.41%
Router markers                          0                         0
======================================  ========================  ========================

The registers counted for scan leave out the 21 flops of the power-state
controller, which no chain holds by design.

The path groups that plan section 12.1 names, at SS in ``func``, from
the sign-off runs:

=================================  ==============  ==============
Path group                         Release 1.0     Grade
                                   at 1017.25 ps   at 904.22 ps
=================================  ==============  ==============
profile read to pointer update     +22.3 ps        +30.0 ps
lane result (M3)                   +22.8 ps        +50.2 ps
lane products (M1 to M2)           +23.9 ps        +21.2 ps
CORDIC result and stages           +24.3 ps        +25.7 ps
into the accumulators (M2)         +26.2 ps        +46.3 ps
reciprocal remainder               +40.4 ps        +41.8 ps
compare-select                     +47.7 ps        +74.9 ps
sequencer cycle count              +69.0 ps        +85.2 ps
=================================  ==============  ==============

The accumulator loop alone, from an accumulator register through the
40-bit add and the feedback select back to an accumulator, had +84.7 ps
at SS on the grade's routed block by the layout tool's timing of its
extraction (``make stage_paths`` in the copy, line ``M2 ... (loop)``).
The worst path into an accumulator, from the product registers, had
+53.0 ps there and +46.3 ps in the sign-off run. The loop stays in one
cycle. The control latency is unchanged at two cycles, since the RTL is
revision 1.1's.

The analysis charges each SRAM macro 3.11 mW of the kit's own power at the
new clock (2.98 mW of it internal) plus the specification's 3.0 or
0.8 mW, which is 6.1 mW for each 256x64 macro and 3.9 mW for each profile
macro, against 3.375 and 0.9 mW for the specification's SRAM power scaled
to 1,105.92 MHz. The macros' 60.1 mW therefore cover the scaled 25.65 mW,
and each macro is charged more than its scaled share.

The worst drops stayed at the same places as in release 1.1: bank 0's
lower macro on VDD_SW and the operand table on VSS.

4. Sign-off
===========

``make fast_signoff SIGNOFF_FLAGS=--record`` on run 009e's layout built
the views, passed the view check, compared the committed bump feed
points with the grade's layout (equal), passed the floorplan, utilization
and SLVT checks, the scan shift through all nine chains, the
unknown-value runs and the power-down runs on the final netlist and the
RTL, and the sign-off run ended::

    SIGNOFF PASS yaqui_bpe_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks read::

    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    power intent: 902 cells in PD_AON, 46159 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 56.5% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.2%: pass
    slvt: 6189 of 47061 cells, 13.2% (at most 28%): pass
    SCAN PASS 9 chains, 2116 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 2 s)
    engine off: STATUS.saturated unknown
    POWERDOWN PASS off 240 hclk cycles, 1959 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 108 s)

Lines of the sign-off run, each check's first item, and the items of
the grade's own goals and of the frozen check::

    lock         pass  0 of 19 locked files are missing or changed
    bench        pass  BENCH PASS
    mutants      pass  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    gatesim      pass  passes from seed1, seed2, seed3, ones
    equiv        pass  the same port bits as the synthesised netlist
    rtl          pass  the same port bits as the RTL
    crossings    pass  0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  0 changes
    power        pass  100 % (at least 95), of 206157 pins
    ir           pass  0.40886 % (at most 2.4), 2.86 mV at u_aon/u_ahb/xwdata[22]$_DFFE_PP_ (69.525, 6.21)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    slack        pass  0.021205 ns (at least 0), u_engine/lane[0].built.u_lane/m1_y_i_qi[3]$_DFFE_PP_/QN to u_engine/lane[0].built.u_lane/m2_prod_qi[21]$_DFFE_PP_/D
    clocks       pass  8092 clock pins
    electrical   pass  0 pins over; worst u_engine/_65092_/A2 0.2182 ns (at most 0.32)
    exceptions   pass  0 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    goals        period_ns 0.90422 (at most 0.90424)
    frozen       ports, pins, pin_order, outline: 0 changes each

The mutant check leaves survivor 9 (a crossing clamp stuck open), as for
releases 1.0 and 1.1; the project's power-down runs catch it.

5. Not Checked
==============

The sign-off DRC deck read 39 of the die's 195 windows; the router's
report covers the whole die. The accumulator loop's own slack is the
layout tool's, since the sign-off report gives each endpoint's worst path
only. Figures that touch the SRAMs rest on typical-only views and are
estimates. Capture in scan mode is not simulated, as in the releases
before.
