.. ===========================================================================
.. r12_rev3.rst : revision 3.0, the 1.5 GHz grade
.. ===========================================================================

==================================================
R12 Revision 3.0: the 1.5 GHz grade of both levels
==================================================

1 Runs
======

Revision 3.0 runs revision 2.0 at a clk_dsp of 666.6 ps (specification,
section 12). Before it, ``make signoff`` was run once from a clean
checkout of commit d6fb2a3, which holds release 2.0 and the grade's locked
limits, with the build folder empty. The sign-off runs of this record are
listed in the following table.

=====  ==============  ==================================================  ==========================================
Run    Level           Checks                                              Result
=====  ==============  ==================================================  ==========================================
77     dpd_lane        full, ``make signoff`` from a clean checkout        SIGNOFF PASS, record check passed
78     dpd_top         the same                                            SIGNOFF PASS, record check passed
79     dpd_top_eco1    the same                                            SIGNOFF PASS, record check passed
80     dpd_lane_rev2   the same                                            SIGNOFF PASS, record check passed
81     dpd_top_rev2    the same                                            SIGNOFF PASS, record check passed
82     dpd_lane_rev3   full, first layout (trial L1)                       standard cells 22.76 mW over 22.3; no
                                                                           record row yet
83-91  dpd_lane_rev3   slack, power and goals, trials L2 to L6             section 5.2
92     dpd_lane_rev3   full, ``--record``, trial L6                        SIGNOFF PASS; then ``check-lane-clocks``
                                                                           failed on its clk_link match
93     dpd_lane_rev3   full, ``--record``, final lane                      SIGNOFF PASS, 22.10 mW of standard cells
94     dpd_lane_rev3   full, ``--release``                                 SIGNOFF PASS, record check passed
95-96  dpd_lane_rev3   bench, mutants and coverage, seeds 2 and 3          30/30, 20/20; 29/30, 19/20
97-98  dpd_top_rev3    bench, mutants and coverage, seeds 2 and 3          28/30, 19/20; 29/30, 20/20
99     dpd_top_rev3    full, ``--record``, final top                       SIGNOFF FAIL: electrical, slew at 12 pins; 28 checks passed
100    dpd_lane_rev3   full, ``--record``, final lane                      SIGNOFF PASS, figures recorded
=====  ==============  ==================================================  ==========================================

The last lines of the sign-off runs were as follows:

.. code-block:: text

   run 77: SIGNOFF PASS dpd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   run 78: SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   run 79: SIGNOFF PASS dpd_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   run 80: SIGNOFF PASS dpd_lane_rev2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   run 81: SIGNOFF PASS dpd_top_rev2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
           make signoff rc=0 elapsed=14915s
   run 93: figures: bench_lane_gsps=1.5002 ... power_mw=51.342 period_ns=0.6666
           setup_slack_ns=0.006564 hold_slack_ns=0.008844 ... standard_cell_power_mw=22.101
           SIGNOFF PASS dpd_lane_rev3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run 94: PASS  record       16 of 16 items passed, 0 s
           SIGNOFF PASS dpd_lane_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 99: FAIL  electrical   7 of 13 items passed, 490 s
                 fail slew/func/SS: 12 pins over; worst u_update.u_word_clock_gate.u_cell_copy7/SE 0.5525 ns (at most 0.32)
           PASS  drc          3 of 3 items passed, 2176 s
           figures: ... power_mw=496.29 period_ns=0.6666 setup_slack_ns=0.02122 hold_slack_ns=0.005199
           ... standard_cell_power_mw=20.412
           SIGNOFF FAIL dpd_top_rev3 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Three runs were stopped part way: a release run of trial L6's lane and a
recording run of the top on it, because the layouts that they read were
being rebuilt, and a recording run of the final top whose electrical
check failed (section 6). Their results are not used. Run 100 repeated
run 93 with ``--record``, because the rows that run 93 wrote were lost
from the working copy of ``runs/signoff.csv`` before they were committed.

2 Release 2.0 rebuilt end to end
================================

