.. ============================================================================
.. 020_redundant_faults.rst  Redundant faults of releases 1.4.1 and 1.5
.. ============================================================================

===================================================
Run 020: Redundant Faults of Releases 1.4.1 and 1.5
===================================================

1. Runs
=======

Release 1.4.1's test set (run 017) counts 22,985 collapsed faults as
UT_REDUNDANT, and release 1.5's counts 24,974. The pattern generator's
search was their only proof. Run 020 breaks them down by cell type and
cause, counts the cells whose inputs synthesis joined onto one net, and
proves faults redundant with the equivalence checker, each on a copy of
the final netlist with the fault planted. The runs below were made with
``scripts/redundant_faults.py``, ``scripts/redundant.mk`` and
``tools/redundant_proof.sh``, with every proof pinned to four cores.
Run 020a is the pattern generator on four threads, without the complete
search and with the functional power-up, as in run 017.

=====  ===============================================  ================
Run    Content                                          Wall time
=====  ===============================================  ================
020a   release 1.4.1 fault list made again              8 min 38 s
020b   release 1.4.1 causes and joined-input cells      36 s
020c   release 1.4.1, uniform sample of 60, seed 17     3 min 48 s
020d   release 1.4.1, all 240 reconvergent faults       11 min 15 s
020e   release 1.4.1, all 391 faults of cause other     22 min 44 s
020f   release 1.4.1, 60 joined faults, seed 17         3 min 46 s
020g   release 1.5 causes and joined-input cells        34 s
020h   release 1.5, uniform sample of 60, seed 17       4 min 2 s
020i   release 1.5, all 300 reconvergent faults         17 min 50 s
020j   release 1.5, the one fault of cause held         40 s
020k   release 1.5, all 417 faults of cause other       21 min 24 s
020l   release 1.5, 60 joined faults, seed 17           3 min 35 s
=====  ===============================================  ================

The commands were these, with release 1.5's inputs copied to
``build/atpg/red_15/inputs`` first (``$R15`` below stands for its
netlist, fault list and output folder, and
``REDUNDANT_TEST_MODE='atpg/test_mode.txt atpg/test_mode_dft.txt'``)::

    make atpg_run ATPG_OUT=build/atpg/red_141 ATPG_SEARCH=0 ATPG_POWER_UP=functional ATPG_THREADS=4
    make redundant_report
    make redundant_proof
    make redundant_proof REDUNDANT_CAUSE=reconvergent REDUNDANT_SAMPLE=1000
    make redundant_proof REDUNDANT_CAUSE=other REDUNDANT_SAMPLE=1000
    make redundant_proof REDUNDANT_CAUSE=joined
    make redundant_report $R15
    make redundant_proof $R15
    make redundant_proof $R15 REDUNDANT_CAUSE=reconvergent REDUNDANT_SAMPLE=1000
    make redundant_proof $R15 REDUNDANT_CAUSE=held REDUNDANT_SAMPLE=1000
    make redundant_proof $R15 REDUNDANT_CAUSE=other REDUNDANT_SAMPLE=1000
    make redundant_proof $R15 REDUNDANT_CAUSE=joined

2. Fault Lists
==============

Run 020a read release 1.4.1's final netlist (SHA-256 ``473e0ebf...``,
the netlist of run 017) and the chain report of release 1.4. Its counts
by class and group equal run 017's in every cell of the table, among
them 22,985 UT_REDUNDANT (22,980 in group other, 5 out of chain) and
test coverage 92.02%. Its pattern file is the committed hand-off file
(``ecd30266...``) byte for byte, and its coverage report differs from the
committed one only in the thread count. Its log splits the redundant
faults into 22,354 "redundant at its gate" and 631 left by the search.

Release 1.5's list (SHA-256 ``feaffce0...``) is that of its pattern
set, made with the complete search and the test-mode power-up on its
final netlist (SHA-256 ``4e25783e...``). It counts 24,974 UT_REDUNDANT (24,968 in group other, 6
out of chain), of which 24,256 are redundant at their gate and 191 were
proven by the complete search, at test coverage 98.92%.

3. Causes
=========

Each redundant fault is given the first cause below that explains it.
The cell's own truth table comes first. Then the reachable values of its
input nets are taken from a fan-in cone of at most 14 free nets and six
levels, and a fault that still passes its cell is followed through a
fan-out window of at most four levels, 24 cells and 18 free inputs. A
stuck output with one load is taken as that load's pin, and a stuck net
with several loads must be masked at every one of them.

==============  ================================================================
Cause           Meaning
==============  ================================================================
joined          the pin shares its net with another input of its cell, and the
                cell's output is the same for every value of its distinct nets
reconvergent    no reachable value lets the fault out of its cell or window,
                with tie cells and held inputs free
tied            as reconvergent, but only with the tie cells' values
held            as reconvergent, but only with the test constraints held
unused          the fault reaches only outputs of its cell that drive nothing
other           not explained within the cone and the window
==============  ================================================================

The held test constraints are scan_en at 0, pwr_req and hresetn at 1,
and the controller flops that the coverage report proves constant (20 in
release 1.4.1, 22 in release 1.5 with the test-mode register). The
script checks that the D input of every held flop comes out at its
listed value under these constraints before it uses them.

