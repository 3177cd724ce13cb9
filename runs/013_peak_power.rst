.. ============================================================================
.. 013_peak_power.rst  Peak-power windows and their sign-off, releases 1.0 to 1.3
.. ============================================================================

==================================
Run 013: Peak-Power Sign-Off
==================================

1. Purpose
==========

Up to run 012 every configuration analysed power and static drop over the
whole ``workload`` run, which is mostly loading over AHB-Lite: its kernel
is 244 of its 23,853 cycles. The drop limit, 3% at 1.25 times peak power,
was therefore judged at the run's average power (review finding P1).
These runs find each release's peak window from every kernel of every
testbench run, and sign off power and drop over it. No layout changes:
the final DEFs are those of run 012.

A kernel runs from the rise of the sequencer's ``running`` flag to its
fall. ``scripts/kernel_window.sh`` prints the kernels of a bench run from
the simulator's run of the release's own RTL and testbench at its
``clk`` period, with ``tests/kernel_window_probe.sv`` beside the
testbench. The sign-off command's ``[power]`` ``from_ns`` and ``to_ns``
limit the activity to a window; every analysis here is the command's
``power`` and ``ir`` checks at TT on the final netlist and layout.

2. Runs
=======

=====  ==================================================================  ===========
Run    What ran                                                            Commit
=====  ==================================================================  ===========
013a   ``make peak_survey`` on releases 1.1 and 1.3: every kernel of at    ``318b5f0``
       least 20 ns (the default then), six analyses at a time; 64
       windows in 1 h 59 min beside other runs
013b   ``scripts/peak_survey.py --runs=loops,saturation --below=20`` on     ``7e9b9bc``
       releases 1.1 and 1.3: the kernels shorter than 20 ns; 6 windows
013c   ``scripts/peak_survey.py --runs=workload,matmul`` on releases 1.0   ``7e9b9bc``
       and 1.2; 4 windows
013d   ``signoff run ... --only power,ir --record`` for each release over  ``0f4eba3``
       its peak window, and the full run of
       ``signoff/yaqui_bpe_lp_workload.toml --record``
013    ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout        ``0f4eba3``
=====  ==================================================================  ===========

Runs 013b and 013c ran the script from the working tree in the state
that ``7e9b9bc`` then committed unchanged. The analysed configurations
differ from the committed ones only in ``[power]``, which the survey
writes for each window.
``make peak_survey`` now takes every kernel (``PEAK_MIN_NS`` 0), which
is runs 013a and 013b together. One full run of
``yaqui_bpe_lp_workload.toml`` with ``--record`` was killed by the
machine's memory limit while eleven other analyses ran beside it, and was
run again alone.

3. Every Kernel of Releases 1.1 and 1.3
=======================================

Each release has 47 kernels over its 12 bench runs, and 35 were
analysed. A kernel as long as an earlier one of the same run (to
0.01 ns) was taken to repeat its program and was not analysed: kernels
3, 5 and 6 of ``bankconflict``, 4 to 6 of ``units``, 5 and 6 of
``reset_core``, 5 of ``reset_fabric``, and 5 to 7 of ``saturation``
(``build/peak/kernels.tsv``). Every analysis passed both checks. Power
at TT, and the drop on each supply, ordered by power:

Release 1.1:

