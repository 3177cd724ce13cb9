.. ============================================================================
.. release_notes.rst  Yaqui-BPE releases, their figures and runs
.. ============================================================================

==========================
Yaqui-BPE Release Notes
==========================

1. Releases
===========

Yaqui-BPE is hardened as one flat ASAP7 block on one die, in three parts:
the 983.04 MHz part, the 1,105.92 MHz grade and the low-power part at
983.04 MHz. The low-power part is also laid out on a base with spare
cells, so that a later change needs new metal masks only. The RTL of
release 1.0 was frozen at commit ``b65a2a8``. A later change to the design
is made as an ECO, whose RTL and test changes are patches under ``eco/``
that ``make`` applies to a copy of the repository, so release 1.0 stays
buildable exactly as it was.

Release 1.0 is the layout handed to chip integration first, and the
integration notes list what releases 1.1 to 1.4.1 change. The releases
are listed in the table below.

=======  ===========================  ======================  ============  ===============  ======================
Release  Part                         RTL                     ``clk``       Build            Sign-off
=======  ===========================  ======================  ============  ===============  ======================
1.0      983.04 MHz part              frozen at ``b65a2a8``   983.04 MHz    ``make gds``,    005b, 006, 024a
                                                                            ``make views``
1.1      release 1.0 with ECO 1       revision 1.1            983.04 MHz    ``make eco1``    007e, 008, 024a
1.2      1,105.92 MHz grade           revision 1.1            1,105.92 MHz  ``make fast``    009e, 010, 024a
1.3      low-power part               revision 1.1, gated     983.04 MHz    ``make lp``      011c, 012, 024b
                                      memory clocks
1.4      low-power part on the        as release 1.3          983.04 MHz    ``make lps``     014, 028
         spare base
1.4.1    release 1.4 with ECO 2 in    revision 1.2            983.04 MHz    ``make eco2``    015f, 016, 028
         metal
1.5      test-ready part              revision 1.3            983.04 MHz    ``make dft``     029c, 029d, 030
=======  ===========================  ======================  ============  ===============  ======================

The earlier sign-off runs of releases 1.0 to 1.4.1 predate the
``capture`` mode that the specification's limits now bind. The release
run of commit ``c13c43a`` signed off releases 1.0, 1.1 and 1.2 (run
024a) and release 1.3 (run 024b) under the present limits, and the
release run of commit ``2389dd9`` signed off releases 1.4 and 1.4.1
(run 028). Release 1.4.1's kernel-window configuration failed there on
its committed coverage report alone, whose text the pattern generator had
outgrown, and passed once the report was remade (commit ``f56a0bd``).
The release run of commit ``d7bc7d5`` signed off release 1.5 as laid out
in run 029 (run 030).

1.1 Figures
-----------

Each release's figures are measured on its routed layout and given in its
own section, with the run that made each figure. The Source column names
the report or check that gives it. Timing and IR drop rest on the SRAMs'
typical-only views and are estimates there.

The port register skew bar is the sign-off command's own. At every corner
the registers on port paths must lie within 5% of the period of their mean
clock arrival on ASAP7 (500 ps in the shift mode). Neither the plan nor the
specification sets a tighter one.

Static drop scales with current, so the specification's 3% at 1.25 times
peak power is the same limit as 2.4% at the peak power. The whole
``workload`` run is mostly loading over AHB-Lite with the engine idle (its
kernel is 244 of 23,853 cycles), so its power is not the peak. Each
configuration therefore analyses power and drop over its release's peak
window, which is the kernel of highest power of every kernel of every
testbench run (plan, section 9.2). ``make windows`` checks each stated
window against the release's own RTL and testbench.

The analysis adds the kit Liberty's own power of each SRAM macro to the
specification's SRAM power (56.1 of 67.3 mW in the macros in release 1.0,
60.1 of 73.2 mW in release 1.2), so its drop figures are conservative.

There is one level, so no flat timing across levels is run.

2. Release 1.0
==============

2.1 Design
----------

Release 1.0 is the 983.04 MHz part, signed off in runs 005b and 006. The
README's picture shows its routed block (``PICTURE_STAGE=final make
picture``, ``doc/images/routed.png``). The data bank columns lie at the
west and east edges, the firmware and profile macros at the north center,
and the always-on strip along the south edge, where every port lies.

2.2 Build
---------

``make gds`` and ``make views`` build the release and its hand-off GDS,
LEF, Liberty, netlist, SPEF, SDC and UPF under ``build/views``, each read
by the view check. ``make synth``, ``floorplan``, ``place``, ``cts``,
``route`` and ``picture`` run the flow's steps one at a time, and ``make
sim_checks`` runs the scan shift, unknown-value and power-down
simulations.

2.3 Figures
-----------

The table below gives release 1.0's figures. Run 010 measured the layout,
run 013 the peak window and run 012 the whole ``workload`` run.

=============================  ======================  ================  ========================  =====
Target                         Specification           Measured          Source                    Run
=============================  ======================  ================  ========================  =====
``clk``                        983.04 MHz              1017.25 ps        SDC, sign-off goals       010
Setup at SS, 5% OCV            WNS >= 0                +22.3 ps          sign-off slack            010
Hold at FF, 5% OCV             WNS >= 0                +5.9 ps           sign-off slack            010
Port register skew, ``clk``    within 5% of the        6.1 ps            sign-off clocks           010
                               period                  (bar 50.9 ps)
Port register skew, ``hclk``   within 5% of the        0.8 ps            sign-off clocks           010
                               period: 125 ps
Placed standard cells          about 50,000            45,842            sign-off placement        010
Utilization (plan)             56% (band 55-57%)       55.9%             ``scripts/``              010
                                                                         ``utilization.tcl``
Utilization (with macros)      --                      67.7%             sign-off placement        010
Die area                       at most 18,000 um2      17,952 um2        sign-off goals            010
Outline                        1.2:1                   146.8 x 122.3 um  sign-off placement        010
Router markers                 DRC clean               0 on every net    route and ECO reports     010
SLVT share                     at most 28%             1.6%              ``scripts/``              010
                                                                         ``slvt_share.tcl``
Power at the peak window, TT   --                      75.2 mW           sign-off power over       013
                                                                         the peak window
Peak window (plan 9.2)         kernel of highest       ``matmul``        ``make peak_survey``,     013
                               power                   kernel, 25        ``make windows``
                                                       cycles
Static IR drop                 at most 3% at 1.25      2.23% VDD_SW,     sign-off ir over the      013
                               times peak power        2.18% VSS         peak window
                               (2.4% at the
                               peak window)
Static IR drop, VDD_AON,       at most 2.4% at the     0.41%, whole      sign-off ir, survey       012
highest window                 peak window             run               of 1.1
Own drop at 1.25 times peak    3%, less the            2.79%             integration notes,        013
                               chip grid's share       (0.21% left)      section 10
Workload power, whole run, TT  --                      67.3 mW           sign-off power            012
Static IR drop, whole run      --                      2.05% VDD_SW,     sign-off ir               012
                                                       2.08% VSS
``matmul_cycles``              at most 32              31                testbench                 010
``cmacs_per_cycle``            at least 3.0            3.000             testbench                 010
Control latency                at most 4 cycles        2 cycles          interface                 010
                                                                         specification 3.2
