.. ============================================================================
.. verification.rst  Top-level bench runs and their checks
.. ============================================================================

===============================
Yaqui-BPE Verification Plan
===============================

1. Bench
========

The top-level bench ``yaqui_bpe_tb`` holds one instance of ``yaqui_bpe``,
named ``dut``, at its default parameters. It drives ``clk`` at the period
given by ``+period_ns`` (1.01725 ns when absent) and ``hclk`` at 2.5 ns.
The first ``hclk`` edge comes 0.377 ns after time zero, so that the two
clocks seldom share an edge. ``scan_en`` and ``scan_in`` stay at 0.

The bench is built with Verilator (``--binary --timing``) and with the
four-state simulator from the files that ``design.json`` lists, the kit
cell and memory models in ``rtl/models``, and ``tb/yaqui_bpe_tb.sv``. It
runs from the project root and reads its stimulus and expected results
from ``tests/cases``, which the reference model generates. A run selects
its test with ``+test=NAME``.

A run that passes prints ``BENCH PASS`` as its last line. A failed check
prints ``BENCH FAIL`` with the reason, the test and the simulation time,
raises an error and ends the run. A watchdog fails any run after 2 ms of
simulated time.

1.1 Components
--------------

The bench is built from the components below. The AHB master, the access
checker and the case interpreter each run as a single process that the
tests hand work to.

===================  =======================================================
Component            Function
===================  =======================================================
AHB master           Drives address and control at the falling edge of
                     ``hclk`` and samples the slave at the rising edge.
                     Runs single transfers or up to 16 back to back,
                     counts wait states, and checks the two-cycle ERROR
                     form. A transfer with more than 2,000 wait states
                     fails as a hang. A transfer in progress is dropped
                     when ``hresetn`` falls.
Interconnect         ``hready`` follows ``hreadyout`` while the design owns
                     the data phase, and is 1 otherwise.
Input source         Sends the queued input beats on ``s_axis``, with
                     random gaps, one-cycle gaps, or one long pause at a
                     chosen beat. ``s_axis_tdata`` carries noise while
                     ``s_axis_tvalid`` is low.
Output sink          Drives ``m_axis_tready`` with random stalls or one
                     long pause, and compares each beat taken with the
                     expected queue, in order.
Case interpreter     Executes a case file command by command.
===================  =======================================================

1.2 Case commands
-----------------

Each case file is a list of 32-bit words that form commands. The bench
acts on each command as the table below gives.

=============  ============================================================
Command        Bench action
=============  ============================================================
``END``        Fails if an expected output beat has not arrived, or if
               the case checked nothing, and ends the case.
``WRITE``      AHB write, OKAY expected.
``READ``       AHB read, OKAY expected, data compared under the mask.
``WRITE_ERR``  AHB write, ERROR expected.
``READ_ERR``   AHB read, ERROR expected.
``IN_BEAT``    Appends a beat to the input queue.
``OUT_BEAT``   Appends a beat to the expected output queue.
``RUN``        Queues every beat listed before the next ``RUN`` or
               ``END``, writes ``CTRL.start`` and polls ``STATUS`` until
               the engine is halted and every expected beat has arrived.
               Fails after the timeout given, in ``hclk`` cycles.
``FIGURE``     Prints ``FIGURE matmul_cycles`` (``LAST_WRITE`` + 1) or
               ``FIGURE cmacs_per_cycle`` (``MACS`` over the span from
               ``FIRST_MAC`` to ``LAST_MAC``).
``WAIT``       Waits the given number of ``hclk`` cycles.
``MARK``       No action in the present runs.
=============  ============================================================

The reference model computes the schedule without stalls. Where a run
injects input gaps or output stalls, a read of ``CYCLES``, ``FIRST_MAC``,
``LAST_MAC`` or ``LAST_WRITE`` must give at least the model's value, since
stalls can only delay issue. Every other read must match exactly.

From revision 1.1 on, every case reads ``STATUS`` after each kernel with
``STATUS.saturated`` (bit 9) included, and compares it with the model.
Release 1.0's cases leave the bit out. The ``stream`` and ``units`` cases
hold kernels whose lanes clip, so they expect the flag set.

1.3 Power-up
------------

