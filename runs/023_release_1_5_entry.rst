.. ============================================================================
.. 023_release_1_5_entry.rst  Release 1.5 with the corrected test-mode entry
.. ============================================================================

=======================================================
Run 023: Release 1.5 with the Corrected Test-Mode Entry
=======================================================

1. Change
=========

Runs 022k and 022l failed the gate-level check in the test-mode test,
because the first form of revision 1.3 entered test mode with ``scan_en``
high at the edge that releases ``hresetn``, which on the stitched netlist
is also a shift edge. Revision 1.3 is corrected in place (plan section
16.2): ``scan_en`` high at a reset edge is a request, which is taken only
if ``scan_en`` is low at the last reset edge and at the release edge, so
every scan flop takes its reset value with ``scan_en`` low. Two strip
flops, ``entry_scan_q`` and ``entry_ready_q``, replace ``entry_open_q``.
The tester's power-up holds ``scan_en`` high for the first 31 of its 32
reset cycles. The generator, its cycle checker, the pattern simulation
and the test-mode test follow the new sequence (verification plan,
section 9).

2. Runs
=======

The table below lists the runs. Each was made in the project's working
tree between commits ``8ff19d4`` and the commit that records this run,
with the flow's pinned thread counts.

=====  ======================================================================
Run    What
=====  ======================================================================
023a   ``signoff run signoff/yaqui_bpe_dft_workload.toml -j 7`` on run 019d's
       layout, under ``scripts/peak_memory.py``, to size the release run
023b   ``make dft_views`` of the corrected revision 1.3, with the bypass gates
       rebuilt in the ECO stage (section 4); the layout of release 1.5
023c   the same layout without the rebuilt bypass gates, beside 023b
023d   trials on the utilization (section 5)
023e   ``make dft_atpg`` and ``make dft_test`` on 023b's final netlist
023f   ``signoff run signoff/yaqui_bpe_dft.toml --record -j 7``
023g   ``signoff run signoff/yaqui_bpe_dft_workload.toml --record -j 7``
=====  ======================================================================

3. Release Run Memory
=====================

Run 023a peaked at 17.31 GB of resident memory over its 2,029 s, summed
over the sign-off command and every process below it, once a second. It
failed the gate-level check alone, as run 022l did, with 29 checks
passed. The release run therefore judges at most two configurations at a
time, each with 7 cores (``flow/release.mk``), which leaves about 13 GB
of the machine's 48 GB for the layout lanes beside them.

4. Read Paths through the Bypass
================================

On run 019d's layout the worst ``func`` setup path at SS ran from the
address table's ``rd_out[20]`` to ``agen[4]``'s ``pointer[2][8]``, at
+3.7 ps by the layout tool's timer and +7.2 ps in the sign-off run. The
next nine endpoints shared its first 23 to 26 cells, and the eleventh was
a lane path at +8.3 ps. Synthesis had mapped that bit's bypass mux to an
``AO32x1_ASAP7_75t_L`` with the read bit on both A2 and A3, the slowest
input of a three-high stack, and 290 other bypass gates the same way,
since AO32x1 is the kit's smallest AND-OR cell. The gate stood at the
logic's end of the path, 30.6 um from the macro pin and 0.6 um from its
load, with 0.7 um of detour. It took 43.6 ps with its wire, where release
1.4.1's first gate on the same path, a NAND2, took 18.2 ps. At SS the
cell's A1, A2 and A3 arcs are 34.3, 35.8 and 38.1 ps (fall), and
``AO22x2_ASAP7_75t_L``'s A1 is 30.8 ps.

The trials on a copy of run 019d's routed database, each legalized,
routed again, extracted and timed, are given in the table below.

===============================================  ==========  ==============
Edit                                             Worst (ps)  rd_out[20] path
===============================================  ==========  ==============
none                                             3.7         3.7
pins swapped, read bit on A1 and A2              5.4         5.4
bit 20's gate to AO22x2, read bit on A1          8.3         12.2
all 291 gates to AO22x2, same Vt                 8.3         12.3
mux moved to the macro's pin                     -25.3       -25.3
remap after the scan swap, flow run again        -4.7        --
===============================================  ==========  ==============

