.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The runs are
listed in the following table. ``signoff.csv`` holds the main figures of
runs 27 and 28 (release 1.0) and of run 39 (revision 1.1), as the
sign-off command wrote them with ``--record``, renewed for the bench and
power groups by runs 50, 51 and 56, those of runs 63 and 75
(revision 2.0) and those of runs 118 and 119 (revision 3.0). Its record check compares later runs
with it. Slacks are at SS for setup and the worst
corner for hold; a dash marks a figure that the run did not reach.

====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level     Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
1     dpd_lane  synthesis       -59         -8,900     .          .         .      3,909          r01_first_synthesis
1     dpd_top   synthesis       -235        -89,139    .          .         .      (with macros)  r01_first_synthesis
2     dpd_lane  placement       +18.3       0          .          0         .      .              r02_first_placement
2     dpd_top   placement       -3.8        -3.8       .          0         .      .              r02_first_placement
3     dpd_lane  sign-off 1      +1.1        0          -53.8      0         0      3,401.6        r03_lane_signoff
4     dpd_lane  sign-off 2      -33.8       -33.8      -57.4      0         0      3,386.6        r03_lane_signoff
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================

Runs 3 and 4 of the lane's sign-off followed, with the fixes named in
their record. Their figures are listed in the following table.

====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level     Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
5     dpd_lane  sign-off 3      .           .          .          0         0      .              r03_lane_signoff
6     dpd_lane  sign-off 4      -13.9       -13.9      -62.8      0         0      3,362          r03_lane_signoff
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================

The top's back end (record R04), the lane's closure (record R05) and the
sign-off runs of both levels (record R06) followed. Their figures are
listed in the following table.

====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level     Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
7     dpd_top   hold            -25.0       -6,657     -295.5     .         .      .              r04_top_backend
8     dpd_top   hold            +4.5        0          met        .         .      .              r04_top_backend
9     dpd_top   global route    -88.5       -18,408    .          532       .      .              r04_top_backend
10    dpd_top   global route    +1.1        0          0.0        16        .      .              r04_top_backend
11    dpd_top   detailed route  -0.5        -0.6       .          .         6      .              r04_top_backend
12    dpd_top   final           -18.1       -35.9      +5.4       .         0      .              r04_top_backend
13    dpd_top   routed repair   +4.7        0          +5.3       .         0      .              r04_top_backend
14    dpd_top   sign-off 1      -10.2       -10.2      +5.9       .         0      6,560          r06_signoffs
15    dpd_lane  sign-off 7      -1.2        -1.2       -16.4      0         0      3,418          r05_lane_closure
16    dpd_lane  sign-off 8      +1.6        0          -15.0      0         0      3,419          r05_lane_closure
17    dpd_top   sign-off 2      +22.0       0          +5.6       5         0      6,701          r06_signoffs
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================

The DRC column of runs 11 to 17 counts the router's markers besides the
1,060 that it places between the notch pins and the die's edge (record
R04); sign-off's own DRC and routing checks pass on every routed run.

The closure of both levels (record R07) followed. Runs 18 to 26 judged
single checks or a level's own run; runs 27 to 30 are release 1.0. Their
figures are listed in the following table.

====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level     Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
18    both      flat timing     +6.0        0          +7.7       .         .      .              r07_closure
19    dpd_lane  sign-off 9      +8.8        0          +1.9       0         0      3,384          r07_closure
20    dpd_top   IR check        .           .          .          .         .      .              r07_closure
21    dpd_lane  sign-off 10     .           .          .          0         0      .              r07_closure
22    dpd_top   DRC check       .           .          .          .         0      .              r07_closure
23    dpd_lane  sign-off 11     +2.6        0          +3.4       0         0      3,406          r07_closure
24    dpd_top   slack, IR       pass        0          pass       .         .      .              r07_closure
25    dpd_top   electrical      pass        0          pass       .         .      .              r07_closure
26    dpd_top   electrical      pass        0          pass       .         .      .              r07_closure
27    dpd_lane  release record  +2.6        0          +3.4       0         0      3,406          r07_closure
28    dpd_top   release record  +21.9       0          +4.0       0         0      7,060          r07_closure
29    dpd_lane  release         +2.6        0          +3.4       0         0      3,406          r07_closure
30    dpd_top   release         +21.9       0          +4.0       0         0      7,060          r07_closure
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================

Run 18 is the flat timing check on the layout of the CI build of commit
edc556a, with the top's port budgets counted from its own registers.
Runs 20, 22, 24, 25 and 26 ran single checks of the sign-off command
(``--only``) with their own output folders.

