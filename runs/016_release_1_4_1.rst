.. ============================================================================
.. 016_release_1_4_1.rst  Releases 1.0 to 1.4.1 from a clean checkout
.. ============================================================================

=======================================
Run 016: Releases 1.4 and 1.4.1
=======================================

1. Run
======

A clean checkout of commit ``b0b9bdc``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 147 min 53 s on the project's machine (15 cores), with CI's run on a
clean clone of the same commit beside it for its first 27 minutes. It
built release 1.0 from synthesis to GDS and views, ECO 1 on release 1.0's
final database, the 1,105.92 MHz grade, the low-power part and release
1.4 from synthesis in their patched copies, and ECO 2 on release 1.4's
final database, with the views, the window check, the project's checks
and the sign-off runs of every configuration. The final DEFs (SHA-256)
are those of the runs before:

============  ==========================  ============================
Release       Final DEF                   Same as
============  ==========================  ============================
1.0           ``44f607e3...``             runs 005b, 006, 008 to 013
1.1           ``2fba888a...``             runs 007e, 008, 010, 012, 013
1.2           ``df5c4ae8...``             runs 009e, 010, 012, 013
1.3           ``c4e557bd...``             runs 011c, 012, 013
1.4           ``083330b2...``             run 014
1.4.1         ``d8c9d931...``             run 015f
============  ==========================  ============================

2. Verdicts
===========

The sign-off command ran under its release bars, which allow no open
item, and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lps: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lps_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco2_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check of each configuration compared its figures with
``runs/signoff.csv``, whose rows for releases 1.4 and 1.4.1 were written
by runs 014 and 015f, so the figures of those runs stand.

3. Project Checks
=================

``make windows`` passed on the six configurations that state a window::

    WINDOWS PASS 6 configurations

Release 1.4's checks, on its final DEF and netlist::

    spares: 462 spares and 33 tie cells (plan 462 spares), 1.01% of 45630 standard cells (band 0.8-1.2%)
    spares: the engine's rows lie within 23.9 um of one of its groups, the farthest point at (87.0, 25.5) um (limit 25.0 um)
    spares: the strip's rows lie within 26.8 um of one of its groups, the farthest point at (49.0, 1.2) um (limit 27.0 um)
    check_floorplan: pass
    GATING PASS (6 runs, poison on)

Release 1.4.1's checks, on its final DEF and netlist::

    cmp signoff/power_sources.toml build/eco2/build/flow/power_sources.toml
    base: every cell keeps its master, status, place and orientation: pass
    spares: 909 inputs of free spares tied to their group's own tie cell, 25 spares taken by a fix, 33 flops on chains of their own clock
    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    check_floorplan: pass
    check_views: pass
    SCAN PASS 9 chains, 2122 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 1 s)
    first run: STATUS.saturated set, IRQ.error pending with irq high
    engine off: STATUS.saturated unknown
    wake: STATUS.saturated and ERROR read 0, IRQ.error still pending with irq high
    POWERDOWN PASS off 240 hclk cycles, 2046 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 99 s)
    CLEAR PASS 3 start PCs, 54 clears, each flag as the set-wins rule gives (RTL, 0 s)

The scan shift ran release 1.4.1's netlist with release 1.4's chain
report.

``signoff lock`` on the project printed ``LOCK PASS``, and
``signoff/pending`` is absent.

4. Not Checked
==============

The peak survey is not part of ``make signoff`` and was not run on
releases 1.4 and 1.4.1. The sign-off DRC deck read 39 of the die's 195
windows in each run, and on release 1.4 left 46,309 markers in 15 rules
that stock blocks break too, which it does not judge. The known limitations, now listed in the release notes, section 9, stay open.