``make signoff`` ran from a clean checkout of commit d6fb2a3 in a folder
of its own, with an empty build folder and the threads pinned as the
Makefile sets them (four for each layout and sign-off run). It rebuilt
release 1.0, revision 1.1 and revision 2.0 from their sources, signed off
the five configurations one after another and ran the project's checks of
the three revisions. The checkout had no copy of the locked files beside
it, so the sign-off command marked its lock check not applicable there;
``signoff lock`` passed in the working tree. The figures of each run are
listed in the following table beside those of README sections 1, 2 and 4.

======  =============  ==========  =========  =========  ===================  ======================
Run     Level          Setup SS    Hold       Power      Recorded figures     Verdict
======  =============  ==========  =========  =========  ===================  ======================
77      dpd_lane       +2.6 ps     +3.4 ps    57.56 mW   README section 1     SIGNOFF PASS, record
78      dpd_top        +21.9 ps    +4.0 ps    643.82 mW  README section 1     SIGNOFF PASS, record
79      dpd_top_eco1   +20.4 ps    +4.0 ps    643.85 mW  README section 2     SIGNOFF PASS, record
80      dpd_lane_rev2  +3.5 ps     +0.4 ps    47.85 mW   README section 4     SIGNOFF PASS, record
81      dpd_top_rev2   +18.9 ps    +5.2 ps    465.02 mW  README section 4     SIGNOFF PASS, record
======  =============  ==========  =========  =========  ===================  ======================

Every figure of the table equals the README's, and each run's record
check passed, which compares every recorded figure. After the five runs
``make check``, ``check-eco`` and ``check-rev2`` passed (flat timing in
both modes at three corners, clocks, hold buffers, scan shift, cells and
floorplan of each revision). The whole run took 14,915 s (4 h 9 min): the
layouts of the three revisions took about 35 minutes, the sign-off runs
about 3 h 20 min, and the own checks the rest. The drc check was most of
each top's run (3,226 to 4,014 s). The times are those of a machine that
ran other layouts beside it, and no figure differed from the records, so
nothing needed a cause.

3 Causes found on revision 2.0's layouts
========================================

The databases of revision 2.0 and of release 1.0 were read again, with
no new layout. Every figure in this section is at SS in functional mode.

3.1 SLVT share of the top
-------------------------

``cell_report.py`` counts cells, not area, in the top's own netlist. The
share rose from 22.84% (10,435 of 45,684 cells) to 24.91% (11,444 of
45,945). The following table gives the SLVT cells after each stage.

=============  ============  =============  ========
Stage          Release 1.0   Revision 2.0   Change
=============  ============  =============  ========
synthesis      151           173            +22
placement      5,561         5,964          +403
clock tree     6,260         6,831          +571
global route   10,289        11,319         +1,030
final          10,435        11,444         +1,009
=============  ============  =============  ========

The repair on global routes made most SLVT cells at both revisions
(+4,032 and +4,492) and most of the difference. By role, synthesized cells
swapped to SLVT gave +2.14 points, and the 291 SLVT gates and gate copies
less 161 fewer SLVT leaf buffers gave +0.28 points. By path, the store's
read crossbar (``bank_data_q`` and ``rotate_select_q`` to the streamers'
``fetch_data_q``) held 6,033 of the 11,444 SLVT cells, 1,022 more than in
release 1.0. The bank output gate copies put its launch registers 19.9 ps
later on the mean (296.7 to 316.6 ps) and spread them over 30 ps instead
of 15, while the capture moved 16.5 ps. At the entry of the routed repair
the crossbar had 61% more deficit below the 10 ps margin than in release
1.0. The global-route estimates read the clock nets 41 to 51 ps later
than the final extraction, so 3,480 of the synthesized SLVT cells of
revision 2.0 ended on paths with 100 to 200 ps of slack.

3.2 Insertion and skew across the levels
----------------------------------------

The top's latest register in revision 2.0 is a bank output register
behind an ICGx5 copy, which takes 40.9 ps where release 1.0's leaf buffer
took 26.2 ps. The copy hangs on a BUFx24 leaf with a 176 um net that also
drives four RAM gates, and 1,934 of the 2,023 free registers sit one
buffer level deeper to meet the gated groups, so the top's mean moved
from 290.2 to 306.8 ps and its latest register from 303.1 to 330.9 ps.
The lanes moved by 2 to 5 ps only.

