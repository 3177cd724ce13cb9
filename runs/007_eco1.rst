.. ============================================================================
.. 007_eco1.rst  ECO 1, the saturation flag, on the release 1.0 layout
.. ============================================================================

================================
Run 007: ECO 1, Saturation Flag
================================

1. Change
=========

ECO 1 adds ``STATUS.saturated`` (interface specification 11.1) to the
final database of release 1.0 (run 006), as ``make eco1`` builds it. The
RTL and test changes are the patches in ``eco/eco1``. The gate patch is
synthesized alone from ``eco/eco1/lane_patch.sv`` and
``eco/eco1/load_patch.sv``, and ``flow/eco1.tcl`` adds it to the release
database.

Synthesis of the gate patch gave the planned cells below, for 850 ps.

=================  ========  =========
Part               Cells     Registers
=================  ========  =========
each lane (x3)     322       5
register block     13        1
total              979       16
=================  ========  =========

The ECO configuration (``signoff/yaqui_bpe_eco1.toml``) holds its targets
as goals on the frozen figures. They were derived from the planned count
and written before run 007e, the first sign-off run that judged them;
runs 007a to 007d came before and are recorded below.

===================  =====  ====================================================
Figure               Goal   Derivation
===================  =====  ====================================================
``cells_added``      1,225  979 patch cells and a quarter more for the repair
                            of the new logic, whose fan-out nets synthesis
                            leaves unbuffered
``cells_moved``      0      no release cell moves
``cells_removed``    0      no release cell is removed (fill is not counted)
``nets_rerouted``    3,000  979 new nets and 533 release nets that gain or lose
                            a pin, doubled for the nets that the router wires
                            again around them
===================  =====  ====================================================

2. Runs
=======

The table lists the runs of the ECO. Slack is the sign-off command's where
it ran, and the layout tool's own otherwise (marked LT); the layout tool
read +14.0 ps of setup and +6.1 ps of hold on the release layout, where
the sign-off command reads +22.3 and +5.9.

=====  ===============================  ==============  ==========  ========  =========  ================================
Run    Change                           Setup (ps)      Hold (ps)   Cells     Nets       Outcome
                                                                    added     rerouted
=====  ===============================  ==============  ==========  ========  =========  ================================
007a   first script, patch for          -20.7 LT        +2.3 LT     --        --         setup missed at a clip register
       1017 ps, nearest clock leaf
007b   patch for 850 ps, latest leaf    -5.8 LT         +6.1 LT     --        --         55 release cells moved a site,
       within 15 um, repair margin 20                                                    then a clip register still early
007c   latest leaf within 30 um,        +32.6           +5.9        1,482     2,591      equivalence failed on the three
       margin 40, full sign-off                                                          clip registers
007d   read select mended, test patch   +36.1           +5.9        1,487     2,560      all pass but the record; own
                                                                                         utilization check 57.1%, fail
007e   margin 20, goals, ``--record``   +34.0           +5.9        1,185     1,992      SIGNOFF PASS
=====  ===============================  ==============  ==========  ========  =========  ================================

3. Causes and Fixes
===================

Run 007a missed setup by 20.7 ps at ``lane[1]``'s clip register. Its
data path is a whole M3 cycle, from ``m3_shift`` through the saturation
test, and the nearest clock leaf reached the new register 33 ps before
the leaf of the launching register. The patch was then synthesized for
850 ps, and the clip registers took the latest leaf within 15 um.

Run 007b first routed with setup met, but the sign-off command's frozen
check found 55 release cells moved by one site::

    fail placement: 55 changes: u_engine._46080_ (was 73.44 15.93 MX, is 73.386 15.93 MX), ...

Timing repair had legalized its new buffers against release cells that
were only held from sizing, not locked. The script now locks every
release cell through repair, and it counts release cells moved or resized
after each step and stops with an error if any moved; it stopped once on
this run before the fix. The clip register of lane 2 was still 32 ps
early, for -5.8 ps.

Run 007c took the latest leaf within 30 um and repaired with 40 ps of
margin. The sign-off command's equivalence check then failed::

    fail registers: 3 of 8080 registers' next states differ from the synthesised netlist:
        u_engine.lane[0].built.u_lane.clipped, u_engine.lane[1].built.u_lane.clipped, u_engine.lane[2].built.u_lane.clipped

