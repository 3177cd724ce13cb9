.. ============================================================================
.. 003_stages_and_lanes.rst  Stage timing and the other lane counts
.. ============================================================================

===========================================
Run 003: Stage Timing and Other Lane Counts
===========================================

1. Stage timing
===============

The plan's review asked for a look at the stages that its budgets found
tightest: P (firmware read, issue check and re-read select, B3), X
(profile read and bank address with no spare register, O3), W (write-back
into a bank at the die's edge, B2), and the accumulator loop in M2. The
script ``scripts/stage_paths.tcl`` (``make stage_paths``) reports the
worst routed path of each at SS with the route's parasitics, on the
layout of run 002 (commit ``3057fc4``)::

    P      166.7 ps  u_engine/u_seq/u_fw1/u_macro/rd_out[59] -> u_engine/u_prof/u_mac/u_macro/addr_in[4]
    X      152.7 ps  u_engine/u_prof/u_agen/u_macro/rd_out[6] -> u_engine/bank[1].u_bank/u_ram0/u_macro/addr_in[6]
    R      203.0 ps  u_engine/bank[0].u_bank/u_ram1/u_macro/rd_out[14] -> u_engine/lane[2].built.u_lane/m1_x_i_ii[14]$_DFFE_PP_/D
    W      102.4 ps  u_engine/u_wback/operand[4][17]$_DFF_P_/QN -> u_engine/bank[0].u_bank/u_ram0/u_macro/wd_in[46]
    M2      55.4 ps  u_engine/lane[0].built.u_lane/m2_take_0$_SDFF_PP0_/QN -> u_engine/lane[0].built.u_lane/acc_q[0][39]$_SDFFE_PP0P_/D

Every planned stage closes with margin, so the control latency stays at
two cycles with no spare register, and the W stage keeps its write into
the bank macros. The worst path of the block is elsewhere, in a lane's
multiplier stage (+26.3 ps in the flow's report, +33.9 ps at sign-off).
These figures rest on the SRAMs' typical-only views and are estimates.

2. Other lane counts
====================

The block is built with three lanes (run 001). The matrix product and the
workload were also run once at one and two lanes, from a scratch copy of
the testbench with only the instance parameter changed and the matching
cases (``matmul_l1``, ``matmul_l2``, ``workload_l1``, ``workload_l2``),
in Verilator and, at one lane, in the four-state simulator.

=======  ================  ===================
Lanes    matmul_cycles     cmacs_per_cycle
=======  ================  ===================
1        71                1.000
2        39                2.000
3        31                3.000
=======  ================  ===================

The two-lane figures meet the specification's goals of 40 and 2.0, and
the throughput scales with the lane count as the plan states (review
finding O4). The design's bench does not override parameters, so these
runs are not part of the sign-off list.
