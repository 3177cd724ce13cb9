.. ============================================================================
.. design_review.rst  Plan review findings and their coverage
.. ============================================================================

=============================
Yaqui-BPE Plan Review Results
=============================

1. Scope
========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading later added cases R1 to R6. Revision 1.1 was reviewed the
same way, from the requirements, the plan and the changed specification,
and gave cases V1 to V7, which were settled in the specification and the
plan. The 1,105.92 MHz grade of release 1.2 (plan section 12) was reviewed
from the requirements and the plan, and gave cases G1 to G6. The
low-power part of release 1.3 (plan section 13) was reviewed from the
requirements and the plan, and gave cases L1 to L10. A reading of the
signed-off release 1.3 against the requirements gave case P1, which
applies to every release. Releases 1.4 and 1.4.1 (plan section 14) were
reviewed from the requirements and the plan alone, through the cases of
a clip and a clear in one cycle, an ``ERROR`` write while running, the
error status already high from a bank, a power-down with the flag set, a
spare flop's chain, hold repair from spares, ties and spares in scan
shift and in the power-down run, and the strip's spares, and gave cases
S1 to S18. The test section of release 1.4.1 (plan section 15) was
reviewed from the requirements and the plan alone, through a capture
across the ``clk`` to ``hclk`` crossing, the memory clock gates in
capture, the synchronizers' first stages, the clamps and the
power-state controller out of the chains, spare flops with D tied, macro
outputs in capture, the chains' inversion and a synchronous reset driven
from a scanned flop, and gave cases T1 to T12. The crossing, the
synchronizers, the inversion and the reset gave no finding. The
test-ready part of release 1.5 (plan section 16) was reviewed from the
requirements, the plan and the interface specification alone, through a
stray AHB-Lite write in mid-traffic, test mode set when ``pwr_req``
drops, hold at FF on a bypass path in ``capture``, a macro's clock gate in
capture, scan shift through the test-mode register, the spare groups'
reach with the added cells and setup at SS on the bank and firmware read
paths, and gave cases D1 to D16, which were settled in the plan, the
interface specification and the integration notes, and checked in runs
019 to 021. Its corrected test-mode entry (plan section 16.2) was
reviewed again from the requirements, plan section 16 and the interface
specification's power and reset sections alone, edge by edge through the
tester's entry with resets of 1, 2, 16 and 32 cycles, ``scan_en`` dropped
late, ``scan_en`` high in a functional reset, a strip reset, an engine
reset and a power cycle in test mode, the first shift and the entry
logic's own faults, and gave cases E1 to E16, checked in run 023. Every finding below was fixed in the plan or
the specification before the affected RTL was written, or, for L1 to
L10, before the part's release run, or, for P1, in the sign-off
configurations of run 013, or, for S1 to S18, in the plan before ECO 2's
layout and in the release runs 014 to 016, or, for T1 to T12, in the
plan, the pattern generator and run 017, or planned for a later release
(plan section 15.8) where the fix needs a change of design or protocol. The
last column names the testbench run (``+test=NAME``), check or flow run
that covers the case. The runs are described in the verification plan.

2. Findings
===========

