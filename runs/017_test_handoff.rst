.. ============================================================================
.. 017_test_handoff.rst  Stuck-at patterns and memory test of release 1.4.1
.. ============================================================================

==========================================
Run 017: Test Hand-off of Release 1.4.1
==========================================

1. Runs
=======

Release 1.4.1's final netlist (run 016's layout, netlist SHA-256
``473e0ebf...``, 45,630 cells) was given a stuck-at pattern set, its
simulation and a March test, with the sources of commit ``24be5fa``.
``make eco2_test`` took 10 min 26 s: the views again with the shift and
off models, the pattern generator on 6 threads, and then the pattern
simulation, the flipped-bit and planted-fault checks, the March test, its
faulty macros and its illegal programs three at a time. Runs 017a to
017c are the three attempts at the coverage bar (plan section 15.7), each
a whole run of the generator on the same netlist.

=====  ================================================  ========  ========  ========  ========
Run    Change                                            TC        FC        Patterns  Time
=====  ================================================  ========  ========  ========  ========
017a   random patterns, PODEM at 256 backtracks, retry   91.09%    84.17%    1,094     2 min 52 s
       at 2,048
017b   four reordered searches of each aborted fault     91.25%    84.32%    1,110     3 min 33 s
       before the retry
017c   shift-mode proof of the scan-enable faults, from  92.02%    85.02%    1,112     3 min 58 s
       random chain loads
=====  ================================================  ========  ========  ========  ========

The figures are on the classes and groups of plan section 15.1, which the
review of section 15 set (cases T3, T4 and T7). Under the first
definitions, which drew the spares by name and dropped the macros' input
side as unused, run 017a's patterns gave 90.75%. Two variants of run
017b were dropped: a frontier ordered by observability gave 91.10%, and
the whole limit split into restarts lost 379 proofs of untestability.
Run 017c's method is the generator's default, and ``make atpg`` made the
committed set with it in 4 min 31 s; the same run on 3 threads gave the
same pattern file and fault list.

2. Coverage
===========

The bar is 98% test coverage of the design without its unused spares.
Run 017c reached 92.02%, so the bar is missed after three attempts, and
the miss stands as plan section 15.7 states. Lines of the committed
report::

    Faults before collapsing   399596
    Faults after collapsing    313355
    group                       all    DT+DI       UT        FC        TC   TC_blocked
    design without spares    311209   264596    23652    85.02%    92.02%       91.92%
    other                    293679   264460    23350    90.05%    97.83%       97.82%
    shadow                    16860        0        0     0.00%     0.00%        0.00%
    out_of_chain                670      136      302    20.30%    36.96%       20.99%

The collapsed faults by class and group, from the same report::

    class              other    shadow  out_of_chain     spare     total
    DT                206304         0           126        66    206496
    DI                 58156         0            10         0     58166
    UT_TIED               43         0            17      1074      1134
    UT_UNUSED            298         0             0      1006      1304
    UT_BLOCKED            29         0           280         0       309
    UT_REDUNDANT       22980         0             5         0     22985
    AU                   743     16860           232         0     17835
    AB                  5126         0             0         0      5126
    ND                     0         0             0         0         0
    total             293679     16860           670      2146    313355

The macros' shadow costs 5.86 of the 5.98 missing points. Its 16,860
faults are seen only at macro inputs (6,725) or need a macro output
(10,135), so only a macro bypass or RAM-sequential patterns reach them.
The 5,126 aborted faults lie mostly in the sequencer's loop counters and
comparators and in adder cells, and 22,985 faults are redundant, most of
them pins of complex cells that synthesis joins to one net. Of the
controller's 21 flip-flops, 20 were proven constant; ``engine_available``
follows the scanned ready synchronizer and is taken as unknown.

3. Patterns and Memory Test
===========================

The 1,112 patterns are 4 chain tests, 294 random patterns kept of 7,168
simulated, and 814 PODEM patterns, of which 1,054 capture on ``clk`` and
54 on ``hclk``. The pattern file is 7.1 MB. The test time at 100 MHz is
11.13 ms.

::

    PATTERNS PASS 1112 patterns (0-1111 of 1112), 0 mismatches, 8826152 care bits compared, fault 0, 1113072 cycles (yaqui_bpe.v, full, 294 s)
    FLIP PASS the run failed on pattern 282 chain 0 bit 208 alone
    FAULTS PASS 20 of 20 planted faults caught on their first detecting pattern, the same patterns pass fault free (seed 20)
    MARCH PASS 12 macros, 69122 transfers, 526846 hclk cycles (7.622 a transfer, longest data phase 9, 1317.1 us at 400 MHz) (yaqui_bpe.v, 217 s)
    MEMORY FAULTS PASS clean run passed, 5 faulty macros each failed the March

