.. ===========================================================================
.. r09_power.rst : measured power of revision 1.1 by unit, Vt and clock
.. ===========================================================================

=============================
R09 Power of revision 1.1
=============================

1 Runs
======

The power check of the sign-off command was run alone on the release
build of revision 1.1 (the build of runs 37 to 39, which ``make signoff``
made from a clean checkout of commit de0fcad), once per level, each with its own output folder and the
workload activity::

   signoff run signoff/NAME.toml --only power -j 2 --out build/power-runs/NAME

Run 41 is ``dpd_lane``, run 42 ``dpd_top`` (release 1.0) and run 43
``dpd_top_eco1`` (revision 1.1). Each passed its power check, and each
verdict reads partial, since no other check ran. No RTL, constraint,
layout script, flow setting or database was changed. Every figure is at
TT from an activity run without cell delays, so glitch power is left out.

The figures that the check reports are listed in the following table, in
mW. Internal, switching and leakage are the sums over the level's own
cells. The total adds the fixed power that the limits file states for
each RAM (1.5 mW per gain RAM, 3.0 mW per kernel bank and 1.0 mW per
schedule RAM), and at the top the 57.56 mW of run 41 for each lane. Clock,
sequential, combinational and macro add up to the total, and macro
holds the RAMs and, at the top, the lanes. The RAM views are typical only
and state a fixed energy per clock edge, so every figure that contains
RAM power is an estimate (marked E).

============================  ==========  ==========  ============
Figure                        Run 41      Run 42      Run 43
                              dpd_lane    dpd_top     dpd_top_eco1
============================  ==========  ==========  ============
Total                         57.56 E     643.82 E    643.87 E
Internal                      42.54 E     111.96 E    112.00 E
Switching                     8.451       12.015      12.032
Leakage                       0.571 E     3.361 E     3.362 E
Clock                         2.377       8.323       8.334
Sequential                    8.855       13.208      13.239
Combinational                 9.423       11.463      11.469
Macro                         36.905 E    610.823 E   610.823 E
Workload (ns)                 3,822.9     11,679.1    11,679.1
Energy of the workload (nJ)   220.05 E    7,519.20 E  7,519.78 E
Pins annotated                91,562      175,397     175,979
============================  ==========  ==========  ============

The ECO adds 0.05 mW to the top, in the register block (0.03 mW), the
clock tree and the update engine. After these runs the workload of revision 1.1 was changed to
write each field before it adds to it (record R10), and its recording run
gave 643.85 mW. The tables of this record are those of run 43.

2 Method
========

2.1 Scripts
-----------

Four scripts read the runs' own files. None of them changes the design or
the runs. Their work is listed in the following table.

=============================  ==================================================================
Script                         Work
=============================  ==================================================================
``power_breakdown.py``         sums ``power/instances.tsv`` by unit, leakage by threshold class,
                               clock power by part, hold buffers and logic cells by drive
``power_clock_pins.tcl``       clock-pin power of each register and RAM (openroad, 4 threads)
``power_enables.tcl``          register enables of the RTL (Yosys)
``power_registers.py``         held registers, enables, clock gates, RAM access duty and the
                               multipliers' operands
=============================  ==================================================================

2.2 Units
---------

A cell counts in the unit that its name gives. The name is the RTL
instance path (``g_tap[t].u_complex_mult``, ``u_store``), a register of
the lane's own body, or the name that the flow gives its clock, scan and
fill cells (``clkbuf_``, ``gain_ram_clock_``, ``link_launch_delay_``,
``ram_clock_``, ``scan_en_buffer``, ``scan_lockup_``, ``hold_shift_``,
``FILLER_``). The lane's clock muxes, divider and write clock gate count
in the clock tree.

Synthesis, port buffering, repair and the ECO leave cells without a path
in their name, 20,695 in the lane and 36,254 at the top of revision 1.1.
Each of them joins the unit of the named registers or RAMs that its
outputs reach in the run's netlist, or the unit of its drivers when it
reaches none. Lane pins do not count as owners, so a spine buffer joins
the streamer that drives it, and the top's buffers between a lane pin
and a port form a row of their own. A cell with neither a unit nor a
path in its name is other.

The breakdown fails on a missing file, a line of the instance table that
it cannot read, a cell that no LEF describes, a nameless cell that is
not in the netlist, and an other row above 1% of the level. Its units
must also add up to the reported total, internal, switching and leakage
within 0.01%. On the bad input ``tests/cases/power_unparsed.tsv``, whose
last row lacks two columns, it stopped with exit code 1:

