.. ============================================================================
.. 012_release_1_3.rst  Release 1.3 sign-off from a clean checkout
.. ============================================================================

===========================
Run 012: Release 1.3
===========================

1. Run
======

Release 1.3 is the low-power part of run 011c. A clean checkout of
commit ``76fa6b4``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 66 min 27 s on the project's machine (15 cores). It built
release 1.0 from synthesis to GDS and views, ECO 1 on release 1.0's
final database, the 1,105.92 MHz grade and the low-power part from
synthesis in their patched copies, with the views, the project's checks
and a sign-off run for each. The final DEFs were identical to those of
the runs before (SHA-256):

============  ==========================  ====================
Release       Final DEF                   Same as
============  ==========================  ====================
1.0           ``44f607e3...``             runs 005b, 006, 008, 010
1.1           ``2fba888a...``             runs 007e, 008, 010
1.2           ``df5c4ae8...``             runs 009e, 010
1.3           ``c4e557bd...``             run 011c
============  ==========================  ====================

2. Verdicts
===========

The sign-off command ran under its release bars, which allow no open
item, and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of releases 1.0, 1.1 and 1.2 are those of run 010. The
part's equal those of run 011c, and its ``record`` check compared them
with ``runs/signoff.csv``. One line of each of the part's checks
follows, from its first item::

    lock         pass  0 of 19 locked files are missing or changed
    design       pass  0 keys missing from the design's JSON
    bench        pass  BENCH PASS
    coverage     pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    gatesim      pass  passes from seed1, seed2, seed3, ones
    size         pass  0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  the same port bits as the synthesised netlist
    rtl          pass  the same port bits as the RTL
    structure    pass  0 unlisted latches
    crossings    pass  0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  0 changes
    placement    pass  0 instances are not placed
    macros       pass  0 macros are not placed inside the die
    grid         pass  0 kinds of supply net are missing
    routing      pass  0 signal nets have a wire or pin wholly outside the die
    power        pass  100 % (at least 95), of 198511 pins
    ir           pass  0.35886 % (at most 2.4), 2.51 mV at output2521 (79.731, 6.21)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  0 wires, vias or pins of the database are missing from the GDS
    corners      pass  a typical corner is needed for power and clock slew
    parasitics   pass  0 of 47409 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  0.018695 ns (at least 0), u_engine/lane[1].built.u_lane/m3_shift[1]$_SDFF_PP0_/QN to u_engine/lane[1].built.u_...
    clocks       pass  8092 clock pins
    electrical   pass  0 pins over; worst u_engine/scan_en_trunk_2/A 0.2483 ns (at most 0.32)
    sdc          pass  holds at 3 corners
    constrained  pass  0 cells or macros on signal nets have no Liberty view
    exceptions   pass  0 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    goals        pass  31 (at most 32)
    record       pass  0 figures are not in runs/signoff.csv (--record writes them)

The part's IR items, goals, mutants and frozen items::

    drop/VDD_SW   1.2953 % (at most 2.4), 9.07 mV at u_engine/u_sin/fifo_q[13][47]$_DFFE_PP_ (3.537, 8.37)
    drop/VSS      0.704 % (at most 2.4), 4.93 mV at u_engine/u_prof/u_opnd/u_macro (56.023, 66.72)
    power_mw      35.902 (at most 57.3)
    die_area_um2  17952 (at most 18000)
    control       95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    ports, pins, pin_order, outline: 0 changes

The mutants that survived are survivor 9 and mutant 94, as in run 011c.

3. Project Checks
=================

Releases 1.0, 1.1 and 1.2 read as in run 010, with the two new lines of
the floorplan and scan shift checks (release 1.0: ``memory clocks: 12
pins, each on a buffer or clock gate of its own, the farthest 4.5 um
away`` and ``GATES PASS 64 clock gates``). The part's checks, on its
final DEF and netlist::

    cmp signoff/power_sources.toml build/lp/build/flow/power_sources.toml
    check_views: pass
    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    memory clocks: 12 pins, each on a buffer or clock gate of its own, the farthest 11.0 um away
    power intent: 920 cells in PD_AON, 43917 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 55.3% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 67.3%: pass
    slvt: 1187 of 44837 cells, 2.6% (at most 28%): pass
    GATES PASS 76 clock gates, GCLK rose on every CLK rising edge in the shift
    SCAN PASS 9 chains, 2116 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 2 s)
    XCHECK PASS every port known from hclk cycle 12 of the reset on, 6820 clock edges checked (synth.v, 1 s)
    POWERDOWN PASS off 240 hclk cycles, 1958 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 49 s)
    POWERDOWN PASS off 240 hclk cycles, 163 strip signals and every port known, reloaded kernel matches (RTL, 0 s)
    GATING PASS (6 runs, poison on)

The part's views, under ``build/lp/build/views``::

    gds:             top cell yaqui_bpe over 255 structures
    lef:             yaqui_bpe 146.772 x 122.310 um as the die, 258 signal ports on the south edge, 3 supplies, obstructions on M1-M9
    netlist:         module yaqui_bpe, 258 ports as the layout, 44849 instances
    liberty ss:      yaqui_bpe_ss at 0.63 V 100 C, cell yaqui_bpe with 258 pins and 3 supplies as the layout, 597 arcs
    sdc func ss:     clk 1017.25 ps, hclk 2500.00 ps, scan_en 0, clamps free, 253 ports delayed from 2 registers of the netlist
    upf:             as committed, domains PD_AON PD_ENGINE, supplies VDD_AON VDD_SW VSS
    check_views: pass

``signoff lock`` on the project printed ``LOCK PASS``.

4. Not Checked
==============

The kernel window and matrix-product analyses of run 011 are not part of
``make signoff`` and were not repeated here. The sign-off DRC deck read
39 of the die's 195 windows in each run. The known limitations, now
listed in the release notes, section 9, stay open.