Every run powers up in the same way. ``hresetn`` and ``rst_n`` are held
low for 20 ``hclk`` cycles with ``clk`` running. ``rst_n`` is released,
then ``hresetn``. The bench reads ``ID``, waits for the OFF state, and
checks that ``PWR`` shows the clamps and the engine reset request, that
``IRQEN`` is 0 and that ``pwr_ack`` is low. It then raises ``pwr_req``,
waits for ``pwr_ack``, and checks that ``PWR`` shows ON with the engine
ready and that ``STATUS`` reads halted with both FIFOs empty and every
other bit 0.

2. Runs
=======

The sign-off list holds the runs below, each with ``+period_ns`` added:
eleven in release 1.0, and ``saturation`` as the twelfth from revision
1.1 on. Runs whose case is not named use their own test name as the case.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - Case ``workload``, with no gaps or stalls.
     - Every result word against the model. Prints
       ``FIGURE cmacs_per_cycle``.
   * - ``matmul``
     - Case ``matmul``, with no gaps or stalls.
     - Every result word against the model. Prints
       ``FIGURE matmul_cycles``.
   * - ``ahb``
     - Engine accesses before wake, case ``ahb``, then directed
       transfers. Byte, halfword and doubleword sizes, unaligned and
       unmapped addresses, IDLE and BUSY transfers, back-to-back
       sequences on the strip and across the crossing, and a kernel that
       loops 4,096 times while memories and registers are accessed.
     - Engine accesses while off end in ERROR with no wait state. Wrong
       sizes and addresses end in the two-cycle ERROR. IDLE and BUSY end
       in OKAY with no wait state. Back-to-back reads return the data just
       written. While the engine runs, every memory access and every
       register write except ``CTRL`` and ``ERROR`` is refused.
       ``CTRL.stop`` halts the engine, ``CYCLES`` holds, ``IRQ.halted``
       sets, and ``irq`` follows ``IRQEN`` and the clear.
   * - ``stream``
     - Case ``stream`` with 25% random input gaps, a one-cycle gap before
       every seventh beat, a 120-cycle input pause a third of the way in,
       30% random output stalls and a 120-cycle output pause half way.
     - Every output beat in order, none lost or repeated. Every result
       word. The case must load a ``MODE`` with a write-back delay above
       0, and at least four one-cycle gaps must occur.
   * - ``bankconflict``
     - Case ``bankconflict``: cycle-by-cycle write-buffer plans and random
       cycles on both banks, then a read of every register array word in
       the cycle in which it is written.
     - Every written word, the dropped-write flags and the ``ERROR``
       register against the model. The array reads must return the old
       word (interface specification 6.2). That part breaks the
       stall-free rules on purpose, so its expected words are computed
       from section 6.2 rather than by the model.
   * - ``units``
     - Case ``units``: the special units, CORDIC starts with gaps and with
       saturation, lane results at every shift with and without rounding,
       and the address generators' decrement, stride and base updates.
       Between CORDIC starts, MAC traffic carries other words in slot 0
       of buses X and Y for up to 23 cycles.
     - Every result of the CORDIC, reciprocal and compare-select units,
       every lane result and every generator register. A CORDIC result
       written back 20 cycles after its first write-back cycle, behind
       that traffic, still holds the result of its own start.
   * - ``loops``
     - Case ``loops``, including a loop that crosses firmware word 255 to
       256, a start at word 300 and a halt in word 511.
     - Every result word against the model.
   * - ``modes``
     - Case ``modes``.
     - Every result word against the model.
   * - ``saturation`` (1.1)
     - Case ``saturation``: seven kernels that set ``STATUS.saturated``
       and leave it clear in turn, then an ``rst_n`` pulse. A kernel that
       sets the flag clips one part of one lane by one step. A kernel that
       leaves it clear holds every lane and part at exactly 32767 or
       -32768, at shift 0, 1 and 15 with and without rounding, or clips
       lanes whose enable bit is clear.
     - ``STATUS`` after every kernel and every lane result written. The
       setting kernels cover I and Q, both signs and every lane, a later
       in-range slot of the clipped lane, and a ``HALT`` word that clips in
       the drain at MAC delay 3. The clearing kernels cover every ordered
       pair of clipped and enabled lanes, on I and on Q. Each follows a
       setting kernel, so every start must clear the flag. The last kernel
       leaves it set, and it must read 0 after the pulse.
   * - ``reset_core``
     - Case ``stream_copy`` with 10% gaps and stalls. A one-cycle
       ``rst_n`` pulse lands while an engine read waits, with a second read
       queued behind it, then a third read follows. After a full run, an
       ``rst_n`` pulse of more than 60 ``clk`` cycles lands with the
       source still offering beats. Last, case ``cordic_starts`` starts
       the CORDIC in each of 4,096 cycles, and a one-cycle ``rst_n`` pulse
       lands while a start is in every pipeline stage.
     - Every read ends in OKAY or ERROR. A ``START_PC`` read that ends in
       OKAY returns the loaded value or 0. The stream ports close after
       the short pulse. During the long pulse ``ID`` reads correctly,
       ``PWR`` shows the engine not ready, and engine accesses end in
       ERROR with no wait state. After each pulse ``STATUS``, ``CYCLES``
       and ``ERROR`` read their reset values, and a full run of the case
       matches the model. The first write-back of ``cordic_starts`` reads
       the CORDIC result before any start, and must give 0, so no start
       may survive the pulse in the pipeline.
   * - ``reset_fabric``
     - Case ``stream_copy`` with the output streaming. ``hresetn`` falls
       for 16 cycles while an engine read of ``CYCLES`` waits, in the
       second, third and fourth wait state before the read's last. It
       falls for 2 cycles half way through the read, and for 16 cycles once
       more with a read of ``ID`` as the first transfer after it. The
       first transfer is otherwise an engine read of ``START_PC``, in the
       first cycle after ``hresetn`` rises.
     - The first read ends in ERROR, or in OKAY with the loaded
       ``START_PC`` or 0, never with the previous transfer's data.
       ``PWR`` shows RESET, OFF or WAKE with the engine reset requested,
       and the clamps set outside RESET. ``IRQEN`` reads 0. Engine
       accesses end in ERROR with no wait state. The stream outputs are 0.
       ``pwr_ack`` falls and rises again. The engine registers read their
       reset values, and a final full run matches the model.
   * - ``power``
     - Case ``stream_copy`` with the output held. ``pwr_req`` falls at
       eight offsets around the start of an engine read and returns while
       the controller is in DRAIN. Then ``pwr_req`` falls for good, the
       output drains with 30% stalls, the engine stays off for more than
       40 ``hclk`` cycles, and wakes.
     - Each read ends in OKAY or ERROR. DRAIN refuses engine accesses at
       once, the return goes to ON, and ``pwr_ack`` never falls. No output
       beat is lost, repeated or corrupted, and all have arrived when the
       clamps assert and when ``pwr_ack`` falls. While off, engine
       accesses end in ERROR with no wait state. From the fall of
       ``pwr_ack`` until 16 ``hclk`` cycles into the wake, the clamped
       outputs hold 0 (see Monitors). After wake the engine registers read
       their reset values and a full run matches the model.

