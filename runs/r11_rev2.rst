.. ===========================================================================
.. r11_rev2.rst : revision 2.0, clock gates at both levels
.. ===========================================================================

===============================================
R11 Revision 2.0: clock gates at both levels
===============================================

1 Runs
======

Revision 2.0 adds 11 clock gates to each lane and 83 to the top
(specification, section 11) and lays both levels out again from
synthesis on the floorplans of release 1.0. Its sources are the patched
copy of revision 1.1 with ``rev2/rtl.patch``. The benches of revision 1.1
are unchanged. The release folders were rebuilt from an empty build folder
with the targets that ``make signoff`` calls, and the sign-off command was
run on them and on revision 2.0 as listed in the following table. The
layout trials of section 3 were judged with the project's own clock and
timing scripts and with sign-off groups (``--only``) where a table row
says so.

====  =============  ===================================================  =====================================
Run   Level          Checks                                               Result
====  =============  ===================================================  =====================================
59    dpd_lane       full, on the rebuilt release 1.0                     SIGNOFF PASS, record check passed
60    dpd_top        full, on the rebuilt release 1.0                     SIGNOFF PASS, record check passed
61    dpd_top_eco1   full, on the rebuilt revision 1.1                    SIGNOFF PASS, record check passed
62    dpd_lane_rev2  full                                                 every check passed; no record row yet
63    dpd_lane_rev2  full, ``--record``                                   SIGNOFF PASS
64    dpd_lane_rev2  full, ``--release``                                  SIGNOFF PASS
65    dpd_lane_rev2  mutants and coverage, default seed                   29 of 30, 20 of 20; 100% / 100%
66    dpd_lane_rev2  mutants and coverage, seed 2                         30 of 30, 20 of 20; 100% / 100%
67    dpd_lane_rev2  mutants and coverage, seed 3                         28 of 30, 19 of 20; 100% / 100%
68    dpd_top_rev2   mutants and coverage, default seed                   29 of 30, 20 of 20; 99.26% / 98.50%
69    dpd_top_rev2   mutants and coverage, seed 2                         28 of 30, 19 of 20; 99.26% / 98.50%
70    dpd_top_rev2   mutants and coverage, seed 3                         29 of 30, 20 of 20; 99.26% / 98.50%
71    dpd_top_rev2   slack, electrical, clocks, power, IR, goals          slack, electrical pass; power and IR
                                                                          stopped, the lane's report being
                                                                          rewritten (trial T5)
72    dpd_top_rev2   the same                                             slew at 4 scan enable pins, 465.0 mW
                                                                          (trial T7)
73    dpd_top_rev2   slack, electrical                                    pass (trial T7 with the enable fix)
74    dpd_top_rev2   slack, electrical                                    pass (trial T8, the final layout)
75    dpd_top_rev2   full, ``--record``                                   SIGNOFF PASS, 465.02 mW
76    dpd_top_rev2   full, ``--release``                                  SIGNOFF PASS, record check passed
====  =============  ===================================================  =====================================

The last lines of the sign-off runs were as follows:

.. code-block:: text

   run 59: SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 60: SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run 61: SIGNOFF PASS dpd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   run 64: SIGNOFF PASS dpd_lane_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 75: PASS  power        6 of 6 items passed, 957 s
           PASS  drc          3 of 3 items passed, 3747 s
           PASS  goals        4 of 4 items passed, 0 s
           figures: ... power_mw=465.02 period_ns=0.7092 setup_slack_ns=0.018927
           hold_slack_ns=0.005181 ... standard_cell_power_mw=20.831
           SIGNOFF PASS dpd_top_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   run 76: PASS  record       19 of 19 items passed, 0 s
           SIGNOFF PASS dpd_top_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Runs 59 to 61 show that the release folders rebuild to the figures of
their records: each record check passed within 2%, and the power of the
three levels is 57.56, 643.82 and 643.85 mW as recorded. Runs 65 to 70
were made on the RTL alone, each with its own output folder.