Functional ECO 1 (record R08) followed. Runs 31 to 35 are its trials 1
to 5, on the release build of commit 174c4b9. Each was judged by the
flow's own report, and trials 3 to 5 also by groups of the sign-off
command (``--only``), which found the faults that the record lists. Run
36 is a whole sign-off of the ECO on the release 1.1 build, beside the
recording runs. It failed only its record check, since no row for the
ECO stood in ``signoff.csv`` yet. Runs 37 to 40 are release 1.1. Their
figures are listed in the following table.

====  ============  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level         Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ============  ==============  ==========  =========  =========  ========  =====  =============  ========================
31    dpd_top_eco1  ECO route       -265.3      -1,020.9   -13.6      .         0      .              r08_eco1
32    dpd_top_eco1  ECO route       -67.3       -118.1     +5.3       .         0      .              r08_eco1
33    dpd_top_eco1  ECO final       +17.6       0          +5.3       .         0      .              r08_eco1
34    dpd_top_eco1  ECO final       +17.6       0          +5.3       .         0      7,084          r08_eco1
35    dpd_top_eco1  ECO final       +17.7       0          +5.3       .         0      7,084          r08_eco1
36    dpd_top_eco1  sign-off 1      +20.4       0          +4.0       0         0      7,084          r08_eco1
37    dpd_lane      release record  +2.6        0          +3.4       0         0      3,406          r08_eco1
38    dpd_top       release record  +21.9       0          +4.0       0         0      7,060          r08_eco1
39    dpd_top_eco1  release record  +20.4       0          +4.0       0         0      7,084          r08_eco1
40    dpd_top_eco1  release         +20.4       0          +4.0       0         0      7,084          r08_eco1
====  ============  ==============  ==========  =========  =========  ========  =====  =============  ========================

Run 31 read its timing before the parasitics of the routed change were
loaded, so its figures are estimates. The slacks of runs 31 to 35 are the
flow's own, after the ECO's route or final stage.

Runs 41 to 58 repeat groups of the sign-off command (``--only``) on the
release build of revision 1.1, with no layout run. Runs 41 to 43 are its
power check alone (record R09). Runs 44 to 49 are mutant draws with
seeds 2 and 3 on the benches of release 1.1, and runs 50 to 58 the
recording runs and draws on the extended benches (record R10). They are
listed in the following table.

====  ============  ============================================  ===========================  ===========
Run   Level         Checks                                        Result                       Record
====  ============  ============================================  ===========================  ===========
41    dpd_lane      power                                         57.56 mW                     r09_power
42    dpd_top       power                                         643.82 mW                    r09_power
43    dpd_top_eco1  power                                         643.87 mW                    r09_power
44    dpd_lane      mutants, seed 2                               29 of 30, 19 of 20           r10_bench
45    dpd_lane      mutants, seed 3                               28 of 30, 19 of 20           r10_bench
46    dpd_top       mutants, seed 2                               27 of 30, 17 of 20           r10_bench
47    dpd_top_eco1  mutants, seed 2                               27 of 30, 17 of 20           r10_bench
48    dpd_top       mutants, seed 3                               26 of 30, 18 of 20           r10_bench
49    dpd_top_eco1  mutants, seed 3                               26 of 30, 18 of 20           r10_bench
50    dpd_top       design, bench, mutants, coverage, gatesim,    pass, 643.82 mW recorded     r10_bench
                    power, recorded
51    dpd_top_eco1  the same                                      pass, 643.85 mW recorded     r10_bench
52    dpd_top_eco1  mutants, seed 2                               29 of 30, 19 of 20           r10_bench
53    dpd_top_eco1  mutants, seed 3                               29 of 30, 20 of 20           r10_bench
54    dpd_top       mutants, seed 2                               29 of 30, 19 of 20           r10_bench
55    dpd_top       mutants, seed 3                               29 of 30, 20 of 20           r10_bench
56    dpd_lane      design, bench, mutants, coverage, gatesim,    pass, 57.56 mW recorded      r10_bench
                    power, recorded
57    dpd_lane      mutants, seed 2                               29 of 30, 20 of 20           r10_bench
58    dpd_lane      mutants, seed 3                               28 of 30, 19 of 20           r10_bench
====  ============  ============================================  ===========================  ===========

Runs 59 to 76 belong to revision 2.0 (record R11). Runs 59 to 61 judge
the release folders of release 1.0 and revision 1.1, rebuilt from an
empty build folder. They are listed in the following table.