The skew figures of the records were not read the same way: release
1.0's 38.5 ps is the clock check's at FF, and revision 2.0's 90.8 ps the
flat check's at SS with the RAM clock pins counted. Read alike, the skew
across the levels rose from 84.1 to 90.8 ps (flat, SS) or from 36.0 to
58.4 ps (clock check, SS). In every lane the latest sink of the pair is
the top's, a kernel RAM pin at up to 345.7 ps, whose gate stands up to
114 um from its tree buffer and takes 43 to 47 ps where the flow assumed
42.

3.3 Sample arrivals at the lanes
--------------------------------

Every sample path has one top cell, the port buffer, and no repeater.
The earliest and latest arrival of each lane, from the mean clk_dsp edge
of its registers, are listed in the following table.

====  ========================  ========================
Lane  Release 1.0, SS (FF min)  Revision 2.0, SS (FF min)
====  ========================  ========================
0     35.8 to 377.1 (25.6)      50.5 to 380.5 (32.5)
1     35.6 to 355.6 (26.6)      47.9 to 366.8 (31.7)
2     37.4 to 386.4 (28.3)      50.9 to 388.9 (34.0)
3     35.4 to 358.5 (28.5)      51.8 to 370.0 (34.7)
4     33.5 to 361.3 (22.8)      48.9 to 367.1 (30.0)
5     39.8 to 374.0 (27.4)      48.2 to 393.3 (31.5)
6     35.3 to 361.0 (25.1)      50.2 to 368.4 (31.6)
7     31.4 to 362.2 (22.1)      42.9 to 373.0 (26.5)
====  ========================  ========================

In every lane 15.6 to 18.3 ps of the rise is the clock offset, since the
inputs count from the top's mean register arrival, which rose by 18.7 ps.
Lanes 0 to 3 take their samples from the west edge and lanes 4 to 7 from
the east, each at the lane's own height, so the paths do not split by
edge. Each port buffer stands in the channel that two lanes share, and
for lanes 0, 2 and 5, and 9 inputs of lane 7, that channel lies on the
far side of the pins, about 40 um more wire (up to 102.4 um) and up to
26 ps later than their neighbours. The latest input moved from lane 2
(386.4 ps) to lane 5 (393.3 ps). The record's 21 ps for release 1.0's
earliest arrival was not reproduced (22.1 ps at FF).

4 Timing plan at 666.6 ps
=========================