.. code-block:: text

   power_breakdown: FAIL: tests/cases/power_unparsed.tsv line 4 unparsed:
     u_envelope.index_q[0]$_DFF_P_  SDFHx1_ASAP7_75t_R  2.1e-06  4.0e-07

The same bad input stopped ``power_registers.py``. The breakdown of the
top without the lane's LEF stopped on ``u_lane0``, and a bound of 0.001%
stopped it on the top's other row of 0.01%. Each Tcl script stopped on a
missing setting or file.

2.3 Clock pins, held registers and enables
------------------------------------------

The clock-pin script reads each level as its power run read it, with the
TT libraries, the run's RAM views, layout, TT parasitics, port loads and
activity. It reproduces the run's internal power of every register and
RAM exactly at all three levels, and the lane's registers add up to the
reported sequential power. It then sets every pin of each register and
RAM but its clock to zero toggle density, with its duty kept, and takes
the internal power that remains as the clock-pin power. The switching
power of the clock nets, which includes the clock pins' capacitance,
stays with the tree cells that drive them.

A register holds when its output toggles in under 10% of the cycles of
its own clock pin. After ``proc``, memory mapping and ``opt``, a register
that the RTL loads under a condition ends as a ``$dffe`` or ``$sdffe``
cell, and its enable is matched to the netlist by register name. At the
top of revision 1.1, 6,550 registers have an enable in the RTL, against
6,358 that synthesis built with one. A register is gated when its clock
pin traces back through buffers to an ICG cell.

2.4 Commands
------------

The runs and tables of this record are made again by the following make
targets, after ``make signoff`` has built the layouts. The first repeats
runs 41 to 43 in ``build/power-runs``, the second writes the tables of
sections 3 to 5 for each level in ``build/power``, and the third shows
the breakdown failing on its bad input. The tables of this record were
made with ``POWER_RUNS`` set to the ``build/power-runs`` folder of the
release build, which holds runs 41 to 43.

.. code-block:: text

   make power-runs
   make power-breakdown
   make power-scripts

The clock-pin script took 1 minute for the lane and 2 minutes for each
top.

3 Lane
======

The lane's power by unit (run 41) is listed in the following table, in
mW. Fixed is the limits file's power of the gain RAMs.

=========================  ======  ========  =========  =======  =====  ========  ======
Unit                       Cells   Internal  Switching  Leakage  Fixed  Total     Share
=========================  ======  ========  =========  =======  =====  ========  ======
Gain RAMs and wrappers     591     30.510    0.211      0.516    6.000  37.237 E  64.7%
Tap multipliers            13,209  6.563     4.878      0.018    .      11.458    19.9%
Clock tree                 113     0.796     1.592      0.003    .      2.392     4.2%
Blend                      5,086   1.389     0.533      0.023    .      1.944     3.4%
Sample delay line          530     0.953     0.254      0.006    .      1.213     2.1%
Tap sum and rounding       1,055   0.760     0.305      0.001    .      1.066     1.9%
Envelope index             980     0.490     0.321      0.001    .      0.812     1.4%
Input stage                991     0.605     0.188      0.002    .      0.796     1.4%
Link transfer              703     0.325     0.140      0.001    .      0.465     0.8%
Kernel switch and phase    266     0.110     0.005      0.000    .      0.115     0.2%
Scan logic                 480     0.037     0.024      0.001    .      0.061     0.1%
Fill and taps              21,942  0         0          0        .      0         0
Other                      9       0         0          0        .      0         0
=========================  ======  ========  =========  =======  =====  ========  ======

The four RAM models take 36.905 mW of the gain RAM row (estimate). The
other 0.33 mW are the write stage and the buffers at the RAM pins. Other
holds a tie cell and eight buffers that drove the scan outputs before
the chains were stitched, all without load. The input stage holds the
boundary registers of the fetch and kernel ports and the sample input,
the envelope row the gain read address, and the tap sum row the slot
flags.

The lane's leakage by threshold class is listed in the following table.

=========  ======  ============  ======
Class      Cells   Leakage (mW)  Share
=========  ======  ============  ======
RAM model  4       0.516 E       90.3%
SLVT       8,538   0.046         8.0%
LVT        16,980  0.008         1.5%
RVT        20,433  0.001         0.2%
=========  ======  ============  ======

