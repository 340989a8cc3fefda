.. ===========================================================================
.. r14_rev3_mends.rst : refusal at a fetch start, disable, south sample pins
.. ===========================================================================

==============================================================================
R14 Revision 3.0: refusals that cross a fetch start, disables, south pins
==============================================================================

1 Faults
========

Two faults of the lane's kernel control and one floorplan miss were found
in release 3.0 (commit cbd3bf9). All three were mended in one change of
the RTL patch and the layout scripts of revision 3.0, and both levels
were laid out again from synthesis and signed off.

* **A refusal around a fetch start was lost.** A refusal reaches the
  sequencer two cycles after the lane refuses (``kst_refused`` registered
  in ``dpd_kernel_switch`` and again as ``refused_q`` in
  ``dpd_dwell_seq``), and a launch reaches the kernel switch two cycles
  after the sequencer makes it (``kctl_load_q`` in both). A launch in the
  cycle before, of or after the refusal therefore reached the lane after
  it, cleared the spoil as a fetch started after the refusal, and made
  the idle half ready. The sequencer was already past the launch, so it
  recorded the refused beam but never searched, since the lane never
  reported its idle half free again. The following tag of the right beam
  was refused and the outputs kept the old set for the whole dwell.
* **A disable zeroed two accepted slots.** ``sin_tready`` was registered
  from ``kctl_enable_q``, itself the lane's boundary register of
  ``kctl_enable``, so it fell two edges after the first edge that sampled
  ``kctl_enable`` low. Both slots accepted in between met a keep decision
  with the lane disabled and left as zero.
* **Lanes 4 to 7 took their samples on the east edge.** The requirements
  place them on the south edge. The top's floorplan script of release 1.0
  put them beside each lane on the east edge, revisions 2.0 and 3.0 used
  it unchanged, and the floorplan check held pin sides only for the
  lane's pins.

2 RTL
=====

The patch of revision 3.0 (``rev3/rtl.patch``) takes the mends, and the
specification, section 12.2, describes them.

* The kernel switch keeps the refusals of its last three cycles
  (``refused_age_q``), and a load in those cycles keeps the spoil, so the
  fetch fills the idle half but leaves ``kst_ready`` clear.
* The sequencer keeps its launches of the last three cycles
  (``launch_age_q``) and the last entry fetched before the latest launch
  (``fetched_before_q``). A refusal that it sees one to three cycles after
  a launch sets the last entry fetched back, so the search after the
  refusal starts from the entry before the launch, once the held-back
  fetch has ended and the lane reports its idle half free.
* The lane gates its ``sin_tready`` register with the ``kctl_enable``
  port as well as with ``kctl_enable_q``, so ready falls one edge after
  the first edge that samples ``kctl_enable`` low.

A tag in the one slot still accepted after the fall is refused and
counted, as before. The interface document, sections 4.1 and 4.3, now
states both rules and that tag's outcome.

The mutant proofs of revision 3.0 name every register of both copies in
their start state, so the new registers are listed there under the
define ``LAUNCH_HOLD``, which the runs of revision 3.0 set. Every proof of
releases 1.0 to 3.0 still holds (``formal-lane``, ``formal-top`` and
their revision 2.0 and 3.0 twins), and the proofs of revision 3.0 fail on
their bad inputs as before.

3 Tests
=======

A testbench of the project's own (``tb/dpd_top_events_tb.sv``, ``make
rev3-events``) drives the top's ports only. Each run programs schedule
entries 0 to 3 with beams 0 to 3 and four different sets, takes the SYSREF
phase and sends a sample on every clk_dsp edge. It judges every accepted
slot's link word against the reference model, the counts and status of
LANE_COUNT and LANE_STATUS over the ring, and the edge of each tag
against t, the edge of the first accepted tag. The runs are listed in the
following table.

================================  ===============================================  ====================
Runs                              Input                                            On release 3.0
================================  ===============================================  ====================
``stray_5`` to ``stray_7``        a tag of beam 2 at t+5, t+6 or t+7, then of      fail
                                  beam 3 at t+405
``stray_3``, ``stray_4``,         the same at t+3, t+4 and t+8                     pass
``stray_8``
``second_6`` to ``second_8``      a second refusal 6 to 8 cycles after a first,    fail
                                  at the start of the refetch that the first
                                  one's search chose
``second_5``, ``second_9``        the same at 5 and 9 cycles                       pass
``blend_5`` to ``blend_7``        a tag of beam 3 5 to 7 cycles after a blend of   fail
                                  step 4 is done
``blend_4``, ``blend_8``          the same at 4 and 8 cycles                       pass
``disable``                       a ring write of 0x0F to LANE_ENABLE with a       fail
                                  sample on every edge
``disable_tag``                   the same with a tag in the slot accepted at      pass
                                  D-1, which must be refused and counted
================================  ===============================================  ====================