================  ======  ==========================  ==========  =========  =======  =======  =======  ====
Run               Kernel  Window                      Length      Power      VDD_SW   VSS      VDD_AON  Run
================  ======  ==========================  ==========  =========  =======  =======  =======  ====
``matmul``        1       3,850.9-3,876.3 ns          25.4 ns     75.55 mW   2.24%    2.18%    0.41%    013a
``workload``      1       23,028.4-23,276.6 ns        248.1 ns    74.70 mW   2.23%    2.17%    0.41%    013a
``units``         2       23,256.2-23,348.8 ns        92.5 ns     73.71 mW   2.22%    2.15%    0.41%    013a
``power``         2       4,200.7-5,245.2 ns          1,044.5 ns  72.63 mW   2.21%    2.14%    0.52%    013a
``reset_core``    2       2,263.3-3,307.8 ns          1,044.5 ns  72.63 mW   2.21%    2.14%    0.52%    013a
``reset_fabric``  6       7,263.9-8,308.4 ns          1,044.5 ns  72.63 mW   2.21%    2.14%    0.52%    013a
``bankconflict``  2       38,785.8-38,983.1 ns        197.3 ns    72.54 mW   2.19%    2.14%    0.41%    013a
``reset_fabric``  1       1,033.8-1,316.5 ns          282.7 ns    72.53 mW   2.21%    2.13%    0.51%    013a
``reset_fabric``  2       2,288.8-2,569.4 ns          280.7 ns    72.53 mW   2.21%    2.13%    0.51%    013a
``reset_fabric``  4       4,791.6-5,071.3 ns          279.7 ns    72.53 mW   2.21%    2.13%    0.51%    013a
``reset_fabric``  3       3,538.7-3,816.3 ns          277.6 ns    72.52 mW   2.20%    2.13%    0.50%    013a
``reset_core``    4       6,346.6-6,621.2 ns          274.6 ns    72.51 mW   2.20%    2.13%    0.50%    013a
``reset_core``    1       1,008.4-1,338.9 ns          330.5 ns    72.43 mW   2.20%    2.13%    0.49%    013a
``modes``         1       7,073.7-7,101.2 ns          27.5 ns     71.72 mW   2.18%    2.13%    0.41%    013a
``power``         1       1,008.4-3,058.6 ns          2,050.3 ns  70.68 mW   2.13%    2.12%    0.44%    013a
``bankconflict``  4       81,406.3-81,478.5 ns        72.2 ns     70.58 mW   2.13%    2.12%    0.41%    013a
``saturation``    2       6,513.4-6,550.0 ns          36.6 ns     70.41 mW   2.12%    2.12%    0.41%    013a
``saturation``    3       8,676.5-8,687.7 ns          11.2 ns     69.98 mW   2.11%    2.12%    0.41%    013b
``reset_core``    8       15,515.9-19,688.6 ns        4,172.8 ns  69.84 mW   2.10%    2.11%    0.41%    013a
``saturation``    4       11,478.4-11,498.7 ns        20.3 ns     69.76 mW   2.10%    2.11%    0.41%    013a
``bankconflict``  1       7,253.8-7,283.2 ns          29.5 ns     69.53 mW   2.12%    2.11%    0.41%    013a
``reset_core``    7       13,146.2-13,178.8 ns        32.5 ns     69.50 mW   2.10%    2.11%    0.41%    013a
``units``         3       31,643.4-32,086.9 ns        443.4 ns    69.38 mW   2.11%    2.10%    0.41%    013a
``stream``        1       1,568.7-1,852.5 ns          283.7 ns    68.59 mW   2.08%    2.10%    0.42%    013a
``saturation``    1       1,949.1-1,963.3 ns          14.2 ns     68.40 mW   2.08%    2.10%    0.43%    013b
``loops``         2       6,473.7-6,538.8 ns          65.1 ns     68.07 mW   2.07%    2.09%    0.41%    013a
``loops``         3       7,553.8-7,578.2 ns          24.4 ns     67.99 mW   2.07%    2.09%    0.42%    013a
``loops``         4       8,476.2-8,484.3 ns          8.1 ns      67.98 mW   2.06%    2.09%    0.42%    013b
``units``         1       8,076.5-8,364.3 ns          287.8 ns    67.81 mW   2.07%    2.09%    0.41%    013a
``loops``         1       1,688.7-2,123.0 ns          434.3 ns    67.78 mW   2.06%    2.09%    0.41%    013a
``power``         3       7,161.2-7,187.6 ns          26.4 ns     67.60 mW   2.06%    2.09%    0.41%    013a
``reset_fabric``  7       10,223.4-10,249.8 ns        26.4 ns     67.60 mW   2.06%    2.09%    0.41%    013a
``reset_core``    3       5,225.9-5,252.3 ns          26.4 ns     67.58 mW   2.06%    2.09%    0.41%    013a
``ahb``           1       11,390.9-11,584.1 ns        193.2 ns    67.32 mW   2.05%    2.08%    0.41%    013a
``ahb``           2       13,168.6-13,503.2 ns        334.6 ns    67.29 mW   2.05%    2.08%    0.41%    013a
================  ======  ==========================  ==========  =========  =======  =======  =======  ====

Release 1.3:

