.. ============================================================================
.. 010_release_1_2.rst  Release 1.2 sign-off from a clean checkout
.. ============================================================================

===========================
Run 010: Release 1.2
===========================

1. Run
======

Release 1.2 is the 1,105.92 MHz grade of run 009e. A clean checkout of
commit ``40e66a7``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 51 min 49 s on the project's machine (15 cores), while a CI run
of the same commit shared the machine for its first 12 minutes. It built
release 1.0 from synthesis to GDS and views, ECO 1 on release 1.0's
final database, and the grade from synthesis in its patched copy, with
the views, the project's checks and a sign-off run for each. The final
DEFs were identical to those of the runs before (SHA-256):

============  ==========================  ====================
Release       Final DEF                   Same as
============  ==========================  ====================
1.0           ``44f607e3...``             runs 005b, 006, 008
1.1           ``2fba888a...``             runs 007e, 008
1.2           ``df5c4ae8...``             run 009e
============  ==========================  ====================

2. Verdicts
===========

The sign-off command ran under its release bars, which allow no open
item, and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of releases 1.0 and 1.1 are those of run 008. The grade's
equal those of run 009e, and its ``record`` check compared them with
``runs/signoff.csv``. One line of each of the grade's checks follows,
from its first item::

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
    power        pass  100 % (at least 95), of 206157 pins
    ir           pass  0.40886 % (at most 2.4), 2.86 mV at u_aon/u_ahb/xwdata[22]$_DFFE_PP_ (69.525, 6.21)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  0 wires, vias or pins of the database are missing from the GDS
    corners      pass  a typical corner is needed for power and clock slew
    parasitics   pass  0 of 49598 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  0.021205 ns (at least 0), u_engine/lane[0].built.u_lane/m1_y_i_qi[3]$_DFFE_PP_/QN to u_engine/lane[0].built.u_lane/m2_prod_qi[21]$_DFFE_PP_/D
    clocks       pass  8092 clock pins
    electrical   pass  0 pins over; worst u_engine/_65092_/A2 0.2182 ns (at most 0.32)
    sdc          pass  holds at 3 corners
    constrained  pass  0 cells or macros on signal nets have no Liberty view
    exceptions   pass  0 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    goals        pass  31 (at most 32)
    record       pass  0 figures are not in runs/signoff.csv (--record writes them)

The grade's IR items, goals and frozen items::

    drop/VDD_SW   2.2209 % (at most 2.4), 15.5 mV at u_engine/bank[0].u_bank/u_ram0/u_macro (9.44, 40.608)
    drop/VSS      2.2806 % (at most 2.4), 16 mV at u_engine/u_prof/u_opnd/u_macro (56.023, 66.72)
    period_ns     0.90422 (at most 0.90424)
    die_area_um2  17952 (at most 18000)
    ports, pins, pin_order, outline: 0 changes

3. Project Checks
=================

Releases 1.0 and 1.1 read as in run 008. The grade's checks, on its final
DEF and netlist::

    cmp signoff/power_sources.toml build/fast/build/flow/power_sources.toml
    check_views: pass
    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    power intent: 902 cells in PD_AON, 46159 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 56.5% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.2%: pass
    slvt: 6189 of 47061 cells, 13.2% (at most 28%): pass
    SCAN PASS 9 chains, 2116 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 1 s)
    engine off: STATUS.saturated unknown
    POWERDOWN PASS off 240 hclk cycles, 1959 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 81 s)
    POWERDOWN PASS off 240 hclk cycles, 163 strip signals and every port known, reloaded kernel matches (RTL, 0 s)

The grade's views, under ``build/fast/build/views``::

    gds:             top cell yaqui_bpe over 255 structures
    lef:             yaqui_bpe 146.772 x 122.310 um as the die, 258 signal ports on the south edge, 3 supplies, obstructions on M1-M9
    netlist:         module yaqui_bpe, 258 ports as the layout, 47073 instances
    spef:            design yaqui_bpe, 258 ports, 49607 nets, every connected net of the layout
    liberty ss:      yaqui_bpe_ss at 0.63 V 100 C, cell yaqui_bpe with 258 pins and 3 supplies as the layout, 597 arcs
    sdc func ss:     clk 904.22 ps, hclk 2500.00 ps, scan_en 0, clamps free, 253 ports delayed from 2 registers of the netlist
    upf:             as committed, domains PD_AON PD_ENGINE, supplies VDD_AON VDD_SW VSS
    check_views: pass

``signoff lock`` on the project printed ``LOCK PASS``.

4. Not Checked
==============

The sign-off DRC deck read 39 of the die's 195 windows in each run. The
known limitations, now listed in the release notes, section 9, stay open.
