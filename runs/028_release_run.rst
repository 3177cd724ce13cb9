.. ============================================================================
.. 028_release_run.rst  Release run of commit 2389dd9, releases 1.4 to 1.5
.. ============================================================================

==========================================
Run 028: Release Run of Commit ``2389dd9``
==========================================

1. Run
======

The run was ``make signoff SIGNOFF_FLAGS=--release
RELEASE_LANE_NAMES='dft lps'`` from a clean clone of commit ``2389dd9``,
with an empty home folder and an empty build folder, alone on the
machine. It judges the six configurations that the release run of commit
``c13c43a`` had left open or that changed since: releases 1.4 and 1.4.1
(part 024c, never made) and release 1.5 with revision 1.3's port
corrections and its hold repair. CI on another clean clone of the same
commit passed its 20 steps in 839 s just before it, alone.

2. Verdicts
===========

The summary::

    == dft            SIGNOFF PASS yaqui_bpe_dft: 30 passed; not applicable: lock, antenna, levels, faults
    == dft_workload   SIGNOFF PASS yaqui_bpe_dft_workload: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == lps            SIGNOFF PASS yaqui_bpe_lps: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == lps_workload   SIGNOFF PASS yaqui_bpe_lps_workload: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == eco2           SIGNOFF FAIL yaqui_bpe_eco2 (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults
    == eco2_workload  SIGNOFF PASS yaqui_bpe_eco2_workload: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == 6 configurations in 6408 s
    5 SIGNOFF PASS, 1 not

Release 1.5 (both configurations), release 1.4 (both) and release
1.4.1's workload configuration are signed off under the present limits.
``yaqui_bpe_eco2`` failed its ``rebuilt`` check alone::

    fail handoff/1.4.1/yaqui_bpe_stuck_coverage.rpt: differs from build/atpg/eco2/yaqui_bpe_stuck_coverage.rpt

The pattern generator's report gained a sentence in its power-up
paragraph with the power-up check of revision 1.3's test set (commit
``c3693d8``), after release 1.4.1's report was last made (commit
``7c2eee6``), so the committed report no longer equals what the
generator writes. The patterns equal the committed ones byte for byte,
and the report's figures are unchanged. The part 024c that would have
shown it was never made. Commit ``f56a0bd`` replaces the report with the
one this run built.

No step of either lane failed: the window check of all seven
configurations, each layout's floorplan, scan shift, unknown-value and
power-down checks, the gating sweeps, release 1.5's bypass bench,
saturation sweep, pattern simulation, flipped bit, planted faults and
March test, and release 1.4.1's test set. The record check compared 17
figures of each configuration with ``runs/signoff.csv`` and passed.

The clone stood outside the project's working folder, so the sign-off
command found no locked limits beside it and reported its lock check as
not applicable. ``signoff lock`` in the working tree of the same commit
printed ``LOCK PASS`` (0 of 20 locked files missing or changed), and runs
027e and 027f passed the lock check there.

3. Layouts
==========

The final DEFs equal those of the earlier builds:

============  ====================  =====================================
Release       Final DEF (SHA-256)   Equal to
============  ====================  =====================================
1.4           ``083330b2...``       run 016
1.4.1         ``d8c9d931...``       run 016
1.5           ``f41a013a...``       run 027 (the working tree's build)
============  ====================  =====================================

Peak resident memory of the sign-off runs was 15.66 GB to 17.21 GB
at 7 cores, two at a time.

4. Release 1.4.1 Again
======================

In the same clone, pulled to commit ``f56a0bd``, which changes that
report alone, ``signoff run signoff/yaqui_bpe_eco2.toml -j 7 --release``
judged the configuration again on the lane's build::

    PASS  rebuilt      14 of 14 items passed, 4 s
    SIGNOFF PASS yaqui_bpe_eco2: 30 passed; not applicable: lock, antenna, levels, faults

Release 1.4.1 is therefore signed off on both configurations under the
present limits. The lanes were not run again at ``f56a0bd``, since no
input of the layouts, views or test sets changed.