2 Lane
======

2.1 Trials
----------

The lane took four trials, all judged after routing with
``lane_clocks.tcl`` and a report of each gate's mean sink arrival.

=====  ===============================================  =================================================
Trial  Setting                                          Result
=====  ===============================================  =================================================
L1     release 1.0 flow, RAM write gates hung on leaf   outline 136.512 um wide, 1.7 um over release 1.0
       twins                                            (the cells grew by 13 um2)
L2     outline of release 1.0                           251 of 269 pins moved by the pin placer
L3     pins from release 1.0's abstract                 ``wclk`` 180 ps after the gate's clock pin: an
                                                        ICGx1 drove the 25 fF RAM pin, and 384 macro hold
                                                        buffers were needed
L4     RAM write gates as ICGx5 at the ``wclk`` pins    final: setup +3.5 ps, hold +0.4 ps, 122 macro
                                                        hold buffers
=====  ===============================================  =================================================

In trial L4 the register gates are balanced by the tree builder itself:
the blend weights arrive 168 to 171 ps at SS against 165 to 188 ps for
the free registers, and the pair register at 168 to 189 ps. The write
clocks of the gain RAMs arrive at 195 to 202 ps. The lane's skew of
clk_dsp is 23.7 ps at SS (30.6 ps in release 1.0), with the gated
registers counted.

2.2 Figures
-----------