Revision 2.0's netlists were laid out with the grade's settings through
the clock tree (``make rev3-probe``, the lane with the grade's windows,
the top with revision 2.0's lane views). The worst setup paths after the
tree and its repair, by unit and register stage, are listed in the
following table (``scripts/path_units.py``; cells and SLVT cells on the
worst path of each row).

================  ==========================================  =====  =========  ============
Level and unit    Start to end                                Ends   Worst ps   Cells, SLVT
================  ==========================================  =====  =========  ============
lane, complex     ``u_blend.gain_q`` to ``qq_low_q``          18     +24.9      14, 5
multipliers
lane, complex     ``u_sample_line.operand_q`` to the          40     +25.3      17, 6
multipliers       partial products
lane, blend       ``use_b_q``, ``use_a_q``, ``half_b_q`` to   58     +27.4      18, 15
                  ``gain_q``
lane, envelope    ``in_sample_q`` to ``cross_q_q``            7      +30.9      16, 11
lane, tap sum     ``term_i_q`` to ``upper_i_q``               2      +32.8      16, 7
top, ports        lane to ``soutL_data``                      505    -37.7      5, 5
top, ports        lane to ``soutL_valid``                     4      -5.2       4, 4
top, lanes        ``sinL_tvalid`` to the lane                 8      +4.4       1, 1
top, store        ``side_bank_d3`` to ``side_field_q``        23     +34.5      12, 6
top, update       ``side_field_q`` to ``word_q``              24     +36.6      16, 14
top, streamers    ``bank_data_q`` to ``fetch_data_q``         27     +45.9      11, 6
================  ==========================================  =====  =========  ============

The sample outputs of lanes 4 and 5 are the only misses. The lane's view
gives 439.8 ps from its clock pin to ``sout_data``, of which about 140 ps
are three hold buffers that the lane's 50 ps hold window at the forwarded
clock called for, and the top adds 145 ps of wire and buffers from lane 4
up to its ports. The lane's window was therefore changed (section 5) and
no RTL was changed: every register-to-register path met 666.6 ps after
repair, and the cost of the grade is in SLVT cells, which section 6
recovers.

5 Lane
======

5.1 Windows
-----------

The lane of revision 2.0 held its sample inputs to -70 to 400 ps, and
three hold buffers on each sample port took about 146 ps at SS, so the
capture of ``sin_*`` would have missed 666.6 ps by about 40 ps. The grade
sets every input window from the arrivals that the top delivers on its
own trees (specification, section 12.3), so the hold edges lie under the
earliest arrivals. (This record first said that the ports then take no hold
buffers in functional mode. They do: record R13, section 8, counts two on
each sample bit of the grade's final lane.)
The windows moved with the top's trees over the trials, as listed in the
following table; the last row is the one signed off.

=================================  ==================  ==============  ==============  ==============
Top trees                          Measured samples    ``sin_*``       spine           reset
=================================  ==================  ==============  ==============  ==============
revision 2.0 (record R11)          26.5 to 393.3       15 to 440       40 to 390       80 to 420
root one level up (T5)             -4.4 to 394.2       -20 to 420      5 to 360        40 to 450
root one level up, final trials    10.4 to 406.8       -10 to 430      10 to 360       50 to 480
=================================  ==================  ==============  ==============  ==============

The sample outputs count from the forwarded clock. Their 50 ps hold edge
cost each output three hold buffers in the lane, about 140 ps at SS,
which the top's sample outputs of lanes 4 and 5 could not afford (section
4). The hold edge is now the forwarded edge, since the top repairs hold on
its own routes, and the setup edge moved from 750 to 800 ps.

5.2 Trials
----------

The lane met 666.6 ps in its first layout from synthesis at 666.6 ps, and
every check of its first full sign-off run passed but one goal: its
standard cells took 22.76 mW against at most 22.3 mW. The trials that
followed are listed in the following table, each judged by the sign-off
command's slack, power and goal groups.

=====  ==================================================  ===============  ============
Trial  Change                                              Standard cells   Setup, SS
=====  ==================================================  ===============  ============
L1     first layout, first windows (run 82)                22.76 mW         +20.8 ps
L2     SLVT cells to LVT where slack allows                22.53 mW         +17.8 ps
L3     the same, tree built without timing                 22.61 mW         +6.6 ps
L4     the same, leaves of up to 50 registers              22.34 mW         +16.6 ps
L5     leaves of up to 64 registers, recovery to 25 ps     22.12 mW         +4.3 ps
L6     final windows, recovery traced per round            22.10 mW         +6.5 ps
=====  ==================================================  ===============  ============

The tree builder's default took 90 buffers where revision 2.0 had 61, and
leaves of 64 registers took 57. In trial L6 the recovery had moved the
clock divider to LVT, and ``check-lane-clocks`` failed on clk_link, 23.7 ps
after its launching leaves (limit 20 ps). The recovery now leaves every
cell that makes a clock as it is, and the final lane matches within 5.3
ps.

6 Top
=====

The top's trials are listed in the following table. Each was judged by
the flow's own reports and by flat timing of both levels at SS and FF
(``scripts/flat_timing.tcl``), on layouts in trial folders.

=====  ====================================================  ================================================
Trial  Change                                                Result
=====  ====================================================  ================================================
T1     revision 2.0's flow at 666.6 ps                       setup +16.1 ps; SLVT 26.55%; insertion 342.6 ps,
                                                             skew 58.6 ps, across the levels 87.5 ps; reset
                                                             at the lanes 438.2 ps, over its window
T2     the tool's power recovery on the routed layout        SLVT 5.0%, but the wires of 8,895 nets were
                                                             removed, and routing them again left 1,060
                                                             violations; in the routed repair's own rounds
                                                             27,316 nets lost their wires
T3     own recovery: SLVT to LVT where slack allows, same    SLVT 6.3%, setup +16.4 ps, no wire changed
       footprint
T4     root mux one tree level above the lane tap            insertion 298.2 ps, skew 62.6 ps, across the
                                                             levels 62.6 ps
T5     T4 with the bank output gates on matched taps         insertion 289.8 ps, skew 58.3 ps, across the
                                                             levels 58.3 ps, samples -4.4 to 394.2 ps
T6     T5 with at most two gates a tap                       gates on taps 60 ps early; setup -86.5 ps on
                                                             global routes
T7     T5 with the wire in each gate's predicted arrival     21 gates on one upper buffer; register spread
                                                             122 ps
T8     T7 on leaf buffers only, eight gates a leaf           register spread 49 ps on estimated wires, the
                                                             latest 34 ps after the mean
T9     T5 with 55 ps for the RAM and bank output gates       crossbar at -72.6 ps on global routes
T10    T5 with delay cells after the root, set to a target   registers on target; detailed routing left 50
                                                             violations near the store
T11    T5 with 62 ps for the bank output gates               setup -24.4 ps behind the tree
=====  ====================================================  ================================================

The final layout is trial T5's flow on the final lane: the root
mux one level above the lane tap, the bank output gates on matched taps
and the own recovery after the routed repair. T6 to T11 each tried to
bring the bank output registers and the far kernel RAM pins nearer the
registers' mean, and each was dropped. Each layout of the same flow on a
new synthesis of the top put the top's registers 20 to 40 ps apart in
mean arrival, because the lane tap one level above the root differs with
the tree, and so the windows of section 5 carry 20 ps or more.

The recording run of the final top (run 99) failed its electrical check,
and every other check of it passed. Twelve pins are over the slew limit
at SS, the worst the test enables of the update word's gate copies at
0.55 ns (limit 0.32 ns). Placement repair had put a BUFx3 on that net,
the clock stage's repair sized it down to a BUFx2 once the gate copies
had joined the net, and no later repair sized it up, since no path times
a net that ``scan_mode`` holds constant. The first guess, that the power
recovery had moved this buffer to LVT, was wrong: the recovery now leaves
out every cell whose outputs no path times (18 cells), and the same 12
pins failed. A buffer tree over the test enables of each gate and its
copies (89 BUFx4 cells) was then tried on a trial layout: the sign-off
command's slack group passed and its electrical group left one pin over,
a repair buffer's input at 0.328 ns. That trial's tree put the top's
skew at 63.6 ps and the ``kctl_*`` arrivals at 409.4 ps, so the buffer
tree is not in the committed flow, and the top of revision 3.0 is not
signed off.


7 Tests
=======

The locked benches run unchanged at 666.6 ps, on the RTL in the sign-off
runs and on the netlists of both levels in their gate simulation. The
mutant draws of seeds 1 to 3 are listed in the following table beside
revision 2.0's; each cell gives the mutants caught of 30 and of the 20 in
control logic.

===========  =========================  =========================  =========================  ====================
Level        Seed 1                     Seed 2                     Seed 3                     Lines / branches
===========  =========================  =========================  =========================  ====================
lane, 2.0    29/30, 20/20               30/30, 20/20               28/30, 19/20               100% / 100%
lane, 3.0    29/30, 20/20 (run 93)      30/30, 20/20 (run 95)      29/30, 19/20 (run 96)      100% / 100%
top, 2.0     29/30, 20/20               28/30, 19/20               29/30, 20/20               99.26% / 98.50%
top, 3.0     29/30, 20/20 (run 99)      28/30, 19/20 (run 97)      29/30, 20/20 (run 98)      99.26% / 98.50%
===========  =========================  =========================  =========================  ====================

The RTL is revision 2.0's, so the draws hold the same mutants, and every
survivor is one of revision 2.0's: the blend select (L1 14), the tap
sum's flag reset (L3 21) and the link phase twin's reset (L3 101c) in the
lane, and the bank enable's side grant (T2 8), the streamer's beat bit
(T2 10), the sequencer's wrap (T2 100c) and the lower clamp bound (T3 19)
at the top. The proofs of ``make formal-lane-rev3`` and
``formal-top-rev3`` hold on the grade's RTL and fail on their bad inputs,
and the gate monitors answer T2 8 (``make rev3-gates-mutants``).

The four-state runs with revision 2.0's gate monitors pass on the grade
(``make rev3-gates``, 6 lane runs and 12 top runs), and fail on their bad
inputs. ECO 1's overlap monitor does not pass: at 666.6 ps the top
bench's ring reads come 80 ns apart, 120.01 clk_dsp cycles, a whole
number of the update engine's six-cycle report loop, so every read meets
the loop in the same cycle. The ring run then never clears
TLM_SATURATED in the cycle of an event and the update run never reads
the store in the engine's data cycle (each seen 0 times, against 3 and 2
at 709.2 ps; seeds 1 to 12 alike, since the seed changes only data). The
bench is locked, so ``rev3-overlaps`` stays as a listed miss, and ``make
rev3-overlaps-miss`` fails if either run prints anything else. With the
report stream moved by two clk_tlm cycles in a copy of the bench, both
runs reach their overlaps, and the miss check fails them.

