.. ============================================================================
.. 015_eco2.rst  ECO 2 on release 1.4 in metal only, release 1.4.1
.. ============================================================================

=================================
Run 015: ECO 2, Release 1.4.1
=================================

1. Change
=========

Revision 1.2 (interface specification 11.2) reads ``STATUS.saturated`` in
``ERROR[2]``, clears it on a write of 1 there, and ORs it into the error
status that sets ``IRQ.error``. ``flow/eco2.mk`` copies the repository to
``build/eco2`` with every patch of release 1.4 and then
``eco/eco2/rtl.patch``, ``model.patch`` and ``tests.patch``. The gate patch
``eco/eco2/load_patch.sv`` is synthesized with only the spare gates'
masters free (``make eco2_patch``), and ``flow/eco2.tcl`` wires it onto
free spares of release 1.4's final database (run 014) and routes the
changed nets again. No cell is added, removed, moved or resized.

2. Runs
=======

Runs 015a to 015e were trials of the stage on release 1.4's final layout
(``083330b2...``, the same DEF as run 014's), with working states of the
script and the patch that were not committed. Run 015f is the stage of
commit ``31bf9e0``. Slack is the layout tool's on the routed ECO, at SS
for setup and FF for hold; "patch" is the worst path into the three D
pins that the patch drives.

=====  ===============================================  ==============  ============  =============================
Run    Change                                           Patch setup     Patch hold    Outcome
=====  ===============================================  ==============  ============  =============================
015a   nearest free spare, nearest register copy        -79.3 ps LT     +73.0 ps LT   five 30 um hops on one path
015b   moves and swaps for the shortest patch wire      0.0 ps LT       --            the read path's base slack
                                                                                      spent on two gates
015c   synthesis told of the late next-state nets       -34.1 ps LT     --            patch load on ``offset_q[1]``
015d   read data taken ahead of its inverter            -11.2 ps LT     --            the same load
015e   copy cost with the patch's load on paths of      +57.3 ps LT     +62.2 ps LT   met; block WNS as release 1.4
       little slack
015f   the stage of commit ``31bf9e0``                  +57.3 ps LT     +62.2 ps LT   signed off (with ``--record``)
=====  ===============================================  ==============  ============  =============================

The patch met timing first in run 015b, with no margin. Runs 015c and
015d, made for margin, missed, and run 015e met with 57.3 ps, so no
target stayed open. The spares sufficed in kind and in reach: no fix of
the spare plan was needed.

Run 015a. Each patch cell took the free spare of its master nearest to the
mean of its pins, and each register port the copy of its output nearest
to the flag's register. The reset term came from ``rst_n_q2`` after four
repair buffers and then crossed five groups, each hop 130 to 154 ps at SS::

    132.7  766.0 v u_engine/spare_13_inv_1/Y (INVx1_ASAP7_75t_R)
    153.8  919.8 ^ u_engine/spare_11_nand2_1/Y (NAND2x1_ASAP7_75t_R)
    144.6 1064.4 v u_engine/spare_12_nor2_0/Y (NOR2x1_ASAP7_75t_R)
    138.6 1203.0 ^ u_engine/spare_13_nand2_0/Y (NAND2x1_ASAP7_75t_R)
            -79.3   slack (VIOLATED)

Run 015b. Moves to other free spares and swaps of two cells of one master
while the patch's wire shortened took it from 1,198 to 914 um, and the
patch's own paths met. The worst path was then the block's own read path
into ``xrdata[2]``, from ``offset_q[1]`` through the read multiplexer,
with the patch's inverter and OAI21 at its end and 11 um of wire each
way to group 17.

Run 015c. Synthesis of the patch was told that the three old next-state
nets arrive some 850 ps after the edge, so it put each one gate from its
D pin. The patch still loaded the flop output of ``offset_q[1]``, whose
QN slowed from 85.6 to 106.2 ps on that same read path.

Run 015d. The read data register's D pin was driven by an inverter alone,
so the patch takes that inverter's input (``rdata_dn``) and ends in one
OAI21; the inverter is left without a load. The path missed by 11.2 ps,
still through the loaded ``offset_q[1]``.

Run 015e. A register port takes the copy of its output that costs least
in distance and arrival, and where the copy has under 150 ps of slack,
the delay that the patch's load adds to it counts three times, scaled by
the driver's strength. ``offset_q[1]`` then came from the ``INVx5`` repair
buffer behind the flop, and the reset terms from ``BUFx4`` and ``BUFx3``
copies. The block's worst setup path stayed release 1.4's (+26.1 ps LT).

3. The Patch
============

The patch is 25 gates from seven engine groups, near the load port's
registers at the die's centre::

    spares used              25  (of 390 engine spare gates)
    nets changed             57

=========================  =====  ================================
Master                     Used   Free after the ECO
=========================  =====  ================================
``NAND2x1``                10     50
``NOR2x1``                 9      51
``INVx1``                  4      56
``AOI21x1``                1      29
``OAI21x1``                1      29
``AOI22x1``, ``OAI22x1``   0      30 each
``XOR2x1``                 0      30
``BUFx2``, ``HB1xp67``     0      30 each
``SDFHx1``                 0      30 in the engine, 3 in the strip
=========================  =====  ================================

The groups used are 02 (1 gate), 07 (5), 11 (2), 12 (6), 13 (1), 17 (6)
and 22 (4), and seven tie nets lost pins. No hold repair was needed: the
patch's worst hold path has +62.2 ps at FF, so no spare buffer or delay
cell was used. The stage's antenna report and the router's DRC report are
empty.

4. Sign-off
===========

``signoff run`` with ``--record`` on both configurations ended::

    SIGNOFF PASS yaqui_bpe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS yaqui_bpe_eco2_workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first attempt at the kernel-window configuration was killed by the
machine's memory limit while it shared the machine with release 1.4's
sign-off, and was run again alone.

The frozen check and the ECO's goals::

    frozen       placement 0 changes
    frozen       base_layers 0 changes
    frozen       layer/V7, layer/M8, layer/V8, layer/M9 0 changes
    frozen       ports, pins, pin_order, outline 0 changes
    goals        cells_added 0 (at most 0)
    goals        cells_moved 0 (at most 0)
    goals        cells_removed 0 (at most 0)
    goals        nets_rerouted 120 (at most 150)

The sign-off figures against release 1.4's (run 014):

============================  ==============  ==============
Figure                        Release 1.4     Release 1.4.1
============================  ==============  ==============
Setup at SS                   +35.2 ps        +35.2 ps
Hold at FF                    +2.6 ps         +2.5 ps
Port register skew, ``clk``   11.9 ps         11.9 ps
Power at the peak window      71.66 mW        71.66 mW
Drop at the peak window       2.31% VDD_SW,   2.31% VDD_SW,
                              2.00% VSS,      2.00% VSS,
                              0.41% VDD_AON   0.41% VDD_AON
Power, whole workload run     35.94 mW        35.94 mW
Drop, whole workload run      1.31% VDD_SW,   1.31% VDD_SW,
                              0.66% VSS       0.66% VSS
Mutants (all, control)        96.7%, 95%      96.7%, 95%
============================  ==============  ==============

The equivalence check compared the final netlist with revision 1.2's RTL
as synthesized in the copy, register by register, and the ``rtl`` check
with the RTL itself::

    equiv        registers 8125 of 8125 registers' next states proved equal to the synthesised netlist
    rtl          registers 7703 of 8053 registers' next states proved equal to the RTL
    rtl          random 0 differences from the RTL in 64 random runs of 20000 cycles

The ``rtl`` check's 350 unproved points are the lanes' product registers,
whose multipliers synthesis restructures, as in release 1.4 (348). The
three registers that the patch drives are among the proved ones in both
checks.

5. Project Checks
=================

``make eco2_check``, ``make eco2_sims`` and ``make eco2_power_sources``
passed::

    base: 221181 cells at the start, 221181 in the final layout
    base: every cell keeps its master, status, place and orientation: pass
    spares: 909 inputs of free spares tied to their group's own tie cell, 25 spares taken by a fix, 33 flops on chains of their own clock
    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    check_floorplan: pass
    SCAN PASS 9 chains, 2122 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 2 s)
    first run: STATUS.saturated set, IRQ.error pending with irq high
    engine off: STATUS.saturated unknown
    wake: STATUS.saturated and ERROR read 0, IRQ.error still pending with irq high
    POWERDOWN PASS off 240 hclk cycles, 2046 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 98 s)
    CLEAR PASS 3 start PCs, 54 clears, each flag as the set-wins rule gives (RTL, 0 s)

The chain lines of the floorplan check equal release 1.4's, and the scan
shift ran the ECO netlist with release 1.4's chain report, so the chains
and their order are release 1.4's. ``scripts/check_base.py`` failed on a
DEF with one cell turned and on one with one cell's master changed.

6. Not Checked
==============

The set-wins rule in one cycle is judged by the RTL sweep (``make
saturation_clear``) and by equivalence, not by the sign-off testbench,
which may not read the engine's cycle. The stage has no scripted hold
repair from spares; it stops on a miss, and none occurred. The inverter
that drove ``xrdata[2]``'s D pin in release 1.4 stays in place with no
load. The peak survey was not repeated on release 1.4.1.
