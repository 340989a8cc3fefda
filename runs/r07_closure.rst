.. ===========================================================================
.. r07_closure.rst : closure of both levels after runs 16 and 17
.. ===========================================================================

==========================
R07 Closure of both levels
==========================

Run 18: flat hold traced
========================

Flat timing of both routed netlists with their own parasitics (the CI
build of commit edc556a) found functional hold at FF 14.0 ps short and at
TT 0.9 ps short, where the top through the lane views read +5.6 ps. All
ten worst paths ran from a ``scan_in`` port into the kernel store's SI
pins, none across the lane boundary:

.. code-block:: text

   0.0    0.0   clock clk_dsp (rise edge)
 159.8  159.8   clock network delay (propagated)
   0.0  159.8 v input external delay
   ...
 222.1  222.1   clock network delay (propagated)   (capture at u_store.bank_data_q[8][49])
        -14.0   slack (VIOLATED)

The top's SDC places its port budgets at the mean clock arrival of the
registers that the session sees. Flat, those are the top's 6,942 and the
lanes' 23,496, so the reference fell about 60 ps earlier at FF than in
the top's own timing, where each lane is a view. The check now counts the
top's port budgets from the top's registers alone. On the same layout it
then reads, for the worst 50 hold paths:

.. code-block:: text

   fast     func   hold paths  top                            7 of the worst 50, worst     7.7 ps
   fast     func   hold paths  lane_to_top                    3 of the worst 50, worst     8.4 ps
   fast     func   hold paths  inside_lane                   40 of the worst 50, worst     9.5 ps

The views were not optimistic: no top-to-lane path was among the worst
50 at any corner, and hold inside a lane read the same flat as alone.
The earliest top register (284.4 ps at SS) was not the cause either. The
check also measures each lane input window against the lane's budgets:

.. code-block:: text

   slow     func   lane window fch_*       952 pins  measured   119.9 to   364.4 ps, budget   -50.0 to   350.0 ps
   fast     func   lane window fch_*       952 pins  measured    66.4 to   193.4 ps, budget   -50.0 to   350.0 ps
   fast     shift  lane window fch_*       952 pins  measured    24.6 to   174.1 ps, budget  -100.0 to  3200.0 ps

So the spine inputs arrived 14 ps later at SS than the lane's budget
said, and in shift at least 23 ps after the lane's mean edge, where the
budget had allowed 100 ps before it.

Run 19: lane budgets and clk_scan
=================================

The lane's spine budgets were derived from those windows (specification,
section 6.1): 380 ps on the late side in func, and 0 ps on the early side
in shift. The lane rebuilt with them passed shift hold on the 132
spine-input D pins, its one open item of run 16, and ``slack`` passed
all 36 items. Two new misses came with it. The extended clock check found
the lane's clk_scan skew 110.3 ps at SS, because the link registers took
clk_scan through the link mux alone, ahead of the clk_dsp tree; buffers
on that mux input now bring them within 12 ps of the tree's mean
(clk_scan skew 38.0 ps at SS). And the lane's own IR check read 1.15% on
VSS (at most 1%) at a clock leaf buffer beside a gain RAM, where single
via stacks from the rails to M5 carried the current of two large clock
buffers. The lane's M5 straps now run at 2.16 um, which doubles the
stacks.

Run 20: top grid
================

Sign-off run 17 put most of the top's drop in the M7 runs from the lanes'
M6 pins to the M8 straps. With M7 at 2.7 um pitch over the lanes and M8
at 10.8 um, the IR check alone (``--only ir``) on the rebuilt top read:

.. code-block:: text

   Percentage drop  : 1.03 %     (VDD, at most 2)
   Percentage drop  : 1.14 %     (VSS, at most 2)

Flat timing of the next top found the synchronized
reset settling 397 ps after the lanes' mean edge at SS, beyond the new
380 ps; it fans out from one top register to all eight lanes, so the
lane now gives ``rst_dsp_n`` 420 ps.