The lane's clock power by part is listed in the following table. The
RAM models state 1.345 pJ per edge at each clock pin whatever the
enables, so each gain RAM draws 3.79 mW at ``rclk`` and as much at
``wclk``.

=========================================  ===========
Part                                       Power (mW)
=========================================  ===========
Tree cells, root muxes and divider         2.389
Clock gate of the write stage              0.003
Register clock pins (3,012 registers)      4.791
RAM clock pins (4 gain RAMs)               30.341 E
Total                                      37.524 E
=========================================  ===========

The 1,229 hold buffers of the lane take 0.374 mW (0.65%), counted in the
units whose registers they pad.

4 Top
=====

The top's power by unit is listed in the following table, in mW, for
release 1.0 (run 42) and revision 1.1 (run 43). The lanes row is 8 times
the 57.56 mW of run 41, as the power check counts it. The kernel store
holds 110.97 mW and the sequencers 39.38 mW of RAM model power, fixed
power included.

=====================  ======  ===========  ===========  ======
Unit                   Cells   Run 42       Run 43       Share
=====================  ======  ===========  ===========  ======
Lanes                  8       460.476 E    460.476 E    71.5%
Kernel store           11,110  117.675 E    117.676 E    18.3%
Sequencers             6,414   41.976 E     41.976 E     6.5%
Fetch streamers        16,907  12.987       12.989       2.0%
Clock tree             429     8.320        8.331        1.3%
Register block         2,942   0.971        1.001        0.2%
Update engine          3,852   0.852        0.856        0.1%
Lane port buffers      1,418   0.315        0.315        0.05%
Ring node              794     0.196        0.196        0.03%
Scan logic             1,988   0.017        0.017        0.00%
Other                  36      0.033        0.033        0.01%
Fill and taps          86,473  0            0            0
Total                          643.816 E    643.866 E
=====================  ======  ===========  ===========  ======

Cells are those of run 43. Other holds the SYSREF pipeline and the reset
synchronizer. The top's own power, without the lanes, is 183.39 mW in run
43, of which 150.35 mW are RAM models (estimate) and 33.04 mW standard
cells.

The top's leakage by threshold class (run 43) is listed in the following
table. The lanes' leakage counts in run 41.

=========  ======  ============  ======
Class      Cells   Leakage (mW)  Share
=========  ======  ============  ======
RAM model  24      3.094 E       92.0%
SLVT       26,897  0.251         7.5%
LVT        20,035  0.012         0.4%
RVT        85,407  0.004         0.1%
=========  ======  ============  ======

The top's clock power by part is listed in the following table. The top
has no clock gate.

=======================================  ==========  ==========
Part                                     Run 42      Run 43
=======================================  ==========  ==========
Tree cells and root muxes                8.320       8.331
Register clock pins                      12.395      12.426
RAM clock pins (24 RAMs)                 91.032 E    91.032 E
Total                                    111.747 E   111.789 E
=======================================  ==========  ==========

5 Activity
==========

5.1 Held registers and clock gates
----------------------------------

The registers of each lane unit (run 41) are listed in the following
table, with their clock-pin power in mW, those that hold and those that
the RTL loads under an enable.

=========================  =====  ==========  ====  ======  =======  =======  =============
Unit                       Regs   Clock pins  Held  Held    Enabled  Enabled  Held, enabled
=========================  =====  ==========  ====  ======  =======  =======  =============
Tap multipliers            1,432  2.238       0     0       0        0        0
Blend                      413    0.804       77    0.186   0        0        0
Sample delay line          288    0.538       0     0       0        0        0
Tap sum and rounding       227    0.357       21    0.036   0        0        0
Input stage                170    0.272       11    0.019   0        0        0
Link transfer              163    0.203       3     0.004   98       0.153    0.003
Envelope index             126    0.200       6     0.010   0        0        0
Kernel switch and phase    61     0.103       58    0.098   18       0.030    0.030
Gain RAMs and wrappers     118    0.070       0     0       0        0        0
Scan logic                 14     0.007       2     0.001   0        0        0
Total                      3,012  4.791       178   0.353   116      0.183    0.033
=========================  =====  ==========  ====  ======  =======  =======  =============

The lane's datapath registers load new data in nearly every cycle of the
workload, so only 0.353 mW of register clock-pin power falls on held
registers. The largest held groups are the blend weights
(``weight_a_q``, ``weight_b_q``, ``weight_delay_q``, 0.159 mW), which
change only during a blend, and the slot flags. None of these has an
enable in the RTL. The 118 registers of the write stage are the lane's
only gated registers, behind ``u_write_clock_gate`` on ``fch_valid_q``.
Their clock pins draw 0.070 mW, against about 0.185 mW if they ran
every cycle. The gain RAMs' ``wclk`` and ``rclk`` share one ungated
clock net per RAM.