The faults fall into the causes below.

==============  ==================  ==================
Cause           Release 1.4.1       Release 1.5
==============  ==================  ==================
joined          22,354 (97.3%)      24,256 (97.1%)
reconvergent    240 (1.0%)          300 (1.2%)
tied            0                   0
held            0                   1
unused          0                   0
other           391 (1.7%)          417 (1.7%)
total           22,985              24,974
==============  ==================  ==================

The joined count equals the generator's "redundant at its gate" count
in both releases. Of the reconvergent faults, 138 (release 1.4.1) and
205 (release 1.5) needed the fan-out window. A larger window (eight
levels, 64 cells, 20 free inputs) explained only 12 more of release
1.4.1's 391, so the window was left at its size. No redundant fault needs
a tie cell, and the one held fault of release 1.5
(``u_engine/_70490_/A2`` sa1) is masked only with the constraints within
its window. So few faults need the constraints because the generator
calls a fault redundant only after a search with the held inputs and the
controller free, and counts a fault that the constraints alone mask as
UT_BLOCKED.

The cell types with most redundant faults are given below for release
1.4.1, the rest taken together.

============  ========  ============  ========  ========
Cell          joined    reconvergent  other     total
============  ========  ============  ========  ========
AO32x1        10,140    71            81        10,292
OA332x1       6,938     4             0         6,942
AO332x1       3,426     25            26        3,477
AO332x2       808       2             0         810
OA331x1       529       0             0         529
AO32x2        116       8             24        148
AO331x1       78        11            57        146
OA331x2       82        0             0         82
rest          237       119           203       559
============  ========  ============  ========  ========

Release 1.5 has the same leading cells, the table below again.

============  ========  ============  ========  ========  ========
Cell          joined    reconvergent  held      other     total
============  ========  ============  ========  ========  ========
AO32x1        10,342    38            1         53        10,434
OA332x1       9,064     13            0         2         9,079
AO332x1       3,332     36            0         14        3,382
AO332x2       656       2             0         0         658
OA331x1       502       0             0         7         509
AO331x1       88        9             0         41        138
AO32x2        108       0             0         15        123
AO21x1        0         30            0         78        108
rest          164       172           0         207       543
============  ========  ============  ========  ========  ========

Every breakdown, fault by fault, is in ``redundant_causes.txt`` of each
output folder, and the whole tables in ``redundant_report.txt``.

4. Joined-Input Cells and Area
==============================

Synthesis maps many two-term and three-term AND-OR functions onto wider
cells with two inputs on one net, most often AO32x1 with A2 and A3
joined, which computes AO22. Every combinational cell with two or more
inputs on one net was counted, leaving out the unused spares, whose
inputs are all tied. Each was set against the smallest cell of the same
threshold voltage that computes its merged function.

====================================  ==================  ==================
Figure                                Release 1.4.1       Release 1.5
====================================  ==================  ==================
joined-input cells                    8,996               9,875
unused spares left out                276                 297
their area                            1,209.35 um2        1,334.36 um2
share of the standard-cell area       17.15% of 7,051.7   18.65% of 7,154.9
as the smallest single cells          1,348.90 um2        1,483.69 um2
cells with no single cell             919                 1,084
area to recover                       0.23 um2            0.12 um2
====================================  ==================  ==================

The largest groups of release 1.4.1 are these.

==========  ==================  ======  ==========  ==========  ==========
Cell        Joined              Cells   Area (um2)  Single      Area (um2)
==========  ==================  ======  ==========  ==========  ==========
AO32x1      A2=A3               5,002   583.43      AO22x1      656.36
OA332x1     A2=A3, B2=B3        1,694   271.68      OA222x2     296.38
AO332x1     A2=A3, B2=B3        677     108.58      AO222x2     118.45
AO332x1     A2=A3               190     30.47       AO322x2     41.55
AO331x1     A1=B1               189     27.56       none        27.56
==========  ==================  ======  ==========  ==========  ==========

This is not area to recover. In this library the wider cell is the
smaller one (AO32x1 is 0.117 um2 and AO22x1 0.131 um2, OA332x1 0.160 um2
and OA222x2 0.175 um2, at every threshold voltage), so synthesis joined
the inputs to save area. Replacing every cell that has a single equal
would add 139.5 um2 in release 1.4.1 and 149.3 um2 in release 1.5. Only
two AOI221x1 cells of release 1.4.1 and one of release 1.5 have a
smaller equal (O2A1O1Ixp33). The standard-cell area read from the
Liberty files, 7,051.7 um2 without taps, fill, decap and macros, agrees
with the 7,052 um2 of run 016.

5. Proofs
=========

Each proof compares the final netlist with a copy in which the fault's
pin is cut from its net and tied to the stuck value by a tie cell. Both
copies have the held controller flops replaced by tie cells at their
proven values, and the checker holds scan_en at 0 and pwr_req and
hresetn at 1. Registers are paired by name, so the next state of every
flop, every macro input and every output are compared in one frame from
any state, as a capture does. Each proof ran on one solver thread with a
600 s budget, four at a time. Only exit 0 counts as proven. Exit 1 is a
difference, so the fault is not redundant, and exit 2 is no answer, and
both count as not detected. Every run also planted two randomly drawn DT
faults and the detected twin of one sampled fault, and each of these had
to be refuted.

