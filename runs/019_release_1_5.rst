.. ============================================================================
.. 019_release_1_5.rst  Release 1.5, the test-ready part, laid out
.. ============================================================================

==============================================
Run 019: Release 1.5 Laid Out with Test Mode
==============================================

1. Change
=========

Release 1.5 implements revision 1.3: revision 1.2 (release 1.4's RTL with
ECO 2's patches) with a test-mode register in the strip and a bypass of
each of the 12 macros (plan section 16). ``flow/dft.mk`` copies the
repository to ``build/dft``, applies every patch of revision 1.2 and then
``dft/*.patch``, and runs the copy's own flow from synthesis on release
1.4's die, grid and spare plan, with release 1.0's pins. The layout patch
changes two scripts:

- ``settings.tcl`` keeps ``test_mode_q`` and ``entry_open_q`` out of the
  scan swap, beside the power-state controller.
- ``eco.tcl`` moves the engine's loads of the test-mode net behind a strip
  buffer of their own (``u_aon/test_mode_feed``, net
  ``u_aon/test_mode_engine``), and repairs that net with the test mode's
  case analysis lifted. Test mode is constant in ``func``, so no earlier
  repair sees the net, and the strip's nets are held around repair.

2. Runs
=======

Runs 019a to 019c were made from the working tree ahead of commit
``855b85b`` on an earlier machine, whose databases and logs were not kept.
Their figures below are those their reports gave. Run 019d is the layout
of commit ``f748c63``, made by ``make dft_views`` in the project, and its
sign-off run is ``signoff run signoff/yaqui_bpe_dft.toml --only
sdc,constrained,slack,clocks,exceptions,crossings,electrical,equiv``.

=====  ========================================  ==============================================
Run    Change                                    Result
=====  ========================================  ==============================================
019a   first layout of revision 1.3              setup +3.7 ps and hold +6.3 ps (router);
                                                 sign-off setup +7.2 ps at SS, hold +2.0 ps at
                                                 FF in every mode; crossings failed on a listed
                                                 crossing of ``test_mode_q`` that matched none;
                                                 electrical failed on the test-mode net, 0.69 ns
                                                 of slew at 28 pins
019b   the feed buffer inserted at the           address table read path -19.2 ps (router), so
       floorplan                                 the change was reverted
019c   the feed buffer and its repair in the     setup +3.7 ps, hold +6.3 ps (router), 1 buffer
       ECO stage                                 and 16 hold buffers, no router marker; the
                                                 sign-off run could not read the netlist, whose
                                                 feed buffer and net had one name
019d   the feed net renamed                      as 019c, and the sign-off run below passes
=====  ========================================  ==============================================

The test logic's cost was judged at placement, where the copy's flow
reports the worst setup slack with ideal clocks. Release 1.4's placed
layout had +0.8 ps there and release 1.5's -23.8 ps, on the address
table's read path into the address generators, which the clock tree and
the routed repair closed to +3.7 ps. The detailed placement's utilization
rose from 66.4% to 66.8% with the macros counted.

The ECO stage of run 019d reports::

    eco: before, setup 3.7 ps (slow), hold 6.3 ps (fast)
    eco: 24 engine loads of _076_ moved behind u_aon/test_mode_feed
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 16 hold buffers.

The sign-off run of run 019d::

    PASS  equiv        6 of 6 items passed, 167 s
    PASS  crossings    12 of 12 items passed, 181 s
    PASS  electrical   25 of 25 items passed, 437 s
    PASS  slack        72 of 72 items passed, 440 s

The worst setup path at SS in ``func`` runs from the address table's
``rd_out[20]`` through the bypass gate (``AO32x1``) into the address
generators' adders, with the macro's clock 23 ps after the capturing
flop's through its memory clock gate::

    Startpoint: u_engine/u_prof/u_agen/u_macro
    Endpoint: u_engine/agen[4].u_agen/pointer[2][8]$_SDFFE_PP0P_
      0.4553 v u_engine/u_prof/u_agen/u_macro/rd_out[20] (fakeram7_64x28)
      0.4979 v u_engine/_68592_/Y (AO32x1_ASAP7_75t_L)
                                        0.0072   slack (MET)

The floorplan check of the final layout (``make dft_check``)::

    chains: 0 registers off the chains, 0 exempted by SCAN_EXEMPT
    spares: 462 spares and 33 tie cells (plan 462 spares), 0.98% of 47248 standard cells (band 0.8-1.2%)
    spares: the engine's rows lie within 23.9 um of one of its groups, the farthest point at (87.0, 25.5) um (limit 25.0 um)
    spares: the strip's rows lie within 26.8 um of one of its groups, the farthest point at (49.0, 1.2) um (limit 27.0 um)
    power intent: 947 cells in PD_AON, 46301 cells in PD_ENGINE, 0 in rows of another supply
    check_floorplan: pass
    utilization: routed, 56.9% of the core outside the macros (target 56%, band 55-57%), utilisation_pct 68.5%: pass
    slvt: 1012 of 47248 cells, 2.1% (at most 28%): pass

The picture (``make dft_picture``, ``doc/images/routed_dft.png``) marks
538 cells of the test logic, 437 of them selected by test mode and 54 XOR
gates, beside the macros' pin edges, which face the logic.

3. Figures
==========

The table below compares the layout of release 1.5 (run 019d) with
release 1.4.1's (run 015f). Power, drop and the workload's power are
measured in the release run (run 022).

===============================  ==================  ==================
Figure                           Release 1.4.1       Release 1.5
===============================  ==================  ==================
Placed standard cells            45,630              47,248
Utilization, core outside        56.1%               56.9%
macros
SLVT share                       3.4%                2.1%
Setup at SS, ``func``            +35.2 ps            +7.2 ps
Hold at FF, every mode           +2.5 ps             +6.2 ps, ``capture``
                                                     included
Setup at SS, ``capture``         --                  +93.9 ps
Router markers                   0                   0
Spare reach, engine and strip    23.9 um, 26.8 um    23.9 um, 26.8 um
Registers off the chains         controller          controller and the
                                                     two test-mode flops
===============================  ==================  ==================

The macro slack report (``make macro_slack``), read on both layouts with
propagated clocks, is in the plan, section 16.3. The address table's read
path falls from 44.6 ps to 3.7 ps, and sets release 1.5's margin. The
banks' read paths lose 30 to 40 ps, and the firmware's gain about 10 ps.

4. Not Checked
==============

Runs 019a to 019c are recorded from their reports alone. The sign-off
run of 019d left out the layout, power and drop checks, which the release
run makes.