================  ======  ==========================  ==========  =========  =======  =======  =======  ====
Run               Kernel  Window                      Length      Power      VDD_SW   VSS      VDD_AON  Run
================  ======  ==========================  ==========  =========  =======  =======  =======  ====
``workload``      1       23,028.4-23,276.6 ns        248.1 ns    71.50 mW   2.27%    2.14%    0.35%    013a
``matmul``        1       3,850.9-3,876.3 ns          25.4 ns     66.33 mW   1.95%    2.05%    0.35%    013a
``units``         2       23,256.2-23,348.8 ns        92.5 ns     64.84 mW   1.96%    2.10%    0.35%    013a
``bankconflict``  2       38,785.8-38,983.1 ns        197.3 ns    64.40 mW   1.98%    2.10%    0.35%    013a
``reset_core``    8       15,515.9-19,688.6 ns        4,172.8 ns  61.62 mW   1.95%    2.07%    0.35%    013a
``saturation``    2       6,513.4-6,550.0 ns          36.6 ns     60.20 mW   1.90%    2.02%    0.35%    013a
``modes``         1       7,073.7-7,101.2 ns          27.5 ns     60.07 mW   1.86%    2.00%    0.36%    013a
``reset_core``    7       13,146.2-13,178.8 ns        32.5 ns     59.73 mW   1.89%    2.01%    0.35%    013a
``power``         2       4,200.7-5,245.2 ns          1,044.5 ns  59.21 mW   1.94%    2.08%    0.47%    013a
``reset_core``    2       2,263.3-3,307.8 ns          1,044.5 ns  59.21 mW   1.94%    2.08%    0.47%    013a
``reset_fabric``  6       7,263.9-8,308.4 ns          1,044.5 ns  59.21 mW   1.94%    2.08%    0.47%    013a
``reset_fabric``  1       1,033.8-1,316.5 ns          282.7 ns    59.04 mW   1.94%    2.07%    0.46%    013a
``reset_fabric``  2       2,288.8-2,569.4 ns          280.7 ns    59.04 mW   1.94%    2.07%    0.46%    013a
``reset_fabric``  4       4,791.6-5,071.3 ns          279.7 ns    59.04 mW   1.94%    2.07%    0.46%    013a
``reset_fabric``  3       3,538.7-3,816.3 ns          277.6 ns    59.03 mW   1.94%    2.07%    0.46%    013a
``reset_core``    4       6,346.6-6,621.2 ns          274.6 ns    59.02 mW   1.94%    2.07%    0.46%    013a
``saturation``    4       11,478.4-11,498.7 ns        20.3 ns     58.98 mW   1.85%    1.97%    0.35%    013a
``units``         3       31,643.4-32,086.9 ns        443.4 ns    58.54 mW   1.92%    2.05%    0.35%    013a
``reset_core``    1       1,008.4-1,338.9 ns          330.5 ns    58.45 mW   1.92%    2.06%    0.45%    013a
``bankconflict``  1       7,253.8-7,283.2 ns          29.5 ns     57.97 mW   1.86%    2.00%    0.36%    013a
``bankconflict``  4       81,406.3-81,478.5 ns        72.2 ns     57.94 mW   1.91%    2.04%    0.35%    013a
``saturation``    3       8,676.5-8,687.7 ns          11.2 ns     57.03 mW   1.78%    1.89%    0.35%    013b
``saturation``    1       1,949.1-1,963.3 ns          14.2 ns     55.85 mW   1.79%    1.91%    0.37%    013b
``loops``         1       1,688.7-2,123.0 ns          434.3 ns    54.79 mW   1.88%    2.03%    0.35%    013a
``power``         1       1,008.4-3,058.6 ns          2,050.3 ns  54.65 mW   1.85%    1.96%    0.38%    013a
``loops``         2       6,473.7-6,538.8 ns          65.1 ns     54.62 mW   1.86%    2.00%    0.35%    013a
``ahb``           2       13,168.6-13,503.2 ns        334.6 ns    54.00 mW   1.87%    2.02%    0.36%    013a
``ahb``           1       11,390.9-11,584.1 ns        193.2 ns    53.96 mW   1.87%    2.02%    0.35%    013a
``loops``         3       7,553.8-7,578.2 ns          24.4 ns     53.94 mW   1.82%    1.95%    0.36%    013a
``power``         3       7,161.2-7,187.6 ns          26.4 ns     53.73 mW   1.82%    1.96%    0.36%    013a
``reset_fabric``  7       10,223.4-10,249.8 ns        26.4 ns     53.72 mW   1.82%    1.96%    0.36%    013a
``reset_core``    3       5,225.9-5,252.3 ns          26.4 ns     53.71 mW   1.82%    1.96%    0.35%    013a
``stream``        1       1,568.7-1,852.5 ns          283.7 ns    52.24 mW   1.80%    1.91%    0.37%    013a
``units``         1       8,076.5-8,364.3 ns          287.8 ns    51.74 mW   1.78%    1.89%    0.35%    013a
``loops``         4       8,476.2-8,484.3 ns          8.1 ns      51.50 mW   1.68%    1.78%    0.36%    013b
================  ======  ==========================  ==========  =========  =======  =======  =======  ====