Runs 21 to 26: the rebuilt levels
=================================

The lane with the link mux buffers read 1.15% on VSS again in its own run
(run 21), which decided the M5 change above. Its rebuild passed every
check but ``record`` (run 23, 28 checks), whose stored figures came from
run 16:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       hold_slack_ns: 0.003382, recorded as -0.015035

The top's DRC, LVS, routing and grid checks alone passed on the new grid
(run 22, DRC 39 minutes). On the top rebuilt against that lane, slack
passed (42 items) and the IR check read 1.68% on VDD and 1.42% on VSS
(run 24), but ``electrical`` found 0.54 ns of slew on 14 scan enable pins
of the kernel store: timing-driven placement had moved their flops about
200 um from their leaf buffer. Rebuilding the whole enable tree after
that placement shifted the clock tree by 40 ps and left 88 ps of setup
misses, so it was not kept. Moving far loads to the nearest leaf and the
leaves to the centres of their loads left 0.49 to 0.71 ns at the inputs of
the root's two children, which placement leaves about 200 um from the
port (run 25). With 70 repeaters on the tree nets longer than 80 um,
electrical passed 13 of 13 items and slack 42 of 42 (run 26).

Runs 27 to 30: release 1.0
==========================

``make signoff`` from a clean checkout of commit 174c4b9 rebuilt both
levels and ran the project's own checks, which all passed. The sign-off
command refuses ``--release`` and ``--record`` together, since a release
compares its figures with the record, so each level was recorded first
(``SIGNOFF_FLAGS=--record``, runs 27 and 28) and then judged with
``--release`` on the same build (runs 29 and 30).

.. code-block:: text

   SIGNOFF PASS dpd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the top's release run slack passed 42 items (setup +21.9 ps at SS,
hold +4.0 ps at FF), electrical 13, IR 2 (1.68% on VDD and 1.42% on VSS
with 643.8 mW in all), DRC 3 (48 minutes), LVS, routing, clocks and
levels, and the record 18 figures against run 28.

The project's own checks of the same build (``make check`` inside ``make
signoff``) ended as follows:

.. code-block:: text

   cell_report: PASS: dpd_lane SLVT share 20.1% (at most 25%)
   cell_report: PASS: dpd_top SLVT share 22.8% (at most 25%)
   check-flat: 6 passed, 0 failed
   scan dpd_top: SCAN PASS: 80 chains, 374 to 484 flops
   lane_clocks: PASS: insertion, skew and link match within their limits
   top_clocks: PASS: insertion, skew and lane clock pins within their limits
   hold_buffers: PASS: 2.73% under 7%
   hold_buffers: PASS: 1.07% under 7%

``make handoff`` on the same build then wrote the top's LEF and its three
timing views (one corner a session) beside the lane's, and the hold-buffer
reports of both levels.

The clone had no locked folder beside it, so ``lock`` was not applicable
there; ``signoff lock`` passes in the project's own checkout.

The figures of the release before and after this record are listed in the
following table.

=================================  ==================  ==================
Figure                             Runs 16 and 17      Release 1.0
=================================  ==================  ==================
Lane setup at SS                   +1.6 ps             +2.6 ps
Lane hold, worst corner and mode   -15.0 ps            +3.4 ps
Lane static drop VDD / VSS         0.73% / 0.80%       0.68% / 0.65%
Lane clk_scan skew at SS           110.3 ps            33.1 ps
Top setup at SS                    +22.0 ps            +21.9 ps
Top hold, worst corner and mode    +5.6 ps             +4.0 ps
Top static drop VDD / VSS          3.09% / 3.18%       1.68% / 1.42%
Flat hold at FF (func)             -14.0 ps            +5.3 ps
Top earliest register at SS        284.4 ps            278.4 ps (floor 185.0)
Hold buffers lane / top            3.23% / 0.78%       2.73% / 1.07%
=================================  ==================  ==================