The five faulty macros failed at these reads:

=========================================  ==============================================
Fault                                      First failing read
=========================================  ==============================================
bank 0 ``u_ram1``, row 0xC3 bit 47 at 0    0x2c3c gave 0xffff7fff (solid, up(r1,w0))
bank 1 ``u_ram0``, address bit 6 ignored   0x3400 gave 0xffffffff (solid, up(r0,w1))
address table, row 0x2D bit 27 at 1        0x42b4 gave 0x08000000 (solid, up(r0,w1))
stream table, row 0x0A also writes 0x35    0x45d4 gave 0x001fffff (solid, up(r0,w1))
MAC table, row 0x11 bits 4 and 5 bridged   0x4044 gave 0x0aaaaa8a (checkerboard only)
=========================================  ==============================================

``signoff run signoff/yaqui_bpe_eco2.toml --only rebuilt`` compared the
14 committed hand-off files with those just built::

    PASS  rebuilt      14 of 14 items passed, 3 s

Each new check was seen to fail once on a bad input:

=========================  =================================================
Check                      Bad input and result
=========================  =================================================
``make atpg_selftest``     the redundant consensus gate expected detected:
                           "u_bc/Y sa0 is UT_REDUNDANT other, expected DT
                           other"; a chain report with a wrong parity
``make patterns_sim``      a chain-flush file with one bit flipped:
                           "MISMATCH pattern 1 chain 3 bit 500"; a ``po``
                           line without its care field
``make patterns_flip``     the committed patterns with bit 208 of chain 0's
                           unload of pattern 282 flipped: the run failed on
                           that bit alone
``make patterns_faults``   a fault on a spare gate among 20: "FAULTS FAIL 19
                           of 20"
``make memory_faults``     five faulty macro models, each failing (above)
``make memory_cases``      a line that does not parse, an unmapped address
                           and a word never written
``check_views.py``         the off model replaced by the functional one, the
                           shift model without ``scan_in[8]``'s arcs, and a
                           least ``clk`` period over 10 ns
``make handoff_stage``     a missing view or test file
=========================  =================================================

4. Spares Check and Kernel Survey of Release 1.4
=================================================

The six items of the floorplan check's spares section that had never
failed were each seen to fail on a faulty copy of release 1.4's final
layout written by ``tests/spare_faults.tcl`` (``tools/README.rst`` lists
the messages), and the unchanged layout passed. The probe also found
faults that the check lets pass: a spare's VSS pin on VDD_SW, and a free
spare flop's QN driving an ordinary inverter, since the output item skips
every buffer and inverter load. Its enable message names an internal
handle in place of the cell. These stand as listed weaknesses.

Run 017d is the kernel survey of release 1.4 (``scripts/peak_survey.py``
on ``signoff/yaqui_bpe_lps.toml``, three windows at a time): 35 windows
of 47 kernels, in two runs, since the disk filled during the first and 11
of its windows failed; they were analysed again, and the four windows run
in both gave the same figures. The stated peak window is the highest in
power and in drop on VDD_SW and VSS, and the strip's highest drop lies in
another kernel.

==============================  ========  ========  ========  ========
Window                          Power     VDD_SW    VSS       VDD_AON
==============================  ========  ========  ========  ========
``workload`` kernel 1 (peak)    71.66 mW  2.310%    2.003%    0.407%
``matmul`` kernel 1             66.51 mW  2.014%    1.914%    0.407%
``reset_core`` kernel 2         59.31 mW  1.961%    1.937%    0.518%
==============================  ========  ========  ========  ========

The strip's highest drop, 0.518% at 2,263.333 to 3,307.792 ns of the
``reset_core`` run, is 0.11 points above the signed-off window's and far
under the 2.4% limit, as release 1.1's 0.52% in the same kernel was.

5. Not Checked
==============

The pattern simulation runs with zero delay, so the shift and capture are
proved in logic only. The planted faults are drawn from the DT class, so
the DI class rests on the generator's own shift simulation and its small
self-test. The controller's power-down path, the clamps' enable, the
shadow and delay defects are not covered (plan section 15.8). The March
test misses coupling between bits of one word at even distance, and runs
one phase relation of the two clocks.