Release 1.1's peak is the matrix product's kernel, 1.1% above the
channel-estimation kernel of the ``workload`` run; release 1.3's is the
channel-estimation kernel, 5.2 mW above the matrix product's. On both,
the peak window has the highest drop on VDD_SW and VSS of all kernels.
The strip's highest, 0.522% and 0.475%, is in the 1,044.5 ns kernel that
``power``, ``reset_core`` and ``reset_fabric`` share.

Releases 1.0 and 1.2, over the two highest kernels of release 1.1 (run
013c):

=======  ============  ============================  =========  =======  =======  =======
Release  Run           Window                        Power      VDD_SW   VSS      VDD_AON
=======  ============  ============================  =========  =======  =======  =======
1.0      ``matmul``    3,850.870-3,876.295 ns        75.25 mW   2.232%   2.175%   0.405%
1.0      ``workload``  23,028.439-23,276.587 ns      74.46 mW   2.231%   2.166%   0.405%
1.2      ``matmul``    3,847.876-3,870.476 ns        82.58 mW   2.341%   2.369%   0.415%
1.2      ``workload``  23,008.156-23,228.732 ns      81.66 mW   2.351%   2.363%   0.401%
=======  ============  ============================  =========  =======  =======  =======

4. Release Run
==============

A clean checkout of commit ``0f4eba3``, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 89 min 49 s on the project's machine (15 cores), with a CI run
of the same commit beside it for its first 20 minutes. It rebuilt the
four releases, checked every configuration's window (``WINDOWS PASS 4
configurations``), ran the project's own checks on each layout and a
sign-off run for each of the five configurations. The final DEFs were
those of run 012 (SHA-256):

============  ==========================  ====================
Release       Final DEF                   Same as
============  ==========================  ====================
1.0           ``44f607e3...``             runs 005b to 012
1.1           ``2fba888a...``             runs 007e to 012
1.2           ``df5c4ae8...``             runs 009e, 010, 012
1.3           ``c4e557bd...``             runs 011c, 012
============  ==========================  ====================

The sign-off command (``signoff 1.6d``) ran under its release bars, which
allow no open item, and ended::

    SIGNOFF PASS yaqui_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS yaqui_bpe_lp_workload: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``record`` check compared the figures with ``runs/signoff.csv``, to
which run 013d had written the new power figures. Every other figure
equals run 012's.

Power and drop at each release's peak window, beside run 012's figures
over the whole ``workload`` run (TT, sign-off ``power`` and ``ir``):

=======  ============  =====================  ======  ======  =====  =======  ==========  ======  =====  =======
Release  Run           Peak window (ns)       Power   VDD_SW  VSS    VDD_AON  Whole run   VDD_SW  VSS    VDD_AON
                                              (mW)    (%)     (%)    (%)      (mW, 012)   (%)     (%)    (%)
=======  ============  =====================  ======  ======  =====  =======  ==========  ======  =====  =======
1.0      ``matmul``    3,850.870-3,876.295    75.25   2.232   2.175  0.405    67.32       2.054   2.083  0.415
1.1      ``matmul``    3,850.870-3,876.295    75.55   2.236   2.177  0.406    67.37       2.055   2.084  0.415
1.2      ``matmul``    3,847.876-3,870.476    82.58   2.341   2.369  0.415    73.23       2.221   2.281  0.409
1.3      ``workload``  23,028.439-23,276.587  71.50   2.272   2.144  0.349    35.90       1.295   0.704  0.359
=======  ============  =====================  ======  ======  =====  =======  ==========  ======  =====  =======