The registers of each top unit (run 43) are listed in the following
table in the same way.

=================  =====  ==========  =====  ======  =======  =======  =============
Unit               Regs   Clock pins  Held   Held    Enabled  Enabled  Held, enabled
=================  =====  ==========  =====  ======  =======  =======  =============
Kernel store       2,318  4.375       2,092  3.954   2,103    3.996    3.749
Fetch streamers    2,184  3.578       2,088  3.428   1,984    3.243    3.243
Sequencers         1,520  2.581       1,520  2.581   1,168    1.981    1.981
Register block     577    0.989       576    0.987   187      0.317    0.317
Update engine      939    0.691       933    0.682   900      0.652    0.646
Ring node          235    0.172       169    0.164   208      0.153    0.146
Other              19     0.033       19     0.033   0        0        0
Scan logic         14     0.008       11     0.008   0        0        0
Total              7,806  12.426      7,408  11.837  6,550    10.343   10.082
=================  =====  ==========  =====  ======  =======  =======  =============

In the top's workload 95% of the top's registers hold, with 11.84 mW of
clock-pin power, and 10.08 mW of it falls on registers whose enable the
RTL already computes. The largest groups are listed in the following
table (run 43), with the mean toggles of a bit per cycle of its clock.
The telemetry FIFO's storage runs on clk_tlm.

================================  =====  ==========  ============  ================================
Group                             Bits   Held (mW)   Toggles       Enable in the RTL
================================  =====  ==========  ============  ================================
``u_store.bank_data_q``           1,792  3.413       0.012         ``bank_read_q`` of each bank
``u_streamer#.fetch_data_q``      896    1.469       0.021         ``tag_valid_d3``
``u_fetch_reg#.out_data``         896    1.450       0.021         ``in_valid``
``u_seq#.schedule_read_data_q``   256    0.442       0.000         ``read_ring_q``
``u_seq#.ring_data_q``            256    0.433       0.000         ``schedule_request``
``u_tlm_fifo.storage``            688    0.302       0.006         a write with room, by address
``u_regs.refused_count_q``        128    0.223       0.000         none
``u_regs.accepted_count_q``       128    0.218       0.000         none
``u_seq#.entry_data_q``           128    0.217       0.001         ``read_stream_q``
``u_store.side_data_q``           112    0.205       0.013         the read pipeline's last stage
``u_update.word_q``               112    0.191       0.017         MERGE with ``store_data_valid``
================================  =====  ==========  ============  ================================

5.2 RAM access
--------------

The RAM clock pins and the duty of their access enables in the workloads
are listed in the following table. The gain RAMs read in every cycle
(``ren_in`` is tied high). All power figures are estimates.

=======================  =====  ==================  ==============  ===========
RAM                      Count  Clock pins (mW)     Enable          Duty
=======================  =====  ==================  ==============  ===========
Gain RAM (run 41)        4      7.585 each E        ``wen_in``      0.380
Kernel bank (run 43)     16     3.793 each E        ``ce_in``       0.032 to 0.033
                                                    ``we_in``       0.004 to 0.005
Schedule RAM (run 43)    8      3.793 each E        ``ce_in``       0.0033
=======================  =====  ==================  ==============  ===========

5.3 Multipliers and their operands
----------------------------------

The four tap multipliers of a lane (run 41) draw 11.458 mW, of which
6.563 mW is internal, 4.878 mW switching and 0.018 mW leakage. Their
1,432 pipeline registers take 2.238 mW at their clock pins, so 9.20 mW
depends on data. The toggles of their operand registers, per bit and
cycle, are listed in the following table.

=======  ===============================  ======  ========  ===========  ========
Tap      Sample operand                   Mean    Largest   Gain mean    Largest
=======  ===============================  ======  ========  ===========  ========
0        ``u_sample_line.operand_q[0]``   0.493   0.509     0.344        0.400
1        ``u_sample_line.operand_q[1]``   0.493   0.509     0.362        0.384
2        ``u_sample_line.operand_q[2]``   0.493   0.509     0.364        0.386
3        ``u_sample_line.operand_q[3]``   0.493   0.509     0.367        0.392
=======  ===============================  ======  ========  ===========  ========

