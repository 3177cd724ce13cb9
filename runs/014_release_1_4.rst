.. ============================================================================
.. 014_release_1_4.rst  Release 1.4, the low-power part with spare cells
.. ============================================================================

=========================================
Run 014: Release 1.4 with Spare Cells
=========================================

1. Change
=========

Release 1.4 is release 1.3's RTL (revision 1.1 with the power patch) laid
out afresh on release 1.0's die with spare cells (plan section 14).
``flow/lps.mk`` copies the repository to ``build/lps``, applies
``eco/eco1/*.patch``, ``lp/*.patch`` and ``lps/layout.patch``, and runs
the copy's own flow from synthesis. The layout patch changes only the
copy's flow scripts:

- ``settings.tcl`` holds the spare plan: a 5 x 6 grid of engine groups,
  three strip groups, the mix of each group and the distance limits.
- ``scan_swap.tcl`` places each group as a two-row cluster, FIRM, on the
  free sites nearest its grid point after the scan swap and before global
  placement. Each group's tie cell ties every input, the flop's D
  included. The gates, tie cells and tie nets are held against repair.
  Each spare flop is clocked at its domain's clock port, and the stitch
  puts it on a chain of that clock.
- ``pdn.tcl`` gives the profile macros' grid no halo above and below the
  macros.
- ``common.tcl`` lets the held cells go while their supply pins are
  connected, which the database otherwise refuses, and keeps the strip's
  tie nets out of the strip step that holds and frees nets around repair.

The floorplan check gained a spares section, which runs when the layout
holds spares.

2. Runs
=======

Run 014 is the layout of commit ``019bda6``, signed off with ``--record``
at commit ``31bf9e0``, whose changes after ``019bda6`` do not touch the
release's build. The layout was built once in a scratch clone and once in
the project (``make lps``), with identical final DEFs (``083330b2...``).
Release 1.3's layout, rebuilt in the scratch clone with the new scripts,
kept its DEF (``c4e557bd...``).

Every group stands within 6.8 um of its grid point. The largest moves
are those of the groups beside the bank columns, which the grid put on
the macros' halos::

    spares: group 05 at (20.52, 35.10) um for (15.54, 35.17)
    spares: group 24 at (124.52, 92.61) um for (131.23, 92.54)
    spares: group 31 at (73.39, 3.78) um in the strip for (73.39, 3.78)

The floorplan check on the final DEF::

    spares: 33 groups, 30 in u_engine and 3 in u_aon (plan 30 and 3), each of 1 flop, 1 xor2, 1 aoi22, 1 oai22, 2 inv, 2 nand2, 2 nor2, 1 aoi21, 1 oai21, 1 buf, 1 delay, 1 tielo
    spares: 462 spares and 33 tie cells (plan 462 spares), 1.01% of 45630 standard cells (band 0.8-1.2%)
    spares: the engine's rows lie within 23.9 um of one of its groups, the farthest point at (87.0, 25.5) um (limit 25.0 um)
    spares: the strip's rows lie within 26.8 um of one of its groups, the farthest point at (49.0, 1.2) um (limit 27.0 um)
    spares: 957 inputs of free spares tied to their group's own tie cell, 0 spares taken by a fix, 33 flops on chains of their own clock
    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    power intent: 957 cells in PD_AON, 44673 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 56.1% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 67.9%: pass
    slvt: 1559 of 45630 cells, 3.4% (at most 28%): pass

The check failed on two copies of the final layout written by
``tests/spare_faults.tcl``: one with ``spare_05_nand2_0/A`` untied ("spare
input ... is not tied to u_engine/spare_05_tielo"), and one with groups 07
and 12 removed and their chains closed (28 groups, 434 spares, a row
point 33.6 um from its nearest group). With group 12 alone removed, only
the counts fail, since that group stands among the macros and the reach
stays at 24.1 um.

The spares cost the figures below, from the layout and the sign-off power
analysis at TT.

==============================  ==============  ==============
Figure                          Release 1.3     Release 1.4
==============================  ==============  ==============
Standard cells                  44,837          45,630
Spare cells and tie cells       --              462 and 33
Spare and tie cell area         --              55.3 um2
Spare leakage at TT             --              0.13 uW
Utilization (plan)              55.3%           56.1%
Utilization (with macros)       67.3%           67.9%
SLVT share                      2.6%            3.4%
==============================  ==============  ==============

The 33 spare flops are clocked on every cycle, as any flop of a chain is,
and their clock pins drew about 57 uW in a vectorless estimate. The
sign-off power analysis counts them with the rest of the clock tree.

3. Grid
=======

Release 1.3's grid step warned twice::

    [WARNING PDN-0110] No via inserted between M7 and M8 at (83.6040, 65.1800) - (84.1480, 65.1960) on VSS
    [WARNING PDN-0110] No via inserted between M7 and M8 at (86.3040, 65.1800) - (86.8480, 65.1960) on VSS

The macros of the west profile stack stand 0.13 um apart, so with a
0.3 um halo their grids overlapped, and the lower grid's M7 straps stopped
72 nm short of the upper grid's outline at 65.268 um, 16 nm into the VSS
strap. With no halo above and below the macros, release 1.4's ``pdn.log``
has no PDN-0110. A script that counted M7 straps over M8 straps of their
own net found 471 with a via and 2 without in release 1.3, and 475 with a
via and none without in release 1.4. Twenty-five M7 straps still end
inside an M8 strap of their net, each with a via, against 23 in release
1.3.

4. Sign-off
===========

``signoff run`` with ``--record`` on both configurations ended::

    SIGNOFF PASS yaqui_bpe_lps: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS yaqui_bpe_lps_workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below compares release 1.4 with release 1.3 (run 013).

============================  ==============  ==============
Figure                        Release 1.3     Release 1.4
============================  ==============  ==============
Setup at SS                   +18.7 ps        +35.2 ps
Hold at FF                    +4.7 ps         +2.6 ps (shift)
Port register skew, ``clk``   6.8 ps          11.9 ps
Clock latency at SS           218 ps          225 ps
Power at the peak window      71.5 mW         71.7 mW
Drop at the peak window       2.27% VDD_SW,   2.31% VDD_SW,
                              2.14% VSS       2.00% VSS
VDD_AON at the peak window    0.35%           0.41%
Power, whole workload run     35.9 mW         35.9 mW
Drop, whole workload run      1.30% VDD_SW,   1.31% VDD_SW,
                              0.70% VSS       0.66% VSS
Mutants (all, control)        96.7%, 95%      96.7%, 95%
============================  ==============  ==============

Some items, from the first configuration's report::

    ir           drop/VDD_SW 2.3099 % (at most 2.4), 16.2 mV at u_engine/bank[0].u_bank/u_ram0/u_macro (9.44, 40.608)
    ir           drop/VSS 2.003 % (at most 2.4), 14 mV at u_engine/u_prof/u_opnd/u_macro (56.023, 66.72)
    ir           drop/VDD_AON 0.40657 % (at most 2.4), 2.85 mV at clkbuf_0_clk (65.124, 6.21)
    slack        setup/func/SS 0.035161 ns (at least 0), u_engine/u_cmpsel/m1_element[31]$_DFFE_PP_/QN to u_engine/u_cmpsel/best_value[28]$_SDFFE_PP0P_/D
    structure    constant_output 0 unlisted constant outputs
    structure    unread_input 0 unlisted unread inputs
    frozen       ports, pins, pin_order, outline: 0 changes
    mutants      all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)

The structure check flagged nothing on the spares, so no ``[[allow]]``
entry was added. The peak window is release 1.3's kernel, which ``make
windows`` found in release 1.4's own workload run at the same times.

5. Project Checks
=================

``make lps_check`` and ``make lps_sims`` passed on the final DEF and
netlist::

    GATES PASS 76 clock gates, GCLK rose on every CLK rising edge in the shift
    SCAN PASS 9 chains, 2122 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 1 s)
    POWERDOWN PASS off 240 hclk cycles, 2046 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 85 s)

The scan shift runs through the 33 spare flops with the rest of their
chains, and the power-down run holds the engine's spares unknown while the
engine is off.

6. Not Checked
==============

The peak survey of run 013 was not repeated on release 1.4, whose RTL
and testbench are release 1.3's. The domain, supply, clock, enable and
chain items of the spares section and its output check were not seen to
fail. The spare flops are not held against repair, since the database
then refuses their pins to the stitch and the clock tree; they are FIRM
in place, and repair never sizes a scan flop. A spare wholly rewired by
a later fix passes the spares section as a used spare.
