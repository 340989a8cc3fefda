.. ===========================================================================
.. integration.rst : hand-off views and integration notes of Dombra-DPD
.. ===========================================================================

==============================
Dombra-DPD integration notes
==============================

1 Hand-off
==========

The chip receives the top ``dpd_top`` as a hard block, with the eight
lanes merged into its layout. ``make handoff`` builds every view of both
levels from a clean checkout, together with the hold-buffer reports. The
views are listed in the following table.

=============================================  ========================  =================================================
File                                           Make target               Content
=============================================  ========================  =================================================
``build/dpd_top/final.gds``                    ``handoff``               layout with the lane GDS merged; the kernel banks
                                                                         and schedule RAMs are empty cells named after the
                                                                         kit's macros, to be replaced by the memory views
``build/dpd_top/dpd_top.lef``                  ``handoff``               abstract of the top
``build/dpd_top/dpd_top_CORNER.lib``           ``handoff``               timing view per corner (slow, typical, fast)
``build/dpd_top/final.v``                      ``handoff``               netlist of the top, with ``dpd_lane`` instances
``build/dpd_top/final.spef``                   ``handoff``               parasitics of the top
``build/dpd_lane/final.gds``                   ``lane-final``            layout of the lane
``build/dpd_lane/dpd_lane.lef``                ``lane-final``            abstract of the lane
``build/dpd_lane/dpd_lane_CORNER.lib``         ``lane-final``            timing view of the lane per corner
``build/dpd_lane/final.v``                     ``lane-final``            netlist of the lane
``build/dpd_lane/final.spef``                  ``lane-final``            parasitics of the lane, for each instance
``constraints/dpd_top.func.sdc``               (committed)               functional mode of the top
``constraints/dpd_top.shift.sdc``              (committed)               scan shift mode of the top
``constraints/dpd_lane.func.sdc``, ``.shift``  (committed)               both modes of the lane
``build/checks/hold/dpd_top.txt``              ``check-hold``            hold-fix buffers of the top by cause
``build/checks/hold/dpd_lane.txt``             ``check-hold``            hold-fix buffers of the lane by cause
=============================================  ========================  =================================================

The kit has one set of extraction rules, which serves the slow and the
fast corner alike, so each level has one SPEF for all three corners.
Each timing view is written in a session that loads only its own corner,
from the functional constraints without port drivers, so that the chip's
drivers are not counted twice. The constraints place port delays at the
mean clock arrival of the registers behind the ports, through the
``at_mean_arrival`` procedure of the sign-off command (``sdc.tcl`` in its
installation), which the chip's timing must provide or replace by the
measured latency of section 3.

2 Outline and pins
==================

The outline is an L of 352.512 by 423.360 um, whose notch of 176.256 by
211.680 um, the northeast quarter of the bounding box, holds the JESD204C
transmit link. The die covers 111,930 um2 (149,240 um2 in its bounding
box). The pins are placed as listed in the following table.

==============================  ==========================  =======
Pins                            Edge                        Layer
==============================  ==========================  =======
``sin0_*`` to ``sin3_*``        west, beside lanes 0 to 3   M4
``sin4_*`` to ``sin7_*``        east, beside lanes 4 to 7   M4
                                (south in revision 3.0)
``sout0_*`` to ``sout3_*``      notch, east-facing edge     M4
``sout4_*`` to ``sout7_*``      notch, north-facing edge    M5
``clk_dsp``, ``rst_dsp_n``      inner corner of the L       M5
telemetry, ring, ``sysref``     north edge of the west arm  M5
scan and test controls          west edge above the banks   M4
``VDD``, ``VSS``                every M9 strap              M9
==============================  ==========================  =======

Pins on the notch edges end at the die's edge. The link must keep its own
metal at least half a spacing from its edge there. Signal routing uses M1
to M7; M8 and M9 carry the power grid.

3 Clocks
========

The chip supplies clk_dsp at 1.41 GHz at the inner corner, clk_tlm
(390.625 MHz), clk_ring (100 MHz) and, for test, clk_scan (100 MHz).
``soutL_clk`` forwards lane L's clk_link (705 MHz) to the link, with the
rising edge on which ``soutL_data`` and ``soutL_valid`` change; the data
meets a setup budget of 700 ps and a hold budget of 0 ps against that pin.
The insertion and skew figures of the routed layouts, measured by the
project's clock checks on the release 1.0 build, are listed in the
following table (ps).