====  =============  ========================  ==========  =========  =========  =============  ===========
Run   Level          Checks                    WNS (ps)    Hold (ps)  Power mW   Cell area um2  Record
====  =============  ========================  ==========  =========  =========  =============  ===========
59    dpd_lane       full, release 1.0         +2.6        +3.4       57.56      3,406          r11_rev2
60    dpd_top        full, release 1.0         +21.9       +4.0       643.82     7,060          r11_rev2
61    dpd_top_eco1   full, revision 1.1        +20.4       +4.0       643.85     7,084          r11_rev2
62    dpd_lane_rev2  full, no record row       +3.5        +0.4       47.85      3,425          r11_rev2
63    dpd_lane_rev2  full, recorded            +3.5        +0.4       47.85      3,425          r11_rev2
64    dpd_lane_rev2  full, release             +3.5        +0.4       47.85      3,425          r11_rev2
65    dpd_lane_rev2  mutants, coverage         29 of 30    20 of 20   .          .              r11_rev2
66    dpd_lane_rev2  the same, seed 2          30 of 30    20 of 20   .          .              r11_rev2
67    dpd_lane_rev2  the same, seed 3          28 of 30    19 of 20   .          .              r11_rev2
68    dpd_top_rev2   mutants, coverage         29 of 30    20 of 20   .          .              r11_rev2
69    dpd_top_rev2   the same, seed 2          28 of 30    19 of 20   .          .              r11_rev2
70    dpd_top_rev2   the same, seed 3          29 of 30    20 of 20   .          .              r11_rev2
71    dpd_top_rev2   groups, trial T5          pass        pass       .          .              r11_rev2
72    dpd_top_rev2   groups, trial T7          pass        pass       465.0      .              r11_rev2
73    dpd_top_rev2   slack, electrical, T7     +23.2       +6.0       .          .              r11_rev2
74    dpd_top_rev2   slack, electrical, T8     +18.9       +5.2       .          .              r11_rev2
75    dpd_top_rev2   full, recorded            +18.9       +5.2       465.02     6,971          r11_rev2
76    dpd_top_rev2   full, release             +18.9       +5.2       465.02     6,971          r11_rev2
====  =============  ========================  ==========  =========  =========  =============  ===========

For runs 65 to 70 the slack columns give the mutants caught of 30 and of
20 in control logic. Run 72 failed its electrical check (trial T7).

Runs 77 to 126 belong to revision 3.0 (records R12 to R15). Runs 105
to 111 are release 3.0, one ``make signoff`` from a clean checkout, and
runs 113 to 119 the grade with its mends, south pins and tester input
buffers. Runs 120 to 126 are one ``make signoff`` of all seven
configurations from a clean checkout of commit fff0aa9. Run 113 was
stopped after its electrical check failed, and run 114 failed its goal
on the lane's standard cells (22.45 mW). Runs 77 to 81 are
``make signoff`` from a clean checkout of release 2.0. They are listed in
the following table.

======  =============  ========================  ==========  =========  =========  =============  ===========
Run     Level          Checks                    WNS (ps)    Hold (ps)  Power mW   Cell area um2  Record
======  =============  ========================  ==========  =========  =========  =============  ===========
77      dpd_lane       full, release 1.0         +2.6        +3.4       57.56      3,406          r12_rev3
78      dpd_top        full, release 1.0         +21.9       +4.0       643.82     7,060          r12_rev3
79      dpd_top_eco1   full, revision 1.1        +20.4       +4.0       643.85     7,084          r12_rev3
80      dpd_lane_rev2  full, revision 2.0        +3.5        +0.4       47.85      3,425          r12_rev3
81      dpd_top_rev2   full, revision 2.0        +18.9       +5.2       465.02     6,971          r12_rev3
82      dpd_lane_rev3  full, trial L1            +20.8       +9.1       52.00      3,559          r12_rev3
83-91   dpd_lane_rev3  slack, power, goals       +1.5 to     +8.4 to    51.34 to   .              r12_rev3
                       (trials L2 to L6)         +17.8       +9.3       51.85