3. Monitors
===========

The monitors below run in every test once ``hresetn`` has first been
released.

=========================  ==================================================
Monitor                    Failure
=========================  ==================================================
Unknown values             An X or Z on ``irq``, ``hreadyout``, ``hresp`` or
                           ``pwr_ack`` at an ``hclk`` edge, on
                           ``m_axis_tvalid``, ``s_axis_tready`` or
                           ``pwr_ack`` at a ``clk`` edge, on the output beat
                           while ``m_axis_tvalid`` is high, or on ``hrdata``
                           where a read ends in OKAY.
Idle slave                 ``hreadyout`` low or ``hresp`` high outside a data
                           phase of the design.
Stream pin timing          Any change of ``s_axis_tready``, ``m_axis_tvalid``,
                           ``m_axis_tlast`` or ``m_axis_tdata`` at a time
                           other than a rising edge of ``clk``.
Output hold                An offered beat withdrawn or changed before it is
                           taken, outside the reset windows that the tests
                           open.
Core reset window          ``s_axis_tready`` or ``m_axis_tvalid`` high at a
                           ``clk`` edge when ``rst_n`` was low at the three
                           edges from the second to the fourth before it.
Clamped outputs            Any stream output or ``scan_out`` not 0, or
                           ``pwr_ack`` high, in the power test from the fall
                           of ``pwr_ack`` until 16 ``hclk`` cycles after
                           ``pwr_req`` rises for the wake. The clamps cannot
                           release earlier, because WAKE lasts 16 cycles and
                           starts behind the ``pwr_req`` synchronizer.
