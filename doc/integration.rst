.. ============================================================================
.. integration.rst  Yaqui-BPE chip integration notes
.. ============================================================================

=============================
Yaqui-BPE Integration Notes
=============================

1. Block
========

Yaqui-BPE is delivered as one hard block, ``yaqui_bpe``, for the baseband
cluster, which carries eight copies. Each copy has a switched engine supply
(VDD_SW), an always-on strip supply (VDD_AON) and a shared ground (VSS).
Every port is on the long south edge. Ports, registers and the
programming model are given in the Yaqui-BPE Interface Specification.

2. Views
========

The Makefile builds the views below from the committed sources. None of
them is committed.

==============  ================================  ===========================
View            File                              Made by
==============  ================================  ===========================
GDS             ``build/views/yaqui_bpe.gds``     ``make views``
LEF             ``build/views/yaqui_bpe.lef``     ``make views``
Liberty         ``build/views/yaqui_bpe_ss.lib``  ``make views``, one corner
                ``build/views/yaqui_bpe_ff.lib``  a session
Netlist         ``build/views/yaqui_bpe.v``       ``make views``
Parasitics      ``build/views/yaqui_bpe.spef``    ``make views``
Constraints     ``constraints/*.sdc``             committed
Power intent    ``upf/yaqui_bpe.upf``             committed
==============  ================================  ===========================

The timing views are written from constraints without the driving-cell
lines, because a driving cell would be counted into every arc of the
model. Each corner is written in a session of its own, so that the fast
view never takes the slow clock-to-output.

3. Clocks and Resets
====================

``clk`` (983.04 MHz) and ``hclk`` (400 MHz) are asynchronous. The
neighbours of the stream ports run on ``clk`` with 410 ps of input and
output budget each, and the fabric has 1250 ps on the AHB ports.

``clk`` must run whenever the engine is powered, and in particular during
wake, because the engine's resets are synchronous. ``hresetn`` must be held
low for at least 16 ``hclk`` cycles at power-up, with ``clk`` running, so
that the engine's outputs reach their reset value before the clamps assert.
``rst_n`` resets the engine alone and may be pulsed at any time. A fabric
reset also resets and restarts a running engine.

4. Power Sequence
=================

The power manager drives ``pwr_req`` and watches ``pwr_ack`` in a
four-phase handshake, and switches VDD_SW through the external PMIC.

- Power-down: lower ``pwr_req`` once the engine's kernel has halted. The
  block finishes any open AHB transfer, drains the output stream, stops
  accepting input, clamps its outputs, resets the engine and lowers
  ``pwr_ack``. VDD_SW may be dropped after ``pwr_ack`` falls.
- Wake: restore VDD_SW, keep ``clk`` running, then raise ``pwr_req``. The
  block holds the engine in reset for 16 ``hclk`` cycles, releases the
  clamps, releases the reset and raises ``pwr_ack``. Firmware, tables and
  data must be loaded again, because the engine's memories lose their
  contents.

While the engine is off, every AHB access to the engine gets an ERROR
response at once, the stream ports are idle (``s_axis_tready`` and
``m_axis_tvalid`` low), ``irq`` stays valid, and the strip's registers
answer.

5. Power Grid and Bumps
=======================

The block's grid reaches M9. M8 and M9 carry power only. Bumps lie on a
40 um grid from (20, 20) um at the block's lower-left corner, with VDD_SW
and VSS alternating and VDD_AON on the VDD_SW sites of the south row.
The specification allows 3% of static drop at 1.25 times peak power, which
is 2.4% at the peak workload's power. That limit covers the block alone.
Where the block sits under a chip-level grid, the chip's own drop adds to
it, so the two levels must share the 3% between them.

6. Scan
=======

Nine chains run between ``scan_in[8:0]`` and ``scan_out[8:0]`` with
``scan_en`` high and both clocks at 100 MHz. Chains 0 to 7 are the
engine's, chain 8 the strip's AHB slave. Chains invert from input to
output. Scan must be run with the engine awake, ``pwr_req`` and
``hresetn`` high, so that the clamps stay released.
