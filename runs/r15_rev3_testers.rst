.. ===========================================================================
.. r15_rev3_testers.rst : tester inputs of the lanes in scan shift
.. ===========================================================================

==============================================================================
R15 Revision 3.0: tester inputs of the lanes in scan shift
==============================================================================

1 Miss
======

On the layout of record R14 (sign-off run 117), ``make check-rev3``
failed one item of flat timing. In scan shift at SS, lane 0's
``scan_in[5]`` settled 3200.0 ps after the lane's mean clk_scan edge plus
half a period, on the late edge of the lane's 3.2 ns shift window, and
the sample inputs reached 3194.2 ps. The tester drives these inputs from
the falling clk_scan edge with up to 3 ns of delay. The lane's window
gives the top 0.2 ns more for its wires, its buffers and the difference
between the edge that the tester's delay counts from and the lane's
mean edge.

2 Cause
=======

Flat timing of the same layout, with the path reported through
``u_lane0/scan_in[5]`` at SS in shift, gives the split of the 0.2 ns:

.. code-block:: text

                     3000.0 8551.6 v input external delay
     1    2.4   19.1    4.7 8556.3 v scan_in[21] (in)
                19.2    0.6 8556.9 v hold_macro_885/A (BUFx2_ASAP7_75t_R)
     1    0.6   10.8   31.5 8588.4 v hold_macro_885/Y (BUFx2_ASAP7_75t_R)
                10.8    0.0 8588.5 v hold_macro_886/A (BUFx2_ASAP7_75t_R)
     1    1.0   12.7   29.7 8618.1 v hold_macro_886/Y (BUFx2_ASAP7_75t_R)
                12.7    0.1 8618.3 v input26/A (BUFx2_ASAP7_75t_R)
     1    4.8   34.8   40.5 8658.8 v input26/Y (BUFx2_ASAP7_75t_R)
                36.6    4.5 8663.3 v u_lane0/input138/A (HB2xp67_ASAP7_75t_SL)

* **The top's path, 111.7 ps.** The two hold buffers take 61.2 ps. The
  routed repair put them there for the functional mode's hold at the
  lane pin. The port buffer takes 40.5 ps, and the wires and the port
  10.0 ps.
* **The edges, 88.3 ps.** The tester's delay counts from the falling
  clk_scan edge at the top's reference register, 551.6 ps after the port.
  The mean rising edge of lane 0's registers lies 88.3 ps before that.

All three cells were of the regular threshold, whose delay grows most
from FF to SS. In functional mode the same input kept 40.6 ps over the
early edge of its window at FF.

A probe of flat timing on the same layout read every tester input
against its shift window:

* Of lane 0's 45 tester inputs, 25 lay within 25 ps of the late edge.
* Of the other lanes' 315, 4 did. The nearest was lane 7's
  ``scan_in[5]``, at 17.7 ps.

A trial in flat timing on the same layout changed the 55 regular and
low-threshold buffers before those 29 inputs to the lowest threshold.
The trial put every tester input 25.0 ps or more inside the late edge at
SS. At FF every tester input kept 21.8 ps or more over the early edge of
its functional window.

3 Mend
======

The routed stage of the top (``flow/dpd_top_rev3/eco.tcl``) now ends with
a step on the tester inputs (``speed_tester_inputs`` in
``flow/dpd_top_rev3/windows.tcl``).

* **Which inputs.** Each lane input that the tester drives (``sin_t*``
  and ``scan_in*``) is timed through the lane's view. It is counted from
  the lane's clock pin arrival plus the lane's mean clk_scan insertion,
  plus half a period. An input within 60 ps of its shift window's late
  edge at SS is changed.
* **What changes.** The buffers between the input and its port take the
  low-threshold flavor, one at a time from the lane's side, until the
  input clears the margin. Kept cells are left as they are. The flavors
  share one outline and pin shapes, so no route changes.
* **When a swap is taken back.** A swap is undone when it brings the
  input's earliest arrival at FF within 20 ps of the early edge of its
  functional or shift window.

The step's report is ``reports/eco.testers_speed``. The stage's window
check now also judges every tester input against its shift window (at
the tree, only the late edge) and writes ``reports/STAGE.testers``.

The lane's insertion report (``flow/dpd_lane_rev3/insertion.tcl``) now
also gives the mean clk_scan insertion in shift: 259.5 ps at SS, 186.6 ps
at TT and 147.3 ps at FF. Its clk_dsp figures are unchanged.