=========================  ==================================================

4. Review coverage
==================

The table below maps the findings of the Yaqui-BPE Plan Review Results,
section 2, to the runs that cover them.

=========  ==================  ===============================================
Finding    Run                 Coverage
=========  ==================  ===============================================
O1         ``stream``          Pops meet an empty input FIFO at random gaps
                               and during the input pause, and every beat and
                               result is checked.
O2         ``bankconflict``,   The case's alternating bank reads and writes,
           ``stream``          and the same kernel shapes under stalls.
O4         ``matmul``,         Run at the built three lanes. At one lane the
           ``workload``        same runs pass ``+lanes=1``, which selects the
                               one-lane case files, on a build with
                               ``MAC_LANES`` set to 1. That build needs its own
                               instance and is run once, outside the sign-off
                               list.
E1         ``reset_core``      One-cycle ``rst_n`` pulse under a pending engine
                               read, and a second read queued behind it.
E2         ``reset_fabric``    ``hresetn`` in the last wait states of an
                               engine read, then an engine read in the first
                               cycle after the reset.
E4         ``power``           Power-down with the stream in flight, checked
                               beat by beat and by the stream pin timing
                               monitor.
E6         ``units``           Reciprocal starts as the case places them.
R1         ``stream``          One-cycle input gaps, with a case whose
                               firmware sets a write-back delay above 0.
R2         ``power``           ``pwr_req`` falls at eight offsets around the
                               start of an engine access.
R3         ``reset_fabric``    ``hresetn`` falls while the output streams, and
                               the stream pin timing monitor checks every
                               change.
R4         ``bankconflict``    The case's buffered writes to one macro,
                               read back against the model.
R5         none                Scan shifting and the clamps are checked by a
                               separate shift simulation, not by this bench.
=========  ==================  ===============================================

5. Gate-Level Simulations
=========================

Four simulations of the project's own run on the RTL or on netlists of the
flow, each from ``make``. They end on one result line and fail on any miss,
on a missing netlist or report, and on a line that they cannot parse.

======================  =========================  ==============================================
Target                  Netlist                    Check
======================  =========================  ==============================================
``make scan_shift``     stitched, ``stitch.v``     with the engine awake and scan_en high at 100
                                                   MHz, a 0011 pattern and a random pattern pass
                                                   each of the nine chains after exactly its length
                                                   and with its inversion, while ``pwr_ack`` stays
                                                   high and no clamp asserts, and every clock gate
                                                   of the netlist passes every clock edge
``make xcheck``         RTL and ``synth.v``        from an all-unknown start, every output port is
                                                   known from the twelfth ``hclk`` cycle of reset on,
                                                   through idle and register traffic
``make powerdown``      ``synth.v``, or the final  a copy kernel runs, the engine powers down, every
                        netlist with its DEF       switched-supply cell's output is forced unknown,
                                                   every port and strip input stays known and engine
                                                   accesses get ERROR, then the engine wakes, the
                                                   kernel is reloaded and its output matches again
``make powerdown_rtl``  RTL                        the same sequence, with every output port of
                                                   ``u_engine`` forced unknown while the engine is
                                                   off, and every signal of ``u_aon`` except the
                                                   clamps' engine side checked as well as the ports
======================  =========================  ==============================================

Each was seen to fail on a spoiled input: a bypassed scan flop, an output
cut from its flop, a clamp replaced by a buffer, a strip buffer moved into
VDD_SW rows in the DEF, and, in the RTL power-down run, one bit of the
crossing clamp held open (read data bit 30). The scan shift run lists the
clock gates from the netlist and fails when a gate's clock output misses
an edge or goes unknown while ``scan_en`` is high. It failed on a copy of
release 1.0's netlist with one register-file gate's SE tied low, and on
a copy of the low-power part's placed netlist with one memory gate's SE
tied low, where every chain still passed.

