.. ============================================================================
.. 026_release_1_5_port_signoff.rst  Revision 1.3 port corrections, sign-off
.. ============================================================================

==================================================
Run 026: Revision 1.3 Port Corrections, Sign-off
==================================================

1. Peak Window
==============

CI on commit ``97256de`` failed one of its 20 steps, the window check::

    WINDOWS FAIL signoff/yaqui_bpe_dft.toml: states 23028.439 to 23276.587 ns, but the kernels of run workload in build/dft run 25898.413 to 26146.561 ns

The strip now answers an engine access one ``hclk`` cycle after the
acknowledge (plan section 16.11), so the ``workload`` run loads its
firmware, tables and samples more slowly and the channel-estimation kernel
starts 2,869.974 ns later. It keeps its 244 cycles. Commit ``1f45c5c``
states the new window, and ``make windows`` then passed::

    window signoff/yaqui_bpe_dft.toml: run workload, kernel 1 of 1, 25898.413 to 26146.561 ns (248.148 ns), as build/dft runs it
    WINDOWS PASS 7 configurations

2. Layout and Project Checks
============================

Release 1.0 and release 1.5 were built again from an empty build folder
at commit ``1f45c5c`` with ``make gds`` and ``make dft``. The layout
equals run 025's in every figure that the flow prints (setup +23.5 ps at
SS and hold +6.3 ps at FF by the layout timer, 47,804 placed cells), and
``make dft_handoff`` left ``handoff/1.5`` unchanged, so the test set and
views are run 025's byte for byte.

The project's own checks on the final layout, in the order of the
release lane:

=================================  ==========================================
Step                               Result
=================================  ==========================================
``dft_power_sources``              pass, feed points as committed
``dft_check``                      floorplan check pass, utilization FAIL
``dft_sims``                       scan shift, unknown-value and power-down
                                   pass
``dft_bypass``                     pass
``gating``, ``saturation_clear``   pass
``dft_test``                       patterns, flipped bit, 25 planted faults,
                                   March and memory cases pass
=================================  ==========================================

The utilization check reads::

    utilization: 7248.6 um2 of cells and 76.5 um2 of taps over 12713.2 um2 of core outside the macros
    utilization: routed, 57.6% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 69.0%: FAIL

The SLVT share, which the check does not reach after the utilization
failure, was measured alone on the final layout: 974 of 47,804 cells
(2.0%).

3. Sign-off
===========

Runs 026a and 026b judged ``yaqui_bpe_dft`` and ``yaqui_bpe_dft_workload``
with ``--record``, side by side at 7 cores each, in about 1,900 s each,
and renewed their rows of ``runs/signoff.csv``::

    SIGNOFF PASS yaqui_bpe_dft: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS yaqui_bpe_dft_workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below compares them with runs 023f and 023g on the earlier RTL.

===============================  ===================  ===================
Figure                           Runs 023f, 023g      Runs 026a, 026b
===============================  ===================  ===================
Setup at SS, ``func``            +15.4 ps             +26.8 ps
Setup at SS, ``capture``         +83.4 ps             +109.6 ps
Hold at FF, every mode           +7.5 ps              +5.9 ps
Synthesized cells                41,132               41,517
Cell area (sign-off)             7,231.7 um2          7,248.6 um2
Power at the peak window, TT     72.38 mW             72.44 mW
IR drop, peak window             2.31% VDD_SW,        2.19% VDD_SW,
                                 2.00% VSS,           2.01% VSS,
                                 0.40% VDD_AON        0.45% VDD_AON
Workload power, whole run, TT    36.47 mW             36.28 mW
IR drop, whole run               1.40% VDD_SW,        1.40% VDD_SW,
                                 0.67% VSS            0.66% VSS,
                                                      0.46% VDD_AON
Line and branch coverage         --                   99.6%, 99.8%
Mutants caught, all and control  --                   30 of 30, 19 of 20
===============================  ===================  ===================

The crossing check passed with the committed list (11 of 11), and the
``rebuilt`` check found all 17 hand-off items equal to the build.

4. Surviving Mutant
===================

Both runs drew the same mutants and left one survivor in the control
group, which the check allows (95% against at least 70%)::

    survivor 105 (control): build/dft/rtl/yaqui_engine.sv:623: 'event_wait != 4'd0' stuck at 1, in the logic of u_engine.event_wait

With the condition stuck at 1 the event's wait counter wraps from 0 to 15
and runs without end, so an event that finds it above 0 waits for it to
reach 0. Every event still moves the toggle, at most 16 ``clk`` cycles
after its X stage, which is the bound that the interface specification
then stated (section 7.3). The mutant only delays an isolated event, and
no check of the testbench measured that delay.

5. Not Done
===========

No release run from a clean checkout was made, and part 024c (releases
1.4 and 1.4.1) stays open. Utilization stays 0.6 points above the band.
