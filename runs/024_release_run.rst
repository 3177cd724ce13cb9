.. ============================================================================
.. 024_release_run.rst  Release run of commit c13c43a, in parts
.. ============================================================================

==========================================
Run 024: Release Run of Commit ``c13c43a``
==========================================

1. Runs
=======

Each part is ``make signoff SIGNOFF_FLAGS=--release
RELEASE_LANE_NAMES='...'`` from a clean clone of commit ``c13c43a``, with
an empty home folder, alone on the machine but for light editing. CI ran
on another clean clone of the same commit just before part 1, alone: its
20 steps passed in 964 s, 16 min 4 s with the clone's set-up.

=====  ==========================  =============================================
Part   Lanes                       Configurations
=====  ==========================  =============================================
024a   ``dft root eco1 fast``      ``yaqui_bpe_dft``, ``yaqui_bpe_dft_workload``,
                                   ``yaqui_bpe``, ``yaqui_bpe_eco1``,
                                   ``yaqui_bpe_fast``
024b   ``lp``                      ``yaqui_bpe_lp``, ``yaqui_bpe_lp_workload``
024c   ``lps``                     ``yaqui_bpe_lps``, ``yaqui_bpe_lps_workload``,
                                   ``yaqui_bpe_eco2``, ``yaqui_bpe_eco2_workload``
=====  ==========================  =============================================

2. Part 024a
============

Part 024a ran from 20:49 to 22:51, 7,031 s, and ended with status 2, as
it must while any configuration is not passed. Its summary::

    == dft            not passed, a step of lane dft failed: SIGNOFF PASS yaqui_bpe_dft: 31 passed; not applicable: antenna, levels, faults
    == dft_workload   not passed, a step of lane dft failed: SIGNOFF PASS yaqui_bpe_dft_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == root           SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == eco1           SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == fast           SIGNOFF PASS yaqui_bpe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == dft: make  dft_check failed, see build/release/dft.log
    == 5 configurations in 7031 s
    3 SIGNOFF PASS, 2 not

Releases 1.0, 1.1 and 1.2 are signed off under the present limits, the
``capture`` mode and the record check included. Both configurations of
release 1.5 passed every check of the sign-off command, the record check
against run 023's figures included, but the lane's floorplan check failed
on utilization alone, so they are not passed::

    utilization: routed, 57.5% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.9%: FAIL

Every other step of the four lanes passed: the window check of all seven
configurations, the floorplan, scan shift, unknown-value and power-down
checks of each layout, release 1.5's bypass bench, gating and saturation
sweeps, and its pattern simulation, flipped bit, planted faults and March
test. The final DEFs of releases 1.0, 1.1 and 1.2 equal run 018's, and
release 1.5's equals run 023b's:

============  ==========================
Release       Final DEF (SHA-256)
============  ==========================
1.0           ``44f607e3...``
1.1           ``2fba888a...``
1.2           ``df5c4ae8...``
1.5           ``6518b50b...``
============  ==========================

The sign-off runs peaked at the resident memory below, two at a time.

==========================  ==========
Configuration               Peak (GB)
==========================  ==========
``yaqui_bpe``               15.87
``yaqui_bpe_eco1``          17.00
``yaqui_bpe_fast``          15.75
``yaqui_bpe_dft``           17.04
``yaqui_bpe_dft_workload``  17.63
==========================  ==========

3. Part 024b
============

Part 024b ran from 22:55 to 23:45, 2,958 s, and ended with status 0::

    == lp             SIGNOFF PASS yaqui_bpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == lp_workload    SIGNOFF PASS yaqui_bpe_lp_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == 2 configurations in 2958 s
    2 SIGNOFF PASS, 0 not

Release 1.3 is signed off under the present limits. Its window check,
floorplan check, simulations and gating sweep passed, and its final DEF
equals run 018's (``c4e557bd...``). The two sign-off runs peaked at 17.06
GB and 17.12 GB, side by side.

4. Part 024c
============

Part 024c has not been run, so releases 1.4 and 1.4.1 are not judged
under the present limits. It is to run from a clean clone of the same
commit, and their final DEFs are to equal run 018's (``083330b2...`` and
``d8c9d931...``).

5. Notes
========

The lane named ``root`` and the configuration named ``root`` share
``build/release/root.log``, and so do ``eco1``, ``fast`` and ``dft``: the
sign-off run's output replaced the lane's step output there. The failed
step stayed listed in ``build/release/dft.failed``, and the lines quoted
above were read from the lane's output before it was replaced. The
verdicts do not depend on it.
