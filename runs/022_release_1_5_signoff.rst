.. ============================================================================
.. 022_release_1_5_signoff.rst  Sign-off runs of release 1.5
.. ============================================================================

=========================================
Run 022: Sign-off Runs of Release 1.5
=========================================

1. Release Run
==============

Run 022a is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of commit ``69f4f92``. It rebuilt release 1.0 from synthesis, passed the
window check of all seven configurations (``WINDOWS PASS 7
configurations``), the floorplan check and the scan shift, unknown-value
and power-down simulations, and then stopped after 38 min 32 s at release
1.0's sign-off, which failed its record check alone::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 1397, recorded as 1058 (within 0.02)
            fail timed_endpoints: 67561, recorded as 50657 (within 1.01e+03)
    SIGNOFF FAIL yaqui_bpe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The capture mode, which the specification's limits now bind in every
configuration, adds its endpoints and exceptions to the figures of run
018's record. Every other check of release 1.0 passed, the slack and
clocks of the capture mode included. The make run stops at the first
failed configuration, so releases 1.1 to 1.5 were not judged by it.

2. Record
=========

Runs 022b to 022j renewed the endpoint figures of the nine earlier
configurations with ``signoff run signoff/NAME.toml --only
constrained,exceptions --record``, in the clone of run 022a, on its
layout of release 1.0, on layouts of releases 1.1 to 1.3 built there with
``make -j3 eco1 fast lp``, and on the layouts of releases 1.4 and 1.4.1
that ``make eco2_views`` built in the project's working tree ahead of
commit ``ad77f33``. Every final DEF is run 018's:

============  ==========================
Release       Final DEF (SHA-256)
============  ==========================
1.0           ``44f607e3...``
1.1           ``2fba888a...``
1.2           ``df5c4ae8...``
1.3           ``c4e557bd...``
1.4           ``083330b2...``
1.4.1         ``d8c9d931...``
============  ==========================

The table below gives the renewed figures, which each run wrote into
``runs/signoff.csv``. The exception count is unchanged at 13.

==============================  ==================  ====================
Configurations                  Timed endpoints     Excepted endpoints
==============================  ==================  ====================
``yaqui_bpe`` (022b)            50,657 to 67,561    1,058 to 1,397
``yaqui_bpe_eco1`` (022c)       50,705 to 67,625    1,058 to 1,397
``yaqui_bpe_fast`` (022d)       50,753 to 67,689    1,058 to 1,397
``yaqui_bpe_lp``, workload      50,789 to 67,737    1,058 to 1,397
(022e, 022f)
``yaqui_bpe_lps``, workload     50,888 to 67,869    1,058 to 1,397
(022g, 022h)
``yaqui_bpe_eco2``, workload    50,888 to 67,869    1,058 to 1,397
(022i, 022j)
==============================  ==================  ====================

3. Release 1.5
==============

Runs 022k and 022l are the full sign-off runs of release 1.5's two
configurations, ``signoff run signoff/yaqui_bpe_dft.toml --record`` and
``signoff run signoff/yaqui_bpe_dft_workload.toml --record``, in the
project at commit ``4ad3303`` with documents changed beside it, on run
019d's layout and run 021b's test set, after ``make dft_signoff``'s own
checks. They ran one at a time: two side by side ran out of memory.
Both fail the gate-level simulation alone::

    SIGNOFF FAIL yaqui_bpe_dft (not signed off): 29 passed; failed: gatesim; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL yaqui_bpe_dft_workload (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  gatesim      23 of 24 items passed, 1420 s
            fail final/test=power: fails from seed1, seed2, seed3, ones: BENCH FAIL AHB slave outside a data phase: hreadyout 1 hresp 1 (test power, 16601627), after: power-down at offset -4 from an engine read: ERROR after 0 waits

The power run passes its own steps and then fails in the test-mode test
that follows it, before the test's first message, which it prints after
the entry and the first bypass reads, and on the final netlist only. The
RTL and the synthesized netlist, which has no scan flops yet, pass it,
and the equivalence check proves the final netlist equal to the RTL with
``scan_en`` at 0. The one step with ``scan_en``
high is the entry edge, which on the stitched netlist is also a shift
edge: every scan flop leaves reset holding its chain neighbour's reset
value, so the strip's AHB-Lite slave can answer ERROR outside a transfer.
Run 022m confirmed it in the simulator on the final netlist, with
``+test=test_mode`` alone and a copy of the bench that prints a line
before and after the entry's strip reset: the run fails inside that
reset, in the cycle after ``hresetn`` rises with ``scan_en`` high, and
with the entry made with ``scan_en`` low it passes the reset and fails
only later, on ``PWR[7]`` at 0::

    probe: before entry at 9053000
    BENCH FAIL AHB slave outside a data phase: hreadyout 1 hresp 1 (test test_mode, 9109127)

    probe: before entry at 9053000
    probe: after entry at 9128000
    BENCH FAIL wake in test mode: PWR 0x00000018, test mode 1 expected (test test_mode, 9135377)

The patterns are unaffected, since a pattern loads every register before anything is compared and the
controller is on no chain (run 021b). The test stays in as a listed miss,
and plan section 16.2 gives the revision that enters test mode without a
shift.

Every other check passed, ``frozen`` against release 1.0's pins and
outline and ``rebuilt`` against ``handoff/1.5`` included. The table below
gives release 1.5's sign-off figures against release 1.4.1's (runs 015f
and 016).

===============================  ==================  ==================
Figure                           Release 1.4.1       Release 1.5
===============================  ==================  ==================
Setup at SS, ``func``            +35.2 ps            +7.2 ps
Hold at FF                       +2.5 ps             +6.2 ps
Cell area (sign-off)             7,052 um2           7,155 um2
Synthesized cells                --                  41,059
Power at the peak window, TT     71.7 mW             71.98 mW
IR drop, VDD_SW, peak window     2.31%               2.30%
IR drop, VSS, peak window        2.00%               2.00%
IR drop, VDD_AON, peak window    --                  0.49%
Workload power, whole run, TT    35.9 mW             36.16 mW
IR drop, whole run               1.31% VDD_SW,       1.32% VDD_SW,
                                 0.66% VSS           0.66% VSS
Stuck-at test coverage           92.02%              98.92%
Patterns, scan test time         1,112, 11.13 ms     1,422, 14.23 ms
===============================  ==================  ==================

4. Not Checked
==============

The release run of every configuration with the renewed record was not
made again, so releases 1.0 to 1.4.1 are judged at this commit by run
022a's checks of release 1.0, by the renewed figures and by their
unchanged DEFs, and not by a sign-off verdict. Release 1.5 is not signed
off. Run 022b renewed release 1.0's figures in the clone of run 022a,
whose own record check had failed. CI's time was measured after these
runs, with nothing beside it.