The table below lists each finding with its failing case, severity, fix
and coverage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An instruction that pops an empty input FIFO stalls in X after P has
       already driven the next instruction's indices, so holding the PC
       drops the stalled instruction and runs the next one twice.
     - serious
     - Resource flags in the sequencing field are checked in P. While
       stalled, the firmware memory re-reads the P stage's PC, X takes an
       empty slot, and loop, pointer and mode state hold.
     - ``stream`` with input gaps and output stalls
   * - O2
     - A two-instruction loop reads and writes one bank on alternate
       cycles. A stall moves a read onto the write's macro and the read
       returns a wrong word.
     - serious
     - The read takes the macro, the write waits in a two-entry write
       buffer with forwarding, and only an overflow drops a write and sets
       a sticky flag.
     - ``bankconflict``, ``stream``
   * - O3
     - A control register added late between a profile macro and a distant
       unit shifts that unit by a cycle, and operands pair with the wrong
       instruction.
     - moderate
     - Control latency is fixed at two cycles with no spare register, and
       each profile macro stands beside its units.
     - routed timing of stage X at SS, +152.7 ps (runs 003)
   * - O4
     - With three lanes, 128-bit buses cannot feed six operands, and with
       one or three lanes a lone 32-bit result overwrites its neighbour in
       a 64-bit bank word.
     - moderate
     - Bus Y gives each lane its own slot, bus X broadcasts or feeds own
       slots. Banks are written in whole words packed by the write-back
       unit, and AHB halves are joined by the load port.
     - ``matmul`` and ``workload`` at ``MAC_LANES`` 1 and 2 beside the
       built 3, once (runs 003)
   * - E1
     - ``rst_n`` pulses for one core cycle during a pending AHB request. The
       engine forgets the request and the bus hangs.
     - serious
     - After its reset the engine answers a request that it finds pending
       with an error acknowledge, and the strip errors at once while its
       synchronized ``rst_n`` view is low.
     - ``reset_core``
   * - E2
     - ``hresetn`` drops the strip's request while the engine's
       acknowledge is high, and the first read after the reset takes the
       previous transfer's data.
     - serious
     - The strip raises a request only while its synchronized acknowledge
       reads 0, and that synchronizer resets to 1. Held address and data
       are not reset.
     - ``reset_fabric``
   * - E3
     - Cells that the flow inserts on always-on nets land in VDD_SW rows,
       and the strip loses ``hclk`` when the engine is off.
     - serious
     - Every cell on an always-on net is put in the strip's region after
       each step that inserts cells, and a check fails on a VDD_SW cell
       that drives always-on logic or a port.
     - floorplan check in CI, ``make powerdown`` on the final netlist with
       each cell's supply from the layout
   * - E4
     - The clamps assert on an ``hclk`` edge while the output stream moves
       every cycle, and the neighbour takes a corrupt beat.
     - serious
     - Power-down waits for the engine halted and its output empty, has
       the engine drop ``s_axis_tready`` and confirm, and only then
       clamps. Clamped values equal reset values.
     - ``power``
   * - E5
     - The isolation flip-flop in the strip's scan chain takes a 1 while
       shifting, clamps the engine's scan outputs and toggles ``pwr_ack``.
     - serious
     - The isolation enable, the engine reset request and ``pwr_ack`` stay
       out of the chains (extended by R5).
     - ``make scan_shift``
   * - E6
     - Two reciprocal instructions one cycle apart both pass the issue
       check.
     - moderate
     - The busy flag is set at issue, so starts in flight are counted.
     - ``units``
   * - B1
     - With no VDD_SW bump below y = 60 um, the south corners drop 2.8% to
       4.5% against 3%.
     - serious
     - VDD_SW and VSS straps cover at least 40% of M8 and M9, each bump
       feeds every strap crossing under its pad, and the drop is estimated
       at the floorplan.
     - early drop estimate, sign-off IR check (open, ``signoff/pending``)
   * - B2
     - M3 writing straight into a bank at the die's edge takes 960 to
       1,070 ps.
     - moderate
     - A W stage registers results at the lane and writes at the
       destination. The matrix product takes 39 cycles.
     - routed timing of stage W at SS, +102.4 ps (runs 003), ``matmul``
   * - B3
     - A stall decided in X needs about 850 ps of profile read, compare
       and fan-out.
     - moderate
     - The issue check moves to P and reads the firmware word.
     - routed timing of stage P at SS, +166.7 ps (runs 003)
   * - B4
     - The lane count chosen from a pre-repair cell estimate and fixed
       throughput goals disagree.
     - moderate
     - The count is taken after the first placement, and the goals are
       restated in proportion if it changes.
     - cell counts at the first placements (runs 001): three lanes
   * - B5
     - The sign-off utilisation_pct counts macros and reads far above 56%
       on a core sized by the plan's definition.
     - moderate
     - The plan's definition stands, and both figures are reported.
     - ``scripts/utilization.tcl``: 55.9% against the command's 67.7%
       (runs 005)
   * - R1
     - A one-instruction loop pops, multiplies and writes with a
       write-back delay of 4. A one-cycle input gap makes X take an empty
       slot while a delayed write-back is due, so the result is lost or
       two results go to one address.
     - serious
     - The delay lines move every cycle with a valid bit, and each entry
       carries the write address taken at issue.
     - ``stream`` with input gaps
   * - R2
     - An AHB access raised just before the clamps assert is never
       acknowledged, or a write that starts the engine completes after the
       halted check.
     - serious
     - In DRAIN the strip refuses new engine accesses and waits for the
       open handshake to finish. The engine refuses ``CTRL.start`` once
       quiesced, and confirms only while halted and empty.
     - ``power``
   * - R3
     - ``hresetn`` asserts the clamps at once while the engine streams, so
       stream pins change at an arbitrary point of the neighbour's clock.
     - serious
     - ``hresetn`` raises the engine reset first, and the clamps follow 8
       ``hclk`` cycles later, after the engine's outputs have reset to 0 on
       ``clk`` edges.
     - ``reset_fabric``
   * - R4
     - A buffered write retires over a newer direct write to the same
       word.
     - moderate
     - Writes to one macro complete in order. A new write queues behind a
       waiting entry, and a read forwards from the newest entry.
     - ``bankconflict``
   * - R5
     - Shifting through chain 8 loads the power-state controller's state
       flip-flops, and the next ``hclk`` edge clamps the engine.
     - serious
     - All of the power-state controller, its ``pwr_req`` synchronizer and
       the reset flip-flops that feed it are kept out of the chains, and
       scan runs with the engine awake.
     - ``make scan_shift``, chain check in CI
   * - R6
     - ``pwr_req`` falls while ``rst_n`` holds the engine in reset. The
       engine's quiesce synchronizer and its confirmation stay at their
       reset value 0, so the controller waits in QUIESCE and ``pwr_ack``
       stays high until ``rst_n`` rises.
     - serious
     - From revision 1.3 the quiesce synchronizer and the confirmation
       reset with the controller's engine reset request alone, so an
       engine in reset, halted and empty with ``s_axis_tready`` low,
       confirms (interface specification 9.1). An engine access open
       as ``rst_n`` falls is answered with ERROR in reset, so that the
       open crossing handshake of DRAIN finishes (section 10). Releases
       1.0 to 1.4.1 keep the fault, and their rule is ``rst_n`` high
       through a power-down (release notes, section 9.6).
     - ``power``: a power-down with ``rst_n`` held low ends in OFF, also
       with an engine read or write open as ``rst_n`` falls
   * - V1
     - Revision 1.1. Accumulating at shift 0 and reading out at shift 15
       in a word that enables no lane clips a written result with the
       flag at 0, while partial sums at shift 0 clip and set it although
       the written result fits.
     - serious
     - The flag keeps the M3 definition that the change asks for.
       Interface specification 11.1 states that every enabled M3 counts
       and gives the firmware rule that makes the flag stand for written
       results: the read-out word enables the lane, and every word of the
       accumulation carries the read-out's shift and round.
     - ``saturation``: clips of lanes whose enable bit is clear leave the
       flag at 0; model checks of read-out words that do not accumulate
   * - V2
     - "Enabled lane" meant the enable bit in one place and the enable
       bit with bit [0] in another, so a clearing word without bit [0]
       both does and does not write the accumulator.
     - moderate
     - The MAC table defines an enabled lane (its enable bit) and an
       accumulating lane (bit [0] as well). ``MACS`` counts accumulating
       lanes.
     - ``saturation``: a HALT word that enables lane 1 without
       accumulating clips in the drain
   * - V3
     - With MAC delay 3 the HALT's MAC word applies to an empty slot,
       which the MAC table said takes a word of zero, so the flag's value
       after the drain was ambiguous.
     - moderate
     - A slot takes a word of zero only when no valid entry leaves the
       delay line. Section 11.1 names the MAC words of the
       micro-instructions issued up to the HALT.
     - ``saturation``: the HALT word at MAC delay 3
   * - V4
     - A read racing the set was defined in ``clk`` cycles that no port
       shows, so a test cannot tell a racing read from a late one.
     - moderate
     - Section 7.1 states the sampled cycle of every engine register read
       and the synchronizer's latency. Tests judge the flag only in reads
       that start after ``STATUS.halted`` reads 1.
     - every case reads ``STATUS`` after each kernel; the race itself is
       not tested
   * - V5
     - ``rst_n`` reaching the engine in the cycle of a set, and the
       controller's engine reset, were not listed among the clears.
     - minor
     - Every engine reset clears the flag and wins over a set. The start
       clear is placed before cycle 0 of ``CYCLES``.
     - ``saturation`` ends with the flag set and an ``rst_n`` pulse;
       ``power`` reads 0 after the wake
   * - V6
     - The response to ``CTRL`` during the drain, and to a start just
       after a return from QUIESCE to ON, was not stated.
     - minor
     - Section 7.4 takes ``CTRL`` writes with OKAY wherever accesses are
       not refused, and 9.1 states that a start taken before the engine
       sees the quiesce request fall is ignored.
     - not tested; the testbench starts kernels only while halted and on
   * - V7
     - The plan said nothing of revision 1.1: its registers, their scan
       chains, the saturation test's timing or the ECO's sign-off.
     - minor
     - Plan section 11 gives the registers, the planned cells, the layout
       steps and the choice to keep the new registers off the chains.
     - ECO run record (runs 007)
   * - G1
     - The X stage (profile read, select, 10-bit pointer add) needs 90.7 ps
       at the new period, all from the logic after the SRAM. The planned
       fallback, clocking the profile macros earlier, had only 8 ps: their
       address paths keep 121 - 113 ps at the new period.
     - serious
     - Plan section 12.1 gives the X budget term by term and drops the
       fallback. Synthesis at the new period and SLVT repair are the
       means; a next-pointer register is the RTL change if the layout
       leaves X short.
     - grade run record (runs 009): X group slack at SS on the signed-off
       layout
   * - G2
     - A trial synthesis at the new period was already 19 ps short on the
       lane products with both planned means applied, and the lanes could
       use most of the SLVT share.
     - moderate
     - The lane groups are judged on the placed and routed layout, with
       the SLVT share counted there.
     - grade run record (runs 009): lane groups' slack and the SLVT check
   * - G3
     - Release 1.1 left 16.5 um2 to the top of the utilization band, not
       1% of the core, and the grade's faster mapping and extra hold
       repair would leave the band.
     - serious
     - Plan section 12.7 states the room and the synthesized area that
       the band allows. A layout over the band was taken back: hold
       buffers at scan inputs were its largest growth, and the chains are
       now ordered by clock arrival after the tree.
     - utilization check on the grade's final layout (runs 009)
   * - G4
     - The IR estimate scaled the worst drop by the total current, while
       the macros' charge rises by 6 to 9% and the logic's by 25%, so the
       worst node lies between 2.27% and 2.60%.
     - moderate
     - Plan section 12.6 gives the range, and only the macros' own grids
       may change. The sign-off analysis of the grade's layout decides.
     - sign-off ``ir`` on the grade's layout (runs 009)
   * - G5
     - Section 12.2 counted the SLVT share over logic cells, where section
       9.2 and the requirements count all cells.
     - minor
     - Section 12.2 counts as section 9.2 and the SLVT check do, every
       standard cell with taps and fill aside.
     - ``scripts/slvt_share.tcl`` on the grade's final layout
   * - G6
     - A 904.24 ps period is a 1,105.90 MHz clock; 1,105.92 MHz is
       904.2245 ps.
     - minor
     - The grade's constraints set 904.22 ps.
     - the grade's SDC views, read by the view check (runs 009)
   * - L1
     - The ``workload`` run whose power the target is set on is mostly
       loading over AHB-Lite with the engine idle, so the gating saves on
       idle cycles. Inside the kernel, with every lane and both banks busy,
       it saves only on the memories idle in the loop.
     - serious
     - The plan states where the saving comes from, keeps the target on
       the specification's run, and has the kernel window of the run
       analysed for both parts.
     - the kernel's power for releases 1.1 and 1.3 (runs 011, by a make
       target that ``make peak_survey`` replaced); since run 013 the
       sign-off power check over the peak window (P1)
   * - L2
     - A lower figure of the whole run could be read as a lower peak, and
       the drop is checked only at the whole run's power.
     - serious
     - The drop of the kernel window and of the whole matrix-product run
       is analysed for both parts on the same grid. The gating never adds
       an edge.
     - the kernel window's and the matrix-product run's drop (runs 011, by
       make targets that ``make peak_survey`` replaced); since run 013 the
       sign-off ``ir`` check over the peak window (P1)
   * - L3
     - The gate's place in the tree was stated loosely, and the 130 ps
       estimate of the enables' slack could not be derived.
     - moderate
     - The plan names where the gate takes the clock. Each enable's slack
       is measured at SS and FF, and the floorplan check holds each
       memory clock pin to a driver of its own within 15 um.
     - the enables' slack in the run record; the floorplan check's
       ``memory clocks`` line
   * - L4
     - A gate slower than the buffer it replaces clocks the memories
       later, which costs stage X its margin and moves hold at the memory
       inputs. Run 011a's figures did not add up.
     - moderate
     - Run 011b measured the macros 39 to 51 ps later than release 1.1,
       so the part feeds each gate one buffer ahead of the leaf (011c).
       The record gives each macro's clock arrival, slew and input hold at
       FF against release 1.1's.
     - sign-off timing at SS and FF; the macro table of the run record
   * - L5
     - Each gate holds a latch, so "no new state" was wrong, and no
       power-down run on the part's netlist was planned.
     - moderate
     - The plan says what the latch holds. The gate-level power-down and
       wake run uses the part's final netlist.
     - ``make lp_sims`` (power-down on the final netlist)
   * - L6
     - The ungated memory model drove its output unknown after a cycle
       without access, which caught a reader of a stale word. With the
       gate the output holds, and the gating check compares the clock
       with the gate's own enable.
     - moderate
     - The gating check forces each memory's output unknown on every
       cycle that does not follow an access.
     - ``make lp_gating``; it failed on an operand-table reader kept one
       cycle late, which the testbench alone passed
   * - L7
     - The saving exists only in the kit's macro model, which charges the
       clock pin on every edge.
     - moderate
     - The plan gives the break-even share (32% of the idle-edge charge)
       and marks the power figures as estimates.
     - the sign-off power check's note; plan section 13.4
   * - L8
     - The draft cited a one-instruction loop and called the issue path
       the latest in the block, against sections 4.3, 9.1 and 12.1.
     - minor
     - Both statements were removed. The kernel window's figures replace
       the first.
     - plan section 13
   * - L9
     - The run has 23,853 cycles, not 23,860, and 2.08% on VSS was
       release 1.0's figure too.
     - minor
     - Corrected in the plan.
     - plan section 13
   * - L10
     - Section 8 names ``ICGx1`` for clock gates, while the memory gates
       are sized up, and nothing kept the gate beside the pin.
     - minor
     - The plan says the memory gates are sized in the clock tree step,
       and the floorplan check holds the driver of each memory clock pin.
     - the floorplan check's ``memory clocks`` line; it failed on a
       memory buffer moved 38.5 um from its pin
   * - P1
     - The drop limit (3% at 1.25 times peak power, 2.4% at the peak) was
       judged at the whole ``workload`` run's power, which is mostly
       loading over AHB-Lite: its kernel is 244 of 23,853 cycles. The
       plan called the whole run channel estimation with every lane busy.
       Release 1.3 signed off at 1.30% on VDD_SW at 35.9 mW, while its
       kernel draws 71.5 mW at 2.27%; a change that raised the drop at
       the peak would still have signed off.
     - serious
     - Plan section 9.2 surveys every kernel of every run and names each
       release's peak window: the matrix product's kernel for releases
       1.0 to 1.2 (1.1% above the workload's), the workload's kernel for
       release 1.3. Every configuration analyses power and drop over its
       release's window, which ``make windows`` checks against the
       release's RTL and bench in ``make ci`` and ``make signoff``.
       Release 1.3's power goal is judged on the whole run by a second
       configuration of its layout.
     - sign-off ``power`` and ``ir`` over the peak window of each
       release (run 013); ``make windows``, which failed on a window
       moved by one cycle; ``make peak_survey`` (runs 013a to 013c)
   * - S1
     - A clip and a clearing ``ERROR`` write were not tied to one cycle,
       and a decode held for several cycles would clear a set made in
       the first.
     - serious
     - Plan 14.3 ties the rule to the ``clk`` cycle in which the load
       port applies the write, which it does in one cycle, and the cycle
       in which a lane's clip register is high. The set wins.
     - ``make saturation_clear``, 54 clears swept from 3 cycles before
       the set to 4 after; it failed on RTL in which the clear wins. The
       sign-off ``equiv`` check of the final netlist with revision 1.2's
       RTL (run 015)
   * - S2
     - The nearest free spare could be a strip spare on VDD_AON, which
       would compute from engine registers without a clamp.
     - serious
     - Only ``u_engine/spare_*`` cells are candidates for the patch
       (plan 14.3).
     - ``flow/eco2.tcl``'s candidate list; ``reports/eco2_spares.txt``
       lists 25 engine spares (run 015); the floorplan check's power
       intent line
   * - S3
     - A power-down with the flag set had no stated outcome.
     - serious
     - Interface specification 11.2 states it: the flag is lost,
       ``IRQ.error`` stays set in the strip through OFF and the wake,
       and ``irq`` stays high while ``IRQEN[1]`` is set.
     - ``+test=saturation``, case ``saturation_error``; the gate-level
       power-down run on release 1.4.1's final netlist, whose first
       power-down has the flag set and ``IRQ.error`` pending (run 015)
   * - S4
     - Whether the flag's register or its next value is ORed into
       ``error_q`` was open, and clearing the flag under a bank flag
       was not tested.
     - moderate
     - Plan 14.3: the register output, one cycle behind the flag, as
       for the bank flags. Tests clear bit 0 and then bit 2 under a set
       bank flag and reset over a set.
     - ``+test=saturation``, case ``saturation_error``; it failed on RTL
       without the flag in the error status and on RTL that XORs it
   * - S5
     - The patch rebuilds the write decode from load-port registers and
       could drop a qualifier; whether a set stops a kernel was open.
     - moderate
     - A set never stops a kernel (plan 14.3). The decode is the RTL's,
       proved by equivalence.
     - sign-off ``equiv`` and ``rtl`` on release 1.4.1; the clear while
       running in ``saturation_error``; ``make windows`` on release
       1.4.1's workload run
   * - S6
     - Held spare flops could miss the clock tree and hold repair at
       their scan inputs, and a fix of the power-state controller with
       a strip spare flop would put it on a chain.
     - moderate
     - Spare flops are not held (plan 14.1), so the tree balances them
       and repair reaches them. A controller fix takes a strip spare
       flop off chain 8 in metal.
     - sign-off ``slack`` in the shift mode at FF on release 1.4; the
       scan shift run through all 9 chains, spare flops included
   * - S7
     - Hold repair from spares had no estimate or fallback.
     - moderate
     - The stage measures the patch's paths at SS and FF and stops on a
       miss, since a repair command would add cells. A miss is mended by
       wiring a spare buffer or delay cell in; that is not scripted.
     - ``reports/final_summary.txt`` of ECO 2, patch hold +62.2 ps at FF
       (run 015); listed as a limitation in the release notes, section 9.5
   * - S8
     - Spares outside ``u_engine`` or ``u_aon`` would fall into the wrong
       domain of the power intent and the power-down run.
     - moderate
     - Spares are named under ``u_engine`` and ``u_aon`` (plan 14.1).
     - the floorplan check's power intent line; the power-down run on
       release 1.4
   * - S9
     - The spare flops are not in the RTL, and equivalence was not said
       to cover them.
     - moderate
     - Plan 14.1: D is a constant and QN feeds only the next scan input,
       so in functional mode they reach nothing that is compared.
     - sign-off ``equiv`` and ``rtl`` on releases 1.4 and 1.4.1
   * - S10
     - Antenna repair adds diodes, which a metal-only change forbids.
     - moderate
     - The stage adds no cell. The kit has no antenna rules, so neither
       the stage's antenna check nor the sign-off command's can find a
       violation, and none is judged.
     - no check; the sign-off ``antenna`` check reports "the kit has no
       antenna rules" (run 015)
   * - S11
     - The utilization margin with the spares was not shown.
     - moderate
     - Plan 14.1 states 55.3% for release 1.3 and about 55.7% planned.
     - ``make lps_check``: 56.1% (run 014)
   * - S12
     - ``nets_rerouted`` at most 160 had no basis.
     - minor
     - Derived again from the planned patch: 25 patch nets, 24 release
       nets, at most 25 tie nets, doubled: 150.
     - sign-off ``goals`` on release 1.4.1
   * - S13
     - Release 1.4.1's peak window was not named.
     - minor
     - Its workload run has the same cycles as release 1.4's, and its
       configuration names release 1.4's kernel window.
     - ``make windows`` on both configurations
   * - S14
     - The ECO's chains are checked with release 1.4's report.
     - minor
     - The floorplan check traces every chain of the ECO layout, and the
       scan shift runs them with release 1.4's report, which fails on
       any change of order.
     - ``make eco2_check`` chain lines equal to release 1.4's; ``make
       eco2_sims`` scan shift
   * - S15
     - One tie cell drives 29 inputs.
     - minor
     - A constant net; the sign-off command's fanout limit holds.
     - sign-off ``electrical`` on release 1.4
   * - S16
     - The strip's groups had no distance bound, and an engine group
       could be moved into the strip's rows.
     - minor
     - Every strip row point within 27 um of a strip group; engine
       groups are placed only above the strip.
     - the floorplan check's spares lines: 23.9 um and 26.8 um (run 014)
   * - S17
     - The requirements ask that every cell of the RTL serve the
       function.
     - minor
     - The spares are a layout feature for metal-only fixes. The RTL
       holds no spare, and every spare is listed by name in the plan.
     - plan section 14.1
   * - S18
     - The grid fix had no check.
     - minor
     - The grid step of release 1.4 reports no PDN-0110, which release
       1.3's reports twice.
     - ``build/lps/build/flow/pdn.log`` (run 014); the sign-off ``grid``
       and ``ir`` checks
   * - T1
     - The clamp enable stuck at its release value, and the controller's
       power-down path, are held by the test's constant ON state. Scan
       cannot see them, the March runs with the clamps released, and a
       power-down shows nothing because every clamped output is already
       0, so a part with floating outputs when off passes every step.
     - serious
     - Counted as uncovered in the out-of-chain group, with the count in
       the coverage report. A clamp pattern (chains loaded with ones on
       the clamped outputs, ``pwr_req`` dropped, every clamped port
       strobed at 0) is planned for a later release.
     - plan sections 15.1, 15.7 and 15.8; coverage report of run 017
   * - T2
     - ``engine_available`` samples the scanned ready synchronizer in every
       shift cycle, so it is not constant, and every fault that needs it
       known is lost.
     - minor
     - The generator proves each controller value and takes
       ``engine_available`` as unknown. Its value could be derived from
       the load, which is listed as open.
     - ``make atpg``: 20 of 21 values proven (run 017)
   * - T3
     - The classes had no precedence, ``scan_en`` faults were listed as
       blocked although the chain test fails on them, and a held input
       stuck at the other value was called untestable.
     - minor
     - Precedence DT, DI, UT_TIED, UT_UNUSED, UT_BLOCKED, UT_REDUNDANT,
       AU, AB, ND. ``scan_en`` faults are never UT. A held input stuck
       at its held value is UT_TIED, and at the other value AU.
     - plan section 15.1; ``make atpg_selftest`` expectations for
       ``pwr_req``
   * - T4
     - A memory clock gate's output stuck at 0 reaches only a macro, so it
       fell in UT_UNUSED and left the denominator, while the shadow's
       other side counted as AU.
     - moderate
     - UT_UNUSED only where no path reaches an observation point or a
       macro pin. Every shadow fault is AU and counts against test
       coverage.
     - plan section 15.1; coverage report of run 017 (shadow group)
   * - T5
     - A stuck-at on the engine's own path into or out of a macro needs a
       macro output in scan, and the March goes through the load port,
       so no step covers it.
     - moderate
     - Listed as the shadow group's uncovered faults. RAM-sequential
       patterns or a macro bypass are planned for a later release.
     - plan sections 15.2 and 15.8; coverage report of run 017
   * - T6
     - A memory clock gate's enable stuck at 1 clocks its macro in every
       cycle and changes only power.
     - minor
     - Stated as untested; it lies in the shadow group.
     - plan section 15.2
   * - T7
     - The spares that ECO 2 wired in keep their names, so a group drawn
       by name left the patch's faults out of the figures, and the spare
       flops' chain pins are not open.
     - moderate
     - The unused spares are read from the netlist: cells whose inputs
       are all still on a tie net, and the tie cells. Wired-in spares
       and the spare flops' pins other than D count with the design.
     - plan section 15.1; coverage report of run 017 (404 unused spares)
   * - T8
     - The bar named no figure, test coverage dropped blocked faults that
       are real defects, and a miss had no stated outcome.
     - moderate
     - The bar is test coverage of the design without unused spares. The
       report adds a figure that counts UT_BLOCKED as uncovered, lists the
       uncovered faults of each group with the step that would cover
       them, and a miss is recorded and planned for.
     - plan section 15.7; coverage report of run 017
   * - T9
     - Stuck-at patterns with a slow capture miss a delay defect on the
       accumulator loop, which has tens of picoseconds of slack.
     - moderate
     - Launch-on-capture transition patterns at the ``clk`` period are
       planned for a later release.
     - plan section 15.8
   * - T10
     - After scan every register holds fill bits, so the engine may be
       running when the March starts, and its accesses are refused.
     - moderate
     - Every test step starts with the power-up. The March program first
       reads ``PWR`` and ``STATUS`` to check that the engine is on and
       halted.
     - plan section 15.2; integration notes section 12.1; ``make
       memory_test``
   * - T11
     - With solid and checkerboard backgrounds, bits 0 and 2 of a word
       always hold equal values, so a coupling fault between them is
       missed.
     - minor
     - The claim is narrowed to neighbouring bits of opposite value. The
       further backgrounds are listed as open.
     - plan section 15.5; ``make memory_faults`` (bridged bits found by
       the checkerboard only)
   * - T12
     - Sections 15.7 and 15.8 were cited but empty or missing, the
       out-of-chain group differed from section 8's, and the test time
       left out the chain test and the March.
     - minor
     - Sections 15.7 and 15.8 written, the group aligned with section 8,
       and the test time counts the chain tests in N and gives the
       March's own time.
     - plan sections 15.1, 15.6 and 15.7

   * - D1
     - The test power-up held ``scan_en`` high until ``pwr_ack`` rose, so
       the engine woke without its resets, and ``pwr_ack`` depended on
       scan data.
     - major
     - ``scan_en`` is high only in the ``hclk`` cycle that releases
       ``hresetn``, and low for the wake, which resets the engine as in
       function.
     - plan sections 16.2 and 16.8; pattern simulation of run 021b (75
       power-up cycles, ``pwr_ack`` strobed); ``+test=test_mode``
   * - D2
     - The recovery arithmetic left out the bypass's own blocked and
       unknown faults and the memory clock gates, and used a bar of
       281,802 faults where run 017's counts give 281,806.
     - major
     - The counts are corrected, and release 1.5's figure is taken from
       its own fault list, not from run 017's.
     - plan sections 16.1 and 16.10; coverage report of run 021b
       (98.92%)
   * - D3
     - Hold is repaired on the ``func`` constraints, where test mode's
       case analysis holds the bypass paths off, so no flow step sees
       hold in ``capture``.
     - moderate
     - ``capture`` hold at FF is judged on the routed layout by the
       sign-off command, and a miss is repaired by the ECO stage.
     - sign-off of run 019d (``capture`` hold at FF +6.2 ps)
   * - D4
     - The spare groups hold few delay cells, so they cannot repair hold
       on the bypass paths without taking the base kept for function
       fixes.
     - moderate
     - No spare is used for the test logic. The reach of the groups is
       unchanged by the added cells, since the groups are placed before
       global placement.
     - floorplan check of run 019d (23.9 um and 26.8 um, 0 spares taken)
   * - D5
     - No AHB-Lite write can set test mode, but ``scan_en`` high at the
       edge that releases ``hresetn`` sets it, and no functional step
       reads ``PWR[7]``.
     - moderate
     - The integration notes require ``scan_en`` low from power-up on in
       function and boot firmware to read ``PWR[7]`` as 0. Writes of ones
       and zeros to every register word leave it clear.
     - integration notes section 13.1; ``+test=test_mode`` (stray writes
       with test mode off and on, ``scan_en`` high at edges 2 to 4)
   * - D6
     - A power-down in test mode with the engine running can wait in
       DRAIN, since every fetch returns the same bypassed word.
     - moderate
     - The engine is halted, by ``rst_n`` or ``CTRL.stop``, before a
       power-down in test mode. The test powers down after an engine
       reset and wakes with test mode still set.
     - integration notes section 13.1; ``+test=test_mode``
       (power-down in test mode)
   * - D7
     - No rule kept the scan swap from making ``test_mode_q`` a scan flop,
       which would lose the entry.
     - moderate
     - The swap skips the test-mode flops by name (``test_mode_q``, and
       ``entry_scan_q`` and ``entry_ready_q`` since run 023), and the
       generator proves them stable through shift and capture.
     - plan section 16.2; floorplan check of run 019d (0 registers off
       the chains beyond the listed set); coverage report of run 021b
       (non-scan flops proven stable)
   * - D8
     - Test mode is timed only at the 10 ns capture period, and the
       targets listed setup in ``func`` alone.
     - moderate
     - Test mode is defined only with both clocks at the scan rate, and
       setup is a target in every mode.
     - plan section 16.10; interface specification section 11.3;
       sign-off of run 019d (setup in every mode)
   * - D9
     - A fault seen only through a non-scan flop could be called
       redundant by the search, where section 15.1 calls it AU.
     - moderate
     - The search treats every unproven non-scan flop as an unknown
       source, and a fault whose only path runs through the controller is
       AU ("observed at the controller only"). The six redundant faults
       of the out-of-chain group stand on the search alone.
     - coverage report of run 021b; listed in the release notes
   * - D10
     - A sample of 50 cannot bound the redundant list within the bar's
       margin.
     - moderate
     - The sample is drawn larger, with a fixed seed, and a fault not
       proven counts as not detected.
     - run 020
   * - D11
     - The memory clock gates stay uncovered and were counted as
       recovered.
     - minor
     - Their faults stay in the shadow group (48 clock faults of run
       021b) and are listed with their step.
     - coverage report of run 021b
   * - D12
     - The read-path table came from ideal clocks and left out the
       firmware's clock gate enable.
     - minor
     - The table gives each macro's worst read and input path with
       propagated clocks on releases 1.4.1 and 1.5.
     - plan section 16.3; ``make macro_slack`` in run 019d
   * - D13
     - The cost figures named no run and no basis.
     - minor
     - Cells, area and power name their runs.
     - plan sections 16.3 and 16.7; run 019d
   * - D14
     - "Hold is repaired in ``func`` only" did not say that the scan
       inputs' hold checks stand in ``func``.
     - minor
     - Stated: the flops' scan-input checks are not conditioned on
       ``scan_en``, so ``func`` repair covers them.
     - plan section 16.3
   * - D15
     - The entry, exit and reset statements were incomplete.
     - minor
     - Leaving test mode needs ``scan_en`` low at the release edge, and
       the reset table names test mode.
     - plan section 16.2; interface specification section 10;
       ``+test=test_mode`` (exit by strip reset)
   * - D16
     - The crossing check sees no crossing on ``test_mode_q`` only
       because case analysis holds it, and the domain of the feed
       buffers was not given.
     - minor
     - The written reason stands in the plan. Repair's buffers on the
       feed net stand in engine rows on VDD_SW, and the power intent
       check counts them.
     - plan section 16.2; sign-off of run 019d (crossings, 12 of 12);
       floorplan check (0 cells in rows of another supply)
   * - E1
     - The tester's entry with strip resets of 1, 2, 16 and 32 ``hclk``
       cycles, worked edge by edge: every scan flop of the strip takes
       its reset value at the last reset edge with ``scan_en`` low, and a
       one-cycle reset cannot enter test mode.
     - none, holds
     - None needed.
     - ``+test=test_mode`` (entries by 16-cycle and 2-cycle resets, a
       one-cycle reset with the request); pattern simulation of run 023
       (32-cycle power-up)
   * - E2
     - The engine's flops would shift through their whole reset if the
       controller could wake while ``hresetn`` is low, and neither the
       plan nor section 9.1 said that it cannot.
     - serious
     - Stated: the controller stays in RESET while ``hresetn`` is low, and
       the tester holds ``rst_n`` and ``pwr_req`` low through the reset.
     - plan section 16.2; interface specification section 9.1; pattern
       simulation of run 023
   * - E3
     - "Meets the rule by construction for every reset length" overstated
       the choice: the rule holds because the tester's sequence holds
       ``scan_en`` low at the last two edges.
     - minor
     - Reworded: test mode is set only where the tester's sequence met
       the rule.
     - plan section 16.2
   * - E4
     - ``scan_en`` dropped one cycle late, or high at the release edge,
       leaves test mode off but the strip's flops shifted, so ``PWR[7]``
       cannot be read to tell the cause.
     - minor
     - The wrong sequences are listed with what they leave, and both end
       with test mode off, which fails every bypass pattern.
     - plan section 16.2; integration notes section 13.1;
       ``+test=test_mode`` (late drop, ``scan_en`` high at the release)
   * - E5
     - One ``scan_en`` pulse at the last-but-one edge of a functional
       strip reset enters test mode.
     - minor
     - The chip must hold ``scan_en`` low, free of glitches, outside scan
       test. The design is unchanged.
     - plan section 16.2; integration notes section 13.1; no test
   * - E6
     - A strip reset in test mode clears it at its first edge while the
       engine still runs, before the clamps assert.
     - minor
     - As in the first form of revision 1.3. The engine is reset and
       clamped by the same strip reset, and the access in the first
       cycle after it is answered as in revision 1.2.
     - ``+test=test_mode`` (exits from OFF); entry and exit with the
       engine on are not tested
   * - E7
     - ``rst_n`` in test mode and in the tester's power-up.
     - none, holds
     - The power-up holds ``rst_n`` low with ``hresetn``, and ``rst_n``
       does not reach the three flops.
     - ``+test=test_mode`` (engine reset alone)
   * - E8
     - A power-down in test mode can wait in DRAIN if the engine does not
       halt.
     - minor
     - As specified: the engine must be halted before ``pwr_req`` falls
       in test mode.
     - interface specification section 11.3; ``+test=test_mode``
       (power-down and wake)
   * - E9
     - The end of the wake before the first shift was not given as a
       count or with the test clocks.
     - minor
     - The power-up table gives ``pwr_ack`` and 16 more cycles, with both
       clocks at 10 ns.
     - integration notes section 13.2; pattern simulation of run 023
   * - E10
     - The entry logic's faults are not detected by any pattern. Faults
       that stop the entry fail every bypass pattern, and faults that
       set test mode in function show as bypass data in the March test
       with test mode off.
     - minor
     - Listed. A fault that keeps test mode through a strip reset is
       seen only if the March test follows the scan test without a power
       cycle.
     - generator report of run 023 (the three flops proven); March test
       of run 023
   * - E11
     - Faults masked only by the held test mode may be counted as
       redundant.
     - minor
     - Release 1.5's coverage is taken from its own fault list, and the
       classes are reported by group.
     - coverage report of run 023
   * - E12
     - The three flops must be plain flip-flops, or ``scan_en`` reaches
       their state directly.
     - serious
     - The layout leaves them out of the scan swap and the chains.
     - chain check of ``make dft_check``; netlist of run 023b
       (``DFFHQNx1``)
   * - E13
     - The entry flops' power-on state and unknown values at the start of
       a four-state simulation.
     - none, holds
     - ``entry_ready_q`` is cleared at the second reset edge, and the
       power-up reset is at least 16 cycles.
     - four-state reset simulation of ``make dft_sims``
   * - E14
     - The entry flops' paths are timed in no mode, and a scan enable pin
       that sees ``scan_en`` fall late would shift at the last reset edge.
     - minor
     - The fall before the last reset edge is the tester's fall before a
       capture, whose setup at every scan enable pin the ``capture`` mode
       times. An entry flop that sees it late leaves test mode off.
     - plan section 16.2; sign-off timing of ``capture``
   * - E15
     - ``hresetn`` skew at the release edge.
     - none, holds
     - A late release at the entry flops leaves test mode off.
     - none needed
   * - E16
     - No port is added, and no AHB-Lite write or functional sequence
       with ``scan_en`` low sets test mode.
     - none, holds
     - None needed.
     - ``+test=test_mode`` (stray writes, power-up with ``scan_en``
       low, late ``scan_en`` with ``hresetn`` high)
