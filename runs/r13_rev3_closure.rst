.. ===========================================================================
.. r13_rev3_closure.rst : revision 3.0 closed at both levels
.. ===========================================================================

=====================================================================
R13 Revision 3.0: test enables, designed clock arrivals and windows
=====================================================================

1 Runs
======

Record R12 left the grade's top failing its electrical check (run 99) and
its ``kctl_*`` inputs past the lane's window. Both levels were built again
from synthesis with the changes of this record, in the build folder of
the working tree. The sign-off runs are listed in the following table.

=====  ==============  ==================================================  ==========================================
Run    Level           Checks                                              Result
=====  ==============  ==================================================  ==========================================
101    dpd_lane_rev3   full, lane with the new windows                     SIGNOFF PASS, record check passed
102    dpd_top_rev3    full, ``--record``, final top                       SIGNOFF FAIL: levels; 28 checks passed,
                                                                           electrical among them
103    dpd_lane_rev3   full, ``--record``, the same lane                   SIGNOFF PASS, figures recorded
104    dpd_top_rev3    full, ``--record``, final top                       SIGNOFF PASS, figures recorded
=====  ==============  ==================================================  ==========================================

Run 102 failed its levels check, because the lane's GDS had been written
again after run 101 from the same layout, and no lane run had judged that
file. Without the lanes its power figure (86.83 mW) left them out, so the
rows that it wrote to ``runs/signoff.csv`` were dropped. Run 103 judged
the lane's GDS again, with the same figures as run 101, and run 104
repeated the top.

The last lines of the runs were as follows:

.. code-block:: text

   run 101: figures: ... power_mw=51.487 period_ns=0.6666 setup_slack_ns=0.011738
            hold_slack_ns=0.009221 ... standard_cell_power_mw=22.246
            SIGNOFF PASS dpd_lane_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 102: PASS  electrical   13 of 13 items passed, 473 s
            FAIL  levels       0 of 1 items passed, 0 s
                  fail dpd_lane: no run of its own has judged this GDS; see 'signoff help levels'
   run 103: SIGNOFF PASS dpd_lane_rev3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run 104: PASS  electrical   13 of 13 items passed, 378 s
                  slew/func/SS: 0 pins over; worst rebuffer1073/A 0.2794 ns (at most 0.32)
            PASS  drc          3 of 3 items passed, 1451 s
            PASS  levels       1 of 1 items passed, 0 s
            figures: ... power_mw=498.73 period_ns=0.6666 setup_slack_ns=0.024966
            hold_slack_ns=0.004733 ... standard_cell_power_mw=21.686
            SIGNOFF PASS dpd_top_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane was laid out twice from the same committed files, once with the
thread setting of make's command line at 8 and once at its default. The
layout stages fix their own thread count, and the final DEF, netlist,
abstract, timing views and insertion report came out byte for byte
alike, so run 101 judged the lane that every later step read.

2 Test enables at the top
=========================

2.1 Cause
---------

Record R12, section 6, found the 12 failing pins of run 99 on the test
enables of the update word's gate copies. Tracing every buffer on
``scan_mode`` in run 99's layout showed one chain of BUFx2 repair buffers
from the port across the die (``rebuffer1076`` to ``rebuffer1086`` among
them), with the RAM gates, the register gates and the gate copies hung
on it as the copies were made. ``rebuffer1078`` drove the word gate and
its nine copies. ``rebuffer1086``, whose input stayed at 0.328 ns in R12's
trial, is the next link of the chain after the gates of banks 14 and 15,
and drives the gate of bank 11. R12's trial had rebuilt only each gate's
own pins and left the chain, so the chain's wires stayed as long. No repair saw the chain, because
``scan_mode`` is a case-analysis constant in both modes.

2.2 Fix
-------

The clock stage now takes the test enable of every clock gate and gate
copy (288 pins) off its net, removes the buffers left without loads, and
builds a tree from the port: a BUFx4 leaf for at most 8 pins within
60 um, the root at the port, and a repeater on every tree wire over
80 um (133 buffers and 4 repeaters). The stage's electrical repair then
runs with ``scan_mode`` and ``scan_en`` free. The flow's new electrical
report reads slew and capacitance over every net with both inputs free,
after the tree and after the routed repair, and stops the stage on any
pin over its limit.

