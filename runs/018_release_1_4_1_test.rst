.. ============================================================================
.. 018_release_1_4_1_test.rst  Releases 1.0 to 1.4.1 with the test hand-off
.. ============================================================================

==================================================
Run 018: Releases 1.0 to 1.4.1 with the Test Set
==================================================

1. Run
======

A clean checkout of commit ``24be5fa``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 175 min 42 s on the project's machine (15 cores), with CI's runs
on clean clones beside it. It rebuilt the six releases from synthesis, as
run 016 did, and then, before release 1.4.1's sign-off, ran ``make
eco2_test``: the pattern generator on the final netlist, the pattern
simulation, the flipped-bit and planted-fault checks, the March test, its
faulty macros and its illegal programs, and the hand-off stage. The final
DEFs (SHA-256) are those of run 016:

============  ==========================
Release       Final DEF
============  ==========================
1.0           ``44f607e3...``
1.1           ``2fba888a...``
1.2           ``df5c4ae8...``
1.3           ``c4e557bd...``
1.4           ``083330b2...``
1.4.1         ``d8c9d931...``
============  ==========================

The pattern file it made (``ecd30266...``) is the committed one, byte for
byte.

2. Verdicts
===========

The sign-off command ran under its release bars and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lps: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lps_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS yaqui_bpe_eco2_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4.1's configuration judged ``rebuilt`` for the first time::

    PASS  rebuilt      14 of 14 items passed, 3 s

3. Project Checks
=================

The test set of release 1.4.1::

    PATTERNS PASS 1112 patterns (0-1111 of 1112), 0 mismatches, 8826152 care bits compared, fault 0, 1113072 cycles (yaqui_bpe.v, full, 227 s)
    FLIP PASS the run failed on pattern 282 chain 0 bit 208 alone
    FAULTS PASS 20 of 20 planted faults caught on their first detecting pattern, the same patterns pass fault free (seed 20)
    MARCH PASS 12 macros, 69122 transfers, 526846 hclk cycles (7.622 a transfer, longest data phase 9, 1317.1 us at 400 MHz) (yaqui_bpe.v, 184 s)
    MEMORY FAULTS PASS clean run passed, 5 faulty macros each failed the March

``make windows`` passed (``WINDOWS PASS 6 configurations``). The
floorplan check passed on each of the six layouts, the view check on
each release's views (release 1.4.1's with its shift and off models),
and the scan shift and power-down simulations on each final netlist.
``signoff lock`` printed ``LOCK PASS``, and ``signoff/pending`` is
absent.

4. Not Checked
==============

The kernel survey is not part of ``make signoff``; release 1.4's is run
017d. The pattern simulation and the March test run with zero delay. The
sign-off DRC deck reads a sample of the die's windows, as in run 016. The
known limitations, now listed in the release notes, section 9, stay
open.
