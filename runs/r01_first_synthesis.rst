.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

=========================================
R01 First synthesis and the TAPS setting
=========================================

Both levels were synthesized at full size from commit fc855a4 at the slow
corner with RVT, LVT and SLVT cells and the gain RAMs, kernel banks and
schedule RAMs as macros (``make synth``). The lane came out well below its
plan with ``TAPS`` at 4, the top of its range, and the top close to its own
plan. The counts are listed in the following table.

==========  ==========  ===========  ==========  ==========  ===========
Level       Plan        Cells        Registers   SLVT        Ideal WNS
==========  ==========  ===========  ==========  ==========  ===========
dpd_lane    34,000      21,857       2,999       2.1%        -59 ps
dpd_top     28,000      29,887       7,777       0.5%        -235 ps
==========  ==========  ===========  ==========  ==========  ===========

``TAPS`` stays at 4, the largest value of the accepted range, because
fewer taps can only take the lane further from its plan. Smaller values
were not synthesized. The lane is 36% under its planned size with the full
function, and nothing was added to reach the estimate. The ideal-clock
slacks are before any repair. The top's -235 ps came from the rotate select
of the kernel store, which the first placement confirmed (R02).
