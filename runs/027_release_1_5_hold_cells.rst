.. ============================================================================
.. 027_release_1_5_hold_cells.rst  Release 1.5 hold repair and event check
.. ============================================================================

=================================================
Run 027: Release 1.5 Hold Repair and Event Check
=================================================

1. Cause
========

Run 026's layout of release 1.5 had 57.6% routed utilization, 0.6 points
above the band, with 7,248.6 um2 of cells. It held 1,683 hold buffers
(1,498 BUFx2 and 185 BUFx4 of the RVT set, about 128 um2), and 1,225 of
their loads were scan inputs. Counted in the checkpoints of each stage:

=======================  ========================  ==================
Stage (hold margin)      Ends under the margin     Hold cells added
=======================  ========================  ==================
Clock tree (5 ps)        344, worst -19.9 ps       926
Global route (5 ps)      2, worst +4.5 ps          717
Routed block (3 ps)      none                      40
=======================  ========================  ==================

The repair pads, by default, ends that already meet the margin but
narrowly, and the ECO stage's log names 46 such ends (``tools/README.rst``
gives the layout tool's side). After routing, a scan input behind one hold buffer kept at least 14.9 ps
of slack, mostly 20 to 30 ps, and the 6,937 scan inputs with none kept
10 to 20 ps (worst 8.3 ps). Chain neighbours are already ordered by clock
arrival, and the final slack of a scan input differed from the clock
tree stage's estimate by a median of +0.1 ps, so the 5 ps margin stands.
The repair also chose BUFx2 over the freed LVT delay cells. At FF, with a
1 fF load, HB1xp67 of the RVT set gives 19.0 ps for 0.0583 um2 against
17.6 ps for 0.0729 um2.

2. Tries
========

Four layouts from the clock tree on, on run 026's placed design, with
utilization by the project's check and slack by the layout timer:

=====  ================================================  ===========  ========  ========  ===========
Try    Change                                            Utiliz.      Setup     Hold      Check
=====  ================================================  ===========  ========  ========  ===========
026    none                                              57.6%        +23.5     +6.3      FAIL
027a   ends under the margin only, three stages          56.9%        +20.9     +4.2      pass
027b   027a, and HB1xp67 and HB2xp67 of the RVT set      56.8%        +21.5     +3.2      pass
027c   the RVT delay cells alone, padding kept           57.4%        +16.8     +6.3      FAIL
027d   027b, and a 5 ps margin on the routed block       56.8%        +21.5     +4.6      pass
=====  ================================================  ===========  ========  ========  ===========

Release 1.5 takes 027d: ``dft/layout.patch`` frees the delay cells and
sets the margin, and ``tools/part_dft_hold.patch`` gives the repair its
option to pad only the ends under the margin. The sign-off command's
slack check, run alone on 027b and 027d, passed in every mode at every
corner (hold +2.8 ps and +4.1 ps, a scan input in each case).

3. Layout and Test Set
======================

``make dft`` at commit ``223c08e`` rebuilt 027d from the clock tree on,
with the same figures. It has 516 hold cells (458 HB1xp67, 31 HB2xp67,
24 BUFx2 and 3 BUFx4), about 31 um2, and 357 scan inputs behind one::

    utilization: routed, 56.8% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.4%: pass
    slvt: 962 of 46641 cells, 2.1% (at most 28%): pass

Every project check of the release lane passed: power sources, the
floorplan check, scan shift, unknown-value and power-down, bypass, gating
and saturation sweeps, and the test set::

    PATTERNS PASS 1409 patterns (0-1408 of 1409), 0 mismatches, 11658001 care bits compared, fault 0, 1412892 cycles (yaqui_bpe.v, full, 127 s)
    FAULTS PASS 25 of 25 planted faults caught on their first detecting pattern, the same patterns pass fault free (seed 20)
    MARCH PASS 12 macros, 69122 transfers, 526847 hclk cycles (7.622 a transfer, longest data phase 9, 1317.1 us at 400 MHz) (yaqui_bpe.v, 190 s)

The flipped bit failed the run alone, and the memory cases failed as they
must. The test coverage is 99.14% (FC 91.22%) with 1,409 patterns and
14.129 ms of test time. ``make dft_handoff`` wrote the new models,
patterns and coverage report into ``handoff/1.5``.

4. Event Check
==============

Runs 026a and 026b left mutant 105 (``event_wait != 4'd0`` stuck at 1)
alive. The ``ahb`` run now times ``irq`` against an isolated event's X
stage, placed 7 ``clk`` edges before the rise of ``m_axis_tvalid``, over
0 to 15 lead NOPs (commit ``60c9924``). In the simulator, on the RTL and
on the mutant, with three lanes and with one::

    isolated firmware event: irq at most 8.460 ns after the X stage (5 lead NOPs), limit 11.017 ns, late in 0 of 16 runs
    isolated firmware event: irq at most 23.687 ns after the X stage (12 lead NOPs), limit 11.017 ns, late in 13 of 16 runs

The RTL run also passed in Verilator. The mutant was not run in
Verilator.

5. Sign-off
===========

Runs 027e and 027f judged ``yaqui_bpe_dft`` and ``yaqui_bpe_dft_workload``
with ``--record`` on this layout and test set, side by side at 7 cores
each, and renewed their rows of ``runs/signoff.csv``::

    SIGNOFF PASS yaqui_bpe_dft: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS yaqui_bpe_dft_workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check caught every mutant of the draw, mutant 105 included.
The table below compares them with runs 026a and 026b.

===============================  ===================  ===================
Figure                           Runs 026a, 026b      Runs 027e, 027f
===============================  ===================  ===================
Setup at SS, ``func``            +26.8 ps             +28.5 ps
Setup at SS, ``capture``         +109.6 ps            +122.5 ps
Hold at FF, every mode           +5.9 ps              +4.1 ps
Placed standard cells            47,804               46,641
Cell area (sign-off)             7,248.6 um2          7,149.2 um2
Utilization (plan)               57.6%, missed        56.8%
Power at the peak window, TT     72.44 mW             72.39 mW
IR drop, peak window             2.19% VDD_SW,        2.19% VDD_SW,
                                 2.01% VSS,           2.01% VSS,
                                 0.45% VDD_AON        0.45% VDD_AON
Workload power, whole run, TT    36.28 mW             36.24 mW
IR drop, whole run               1.40% VDD_SW,        1.40% VDD_SW,
                                 0.66% VSS,           0.66% VSS,
                                 0.46% VDD_AON        0.46% VDD_AON
Mutants caught, all and control  30 of 30, 19 of 20   30 of 30, 20 of 20
Test coverage, fault coverage    99.07%, 91.16%       99.14%, 91.22%
Patterns, test time              1,396, 13.999 ms     1,409, 14.129 ms
===============================  ===================  ===================

The worst hold is a scan input in every mode. The crossing check passed
with the committed list (11 of 11) and the ``rebuilt`` check found all 17
hand-off items equal to the build.

6. Not Checked
==============

Tries 027a to 027c were judged by the layout timer and the project's
checks, and only 027b also by the sign-off command's slack check. No
release run from a clean checkout had judged this layout when the record
was written.
