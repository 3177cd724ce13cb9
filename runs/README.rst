.. ============================================================================
.. README.rst  Table of layout runs
.. ============================================================================

=============
Layout Runs
=============

Each run below was made from the commit named in its record, with the
flow's pinned thread counts. From run 005 on, the DRC column counts the
router's markers on every net, supplies included. Up to run 004 it
counted signal nets only, and run 004 left 79 markers on the supplies.
The overflow column counts global-route edges short of tracks after
repair, and the records give the edges over their adjusted capacity.
Slack is at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainties. Area is the standard-cell area as the
sign-off command counts it (fill, decap and taps excluded). LT marks the
layout tool's own slack where the sign-off command was not run. The ECO
runs route only the changed nets, and their overflow was not recorded.

=====  ==========================  ==============  =========  =========  ==========  ========  =====  ===========  ======================
Run    Design                      Stage reached   WNS (ps)   TNS (ps)   Hold (ps)   Overflow  DRC    Area (um2)   Record
=====  ==========================  ==============  =========  =========  ==========  ========  =====  ===========  ======================
001a   2 lanes                     placed          -21.6      --         --          --        --     --           ``001_lane_count.rst``
001b   3 lanes                     placed          -45.5      --         --          --        --     --           ``001_lane_count.rst``
001c   3 lanes, lane loop fixed    placed          +3.4       0          --          --        --     --           ``001_lane_count.rst``
002a   macros off track            global route    +16.9      0          +6.6        6         --     --           ``002_first_routed.rst``
002b   macros on track             routed, GDS     +26.3      0          +7.0        0         0      7,059        ``002_first_routed.rst``
003    stage paths of run 002      report          --         --         --          --        --     --           ``003_stages_and_lanes.rst``
004    profile macro grid          signed off      +26.2      0          +6.6        0         0      7,051        ``004_signoff.rst``
005a   outline at 56%, clean grid  routed, GDS     +17.1      0          +5.5        0         0      7,055        ``005_closure.rst``
005b   profile M6 at half density  signed off      +22.3      0          +5.9        0         0      7,028        ``005_closure.rst``
006    release 1.0, clean clone    signed off      +22.3      0          +5.9        0         0      7,028        ``006_release_1_0.rst``
007a   ECO 1, first script         routed          -20.7 LT   -20.7 LT   +2.3 LT     --        0      --           ``007_eco1.rst``
007b   ECO 1, release cells held   routed          -5.8 LT    -5.8 LT    +6.1 LT     --        0      --           ``007_eco1.rst``
007c   ECO 1, margin 40            sign-off run    +32.6      0          +5.9        --        0      7,176        ``007_eco1.rst``
007d   ECO 1, select mended        sign-off run    +36.1      0          +5.9        --        0      7,178        ``007_eco1.rst``
007e   ECO 1, margin 20            signed off      +34.0      0          +5.9        --        0      7,154        ``007_eco1.rst``
008    release 1.1, clean clone    signed off      +34.0      0          +5.9        --        0      7,154        ``008_release_1_1.rst``
009a   grade at 904.24 ps          sign-off run    +24.9 LT   0 LT       +6.1 LT     --        0      7,112        ``009_fast_grade.rst``
009b   grade at 904.22 ps          routed, GDS     +17.1 LT   0 LT       +6.4 LT     --        --     7,207        ``009_fast_grade.rst``
009c   chains by clock arrival     sign-off run    +25.3      0          +5.9        --        0      7,113        ``009_fast_grade.rst``
009d   strip nets free             routed, GDS     +27.6 LT   0 LT       +6.5 LT     --        --     7,074        ``009_fast_grade.rst``
009e   strip nets repaired alone   signed off      +21.2      0          +7.2        0         0      7,109        ``009_fast_grade.rst``
010    release 1.2, clean clone    signed off      +21.2      0          +7.2        0         0      7,109        ``010_release_1_2.rst``
011a   low-power, ICGx1 gates      routed, GDS     -21.0 LT   -618.5 LT  +5.4 LT     --        --     --           ``011_low_power.rst``
011b   ICGx5 gates at the leaf     sign-off run    +21.8      0          +6.4        --        0      7,063        ``011_low_power.rst``
011c   ICGx5 gates a buffer ahead  signed off      +18.7      0          +4.7        --        0      6,960        ``011_low_power.rst``
012    release 1.3, clean clone    signed off      +18.7      0          +4.7        --        0      6,960        ``012_release_1_3.rst``
013a   kernels of 1.1 and 1.3      power and drop  --         --         --          --        --     --           ``013_peak_power.rst``
013b   short kernels, 1.1 and 1.3  power and drop  --         --         --          --        --     --           ``013_peak_power.rst``
013c   two kernels, 1.0 and 1.2    power and drop  --         --         --          --        --     --           ``013_peak_power.rst``
013d   peak windows recorded       power and drop  --         --         --          --        --     --           ``013_peak_power.rst``
013    peak windows, clean clone   signed off      +18.7      0          +4.7        --        0      6,960        ``013_peak_power.rst``
014    release 1.4, spare cells    signed off      +35.2      0          +2.6        --        0      7,052        ``014_release_1_4.rst``
015a   ECO 2, nearest spares       routed          -79.3 LT   -101.0 LT  +6.0 LT     --        --     --           ``015_eco2.rst``
015b   ECO 2, moves and swaps      routed          0.0 LT     0 LT       +6.0 LT     --        --     --           ``015_eco2.rst``
015c   ECO 2, late nets last       routed          -34.1 LT   -34.1 LT   +6.0 LT     --        --     --           ``015_eco2.rst``
015d   ECO 2, read ahead of INV    routed          -11.2 LT   -11.2 LT   +6.0 LT     --        --     --           ``015_eco2.rst``
015e   ECO 2, slack-aware copies   routed          +26.1 LT   0 LT       +6.0 LT     --        --     --           ``015_eco2.rst``
015f   release 1.4.1, ECO 2        signed off      +35.2      0          +2.5        --        0      7,052        ``015_eco2.rst``
016    1.4 and 1.4.1, clean clone  signed off      +35.2      0          +2.5        --        0      7,052        ``016_release_1_4_1.rst``
017a   1.4.1 patterns, PODEM       TC 91.09%       --         --         --          --        --     --           ``017_test_handoff.rst``
017b   aborted faults reordered    TC 91.25%       --         --         --          --        --     --           ``017_test_handoff.rst``
017c   scan-enable shift proof     TC 92.02%       --         --         --          --        --     --           ``017_test_handoff.rst``
017d   kernel survey of 1.4        power and drop  --         --         --          --        --     --           ``017_test_handoff.rst``
018    1.0 to 1.4.1, test set      signed off      +35.2      0          +2.5        --        0      7,052        ``018_release_1_4_1_test.rst``
019a   release 1.5, first layout   sign-off run    +7.2       0          +2.0        --        0      --           ``019_release_1_5.rst``
019b   feed buffer at floorplan    routed          -19.2 LT   --         --          --        --     --           ``019_release_1_5.rst``
019c   feed buffer in ECO stage    routed          +3.7 LT    0 LT       +6.3 LT     --        0      --           ``019_release_1_5.rst``
019d   feed net renamed            sign-off run    +7.2       0          +6.2        --        0      7,155        ``019_release_1_5.rst``
020    redundant faults proven     all proven      --         --         --          --        --     --           ``020_redundant_faults.rst``
021a   1.4.1 with complete search  TC 92.07%       --         --         --          --        --     --           ``021_release_1_5_test.rst``
021b   1.5 patterns, test mode     TC 98.92%       --         --         --          --        --     --           ``021_release_1_5_test.rst``
022a   clean clone, all releases   record failed   +22.3      0          +5.9        --        0      7,028        ``022_release_1_5_signoff.rst``
022b   endpoints, to 022j          record          --         --         --          --        --     --           ``022_release_1_5_signoff.rst``
022k   release 1.5, kernel window  gatesim failed  +7.2       0          +6.2        --        0      7,155        ``022_release_1_5_signoff.rst``
022l   release 1.5, whole run      gatesim failed  +7.2       0          +6.2        --        0      7,155        ``022_release_1_5_signoff.rst``
022m   entry on the final netlist  failure traced  --         --         --          --        --     --           ``022_release_1_5_signoff.rst``
023a   memory of a sign-off run    17.31 GB peak   +7.2       0          +6.2        --        0      7,155        ``023_release_1_5_entry.rst``
023b   corrected entry, remap      routed          +10.4 LT   0 LT       +7.6 LT     --        0      7,232        ``023_release_1_5_entry.rst``
023c   023b without the remap      routed          +10.4 LT   0 LT       +7.6 LT     --        0      7,225        ``023_release_1_5_entry.rst``
023d   best of four draws          routed          -6.1 LT    -112 LT    +7.4 LT     --        0      7,161        ``023_release_1_5_entry.rst``
023e   1.5 patterns, new power-up  TC 99.02%       --         --         --          --        --     --           ``023_release_1_5_entry.rst``
023f   release 1.5, kernel window  signed off      +15.4      0          +7.5        --        0      7,232        ``023_release_1_5_entry.rst``
023g   release 1.5, whole run      signed off      +15.4      0          +7.5        --        0      7,232        ``023_release_1_5_entry.rst``
024a   release run, part 1         1.0-1.2 signed  --         --         --          --        --     --           ``024_release_run.rst``
024b   release run, part 2         1.3 signed off  --         --         --          --        --     --           ``024_release_run.rst``
025    1.5 port corrections        routed          +23.5 LT   0 LT       +6.3 LT     --        0      7,249        ``025_release_1_5_port_checks.rst``
026a   1.5 ports, kernel window    signed off      +26.8      0          +5.9        --        0      7,249        ``026_release_1_5_port_signoff.rst``
026b   1.5 ports, whole run        signed off      +26.8      0          +5.9        --        0      7,249        ``026_release_1_5_port_signoff.rst``
027a   1.5 hold ends only          routed          +20.9 LT   0 LT       +4.2 LT     --        0      7,158        ``027_release_1_5_hold_cells.rst``
027b   027a, RVT delay cells       routed          +21.5 LT   0 LT       +3.2 LT     --        0      7,148        ``027_release_1_5_hold_cells.rst``
027c   RVT delay cells alone       routed          +16.8 LT   0 LT       +6.3 LT     --        0      7,217        ``027_release_1_5_hold_cells.rst``
027d   027b, 5 ps routed margin    routed          +21.5 LT   0 LT       +4.6 LT     --        0      7,149        ``027_release_1_5_hold_cells.rst``
027e   027d, kernel window         signed off      +28.5      0          +4.1        --        0      7,149        ``027_release_1_5_hold_cells.rst``
027f   027d, whole run             signed off      +28.5      0          +4.1        --        0      7,149        ``027_release_1_5_hold_cells.rst``
028    release run, 1.4 to 1.5     1.4-1.5 signed  --         --         --          --        --     --           ``028_release_run.rst``
029a   1.5 answer in reset         routed          -20.5 LT   -334.5 LT  +5.1 LT     --        --     --           ``029_release_1_5_reset_access.rst``
029b   one clock gate a feed net   routed          +13.7 LT   0 LT       +5.2 LT     --        0      7,136        ``029_release_1_5_reset_access.rst``
029c   029b, kernel window         signed off      +15.2      0          +4.9        --        0      7,136        ``029_release_1_5_reset_access.rst``
029d   029b, whole run             signed off      +15.2      0          +4.9        --        0      7,136        ``029_release_1_5_reset_access.rst``
030    release run, 1.5            1.5 signed off  --         --         --          --        --     --           ``030_release_run.rst``
=====  ==========================  ==============  =========  =========  ==========  ========  =====  ===========  ======================
