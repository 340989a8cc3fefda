.. ===========================================================================
.. r10_bench.rst : second and third mutant draws and the bench's answers
.. ===========================================================================

=======================================
R10 Mutant draws and bench hardening
=======================================

Draws
=====

Before power recovery starts, the testbenches were drawn against with
seeds 2 and 3 at each configuration (``--only mutants --seed N``, each run
with its own output folder), on the benches of release 1.1 (commit
eb05c9f). Every draw passed the sign-off bars, but each left survivors,
as listed in the following table.

====  ============  ====  =========  =========  =========================================
Run   Level         Seed  All        Control    Survivors
====  ============  ====  =========  =========  =========================================
44    dpd_lane      2     29 of 30   19 of 20   write gate test pin, fetch beat count
45    dpd_lane      3     28 of 30   19 of 20   write gate test pin, tap sum flag reset,
                                                link phase twin reset
46    dpd_top       2     27 of 30   17 of 20   6, listed in specification section 5.4
47    dpd_top_eco1  2     27 of 30   17 of 20   the same 6
48    dpd_top       3     26 of 30   18 of 20   6, listed in specification section 5.4
49    dpd_top_eco1  3     26 of 30   18 of 20   the same 6
====  ============  ====  =========  =========  =========================================

The ECO top left exactly the mutants of release 1.0 logic that the top
left, so tests in the released bench answer both. Together with the
lane's three survivors of the default draw (the blend's ``use_b_q`` select
twice and the gain RAM write clock gate stuck open), eight lane and
twelve top mutants needed an answer.

Answers
=======

Each survivor was traced to the function that no run observed, and a
test was written from the specification and the interface document in
one of the existing runs, or, where no port can change under the
documented use, a proof was written. The results are listed in the
following table. Sections 5.4 and 5.5 of the specification give each
test and each proof with its assumptions.

=========  =====================================  ======================================
Level      Killed by a new test                   Proved to change no port
=========  =====================================  ======================================
dpd_lane   1 (resets)                             7 (``make formal-lane``, 4 proofs)
dpd_top    9 (switching, sysref, sweep_tlm,       3 (``make formal-top``, 3 proofs)
           reset_repeat, and the telemetry
           agent in every run)
=========  =====================================  ======================================

Each proof compares the released module, or the whole lane with its gain
RAMs cut out, against a copy that carries the mutant as a patch in
``tests/cases``, and each was seen to fail on a second patch whose mutant
changes a port (``make formal-lane-scripts`` and ``formal-top-scripts``).
The reset proofs need the documented minimum of 8 cycles of ``rst_dsp_n``.
The tap sum flags' proof fails at 5 cycles and passes at 6, and the link
phase twin's fails at 4 and passes at 5, both on the link word. The 17
proof runs take about 80 s together.

The sign-off command's own proofs of these mutants run out of time or
find a difference without the documented assumptions, so its draws still
list them as survivors. The project's proofs are the answer to them.

Revision 1.1 bench
==================

The clear of TLM_SATURATED in the cycle of an event and the ring read of
the store in the update engine's data cycle happen in cycles that the
ports do not show. A monitor bound into the register block and the
kernel store counts them in the runs of ``make eco-sim``, which the
sign-off bench cannot do, since it may not reach inside the design. The
ring run counted 3 clears in the cycle of an event and the update run 2
store reads in the data cycle. The deliberate test change
``tests/cases/eco1_overlaps_shifted.patch`` moves both a cycle away, and
``make eco-overlap-scripts`` saw each run fail on its own count::

   eco-overlap-scripts: overlaps: no clear of TLM_SATURATED in the cycle of an event in the ring run
   eco-overlap-scripts: overlaps: no ring read of the store in the engine's data cycle in the update run

The update run's store case moved its reports to even banks and its
reads to odd ones, because with mixed banks a shift of the reports moved
the reads' grants with them, and the count went from 2 to 3 instead of
to 0. The workload run now writes each field before it adds to it and
checks TLM_SATURATED against the bench's mirror at its end (7 clamped of
13 add reports at the default seed).

