.. ===========================================================================
.. r03_lane_signoff.rst : first full sign-off runs of the routed lane
.. ===========================================================================

================================
R03 Lane sign-off, runs 1 and 2
================================

The lane was taken through clock tree, hold repair, routing and GDS by the
flow of commit cb7c1d7's predecessor stages and judged by the full
sign-off command (``signoff run signoff/dpd_lane.toml -j 4``, 13.7 minutes).
Run 1 failed five checks. The lines of its report were:

.. code-block:: text

   FAIL  electrical   slew/func/SS: worst hold_macro_20/Y 0.3731 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.022158 ns, 45 of 6495 endpoints miss
                      hold/shift/FF: -0.053759 ns, 177 of 6495 endpoints miss
   FAIL  clocks       slew/func/TT: 72.702 ps (at most 60), 45 of 3000 pins over
   FAIL  ir           drop/VDD: 1.1681 % (at most 1), at gain_ram_clock_0

The IR drop sat at the gain RAMs' clock buffers, and the slew miss on one
macro-pin hold buffer. Between the runs the lane's clock, hold and power
stages were changed, and run 2 then passed electrical and ir. Its remaining
misses were:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.033847 ns, scan_in[0] to u_link_output.link_data_q[17]/SI
                      hold/shift/FF: -0.05742 ns, fch_data[32] to fch_data_q[32]/D; 177 endpoints
   FAIL  clocks       slew/func/TT: 104.79 ps (at most 60), 18 of 3000 pins over
   SIGNOFF FAIL dpd_lane (not signed off): 26 passed; failed: slack, clocks, record

The figures of both runs are listed in the following table.

=========  ===========  ===========  ==========  ========  =========  ======
Run        Setup (ps)   Hold (ps)    Clock slew  IR VDD    Cell area  Passed
=========  ===========  ===========  ==========  ========  =========  ======
1          +1.1         -53.8        72.7 ps     1.17%     3,401.6    24
2          -33.8        -57.4        104.8 ps    0.99%     3,386.6    26
=========  ===========  ===========  ==========  ========  =========  ======

Bench, gate simulation, coverage, mutants (27 of 30, 19 of 20 in control),
equivalence, the RTL comparison, crossings, DRC, LVS, routing and power all
pass. The hold misses in shift are at input ports whose shift budget allows
-0.10 ns, which the flow's hold repair does not yet cover; the setup miss is
a scan-in path that the clock tree moved; the slew miss is on the clk_link
leaves. All three are listed in signoff/pending. The record check fails
until runs/signoff.csv is written with --record.

Runs 3 and 4 followed. The link level of the clock tree became three
buffers, which brought the clock-pin slew to 51.9 ps, and the launching
leaves were matched to within 10 ps of the clk_link leaves. Run 4 passes
clocks, electrical, DRC, LVS, routing and IR (0.77%), with 23,666 cells,
3,362 um2 and 66.9% utilization. Its slack misses are setup -13.9 ps on
``scan_in[0]`` to a link flop's scan input, func hold -14.6 ps at FF on 48
endpoints and shift hold -62.8 ps at FF on 177 scan-flop D pins fed from
ports. The lane's own scripts give clk_dsp insertion 205.4 ps and skew
39.1 ps at SS, the clk_link leaves 4.6 ps from their launching leaves, and
hold buffers of 70.4 um2 (2.09% of cell area, crossing 0.76, port 44.70,
macro 13.14, shift 11.84 um2). The chain heads lie far from the scan-in
pins because the chains take the smallest domain first; that and the
shift-mode input window are the next work.
