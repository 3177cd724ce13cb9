.. ============================================================================
.. 006_release_1_0.rst  Release 1.0 sign-off from a clean checkout
.. ============================================================================

===========================
Run 006: Release 1.0
===========================

1. Run
======

Release 1.0 is the layout of run 005b. A clean checkout of commit
``d17cc9f``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 15 min 31 s on the project's machine (15 cores), from synthesis
to the end of the sign-off run. The final DEF was identical to the one
of run 005b, and the route step's report held no marker on any net.

2. Verdict
==========

The sign-off command ran under its release bars, which allow no open
item, and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

One line of each check follows, from its first item (the worst net for
``ir``)::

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
    placement    pass  0 instances are not placed
    macros       pass  0 macros are not placed inside the die
    grid         pass  0 kinds of supply net are missing
    routing      pass  0 signal nets have a wire or pin wholly outside the die
    power        pass  100 % (at least 95), of 201938 pins
    ir           pass  2.0831 % (at most 2.4), 14.6 mV at u_engine/u_prof/u_opnd/u_macro (56.023, 66.72)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  0 wires, vias or pins of the database are missing from the GDS
    corners      pass  a typical corner is needed for power and clock slew
    parasitics   pass  0 of 48418 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  0.022295 ns (at least 0), u_engine/u_prof/u_agen/u_macro/rd_out[16] to u_engine/agen[3].u_agen/pointer[2][8]$_SDFFE_PP0P_/D
    clocks       pass  8076 clock pins
    electrical   pass  0 pins over; worst u_engine/hold5607/Y 0.2505 ns (at most 0.32)
    sdc          pass  holds at 3 corners
    constrained  pass  0 cells or macros on signal nets have no Liberty view
    exceptions   pass  0 of 13 exceptions have no reason
    goals        pass  31 (at most 32)
    record       pass  0 figures are not in runs/signoff.csv (--record writes them)

The other two goals passed at 3.0 complex MACs per cycle (at least 3.0)
and a die of 17,952 um2 (at most 18,000). Hold at FF was +5.9 ps, and the
IR drop 2.05% on VDD_SW and 0.41% on VDD_AON.

3. Project Checks
=================

Before the sign-off run, ``make signoff`` built the views and ran the
project's own checks, which gave::

    check_views: pass
    power intent: 895 cells in PD_AON, 44947 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 55.9% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 67.7%: pass
    slvt: 737 of 45842 cells, 1.6% (at most 28%): pass
    SCAN PASS 9 chains, 2112 shift cycles, pwr_ack high throughout (stitch.v, 1 s)
    XCHECK PASS every port known from hclk cycle 12 of the reset on, 6820 clock edges checked (RTL, 0 s)
    XCHECK PASS every port known from hclk cycle 12 of the reset on, 6820 clock edges checked (synth.v, 1 s)

The power-down and wake simulation ran on the handed-off netlist, with
each cell's supply taken from the final DEF::

    cells on VDD_SW 44959, on VDD_AON 895 (from the layout); 47446 switched nets forced, 1916 always-on inputs watched, 7994 engine state elements, 1 of them on a live input
    first run: 96 output beats match the model
    engine off for 240 hclk cycles: 7993 engine state elements unknown, 1 more on a live input
    second run: 192 output beats in all match the model
    POWERDOWN PASS off 240 hclk cycles, 1916 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 62 s)

4. Views
========

The view check read every view under ``build/views``::

    gds:             top cell yaqui_bpe over 245 structures
    lef:             yaqui_bpe 146.772 x 122.310 um as the die, 258 signal ports on the south edge, 3 supplies, obstructions on M1-M9
    netlist:         module yaqui_bpe, 258 ports as the layout, 45854 instances
    spef:            design yaqui_bpe, 258 ports, 48427 nets, every connected net of the layout
    liberty ss:      yaqui_bpe_ss at 0.63 V 100 C, cell yaqui_bpe with 258 pins and 3 supplies as the layout, 597 arcs
    liberty ff:      yaqui_bpe_ff at 0.77 V 0 C, cell yaqui_bpe with 258 pins and 3 supplies as the layout, 597 arcs
    liberty tt:      yaqui_bpe_tt at 0.70 V 25 C, cell yaqui_bpe with 258 pins and 3 supplies as the layout, 597 arcs
    sdc func ss:     clk 1017.25 ps, hclk 2500.00 ps, scan_en 0, clamps free, 253 ports delayed from 2 registers of the netlist
    sdc off ss:      clk 1017.25 ps, hclk 2500.00 ps, scan_en 0, clamps 0, 253 ports delayed from 2 registers of the netlist
    sdc shift ss:    clk 10000.00 ps, hclk 10000.00 ps, scan_en 1, clamps 1, 253 ports delayed from 2 registers of the netlist
    upf:             as committed, domains PD_AON PD_ENGINE, supplies VDD_AON VDD_SW VSS
    check_views: pass

The FF and TT lines of each SDC read the same as the SS line above.

5. Not Checked
==============

The sign-off DRC deck read 39 of the die's 195 windows. The router's
report, which covers the whole die, holds no marker on any net.

The handed-off SDC files were read back after the run, each in a fresh
layout-tool session of its corner on the handed-off netlist and SPEF, and
compared with the committed constraints read the same way. All nine gave
the committed constraints' worst setup and hold slack to 1 fs, for
example +14.027 / +24.254 ps for func at SS and +350.692 / +5.981 ps at
FF (the layout tool's figures, not the sign-off command's). The sign-off
command did not time them, and a stand-alone timing tool picks other
reference registers (a known limitation, now in the release notes,
section 9.1). The known limitations, now listed in the release notes,
section 9, stay open.