For release 1.1, ``make eco1_sims`` runs the same four in the patched copy
on the ECO's final netlist and DEF, with the release's chain report, since
the new registers are on no chain. Its power-down run also checks
``STATUS.saturated`` by name: unknown while the engine is off, and 0 in
the ``STATUS`` read after the wake. ``make eco1_function``, part of
``make ci``, runs the patched model's checks, compares the patched cases
with their generator, and runs the sign-off command's function checks on
the patched RTL and testbench.

Release 1.2 has revision 1.1's function, so its testbench, cases and
patched model are release 1.1's, and its sign-off run repeats the
function checks under the grade's configuration. ``make fast_sims`` runs
the four simulations in the grade's copy on its final netlist and DEF,
with the grade's own chain report, in which every scan flop is on a
chain. ``make fast_ci``, part of ``make ci``, synthesizes the grade and
places it through stitching, with the copy's equivalence check, early
sign-off run, mode checks and floorplan, utilization and SLVT checks.

Release 1.3 has revision 1.1's function, so its testbench, cases and
model are release 1.1's, and its sign-off run repeats the function checks
under the part's configuration. Its memories' clocks are gated, which
``make lp_gating`` checks on the part's RTL. It runs the testbench's
``workload``, ``matmul``, ``ahb``, ``bankconflict``, ``loops`` and
``power`` runs with a monitor beside the testbench, which counts each
memory's clock edges against the cycles on which its ``ce`` is high and
fails on a missed or an extra edge. The monitor also forces each memory's
read data unknown on every cycle that does not follow an access, as the
ungated memory model did, so a reader that uses a held word fails the
testbench. A run passes only on both ``BENCH PASS`` and ``GATING PASS``.
The check failed on gates held on (every run, extra edges), on the
64x21 gates held off (every run, missed edges and testbench failures), and
on a copy whose operand-table reader used the table word one cycle late,
which the testbench alone passed (three runs, unknown read data).
``make lp_sims`` runs the four simulations in the part's copy on its final
netlist and DEF. ``make lp_function`` and ``make lp_ci``, part of ``make
ci``, run the gating check, the model and cases, the sign-off command's
function checks on the part's RTL, and the part's flow through stitching.

Every release's sign-off configuration analyses power and static drop
over its peak window (plan, section 9.2), which it states as times
because the testbench prints none. ``make windows``, part of ``make ci``
and ``make signoff``, runs the configuration's bench run in the copy that
builds the release (its own RTL, testbench and ``clk`` period) with a
probe beside the testbench that prints each rise and fall of the
sequencer's ``running`` flag, and fails unless the stated window is one
of the run's kernels to the picosecond. It failed on release 1.3's
window moved by one cycle, and on a configuration without a window.
``make peak_survey`` runs the sign-off command's power and drop analysis
over every kernel of every bench run of releases 1.1 and 1.3, a kernel
that repeats an earlier one of its run aside (runs 013a to 013c). It is
not part of ``make ci`` or ``make signoff``: it runs 70 analyses, and
run 013a's 64 took 1 h 59 min on the project's machine beside other runs.

6. Limits
=========

Verilator simulates two states, so the unknown-value monitor acts only in
the four-state simulator.

The bench sees only the ports. It aims the resets at the crossing's
acknowledge by counting wait states, and it cannot confirm that an issue
stall met a delayed write-back in the ``stream`` run. It can confirm only
that the case sets such a delay and that one-cycle gaps reached the port.

The bench forces no net inside the design. The sign-off command refuses
a bench that names anything below ``dut``, and its mutant and gate-level
runs simulate a flattened design in which the engine's output nets do not
keep their RTL names. In the ``power`` run the RTL engine therefore drives
its reset values into the clamps while it is off. The strip samples the
crossing's read data and error only with the acknowledge, so a clamp that
stays open on one of those bits changes no port. The sign-off command's
mutant check cannot see such a clamp, and the mutant that holds the enable
of the crossing clamp's bit 30 at 1 survives it.

The power-down simulation covers the clamps instead. Its RTL run forces
every output port of ``u_engine`` unknown by its hierarchical name while
the engine is off, and fails when any signal of ``u_aon`` other than the
clamps' engine side goes unknown. The engine's own state is not forced in
that run, so the check that every engine flop has lost its value applies
to the netlist runs only. The forced and watched names are read from the
RTL port lists and instance connections, and the run fails when an engine
output does not enter the strip. A netlist is flattened and its port nets
are renamed, so the netlist run forces the output of every switched-supply
cell instead and checks every input of an always-on cell. It takes the
switched cells from the netlist (the cells under ``u_engine``) or from the
DEF (the cells whose supply pin is on VDD_SW).