Registers on scan chains       every one, but the      8,043 of 8,043    ``check_floorplan.tcl``   010
                               controller's
Power-down and wake            no unknown output,      pass on the       ``make powerdown``        010
                               kernel matches          final netlist
=============================  ======================  ================  ========================  =====

2.4 Runs
--------

The runs that made and rebuilt release 1.0 are listed below. The final DEF
of every later release run is identical to run 005b's.

=====  ============================================  ====================
Run    What was run                                  Commit
=====  ============================================  ====================
005b   final layout, sign-off with ``--record``      layout ``d8fc5a5``,
                                                     sign-off ``b747888``
006    release run from a clean checkout             ``d17cc9f``
010    release run of releases 1.0 to 1.2            ``40e66a7``
012    release run of releases 1.0 to 1.3            ``76fa6b4``
013    peak-window release run                       ``0f4eba3``
=====  ============================================  ====================

3. Release 1.1
==============

3.1 Design
----------

Release 1.1 is release 1.0 with ECO 1, which adds the sticky lane
saturation flag ``STATUS.saturated`` (interface specification 11.1). It is
built as a scripted stage on release 1.0's final database, so release 1.0
stays buildable exactly as it was. ECO 1's targets are derived from its
planned gate count in run record 007.

3.2 Build
---------

``make eco1`` builds release 1.0's final database if needed, applies ECO 1
to it and writes release 1.1's GDS and views under
``build/eco1/build/views``.

3.3 Figures
-----------

The table below gives release 1.1's figures. Run 010 measured the layout,
run 013 the peak window and run 012 the whole ``workload`` run.

=============================  ======================  ================  ========================  =====
Target                         Specification           Measured          Source                    Run
=============================  ======================  ================  ========================  =====
``clk``                        983.04 MHz              1017.25 ps        SDC, sign-off goals       010
Setup at SS, 5% OCV            WNS >= 0                +34.0 ps          sign-off slack            010
Hold at FF, 5% OCV             WNS >= 0                +5.9 ps           sign-off slack            010
Port register skew, ``clk``    within 5% of the        6.0 ps            sign-off clocks           010
                               period                  (bar 50.9 ps)
Port register skew, ``hclk``   within 5% of the        0.8 ps            sign-off clocks           010
                               period: 125 ps
Placed standard cells          about 50,000            47,027            sign-off placement        010
Utilization (plan)             56% (band 55-57%)       56.9%             ``scripts/``              010
                                                                         ``utilization.tcl``
Utilization (with macros)      --                      68.4%             sign-off placement        010
Die area                       at most 18,000 um2      17,952 um2        sign-off goals            010
Outline                        1.2:1                   146.8 x 122.3 um  sign-off placement        010
Router markers                 DRC clean               0 on every net    route and ECO reports     010
SLVT share                     at most 28%             1.6%              ``scripts/``              010
                                                                         ``slvt_share.tcl``
Power at the peak window, TT   --                      75.5 mW           sign-off power over       013
                                                                         the peak window
Peak window (plan 9.2)         kernel of highest       ``matmul``        ``make peak_survey``,     013
                               power                   kernel, 25        ``make windows``
                                                       cycles
Static IR drop                 at most 3% at 1.25      2.24% VDD_SW,     sign-off ir over the      013
                               times peak power        2.18% VSS         peak window
                               (2.4% at the
                               peak window)
Static IR drop, VDD_AON,       at most 2.4% at the     0.52%,            sign-off ir, survey       013
highest window                 peak window             ``reset_core``    of 1.1
                                                       kernel 2
Own drop at 1.25 times peak    3%, less the            2.80%             integration notes,        013
                               chip grid's share       (0.20% left)      section 10
Workload power, whole run, TT  --                      67.4 mW           sign-off power            012
Static IR drop, whole run      --                      2.06% VDD_SW,     sign-off ir               012
                                                       2.08% VSS
``matmul_cycles``              at most 32              31                testbench                 010
``cmacs_per_cycle``            at least 3.0            3.000             testbench                 010
Control latency                at most 4 cycles        2 cycles          interface                 010
                                                                         specification 3.2
Registers on scan chains       every one, but the      8,043 of 8,059    ``check_floorplan.tcl``   010
                               controller's
Power-down and wake            no unknown output,      pass on the       ``make powerdown``        010
                               kernel matches          final netlist
ECO cells moved, removed       0 (ECO goal)            0, 0              sign-off frozen           010
ECO cells added                at most 1,225 (goal)    1,185             sign-off frozen           010
ECO nets rerouted              at most 3,000 (goal)    1,992             sign-off frozen           010
Ports, pins, pin order,        as release 1.0          0 changes         sign-off frozen           010
outline
=============================  ======================  ================  ========================  =====

3.4 Runs
--------

The runs of release 1.1 are listed below. Its sign-off is run 008.

=====  ============================================  ====================
Run    What was run                                  Commit
=====  ============================================  ====================
007e   ECO 1 at a margin of 20, signed off           ``dad5d47``
008    release run from a clean checkout             ``5f77d90``
010    release run of releases 1.0 to 1.2            ``40e66a7``
012    release run of releases 1.0 to 1.3            ``76fa6b4``
013    peak-window release run                       ``0f4eba3``
=====  ============================================  ====================

4. Release 1.2
==============

4.1 Design
----------

Release 1.2 is the 1,105.92 MHz grade of revision 1.1 for the modem's
high-bandwidth configuration. It has the same RTL, function, die, pins and
bumps as release 1.1 and is laid out afresh from synthesis at a 904.22 ps
clock (plan section 12, run record 009). Its layout is drawn in
``doc/images/routed_fast.png``.

The grade's clock is 1,105.92 MHz, or 904.2245 ps, which its constraints
round down to 904.22 ps. Its configuration holds the period to at most
0.90424 ns as a goal, and every other limit is the locked one. The power
analysis also covers the specification's SRAM power scaled to the grade's
clock (3.375 and 0.9 mW a macro), because each macro is charged 6.1 or
3.9 mW (run record 009).

4.2 Build
---------

``make fast`` builds release 1.0's floorplan for its pins, copies the
repository to ``build/fast`` with ECO 1's patches and
``grade/fast/layout.patch``, and runs the copy's flow from synthesis to the
GDS and views under ``build/fast/build/views``.

4.3 Figures
-----------

The table below gives release 1.2's figures. Run 010 measured the layout,
and run 012 repeated them. The peak window is run 013's and the whole
``workload`` run is run 012's.

=============================  ======================  ================  ========================  =====
Target                         Specification           Measured          Source                    Run
=============================  ======================  ================  ========================  =====
``clk``                        1,105.92 MHz            904.22 ps         SDC, sign-off goals       010
Setup at SS, 5% OCV            WNS >= 0                +21.2 ps          sign-off slack            010
Hold at FF, 5% OCV             WNS >= 0                +7.2 ps           sign-off slack            010
Port register skew, ``clk``    within 5% of the        9.0 ps            sign-off clocks           010
                               period                  (bar 45.2 ps)
Port register skew, ``hclk``   within 5% of the        0.9 ps            sign-off clocks           010
                               period: 125 ps