Moving the mux to the macro makes it drive the 30 um wire (60.8 ps), and
the remap before placement moves global placement. The ECO stage of
release 1.5 therefore rebuilds, after its incremental global route, every
AO32 on a macro's read bit whose A pins carry two nets, as an AO22x2 of
the same Vt with the read bit on A1. On run 023b it rebuilt 304 gates.
The address table's worst read path went from +19.4 ps without them (run
023c, the same layout up to the ECO stage) to +24.3 ps with them, by
``scripts/macro_slack.tcl``, and the worst path of the design stayed at
+10.4 ps by the layout tool's timer, a lane path:

======================================================  ==============
Path of run 023b (layout tool's timer, SS, ``func``)    Slack (ps)
======================================================  ==============
``lane[0]`` ``m3_shift[1]`` to ``result[10]``, and      +10.4 to +11.2
nine more results of that lane
``lane[2]`` ``m3_shift[0]`` to ``result[2]``            +14.1
``lane[1]`` ``m1_y_i_qi[1]`` to ``m2_prod_qi[22]``      +14.1
address table read, worst                               +24.3
======================================================  ==============

5. Utilization
==============

Run 023b's routed utilization is 57.5% (7,231.7 um2 of cells and 76.5 um2
of taps over 12,713.2 um2), above the band of 55% to 57%, where run 019d
had 56.9%. Synthesis of the corrected text gave 41,144 cells and
10,512.9 um2, 39.6 um2 more than run 019d's in the engine alone, whose
text is unchanged. The rebuilt bypass gates add 8.9 um2. Three
corrections were tried (run 023d):

* Area recovery on paths with slack (``repair_timing -recover_power
  100`` in the ECO stage) resized 153 cells and gave 57.5%.
* Synthesis keeping the best of four draws gave 10,476.9 um2, and its
  layout 56.9%, but missed setup at SS by 6.1 ps on the address table's
  read paths: global placement put ``agen[3]`` and ``agen[4]``'s pointer
  logic 40 to 55 um from the macro, and the ECO stage's repair stopped at
  -6.1 ps. With the bypass gates rebuilt as SLVT AO22x2 it reached
  -4.3 ps, with the gates as SLVT AO22x1 and repair allowed more area per
  period -6.1 ps.
* The three layouts of the single draw (023b, 023c and the area recovery)
  stay at 57.4% to 57.5%.

Release 1.5 keeps run 023b, which meets timing, and its utilization
stands as a listed miss of 0.5 points.

6. Test Set
===========

Run 023e's coverage report, by group::

    group                       all    DT+DI       UT        FC        TC   TC_blocked
    design without spares    317567   289876    24820    91.28%    99.02%       98.54%
    other                    314727   289711    24469    92.05%    99.81%       99.44%
    shadow                     2067        0        0     0.00%     0.00%        0.00%
    out_of_chain                773      165      351    21.35%    39.10%       22.03%
    spare                      2244       66     2178     2.94%   100.00%      100.00%

The three entry flops are proven at their held values (1, 0 and 0), and
the power-up ends with every proven non-scan flop at its value, which the
generator now checks. There are 1,412 patterns and the test time is
14.131 ms with a 75-cycle power-up. The simulations of ``make
dft_test``::

    PATTERNS PASS 1412 patterns (0-1411 of 1412), 0 mismatches, 11571279 care bits compared, fault 0, 1413072 cycles (yaqui_bpe.v, full, 165 s)
    FLIP PASS the run failed on pattern 275 chain 0 bit 529 alone
    FAULTS PASS 25 of 25 planted faults caught on their first detecting pattern (1 of them in the setup), the same patterns pass fault free (seed 20)
    MARCH PASS 12 macros, 69122 transfers, 526846 hclk cycles (7.622 a transfer, longest data phase 9, 1317.1 us at 400 MHz) (yaqui_bpe.v, 89 s)
    MEMORY FAULTS PASS clean run passed, 5 faulty macros each failed the March