The first build of this flow put the tree's root at the centre of its
loads. Its clock stage passed, and its eco stage stopped on the root's
input: the one wire from the port read 373 ps at SS once routed. With the
root at the port and the repeaters, the routed figures are listed in the
following table.

=========================================  =========================  =========================
Figure at SS                               Run 99                     Final top
=========================================  =========================  =========================
flow's report, pins over 320 ps            12 (worst 610.9 ps)        0
flow's report, worst gate test enable      610.9 ps (word gate copy)  134.8 ps (185 ps margin)
flow's report, worst tree input            .                          289.8 ps (30 ps margin)
flow's report, worst pin of any net        610.9 ps                   304.1 ps (``rebuffer1073/A``)
sign-off electrical check, worst slew      552.5 ps, 12 pins over     279.4 ps, none over
=========================================  =========================  =========================

The flow's report reads every net with ``scan_mode`` and ``scan_en``
free, and so reads the test enables later than the sign-off command.
The electrical report was also run on a copy of run 99's routed layout.
It failed there with 12 pins over the limit, the worst
``u_update.u_word_clock_gate.u_cell_copy7/SE`` at 610.9 ps
(``rev3-limits-scripts`` repeats the failure on the final layout with a
20 ps limit from ``tests/cases/electrical_tight_slew.sdc``).

The worst pin left, ``rebuffer1073/A`` at 304.1 ps, lies on what remains
of the old chain: 38 BUFx2 buffers that still carry ``scan_mode`` to the
eight lane pins and the three root multiplexers' selects. It passes with
15.9 ps to spare, which is thin, and is listed in section 7.

3 Clock arrivals and lane windows
=================================

3.1 Cause
---------

On run 99's layout the lane's ``kctl_rearm`` inputs settled 380.3 ps
after the lanes' mean edge in flat timing, past the 360 ps window, while
the top's own timing showed +95.7 ps on the same paths. The top reads the
lane through its timing view, which holds the lane to its real input
paths, and these are far shorter than the windows. So neither the top's
repair nor its power recovery saw the windows: the recovery had put the
four repeaters of each ``kctl_rearm`` path into LVT (51 to 63 ps each).
The top's register arrivals also moved by 20 to 40 ps between layouts,
because the root multiplexer took whatever tree buffer stood one level
above the lane tap.

3.2 Fix
-------

* **Designed root arrival.** The root multiplexer hangs two levels above
  the lane tap, and a chain of BUFx12f buffers between its twin and the
  multiplexer puts the top registers' mean arrival 152 ps after the lane
  clock pins' mean at SS on placement estimates, within 4 ps a buffer.
  Three buffers added 40.5 ps on both layouts of section 3.3.
