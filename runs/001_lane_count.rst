.. ============================================================================
.. 001_lane_count.rst  First placements and the choice of MAC_LANES
.. ============================================================================

=========================================
Run 001: First Placements and Lane Count
=========================================

1. Purpose
==========

The plan sets ``MAC_LANES`` after the first placement, to bring the placed
standard cells (taps, fill and decap aside) nearest 50,000. The full RTL
was synthesized and placed at 983.04 MHz with two and with three lanes,
with scan flip-flops, the strip's fence and the power grid in place.

2. Results
==========

The table below gives both placements. Slack is the worst setup slack at
SS after detailed placement, with 5% OCV, 30 ps of uncertainty, placement
parasitics and ideal clocks.

==========  ============  ============  =================  ===========
Lanes       Synthesized   Placed cells  Worst setup slack  Taps
==========  ============  ============  =================  ===========
2           34,796        36,729        -21.6 ps           2,409
3           39,769        41,983        -45.5 ps           2,612
==========  ============  ============  =================  ===========

Three lanes come nearer 50,000, so the block is built with three lanes,
and the throughput goals are restated in proportion (the plan, section
10). The goals of the specification, stated for two lanes, are met as
well.

3. Worst paths
==============

Both runs missed in the lanes. With two lanes the M2 accumulator loop
missed by 21.6 ps::

    u_engine/lane[1].built.u_lane/m2_prod_iq[24] -> acc_q[1][38]   -21.6 ps

With three lanes the same loop missed by 45.5 ps, and the multiplier stage
by 44.7 ps::

    lane[1].built.u_lane/acc_i[0][22] -> acc_i[1][39]        -45.5 ps
    lane[1].built.u_lane/m1_y_q[11]   -> m2_prod_iq[25]      -44.7 ps

The accumulator path showed a ripple of 23 majority cells, because the
3:2 compression was written out as gates ahead of the adder, which kept
synthesis from sizing one carry network for the whole sum. The inversion
of negated products and the clear select added two levels. The
multiplier path started at an operand flip-flop with a fanout of 21 and a
365 ps slew.

4. Fix
======

The products leave M1 already complemented where they are negative, the
clear is folded into the AND-OR select of the accumulators, and the M2 sum
is written as one expression. Each multiplier has its own copy of its
operands. The accumulate and feedback select still complete in one cycle.

==================  =============  =============
Three lanes         Before         After
==================  =============  =============
Synthesized cells   39,769         40,192
Placed cells        41,983         42,336
Worst setup slack   -45.5 ps       +3.4 ps
==================  =============  =============

5. Not checked
==============

Clocks were ideal and no hold analysis was run at this stage.