===================================  ===============  =============  =============  =============
Figure                               Limit            SS             TT             FF
===================================  ===============  =============  =============  =============
clk_dsp port to top registers        at most 380 ps   303.1          239.0          206.5
clk_dsp port to lane clock pins      at most 190 ps   112.0          89.1           77.7
clk_dsp port to lane registers       at most 650 ps   305.0          231.4          193.4
clk_dsp port to lane link registers  at most 765 ps   306.1          229.5          188.8
clk_dsp skew across both levels      at most 120 ps   36.0           35.7           38.5
Top skew clk_dsp, tlm, ring, scan    at most 60 ps    24.7, 2.8,     22.3, 3.0,     21.7, 3.4,
                                                      8.3, 24.7      7.4, 22.3      7.0, 21.7
Lane skew clk_dsp, link, scan        at most 60 ps    30.6, 1.0,     22.2, 1.1,     19.2, 1.2,
                                                      33.1           24.0           20.4
``soutL_clk`` behind lane's clock    (reported)       22.6 to 67.5   16.7 to 52.7   13.4 to 44.9
===================================  ===============  =============  =============  =============

The last row is the delay from each lane's ``sout_clk`` pin to the top's
``soutL_clk`` port, which the data budget of 700 ps already spans.

Functional mode holds ``scan_mode`` and ``scan_en`` low. Each reset is
asserted asynchronously and released by a synchronizer in its own domain,
with the minimum lengths given in section 8 of the interface document
(Dombra-DPD interface).

4 Port budgets
==============

Port budgets count from the mean clock arrival at the top's registers.
The budgets of the top's ports are listed in the following table (inputs
as the latest and earliest arrival after that edge, outputs as the time
the chip needs before and after it).

=================================  ======  ===============  ==================
Ports                              Mode    Clock            Budget (ps)
=================================  ======  ===============  ==================
``sinL_*`` inputs and outputs      func    clk_dsp          0 to 250
``soutL_*``                        func    ``soutL_clk``    0 to 700, at pin
``sysref``                         func    clk_dsp          0 to 390
``tlm_*``                          func    clk_tlm          0 to 1280
``ring_*``                         func    clk_ring         0 to 4000
every timed port                   shift   clk_scan         0 to 3000
=================================  ======  ===============  ==================

In shift the tester drives the chain and sample inputs from the falling
edge of clk_scan, half a period from the capturing edge.

5 Power
=======

The supplies enter over the full M9 straps (1.6 um wide at a 21.6 um
pitch), which the chip's bumps or grid join. The static drop at the
workload of the sign-off command, with each lane at its own power, is
listed in the following table (release 1.0, runs 27 and 28). The limit
is 3% per rail,
shared as 1% inside a lane and 2% in the top.

=========  =========  =========  ===========
Rail       Lane       Top        Sum
=========  =========  =========  ===========
VDD        0.68%      1.68%      2.36%
VSS        0.65%      1.42%      2.07%
=========  =========  =========  ===========

The top draws 644 mW in all, of which each lane draws 57.6 mW, at the
sign-off command's workload with typical cells.

6 Scan
======

Scan shift mode sets ``scan_mode`` and ``scan_en`` high and runs every
flop on clk_scan. There are 80 chains on ``scan_in[79:0]`` and
``scan_out[79:0]``: 16 of the top's own and 8 in each lane, which enter
and leave through the lane's pins on the outer edges. Lockup latches
separate the clock domains inside a chain. The chains invert, since the
kit's scan flop has only an inverted output; the scan shift check flushes
each chain with the expected polarity.

7 Estimates
===========

The kernel banks, schedule RAMs and gain RAMs have typical timing views
and no layout. Every figure that rests on them is an estimate: timing
into and out of their pins at SS and FF (twice the derate covers the
missing corners), their power (Liberty and the specification's 1.5, 3.0
and 1.0 mW per macro) and the static drop that follows from it.

8 Reports for the chip
======================

The following checks give the figures that the chip's owners are
expected to ask for. Each runs from ``make`` and fails on a target that
is not met.