* **Window bounds.** Every stage behind the tree bounds each of the 1,424
  windowed lane inputs by a path delay in the flow's own session, at the
  window's late edge less 45 ps at SS and its early edge plus 20 ps at
  FF, from each lane's clock pin plus the lane's mean insertion
  (``insertion.txt``, written from the lane's layout). Repair, hold repair
  and power recovery then keep the windows.
* **Window report.** The clock stage reports every windowed input
  against its window and stops on a late edge crossed, and the eco stage
  stops on either edge. Run on a copy of run 99's layout with the lane
  windows of that run (``kctl_*`` to 360 ps), it failed on
  ``u_lane0/kctl_rearm`` at 363.4 ps. ``rev3-limits-scripts`` sees it
  fail on a 100 ps window (``tests/cases/lane_windows_kctl_early.toml``)
  and on an insertion report without its FF corner.
* **Windows.** ``kctl_*`` may settle up to 420 ps, where the lane keeps
  40.5 ps of setup on them at SS, and the samples and chain inputs may
  change from -15 ps, where the lane keeps 12.8 ps and 16.0 ps of hold at
  FF.

The report of the first trial build of the second layout stopped its
clock stage on ``u_lane3/rst_dsp_n``, 49.5 ps against an early edge of
50 ps, before the hold stage had run. The clock stage has since judged
only the late edges.

3.3 Two layouts
---------------

Layout A is the final top, from the top's synthesis against the lane
views of this record. Layout B ran the same committed flow from the
clock stage on the placed database of run 99, whose netlist came from
the top's synthesis against the lane views of run 100. The arrivals at SS,
midway between early and late, are listed in the following table.

==========================================  ============  ============  ==========
Arrival at SS                               Layout A      Layout B      A - B
==========================================  ============  ============  ==========
top registers to lane pins, clock stage     150.4 ps      147.2 ps      3.2 ps
top registers, mean, routed                 275.2 ps      271.5 ps      3.7 ps
lane clock pins, routed                     111.3 to      113.3 to      at most
                                            114.3 ps      116.0 ps      3.5 ps
top registers to lane pins, routed          162.4 ps      156.9 ps      5.5 ps
==========================================  ============  ============  ==========

Before this change the top's register mean moved by 20 to 40 ps between
layouts of one flow. The specification, section 12.3, gives the
tolerances that these figures support. The windows of each layout after
its routed repair, as the eco stage reported them, are listed in the
following table (ps from the lanes' mean edge, earliest at FF and latest
at SS).

==========  =======================  =======================  ================
Inputs      Layout A                 Layout B                 Window
==========  =======================  =======================  ================
``sin_*``   8.0 to 360.0             8.7 to 366.8             -15 to 430
``scan_*``  8.5 to 357.8             9.4 to 362.2             -15 to 430
``fch_*``   35.0 to 255.7            34.4 to 264.7            10 to 360
``kctl_*``  35.9 to 270.2            34.9 to 335.2            10 to 420
``sysref``  36.6 to 203.1            36.0 to 221.4            10 to 360
``rst_*``   114.2 to 391.2           73.8 to 392.0            50 to 480
==========  =======================  =======================  ================

3.4 Flat timing
---------------

``make check-rev3`` passed on layout A: flat timing of both netlists with
their own parasitics, in both modes at SS, TT and FF, with the real
arrivals and with the lane windows, and the clock, hold-buffer, scan,
cell and floorplan checks. The flat windows are listed in the following
table with their margins. Flat timing reads the latest inputs 17 to
27 ps later than the top's session, since it adds the lane's own wire
from the pin to its loads, and the earliest 5 to 10 ps later.

==========  ==================  ==================  ================  ==============
Inputs      Earliest (FF)       Latest (SS)         Window            Margins
==========  ==================  ==================  ================  ==============
``sin_*``   14.9 ps             386.7 ps            -15 to 430 ps     29.9, 43.3 ps
``scan_*``  18.9 ps             384.4 ps            -15 to 430 ps     33.9, 45.6 ps
``fch_*``   41.4 ps             279.0 ps            10 to 360 ps      31.4, 81.0 ps
``kctl_*``  41.2 ps             287.3 ps            10 to 420 ps      31.2, 132.7 ps
``sysref``  43.2 ps             220.6 ps            10 to 360 ps      33.2, 139.4 ps
``rst_*``   120.4 ps            408.7 ps            50 to 480 ps      70.4, 71.3 ps
==========  ==================  ==================  ================  ==============

Flat setup was +12.2 ps at SS and flat hold +5.3 ps at FF. The top's
clk_dsp registers spread 36.1 ps (259.9 to 296.0 ps), the lanes' 26.8 ps,
and both levels together 39.8 ps.

4 Overlaps of ECO 1 at 666.6 ps
===============================

``tests/cases/rev3_overlaps_tb.sv`` reaches both overlaps with the top
bench's agents and ECO 1's monitor. Its ring reads stand 9 clk_ring
cycles apart, three cycles of the update loop, and each of six rounds
starts its reports one clk_tlm cycle later. The results are listed in
the following table (``make rev3-overlaps-own``).

=========================  ===============  ================  =====================  ========
Run                        Clears in an     Store reads in    Scoreboard             Time
                           event's cycle    the data cycle
=========================  ===============  ================  =====================  ========
RTL, four-state            20               20                153 checks, 0 errors   2 s
synthesized netlists       20               20                153 checks, 0 errors   44 s
=========================  ===============  ================  =====================  ========

With ``tests/cases/rev3_overlaps_unhandled.patch`` (a clear that drops
the event of its cycle, and the clamp flag taken a cycle late) the run
fails on four clear sums and four store counts and on nothing else
(``rev3-overlaps-own-scripts``). The netlist run starts every cell from
a fixed pseudo-random state, because the reset handshakes of the clock
crossings have no reset and never leave the unknown state in gates. The
locked bench's miss stays listed (``rev3-overlaps-miss``).

5 CI
====

CI was timed alone on the machine, from a clean clone with an empty HOME
(``.ci/run``). The grade's top now routes through detailed routing in CI,
and the released layouts have left it (README, section 6). The first run,
of commit cbd3bf9, took 2,043 s: 59 steps passed and 2 failed. The
longest steps are listed in the following table.

=========================  ==========  ==================  ========================================
Step                       Time        In the run          Result
=========================  ==========  ==================  ========================================
``ci-lane-pins``           8 s         0 to 8 s            passed
``lane-final-rev3``        250 s       9 to 259 s          passed
``layout-top-rev3``        40 s        259 to 299 s        passed
``ci-flow-rev3``           992 s       299 to 1,291 s      passed, no DRC, no negative slack
``equiv-rev3-dpd_top``     752 s       1,291 to 2,043 s    FAILED, no answer
``rev2-bench-dpd_top``     1,066 s     9 to 1,075 s        passed
``eco-bench``              1,002 s     9 to 1,011 s        passed
``formal-lane-scripts``    159 s       511 to 670 s        FAILED, a proof's time-out
=========================  ==========  ==================  ========================================

* ``formal-lane-scripts``: the proof ``lane_write_gate`` on the mutant
  ``lane_mutant_write_gate_closed`` failed as expected in its functional
  task, and its second task ran past the proofs' 150 s time-out beside
  the layouts and benches. CI now gives each proof 600 s, and a time-out
  still fails.
* ``equiv-rev3-dpd_top``: the equivalence checker found no relation between the top's
  registers and ended INCONCLUSIVE. The trials that followed are listed
  in the following table, each on a copy of that run's inputs.

======================================================  ========================  ============================
Trial                                                   Netlist                   Verdict
======================================================  ========================  ============================
CI's job (mode replace)                                 routed top, 3.0           INCONCLUSIVE at 752 s
resets named, held 4 ticks                              routed top, 3.0           INCONCLUSIVE at 1,359 s
two settle ticks                                        routed top, 3.0           INCONCLUSIVE
mode settled                                            routed top, 3.0           INCONCLUSIVE
CI's job                                                routed top, 2.0           INCONCLUSIVE
CI's job, the 205 gate copies folded into their gates   routed top, 3.0           EQUIVALENT
======================================================  ========================  ============================

The copies that revision 2.0's flow makes of each register gate are the
cause: the routed top of revision 2.0 is not proved either, and it was
never proved before, since CI left its routing out. The grade's
equivalence targets now fold each copy into its gate once its clock,
enable and test enable are traced through buffers to the gate's own nets,
and stop on a copy fed otherwise (``equiv-copies-scripts``). Both routed
grade netlists were then proved in 20 s together.

The second run, of commit 3e12028 with both fixes, ran alone after
release 3.0 (section 6) and passed all 62 steps in 1,032 s. Its chain is
listed in the following table.

=========================  ==========  ==================  ========================================
Step                       Time        In the run          Result
=========================  ==========  ==================  ========================================
``ci-lane-pins``           7 s         1 to 8 s            passed
``lane-final-rev3``        217 s       9 to 226 s          passed
``layout-top-rev3``        38 s        226 to 264 s        passed
``ci-flow-rev3``           761 s       264 to 1,025 s      passed, no DRC, no negative slack
``equiv-rev3-dpd_top``     6 s         1,025 to 1,031 s    passed, equivalent
``rev3-limits-scripts``    7 s         1,025 to 1,032 s    passed
``rev2-bench-dpd_top``     959 s       9 to 968 s          passed
``formal-lane-scripts``    456 s       432 to 888 s        passed
=========================  ==========  ==================  ========================================

.. code-block:: text

   ci: 1032 s in all
   ci: 62 passed, 0 failed

CI of commit 6916541 then failed one of its 62 steps after 1,072 s:
``eco-legacy`` printed a run of ECO 1's legacy bench that ended without a
verdict. ``eco-legacy`` and ``eco-legacy-scripts`` both make one folder of
those runs, which each empties first, and CI runs the two in two makes
side by side: both steps' logs held the lines of both makes' runs. A fix
that gave each step a folder of its own changed ``eco/eco.mk``, a released
file, and CI of commit 3064dd0 failed ``check-frozen`` and
``check-frozen-scripts`` on it. CI now starts ``eco-legacy-scripts`` after
``eco-legacy`` and hands it the judge's runs as they are (``make -o``), and
the released file is as released again.

CI of that commit, 677443f, passed all 62 steps in 1,119 s, and its
``formal-lane-scripts`` took 575 s: the second task of the proof
``lane_write_gate`` on ``lane_mutant_write_gate_closed`` began its
engines 567 s after the first had ended, for 7 s of process time in all.
The proof tool takes job slots from the make that calls it, and under
CI's make of five jobs each slot was held by another step; this is the
wait that had run past 150 s in the first run. The proofs now leave the
make's slots alone and run two tasks at a time. With one at a time, the
same proof's second task never began and the proof ended at its
time-out, which failed it. Beside a make slot held for the whole run, the
twelve proof targets of all revisions then ended in 4 minutes.

CI of commit ecdc333, with both fixes, ran alone and passed all 62 steps
in 1,198 s. Its chain and its longest other steps are listed in the
following table.

=========================  ==========  ==================  ========================================
Step                       Time        In the run          Result
=========================  ==========  ==================  ========================================
``ci-lane-pins``           8 s         1 to 9 s            passed
``lane-final-rev3``        255 s       9 to 264 s          passed
``layout-top-rev3``        47 s        264 to 311 s        passed
``ci-flow-rev3``           879 s       311 to 1,190 s      passed, no DRC, no negative slack
``equiv-rev3-dpd_top``     7 s         1,190 to 1,197 s    passed, equivalent
``rev3-limits-scripts``    8 s         1,190 to 1,198 s    passed
``rev2-bench-dpd_top``     1,013 s     9 to 1,022 s        passed
``formal-lane-scripts``    15 s        500 to 515 s        passed
``eco-legacy``             11 s        695 to 706 s        passed
``eco-legacy-scripts``     1 s         890 to 891 s        passed
=========================  ==========  ==================  ========================================

.. code-block:: text

   ci: 1198 s in all
   ci: 62 passed, 0 failed

6 Release 3.0
=============

``make signoff`` ran from a clean clone of commit cbd3bf9 beside the
locked files, with an empty build folder, ``SIGNOFF_AT_ONCE=2``,
``SIGNOFF_JOBS=4`` and ``SIGNOFF_CORES=6``, beside the equivalence
trials of section 5 and short sessions on the working build. It
rebuilt release 1.0, revision 1.1 and revisions 2.0 and 3.0 from their
sources and judged the seven configurations, the grade's two with
``--release``. Every run ended SIGNOFF PASS with its record check, and
``make check``, ``check-eco``, ``check-rev2``, ``check-rev3`` and
``check-frozen`` passed. The whole took 6,882 s (1 h 55 min), against
14,915 s for release 2.0's five configurations one after another. The
runs are listed in the following table.

=====  ==============  ==========  =========  ==========  ==============================================
Run    Level           Setup SS    Hold       Power       Verdict
=====  ==============  ==========  =========  ==========  ==============================================
105    dpd_lane        +2.6 ps     +3.4 ps    57.56 mW    SIGNOFF PASS, record
106    dpd_lane_rev3   +11.7 ps    +9.2 ps    51.49 mW    SIGNOFF PASS, ``--release``, record
107    dpd_lane_rev2   +3.5 ps     +0.4 ps    47.85 mW    SIGNOFF PASS, record
108    dpd_top         +21.9 ps    +4.0 ps    643.82 mW   SIGNOFF PASS, record
109    dpd_top_rev3    +25.0 ps    +4.7 ps    498.73 mW   SIGNOFF PASS, ``--release``, record
110    dpd_top_eco1    +20.4 ps    +4.0 ps    643.85 mW   SIGNOFF PASS, record
111    dpd_top_rev2    +18.9 ps    +5.2 ps    465.02 mW   SIGNOFF PASS, record
=====  ==============  ==========  =========  ==========  ==============================================

Every figure equals the README's and the recorded one. Runs 106 and 109
ran beside other runs and gave exactly the figures of runs 103 and 104,
which ran alone, and the grade's top layout came out byte for byte as
theirs (DEF and netlist). The last lines were as follows:

.. code-block:: text

   signoff: dpd_lane_rev3 ended, SIGNOFF PASS dpd_lane_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: dpd_top_rev3 ended, SIGNOFF PASS dpd_top_rev3: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: check passed
   signoff: check-rev3 passed
   signoff: check-frozen passed
   signoff: 6881 s in all
   release rc=0 elapsed=6882s

7 Open, weak or not done
========================

* The old ``scan_mode`` chain to the lanes and the root multiplexers'
  selects keeps its BUFx2 repair buffers, and its worst input reads
  304.1 ps at SS against the 320 ps limit in the flow's report.
* The test enable tree's own inputs keep 30 ps of margin (289.8 ps), far
  less than its gate pins (185 ps).
* The window bounds read the lane through its view, so the flow's margins
  of 45 and 20 ps stand for the lane's own wire, which flat timing alone
  sees (17 to 27 ps late, 5 to 10 ps early on layout A).
* ``kctl_*`` was widened to 420 ps before the window bounds were in. With
  them, the kernel controls settle at 287.3 ps, so 360 ps would have held.
  The lane keeps 40.5 ps on those inputs with 420 ps.
* The 50 routing violations of R12's trial T10, which delayed the
  register tree after the root multiplexer, were not traced, since its
  database was not kept. The delay chain of this record stands before the
  multiplexer, at the port, and both layouts of section 3.3 routed with
  no violation.
* Layout B differs from A in its synthesis only. No layout with another
  floorplan was tried.
* The overlap test's netlist run is of the synthesized netlist without
  delays, not of the routed one.
* The lane's windows cost it 193 port hold buffers (0.42% of its cells),
  all of which functional mode asks for (section 8). The lane timing
  file and R12 had said that the ports need none.

8 Port hold buffers of the lane
===============================

The flow names each hold buffer after the cause of the end that it
repairs. In the shift mode every end is of cause ``shift`` or
``scan_data``, so an end of cause ``port`` is a functional-mode end, and
each ``hold_port_*`` buffer of the lane was asked for by functional mode:
183 in the clock stage and 10 more in the routed repair
(``reports/clock.hold`` and ``reports/eco.hold`` of the lane's layout).
``check-hold`` now lists the port buffers by the input port behind each,
traced back through buffers and inverters. On the final lane of runs 103
and 106 (``make check-rev3``) it reads as follows.

=====================  ======  ========
Port buffers on        Bits    Buffers
=====================  ======  ========
``fch_data``           66      66
``fch_entry``          6       6
``kctl_beam``          3       3
``kctl_step``          6       6
``sin_tdata``          32      64
``sin_tuser``          3       8
``sysref``             1       1
behind logic                   39
=====================  ======  ========

So the hold edges of the windows, which lie under the top's earliest
arrivals, are met inside the lane with delay cells: two on each bit of
``sin_tdata``, where revision 2.0's window of -70 ps took three (R12,
section 5.1). The two small delay cells on the longest path from
``sin_tvalid`` are port buffers as well (``hold_port_187`` and
``hold_port_29``), so the specification, section 12.3, now says that
functional mode asks for them, not the scan shift. The lane timing
file's comment and R12, section 5.1, which said the ports need no hold
buffers, are corrected.

With the corrected comment in the lane's timing file, the lane's full
sign-off ran again on the same build (run 112, without ``--record``) and
gave run 103's figures in 424 s:

.. code-block:: text

   figures: ... power_mw=51.487 period_ns=0.6666 setup_slack_ns=0.011738 hold_slack_ns=0.009221 ... standard_cell_power_mw=22.246
   SIGNOFF PASS dpd_lane_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
