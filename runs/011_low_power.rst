.. ============================================================================
.. 011_low_power.rst  The low-power part of release 1.3
.. ============================================================================

=====================================
Run 011: Low-Power Part
=====================================

1. Change
=========

Release 1.3 is revision 1.1 (release 1.0's RTL with ECO 1's patch) with
its memories' clocks gated, laid out afresh at 983.04 MHz on release
1.0's die (plan section 13). ``flow/lp.mk`` copies the repository to
``build/lp``, applies ``eco/eco1/*.patch``, ``lp/layout.patch`` and
``lp/rtl.patch``, and runs the copy's own flow from synthesis.

- ``lp/rtl.patch`` puts a clock gate in each of the three memory
  wrappers, enabled by the wrapper's ``ce`` and passed by ``scan_en``,
  and brings ``scan_en`` to the sequencer, the profile tables and the
  banks. Nothing else in the RTL changes, and nothing under ``model/``,
  ``tb/`` or ``tests/cases/``.
- ``lp/layout.patch`` fixes the die height at release 1.0's and copies
  every signal pin from release 1.0's floorplan, carries the grade's
  fixes (the scan enable's tree through inverter pairs, the chains walked
  again by clock arrival, the strip's nets repaired alone), and places
  each memory gate beside its memory's clock pin in the clock tree step.
  Repair keeps release 1.1's Vt rules (no SLVT in repair).

2. Runs
=======

Runs 011a and 011b were made from working states of ``lp/layout.patch``
that were not committed. Run 011c's patch is that of commit ``59c169a``.
Slack is the sign-off command's where it ran, and the layout tool's own
on the routed block otherwise (LT).

=====  =======================================  ============  ==========  ===========  ===================================
Run    Change                                   Setup (ps)    Hold (ps)   Utilization  Outcome
=====  =======================================  ============  ==========  ===========  ===================================
011a   ``ICGx1`` gates level with the leaf      -21.0 LT      +5.4 LT     --           288 ps of slew at the memory clocks
011b   ``ICGx5`` gates level with the leaf      +21.8         +6.4        56.2%        memories clocked 39 to 51 ps late;
                                                                                       sign-off passed but for record
011c   ``ICGx5`` fed one buffer ahead           +18.7         +4.7        55.3%        signed off (with ``--record``)
=====  =======================================  ============  ==========  ===========  ===================================

Run 011a. The clock tree step took each gate's clock pin off the tree and
hung it, beside the memory's pin, on the net that feeds the nearest
register leaf, where release 1.0 puts the memory's own buffer. The RTL's
``ICGx1`` drove the memory's 25 fF clock pin with 288 ps of slew, so the
profile tables were clocked at 408 ps at SS against 221 ps in release
1.1, and the address table's read into the pointers missed by 21.0 ps at
route::

    [INFO LPN-0116] The worst path runs from u_engine\/u_prof\/u_agen\/u_macro/clk to
    u_engine\/agen\[0\].u_agen\/pointer\[1\]\[5\]$_SDFFE_PP0P_/D, with slack -25.036.

Run 011b. The step swaps each memory gate to ``ICGx5``. Slew at the
memory clocks fell to 52 ps, and the layout met timing. The sign-off run
passed every check but ``record`` (no row yet). The memories were still
clocked 39 to 51 ps later than in release 1.1 at SS (257 to 269 ps),
because the gate's clock to output is about 45 ps longer than the
buffer's, and the address table's read into the pointers kept +22.8 ps.

Run 011c. Each gate takes the clock from the net one buffer ahead of the
leaf. The memories are clocked at 221 to 234 ps at SS (208 to 222 ps in
release 1.1), so their input and output paths have release 1.1's timing
back, and hold at their inputs needs fewer buffers (1,873 hold buffers,
against 2,855 in release 1.1 and about 2,850 in 011b by the cell count).
The sign-off run passed every check but ``record``; the run with
``--record`` wrote the part's rows into ``runs/signoff.csv`` and ended::

    SIGNOFF PASS yaqui_bpe_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Power
========

The table below splits the workload's power (the whole ``workload`` run,
24,265 ns, TT) into the plan's groups for release 1.1 (run 010) and for
the part (run 011c), from ``scripts/power_breakdown.py`` on each sign-off
run. The macro figures rest on the kit's typical-only macro model and
are estimates.

=============================================  ============  ============
Group                                          Release 1.1   Run 011c
=============================================  ============  ============
Macros, kit model: clock pin and other pins    31.75 mW      0.37 mW
Macros, kit model: leakage                     1.55 mW       1.55 mW
Macros, specification's SRAM power             22.80 mW      22.80 mW
Clock tree                                     3.48 mW       3.39 mW
Registers and latches                          7.46 mW       7.43 mW
Combinational logic                            0.33 mW       0.38 mW
Total                                          67.37 mW      35.90 mW
=============================================  ============  ============

The part draws 35.90 mW against the 57.3 mW goal, 46.7% below release
1.1, and the plan's 36.1 mW. Each memory is now clocked on exactly the
cycles that access it (edges per cycle equal the accessed share, from
1.02% to 2.11%, and none for ``u_fw1``).

The whole run is mostly loading over AHB-Lite. ``make lp_windows`` runs
the same analysis over the kernel alone (23,028 to 23,277 ns of the run,
from the bench's own start and stop of the engine), in which every lane
and both banks are busy:

=============================================  ============  ============
Kernel window of the ``workload`` run          Release 1.1   Release 1.3
=============================================  ============  ============
Macros, kit model: clock pin and other pins    32.16 mW      29.20 mW
Macros, kit model: leakage                     1.55 mW       1.55 mW
Macros, specification's SRAM power             22.80 mW      22.80 mW
Clock tree                                     3.48 mW       3.54 mW
Registers and latches                          8.87 mW       8.85 mW
Combinational logic                            5.85 mW       5.57 mW
Total                                          74.70 mW      71.50 mW
=============================================  ============  ============

Inside the kernel the part saves 3.2 mW, nearly all of it ``u_fw1``,
which the kernel never reads. Every other memory is accessed on 98% to
99.6% of the kernel's cycles. ``make lp_kernels`` runs the analysis on the
whole ``matmul`` run:

=============================================  ============  ============
Whole ``matmul`` run (4,425 ns)                Release 1.1   Release 1.3
=============================================  ============  ============
Macros, kit model: clock pin and other pins    31.74 mW      0.20 mW
Macros, kit model: leakage                     1.55 mW       1.55 mW
Macros, specification's SRAM power             22.80 mW      22.80 mW
Clock tree                                     3.48 mW       3.39 mW
Registers and latches                          7.43 mW       7.40 mW
Combinational logic                            0.29 mW       0.34 mW
Total                                          67.29 mW      35.67 mW
=============================================  ============  ============

The matrix-product run is also mostly loading, and the saving on it
(47.0%) is that of the workload run. Its 25-cycle kernel is too short
for a window of its own.

4. IR Drop
==========

The table below gives the static drop of each supply at each analysed
power, on the same grid and feed points.

=================================  ==========  ========  ========  ========
Analysis                           Power       VDD_SW    VSS       VDD_AON
=================================  ==========  ========  ========  ========
Release 1.1, ``workload`` run      67.37 mW    2.06%     2.08%     0.42%
Release 1.3, ``workload`` run      35.90 mW    1.30%     0.70%     0.36%
Release 1.1, ``matmul`` run        67.29 mW    2.05%     2.08%     0.41%
Release 1.3, ``matmul`` run        35.67 mW    1.28%     0.70%     0.36%
Release 1.1, kernel window         74.70 mW    2.23%     2.17%     0.41%
Release 1.3, kernel window         71.50 mW    2.27%     2.14%     0.35%
Release 1.2, kernel window         81.66 mW    2.35%     2.36%     0.40%
=================================  ==========  ========  ========  ========

Release 1.1's ``workload`` figures are those of run 010. The kernel
windows of releases 1.1, 1.2 and 1.3 come from ``make lp_windows`` (the
release 1.2 window, 23,008 to 23,229 ns at 904.22 ps, was run by the
same commands on its own), and the ``matmul`` runs from ``make
lp_kernels``.

At the workload's power the part's drop falls with its current. At the
kernel's power it does not: the kernel draws 3.2 mW less in the part,
but the worst VDD_SW node, at the west data bank's first macro, drops
0.3 mV more (15.9 against 15.6 mV), with the logic around that macro
placed anew. The kernel's drop stays within the 2.4% limit in both, and
at 1.25 times the kernel's power it is 2.84% on VDD_SW for the part and
2.79% for release 1.1, against the specification's 3%. The block's own
share at peak is therefore larger than the whole run's figures suggest
(integration notes, section 10).

5. Timing
=========

The table below gives the worst setup and hold slack of each mode at each
corner (run 011c, sign-off command).

=====  ====================  ====================  ====================
Mode   SS setup / hold       TT setup / hold       FF setup / hold
=====  ====================  ====================  ====================
func   +18.7 / +19.0 ps      +243.8 / +13.2 ps     +352.6 / +4.7 ps
off    +18.7 / +19.0 ps      +243.8 / +13.2 ps     +352.6 / +4.7 ps
shift  +136.3 / +19.0 ps     +414.5 / +13.2 ps     +567.6 / +4.7 ps
=====  ====================  ====================  ====================

Release 1.1 had +34.0 ps of setup at SS and +5.9 ps of hold at FF. The
worst setup paths of the part are a lane's result stage
(``m3_shift[1]`` to ``result[22]``, +18.7 ps), which has no memory on it,
then the address table's read into the pointers. The worst hold path is
the stream input ``s_axis_tdata[54]`` into its port register (+4.7 ps).

Each gate's enable and each memory's clock, measured on the sign-off
database at SS and FF (``func``), are given below against release 1.1.

=====================  =============  =============  ======  =========  =========  ===============
Memory                 Clock at SS,   Clock at SS,   Slew    Enable     Enable     Input hold at
                       1.1 (ps)       1.3 (ps)       (ps)    setup SS   hold FF    FF, 1.1 / 1.3
=====================  =============  =============  ======  =========  =========  ===============
``bank[0]/u_ram0``     218.3          221.3          51.9    +311.8     +153.8     +21.2 / +19.1
``bank[0]/u_ram1``     215.4          226.5          52.4    +317.7     +156.2     +19.3 / +23.7
``bank[1]/u_ram0``     208.5          223.1          52.2    +283.3     +120.0     +18.7 / +15.6
``bank[1]/u_ram1``     211.3          228.0          53.3    +296.2     +145.9     +24.5 / +27.3
``u_prof/u_agen``      221.2          229.4          52.2    +437.2     +129.8     +22.6 / +19.9
``u_prof/u_mac``       221.1          221.4          52.8    +167.8     +111.9     +23.6 / +15.5
``u_prof/u_opnd``      220.7          230.2          53.0    +476.2     +123.1     +29.0 / +19.6
``u_prof/u_spec``      222.2          230.5          51.7    +447.2     +135.2     +26.0 / +25.5
``u_prof/u_strm``      219.9          223.4          51.5    +422.4     +140.0     +25.5 / +23.9
``u_prof/u_wback``     221.3          230.6          51.5    +161.0     +120.5     +16.0 / +18.4
``u_seq/u_fw0``        213.0          234.4          52.0    +158.2     +105.3     +20.4 / +21.9
``u_seq/u_fw1``        213.2          230.4          56.6    +141.9     +111.7     +18.9 / +27.7
=====================  =============  =============  ======  =========  =========  ===============

The enables keep 141.9 ps or more of setup (release 1.1's ``ce`` had
174.7 ps or more at the memory pins) and 105.3 ps or more of hold. The
memories are clocked 0.3 to 21.4 ps later than in release 1.1, the
firmware memories the most, and the slew at their pins is 52 to 57 ps
(36 ps behind release 1.1's buffers), within the 60 ps sink target. The
worst hold at a memory input at FF is +15.5 ps (release 1.1: +16.0 ps).
The figures come from OpenSTA on the sign-off command's database and
parasitics of run 011c, with the part's ``func`` constraints.

The ``clk`` tree has 218 ps of mean insertion delay at SS to the
registers and 19.0 ps of skew (release 1.1: 186.2 ps and 26.2 ps), and
the port registers lie within 6.8 ps of the mean arrival (bar 50.9 ps).

6. Layout
=========

=================================  ==============  ==============
Figure                             Release 1.1     Run 011c
=================================  ==============  ==============
Placed cells                       47,027          44,837
Cell area                          7,153.8 um2     6,960.1 um2
Utilization (plan)                 56.9%           55.3%
SLVT share                         1.6%            2.6%
Hold buffers                       2,855           1,873
Clock tree cells                   552             629
Router markers                     0               0
Registers on chains                8,043 of 8,059  8,059 of 8,059
=================================  ==============  ==============

The part's own checks passed on its final layout and netlist: the
floorplan check (``memory clocks: 12 pins, each on a buffer or clock gate
of its own, the farthest 11.0 um away``), the utilization and SLVT
checks, the views' check, the scan shift with every clock gate
(``GATES PASS 76 clock gates``), the unknown-value runs, the power-down
and wake run on the final netlist and DEF, and the gating check with the
held outputs forced unknown (six runs, ``GATING PASS``).

7. Not Checked
==============

The sign-off mutant check drew 30 and 20 mutants from the part's RTL and
caught 29 and 19. Survivor 9 (the crossing clamp's bit 30 held open) is
the releases' known survivor. Mutant 94 (``u_recip.iterating`` stuck at 1
as the condition of the quotient's update) survived in runs 011b and
011c because its proof was not decided within the command's minute. In
releases 1.1 and 1.2 the same mutant, in the same reciprocal unit, was
proved to change no output, and the power patch does not touch that unit
or its inputs, so no test can catch it. That conclusion is reasoned, not
proved on the part.

The kit's macro model has typical views only, so every memory figure
above is an estimate, and the saving exists only as far as the real
memories' clock pins draw their energy on every edge. The target needs
32% of the model's idle-edge charge to be real. Release 1.2's kernel
window is given for comparison only, and its drop at that power is not
a figure of this release.
