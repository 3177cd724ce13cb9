.. ============================================================================
.. 021_release_1_5_test.rst  Test set of release 1.5
.. ============================================================================

=====================================
Run 021: Test Set of Release 1.5
=====================================

1. Change
=========

Release 1.5 adds a test mode that bypasses the 12 macros (plan section
16.3), so that one capture controls the logic behind each macro and
observes the logic in front of it. The pattern generator of commit
``0c7034e`` gained a complete search of every fault that PODEM aborts,
and a power-up in test mode: ``scan_en`` is high in the cycle that
releases ``hresetn``, so that ``test_mode_q`` is set, and low for the
wake. The pattern file names it in its header (``power_up test_mode``),
and the pattern simulation follows the header.

2. Runs
=======

Run 021a is the generator with the search on release 1.4.1's final
netlist (``make atpg_run ATPG_OUT=build/atpg/sat_141 ATPG_SEARCH=1
ATPG_THREADS=4``), made to read run 017's 5,126 aborted faults by cause.
It took 608 s beside other runs. It is a study of the search and hands
nothing off: release 1.4.1's committed set is still made without the
search, and ``make atpg`` gives the committed pattern file byte for byte.
Run 021b is ``make dft_atpg`` and ``make dft_test`` on release 1.5's
final netlist (run 019d), which made the set committed at ``331b141``.
The generator took 222.5 s with 6 threads.

Run 021a found that almost every fault PODEM had aborted needs a macro's
output, and lies in the address generators (3,986) and the sequencer
(422), whose arithmetic takes the address table's and the firmware's read
data. Plan section 16.4 gives the table. The bypass removes that cause:
on release 1.5 PODEM aborts 268 faults after its retry, of which the
search detects 73 and proves 191 redundant.

The coverage report of run 021b, by group::

    group                       all    DT+DI       UT        FC        TC   TC_blocked
    design without spares    319845   289711    26985    90.58%    98.92%       98.37%
    other                    316895   289539    26639    91.37%    99.75%       99.30%
    shadow                     2207        0        0     0.00%     0.00%        0.00%
    out_of_chain                743      172      346    23.15%    43.32%       24.02%
    spare                      2244       66     2178     2.94%   100.00%      100.00%

The shadow that is left holds 48 clock faults of the memory clock gates,
1,087 faults that need a macro output, 560 that need macros and 512 seen
only at macro inputs. Of these 2,207, 1,274 lie on the 435 bypass gates
that test mode selects, where a fault that only the macro's side of the
gate can show stays in the shadow, and 933 on other cells. The
out-of-chain group gains the two test-mode flops, whose other value test
mode holds (UT_BLOCKED, "constant in test mode").

The simulations of ``make dft_test``::

    PATTERNS PASS 1422 patterns (0-1421 of 1422), 0 mismatches, 11653225 care bits compared, fault 0, 1423072 cycles (yaqui_bpe.v, full, 263 s)
    FLIP PASS the run failed on pattern 275 chain 0 bit 529 alone
    faults: 5 drawn on the 435 cells that u_aon/test_mode_feed selects
    FAULTS PASS 25 of 25 planted faults caught on their first detecting pattern, the same patterns pass fault free (seed 20)
    MARCH PASS 12 macros, 69122 transfers, 526846 hclk cycles (7.622 a transfer, longest data phase 9, 1317.1 us at 400 MHz) (yaqui_bpe.v, 218 s)
    MEMORY FAULTS PASS clean run passed, 5 faulty macros each failed the March

Five of the 25 planted faults lie on the bypass gates that test mode
selects, which were the macros' shadow in release 1.4.1. The March test
runs with test mode off, after a power-up with ``scan_en`` low.

3. Figures
==========

The table below compares release 1.4.1 (runs 015f and 017) with release
1.5 (runs 019d and 021b). Power and drop of release 1.5 are those of the
release run (run 022).

===============================  ==================  ==================
Figure                           Release 1.4.1       Release 1.5
===============================  ==================  ==================
Placed standard cells            45,630              47,248
Utilization                      56.1%               56.9%
Setup at SS, ``func``            +35.2 ps            +7.2 ps
Hold at FF                       +2.5 ps             +6.2 ps, every mode
Collapsed faults, design         311,209             319,845
without unused spares
Test coverage, design            92.02%              98.92%
Fault coverage, design           85.02%              90.58%
Test coverage, other logic       97.83%              99.75%
Shadow of the macros             16,860 AU           2,207 AU
Test coverage, out of chains     36.96%              43.32%
Aborted (AB)                     5,126               1
Redundant (UT_REDUNDANT)         22,985              24,974
Patterns                         1,112               1,422
Power-up                         448 cycles (bound)  75 cycles
Scan test time at 100 MHz        11.134 ms           14.231 ms
March C-                         1.32 ms             1.32 ms
===============================  ==================  ==================

Release 1.4.1's report is re-made with the generator of ``0c7034e``
without the search. Its patterns are unchanged, and its power-up is now
simulated as 75 cycles, so its test time reads 11.131 ms (commit
``7c2eee6``).

4. Not Checked
==============

The patterns are simulated with zero delay, so they are proved in logic.
The redundant faults stand on the generator's search, and run 020 proves
a sample of them. The planted faults are drawn from DT faults only, so
the DI class rests on the generator's shift simulation.
