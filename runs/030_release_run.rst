.. ============================================================================
.. 030_release_run.rst  Release run of commit d7bc7d5, release 1.5
.. ============================================================================

==========================================
Run 030: Release Run of Commit ``d7bc7d5``
==========================================

1. Run
======

The run was ``make signoff SIGNOFF_FLAGS=--release RELEASE_LANE_NAMES='dft'``
from a clean clone of commit ``d7bc7d5`` in the working folder's parent,
with an empty home folder and an empty build folder. It judges release
1.5's two configurations on the layout of run 029. CI on another clean
clone of the same commit ran beside it for its first 14 minutes and
passed its 20 steps in 829 s.

2. Verdicts
===========

The summary::

    == dft            SIGNOFF PASS yaqui_bpe_dft: 31 passed; not applicable: antenna, levels, faults
    == dft_workload   SIGNOFF PASS yaqui_bpe_dft_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == 2 configurations in 3801 s
    2 SIGNOFF PASS, 0 not

Release 1.5 is signed off under the present limits. The lock check ran
this time and passed (0 of 20 locked files missing or changed), and the
record check found every figure within its tolerance of runs 029c and
029d. The final DEF equals run 029b's (sha256 ``7901014c``), and every
step of the dft lane passed before the sign-off runs.

3. Not Run
==========

Releases 1.0 to 1.4.1 were not judged again. Since commit ``2389dd9``
the only change to their files is release 1.4.1's remade coverage report
(commit ``f56a0bd``), with which ``yaqui_bpe_eco2`` passed with
``--release`` in run 028. The other commits change release 1.5's patches
and hand-off, records and documents.
