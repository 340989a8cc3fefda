.. ===========================================================================
.. integration.rst : hand-off views and integration notes of Dombra-DPD
.. ===========================================================================

==============================
Dombra-DPD integration notes
==============================

1 Hand-off
==========

The chip receives the top ``dpd_top`` as a hard block, with the eight
lanes merged into its layout. ``make handoff`` builds every view from a
clean checkout. The views are listed in the following table.

=========================================  ==================================================
File                                       Content
=========================================  ==================================================
``build/dpd_top/final.gds``                layout with the lane GDS merged; the kernel banks
                                           and schedule RAMs are empty cells named after the
                                           kit's macros, to be replaced by the memory views
``build/dpd_top/dpd_top.lef``              abstract of the top
``build/dpd_top/dpd_top_CORNER.lib``       timing view per corner (slow, typical, fast)
``build/dpd_top/final.v``                  netlist of the top, with ``dpd_lane`` instances
``build/dpd_lane/final.v``                 netlist of the lane
``build/dpd_top/final.spef``               parasitics of the top
``build/dpd_lane/final.spef``              parasitics of the lane, for each instance
``constraints/dpd_top.func.sdc``           functional mode
``constraints/dpd_top.shift.sdc``          scan shift mode
=========================================  ==================================================

Each timing view is written in a session that loads only its own corner,
from the functional constraints without port drivers, so that the chip's
drivers are not counted twice. The constraints place port delays at the
mean clock arrival of the registers behind the ports, through the
``at_mean_arrival`` procedure of the sign-off command (``sdc.tcl`` in its
installation), which the chip's timing must provide or replace by the
measured latency.

2 Outline and pins
==================

The outline is an L whose notch, the northeast quarter of the bounding
box, holds the JESD204C transmit link. The pins are placed as listed in the
following table.

==============================  ==========================  =======
Pins                            Edge                        Layer
==============================  ==========================  =======
``sin0_*`` to ``sin3_*``        west, beside lanes 0 to 3   M4
``sin4_*`` to ``sin7_*``        east, beside lanes 4 to 7   M4
``sout0_*`` to ``sout3_*``      notch, east-facing edge     M4
``sout4_*`` to ``sout7_*``      notch, north-facing edge    M5
``clk_dsp``, ``rst_dsp_n``      inner corner of the L       M5
telemetry, ring, ``sysref``     north edge of the west arm  M5
scan and test controls          west edge above the banks   M4
==============================  ==========================  =======

Pins on the notch edges end at the die's edge. The link must keep its own
metal at least half a spacing from its edge there. Signal routing uses M1
to M7; M8 and M9 carry the power grid, which the chip's grid joins on M9.

3 Clocks, modes and resets
==========================

The chip supplies clk_dsp at 1.41 GHz at the inner corner, clk_tlm
(390.625 MHz), clk_ring (100 MHz) and, for test, clk_scan (100 MHz).
``soutL_clk`` forwards each lane's clk_link to the link. The insertion
budgets of section 4 of the specification (Dombra-DPD specification)
apply from the clk_dsp pin.

Functional mode holds ``scan_mode`` and ``scan_en`` low. Scan shift mode
sets both high and runs every flop on clk_scan. There are 80 chains: 16
of the top's own and 8 in each lane, which enter and leave through the
lane's pins on the outer edges. Each reset is asserted asynchronously and
released by a synchronizer in its own domain, with the minimum lengths
given in section 8 of the interface document (Dombra-DPD interface).

4 Reports for the chip
======================

The following checks give the figures that the chip's owners are
expected to ask for. Each runs from ``make`` and fails on a target that
is not met.

=========================  ===============================================
Target                     Check
=========================  ===============================================
hold buffers by cause      ``check-top-hold`` and ``check-lane``
insertion and skew         ``check-top-clocks``, ``check-lane``, ``check-flat``
flat timing                ``check-flat`` (both netlists, each SPEF)
scan chains                ``check-scan-shift``
SLVT share                 ``check-cells``
=========================  ===============================================

The open items of the sign-off stand in ``signoff/pending``; until it is
empty, the block is not signed off.