On the mended RTL all 18 runs pass, each in about a second. ``make
rev3-events-scripts`` runs them on a copy with the mends taken back
(``tests/cases/rev3_events_unmended.patch``): every run marked fail above
must print exactly its listed errors, and every other run must pass. On
release 3.0 a stray at t+5 read as follows:

.. code-block:: text

   stray_5: LANE_COUNT reads 1 accepted and 2 refused tags, expected 2 and 1
   stray_5: LANE_STATUS reads refused beam 3 and ready 1, expected 2 and 1
   stray_5: 300 of 300 slots from t+405 on differ from entry 3's set and 300 of them match entry 0's set, ...
   disable: lane 4: slot D-2 (edge 5553) leaves as zero, expected ...; 1 of 540 slots up to D-2 differ

The runs were also made with TAPS at 2 and with seeds 2 and 7, with the
same verdicts.

The locked benches pass on the mended RTL at both levels. The lane's
mutant draw now leaves one more survivor in control logic, the kernel
switch's refusal age stuck at 0 (mutant 101), because the locked lane
bench never crosses a refusal with a load. ``make rev3-events-mutant``
applies that mutant (``tests/cases/rev3_mutant_refused_age_stuck.patch``)
and sees the nine runs of refusals fail on it. The top's draw keeps its
one survivor, the pair register's hold path, which a proof covers.

4 Lane
======

Both levels were laid out again from synthesis. The lane's first two
layouts of the mended RTL each failed one sign-off check, and the runs of
the lane are listed in the following table.

=====  ============================================  ==========================================
Run    Lane                                          Result
=====  ============================================  ==========================================
113    first layout of the mended RTL                FAIL electrical: ``clk_dsp`` meets logic
                                                     with no buffer between (run stopped there)
114    tree builder makes no gate clones             FAIL goals: standard cells 22.447 mW
                                                     (at most 22.3)
115    leaves aimed at 50 ps of clock slew           SIGNOFF PASS
116    the same lane, ``--record``                   SIGNOFF PASS, figures recorded
=====  ============================================  ==========================================

In run 113 the tree builder had cloned the root multiplexer beside the
clock pin (``clone_1_u_dsp_clock_mux_u_cell``), so the port drove two
cells. The lane's tree now takes ``-no_gate_clones``, as the top's does.
In run 114 the standard cells took 0.2 mW more than in run 103. The tree
builder aimed at 37.5 ps of slew at the clock pins and filled the leaves
to about 44 registers (89 buffers, clock tree 2.65 mW), where the setting
allows 64. With the aim at 50 ps it filled them to 64 (60 buffers), near the 57 that record R12, section 5.2, gives for
leaves of 64. The lane was laid out twice more from the same files, and
its DEF and netlist came out byte for byte alike. The figures are listed in the following table.

================================  ============  ============  ============
Lane                              Run 103       Run 114       Run 116
================================  ============  ============  ============
clock buffers                     .             89            60
power (E)                         51.487 mW     51.688 mW     51.378 mW
standard cells                    22.246 mW     22.447 mW     22.138 mW
setup at SS                       +11.7 ps      +1.9 ps       +5.4 ps
hold (FF)                         +9.2 ps       +8.2 ps       +8.7 ps
================================  ============  ============  ============

The lane's worst setup path in run 116 is the capture of ``sin_tdata``
with its port hold buffers, at +5.4 ps (+5.1 ps in the flow's own
report), where run 103 kept +11.7 ps.

5 Top
=====

5.1 South sample inputs
-----------------------

Lanes 4 to 7 stand in orientation FN on the east side of the south-east
arm, stacked from the south core edge, with their sample pins on their
east edge 30 to 46 um above each lane's bottom. The sample inputs now
enter on the south edge in one 12.96 um slice per lane, lane 7's nearest
the south-east corner. The lanes block M1 to M6, so the wires climb to M7
over lane 4, and the first rows that they meet are in the channel above
lane 4. The trials, on the unmended netlist, are listed in the following
table (latest sample arrival at the lanes in the flow's report at SS,
window 430 ps).

=====  ==================================================  ===========================================
Trial  Change                                              Result
=====  ==================================================  ===========================================
S1     pins only, buffering left to repair                 lane 7 at 464.0 ps, 51 inputs past the
                                                           window; the clock stage stopped
S2     one repeater in each channel for lanes 6 and 7      391.9 ps, but -8.8 ps against the flow's
                                                           bound of 385 ps at global routing
S3     one repeater for every input in the channel above   380.3 ps at the clock stage, 362.4 ps
       lane 4, fixed and kept from repair                  routed; layout routed with no violation
=====  ==================================================  ===========================================

In S1 repair put two or three buffers on each input of lanes 6 and 7, up
to five on one, in both channels. In S2 the second repeater took lane 6's
wires past their pins and back. The floorplan of revision 3.0 takes S3.
On the mended netlist two more faults of the top's layout showed:

* The routed repair stopped on a slew of 343.6 ps at SS (limit 320 ps) at
  the root multiplexer's select. The multiplexer moves to its clock port
  in the clock stage, and its select inverter, a cell of the multiplexer's
  wrapper that repair leaves as it is, had stayed 135 um away. It now
  moves with the multiplexer.