8 Figures
=========

The main figures of revision 3.0 are listed in the following table
beside those of revision 2.0 (runs 80 and 81, the same as runs 63 and
75). The own figures come from ``make check-rev3`` on the signed-off
builds, and README section 5 gives the full table.

===================================  ====================  ====================
Figure                               Revision 2.0          Revision 3.0
===================================  ====================  ====================
clk_dsp                              709.2 ps              666.6 ps
Lane power, standard cells (E)       47.85, 20.36 mW       51.34, 22.10 mW
Top power with lanes, own cells (E)  465.02, 20.83 mW      496.29 mW, 20.41 mW
Lane setup SS, hold FF               +3.5, +0.4 ps         +6.6, +8.8 ps
Top setup SS, hold FF                +18.9, +5.2 ps        +21.2 ps, +5.2 ps (FF)
Top insertion, top skew (SS)         330.9, 54.1 ps        295.0, 55.3 ps
Skew across both levels (SS)         90.8 ps               55.3 ps
SLVT share, lane and top             21.4%, 24.9%          9.0%, 6.7%
Hold buffers, lane and top           2.94%, 1.39%          1.58%, 1.22%
Sample arrivals at the lanes         26.5 to 393.3 ps      -1.4 to 361.8 ps
===================================  ====================  ====================

