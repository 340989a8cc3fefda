.. ===========================================================================
.. r02_first_placement.rst : first placement of both levels
.. ===========================================================================

==========================
R02 First placement
==========================

Both levels were floorplanned, scan-stitched and placed at 709.2 ps with
the flow of commit f8940dd (``make layout``, four threads). The results
after placement, with ideal clocks at SS, are listed in the following
table.

========  ================  ======  =======  =========  ========  =============
Level     Outline (um)      Util.   Cells    WNS (ps)   Overflow  Scan
========  ================  ======  =======  =========  ========  =============
dpd_lane  134.8 x 50.0      64.7%   21,975   +18.3      0         8 x 375
dpd_top   L, 428.5 x 449.3  37.1%   54,802   -3.8       0         16 x 476
========  ================  ======  =======  =========  ========  =============

The lane meets its floorplan and timing targets. Its strip is shorter than
the planned 180 um because the lane has fewer cells than planned (R01).

The top meets timing but not its utilization of 56%. Its outline follows
the stacks of 50 um lanes and the two rows of kernel banks, so the shorter
lanes left wide empty spines. A trial with 8 um bank channels reached the
target area but lost 153 ps, because the bank read registers landed about
100 um from their pins, and overflowed 15% of the die. The outline was
therefore kept for this run, and the utilization miss is open.

The worst top path ran from the store's slot register through about ten
buffer levels (280 ps) to the rotate selects of all eight streamers. Commit
69e4a13 gives each rotate stage, streamer and tap field its own copy of the
slot bit.

The floorplan check (``make check-floorplan``) first failed on lane chain
3: placement repair had put a clock inverter between a flop and the next
scan input. The check now follows such inverters, and all 2,998 lane flops
are on their chains. The top's crossings check failed on two scan outputs
launched from clk_tlm and clk_ring flops, so the chains now take the
smallest domain first and end in clk_dsp.