=========================  =====================================================
Target                     Check
=========================  =====================================================
hold buffers by cause      ``check-hold``
insertion and skew         ``check-lane-clocks``, ``check-top-clocks``, ``check-flat``
flat timing                ``check-flat`` (both netlists, each SPEF, both modes)
lane port windows          ``check-flat``
scan chains                ``check-scan-shift``
SLVT share                 ``check-cells``
=========================  =====================================================

The open items of the sign-off stand in ``signoff/pending``; until it is
empty, the block is not signed off.

9 Revision 1.1
==============

Revision 1.1 adds the register TLM_SATURATED at 0x0006 and changes the
ID to 0x44500002 (section 6.2 of the interface document). It is built as
functional ECO 1 on the routed top of release 1.0 (section 9 of the
specification, Dombra-DPD specification). ``make handoff-eco1`` builds
its views, and ``make handoff`` builds them beside those of release 1.0.
The lane is unchanged, and its views are those of section 1. The views
of revision 1.1 are listed in the following table.

==================================================  ====================================================
File                                                Content
==================================================  ====================================================
``build/dpd_top_eco1/final.gds``                    layout with the lane GDS merged, with the kernel
                                                    banks and schedule RAMs empty as in release 1.0
``build/dpd_top_eco1/final.def``                    routed layout
``build/dpd_top_eco1/final.v``                      netlist of the top, with ``dpd_lane`` instances
``build/dpd_top_eco1/final.spef``                   parasitics of the top, for all three corners
``build/dpd_top_eco1/dpd_top.lef``                  abstract of the top
``build/dpd_top_eco1/dpd_top_CORNER.lib``           timing view per corner (slow, typical, fast)
``build/checks/dpd_top_eco1/hold/dpd_top.txt``      hold-fix buffers of the top by cause
==================================================  ====================================================

The abstract and the timing views are written by the view scripts of
release 1.0, in the same way as in section 1. In function only the
register map changes. The outline, the pins and their order, the ports
and the clock trees are those of release 1.0, as the frozen check of the
sign-off compares them, apart from 18 new flops on existing clk_dsp
leaves. The constraints and the port budgets of section 4 are also
unchanged. The netlist, parasitics and timing views of revision 1.1
replace those of release 1.0, because paths into the read-data register
and the update engine have changed. Every one of the top's 16 scan
chains holds one more flop, and two of them one more again, so the
chains still differ by at most one flop.

The figures of revision 1.1 come from sign-off run 39 and the
project's own checks of the same build (commit de0fcad), which
``make check-eco`` writes in ``build/checks/dpd_top_eco1``. They are
listed in the following table beside those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - Limit
     - Release 1.0
     - Revision 1.1
   * - clk_dsp port to top registers, SS
     - at most 380 ps
     - 303.1 ps
     - 303.3 ps
   * - Top skew of clk_dsp, SS
     - at most 60 ps
     - 24.7 ps
     - 24.7 ps
   * - Static drop VDD, top and sum
     - 2%, 3%
     - 1.68%, 2.36%
     - 1.68%, 2.36%
   * - Static drop VSS, top and sum
     - 2%, 3%
     - 1.42%, 2.07%
     - 1.42%, 2.07%
   * - Power of the top
     - (reported)
     - 644 mW
     - 643.9 mW
   * - Hold-fix buffers of the top
     - below 7%
     - 1.07%
     - 1.06%
   * - Top scan chains
     - within 1 flop
     - 483 to 484
     - 484 to 485 flops

10 Revision 2.0
===============

Revision 2.0 gates the clocks of the RAMs and of register groups at both
levels (section 11 of the specification). Its function, register map and
ID are those of revision 1.1. ``make handoff-rev2`` builds its views, and
``make handoff`` builds them beside those of release 1.0 and revision
1.1. Both levels are new layouts, so every view of revision 2.0 replaces
the earlier ones. The outlines are those of release 1.0, and the pins of
both the top and the lane have the shapes and places of release 1.0's
abstracts (``rev2-pins`` compares the lane's, and the top's were compared
in the same way). The views are listed in the following table.

==================================================  ====================================================
File                                                Content
==================================================  ====================================================
``build/dpd_top_rev2/final.gds``                    layout with the lane GDS of revision 2.0 merged, the
                                                    kernel banks and schedule RAMs empty as before
