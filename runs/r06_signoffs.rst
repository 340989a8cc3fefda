.. ===========================================================================
.. r06_signoffs.rst : full sign-off runs of the routed top
.. ===========================================================================

===================================
R06 Sign-off runs of the routed top
===================================

Run 14
======

The first full run (``signoff run signoff/dpd_top.toml -j 4``, 62
minutes) judged the top of run 13. It passed 26 checks, DRC, LVS,
routing, clocks, IR and gate simulation among them, and failed four:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst scan_en_buffer_1084/A 0.3278 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.010174 ns, u_seq1.rearm_q$_SDFF_PP0_/QN to u_lane1/kctl_rearm
   FAIL  levels       dpd_lane: no run of its own has judged this GDS
   ERROR record

Timing-driven placement had pulled the root buffer of the scan enable
tree 150 um from its port, so the port's wire set its slew. The root now
returns to the port after placement, and each lane's enable pin gets a
buffer of its own. Sign-off read 15 ps less setup slack than the flow's
extraction, so the routed repair aims at 15 ps. The lane had been rebuilt
after its last run, which the levels check refuses.

Run 17
======

Both levels were then built again from a clean checkout with ``make
handoff`` (13.7 minutes), the lane judged first (run 16, record R05) and
the top after it, each with ``--record``. The top's run took 61 minutes
and ended as follows:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   FAIL  ir           drop/VDD: 3.0871 % (at most 2), 21.6 mV at u_lane5 (278.208, 79.128)
                      drop/VSS: 3.182 % (at most 2), 22.3 mV at u_lane6 (278.208, 128.808)
   OPEN  levels       dpd_lane: build/signoff/dpd_lane/report.json says FAIL
   SIGNOFF FAIL dpd_top (not signed off): 26 passed; failed: ir; open: levels

Setup slack is +22.0 ps at SS and hold +5.6 ps, over 39,726 timed
endpoints. The IR check passed in run 14 only because the lanes' power
was not yet known; with each lane at the 57.6 mW of its own run (642 mW
in all) the drop at the south-east lane stack is 3.09% on VDD. The lane's
report said FAIL where it is now OPEN, because its record row had been
left in the open items; that row is gone.

The project's own checks on the same flow, run by CI, gave a clk_dsp
insertion of 311.8 ps at SS with a skew of 27.4 ps at the top's registers
(the earliest at 284.4 ps, under the specification's floor of 300 ps), a
skew of 92.4 ps across both levels, and hold buffers of 0.78% of the
top's cell area (macro pins 0.45%, scan shift 0.30%, crossings none).
Flat timing of both netlists with their own parasitics met setup
(+6.0 ps) but found functional hold at FF 14.0 ps short and at TT 0.9 ps
short, where the top through the lane views reads +5.6 ps. Those paths
were not traced in this run. Scan shift passed through all 80 chains.
The three misses stand in ``signoff/pending``.

Not run: a further grid change for the drop (a denser M8 grid over the
lane stacks is the next change), and a trace of the flat hold paths.
