.. ============================================================================
.. 005_closure.rst  Outline at 56%, clean supply grid, power intent by row
.. ============================================================================

=====================================================
Run 005: Outline at 56%, Clean Supply Grid, Domains
=====================================================

1. Cause
========

The routed layout of run 004 signed off, but a hand-off read of it found
three defects in the layout and none in the RTL.

- Utilization was 57.5% by the plan's definition, above the
  specification's 56%. The floorplan grew the synthesized cells by 8% for
  taps, port buffers, clock trees and repair, and the routed cells had
  grown by 10.9%.
- The router left 79 markers on the supplies, from its last pass::

      Violations left: 72 Min Step on M8, 4 Metal Spacing on M9, 3 Metal Spacing on M8.

  The strip's 1.2 um M8 straps stood 0.15 um apart, the VDD_AON feeds
  stood 0.65 um from the engine's 1.7 um M9 straps, and the kit asks 1 um
  beside wires wider than 1 um. The last row of each feed's via array
  reached 17 nm past the M8 strap's edge, which left a step shorter than
  the 40 nm rule at every cut of that row.
- The power intent gives the top scope to PD_AON, so every buffer that a
  step added at the top level was always-on in the UPF. The floorplan
  check, extended to read the UPF, found 6,505 such cells standing in
  VDD_SW rows of the run 004 layout.

2. Fix
======

- The growth allowance is now the measured 10.9%, and the core takes the
  nearest whole row (rounding up put the die 31 um2 over the
  specification's 18,000 um2). The utilization check holds a routed
  layout to 56% within one point (commit ``455777e``).
- Each engine M9 pair stands 1.2 um apart, which leaves a 3.4 um gap with
  1.2 um on both sides of each 1 um feed. The strip's M8 straps are 0.8 um
  wide with 0.55 um between them, and each feed's via array is centred
  inside the strap that it lands on (commit ``35b2f05``).
- The new outline left the address generator table between two VDD_SW M8
  straps, so its macro grid had no VDD_SW path up. The floorplan now moves
  each profile macro down by rows until straps of both nets cross it.
- After supplies are connected, every top-level cell that stands in the
  engine's rows is named into ``u_engine``, whose domain is PD_ENGINE
  (commit ``7aeb32f``). The final layout holds 6,472 such cells (2,850
  hold buffers, 1,916 rebuffers, 1,689 remapped gates, 16 slew buffers and
  1 input buffer), and the floorplan check finds every cell of the
  netlist in rows of its domain's supply::

      power intent: 895 cells in PD_AON, 44947 cells in PD_ENGINE, 0 in rows of another supply

- The larger core cleared only part of the global-route edges over
  capacity near the stream table macro (run 005a in the table below).
  The remaining edges lay over the west profile stack on M6, where the
  macros shut M2 and M4 and the profile grid's M6 straps took two thirds
  of the tracks. At twice that M6 pitch (commit ``d8fc5a5``, run 005b)
  they fell to 6, and the IR drop stayed within the limit.

3. Results
==========

The table compares run 004 with the two layouts of this run. Run 005b is
the final one. Its sign-off figures come from ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``b747888``. Setup slack of run 005a
is from a sign-off run whose feed points were stale, so its IR figures
are not given.

==================================  ===============  ===============  ===============
Figure                              Run 004          Run 005a         Run 005b
==================================  ===============  ===============  ===============
Die (um)                            145.5 x 121.2    146.8 x 122.3    146.8 x 122.3
Die area (um2)                      17,636           17,952           17,952
Utilization (plan)                  57.5%            56.1%            55.9%
utilisation_pct                     69.1%            67.9%            67.7%
Router markers, supplies            79               0                0
Router markers, signals             0                0                0
GR edges over capacity              31 / 49          17 / 31          6 / 6
(first / after repair)
Of them near the stream table       22 / 38          12 / 20          3 / 2
Setup WNS at SS                     +26.2 ps         +17.1 ps         +22.3 ps
Hold WNS at FF                      +6.6 ps          +5.5 ps          +5.9 ps
IR drop VDD_SW                      2.00%            --               2.05%
IR drop VSS                         1.95%            --               2.08%
IR drop VDD_AON                     0.41%            --               0.41%
Placed cells                        46,067           46,382           45,842
Port skew                           7.9 ps           11.6 ps          8.2 ps
==================================  ===============  ===============  ===============

"Near the stream table" counts edges within 10 um of the macro. The IR
drop is at the workload's power of 67.3 mW, of which 56.1 mW is in the
macros. The worst VSS point moved to the operand table, and the worst
VDD_SW point to bank 0's lower macro.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the views, passed the view
check, the floorplan, utilization and SLVT checks on the final layout and
the scan shift, unknown-value and power-down simulations, the last on the
final netlist, and the sign-off run ended::

    SIGNOFF PASS yaqui_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote the new
figures to ``runs/signoff.csv``.

5. Not checked
==============

The sign-off DRC deck read 39 of the die's 195 windows. The router's
report, which covers the whole die, holds no marker on any net. In the
new profile macro placement, two M7 straps of the west stack's grid
overlap a VSS M8 strap by only 16 nm at (83.6, 65.2) um, where the grid
step inserts no via and warns. The grid's connectivity check passes.