``build/dpd_top_rev2/final.def``, ``final.v``,      routed layout, netlist with ``dpd_lane`` instances,
``final.spef``                                      parasitics for all three corners
``build/dpd_top_rev2/dpd_top.lef``                  abstract of the top
``build/dpd_top_rev2/dpd_top_CORNER.lib``           timing view per corner (slow, typical, fast)
``build/dpd_lane_rev2/final.gds``, ``final.v``,     layout, netlist and parasitics of the lane
``final.spef``
``build/dpd_lane_rev2/dpd_lane.lef``,               abstract and timing views of the lane
``dpd_lane_CORNER.lib``
``build/checks/rev2/hold/``                         hold-fix buffers of both levels by cause
==================================================  ====================================================

The chip must hold ``scan_mode`` high for the whole of scan shift and
capture, since every gate's test enable is ``scan_mode`` and only then do
all gated clocks run. In functional mode ``scan_mode`` is low and the
gates follow their enables. The clock pins of the kernel banks and of the
schedule RAMs are driven by gates (ICGx5) beside the RAMs, which pass an
edge only in a cycle whose ``ce_in`` is high, and each gain RAM's
``wclk`` by a gate that passes an edge only with ``wen_in`` high, while
``rclk`` runs free. Memories that replace the kit's RAM views must
therefore hold their outputs and state without a clock edge while idle,
as the views and models of the kit do. The gates add no port and no
constraint. The SDC files are those of release 1.0, and the sign-off
command times the gated registers in both modes.

The figures of revision 2.0 come from sign-off runs 63 and 75 and the
project's checks of the same build (``make check-rev2``, written to
``build/checks/rev2``). They are listed in the following table beside
those of revision 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - Limit
     - Revision 1.1
     - Revision 2.0
   * - clk_dsp port to top registers, SS
     - at most 380 ps
     - 303.3 ps
     - 330.9 ps
   * - Top skew of clk_dsp, SS
     - at most 60 ps
     - 24.7 ps
     - 39.3 ps; 54.1 ps with the RAM clock pins
   * - Lane clock pins, SS
     - at most 190 ps
     - 106.6 to 112.0 ps
     - mean 109.4 ps, spread 6.3 ps
   * - Static drop VDD, top and sum
     - 2%, 3%
     - 1.68%, 2.36%
     - 1.39%, 1.90%
   * - Static drop VSS, top and sum
     - 2%, 3%
     - 1.42%, 2.07%
     - 1.18%, 1.67%
   * - Power of the lane (E)
     - (goal 49.0 mW)
     - 57.56 mW
     - 47.85 mW
   * - Power of the top, lanes included (E)
     - (goal 500 mW)
     - 643.85 mW
     - 465.02 mW
   * - Standard cells of the top
     - (goal 26.0 mW)
     - 33.04 mW
     - 20.83 mW
   * - Hold-fix buffers of the top
     - below 7%
     - 1.06%
     - 1.39%
   * - Top scan chains
     - within 1 flop
     - 484 to 485
     - 484 to 485 flops


The power figures are at TT in each level's own workload, the lanes at
their own run's power, and every figure with a RAM in it is an estimate
from typical views that charge a fixed energy per clock edge. In the
chip's own workload the gates open in the share of cycles that the chip
accesses each RAM and register group, which the duty table of record R11
gives for the benches' workloads.

11 Revision 3.0
===============

Revision 3.0 is the 1.5 GHz grade of revision 2.0 (section 12 of the
specification): clk_dsp at 666.6 ps and each ``soutL_clk`` at 1333.2 ps.
Its ports, register map and ID are those of revision 2.0, and every port
behaves alike in cycles, except that a refusal that crosses a fetch start
holds that fetch back and a disabled lane accepts at most one slot after
``kctl_enable`` falls (interface document, sections 4.1 and 4.3). The
sample inputs of lanes 4 to 7 enter on the south edge on M5, lane 4's at
x = 298.8 to 311.4 um, lane 5's at 311.7 to 324.3 um, lane 6's at 324.7
to 337.3 um and lane 7's at 337.6 to 350.3 um. Every other pin is placed
as in section 2. ``make handoff-rev3`` builds its views, and
``make handoff`` builds them beside those of the earlier revisions. The
views are listed in the following table.