Placed standard cells          about 50,000            47,061            sign-off placement        010
Utilization (plan)             56% (band 55-57%)       56.5%             ``scripts/``              010
                                                                         ``utilization.tcl``
Utilization (with macros)      --                      68.2%             sign-off placement        010
Die area                       at most 18,000 um2      17,952 um2        sign-off goals            010
Outline                        1.2:1                   146.8 x 122.3 um  sign-off placement        010
Router markers                 DRC clean               0 on every net    route and ECO reports     010
SLVT share                     at most 28%             13.2%             ``scripts/``              010
                                                                         ``slvt_share.tcl``
Power at the peak window, TT   --                      82.6 mW           sign-off power over       013
                                                                         the peak window
Peak window (plan 9.2)         kernel of highest       ``matmul``        ``make peak_survey``,     013
                               power                   kernel, 25        ``make windows``
                                                       cycles
Static IR drop                 at most 3% at 1.25      2.34% VDD_SW,     sign-off ir over the      013
                               times peak power        2.37% VSS         peak window
                               (2.4% at the
                               peak window)
Static IR drop, VDD_AON,       at most 2.4% at the     0.41%, peak       sign-off ir               013
highest window                 peak window             window
Own drop at 1.25 times peak    3%, less the            2.96%             integration notes,        013
                               chip grid's share       (0.04% left)      section 10
Workload power, whole run, TT  --                      73.2 mW           sign-off power            012
Static IR drop, whole run      --                      2.22% VDD_SW,     sign-off ir               012
                                                       2.28% VSS
``matmul_cycles``              at most 32              31                testbench                 010
``cmacs_per_cycle``            at least 3.0            3.000             testbench                 010
Control latency                at most 4 cycles        2 cycles          interface                 010
                                                                         specification 3.2
Accumulator loop in one cycle  add and select in M2    +84.7 ps at SS    ``make stage_paths``      010
                                                                         (layout tool)
Registers on scan chains       every one, but the      8,059 of 8,059    ``check_floorplan.tcl``   010
                               controller's
Power-down and wake            no unknown output,      pass on the       ``make powerdown``        010
                               kernel matches          final netlist
Ports, pins, pin order,        as release 1.0          0 changes         sign-off frozen           010
outline                        (grade goal)
=============================  ======================  ================  ========================  =====

4.4 Runs
--------

Run 010, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
rebuilt release 1.0, ECO 1 on it and the grade. It passed the project's
own checks on all three layouts, and the sign-off command's release runs
ended with ``SIGNOFF PASS`` for ``yaqui_bpe``, ``yaqui_bpe_eco1`` and
``yaqui_bpe_fast``. The final DEFs of releases 1.0 and 1.1 were identical
to those of run 008. The runs of release 1.2 are listed below.

=====  ============================================  ====================
Run    What was run                                  Commit
=====  ============================================  ====================
009e   strip nets repaired alone, signed off         patch ``c076c90``
010    release run of releases 1.0 to 1.2            ``40e66a7``
012    release run of releases 1.0 to 1.3            ``76fa6b4``
013    peak-window release run                       ``0f4eba3``
=====  ============================================  ====================

5. Release 1.3
==============

5.1 Design
----------

Release 1.3 is a low-power part of revision 1.1 at 983.04 MHz, with the
same RTL function, cycle counts, die, pins and bumps as release 1.1. Each
memory's clock is gated by its access enable, and the part is laid out
afresh from synthesis (plan section 13, run record 011). Its layout is
drawn in ``doc/images/routed_lp.png``.

It draws 35.9 mW on the workload run at TT, against 67.4 mW for release
1.1 and the goal of 57.3 mW. The power goal is set on the whole run and
is judged by the part's second configuration,
``signoff/yaqui_bpe_lp_workload.toml``, on the same layout. Release 1.3
saves power on the memories' idle cycles, so its peak power is close to
release 1.1's.

5.2 Build
---------

``make lp`` builds the part in a copy under ``build/lp`` with ECO 1's
patches, ``lp/layout.patch`` and ``lp/rtl.patch``, with its views under
``build/lp/build/views``. ``make lp_gating`` runs the part's memory
clock-gating check.

5.3 Figures
-----------

The table below gives release 1.3's figures. Run 012 measured the layout
and the whole ``workload`` run, and run 013 the peak window.

=============================  ======================  ================  ========================  =====
Target                         Specification           Measured          Source                    Run
=============================  ======================  ================  ========================  =====
``clk``                        983.04 MHz              1017.25 ps        SDC, sign-off goals       012
Setup at SS, 5% OCV            WNS >= 0                +18.7 ps          sign-off slack            012
Hold at FF, 5% OCV             WNS >= 0                +4.7 ps           sign-off slack            012
Port register skew, ``clk``    within 5% of the        6.8 ps            sign-off clocks           012
                               period: 50.9 ps
Port register skew, ``hclk``   within 5% of the        1.0 ps            sign-off clocks           012
                               period: 125 ps
Placed standard cells          about 50,000            44,837            sign-off placement        012
Utilization (plan)             56% (band 55-57%),      55.3%             ``scripts/``              012
                               spares included                           ``utilization.tcl``
Utilization (with macros)      --                      67.3%             sign-off placement        012
Die area, outline              at most 18,000 um2,     17,952 um2,       sign-off goals and        012
                               1.2:1                   146.8 x 122.3 um  placement
Router markers                 DRC clean               0 on every net    route and ECO reports     012
SLVT share                     at most 28%             2.6%              ``scripts/``              012
                                                                         ``slvt_share.tcl``
Power at the peak window, TT   --                      71.5 mW           sign-off power over       013
                                                                         the peak window
Peak window (plan 9.2)         kernel of highest       ``workload``      ``make peak_survey``,     013
                               power                   kernel, 244       ``make windows``
                                                       cycles
Static IR drop                 at most 3% at 1.25      2.27% VDD_SW,     sign-off ir over the      013
                               times peak power        2.14% VSS         peak window
                               (2.4% at the
                               peak window)
Static IR drop, VDD_AON,       at most 2.4% at the     0.48%,            sign-off ir, survey       013
highest window                 peak window             ``reset_core``    of 1.3
                                                       kernel 2
Own drop at 1.25 times peak    3%, less the            2.84%             integration notes,        013
                               chip grid's share       (0.16% left)      sections 10 and 11
Workload power, whole run, TT  at most 57.3 mW         35.9 mW           sign-off power,           012
                               (goal)                                    whole-run configs
Static IR drop, whole run      --                      1.30% VDD_SW,     sign-off ir,              012
                                                       0.70% VSS         whole-run configs
``matmul_cycles``              at most 32              31                testbench                 012
``cmacs_per_cycle``            at least 3.0            3.000             testbench                 012
Control latency                at most 4 cycles        2 cycles          interface                 012
                                                                         specification 3.2
Registers on scan chains       every one, but the      8,059 of 8,059    ``check_floorplan.tcl``   012
                               controller's
Power-down and wake            no unknown output,      pass on the       ``make powerdown``        012
                               kernel matches          final netlist
Memory clock edges             only on accesses        6 of 6 runs       ``make lp_gating``        012
                                                       pass
