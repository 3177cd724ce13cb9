.. ============================================================================
.. 025_release_1_5_port_checks.rst  Revision 1.3 port corrections
.. ============================================================================

=================================================
Run 025: Revision 1.3 Port Corrections, Layout
=================================================

1. Checks
=========

The five bench checks of the verification plan, section 10, failed on
the RTL of commit ``00cd9d5`` and pass on the corrected RTL of commit
``8d66af9``, in the simulator and in Verilator. The crossing check was
run with ``--only crossings`` on the placed netlist of ``00cd9d5``:

    fail unlisted/func: 35 crossings with no [[crossing]] entry: u_engine.u_load.xerr (clk) to u_aon.u_ahb.phase[0] (hclk), ...

with the ``qualified`` entry of ``xrdata`` and ``xerr`` removed, and the
committed list of ``8d66af9`` failed there on the synchroniser structure
(``stage 1 of 2 (u_aon.u_ahb.hreadyout) must feed one flip-flop``). On
the final netlist of ``8d66af9`` the committed list passes::

    PASS  crossings    11 of 11 items passed, 107 s
    PASS  frozen       4 of 4 items passed, 105 s

2. Layout and Test Set
======================

Release 1.5 was laid out afresh from synthesis of ``8d66af9`` by ``make
dft``. The equivalence checker proved the placed netlist equal to the RTL
(exit 0).

==============================  ===================  ===================
Figure                          Run 023b             Run 025
==============================  ===================  ===================
Synthesis registers, area       8,083, 10,512.9 um2  8,162, 10,539.5 um2
Setup WNS at SS (layout timer)  +10.4 ps             +23.5 ps
Hold WNS at FF (layout timer)   +7.6 ps              +6.3 ps
Routed utilization              57.5%, missed        57.6%, missed
Test coverage, fault coverage   99.02%, 91.28%       99.07%, 91.16%
Patterns, test time             1,412, 14.131 ms     1,396, 13.999 ms
==============================  ===================  ===================

The pattern simulation passed with 0 mismatches on 1,396 patterns, a
flipped bit failed it alone, 25 planted faults were caught, the March
test passed on 12 macros (526,847 ``hclk`` cycles), and the scan shift,
unknown-value, power-down, bypass, gating and saturation sweeps passed.
``handoff/1.5`` was remade from this build. The utilization check fails,
0.6 points above the band, and no correction was tried.

3. Not Done
===========

The sign-off runs of both configurations with ``--record`` were started
on this build and had not ended, so release 1.5 is not signed off at
``8d66af9``, ``runs/signoff.csv`` keeps run 023's figures, and no release
run from a clean checkout was made.