The margin is 60 ps, not the 45 ps of the functional late edges. On the
layout of run 117 the top's session read lane 0's ``scan_in[5]`` at
3169.9 ps, where flat timing read 3200.0 ps. That gap of about 30 ps
comes from the lane's own wire and its clock, which the view leaves out.

A new bad input, a shift window of -100 to 0 ps for the chain inputs
(``tests/cases/lane_windows_scan_late.toml``), makes the tester window
check fail. ``make rev3-limits-scripts`` now expects four failures:

.. code-block:: text

   limits_cases: testers fails as expected: 64 tester inputs lie outside their shift windows, first u_lane0/scan_in[0] 54.6 to 3145.4 ps, window -100.0 to 0.0 ps (.../cases/scan_late.testers)

4 Layout
========

The settings of the top changed, so its layout was rebuilt from the
floorplan. The power recovery of the routed stage swapped as many cells
in each round as on run 117's layout, with setup at 14.6 ps after each.
The lane itself was not laid out again. Its final stage and GDS were
written again from unchanged inputs.
The step changed 24 buffers on 21 inputs:

* lane 0: ``scan_in[5]`` and 18 sample inputs;
* lane 4: ``sin_tdata[24]``;
* lane 7: ``scan_in[5]``.

No swap was taken back. Some lines of the report read as follows:

.. code-block:: text

   u_lane0  scan_in[5]       late  3161.4 to  3134.9 ps, window  -100.0 to  3200.0 ps, input26 BUFx2_ASAP7_75t_R, hold_macro_886 BUFx2_ASAP7_75t_R
   u_lane0  sin_tuser[0]     late  3154.7 to  3132.4 ps, window  -100.0 to  3200.0 ps, input125 BUFx4_ASAP7_75t_L, hold_macro_812 BUFx2_ASAP7_75t_R
   u_lane7  scan_in[5]       late  3141.6 to  3126.6 ps, window  -100.0 to  3200.0 ps, hold_macro_803 BUFx2_ASAP7_75t_R
   testers: 24 buffers made low-threshold on 21 tester inputs, 0 still within the late margin

The stage ended with setup +15.9 ps in its own session, and the final
stage with +15.7 ps (was +14.6 ps). The picture of the routed top
(``build/pictures/dpd_top_rev3.final.png``) came out byte for byte as
before, since a change of threshold does not show in it.

5 Checks
========

``make check-rev3`` passed all eight of its checks in 183 s. Flat timing
in shift reads as follows:

.. code-block:: text

   slow     shift  lane window scan_*       64 pins  measured    41.0 to  3178.1 ps, budget  -100.0 to  3200.0 ps
   slow     shift  lane window sin_*       296 pins  measured    42.0 to  3177.0 ps, budget  -100.0 to  3200.0 ps
   fast     shift  lane window scan_*       64 pins  measured    28.4 to  3120.8 ps, budget  -100.0 to  3200.0 ps
   fast     shift  lane window sin_*       296 pins  measured    24.3 to  3134.0 ps, budget  -100.0 to  3200.0 ps
   check-flat: 6 passed, 0 failed
   check-rev3: 0 checks failed after 183 s

* **Functional windows.** They read as before at FF, with chain inputs
  from 9.1 ps and sample inputs from 6.7 ps. At SS the latest chain and
  sample inputs moved from 387.0 and 381.5 ps to 380.4 and 379.1 ps.
* **Flat slack.** Setup stays +9.0 ps at SS, and hold +6.8 ps at FF.
* **Hold buffers and SLVT share.** Hold-fix buffers stay 2.56% of the
  top's cell area. The SLVT share stays 6.1%.

6 Sign-off
==========

The lane was signed off again first, because its GDS had been written
again and the top's levels check reads the lane's report. The top
followed. Both runs recorded their figures:

=====  ==============  ==================================  ==========================================
Run    Level           Checks                              Result
=====  ==============  ==================================  ==========================================
118    dpd_lane_rev3   full, ``--record``                  SIGNOFF PASS, figures equal to run 116's
119    dpd_top_rev3    full, ``--record``                  SIGNOFF PASS, figures recorded
=====  ==============  ==================================  ==========================================

The last lines of the runs were as follows:

.. code-block:: text

   run 118: figures: ... power_mw=51.378 period_ns=0.6666 setup_slack_ns=0.005424
            hold_slack_ns=0.008705 ... standard_cell_power_mw=22.138
            SIGNOFF PASS dpd_lane_rev3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run 119: figures: ... power_mw=500.22 period_ns=0.6666 setup_slack_ns=0.020752
            hold_slack_ns=0.005231 ... standard_cell_power_mw=24.049
            SIGNOFF PASS dpd_top_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against run 117, the top's power rose from 500.215 to 500.216 mW and its
standard cells from 24.048 to 24.049 mW. The changed inputs lie on no
worst path, so setup (+20.8 ps), hold (+5.2 ps at FF), IR drop (1.50% on
VDD, 1.27% on VSS), the slew check's least margin (``u_lane2/scan_en``),
coverage and mutants are as in run 117.

7 CI
====

CI of commit d000541 ran from a clean clone with an empty HOME, beside
run 119 (twelve threads), and passed its 66 steps in 2,023 s:

* The grade's top took 1,580 s from placement through the final stage.
* Its final DEF and netlist equal those of the build above, byte for
  byte, and so does the step's report.
* ``rev3-limits-scripts`` saw all four reports fail on their bad inputs.

8 All configurations
====================

``make signoff`` ran from a clean clone of commit fff0aa9 beside the
locked files, with an empty build folder, ``SIGNOFF_AT_ONCE=2``,
``SIGNOFF_JOBS=4`` and ``SIGNOFF_CORES=6``. It rebuilt release 1.0,
revision 1.1 and revisions 2.0 and 3.0 from their sources and judged the
seven configurations, the grade's two with ``--release``. Every run
ended SIGNOFF PASS with its record check, and ``make check``,
``check-eco``, ``check-rev2``, ``check-rev3`` and ``check-frozen``
passed, in 7,493 s. The runs are listed in the following table.

=====  ==============  ==========  =========  ==========  ==============================================
Run    Level           Setup SS    Hold       Power       Verdict
=====  ==============  ==========  =========  ==========  ==============================================
120    dpd_lane        +2.6 ps     +3.4 ps    57.56 mW    SIGNOFF PASS, record
121    dpd_lane_rev3   +5.4 ps     +8.7 ps    51.38 mW    SIGNOFF PASS, ``--release``, record
122    dpd_lane_rev2   +3.5 ps     +0.4 ps    47.85 mW    SIGNOFF PASS, record
123    dpd_top         +21.9 ps    +4.0 ps    643.82 mW   SIGNOFF PASS, record
124    dpd_top_rev3    +20.8 ps    +5.2 ps    500.22 mW   SIGNOFF PASS, ``--release``, record
125    dpd_top_eco1    +20.4 ps    +4.0 ps    643.85 mW   SIGNOFF PASS, record
126    dpd_top_rev2    +18.9 ps    +5.2 ps    465.02 mW   SIGNOFF PASS, record
=====  ==============  ==========  =========  ==========  ==============================================

The setup, hold and power figures equal those of runs 105 to 111 for the
released configurations and of runs 118 and 119 for the grade. The
grade's lane and top layouts came out byte for byte as those of runs 118
and 119 (DEF and netlist).
The last lines were as follows:

.. code-block:: text

   signoff: dpd_lane_rev3 ended, SIGNOFF PASS dpd_lane_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: dpd_top_rev3 ended, SIGNOFF PASS dpd_top_rev3: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: dpd_top_eco1 ended, SIGNOFF PASS dpd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: check-rev3 passed
   signoff: check passed
   signoff: 7493 s in all

9 Open and not run
==================

* **Fixed repeaters.** The inputs behind the fixed repeaters of lanes 4
  to 7 keep their cells. The nearest to the late edge, lane 7's
  ``sin_tdata[2]``, lies 26.3 ps inside it in a probe of flat timing on
  the final layout. The probe put the nearest input of all, lane 7's
  ``scan_in[7]``, which the step left alone, 21.9 ps inside.
* **No bound during repair.** The tester inputs get no bound in shift
  during repair, only the step after it. A later repair could again put
  functional hold buffers on a short port path; the stage's check then
  stops the flow only once an input is outside its window, not within
  its margin.
* **Lane 0's clock edge.** Lane 0's mean clk_scan edge lies about 90 ps
  before the top's reference edge at SS. The clk_scan tree was not
  rebalanced, since moving the lanes' edge later takes margin from the
  early edge of the spine inputs in shift (34.7 ps at FF).
* **Frozen faults.** Releases 1.0 to 3.0 as released keep the faults of
  record R14, since their files are frozen or released.