The gate patch chose the accumulator from the QN of ``m3_read_sel`` with
the arms swapped, so it tested the other accumulator. The RTL testbench
could not see it, since it runs the patched RTL and not the gate patch.
The arms were swapped back in ``lane_patch.sv``. The same run's frozen
check failed on an exception for fill cells that matched nothing, since
the check does not count fill, and the exception was removed.

Run 007d passed every sign-off check but the record, which had no row for
the ECO yet. The project's utilization check failed on it::

    utilization: routed, 57.1% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.6%: FAIL

Repair at 40 ps of margin had inserted 488 buffers. At 20 ps it inserted
152, which left 56.9%, and setup was still met after routing, since the
latest-leaf rule had removed the 32 ps of clock skew that the earlier
margin was covering.

4. Result
=========

Run 007e (commit ``dad5d47``) ended::

    SIGNOFF PASS yaqui_bpe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table compares it with release 1.0 (run 006). Slack is that of the
functional mode; the off mode reads the same, and the shift mode has
+115.8 ps of setup at SS (release +117.2) and +5.9 ps of hold at FF.

===============================  ===============  ===============
Figure                           Release 1.0      ECO 1 (007e)
===============================  ===============  ===============
Setup at SS                      +22.3 ps         +34.0 ps
Setup at FF                      +352.9 ps        +353.3 ps
Hold at SS                       +23.0 ps         +23.1 ps
Hold at FF                       +5.9 ps          +5.9 ps
Port register skew, ``clk``      6.1 ps           6.0 ps
Placed standard cells            45,842           47,027
Cell area                        7,027.8 um2      7,153.8 um2
Utilization (plan)               55.9%            56.9%
Wire length                      312,015 um       326,136 um
Router markers, every net        0                0
IR drop VDD_SW / VSS / VDD_AON   2.05 / 2.08 /    2.06 / 2.08 /
                                 0.41%            0.42%
Workload power                   67.3 mW          67.4 mW
===============================  ===============  ===============

The release's worst setup path, from the address-generator table to
``agen[3]``'s pointer registers, gained more than 11.7 ps: its capture
leaf, ``clknet_leaf_176_clk``, took lane 2's clip register and was routed
again with a later arrival. The ECO's worst path is lane 0's multiplier,
from ``m1_y_i_qi[1]`` to ``m2_prod_qi[30]``, at +34.0 ps.

The frozen check read::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes,
    layer/M8 0 changes, layer/M9 0 changes
    cells_added 1185, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1992

Equivalence of the ECO netlist with the patched RTL, resynthesized, and
with the patched RTL itself::

    equiv registers 8080 of 8080 registers' next states proved equal to the synthesised netlist
    equiv macros 651 of 651 macro inputs proved equal to the synthesised netlist
    rtl registers 7659 of 8008 registers' next states proved equal to the RTL
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles

The 349 registers that rest on random runs are the lane multipliers'
product registers, as in release 1.0.

The layout step placed the 979 patch cells at most 12.1 um from the mean
of their neighbours (484 of them moved over 12 rows, where the rows by
the accumulators were full). 533 release nets gained or lost a pin, and
the router ended with 0 markers. The project's checks on the ECO layout
gave::

    power intent: 895 cells in PD_AON, 46132 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 56.9% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.4%: pass
    slvt: 757 of 47027 cells, 1.6% (at most 28%): pass
    SCAN PASS 9 chains, 2112 shift cycles, pwr_ack high throughout (yaqui_bpe.v, 1 s)
    engine off: STATUS.saturated unknown
    POWERDOWN PASS off 240 hclk cycles, 1916 always-on inputs and every port known, reloaded kernel matches (yaqui_bpe.v with supplies from final.def, 92 s)
    POWERDOWN PASS off 240 hclk cycles, 163 strip signals and every port known, reloaded kernel matches (RTL, 0 s)

The mutant lines of the ECO's run::

    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    survivor 9 (all): rtl/yaqui_clamp.sv:15: u_aon.u_psc.iso_pass stuck at 1 at pin B of
        u_aon.u_iso.u_clamp_crossing.bits[30].u_and

Survivor 9 is caught by ``make powerdown_rtl``, which the sign-off
command's mutant check does not run (verification plan, section 6).

5. Not Checked
==============

The 16 new registers are off the scan chains, so scan does not test the
patch's logic (plan, section 11.3). The check that the power-down run
makes of ``STATUS.saturated`` by name was seen to fail only as part of a
wider fault: a DEF with the flag's register on VDD_AON failed the run at
its always-on input check, which comes first. The sign-off DRC deck read
39 of the die's 195 windows, and the router's whole-die report holds no
marker.