Final runs
==========

The benches were then drawn again and recorded on the release build of
revision 1.1, updated to the commits named in the following table. The
recording runs (``--only design,bench,mutants,coverage,gatesim,power
--record``) renewed the figures of ``runs/signoff.csv``, in which only the
ECO's power changed, from 643.866 to 643.848 mW, by its new workload.

====  ============  =======  ============================  =========  =========  ==================
Run   Level         Commit   Checks                        All        Control    Coverage
====  ============  =======  ============================  =========  =========  ==================
50    dpd_top       7cdf71c  recording run                 30 of 30   20 of 20   99.24% / 98.48%
51    dpd_top_eco1  7cdf71c  recording run                 30 of 30   20 of 20   99.26% / 98.50%
52    dpd_top_eco1  7cdf71c  mutants, seed 2               29 of 30   19 of 20   .
53    dpd_top_eco1  7cdf71c  mutants, seed 3               29 of 30   20 of 20   .
54    dpd_top       7cdf71c  mutants, seed 2               29 of 30   19 of 20   .
55    dpd_top       7cdf71c  mutants, seed 3               29 of 30   20 of 20   .
56    dpd_lane      6373226  recording run                 27 of 30   20 of 20   100% / 100%
57    dpd_lane      6373226  mutants, seed 2               29 of 30   20 of 20   .
58    dpd_lane      6373226  mutants, seed 3               28 of 30   19 of 20   .
====  ============  =======  ============================  =========  =========  ==================

The verdicts of the answered mutants in the draws of runs 54, 55, 56, 57
and 58 are excerpted below from their ``mutants.csv`` (number, draw,
verdict, first run that failed). Each caught mutant fails the run that
its new test sits in, and each survivor is one of the proved ones.

.. code-block:: text

   run 54  17,all,caught,test=sysref             run 55   4,all,caught,test=sweep_tlm
   run 54  27,all,caught,test=switching          run 55  23,all,caught,test=switching
   run 54  94,control,caught,test=switching      run 55  29,all,caught,test=random_start
   run 54 101,control,caught,test=reset_repeat   run 55  91,control,caught,test=switching
   run 54  10,all,survived (streamer_beat)       run 55 102,control,caught,test=switching
   run 54  99,control,survived (dwell_wrap)      run 55  18,all,survived (tap_sum_smallest)
   run 57  91,control,caught,test=resets         run 57  12,all,survived (lane_write_gate)
   run 58  12,all,survived (lane_write_gate)     run 58  20,all,survived (lane_flag_reset)
   run 58  99,control,survived (lane_phase_reset)
   run 56  12,all,survived (lane_write_gate)     run 56  14 and 25,all,survived (blend_select)

Every recording run passed design, bench, coverage, mutants, gate
simulation and power. Coverage is given as lines and branches. The
survivors of runs 50 to 58 are exactly the proved mutants. The benches'
runs took 0.14 s (lane), 10.3 s (top) and 11.7 s (ECO top) of simulation
in runs 56, 50 and 51, against the 40 s that the command allows.

CI
==

CI on a clean checkout of commit 369665c, with an empty home folder,
passed its 41 steps in 1,355 s, four at a time. The new steps are the
overlap monitor's bad input, the four targets of the proofs and the
power breakdown's bad input, which took 199 s together. The commits after
369665c change only documents and tool notes.

Not run
=======

No RTL, constraint, layout script or database changed, so no layout or
timing check was repeated. The overlap monitor runs only in ``make
eco-sim``, not in the sign-off bench or its gate-level runs. The proofs
cover one module or the lane, at the instance that the draw chose, from
a start in one state for both copies. The test of the top survivor in
the kernel switch's free flag compares the lanes with each other, since
the specification bounds the time of the first fetch but does not fix
it. No seed beyond 3 was drawn.
