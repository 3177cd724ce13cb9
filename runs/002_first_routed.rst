.. ============================================================================
.. 002_first_routed.rst  First routed layout and full sign-off run
.. ============================================================================

=================================
Run 002: First Routed Layout
=================================

1. Purpose
==========

The placed design of run 001 was taken through the clock trees, timing
repair, global and detailed routing, fill and the GDS merge, and the
sign-off command was run on it whole, in every mode and corner.

2. First attempt
================

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_engine/bank[0].u_bank/u_ram0/u_macro/addr_in[0]

The router found no access point on any of the 1,131 memory pins. The
floorplan placed each macro at its exact computed corner, which left every
memory pin on M4 about 6 nm off the track grid. The macros are now placed
with their corners on the 0.108 um by 0.048 um grid, and each bank column
gets a gap of two halos between its macros, whose edges had touched and
left one M4 spacing marker per column. The scan outputs, which case
analysis holds at 0 in the flow's mode, also get their port buffers by
hand, because the sign-off command's electrical check found them without
one.

3. Results
==========

The table compares the stages of the routed run (commit ``3057fc4``).
Setup is at SS and hold at FF, with 5% OCV and the specification's
uncertainties.

=================  ============  ============  ===============  ==========
Stage              Setup WNS     Hold WNS      Cells            Other
=================  ============  ============  ===============  ==========
Placed             +8.6 ps       --            41,865           ideal clocks
Clock trees        +25.5 ps      +5.3 ps       --               clk skew 9.7 ps
Routed             +26.3 ps      +7.0 ps       46,114           overflow 0 after repair
=================  ============  ============  ===============  ==========

The router left 79 markers, all on the supplies: 72 minimum-step markers
on M8 at the VDD_AON feed vias, 4 spacing markers on M9 and 3 on M8. No
signal net carries a marker. The final layout has 57.5% utilization by
the plan's definition (69.1% as the sign-off command counts it, with the
macros) and 2.3% SLVT cells. The die is 145.5 um by 121.2 um.

4. Sign-off
===========

The whole sign-off run on this layout passed 25 checks and failed four.
Its verdict line was::

    SIGNOFF FAIL yaqui_bpe (not signed off): 25 passed; failed: gatesim, ir, exceptions, record

Slack passed in every mode and corner, with +33.9 ps of setup at SS and
+7.0 ps of hold at FF, a port skew of 16.1 ps and a clock skew of
39.0 ps. LVS, DRC, routing, equivalence with the synthesized netlist, the
RTL comparison, crossings, structure, coverage and mutants passed. The
failures and their causes follow.

- gatesim: every run of the synthesized netlist failed from two of the
  three random starts, at 1.5 ns::

      BENCH FAIL output beat 0 not expected: data 0x3b9784f3c3c75574 last 0

  The clamps' pass flop has no reset by design, so from a random start the
  engine's random output reaches the pins for the first cycles, and the
  testbench's output check was the only one not waiting for the power-up
  reset. The check now waits, like the bench's other monitors.
- exceptions: two exceptions lacked a reason right above them, and the
  scan output false path matched no path once the scan gates held the
  outputs at 0. The SDC was also edited while the run read it, so this
  check is repeated. Each exception now carries its own reason, and the
  scan output false path is gone.
- ir: VDD_SW dropped 2.69% and VSS 3.02% against 2.4%, worst at the
  profile macros in the centre::

      fail drop/VDD_SW: 2.6871 % (at most 2.4), 18.8 mV at u_engine/u_prof/u_agen/u_macro
      fail drop/VSS: 3.0229 % (at most 2.4), 21.2 mV at u_engine/u_prof/u_agen/u_macro

  The run computed 67.7 mW, of which 56.1 mW is in the macros: the
  command adds the specification's SRAM power (22.8 mW) to the kit
  Liberty's own 2.65 mW for each of the twelve macros (33.3 mW). The logic
  drew 11.6 mW.
- record: ``runs/signoff.csv`` did not exist yet.

5. Not checked
==============

The DRC check read 39 of the die's 195 windows of 10 um. The router's 79
supply markers are not judged by the routing check, which leaves supply
spacing to the DRC deck.
