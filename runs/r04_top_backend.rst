.. ===========================================================================
.. r04_top_backend.rst : top clock tree, routing and routed repair
.. ===========================================================================

=============================================
R04 Top clock tree, routing and routed repair
=============================================

The top was taken from floorplan to a routed, repaired layout in runs 7
to 13, each from the stage that its fix changed. The lane was read through
its views of sign-off run 6.

Run 7: clock tree and hold
==========================

The first tree met setup at the clock stage but left hold far off in
shift mode. The worst path showed a chain of 15 buffers on clk_scan ahead
of every lane's ``clk_scan`` pin:

.. code-block:: text

   Startpoint: sin5_tdata[21] (input port clocked by clk_scan)
   Endpoint: u_lane5 (rising edge-triggered flip-flop clocked by clk_scan)
    18.7   60.1 ^ rebuffer1062/Y (BUFx3_ASAP7_75t_R)
    ...
    38.5  401.9 ^ u_lane5/clk_scan (dpd_lane)
          -121.1   slack (VIOLATED)

clk_scan is a constant in functional mode, so placement repair had
buffered it as a long plain net before its tree was built. Hold repair then
spent 3,163 buffers (249 um2) on shift paths and left 284 ends failing.
The kernel banks' clock pins also showed 200 ps of slew, since the buffer
that fed a bank in the lower row stood at a leaf 100 um away.

The fix kept clk_scan untouched until its tree and froze every tree net
before repair, and gave a bank whose clock pin lies more than 30 um from
its leaf a second buffer at the pin. In run 8 hold repair needed 86 shift
buffers (5.9 um2), no end was left failing, and the bank clock pins had 23
to 39 ps of slew.

Runs 9 and 10: utilization and global routing
=============================================

The outline had been rounded up to the outline grid, which left the
placed utilization at 55.9%. Rounding the width for the target down, and
the macros' widths up, gave 57.2% placed on an outline of 352.5 by
423.4 um. Global routing then overflowed by 532 tracks at the store's
corner of the logic band, against a capacity reduced by a tenth; the
router reported free tracks on every such edge. A repair of slew and
length on the global routes added 31,950 buffers, most of them for
crosstalk that no limit asks for, and left setup 838 ps short. That step
was dropped. Setup repair alone on the global routes, with the reduction
set to a twentieth, gave +1.1 ps and an overflow of 16 tracks.

Run 11: detailed routing
========================

Detailed routing ended with 1,066 markers. The router's own summary,
kept among the tool log excerpts, put 1,060 of them between port pins and
the notch of the die, which the router takes for an obstruction.
These are the pins on the notch edges, which end at the die's edge. The
sign-off command's routing check, run on that layout alone
(``--only routing``), passed all 6 items. The route stage now counts the
markers of port pins on the notch edges apart and stops on any other. The
other six were 18 nm between lanes 1 and 2 and between lanes 5 and 6, whose
pitch had been rounded to the M4 track grid; those lanes now stand 114 nm
apart.

Runs 12 and 13: extraction and routed repair
============================================

With extracted parasitics the routed top gave -18.1 ps of setup at SS
and no hold miss (+5.4 ps at FF in shift mode). A scripted repair stage
on the routed database, which repairs setup and hold on extracted wires,
routes the changed nets again and keeps a round only if it gained, closed
setup. The figures are listed in the following table.

=====  ===============  ==========  =========  =========  ========  =============
Run    Stage            WNS (ps)    TNS (ps)   Hold (ps)  Overflow  Markers
=====  ===============  ==========  =========  =========  ========  =============
7      hold             -25.0       -6,657     -295.5     .         .
8      hold             +4.5        0          0 left     .         .
9      global route     -88.5       -18,408    .          532       .
10     global route     +1.1        0          +0.0       16        .
11     detailed route   -0.5        -0.6       .          .         1,060 + 6
12     final            -18.1       -35.9      +5.4       .         1,060 + 0
13     repair, final    +4.7        0          +5.3       .         1,060 + 0
=====  ===============  ==========  =========  =========  ========  =============

The lane's run with the same stages is in the lane's own record. The
sign-off of the repaired top is recorded in the next run.