Under injected stalls the four cycle counters are checked as lower bounds,
not exactly. The runs without stalls check them exactly.

At one and two lanes, ``+lanes=N`` selects the case ``saturation_lN``, in
which the clips of lanes that the build does not have must leave the flag
clear. Like the other cases for fewer lanes, it needs its own build.

The flag reads 0 after every wake. In revision 1.1 no run sets it before
a power-down, so its loss while the engine is off is checked from
revision 1.2 on only (section 7). The flag is the OR of
both parts of every enabled lane, so a swap of I and Q within a lane cannot
change it.

The random gaps and stalls come from a fixed seed, which ``+seed=N``
changes. The sign-off list runs one seed.

The gating check judges each memory's clock against the wrapper's own
``ce``, the signal that is also the gate's enable, so it checks the gate
and not the choice of ``ce``. A wrong ``ce`` shows in the testbench, and a
reader of a held output shows through the forced unknowns. The testbench
holds ``scan_en`` low, so the gates' test enables are exercised only by
the gate-level scan shift run. The memories see unknown clock edges for
the three cycles before the engine's reset takes hold, as the ungated
memories did, and the check does not judge those cycles.

7. Revision 1.2 and Release 1.4
===============================

Revision 1.2's tests are a patch (``eco/eco2/tests.patch``) on revision
1.1's bench, applied in the copy under ``build/eco2``. The sign-off list
already holds twelve runs, the most that ``design.json`` takes, so the
``saturation`` run continues after its core reset with the case
``saturation_error``, which the reference model writes with every
expected read. The bench gains four case commands: a start, a wait for
``STATUS.halted``, a check of the ``irq`` pin and a core reset. The table
below lists what the case does.

==========================  ==================================================
Step                        Check
==========================  ==================================================
Power-up, ``scan_en`` low   ``PWR[7]`` reads 0 before and after the wake;
                            writes of ones and of zeros to every strip and
                            engine register word among memory traffic leave
                            it 0; probe words written to all 12 macros read
                            back as written
Entry                       a 16-cycle strip reset with ``scan_en`` high at
                            edges 1 to 15, and later a 2-cycle reset with
                            ``scan_en`` high at edge 1, each with ``scan_en``
                            low at the last reset edge and the release: the
                            first transfer, in the cycle after the release,
                            reads ``PWR[7]`` at 1, then ``ID``, ``PWR``,
                            ``IRQ`` and ``IRQEN`` read their reset values and
                            ``irq`` is low, and the wake in test mode
                            completes
Bypass                      two reads of one firmware or profile macro with
                            the same ``hwdata`` differ by the XOR of their
                            macro addresses in the low bits alone; every half
                            of every bank word reads 0
Stray writes                writes of ones and zeros to every register word
                            in test mode leave ``PWR[7]`` at 1 and the bypass
                            unchanged
Engine reset                ``rst_n`` low leaves ``PWR[7]`` at 1, the engine
                            resets, and the bypass holds after it
Power-down                  a power-down in test mode keeps ``PWR[7]`` at 1
                            while off, through a loop of the strip chain,
                            and the bypass holds after the wake
Exit                        a strip reset with ``scan_en`` low clears
                            ``PWR[7]``, the first transfer after it and the
                            strip registers read their reset values, and the
                            probe words read back as written
Late ``scan_en``            ``scan_en`` high with ``hresetn`` high, from the
                            second edge after a release and while the engine
                            is off, leaves ``PWR[7]`` at 0 and ``IRQEN`` as
                            written
Wrong sequences             a one-cycle reset with the request, ``scan_en``
                            dropped one cycle late, ``scan_en`` high at the
                            release edge, and ``scan_en`` dropped early each
                            leave ``PWR[7]`` at 0
==========================  ==================================================