Five of the 25 planted faults lie on the bypass gates that the test-mode
feed buffer selects. ``make dft_handoff`` wrote ``handoff/1.5`` again.

7. Sign-off
===========

Runs 023f and 023g judged both configurations of release 1.5 on run
023b's layout and run 023e's set, side by side at 7 cores each, and
renewed their figures in ``runs/signoff.csv``. Both passed, the
gate-level run of the final netlist included::

    PASS  gatesim      24 of 24 items passed, 1996 s
    SIGNOFF PASS yaqui_bpe_dft: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS yaqui_bpe_dft_workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +15.4 ps in ``func`` and ``off``, on the lane path of
section 4, and +83.4 ps in ``shift`` and ``capture``. Hold at FF is +7.5 ps
in every mode. They peaked at 16.63 GB and 17.28 GB of resident memory
over 2,019 s and 2,036 s. The record check is not applicable to a
``--record`` run. The test-mode test passed on the final netlist in the
simulator before them (``+test=test_mode`` in 21.7 s and ``+test=power``
in 20.6 s), and on run 022k's final netlist it fails::

    BENCH FAIL 16-cycle entry: first read after the release: PWR 0x00000018, expected test mode 1, RESET or OFF, engine reset requested, pwr_req low and the engine not ready (test test_mode, 9535377)

8. Before and After
===================

The table below gives release 1.5's figures before the correction (runs
019d, 021b and 022k) and after it.

===============================  ===================  ===================
Figure                           Before               After
===============================  ===================  ===================
Setup at SS, ``func``            +7.2 ps (019d)       +15.4 ps (023f)
Setup at SS, ``capture``         +93.9 ps (019d)      +83.4 ps (023f)
Hold at FF, every mode           +6.2 ps (019d)       +7.5 ps (023f)
Synthesized cells                41,059 (022k)        41,132 (023f)
Placed standard cells            47,248 (019d)        47,498 (023b)
Cell area (sign-off)             7,154.9 um2 (022k)   7,231.7 um2 (023f)
Utilization (plan)               56.9% (019d)         57.5% (023b), above
                                                      the band
SLVT share                       2.1% (019d)          1.2% (023b)
Power at the peak window, TT     71.98 mW (022k)      72.38 mW (023f)
IR drop, peak window             2.30% VDD_SW,        2.31% VDD_SW,
                                 2.00% VSS,           2.00% VSS,
                                 0.49% VDD_AON        0.40% VDD_AON
                                 (022k)               (023f)
Workload power, whole run, TT    36.16 mW (022l)      36.47 mW (023g)
IR drop, whole run               1.32% VDD_SW,        1.40% VDD_SW,
                                 0.66% VSS (022l)     0.67% VSS (023g)
Test coverage, design            98.92% (021b)        99.02% (023e)
Test coverage, other             99.75% (021b)        99.81% (023e)
Test coverage, shadow            0.00%, 2,207         0.00%, 2,067
                                 faults (021b)        faults (023e)
Test coverage, out of chain      43.32% (021b)        39.10% (023e)
Fault coverage, design           90.58% (021b)        91.28% (023e)
Patterns                         1,422 (021b)         1,412 (023e)
Scan test time at 100 MHz        14.231 ms (021b)     14.131 ms (023e)
Sign-off                         FAIL, gate-level     SIGNOFF PASS, both
                                 run (022k, 022l)     configurations
===============================  ===================  ===================

9. Not Checked
==============

The entry logic's own faults are detected by no pattern, and a fault
that keeps test mode through a strip reset is seen only by a March test
that follows the scan test without a power cycle (review finding E10).
The test-mode test enters from OFF alone. The sign-off figures of runs
023f and 023g were made in the working tree, before the commit that
records them.
