.. ===========================================================================
.. r05_lane_closure.rst : lane chain order, shift timing and routed repair
.. ===========================================================================

=====================================================
R05 Lane chain order, shift timing and routed repair
=====================================================

Sign-off run 6 of the lane (record R03) left three slack misses: setup on
a chain head far from its scan-in pin, functional hold at FF on the sample
inputs, and shift hold at FF on 177 scan-flop D pins fed from ports. Runs
7 and 8 followed, each a full ``signoff run signoff/dpd_lane.toml -j 4``
on a routed lane, with shorter ``--only slack`` runs between them.

Causes and fixes
================

The chains took the smallest clock domain first, so their heads lay
wherever the clk_link flops were. Each chain now starts on the clk_dsp
flop nearest its scan-in pin (7.7 to 9.5 um away) and ends beside its
scan-out pin, and the clk_link flops of a chain stand together between two
lockup latches. The lane has 14 lockup latches, and every chain still ends
in clk_dsp.

The functional hold miss at FF came from two causes. The only hold repair
ran on estimated wires, which read port nets heavier than extraction
(``fch_data_q[3]`` went from +15.8 ps to -10.1 ps once routed), and the
padding sat at the register pin that a setup-critical input shared. A
routed repair stage now pads hold on extracted wires, on the input that
has setup slack, and names its buffers by cause. The passes for narrow
windows use SLVT delay cells, whose delay spreads 1.65 times from FF to SS
against 1.78 for LVT.

In shift the tester drives the sample and chain inputs from the falling
edge of clk_scan, so their budget counts from that edge. The spine inputs
(``fch_*``, ``kctl_*``, ``sysref``, ``rst_dsp_n``) come from the top's
registers on the rising edge, with -0.10 ns in shift and 0.35 ns of input
delay in functional mode. After uncertainty, library times and the 5%
derate on the clock latency, that window is narrower than the spread of
any delay cell, and 132 of those D pins miss hold at FF in shift by up to
15 ps. Their flops load SI in shift. The miss stays listed in
``signoff/pending``.

Results
=======

The figures of the runs are listed in the following table.

=====  ==================  ==================  ==================  ==========  ===========
Run    Setup SS (ps)       Hold func FF (ps)   Hold shift FF (ps)  Cell area   Checks
=====  ==================  ==================  ==================  ==========  ===========
6      -13.9               -14.6               -62.8               3,362       26 passed
15     -1.2                -1.7                -16.4               3,418       .
16     +1.6                +1.9                -15.0               3,419       27 passed
=====  ==================  ==================  ==================  ==========  ===========

Run 16, made again from a clean checkout with ``make handoff``, ended ``SIGNOFF OPEN dpd_lane (not signed off): 27 passed; open:
slack`` (its record row has since left the open items). The lane's own scripts gave a clk_dsp insertion of
192.2 ps and a skew of 32.8 ps at SS, hold buffers of 110.5 um2 (3.23% of
the cell area) and an SLVT share of 20.4%.