==================================================  ====================================================
File                                                Content
==================================================  ====================================================
``build/dpd_top_rev3/final.gds``                    layout with the lane GDS of revision 3.0 merged, the
                                                    kernel banks and schedule RAMs empty as before
``build/dpd_top_rev3/final.def``, ``final.v``,      routed layout, netlist with ``dpd_lane`` instances,
``final.spef``                                      parasitics for all three corners
``build/dpd_top_rev3/dpd_top.lef``                  abstract of the top
``build/dpd_top_rev3/dpd_top_CORNER.lib``           timing view per corner, each written in a session
                                                    of its own
``build/dpd_lane_rev3/final.gds``, ``final.v``,     layout, netlist and parasitics of the lane
``final.spef``
``build/dpd_lane_rev3/dpd_lane.lef``,               abstract and timing views of the lane, one session
``dpd_lane_CORNER.lib``                             a corner
``build/checks/rev3/hold/``                         hold-fix buffers of both levels by cause
==================================================  ====================================================

The grade's constraints are files of their own, listed in the following
table. The released files of release 1.0 to revision 2.0 are unchanged.

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
``constraints/dpd_top_rev3.func.sdc``       clk_dsp 666.6 ps, each clk_link 1333.2 ps; the port
                                            delays of the requirements; crossings held to one
                                            clk_dsp period of 666.6 ps
``constraints/dpd_top_rev3.shift.sdc``      scan shift, as revision 2.0's
``constraints/dpd_lane_rev3.func.sdc``,     the lane's clocks and the input windows set from the
``signoff/dpd_lane_rev3.timing.toml``       top's designed arrivals (specification, section 12.3)
``constraints/dpd_lane_rev3.shift.sdc``,    the lane's scan shift and the clocks of its timing
``constraints/dpd_lane_rev3.views.sdc``     views
==========================================  ==================================================

The chip must run clk_dsp at no more than 1.5 GHz with the same port
delays as before. The lane's windows assume the top's designed clock
arrivals of this grade (specification, section 12.3), so a lane of
revision 3.0 must not be placed in a top of another revision. Its windows
are -15 to 430 ps for ``sin_*`` and ``scan_in*``, 10 to 360 ps for
``fch_*`` and ``sysref``, 10 to 420 ps for ``kctl_*`` and 50 to 480 ps
for ``rst_dsp_n``, counted from the mean clk_dsp edge of the lane's
registers, which lies the lane's mean insertion after its clock pin
(``build/dpd_lane_rev3/insertion.txt``: 163.8 ps at SS, 99.1 ps at FF).
A top of revision 3.0 bounds every lane input to these windows in its
flow and stops on one outside. The sample outputs have their hold edge at the forwarded clock
inside the lane, and the top repairs hold on its own routes to the ports.

The figures of revision 3.0 come from sign-off runs 118 (lane) and 119
(top), both SIGNOFF PASS, and the project's checks of the same build
(``make check-rev3``, written to ``build/checks/rev3``), as record R15
gives them. They are listed in the following table beside those of
revision 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - Limit
     - Revision 2.0
     - Revision 3.0
   * - clk_dsp port to top registers, SS
     - at most 380 ps
     - 330.9 ps
     - 297.1 ps
   * - Top skew of clk_dsp, SS
     - at most 60 ps
     - 39.3 ps; 54.1 ps with the RAM clock pins
     - 45.1 ps
   * - Lane clock pins, SS
     - at most 190 ps
     - mean 109.4 ps, spread 6.3 ps
     - mean 115.0 ps, spread 7.9 ps
   * - Static drop VDD, top and sum
     - 2%, 3%
     - 1.39%, 1.90%
     - 1.50%, 2.04%
   * - Static drop VSS, top and sum
     - 2%, 3%
     - 1.18%, 1.67%
     - 1.27%, 1.79%
   * - Power of the lane (E)
     - (goal 52.1 mW)
     - 47.85 mW
     - 51.38 mW
   * - Power of the top, lanes included (E)
     - (goal 532 mW)
     - 465.02 mW
     - 500.22 mW
   * - Standard cells of the top
     - (goal 27.7 mW)
     - 20.83 mW
     - 24.05 mW
   * - Hold-fix buffers of the top
     - below 7%
     - 1.39%
     - 2.56%
   * - Top scan chains
     - within 1 flop
     - 484 to 485
     - 489 to 490 flops