The outcomes are given below.

=====  ==============================  =======  =======  =========  ========  ==========
Run    Faults                          Proven   Refuted  Undecided  Controls  Proof time
=====  ==============================  =======  =======  =========  ========  ==========
020c   1.4.1, 60 of 22,985, uniform    60       0        0          3 of 3    8 to 21 s
020d   1.4.1, reconvergent, all 240    240      0        0          3 of 3    6 to 15 s
020e   1.4.1, other, all 391           391      0        0          3 of 3    8 to 25 s
020f   1.4.1, 60 of 22,354 joined      60       0        0          3 of 3    9 to 14 s
020h   1.5, 60 of 24,974, uniform      60       0        0          3 of 3    10 to 16 s
020i   1.5, reconvergent, all 300      300      0        0          3 of 3    8 to 25 s
020j   1.5, held, the one fault        1        0        0          3 of 3    11 to 13 s
020k   1.5, other, all 417             417      0        0          3 of 3    7 to 18 s
020l   1.5, 60 of 24,256 joined        60       0        0          3 of 3    9 to 15 s
=====  ==============================  =======  =======  =========  ========  ==========

The uniform samples are drawn from the whole redundant list of each
release with Python's ``random.Random(17).sample`` over the faults in
the order of their numbers. Release 1.4.1's sample drew 58 joined
faults, one reconvergent and one other, and release 1.5's drew 58 joined
and two other. The two joined samples share no fault with the uniform
ones. The tallies ended as follows::

    REDUNDANT PASS 60 of 60 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 240 of 240 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 391 of 391 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 60 of 60 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 60 of 60 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 300 of 300 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 1 of 1 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 417 of 417 proven redundant, 3 of 3 controls refuted
    REDUNDANT PASS 60 of 60 proven redundant, 3 of 3 controls refuted

Every fault outside the joined cause was proven one by one, 631 in
release 1.4.1 and 718 in release 1.5. The joined faults rest on their
cell's truth table, which is itself a proof that holds in every mode,
and the checker confirmed the 118 of each release that the samples
drew. No sampled fault was refuted or left undecided, so the test
coverage stays as reported.

The figures below scale the samples' 95% upper bound (Clopper-Pearson,
none missed) to the list. They are extrapolations, not measured
coverage.

================================================  =============  =============
Test coverage                                     Release 1.4.1  Release 1.5
================================================  =============  =============
as reported, and with every proof counted         92.02%         98.92%
extrapolated, uniform sample, upper share 4.87%   91.66%         98.52%
extrapolated, joined faults only, 118 proofs,     91.84%         98.72%
upper share 2.51%
================================================  =============  =============

6. Checks Seen to Fail
======================

Each new check was run once on a bad input, and the small case
(``tests/cases/redundant``, ``make redundant_selftest``) passed: 16 of
16 expected causes, 16 faults proven and its three DT faults refuted,
among them ``u_x/Y`` sa0, which only a scan load can detect.

==========================  ====================================================
Check                       Bad input and result
==========================  ====================================================
``make redundant_report``   the small case's expectations with ``u_tied/B`` sa0
                            given as held: "u_tied/B sa0 is tied, expected
                            held", "REDUNDANT FAIL 1 of 16 expected causes
                            differ"
``make redundant_report``   release 1.4.1 with pwr_req held at 0: "REDUNDANT
                            FAIL held flop
                            u_aon/u_psc/u_pwr_req_sync/stage1_q$_SDFF_PP0_: D
                            is 0 under the test constraints, listed 1"
``make redundant_proof``    the small case's fault list with ``u_x/Y`` sa0 given
                            as UT_REDUNDANT: refuted, "REDUNDANT MISS 16 of 17
                            proven redundant, 1 refuted, 0 undecided, counted
                            not detected"
==========================  ====================================================

The held-flop check also failed on the first real run, where the script
read the flops' state pair as (IQ, IQN) while the kit's Liberty names it
(IQN, IQNN): "held flop u_aon/u_psc/eng_rst_req$_SDFFE_PP1P_: D is 1
under the test constraints, listed 0". With every held output inverted
the proofs would have run under false constraints. The script now reads
the pair from each flop's ``ff`` group.

7. Not Checked
==============

The proofs judge one capture frame with the held flops tied. A fault
whose only effect is on a held flop's next state would pass them, and
would only show in a later pattern. The out-of-chain redundant faults (5
in release 1.4.1, 6 in release 1.5) are all joined-input pins, which are
redundant in any mode. Faults on the unproven ``engine_available`` flop
and on macro outputs are not treated by the causes, which take a
register or macro pin as other. The joined-input cells were compared
only against single cells of the same function. A cell with an input
inverted, two cells, or a change in drive or timing was not weighed, and
neither was the extra pin load that a joined net carries. The runs did
not change the pattern sets or their coverage reports.