The gain operand is ``g_tap[t].u_blend.gain_q``. The samples of the
workload change in every valid slot, so a tap's operands hold only in
empty slots, which enter as zero, and the run's slots were occupied in
98.67% of the cycles (``sin_tvalid``). The multipliers therefore spend
about 0.03 mW per lane while their operands hold (clock pins and leakage
over 1.33% of the cycles). The rest is spent on operands that change.

6 Diagnosis
===========

RAM models carry most of the figure. They make 36.9 mW of each lane
(64%), 150.4 mW of the top's own 183.4 mW, and 445.6 mW (69%) of the
top's 643.9 mW. Of these, 333.8 mW are clock-pin energy that the models
charge on every edge, whether the RAM is accessed or not. These figures
rest on typical-only views with a flat energy per edge and are
estimates, and a RAM that draws little power when it is not enabled
would change the picture more than any measure below.

Among the lane's standard cells, arithmetic dominates. The tap
multipliers take 11.46 mW of the 20.65 mW, on operands that change in
every occupied slot. Clock takes 7.18 mW (tree 2.39 mW, register clock pins 4.79 mW),
and little of it falls on held registers. The top's standard cells draw
33.04 mW, and 20.76 mW of it is clock (tree 8.33 mW, register clock pins
12.43 mW), because 95% of its registers hold in the workload and none is
gated. The fetch streamers add 12.99 mW, of which 5.52 mW is the
switching of their nets, which run the length of the spines, and 6.44 mW
is in cells of drive x3 and up (a join of ``owners.tsv`` with the
instance table).

Leakage is small at TT. Standard cells leak 0.055 mW per lane and 0.267
mW at the top, 84% and 94% of it in SLVT cells. Hold buffers take 0.374
mW per lane and 0.012 mW at the top.

The lanes count at the activity of their own run, where 98.7% of the
slots carry a sample. The top's workload drives the lanes' sample ports
in 14% of the cycles (``sin0_tvalid``), so the lanes' figure at the top
is not measured at the top's activity.

7 Candidate measures
====================

No measure was applied. The estimates are listed in the following table,
each against the workload of its figure. A recovery that rests on a RAM
model is marked E.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Measure
     - Recovery (mW)
     - Cost
   * - Gate each RAM clock by its access enable
     - 9.4 per lane E, 164 at the top figure E
     - 4 ICGs per lane (1.1 um2) and 24 at the top (6.6 um2). A later
       RAM clock adds hold demand at the RAM pins (50 ps each), where
       the lane has +3.4 ps of hold. Needs an RTL revision.
   * - Gate held registers by the enables that the RTL computes
     - about 9 at the top, about 0.1 per lane
     - About 150 to 250 ICGs at the top (40 to 70 um2, under 1% of
       7,084 um2), a new top clock tree inside the insertion and skew
       budgets, and enable paths within the top's +20.4 ps of setup.
   * - Smaller or fewer clock-tree buffers
     - 0.2 to 0.3 per lane, 0.9 to 1.4 at the top
     - Longer insertion (lane 193.0 of 220 ps at SS), clock-pin slew at
       most 60 ps, and a new clk_link match. Reopens the lane's +2.6 ps
       setup and +3.4 ps hold.
   * - Operand isolation of the multipliers
     - under 0.1 per lane
     - 60 isolation gates per tap in the multiplier inputs, one gate
       delay on paths of a lane with +2.6 ps of setup.
   * - SLVT to LVT swap by slack
     - 0.04 per lane, 0.23 at the top (TT)
     - Slower paths, none on the lane's critical ones. Lowers the SLVT
       share (lane 20.1%, top 22.8%, limit 25%). Same footprints, and
       possibly fewer hold buffers.
   * - Downsizing on paths with slack
     - 0.4 to 0.9 per lane, 1 to 2 at the top
     - Needs the slack of each cell, which was not measured. Slower
       edges on the spine, whose ``fch_*`` window reaches 358 of 380 ps
       at SS.

7.1 RAM clocks
--------------