9 Open, weak or not done
========================

* The top of revision 3.0 is not signed off: run 99 failed its
  electrical check on the slew of 12 test enable pins (section 6). The
  buffer tree that mends them was only tried on a trial layout.
* The reset and spine inputs of the lanes: on the final layouts the
  ``kctl_*`` inputs settle 380.3 ps after the lanes' mean edge at SS,
  20.3 ps past the window of 360 ps that the lane was signed off with, so
  ``check-rev3`` fails its flat timing at SS. Flat timing of both levels,
  which uses the real arrivals, meets setup everywhere (+4.4 ps at SS, on
  another path). The top's arrivals moved by 20 to 40 ps between layouts
  of the same flow on new syntheses, because the lane tap one level
  above the root mux differs with the tree; the window needs 400 ps or
  the root set to a target arrival (trial T10, dropped when its detailed
  routing left 50 violations), and both levels must then be built again.
* The capture of the samples is shown on paper in the specification,
  section 12.3, with the figures of the final lane, not before the first
  layout.
* The windows were set from trial layouts and widened once over the
  arrivals seen; each new top layout moved them.
* ECO 1's overlap monitor misses both overlaps at 666.6 ps, a property of
  the locked bench's timing (section 7). It stands as a listed miss.
* Release 3.0, one ``make signoff`` from a clean checkout for all seven
  configurations with ``--release`` at both grade levels, was not run in
  this session. ``make signoff`` was run end to end for the five
  configurations of release 2.0 (section 2).
* Margins are thin: the lane keeps +6.6 ps of setup at SS and its standard
  cells 22.10 mW against 22.3 mW; the top's flat setup is +4.4 ps at SS.
* The bank output registers remain the top's latest, about 36 ps after its
  registers' mean, and the far kernel RAM pins follow them. The SLVT
  share was brought down by recovering slack after the routed repair, not
  by moving the crossbar's launch clock.
* Every figure with a RAM in it is an estimate from typical views.
