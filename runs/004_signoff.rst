.. ============================================================================
.. 004_signoff.rst  Profile macro grid and the whole sign-off run
.. ============================================================================

======================================
Run 004: Profile Macro Grid, Sign-off
======================================

1. Cause
========

The whole sign-off run of run 002 failed the static IR check at the
profile macros::

    fail drop/VDD_SW: 2.6871 % (at most 2.4), 18.8 mV at u_engine/u_prof/u_agen/u_macro (55.375, 73.008)
    fail drop/VSS: 3.0229 % (at most 2.4), 21.2 mV at u_engine/u_prof/u_agen/u_macro (55.375, 72.624)

The six profile macros were the six lowest points of VDD_SW, and cells
next to them sat near 10 mV, so about half of the drop arose between the
grid and each macro. Each profile macro draws about 5 mA in the analysis
(the kit Liberty's 2.77 mW and the specification's 0.8 mW) through M4
pins, and the engine grid crossed each 6 um tall macro with a single M6
strap of each net. No VSS M7 column crossed the 5.5 um wide 64x21 macros
at all.

2. Fix
======

The profile macros got a grid of their own: M5 straps as before, M6
straps of 0.288 um at a 1.152 um pitch and M7 straps of 0.544 um at a
2.70 um pitch over each macro, with connections down to M4 and up to M8,
whose straps cross every profile macro (commit ``dee5a52``). The M8 and
M9 straps and the feed points did not move. A first try with M6 alone cut
the VSS of the 64x21 macros off from the grid, and was dropped.

3. Results
==========

The table compares the two routed layouts. IR drop is at the workload's
power of 67.5 mW, of which 56.1 mW is in the macros.

==================  ===============  ===============
Figure              Run 002          Run 004
==================  ===============  ===============
IR drop VDD_SW      2.69%            2.00%
IR drop VSS         3.02%            1.95%
IR drop VDD_AON     pass             0.41%
Setup WNS at SS     +33.9 ps         +26.2 ps
Hold WNS at FF      +7.0 ps          +6.6 ps
Port skew           16.1 ps          7.9 ps
Clock skew          39.0 ps          24.5 ps
Placed cells        46,114           46,067
Router markers      0 signal         0 signal
==================  ===============  ===============

The routing margin shrank: global-route edges over their adjusted
capacity rose from 4 to 31 near the stream table macro, all with free
tracks, and detailed routing stayed clean on signal nets. The worst
routed stage paths at SS moved to +89.7 ps (P), +128.2 ps (X), +179.9 ps
(R), +123.4 ps (W) and +60.9 ps (M2).

4. Sign-off
===========

The whole run on this layout (``signoff run signoff/yaqui_bpe.toml
--record``, commit ``9af32a2``) passed 27 checks. It failed only on the
two rows of ``signoff/pending`` under which nothing failed any more, so
the rows were removed and ``runs/signoff.csv`` was committed from this
run. One line of each check follows::

    lock         pass  0 of 1 locked files are missing or changed
    bench        pass  BENCH PASS
    mutants      pass  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    gatesim      pass  passes from seed1, seed2, seed3, ones
    equiv        pass  the same port bits as the synthesised netlist
    rtl          pass  the same port bits as the RTL
    crossings    pass  0 registers whose clock pin can switch and takes no clock of the SDC
    power        pass  100 % (at least 95), of 202287 pins
    ir           pass  1.9971 % (at most 2.4), 14 mV at u_engine/u_prof/u_strm/u_macro (85.483, 47.232)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  0 wires, vias or pins of the database are missing from the GDS
    slack        pass  0.026232 ns (at least 0), u_engine/u_recip/remainder[2] to u_engine/u_recip/remainder[23]
    electrical   pass  0 pins over; worst u_engine/scan_en_trunk_2/A 0.2878 ns (at most 0.32)
    exceptions   pass  0 of 13 exceptions have no reason
    goals        pass  31 (at most 40)

``make signoff`` at commit ``56f64b1`` then rebuilt the same layout from
unchanged inputs, passed the project's own checks (floorplan,
utilization 57.5%, SLVT 1.9%, scan shift, unknown values, and the
power-down simulation on the final netlist with each cell's supply from
the layout), and the whole sign-off run ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not checked
==============

The DRC check reads a sample of the die's 10 um windows. The router's 79
markers on the supplies (72 minimum-step markers on M8 at the VDD_AON
feed vias, 4 spacing markers on M9, 3 on M8) are left to that deck, which
found none in its windows. The IR figures count the kit Liberty's own
power of every macro on top of the specification's SRAM power, and rest
on typical-only SRAM views, so they are estimates.