On the stitched netlist every scan flop shifts at an edge with
``scan_en`` high, so AHB-Lite is not defined after such an edge. Wherever
the test holds ``scan_en`` high with ``hresetn`` high, or through the end
of a reset, the engine is off and the bench loops the strip chain
(``scan_out[8]`` back to ``scan_in[8]``). It records ``scan_out[8]`` for
8,192 edges, finds the period of the rotation, and drops ``scan_en`` at a
multiple of it, so the strip holds what it held before. The period is 1
on the RTL and the synthesized netlist, which have no chains, and 116 on
the final netlist of run 023b, the strip chain's length. The engine's
chains shift too, but the wake resets them. While the loop runs, the
checks for unknown values on ``irq``, ``hreadyout`` and ``hresp`` are held
off, and the clamp check does not judge ``scan_out[8]``, which is the
strip's own chain. Every entry and wrong sequence starts from OFF, so the
clamps hold the engine's pins while its chains shift. An entry with the
engine on is not tested. The test fails on the final netlist of run 022k,
whose entry takes ``scan_en`` high at the release edge::

    BENCH FAIL 16-cycle entry: first read after the release: PWR 0x00000018, expected test mode 1, RESET or OFF, engine reset requested, pwr_req low and the engine not ready (test test_mode, 9535377)

Release 1.5's test set is checked on its final netlist by ``make
dft_test``, with the checks of section 8. The pattern simulation follows
the file's ``power_up test_mode`` header. Of the 25 faults that ``make
patterns_faults`` plants, 5 are drawn on the 435 cells that the test-mode
feed buffer selects, the bypass gates, whose faults were the macros'
shadow in release 1.4.1. The March test runs after a power-up with
``scan_en`` low, so it checks the macros through their functional read
path with test mode off. Run 021 records the figures.

The bypass checks compare two reads of one macro, and the read data that
reaches the bus is formed in a cycle with ``ce`` and ``we`` low, so they
do not see the ``ce`` and ``we`` terms of the XOR, and a bank's bypass is
seen only as 0. The check after entry relies on the macros keeping their
contents through a power cycle in simulation.

