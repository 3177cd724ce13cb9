.. ============================================================================
.. 008_release_1_1.rst  Release 1.1 sign-off from a clean checkout
.. ============================================================================

===========================
Run 008: Release 1.1
===========================

1. Run
======

Release 1.1 is release 1.0 with ECO 1 (run 007e). A clean checkout of
commit ``5f77d90``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 33 min 46 s on the project's machine (15 cores): release 1.0 from
synthesis to GDS, views, checks and its sign-off run, then ECO 1 on
release 1.0's final database, its views, checks and sign-off run. Release
1.0's final DEF was identical to that of runs 005b and 006 (SHA-256
``44f607e3...``), and the ECO's final DEF to that of run 007e
(``2fba888a...``).

2. Verdicts
===========

The sign-off command ran under its release bars, which allow no open
item, and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

One line of each check of the ECO's run follows, from its first item (the
worst net for ``ir``). Release 1.0's lines are those of run 006, but for
the mutants below::

    lock         pass  0 of 1 locked files are missing or changed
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
    power        pass  100 % (at least 95), of 206804 pins
    ir           pass  2.0836 % (at most 2.4), 14.6 mV at u_engine/u_prof/u_opnd/u_macro (56.023, 66.72)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  0 wires, vias or pins of the database are missing from the GDS
    corners      pass  a typical corner is needed for power and clock slew
    parasitics   pass  0 of 49603 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  0.033973 ns (at least 0), u_engine/lane[0].built.u_lane/m1_y_i_qi[1]$_DFFE_PP_/QN to ...m2_prod_qi[30]$_DFFE_PP_/D
    clocks       pass  8092 clock pins
    electrical   pass  0 pins over; worst u_engine/hold5607/Y 0.2506 ns (at most 0.32)
    sdc          pass  holds at 3 corners
    constrained  pass  0 cells or macros on signal nets have no Liberty view
    exceptions   pass  0 of 13 exceptions have no reason
    goals        pass  31 (at most 32)
    record       pass  0 figures are not in runs/signoff.csv (--record writes them)

The ECO's goals read 31 matrix cycles, 3.0 complex MACs per cycle, a die
of 17,952 um2, 1,185 cells added, 0 moved, 0 removed and 1,992 nets
rerouted, each within its bound. The frozen check found no change of
ports, pins, pin order, outline, placement, M8 or M9.

The mutant check's items, for both configurations::

    yaqui_bpe       all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    yaqui_bpe       control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    yaqui_bpe_eco1  all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    yaqui_bpe_eco1  control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Survivor 104 of run 006, the CORDIC stage that shifts during reset, is
now caught by the ``reset_core`` run. Survivor 9, a
crossing clamp stuck open, survives in both configurations: it changes no
port, and the testbench may not reach inside the design. ``make
powerdown_rtl`` catches it (verification plan, section 6).

3. Project Checks
=================

Release 1.0's checks read as in run 006, with the RTL power-down run
added::

    POWERDOWN PASS off 240 hclk cycles, 1916 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 77 s)
    POWERDOWN PASS off 240 hclk cycles, 163 strip signals and every port known, reloaded kernel matches (RTL, 0 s)

The ECO's checks, on its final DEF and netlist::

    cmp signoff/power_sources.toml build/eco1/build/flow/power_sources.toml
    check_views: pass
    power intent: 895 cells in PD_AON, 46132 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 56.9% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.4%: pass
    slvt: 757 of 47027 cells, 1.6% (at most 28%): pass
    SCAN PASS 9 chains, 2112 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 1 s)
    engine off: STATUS.saturated unknown
    POWERDOWN PASS off 240 hclk cycles, 1916 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 86 s)
    POWERDOWN PASS off 240 hclk cycles, 163 strip signals and every port known, reloaded kernel matches (RTL, 0 s)

The ECO's views, under ``build/eco1/build/views``::

    gds:             top cell yaqui_bpe over 248 structures
    lef:             yaqui_bpe 146.772 x 122.310 um as the die, 258 signal ports on the south edge, 3 supplies, obstructions on M1-M9
    netlist:         module yaqui_bpe, 258 ports as the layout, 47039 instances
    spef:            design yaqui_bpe, 258 ports, 49612 nets, every connected net of the layout
    upf:             as committed, domains PD_AON PD_ENGINE, supplies VDD_AON VDD_SW VSS
    check_views: pass

The Liberty and SDC lines read as in run 006.

4. Not Checked
==============

The sign-off DRC deck read 39 of the die's 195 windows in each run. The
ECO's new registers are off the scan chains. The known limitations, now
listed in the release notes, section 9, stay open.