Ports, pins, pin order,        as release 1.0          0 changes         sign-off frozen           012
outline                        (part goal)
Timing models                  every mode              func              hand-off views            012
=============================  ======================  ================  ========================  =====

5.4 Runs
--------

Run 012, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
rebuilt the four releases and passed the project's own checks on all four
layouts. The sign-off command's release runs ended with ``SIGNOFF PASS``
for ``yaqui_bpe``, ``yaqui_bpe_eco1``, ``yaqui_bpe_fast`` and
``yaqui_bpe_lp``. The final DEFs of releases 1.0, 1.1 and 1.2 were
identical to those of run 010, and release 1.3's to that of run 011c. The
runs of release 1.3 are listed below.

=====  ============================================  ====================
Run    What was run                                  Commit
=====  ============================================  ====================
011c   clock gates a buffer ahead, signed off        patch ``59c169a``
012    release run of releases 1.0 to 1.3            ``76fa6b4``
013    peak-window release run                       ``0f4eba3``
=====  ============================================  ====================

5.5 Peak-Window Sign-off of Releases 1.0 to 1.3
-----------------------------------------------

After release 1.3, every release's power and static drop were signed off
over its peak window instead of over the whole ``workload`` run, which is
mostly loading over AHB-Lite (plan section 9.2, run record 013). The peak
is the matrix product's kernel for releases 1.0 to 1.2, 1.1% above the
channel-estimation kernel of the ``workload`` run. For release 1.3 it is
the channel-estimation kernel, because the gated memories draw less in
the matrix product. Every release's drop there is within the 2.4% limit
on each supply, and no layout changed.

Run 013, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ``0f4eba3``, rebuilt the four releases with final DEFs identical to
run 012's. It passed the window check and the project's own checks on all
four layouts, and ended ``SIGNOFF PASS`` for ``yaqui_bpe``,
``yaqui_bpe_eco1``, ``yaqui_bpe_fast``, ``yaqui_bpe_lp`` and
``yaqui_bpe_lp_workload``. The peak-window rows of sections 2.3, 3.3, 4.3
and 5.3 come from that run. Release 1.3's whole-run power, 35.9 mW against
its 57.3 mW goal, is judged by ``yaqui_bpe_lp_workload``. Nothing stood
open in ``signoff/pending``.

6. Release 1.4
==============

6.1 Design
----------

Release 1.4 is the low-power part on a base with spare cells (plan section
14, run record 014). It lays release 1.3's RTL out afresh on release 1.0's
die with 462 spare cells in 33 groups, 1.01% of its 45,630 cells. Every
engine row point lies within 23.9 um of a group and every strip row point
within 26.8 um of a strip group. The release also fixes the west profile
stack's grid, so that every M7 strap that reaches an M8 strap gets a via.

The layout is drawn in ``doc/images/routed_lps.png`` with its 30 engine
spare groups in red and its 3 strip groups in blue. Its power goal is
judged by ``signoff/yaqui_bpe_lps_workload.toml`` on the same layout.

6.2 Build
---------

``make lps`` builds the release in a copy under ``build/lps`` that also
takes ``lps/layout.patch``, and ``make lps_picture`` draws it with its
spare groups marked.

6.3 Figures
-----------

The table below gives release 1.4's figures, from run 014 but for the
strip's highest window, which comes from the kernel survey of run 017d.

=============================  ======================  ================  ========================  =====
Target                         Specification           Measured          Source                    Run
=============================  ======================  ================  ========================  =====
``clk``                        983.04 MHz              1017.25 ps        SDC, sign-off goals       014
Setup at SS, 5% OCV            WNS >= 0                +35.2 ps          sign-off slack            014
Hold at FF, 5% OCV             WNS >= 0                +2.6 ps           sign-off slack            014
Port register skew, ``clk``    within 5% of the        11.9 ps           sign-off clocks           014
                               period: 50.9 ps
Port register skew, ``hclk``   within 5% of the        1.6 ps            sign-off clocks           014
                               period: 125 ps
Placed standard cells          about 50,000            45,630            sign-off placement        014
Spare cells (plan 14.1)        about 1% of the         462 in 33         ``check_floorplan.tcl``   014
                               cells, in groups        groups, 1.01%
Spare reach (plan 14.1)        engine 25 um,           23.9 um,          ``check_floorplan.tcl``   014
                               strip 27 um             26.8 um
Utilization (plan)             56% (band 55-57%),      56.1%             ``scripts/``              014
                               spares included                           ``utilization.tcl``
Utilization (with macros)      --                      67.9%             sign-off placement        014
Die area, outline              at most 18,000 um2,     17,952 um2,       sign-off goals and        014
                               1.2:1                   146.8 x 122.3 um  placement
Router markers                 DRC clean               0 on every net    route and ECO reports     014
SLVT share                     at most 28%             3.4%              ``scripts/``              014
                                                                         ``slvt_share.tcl``
Power at the peak window, TT   --                      71.7 mW           sign-off power over       014
                                                                         the peak window
Peak window (plan 9.2)         kernel of highest       ``workload``      ``make windows``          014
                               power                   kernel, as 1.3
Static IR drop                 at most 3% at 1.25      2.31% VDD_SW,     sign-off ir over the      014
                               times peak power        2.00% VSS         peak window
                               (2.4% at the
                               peak window)
Static IR drop, VDD_AON,       at most 2.4% at the     0.52%,            sign-off ir, survey       017d
highest window                 peak window             ``reset_core``    of 1.4
                                                       kernel 2
Own drop at 1.25 times peak    3%, less the            2.89%             integration notes,        014
                               chip grid's share       (0.11% left)      section 11
Workload power, whole run, TT  at most 57.3 mW         35.9 mW           sign-off power,           014
                               (goal)                                    whole-run configs
Static IR drop, whole run      --                      1.31% VDD_SW,     sign-off ir,              014
                                                       0.66% VSS         whole-run configs
``matmul_cycles``              at most 32              31                testbench                 014
``cmacs_per_cycle``            at least 3.0            3.000             testbench                 014
Control latency                at most 4 cycles        2 cycles          interface                 014
                                                                         specification 3.2
Registers on scan chains       every one, but the      8,092 of 8,092,   ``check_floorplan.tcl``   014
                               controller's            spare flops
                                                       included
Power-down and wake            no unknown output,      pass on the       ``make powerdown``        014
                               kernel matches          final netlist
Memory clock edges             only on accesses        6 of 6 runs       ``make lp_gating``,       014
                                                       pass              ``lps_signoff``
Ports, pins, pin order,        as release 1.0          0 changes         sign-off frozen           014
outline                        (part goal)
Timing models                  every mode              func              hand-off views            014
=============================  ======================  ================  ========================  =====

6.4 Runs
--------

Release 1.4 ended ``SIGNOFF PASS`` under both of its configurations in run
014, with ``--record``. The runs of release 1.4 are listed below.

=====  ============================================  ====================
Run    What was run                                  Commit
=====  ============================================  ====================
014    release 1.4 with its spare cells, signed off  layout ``019bda6``,
                                                     sign-off ``31bf9e0``