* Lane 4's inputs ended 3.4 ps inside the 20 ps margin that the flow
  keeps at the early window edge at FF (final stage, hold -3.4 ps),
  because their short way back down from the repeaters was kept from
  repair too. That wire is now open to repair, which adds the hold delay.
  With the wires of every lane open, repair put lanes 6 and 7 36 ps past
  the late edge at the clock stage, so the wires up to lanes 5 to 7 stay
  kept.

The final layout was first built in a trial folder and then by ``make``,
and both final DEFs are byte for byte alike.

5.2 Floorplan check
-------------------

``scripts/check_floorplan.py`` now holds the top's port sides: the sample
inputs of lanes 0 to 3 on the west edge and of lanes 4 to 7 on the south
edge, the sample outputs on the edges of the link quadrant, and SYSREF,
telemetry and ring on the north edge. On a top built with release 3.0's
floorplan script (trial folder, unmended netlist) it fails:

.. code-block:: text

   FAIL  sample inputs of lanes 4 to 7 (sin4_* to sin7_*), 152 ports, on the south edge of the south-east arm
         (152 elsewhere, such as sin4_tdata[0] on the east edge of the south-east arm)

The frozen tops of releases 1.0 to 2.0 are held to the east side with
``--east-samples``, and the report names that side a departure from the
requirements. Three new bad inputs move one port of each group to
another edge. CI runs the check on the grade's placed top
(``check-floorplan-rev3``), where it passes with 34 items.

6 Sign-off
==========

The sign-off runs of the grade are listed in section 4 and in the
following table. Run 117's first attempt judged every check but took the
lane's report from the default folder of the lane's runs, where none
stood, because run 116 had written its own elsewhere. Its power, IR,
levels and goals checks could not run, and its figures were not kept.
With run 116's report in that folder, run 117 was repeated.

=====  ==============  ==================================  ==========================================
Run    Level           Checks                              Result
=====  ==============  ==================================  ==========================================
116    dpd_lane_rev3   full, ``--record``                  SIGNOFF PASS, figures recorded
117    dpd_top_rev3    full, ``--record``                  SIGNOFF PASS, figures recorded
=====  ==============  ==================================  ==========================================

The last lines of the runs were as follows:

.. code-block:: text

   run 116: figures: ... power_mw=51.378 period_ns=0.6666 setup_slack_ns=0.005424
            hold_slack_ns=0.008705 ... standard_cell_power_mw=22.138
            SIGNOFF PASS dpd_lane_rev3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run 117: figures: ... power_mw=500.22 period_ns=0.6666 setup_slack_ns=0.020752
            hold_slack_ns=0.005231 ... standard_cell_power_mw=24.048
            SIGNOFF PASS dpd_top_rev3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make check-rev3`` on the same build passes every check but flat timing,
which fails one item in scan shift at SS:

.. code-block:: text

   slow     shift  lane window scan_*       64 pins  measured    41.0 to  3200.0 ps, budget  -100.0 to  3200.0 ps
   slow     shift  lane window sin_*       296 pins  measured    42.0 to  3194.2 ps, budget  -100.0 to  3200.0 ps
   flat_timing: FAIL: dpd_top shift slow: lane inputs scan_* settle 3200.0 ps from the lanes' mean edge, later than their budget of 3200.0

The input is lane 0's ``scan_in[5]``, whose port stands beside lane 0 and
whose path carries two hold buffers that functional mode asks for. The
lane's shift window gives the top 0.2 ns beyond the tester's 3 ns for its
wires and the clk_scan insertion difference between the levels, and the
flow bounds only the functional windows, so nothing kept a margin in
shift. How the 0.2 ns divide on this path between the clock difference
and the buffers was not traced. The lane's own shift paths from these
inputs keep 1.55 ns, so the item is listed in ``signoff/pending`` rather
than mended by another layout in this record.
Every functional window holds with 21.7 ps or more, and flat setup is
+9.0 ps at SS and hold +6.8 ps at FF.

CI of commit 7607696 ran from a clean clone with an empty HOME beside
run 117's repeat (four threads) and passed its 66 steps in 1,628 s,
among them the event tests (12, 11 and 5 s) and the floorplan check of
the placed top (15 s). The grade's top took 1,131 s from placement
through routing, repair and the final stage.

7 Open and not run
==================

* The flat timing item of section 6 is open.
* ``make signoff`` of all seven configurations was not run on the
  mended grade. The configurations of releases 1.0 to 2.0 are unchanged
  (``make check-frozen``), and their runs 105 to 111 stand.
* The mends were tested at the top's ports, with TAPS at 4 and 2. The
  lane's own bench is locked and has no test of a refusal that crosses a
  load.
* The repeaters of lanes 4 to 7 were placed by rule, not by a search, and
  the trials of section 5.1 ran on the unmended netlist.
* Releases 1.0 to 3.0 keep the faults of section 1, since their files
  are frozen or released.