92      dpd_lane_rev3  full, recorded, L6        +6.5        +8.8       51.34      3,533          r12_rev3
93      dpd_lane_rev3  full, recorded, final     +6.6        +8.8       51.34      3,533          r12_rev3
94      dpd_lane_rev3  full, release             +6.6        +8.8       51.34      3,533          r12_rev3
95      dpd_lane_rev3  mutants, seed 2           30 of 30    20 of 20   .          .              r12_rev3
96      dpd_lane_rev3  mutants, seed 3           29 of 30    19 of 20   .          .              r12_rev3
97      dpd_top_rev3   mutants, seed 2           28 of 30    19 of 20   .          .              r12_rev3
98      dpd_top_rev3   mutants, seed 3           29 of 30    20 of 20   .          .              r12_rev3
99      dpd_top_rev3   full, recorded, final     +21.2       +5.2       496.29     6,876          r12_rev3
100     dpd_lane_rev3  full, recorded again      +6.6        +8.8       51.34      3,533          r12_rev3
101     dpd_lane_rev3  full, new windows         +11.7       +9.2       51.49      3,532          r13_rev3_closure
102     dpd_top_rev3   full, recorded, final     +25.0       +4.7       .          7,174          r13_rev3_closure
103     dpd_lane_rev3  full, recorded, final     +11.7       +9.2       51.49      3,532          r13_rev3_closure
104     dpd_top_rev3   full, recorded, final     +25.0       +4.7       498.73     7,174          r13_rev3_closure
105     dpd_lane       full, release 3.0 run     +2.6        +3.4       57.56      3,406          r13_rev3_closure
106     dpd_lane_rev3  full, release             +11.7       +9.2       51.49      3,532          r13_rev3_closure
107     dpd_lane_rev2  full, release 3.0 run     +3.5        +0.4       47.85      3,425          r13_rev3_closure
108     dpd_top        full, release 3.0 run     +21.9       +4.0       643.82     7,060          r13_rev3_closure
109     dpd_top_rev3   full, release             +25.0       +4.7       498.73     7,174          r13_rev3_closure
110     dpd_top_eco1   full, release 3.0 run     +20.4       +4.0       643.85     7,084          r13_rev3_closure
111     dpd_top_rev2   full, release 3.0 run     +18.9       +5.2       465.02     6,971          r13_rev3_closure
112     dpd_lane_rev3  full, comment corrected   +11.7       +9.2       51.49      3,532          r13_rev3_closure
113     dpd_lane_rev3  full, mended RTL          .           .          .          .              r14_rev3_mends
114     dpd_lane_rev3  full, no gate clones      +1.9        +8.2       51.69      3,537          r14_rev3_mends
115     dpd_lane_rev3  full, leaves of 64        +5.4        +8.7       51.38      3,522          r14_rev3_mends
116     dpd_lane_rev3  full, recorded, final     +5.4        +8.7       51.38      3,522          r14_rev3_mends
117     dpd_top_rev3   full, recorded, final     +20.8       +5.2       500.22     7,298          r14_rev3_mends
118     dpd_lane_rev3  full, recorded, final     +5.4        +8.7       51.38      3,522          r15_rev3_testers
119     dpd_top_rev3   full, recorded, final     +20.8       +5.2       500.22     7,298          r15_rev3_testers
120     dpd_lane       full, release 1.0         +2.6        +3.4       57.56      3,406          r15_rev3_testers
121     dpd_lane_rev3  full, release             +5.4        +8.7       51.38      3,522          r15_rev3_testers
122     dpd_lane_rev2  full, revision 2.0        +3.5        +0.4       47.85      3,425          r15_rev3_testers
123     dpd_top        full, release 1.0         +21.9       +4.0       643.82     7,060          r15_rev3_testers
124     dpd_top_rev3   full, release             +20.8       +5.2       500.22     7,298          r15_rev3_testers
125     dpd_top_eco1   full, revision 1.1        +20.4       +4.0       643.85     7,084          r15_rev3_testers
126     dpd_top_rev2   full, revision 2.0        +18.9       +5.2       465.02     6,971          r15_rev3_testers
======  =============  ========================  ==========  =========  =========  =============  ===========

For runs 95 to 98 the slack columns give the mutants caught of 30 and of
20 in control logic. The power of run 82 is over the goal of
``dpd_lane_rev3`` for its standard cells (22.76 mW against 22.3 mW). Run
99 failed its electrical check (slew at 12 test enable pins), and its
figures were not kept in ``signoff.csv``. Run 102 failed its levels
check, because the lane's GDS had been written again after run 101, and
its rows were dropped. Runs 103 and 104 held the recorded figures of
release 3.0. Runs 116 and 117 held those of revision 3.0 until runs 118
and 119 wrote them again, the lane's unchanged and the top's power and
standard-cell power 0.001 mW higher.