016    release run of releases 1.0 to 1.4.1          ``b0b9bdc``
017d   kernel survey of release 1.4                  ``24be5fa``
018    release run with release 1.4.1's test set     ``24be5fa``
=====  ============================================  ====================

7. Release 1.4.1
================

7.1 Design
----------

Release 1.4.1 is revision 1.2 made on release 1.4's layout in metal alone
(plan section 14). Revision 1.2 reads and clears ``STATUS.saturated`` in
``ERROR[2]`` and joins it to the error status that sets ``IRQ.error``
(interface specification 11.2). ECO 2 wires 25 spares of seven groups
into release 1.4's final database. No cell is added, moved, removed or
resized, M8 and M9 do not change, and 120 nets are routed again, against
a bound of 150 (run record 015). ECO 2's targets are derived from its
planned patch in plan section 14.4. The power goal is judged by
``signoff/yaqui_bpe_eco2_workload.toml`` on the same layout.

7.2 Test Hand-off
-----------------

Release 1.4.1 is handed to production test with a stuck-at pattern set,
its coverage report, a March C- program for the 12 macros, and timing
models of the shift and off modes beside the functional ones. The set is
committed under ``handoff/1.4.1`` (plan section 15, integration notes
section 12, run record 017). No layout or RTL of a released line changed
for test.

The project's own pattern generator (``atpg/``) made 1,112 patterns for
the final netlist, which pass the gate-level simulation through the
chains with no mismatch. A flipped expected bit and 20 planted faults each
fail it. The March test passes on the final netlist in 1.32 ms at 400 MHz
and fails on five faulty macro models. Test coverage is 92.02%, against
the plan's bar of 98%, after three attempts. The macros' shadow, which no
pattern reaches without a change of design, costs 5.86 points, and plan
section 15.8 lists the changes for a later release. The test figures come
from run 017 on the sources of commit ``24be5fa``.

7.3 Build
---------

