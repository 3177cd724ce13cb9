.. ============================================================================
.. 029_release_1_5_reset_access.rst  Revision 1.3 answer to an access in reset
.. ============================================================================

=====================================================
Run 029: Revision 1.3 Answer to an Access in Reset
=====================================================

1. Cause
========

An engine access whose request reached the engine after ``rst_n`` fell
got no answer until the reset ended. The response register of the load
unit only let the acknowledge fall in reset, and the stale rule answered
the request with ERROR once the reset was over. The strip holds its
crossing busy while the request is high, and DRAIN waits for the crossing,
so a power-down under ``rst_n`` with such an access open never ended. In
reset the response register now answers a waiting request with ERROR
(acknowledge 1, error flag 1, read data 0), and a response given before
the reset still stands. Interface specification section 10 states the
answer, and release notes 9.6 state the fault of releases 1.0 to 1.4.1.

2. Checks
=========

The ``power`` run gained the access-in-reset check (verification plan,
section 10). The read-across-reset check of ``reset_core`` required that
a read ending with ``rst_n`` low end OKAY, which section 10 no longer
says, and now requires that every read end before ``rst_n`` rises, OKAY
with its value or ERROR. In the simulator, from ``build/dft``, on the RTL
before the change and after it::

    BENCH FAIL a request that waits while the engine is in reset is answered with ERROR while the engine is in reset, as fast as an access that the engine refuses: read 0x0048 with rst_n falling 0 clk cycles after its address phase and pwr_req 4 after rst_n not answered within 16 hclk cycles of the fall of rst_n (hreadyout 0 hresp 0) (test power, 9084127)
    BENCH FAIL an engine read caught by rst_n ends OKAY with the register's value or with ERROR, before rst_n rises: 3 of 31 offsets wrong, first at offset 0 ERROR after rst_n rose with data 0x00000000 (test reset_core, 32290377)

    engine access open as rst_n falls: ERROR within 8 hclk cycles of the fall, then OFF and pwr_ack low with rst_n low, 6 trials
    engine reads caught by rst_n: 16 ended before it, 15 with it low, 0 after it, 0 wrong

All 13 runs pass on the changed RTL in the simulator, and the ``power``
run passes in Verilator. At one lane the access-in-reset check failed
before the change and passed after it, in a copy of the bench whose
``power`` run holds only the power-up, the wake and the two power-down
checks in reset, since the one-lane build has no ``stream_copy`` case.

3. Layout
=========

Release 1.5 was laid out afresh from synthesis, because the change
reaches 34 response registers of the load unit.

=====  ==============================================  ==========  ========  ========
Try    Layout                                          Utiliz.     Setup     Hold
=====  ==============================================  ==========  ========  ========
029a   run 027's flow on the changed RTL               --          -20.5     +5.1
029b   029a, one memory clock gate on a feed net       56.7%       +13.7     +5.2
=====  ==============================================  ==========  ========  ========

Slack is the layout timer's, in ps. Try 029a missed setup on the address
table's read paths into ``agen[2]``::

    u_engine/u_prof/u_agen/u_macro to u_engine/agen[2].u_agen/pointer[0][7]$_SDFFE_PP0P_/D  -20.5 ps

The macro was clocked at 263.3 ps against about 236 ps at the pointers.
Five of the profile tables' clock gates (address, MAC, operand,
special-unit and write-back tables) had been hung on one feed net, which
arrived at 196.6 ps against 154 to 175 ps at the other feed nets.
Release 1.5's clock tree stage (``dft/layout.patch``) now gives each feed
net one gate at most, and a gate takes the nearest leaf whose feed net
has none. In 029b the address
table is clocked at 238.9 ps, its worst read path has +14.5 ps, the
loaded net arrives at 179.2 ps, and a lane's multiply sets the margin::

    utilization: routed, 56.7% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.3%: pass
    slvt: 1163 of 46461 cells, 2.5% (at most 28%): pass

The block has 727 hold cells (657 HB1xp67, 36 HB2xp67, 29 BUFx2 and 5
BUFx4), against 516 in run 027. Every project check of the release lane
passed on 029b: power sources, the floorplan check, the models, scan
shift, unknown-value and power-down, bypass, gating and saturation
sweeps, and the test set::

    PATTERNS PASS 1425 patterns (0-1424 of 1425), 0 mismatches, 11790387 care bits compared, fault 0, 1428924 cycles (yaqui_bpe.v, full, 147 s)
    FAULTS PASS 25 of 25 planted faults caught on their first detecting pattern, the same patterns pass fault free (seed 20)
    MARCH PASS 12 macros, 69122 transfers, 526847 hclk cycles (7.622 a transfer, longest data phase 9, 1317.1 us at 400 MHz) (yaqui_bpe.v, 126 s)

The flipped bit failed the run alone, and the memory cases failed as they
must. The test coverage is 99.10% (FC 91.34%) with 1,425 patterns and
14.289 ms of test time. ``make dft_handoff`` wrote the new models,
patterns and coverage report into ``handoff/1.5``, and the LEF and UPF
are unchanged.

4. Sign-off
===========

Runs 029c and 029d judged ``yaqui_bpe_dft`` and ``yaqui_bpe_dft_workload``
with ``--record`` on layout 029b and its test set, side by side at 7 cores
each, and renewed their rows of ``runs/signoff.csv``::

    SIGNOFF PASS yaqui_bpe_dft: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS yaqui_bpe_dft_workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench passed all 12 of its runs in both, and the mutant check caught
30 of 30 mutants and 20 of 20 control mutants. The table below compares
them with runs 027e and 027f.

===============================  ===================  ===================
Figure                           Runs 027e, 027f      Runs 029c, 029d
===============================  ===================  ===================
Setup at SS, ``func``            +28.5 ps             +15.2 ps
Setup at SS, ``capture``         +122.5 ps            +67.4 ps
Hold at FF, every mode           +4.1 ps              +4.9 ps
Placed standard cells            46,641               46,461
Cell area (sign-off)             7,149.2 um2          7,135.6 um2
Utilization (plan)               56.8%                56.7%
Power at the peak window, TT     72.39 mW             72.19 mW
IR drop, peak window             2.19% VDD_SW,        2.30% VDD_SW,
                                 2.01% VSS,           2.00% VSS,
                                 0.45% VDD_AON        0.49% VDD_AON
Workload power, whole run, TT    36.24 mW             36.21 mW
IR drop, whole run               1.40% VDD_SW,        1.36% VDD_SW,
                                 0.66% VSS,           0.66% VSS,
                                 0.46% VDD_AON        0.50% VDD_AON
Mutants caught, all and control  30 of 30, 20 of 20   30 of 30, 20 of 20
Test coverage, fault coverage    99.14%, 91.22%       99.10%, 91.34%
Patterns, test time              1,409, 14.129 ms     1,425, 14.289 ms
===============================  ===================  ===================

The worst setup path at SS in ``func`` is again an address table read
(``rd_out[4]`` to ``agen[0]``'s ``pointer[3][1]``), and the worst in
``capture`` is the crossing's address to ``xrdata[6]`` under its 1 ns
limit. The worst hold is a scan input in every mode. The peak window's
drop on VDD_SW, 2.30% at bank 0's even macro, is 0.1 points under the
2.4% bar. The crossing check passed with the committed list (11 of 11),
and the ``rebuilt`` check found all 17 hand-off items equal to the build.

5. Not Checked
==============

The access-in-reset check lets ``rst_n`` fall only after the strip has
taken the address. Try 029a was judged by the layout timer alone.