Release 1.3's whole-run figures are also those of its second
configuration in this run (``yaqui_bpe_lp_workload``: 35.90 mW, goal
``power_mw 35.902 (at most 57.3)``). The worst drop of each peak window
lies at the same macros as before: VDD_SW at bank 0's first memory
(9.44, 40.608), VSS at the operand profile memory (56.023, 66.72).
Releases 1.0 and 1.2 have the higher VDD_AON figure in the whole run and
the peak window respectively; releases 1.1 and 1.3 have it in
``reset_core`` kernel 2 (0.522% and 0.475%, section 3). At 1.25 times
peak power the blocks' own worst drop is 2.79%, 2.80%, 2.96% and 2.84%
(releases 1.0 to 1.3), which leaves the chip's grid 0.21%, 0.20%, 0.04%
and 0.16% of the specification's 3% (integration notes, section 10).

One line of each check of release 1.3's peak-window configuration, from
its first item::

    lock         pass  0 of 19 locked files are missing or changed
    design       pass  0 keys missing from the design's JSON
    bench        pass  BENCH PASS
    coverage     pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    gatesim      pass  passes from seed1, seed2, seed3, ones
    size         pass  0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  the same port bits as the synthesised netlist
    rtl          pass  the same port bits as the RTL
    structure    pass  0 unlisted latches
    crossings    pass  0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  0 changes
    placement    pass  0 instances are not placed
    macros       pass  0 macros are not placed inside the die
    grid         pass  0 kinds of supply net are missing
    routing      pass  0 signal nets have a wire or pin wholly outside the die
    power        pass  100 % (at least 95), of 198511 pins
    ir           pass  0.34929 % (at most 2.4), 2.44 mV at output2521 (79.731, 6.21)
    drc          pass  0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  0 wires, vias or pins of the database are missing from the GDS
    corners      pass  a typical corner is needed for power and clock slew
    parasitics   pass  0 of 47409 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  0.018695 ns (at least 0), u_engine/lane[1].built.u_lane/m3_shift[1]$_SDFF_PP0_/QN to u_engine/lane[1].built.u_...
    clocks       pass  8092 clock pins
    electrical   pass  0 pins over; worst u_engine/scan_en_trunk_2/A 0.2483 ns (at most 0.32)
    sdc          pass  holds at 3 corners
    constrained  pass  0 cells or macros on signal nets have no Liberty view
    exceptions   pass  0 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    goals        pass  31 (at most 32)
    record       pass  0 figures are not in runs/signoff.csv (--record writes them)

Its whole-run configuration gave the same first lines, with ``ir``
``0.35886 % (at most 2.4), 2.51 mV at output2521 (79.731, 6.21)`` and the
goal ``power_mw 35.902 (at most 57.3)``. The other three configurations'
lines read as in run 012, but for ``power`` and ``ir`` above.

5. Project Checks
=================

The window check, then on each layout the checks of run 012, with the
same results. The part's, on its final DEF and netlist::

    WINDOWS PASS 4 configurations
    cmp signoff/power_sources.toml build/lp/build/flow/power_sources.toml
    check_views: pass
    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    memory clocks: 12 pins, each on a buffer or clock gate of its own, the farthest 11.0 um away
    check_floorplan: pass
    utilization: routed, 55.3% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 67.3%: pass
    slvt: 1187 of 44837 cells, 2.6% (at most 28%): pass
    GATES PASS 76 clock gates, GCLK rose on every CLK rising edge in the shift
    SCAN PASS 9 chains, 2116 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 2 s)
    POWERDOWN PASS off 240 hclk cycles, 1958 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 74 s)
    POWERDOWN PASS off 240 hclk cycles, 163 strip signals and every port known, reloaded kernel matches (RTL, 1 s)
    GATING PASS (6 runs, poison on)

``signoff lock`` on the project printed ``LOCK PASS``. CI (``.ci/run`` on
a clean clone of ``0f4eba3`` with an empty HOME) ended ``10 passed, 0
failed`` in 19 min 50 s, beside this run.

6. Not Checked
==============

- The sign-off run judges each release's peak window alone. The other
  kernels' drops are the survey's (runs 013a to 013c), which is not part
  of ``make signoff``; on releases 1.0 and 1.2 only two kernels were
  analysed.
- A kernel as long as an earlier one of its run was not analysed (12 of
  47 a release). It runs the same program, but its data may differ.
- The strip's highest drop, in ``reset_core`` kernel 2, is not judged by
  the sign-off run; it is 0.522% at most, against 2.4%.
- The power figures rest on the macros' typical-only models, and the
  analysis charges the kit's macro power on top of the specification's
  SRAM power, as in the runs before.
- The sign-off DRC deck read 39 of the die's 195 windows in each run.
  The known limitations, now listed in the release notes, section 9,
  stay open.