``make eco2`` builds release 1.4's final database if needed, copies the
repository to ``build/eco2`` with release 1.4's patches and
``eco/eco2/*.patch``, synthesizes the gate patch onto the spare masters
and runs ``flow/eco2.tcl`` on release 1.4's database. The views are
written under ``build/eco2/build/views``. ``make eco2_base`` compares
every cell of the final DEF with release 1.4's.

``make atpg`` builds the pattern generator with g++ and runs it on the
final netlist, into ``build/atpg/eco2``. ``make patterns_sim``,
``patterns_flip``, ``patterns_faults``, ``memory_test``, ``memory_faults``
and ``memory_cases`` check the set, and ``make eco2_test`` runs them
together. ``make handoff`` copies the set into ``handoff/1.4.1``.

7.4 Figures
-----------

The table below gives release 1.4.1's figures. Run 015f measured the
layout, and run 017 the test set.

=============================  ======================  ================  ========================  =====
Target                         Specification           Measured          Source                    Run
=============================  ======================  ================  ========================  =====
``clk``                        983.04 MHz              1017.25 ps        SDC, sign-off goals       015f
Setup at SS, 5% OCV            WNS >= 0                +35.2 ps          sign-off slack            015f
Hold at FF, 5% OCV             WNS >= 0                +2.5 ps           sign-off slack            015f
Port register skew, ``clk``    within 5% of the        11.9 ps           sign-off clocks           015f
                               period: 50.9 ps
Port register skew, ``hclk``   within 5% of the        1.6 ps            sign-off clocks           015f
                               period: 125 ps
Placed standard cells          about 50,000            45,630            sign-off placement        015f
Spare cells (plan 14.1)        about 1% of the         437 free,         ``check_floorplan.tcl``   015f
                               cells, in groups        25 used
Utilization (plan)             56% (band 55-57%),      56.1%             ``scripts/``              015f
                               spares included                           ``utilization.tcl``
Utilization (with macros)      --                      67.9%             sign-off placement        015f
Die area, outline              at most 18,000 um2,     17,952 um2,       sign-off goals and        015f
                               1.2:1                   146.8 x 122.3 um  placement
Router markers                 DRC clean               0 on every net    route and ECO reports     015f
SLVT share                     at most 28%             3.4%              ``scripts/``              015f
                                                                         ``slvt_share.tcl``
Power at the peak window, TT   --                      71.7 mW           sign-off power over       015f
                                                                         the peak window
Peak window (plan 9.2)         kernel of highest       ``workload``      ``make windows``          015f
                               power                   kernel, as 1.3
Static IR drop                 at most 3% at 1.25      2.31% VDD_SW,     sign-off ir over the      015f
                               times peak power        2.00% VSS         peak window
                               (2.4% at the
                               peak window)
Static IR drop, VDD_AON,       at most 2.4% at the     0.42%, whole      sign-off ir, no           015f
highest window                 peak window             run               survey
Own drop at 1.25 times peak    3%, less the            2.89%             integration notes,        015f
                               chip grid's share       (0.11% left)      section 11
Workload power, whole run, TT  at most 57.3 mW         35.9 mW           sign-off power,           015f
                               (goal)                                    whole-run configs
Static IR drop, whole run      --                      1.31% VDD_SW,     sign-off ir,              015f
                                                       0.66% VSS         whole-run configs
``matmul_cycles``              at most 32              31                testbench                 015f
``cmacs_per_cycle``            at least 3.0            3.000             testbench                 015f
Control latency                at most 4 cycles        2 cycles          interface                 015f
                                                                         specification 3.2
Registers on scan chains       every one, but the      8,092 of 8,092,   ``check_floorplan.tcl``   015f
                               controller's            release 1.4's
                                                       order
Power-down and wake            no unknown output,      pass, flag set    ``make powerdown``        015f
                               kernel matches          before the
                                                       power-down
ECO cells added, moved,        0 (ECO goal)            0, 0, 0           sign-off frozen           015f
removed
ECO nets rerouted              at most 150 (goal)      120               sign-off frozen           015f
Placement, base layers,        as release 1.4          0 changes         sign-off frozen           015f
M8 and M9                      (ECO goal)
Ports, pins, pin order,        as release 1.0          0 changes         sign-off frozen           015f
outline                        (part goal)
Stuck-at test coverage         at least 98% (plan      92.02%, missed,   coverage report           017
                               15.7)                   FC 85.02%
Scan patterns, test time       --                      1,112, 11.13 ms   coverage report           017
                                                       at 100 MHz
Pattern simulation             every care bit          0 mismatches      ``make patterns_sim``     017
                               matches                 of 8,826,152
Memory test, March C-          every macro             12 of 12 pass,    ``make memory_test``      017
                                                       1.32 ms
Timing models                  every mode              func, shift, off  ``make eco2_views``       017
=============================  ======================  ================  ========================  =====

7.5 Runs
--------

ECO 2's stage ended ``SIGNOFF PASS`` under both of release 1.4.1's
configurations in run 015f, with ``--record``. Run 016, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``b0b9bdc``,
rebuilt all six releases with final DEFs identical to those of runs 013,
014 and 015f. It passed the window check and the project's own checks on
every layout, and its sign-off runs found every configuration's figures as
``runs/signoff.csv`` records them. It ended ``SIGNOFF PASS`` for all nine
configurations: ``yaqui_bpe``, ``yaqui_bpe_eco1``, ``yaqui_bpe_fast``,
``yaqui_bpe_lp``, ``yaqui_bpe_lp_workload``, ``yaqui_bpe_lps``,
``yaqui_bpe_lps_workload``, ``yaqui_bpe_eco2`` and
``yaqui_bpe_eco2_workload``.

Run 018 ran the same command from a clean checkout of commit ``24be5fa``.
It rebuilt all six releases with final DEFs identical to run 016's, made
the same pattern file, and passed the pattern simulation, the March test
and the project's own checks. It ended ``SIGNOFF PASS`` for all nine
configurations, release 1.4.1's with its hand-off set judged by the
``rebuilt`` check, and took 175 min 42 s. Nothing stood open in
``signoff/pending``. The runs of release 1.4.1 are listed below.

=====  ============================================  ====================
Run    What was run                                  Commit
=====  ============================================  ====================
015f   ECO 2's stage, signed off with ``--record``   ``31bf9e0``
016    release run of releases 1.0 to 1.4.1          ``b0b9bdc``
017    test set of the final netlist (017a to 017c)  ``24be5fa``
018    release run with the test set                 ``24be5fa``
=====  ============================================  ====================

7.6 Sign-off and CI at This Release
-----------------------------------

``make signoff`` builds the six releases and their views, checks the
committed bump feed points against each layout, runs the project's own
checks on each final layout and netlist, and checks each configuration's
peak window. It then runs ``signoff run`` with ``signoff/yaqui_bpe.toml``,
``signoff/yaqui_bpe_eco1.toml``, ``signoff/yaqui_bpe_fast.toml``,
``signoff/yaqui_bpe_lp.toml``, ``signoff/yaqui_bpe_lp_workload.toml``,
``signoff/yaqui_bpe_lps.toml``, ``signoff/yaqui_bpe_lps_workload.toml``,
``signoff/yaqui_bpe_eco2.toml`` and
``signoff/yaqui_bpe_eco2_workload.toml`` (with
``SIGNOFF_FLAGS=--release`` for a release). Before release 1.4.1's
sign-off it runs ``make eco2_test``, and the sign-off run compares the
committed hand-off set with the one just built. ``make peak_survey`` runs
the sign-off power and drop analysis over every kernel of every testbench
run of releases 1.1 and 1.3 in about two hours. ``PEAK_RELEASES`` and
``PEAK_JOBS`` choose the releases and how many run at a time.

``make ci``, which CI runs through ``.ci/run``, ran the steps below at this
release. It took 40 min 21 s on a clean clone of commit ``7776a50``,
beside the release run of run 018.

- The reference model's own checks, the test cases regenerated and
  compared with the committed ones, and the sign-off command's function
  checks (lock, design, bench, coverage, mutants).
- The flow from synthesis to detailed placement with the equivalence
  check, the sign-off command's early run, the project's floorplan, mode,
  utilization and SLVT checks, and the scan shift, unknown-value and
  power-down simulations, the last on the RTL and on the synthesized
  netlist.
- For release 1.1, the patched model's checks, the patched cases against
  their generator, and the sign-off command's function checks on the
  patched RTL and testbench, in a patched copy of the repository.
- For release 1.2, synthesis of the grade in its own patched copy, and the
  same flow and checks through detailed placement.
- For release 1.3, the memory clock-gating check, the model and cases, the
  sign-off command's function checks on the part's patched RTL, and the
  part's flow and checks through detailed placement.
- For release 1.4, the same flow and checks in its copy through detailed
  placement, with the spare cells.
- For release 1.4.1, the model, the cases, the sign-off command's function
  checks on revision 1.2's RTL and testbench, and the sweep of a clear
  across a clip's cycle.
- Each configuration's peak window against its release's RTL and
  testbench (``make windows``).
- The pattern generator's self-test, a whole pattern set of release 1.0's
  placed netlist with its gate-level simulation, and the March program on
  that netlist (``make test_ci``).

8. Release 1.5
==============

Release 1.5 is the test-ready part. It reaches the plan's 98% stuck-at
bar, which release 1.4.1 misses, and is the next part to ship.

8.1 Design
----------

Release 1.5 implements revision 1.3, which is revision 1.2 with a
test-mode register in the strip and a bypass of each of the 12 macros
(plan section 16, interface specification section 11.3). Test mode is set
at the end of a strip reset only if ``scan_en`` was high at the
last-but-one reset edge and low at the last reset edge and the release
edge, and cleared by the next strip reset, so no port is added. The
first form of revision 1.3 took ``scan_en`` high at the release edge,
which shifts every chain on the stitched netlist (runs 022k to 022m), and
was corrected in place before release (run 023). In test mode each macro's
read data is replaced by a value formed in the same cycle from its own
inputs. With test mode off, the function is revision 1.2's but for the
six behaviours at the ports that plan section 16.11 corrects, among them
the ERROR answer to an engine access that waits in ``rst_n``. The part is
laid out afresh on release 1.4's die, grid and spare plan, with release
1.0's pins, and a new ``capture`` mode times every bypass path at 10 ns.
Each memory's clock gate stands on a feed net of its own (plan section
16.7).

8.2 Build
---------

``make dft`` builds the copy under ``build/dft`` with every patch of
revision 1.2 and then ``dft/*.patch``, and its layout and views.
``make dft_test`` makes the patterns with the test-mode power-up, runs
them through the chains with a flipped bit and planted faults, runs the
March test with test mode off, and stages the set that ``make
dft_handoff`` copies into ``handoff/1.5``. ``make dft_signoff`` runs the
project's own checks and both sign-off configurations,
``yaqui_bpe_dft`` (peak window, hand-off set) and ``yaqui_bpe_dft_workload``
(whole workload run).

CI runs its 20 steps in six lanes. On a clean clone of commit
``d7bc7d5`` its steps passed in 829 s, beside the release run's layout
and test steps, against 40 to 43 minutes in one lane at release 1.4.1. Its pattern step makes the CI
set with one retry pass and simulates 16 blocks of 16 of its patterns
drawn with seed 1, and its bench step runs the coverage and mutant checks
on revision 1.3 alone.

8.3 Figures
-----------

The table below gives release 1.5's figures. Run 029 measured the
layout and made the test set at commit ``66cd221``, and runs 029c and
029d signed off both configurations.

=============================  ======================  ====================  =====
Target                         Specification           Measured              Run
=============================  ======================  ====================  =====
Setup at SS, ``func``          WNS >= 0                +15.2 ps              029c
Setup at SS, ``capture``       WNS >= 0                +67.4 ps              029c
Hold at FF, every mode         WNS >= 0                +4.9 ps               029c
Placed standard cells          about 50,000            46,461                029
Utilization (plan)             56% (band 55-57%)       56.7%                 029
SLVT share                     at most 28%             2.5%                  029
Spare reach, engine and strip  25 um, 27 um            23.9 um, 26.8 um      029
Registers on scan chains       every one, but the      every one but the     029
                               listed set              controller and the
                                                       three test flops
Stuck-at test coverage         at least 98%            99.10%, FC 91.34%     029
Scan patterns, test time       --                      1,425, 14.289 ms      029
Pattern simulation             every care bit matches  0 of 11,790,387       029
Memory test, March C-          every macro             12 of 12 pass         029
Power at the peak window, TT   --                      72.19 mW              029c
Static IR drop, peak window    at most 2.4% at the     2.30% VDD_SW,         029c
                               peak window             2.00% VSS,
                                                       0.49% VDD_AON
Workload power, whole run, TT  at most 57.3 mW (goal)  36.21 mW              029d
Sign-off                       SIGNOFF PASS            SIGNOFF PASS, both    029c,
                                                       configurations        029d
=============================  ======================  ====================  =====

8.4 Runs
--------

Run 019 laid out the part (019a to 019d), run 020 proved a sample of
the redundant faults of releases 1.4.1 and 1.5, run 021 made the test set
(021a read release 1.4.1's aborted faults with the new search), and run
022 judged every release from a clean checkout and found the entry's
fault. Run 023 laid out the corrected revision 1.3, made its test set and
signed off both configurations in the project's working tree, and the
release run of commit ``c13c43a`` judged them from a clean checkout (run
024). Run 025 laid out revision 1.3 again with its port corrections and
made its test set, and runs 026a and 026b signed off both configurations
of that layout in the project's working tree. Run 027 brought the
utilization into the band with a leaner hold repair, made the test set
again, and signed off both configurations in the working tree (runs 027e
and 027f). The release run of commit ``2389dd9`` signed them off from a
clean checkout (run 028). Run 029 laid out revision 1.3 afresh with the
ERROR answer to an engine access that waits in ``rst_n`` and one memory
clock gate on each feed net, made the test set again, and signed off
both configurations in the working tree (runs 029c and 029d). The
release run of commit ``d7bc7d5`` signed them off from a clean checkout
(run 030).

9. Known Limitations
====================

The points below were found by probes or by reasoning, and stay open.

9.1 Timing and Views
--------------------

- Figures that rest on the SRAMs' typical-only views are estimates.
- The timing models of releases 1.0 to 1.4 are for the functional mode.
  Release 1.4.1 adds the shift and off modes, and release 1.5 the capture
  mode. Release 1.4.1's models do not time ``scan_en``, release 1.5's
  shift and capture models time its setup and hold but not its arcs
  through the scan gates to ``scan_out``, and the models leave out
  exceptions that name ``-through`` or ``-to`` pins. The view stamps do
  not hash ``SCAN_EN_ARCS``, so a copy's views must be made again by hand
  after it is changed. The integration notes list what the top must constrain instead.
  The view check's clock-period item compares each model's least period
  with its mode's period, which says nothing of the shift paths. The
  abstract LEF blocks every layer over the die.
- Each handed-off SDC names the register that the layout tool found
  nearest the mean clock arrival. Read back in the layout tool on the
  handed-off netlist, the nine files give the committed constraints'
  worst slacks (run 006). A stand-alone static timing tool picks its
  reference registers by another route, and on the layout of run 004 its
  port slacks differed by up to 22.4 ps from the layout tool's, with the
  worst slacks in agreement. The sign-off command was not run on the
  handed-off SDC.
- The accumulator loop's own slack in release 1.2 is the layout tool's
  timing of its extraction. The sign-off report gives each endpoint's
  worst path only, which for the accumulators starts at the product
  registers (+46.3 ps).
- ECO 1's sign-off configuration reads the copy's mode files, which source
  the release's ``constraints/yaqui_bpe.sdc`` when the sign-off command
  runs from the project's root. ECO 1 changes no constraint, so its
  figures stand. The grade's configuration reads its copy's constraints
  directly.

9.2 Scan and Test
-----------------

- Release 1.5's entry logic (``test_mode_q``, ``entry_scan_q`` and
  ``entry_ready_q``) is held by the test-mode power-up, so no pattern
  detects its faults. A fault that stops the entry fails every bypass
  pattern, and one that sets test mode in function shows in the March
  test with test mode off, but one that keeps test mode through a strip
  reset is seen only by a March test that follows the scan test without a
  power cycle (review finding E10).
- Release 1.5's test-mode test enters test mode from OFF alone, and its
  wrong sequences are judged on the RTL and on the netlists through a loop
  of the strip chain. A single ``scan_en`` pulse at the last-but-one edge
  of a functional strip reset enters test mode (review finding E5).
- ``scan_en`` ORed into test mode's output survives the testbench. It is
  proved equal to the design in every mode, with one cut for ``shift``
  (verification plan, section 9).

- Scan is simulated in shift only on releases 1.0 to 1.4. Release 1.4.1's
  patterns are simulated through shift and capture with zero delay, so
  they are proved in logic, not in timing. Hold repair covers shift mode
  only on the scan-input paths.
- Release 1.4.1's stuck-at test coverage is 92.02%, short of the plan's
  98% after three attempts (run 017). The macros' shadow (16,860 faults),
  5,126 aborted faults, the controller's power-down path and the clamps'
  enable are not covered, and there are no transition patterns. Plan
  section 15.8 lists the changes planned for them.
- The pattern generator takes the controller's ``engine_available`` as
  unknown, since it samples a scanned synchronizer in every shift cycle.
  Its faults of class DI rest on the generator's own shift simulation and
  its small self-test, because the planted faults are drawn from DT only.
  Of the 22,985 faults it finds redundant, 751 are proved with the
  equivalence checker (run 020), and the 22,354 on joined inputs rest on
  their cell's function with a sample of 60 proved. The proofs compare one
  capture frame with the held flops tied.
- The March test misses coupling between bits of one word at an even
  distance, retention faults, the engine's own memory paths at 983.04 MHz
  and a memory clock gate's enable stuck at 1. It runs one phase relation
  of the two clocks, with zero delay.
- Run 017's coverage report bounded the power-up at 448 cycles, where
  the simulation takes 75. The generator now simulates the power-up, and
  release 1.4.1's report was re-made with 75 cycles and its patterns
  unchanged (commit ``7c2eee6``).
- Release 1.5's test mode is entered at power-up only, so the generator
  counts the entry logic's faults as tied or blocked. The test-mode
  testbench checks entry, bypass, stray writes, an engine reset, a power
  cycle and exit, but its bypass checks compare two reads of one macro,
  which hides the ``ce`` and ``we`` terms of the XOR, and it sees a bank
  bypass only as 0. Its check after entry relies on the memories keeping
  their contents through a power cycle in simulation. The wrappers' own
  bench (``make dft_bypass``) covers the XOR terms, and a hand mutant that
  ORs ``scan_en`` into test mode's output survives both (verification
  plan, section 9).
- The spares check of release 1.4.1 finds a spare's ground on a supply
  and a free spare flop driving a plain buffer or inverter, but the
  planted copies cover the ground of one gate and one tie cell, and a
  single inverter on one flop.
- Release 1.1's 16 new registers are on no scan chain, so scan does not
  test the ECO's logic, about 2% of the cells. Release 1.2 has them on its
  chains.
- The gating check judges each memory's clock against the gate's own
  enable, and the testbench holds ``scan_en`` low, so the gates' test
  enables are exercised only by the gate-level scan shift run. The
  memories see unknown clock edges for the three cycles before the
  engine's reset takes hold, as the ungated memories did.

9.3 Power and Drop
------------------

- Release 1.2's own drop at its peak window is 2.37% on VSS at 82.6 mW,
  2.96% at 1.25 times that power, which leaves the chip's grid 0.04% of
  the specification's 3%. Releases 1.0, 1.1 and 1.3 leave 0.21%, 0.20%
  and 0.16% (integration notes, section 10, run 013).
- Release 1.4's own drop at 1.25 times its peak leaves the chip's grid
  0.11% of the specification's 3%, against 0.16% for release 1.3
  (integration notes, section 11).
- The peak window of releases 1.0 to 1.2 is the matrix product's kernel,
  1.1% above the channel-estimation kernel that the specification names
  as the peak. Only releases 1.1 and 1.3 were surveyed over every kernel
  of every run (runs 013a and 013b). Releases 1.0 and 1.2 were analysed
  over those two kernels only (run 013c). A kernel as long as an earlier
  one of the same run was taken to repeat its program and was not
  analysed (12 of 47 a release), and its data may differ. The sign-off run
  judges the peak window alone, and the survey, which found no other
  window higher in drop on VDD_SW or VSS, is not part of ``make
  signoff``.
- The strip's highest drop comes from no peak window. It is 0.52%
  (release 1.1) and 0.48% (release 1.3) in the ``reset_core`` run's second
  kernel, which the sign-off run does not analyse. It is far under the
  limit.
- The kernel survey was run on release 1.4 (run 017d), not on 1.4.1.
  Release 1.4's stated peak window is its highest in power and in drop on
  VDD_SW and VSS, but the strip's highest drop, 0.52%, lies in the
  ``reset_core`` run's second kernel, which the sign-off run does not
  analyse. Release 1.4.1's strip figure is the whole run's, 0.42%.
- Release 1.3's saving rests on the kit's macro model, which charges a
  memory's clock pin on every edge and has typical views only. The
  57.3 mW goal holds as long as 32% of that idle-edge charge is real.
- Release 1.3 saves power on the memories' idle cycles, which are nearly
  all of the workload run. Its peak draws 71.5 mW, 5% less than release
  1.1's, and its drop there on VDD_SW is 2.27% against 2.23% for release
  1.1 over the same kernel. That is 0.3 mV more at the west bank's first
  memory, with the logic around it placed anew.

9.4 Verification
----------------

- A clamp of the crossing's read data stuck open changes no port, and the
  sign-off command's testbench may not reach inside the design, so the
  command's mutant check leaves it as its one survivor. The project's RTL
  power-down run (``make powerdown_rtl``), which forces the engine's
  outputs unknown while it is off, and the gate-level run catch it.
- Release 1.1's power-down run sets no ``STATUS.saturated`` before the
  power-down, and release 1.4.1's does. The power-down run's check of the
  flag by name was seen to fail only together with the always-on input
  check that precedes it.
- The saturation cases for one and two lanes run outside the sign-off
  list, which builds three lanes.
- In release 1.3's mutant check, mutant 94 (``u_recip.iterating`` stuck at
  1 in the quotient's update) survives because its proof is not decided
  in time. The same mutant was proved equivalent in releases 1.1 and 1.2,
  whose reciprocal unit is the same (run record 011).
- The sign-off command's mutant draw on revision 1.2 put no mutant in the
  changed logic. Its survivors are those of release 1.3 (9 and 94).
- The rule that a clip wins over a clear in one cycle is judged by the RTL
  sweep ``make saturation_clear`` and by equivalence, not by the sign-off
  command's testbench, which may not read the engine's cycle. The sweep's
  bench reads signals inside the RTL by name.

9.5 Layout and ECOs
-------------------

- Release 1.5's hold repair pads only the ends under its margin, which
  leaves +4.9 ps of hold at FF (run 029) against +5.9 ps with the default
  padding (run 026), and its utilization stands 0.3 points under the top
  of its band. Its static drop on VDD_SW over the peak window is 2.30%,
  0.1 points under the 2.4% bar (run 029).
- ``make signoff`` writes a lane's step log and the sign-off log of the
  configuration that bears the lane's name into the same file, so the
  sign-off run's output replaces the lane's step output there. The
  failed steps stay listed in the lane's ``.failed`` file, and the
  verdicts are not affected (run 024).

- In releases 1.0 to 1.3, two M7 straps of the west profile stack's grid
  overlap a VSS M8 strap by 16 nm, where the grid step inserts no via.
  The grid's connectivity check passes. Release 1.4 fixes the cause in
  its own grid step, and 25 of its M7 straps still end inside an M8 strap
  of their net, each with a via.
- ECO 2's stage has no scripted hold repair from spare buffers and delay
  cells. It stops when a patch path misses setup or hold, and run 015
  needed no repair (+62.2 ps of hold on the patch's paths at FF).
- The spare flops are placed FIRM but not held against repair, since the
  database then refuses their pins to the stitch and the clock tree.
  Repair never sizes a scan flop.
- The spares section of the floorplan check was seen to fail on each of
  its main items (run 017). It checks a spare's VDD pin only, not its VSS
  pin. Its output item skips every buffer and inverter load, so a free
  spare flop driving an inverter passes, and a spare that a fix rewires
  wholly passes as a used one. Some of its rarer messages were never seen
  to fail.
- Release 1.4.1 leaves the inverter that drove ``xrdata[2]``'s D pin in
  release 1.4 in place, with no load.

9.6 Function at the Ports
-------------------------

Releases 1.0 to 1.4.1 share six faults at the ports, which revision 1.3
corrects (plan section 16.11). Each is listed with the use that avoids it.

- ``IRQ.event`` is lost when two firmware events are one or two ``clk``
  cycles apart, because the event toggle moves twice within one ``hclk``
  period. Firmware keeps its events at least 6 cycles apart, or the host
  waits for ``IRQ.halted`` instead.
- ``rst_n`` sets ``IRQ.event`` after an odd number of firmware events,
  because the reset clears the event toggle while the engine is on. The
  host clears ``IRQ.event`` (writes 4) at least 4 ``hclk`` cycles after
  each engine reset, before it starts the engine again.
- A push that a newer write-back entry replaces (interface specification
  3.4) stays counted as a push still to be written until an engine
  reset, and after 16 such pushes every push waits. Firmware leaves the
  difference in delays, in cycles, between its last push and a MODE that
  reduces the write-back delay, so that no push is replaced, or the host
  resets the engine with ``rst_n`` after a run that replaced a push.
- A power-down never ends while ``rst_n`` holds the engine in reset
  (review finding R6). The system keeps ``rst_n`` high from the fall of
  ``pwr_req`` until ``pwr_ack`` falls.
- ``rst_n`` changes the crossing's acknowledge, error flag and read data
  while the strip may be taking them, and the strip's response
  registers decide from the unsynchronized error flag, so a transfer can
  end malformed and the next one can be lost. The system asserts
  ``rst_n`` only while no engine access is open over AHB-Lite.
- An engine access that is open as ``rst_n`` falls waits, with
  ``hreadyout`` low, until ``rst_n`` rises, and then ends with ERROR. The
  bus is held for the whole reset, and a power-down waits for its end.
  The host makes no engine access from the time it asks for an engine
  reset until ``rst_n`` has risen again.