Each gain RAM's ``wclk`` would be gated by the lane's registered write
enable, which drives ``wen_in`` today. At the run's write duty of 0.380,
the model's ``wclk`` power falls from 3.79 mW to 1.44 mW, so 9.41 mW per
lane and 75.3 mW over the eight lanes. ``rclk`` reads in every occupied
slot and gains nothing. Each kernel bank's clock would be gated by
``bank_enable_q``, which drives ``ce_in``, and each schedule RAM's by
``ram_enable_q``. At the top's duties that removes 58.7 mW and 30.2 mW of
model power. The top's workload fetches rarely. At the shortest legal
dwell (128 samples) each lane fetches 64 beats a dwell, so each bank is
read in about a quarter of the cycles and the banks' share falls to about
45 mW, and the gain RAMs write in half of the cycles (7.6 mW per lane).
The ICG's delay moves the gated clock pin later, which eases setup into
the write pins and adds hold demand there. The lane's macro-pin hold
buffers take 0.32% of its cell area today, and its hold margin is +3.4
ps. The top's ECO flow keeps the clock tree frozen, so this needs a new
revision of the RTL and both layouts. How much of the estimate a real RAM
would show is not known from these views.

7.2 Register clock gating
-------------------------

At the top, the held registers with an RTL enable draw 10.08 mW at their
clock pins. A gate per enable group, closed in the cycles where the
enable is low, would recover most of it. The enable duties were not
measured, so the toggle rates stand in, and the recovery of about 9 mW
allows for the gates' own power of a few uW each. The switching of the
gated leaf nets would fall as well and is not counted. The largest groups
are the bank output registers (3.41 mW), the streamers' fetch registers
(1.47 mW) and the fetch registers at the lane ends (1.45 mW). Their enables
are ``bank_read_q``, ``tag_valid_d3`` and ``in_valid``. Denser fetch
traffic would lower the recovery in the fetch path. In the lane, held
registers draw only 0.353 mW and those with an enable 0.033 mW. The link
output's ``first_q`` and ``pair_q`` load every other cycle by ``phase``
and would recover about 0.08 mW. A top clock tree with gates must keep
clk_dsp insertion to the top's registers at most 380 ps (303.3 ps today),
its earliest register at most 120 ps before the latest lane register,
and skew at most 60 ps. The top's hold margin is +4.0 ps.

7.3 Clock tree
--------------

The trees are built of BUFx12f and BUFx16f SLVT buffers. Of the tree
power, 1.59 mW per lane and 4.74 mW at the top is the switching of the
clock nets, set by their wire and pin capacitance, and 0.80 mW and 3.58
mW is the buffers' internal power. Smaller leaf buffers, LVT where
insertion allows, could recover a quarter to two fifths of the internal
part. The lane's clk_dsp insertion is 193.0 ps of its 220 ps budget at
SS and its clk_link registers must stay within 20 ps of their launching
leaves, so every change to the lane's tree reopens its +2.6 ps setup and
+3.4 ps hold, with repair and hold buffers to follow (2.73% of the lane's
cell area today, limit 7%). Slower clock edges also raise the register
clock-pin power, which partly offsets the gain.

7.4 Operand isolation
---------------------

At 98.67% occupancy the multipliers' operands change in nearly every
cycle, so isolation recovers under 0.1 mW per lane. Empty slots already
enter as zero samples, so at a low occupancy the multipliers' data power
falls by itself, and what remains is the 2.24 mW of their pipeline
registers' clock pins. Gating those registers by the slot valid flags
that the RTL computes (``valid_delay_q``) would recover up to 2.24 mW
times the share of empty slots per lane, 0.03 mW at the lane's workload.
Isolation gates add a gate delay on multiplier paths and clock gates add
ICGs to the lane's tree, both against the lane's thin margins.

7.5 Threshold voltage and sizing
--------------------------------

SLVT cells hold 84% of the lane's standard-cell leakage, but at TT that
is 0.046 mW per lane. A swap to LVT on paths with slack helps hold and
lowers the SLVT share, but recovers little at TT, and the hot-corner
leakage that would justify it was not measured. The port-window cells of
the lane are SLVT on purpose, since their delay changes least between
corners, and stay so. Logic cells of drive x2 and up take 4.45 mW per
lane and 10.13 mW at the top. Downsizing them where slack allows could
recover 10% to 20% of that, but no slack distribution was run.

8 Not run
=========

No timing or slack run, no layout change and no sign-off check was made
for any measure, and no measure was applied. The power runs are at TT
only and without cell delays, so glitch power and the hot corner's
leakage are not in any figure. The lanes were not measured at the top's
activity. The enable duties of the register groups were not measured.
The ICG counts and the recovery ranges of the clock tree, sizing and VT
rows are estimates from the tables above, not from a design. The RAM
power comes from typical-only models with a flat energy per clock edge,
so every figure marked E is an estimate.