The lane of revision 2.0 is listed beside release 1.0's in the following
table (runs 59 and 63, and the project's checks of the same builds).

==================================  ==================  ==================
Figure                              Release 1.0 (59)    Revision 2.0 (63)
==================================  ==================  ==================
Power (E)                           57.56 mW            47.85 mW
Gain RAM views (E)                  36.91 mW            27.50 mW
Standard cells                      20.66 mW            20.36 mW
Clock, sequential, combinational    2.38, 8.85, 9.42    2.29, 8.58, 9.49
RAM clock pins (E)                  30.34 mW            20.94 mW
Register clock pins                 4.79 mW             4.55 mW
Clock gates                         0.003 mW            0.052 mW
Setup SS / TT / FF                  +2.6 / +86.7 /      +3.5 / +88.3 /
                                    +127.1 ps           +126.7 ps
Hold SS / TT / FF                   +24.6 / +15.2 /     +23.6 / +13.9 /
                                    +3.4 ps             +0.4 ps
Static IR drop                      0.68%               0.51%
clk_dsp insertion / skew, SS        193.0 / 30.6 ps     189.1 / 23.7 ps
Hold buffers                        2.73%               2.94%
  crossing, macro pins, scan shift  1.91, 0.32, 0.49%   2.09, 0.26, 0.59%
SLVT share                          20.1%               21.4%
Standard cells placed               24,009              24,250
Synthesized cells                   21,853              21,961
==================================  ==================  ==================

The goals of ``dpd_lane_rev2`` (at most 49.0 mW, and at most 21.0 mW
less the RAM views) pass. Nearly all of the saving is the gain RAMs'
write clock, which now runs in the 38% of cycles that write. The
standard cells gain 0.3 mW, mostly in the blend weights and the link
pairs, and the 11 gates draw 0.05 mW. The worst hold, +0.4 ps at FF,
is the port path from ``sin_tvalid`` to ``in_sample_q``, the same path
that bound release 1.0 at +3.4 ps.

3 Top
=====

3.1 Trials
----------

The top took eight trials. Each was judged at the clock stage with a
report of each gate's sinks and of the RAM clock pins, and those that
were routed with flat timing and sign-off groups.

=====  ===============================================  =================================================
Trial  Setting                                          Result at SS (clock stage unless named)
=====  ===============================================  =================================================
T1     gated nets listed to the tree builder beside     free registers 277 to 294 ps; gated groups 60 to
       the roots                                        140 ps later, up to 428 ps
T2     trees behind the gates built first               balanced, but every register later: mean 365 ps
T3     gates offered for copying by the tree builder    no copy made; as T1
T4     one level of buffers behind each gate, by        registers 278 to 392 ps: groups up to 260 um
       columns                                          across
T5     each gate copied per cluster of at most 40       registers 283 to 321 ps; after routing the 24 RAM
       registers within 40 um; RAM gates on leaf        clock pins up to 361 ps, so flat skew 80.8 ps
       inputs                                           (over 60)
T6     RAM gates one level higher                       RAM pins 272 to 361 ps, scattered
T7     RAM gates as sinks of the tree                   registers 312 to 343 ps, mean 326; after routing
                                                        the sample inputs reach the lanes 406.9 ps after
                                                        their mean edge (over 400), and four scan enable
                                                        pins break the slew limit (run 72)
T8     RAM gates on the buffer whose arrival plus the   registers 290 to 317 ps, mean 302; routed: flat
       gate's 42 ps meets the registers' mean; scan     timing passes in both modes at all corners
       enable loads beyond 60 um moved to a nearer      (runs 72, 73)
       leaf
=====  ===============================================  =================================================

The free registers of release 1.0 lie at 278 to 303 ps (mean 289 ps), and
the lanes' budgets of section 6 are built on that. Trials T2 and T7 show
that a tree balanced to the slowest gated branch moves every register
later, which the sample inputs, timed from the top's mean register
arrival, cannot afford. T8 keeps the registers within 13 ps of release
1.0 and gives the RAMs a tap of their own.

3.2 Figures
-----------

The top of revision 2.0 is listed beside release 1.0's in the following
table (runs 60 and 75, and the project's checks of the same builds).

==================================  ==================  ==================
Figure                              Release 1.0 (60)    Revision 2.0 (75)
==================================  ==================  ==================
Power, lanes included (E)           643.82 mW           465.02 mW
Eight lanes (E)                     460.48 mW           382.83 mW
Top's RAM views (E)                 150.35 mW           61.36 mW
Top's standard cells                33.00 mW            20.83 mW
Clock, sequential, combinational    8.32, 13.21, 11.46  4.34, 4.63, 11.86
Clock tree cells and roots          8.32 mW             3.90 mW
Clock gates and copies              none                0.435 mW
Register clock pins                 12.40 mW            3.78 mW
RAM clock pins (E)                  91.03 mW            2.05 mW
Kernel store, by unit (E)           117.68 mW           55.61 mW
Sequencers, by unit (E)             41.98 mW            10.45 mW
Fetch streamers, by unit            12.99 mW            10.73 mW
Setup SS / TT / FF                  +21.9 / +145.0 /    +18.9 / +140.7 /
                                    +192.8 ps           +183.9 ps
Hold SS / TT / FF                   +8.8 / +7.1 /       +16.9 / +9.5 /
                                    +4.0 ps             +5.2 ps
Static IR drop VDD / VSS            1.68 / 1.42%        1.39 / 1.18%
Sum with the lane, VDD / VSS        2.36 / 2.07%        1.90 / 1.67%
Flat timing, setup SS / hold FF     +17.7 / +5.3 ps     +14.9 / +5.2 ps
clk_dsp registers of the top, SS    278.4 to 303.1 ps   291.6 to 330.9 ps
Top skew, with the RAM pins         24.7 ps             54.1 ps
clk_dsp skew across both levels     38.5 ps (FF)        90.8 ps (SS)
Lane clock pins, SS                 106.6 to 112.0 ps   mean 109.4, spread
                                                        6.3 ps
Sample inputs at the lanes, SS      21 to 386 ps        42.9 to 393.3 ps
Hold buffers                        1.07%               1.39%
  crossing, macro pins, scan shift  0.06, 0.49, 0.51%   0.11, 0.65, 0.61%
SLVT share                          22.8%               24.9%
Top scan chains                     483 to 484 flops    484 to 485 flops
Gates (RTL, with copies)            0                   83, 291
Standard cells placed               45,684              45,945
Synthesized cells                   29,808              30,155
Cell area                           7,060 um2           6,971 um2
==================================  ==================  ==================

Both goals of ``dpd_top_rev2`` pass: 465.02 mW of at most 500, and
20.83 mW of at most 26.0 in standard cells. The RAM views charge a fixed
energy per edge, so the gated RAM clocks recover most of the RAM power,
and that saving is an estimate. The standard cells recover 12.2 mW,
nearly all of it clock: the held registers of the bank outputs, fetch
registers and sequencers no longer take an edge, and the tree is smaller,
since the gate copies stand in place of leaf buffers. Timing is at most
6 ps worse than release 1.0 at any corner, and hold better. The figures
of the release column that runs 59 to 61 did not measure (clock, flat
timing, windows) are release 1.0's, from the README's table of targets
and the specification, section 6.

4 Clock gates in the workload
=============================

The enable duty and the share of clock edges that each kind of gate
passes in the workload of its level are listed in the following table
(``make rev2-gate-duty`` on the activity of runs 63 and 75).

================================================  =====  ======  ===========  ============
Gate                                              Gates  Copies  Enable duty  Edges passed
================================================  =====  ======  ===========  ============
lane: ``g_tap[n].u_blend.u_weight_clock_gate``    4      4       0.0237       0.0237
lane: ``g_tap[n].u_gain_ram.u_write_clock_gate``  4      4       0.3799       0.3800
lane: ``u_link_output.u_first_clock_gate``        1      1       0.5013       0.5013
lane: ``u_link_output.u_pair_clock_gate``         1      1       0.5011       0.5011
lane: ``u_write_clock_gate`` (release 1.0)        1      1       0.3799       0.3800
``u_store.u_bank<n>.u_bank_clock_gate``           16     16      0.0321       0.0321
``u_seq<n>.u_schedule.u_schedule_clock_gate``     8      8       0.0032       0.0032
``u_store.g_bank_output[n]``                      16     64      0.0275       0.0275
``u_streamer<n>.u_fetch_clock_gate``              8      49      0.0459       0.0459
``u_fetch_reg<n>.u_fetch_clock_gate``             8      32      0.0459       0.0459
``u_seq<n>.u_data_clock_gate``                    8      54      0.0035       0.0035
``u_tlm_fifo.g_storage[n]`` (clk_tlm)             16     40      0.0165       0.0165
``u_regs.u_report_count_clock_gate``              1      2       0.0855       0.0856
``u_regs.u_lane_count_clock_gate``                1      9       0.0169       0.0169
``u_update.u_word_clock_gate``                    1      17      0.0732       0.0732
================================================  =====  ======  ===========  ============

The duty is the mean share of time that the enable is high, and the
edges passed are those of the gated clock as a share of the gate's
clock, over the gates of a row. The lanes run their own workload, whose
slots are 98.7% full, so their gates open far more often than they would
in the top's workload.

5 Mutants of the gates' enables
===============================

Every mutant of runs 65 to 70 whose place is a gate's enable, the gate
itself or its test enable is listed in the following table. L and T mark
the level, the digit the seed and c the draw in control logic. A mutant
that the command replaced by its proof or set aside, or left alive, is
answered by the gate monitors of ``make rev2-gates`` (patches in
``tests/cases/rev2_mutant_*.patch``, run by ``make rev2-gates-mutants``).

======  ======  ====================================================  ==========================================
Draw    Mutant  Place and change                                      Verdict
======  ======  ====================================================  ==========================================
L1      12      weight gate enable inverted (tap 3)                   caught by ``start``
L1      28      ``weight_change_q`` compare inverted                  caught by ``gaps``
L2      4       pair enable's reset term stuck at 1                   proof; monitor check (d)
L2      10      weight gate clock pin stuck at 1                      caught by ``start``
L2      16      ``weight_change_q`` stuck at 0                        caught by ``start``
L2      32      ``weight_load`` stuck at 0                            caught by ``start``
L2      105c    pair enable's reset term inverted                     caught by ``start``
L3      9       weight gate test enable stuck at 1 (tap 2)            proof; monitor check (d)
L3      11      pair enable ``phase`` stuck at 0                      caught by ``start``
L3      25      ``fch_valid_q`` stuck at 0 (write stage gate)         caught by ``start``
L3      90c     first sample gate enable inverted                     caught by ``start``
L3      99c     ``weight_load`` reset term stuck inactive             proof; monitor check (b)
T1      10      ``slot_write[5]`` stuck at 1                          caught by ``random_start``
T1      13      lane 6 ``weight_load`` reset term inverted            proof; monitor check (b)
T1      17      storage slot 8 gate enable stuck at 0                 caught by ``random_start``
T1      93c     lane 3 ``weight_change_q`` stuck at 0                 caught by ``random_start``
T1      100c    lane 5 ``weight_change_q`` stuck at 0                 caught by ``random_start``
T1      104c    storage slot 3 enable stuck at 0                      caught by ``random_start``
T2      8       ``side_grant`` stuck at 1 in the bank enable          survivor; monitor check (d)
T2      17      sequencer 6 schedule gate test enable inverted        set aside; monitor check (d)
T2      97c     ``bank_read_q[2]`` stuck at 0                         caught by ``reset_ring``
T2      106c    ``read_stream_q`` stuck at 0                          caught by ``reset_ring``
T3      16      storage slot 8 gate enable stuck at 1                 proof; monitor check (d)
T3      17      ``write_open`` stuck at 0 in ``slot_write[10]``       caught by ``random_start``
T3      94c     lane 6 ``weight_change_q`` stuck at 0                 caught by ``random_start``
======  ======  ====================================================  ==========================================

Every enable stuck at 0 fails a bench run. Of those stuck at 1, the
command proved four unobservable and set one aside, and one (T2 8)
survived; each of the six fails ``rev2-gates`` on its monitor check. The
monitor's check (d) fails a run on an edge through a gate in a cycle
where none of its sinks loads, and check (b) on a reset register that
misses its reset. The command proves from a start of zeros, so it takes
a blend weight gate without its reset term (L3 99c, T1 13) as unchanged,
although from a four-state start the weights stay unknown.

The survivors that are no gate mutants are each answered by a proof of
``make formal-lane-rev2`` or ``formal-top-rev2``: the blend select (L1
14), the upper clamp bound of the tap sum (L3 2, a new proof), the tap
sum flags' reset (L3 21), the link phase twin's reset (L3 101c), the
streamer's beat bit (T2 10), the sequencer's wrap (T2 100c) and the lower
clamp bound (T3 19). The top's default draw (run 68) left one survivor,
the hold path of the lane's pair register (T1 2), which the pair gate
never uses while ``scan_mode`` is low. The new proof
``lane_pair_hold_rev2`` shows that it changes no port of the lane in
functional mode, and fails with ``scan_mode`` high and with a mutant of
the load path. So the top's default draw is 29 of 30 with its one
survivor proved, where release 1.1 had 30 of 30.

6 Not run, weak or open
=======================

* A single ``make signoff`` from a clean checkout was not run end to end.
  The release folders were rebuilt from an empty build folder by the
  targets that it calls, and the five sign-off runs (59 to 61, 63, 75)
  were started one by one, partly side by side.
* The top's SLVT share is 24.9%, against 22.8% in release 1.0 and 21.4%
  in trial T7, with the limit at 25%. The 291 gates and copies are SLVT,
  and the routed repair of trial T8 chose more SLVT cells; the cause of
  that rise was not traced.
* The sample inputs reach the lanes 393.3 ps after their mean edge at SS
  (budget 400 ps, release 1.0 386.7 ps), and the lane's worst hold is
  +0.4 ps at FF.
* The flat timing check counts the 24 RAM clock pins among the top's
  registers (its skew 54.1 ps, limit 60), while the clock check leaves
  them out (39.3 ps).
* The gate monitors do not judge shift mode, and the RAM figures rest on
  typical views with a flat energy per edge (E).