The wrappers' bypass therefore has a bench of its own,
``tests/bypass_tb.sv`` (``make dft_bypass``, in the function step and in
release 1.5's sign-off). It drives each of the three wrapper types with
random inputs for 4,000 cycles in test mode, every ``ce`` and ``we`` pair
included, checks every read data bit against the bypass rule before and
after each edge, and then checks read-back with test mode off.

Revision 1.3's test logic was probed with hand mutants, each run in the
simulator with ``+test=test_mode`` (run 023). The 17 mutants of the
corrected entry logic replace the 9 of the first form, and the 17 of the
bypass, ``PWR[7]`` and the select were run again. The table below gives
the outcome.

==================================  ========  ===================================
Mutants                             Count     Outcome
==================================  ========  ===================================
Entry logic: ``scan_en`` terms      17        caught by ``+test=test_mode``, 3
dropped or inverted, flops not                of them by the wrong sequences
cleared or sticky, flops swapped,             added for them (``scan_en`` high
release condition changed                     at the last reset edge alone, a
                                              one-cycle reset after a refused
                                              request, a one-cycle reset right
                                              after ``scan_en`` high)
``PWR[7]``, bypass select, address  14        caught by ``+test=test_mode``, the
XOR, one wrapper or macro tied                bypass always on also by every run
off
``ce`` and ``we`` dropped from the  1         missed by the system bench, caught
XOR                                           by ``make dft_bypass``
256x64 upper bypass bits at 0       1         missed by the system bench, caught
                                              by ``make dft_bypass``
``scan_en`` ORed into test mode's   1         survives; proved equal to the
output                                        design in every mode
==================================  ========  ===================================

The survivor takes ``scan_en`` into test mode's output, which only shows
while ``scan_en`` is high with test mode off. That is no mode: ``func``
and ``off`` hold ``scan_en`` and test mode at 0, ``capture`` holds
``scan_en`` at 0 and test mode at 1, and ``shift`` holds both at 1. On the
stitched netlist every flop shifts while ``scan_en`` is high, so the bench
cannot read ``PWR`` then. The equivalence checker proved the mutant's
synthesized netlist equal to the design's RTL with ``scan_en`` held at 0
(exit 0, with and without the reset named), which covers ``func``,
``off`` and ``capture``. It holds only ports, so for ``shift`` both sides
were given one cut: the readers of ``test_mode_q`` take a new input,
held at 1. With it the mutant is equal to the design with ``scan_en`` at
1 and with ``scan_en`` free (exit 0). The cut is sound because the mutant
changes only the expression of the flop's output, and in every state with
``test_mode_q`` at 1 that expression equals the flop. The same jobs fail
(exit 1, a difference on ``hrdata[10]``) on mutants that do change the
function with ``scan_en`` at 0 (test mode ORed with ``hwrite``, or
inverted) and on the cut held at 0, once the reset is named. Without the
reset those runs end with no answer (exit 2) after 13 minutes, so only
the runs with the reset named count. The mutant stays listed.

10. Revision 1.3 Port Checks
============================

Revision 1.3's test patch adds seven checks to existing runs, since the
bench allows no more runs. The table below gives each check, its run and
what it requires. The first five failed on the RTL before the corrections
of plan section 16.11 and pass on the corrected RTL, in the simulator and
in Verilator (run 025). The access-in-reset check and the read-across-reset
check in its present form failed in the simulator on the RTL before the
crossing's answer in reset (plan section 16.11) and pass on the RTL with
it, in the simulator and, for the ``power`` run, in Verilator (run 029). All 12 runs took 4.2 s in Verilator. The
event-latency check answers a mutant that survived the sign-off command's
mutant check (run 027).

=================  ==============  ===============================================
Check              Run             Requirement
=================  ==============  ===============================================
Event interrupt    ``ahb``         two events 1 or 2 cycles apart, and four in a
                                   row, after 0 to 6 NOPs (21 kernels), each
                                   leave ``IRQ`` at 0x5; a second event after
                                   the host's clear sets ``IRQ.event`` again
Reset and events   ``reset_core``  ``rst_n`` of 2 to 5 cycles after 1, 2 and 3
                                   events leaves ``IRQ`` at 0
Replaced push      ``modes``       a push replaced by a delay cut, in four
                                   groups, run 6 times without a reset: every
                                   run halts after 91 cycles with one word
Power-down in      ``power``       ``pwr_req`` falls 4, 17 or 40 cycles into
reset                              an ``rst_n`` held low: OFF with ``pwr_ack``
                                   low follows, then a wake answers again
Access in reset    ``power``       a read of ``START_PC`` or of a bank word, or
                                   a write of ``START_PC``, with ``rst_n``
                                   falling 0 or 1 ``clk`` cycles after its
                                   address phase and held low, and ``pwr_req``
                                   falling 4 to 43 cycles later (6 trials):
                                   ERROR within 16 ``hclk`` cycles of the fall
                                   of ``rst_n``, then OFF with ``pwr_ack`` low
                                   and ``rst_n`` still low, then a wake answers
                                   again
Read across reset  ``reset_core``  a ``START_PC`` read with ``rst_n`` low for
                                   200 cycles from each of 31 offsets ends
                                   before ``rst_n`` rises, OKAY with its value
                                   or ERROR, and the next transfers are taken
Event latency      ``ahb``         a push with the event bit after 0 to 15 NOPs,
                                   with ``IRQEN`` on the event alone: ``irq``
                                   rises at most 1 ``clk`` cycle and 4 ``hclk``
                                   cycles after the X stage, which lies 7 ``clk``
                                   edges before the rise of ``m_axis_tvalid``
=================  ==============  ===============================================

The read-across-reset check was seen to fail on the RTL before the port
corrections only in a copy of the bench without the reset-and-events check,
which fails first in the same run. The access-in-reset check lets
``rst_n`` fall only after the strip has taken the address. The one-lane
build has no ``stream_copy`` case, so the ``power`` run fails there before
it reaches the power-down checks. Those two checks were run at one lane in
a copy of the bench whose ``power`` run holds only the power-up, the wake
and the two checks, and the access-in-reset check failed there on the RTL
before its correction and passed on the corrected RTL (run 029).
The event-latency check places the X stage by the rise of
``m_axis_tvalid`` (interface specification, section 8) and confirms the
write cycle by ``LAST_WRITE``, but does not check the rise itself. The
bound of 16 ``clk`` cycles and 4 ``hclk`` cycles for events closer
together is not measured. The stability of the
crossing's response under ``rst_n`` is not shown by simulation: the
crossing check judges its structure (run 025).
