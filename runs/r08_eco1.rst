.. ===========================================================================
.. r08_eco1.rst : functional ECO 1, the saturated-report counter
.. ===========================================================================

=====================================
R08 Functional ECO 1 (revision 1.1)
=====================================

Plan
====

The ECO adds register ``TLM_SATURATED`` and the new ``ID`` to the released
top by a script on its routed database (specification, section 9). The
planned cell count was derived from the gate list of that script. It was
written down after the first trials, whose counter was later rebuilt with
three more cells, and before the release run, as given in the following
table.

=====================================  =========  ==========================================
Part                                   Cells      Content
=====================================  =========  ==========================================
Saturation flag in the update engine   11         4 sign compares, clamp OR, op 0 gate, data
                                                  cycle decode (3), hold mux, flop
Carried flag in the register block     2          reset gate, flop
Address decode of 0x0006 and 0x0000    10         zero of bits 0 and 3 to 15 (4), 0x0006
                                                  (3), 0x0000 (3)
Counter                                75         event and clear (4), all-ones and group
                                                  zeros (7), hold terms (16), sums (16),
                                                  next state (16), flops (16)
Read data and ID                       32         count select per bit (16), one gate at
                                                  each D pin of ``rdata_q[15:0]`` (16)
Function, total                        130
Repair buffers, estimate               up to 100
Planned, total                         up to 230  against the ECO's goal of 400
=====================================  =========  ==========================================

The read data joins the D pins of ``rdata_q[15:0]``, which in release 1.0
had at least 56.3 ps of setup slack at SS (patch stage of the ECO, with
the release's parasitics), so one gate may stand there. The repair
estimate allows a buffer for each new net of more than eight loads, and
a hold buffer for each of the 18 new links of the scan chains.

Trials
======

The ECO's stages were first run on the release build of commit 174c4b9
in a scratch folder, and sign-off was run on the result with its logic,
timing and layout groups. Five faults were found and fixed before the
release run. Their figures are listed in the following table.

=====  ==============================================  ===================  ===================
Trial  Fault                                           Before               After
=====  ==============================================  ===================  ===================
1      counter carry as a ripple of 15 OR gates        SS setup -265.3 ps   -67.3 ps (trial 2)
2      flag gates spread 40 um from the adder, RVT     SS setup -67.3 ps    +18.7 ps, repaired
3      a new cell and its output net of one name       netlist unreadable   read
4      repair moved three released cells by one site   frozen placement     no cell moved
5      an except pattern that matched no change        frozen listing       removed
=====  ==============================================  ===================  ===================

In trial 1 the counter's toggle terms were a ripple of OR gates, 43 ps a
stage at SS, so bit 15 arrived 1,120 ps after the edge:

.. code-block:: text

   304.8 ^ u_regs.saturated_count_q[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   402.2 v eco1_hold_0/Y (NAND2x1_ASAP7_75t_R)
  1007.6 v eco1_hold_14/Y (OR2x2_ASAP7_75t_R)
  1120.3 v u_regs.saturated_count_q[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
  -265.3   slack (VIOLATED)

Each toggle term is now one OR gate over groups of four bits. In trial 2
the worst path ran from the adder's sign carry through the flag gates,
which sat 40 um from the adder between the update engine and the
register block, and the flag flop hung on a leaf 56 ps earlier than the
adder's launch. The flag flop now stands at the centre of the merged
word's sign bits, whose leaf it takes, and the flag gates are SLVT, the
other new gates LVT. The next trial read -10.7 ps after routing, and
routed repair, limited to the change's nets, added 51 buffers for setup
and one hold buffer and brought it to +18.7 ps. In trial 3 the netlist
that sign-off writes could not be read, since a new cell and its output
net had one name. New nets now take the suffix ``_net``. In trial 4
repair moved three released cells by one site, which the frozen
placement check caught. Every released cell is now locked while repair
and legalization run. The last trial's figures were 182 cells added,
none moved or removed, and SS setup +17.7 ps with hold unchanged from
release 1.0 (+10.9, +8.7 and +5.3 ps at SS, TT and FF).

Release 1.1
===========

From a clean checkout of commit de0fcad, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.0 and the ECO. The released
top's final DEF was byte for byte the one of release 1.0, and the ECO's
final DEF the one of the last trial. The sign-off command ended SIGNOFF
PASS at ``dpd_lane`` (run 37), ``dpd_top`` (run 38) and ``dpd_top_eco1``
(run 39), and ``make check`` and ``make check-eco`` passed on the same
build. The ECO's release run (run 40, ``--release``, on the same build)
ended SIGNOFF PASS too. The ECO's frozen and goal items of run 39 (from
its report) and its verdict read:

.. code-block:: text

   frozen    outline      pass  0 changes
   frozen    pins         pass  0 changes
   frozen    pin_order    pass  0 changes
   frozen    ports        pass  0 changes
   frozen    clock_tree   pass  0 changes
   frozen    placement    pass  0 changes
   goals     cells_added  pass  182 (at most 400)
   goals     cells_moved  pass  0 (at most 0)
   PASS  frozen       7 of 7 items passed, 157 s
           note: clock_tree: frozen.except allows 18 changes
   SIGNOFF PASS dpd_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The figures before and after the ECO are given in the following table.
The release 1.0 figures are those of runs 28 and 30 and of the own checks
of their build.

=====================================  =============  =============
Figure                                 Release 1.0    Revision 1.1
=====================================  =============  =============
Cells added, moved, removed            .              182, 0, 0
Nets rerouted                          .              789
Synthesized cells of the top           29,808         30,008
Cell area of the top (um2)             7,060          7,084
Top setup at SS (ps)                   +21.9          +20.4
Top hold at SS / TT / FF (ps)          +8.8 / +7.1    +8.8 / +7.1
                                       / +4.0         / +4.0
Flat setup at SS / hold at FF (ps)     +17.7 / +5.3   +17.7 / +5.3
Lane window ``sin_*`` at SS (ps)       386.4          386.7
Lane window ``fch_*`` at SS (ps)       358.3          358.4
clk_dsp insertion and skew, top (ps)   303.1, 24.7    303.3, 24.7
Static IR VDD / VSS of the top         1.68 / 1.42%   1.68 / 1.42%
Power of the top (mW)                  643.8          643.9
Hold buffers of the top                1.07%          1.06%
SLVT share of the top                  22.8%          22.8%
Top chains (flops)                     483 to 484     484 to 485
=====================================  =============  =============

On the same build, updated to the landed commit, ``make handoff`` wrote
the views of both levels of release 1.0 and those of revision 1.1, with
the hold-buffer reports of both tops, without rebuilding a layout stage.
CI on a clean checkout of that tree passed its 35 steps in 1,306 s, beside
run 40.

The ECO left the top's clock tree and the lane's budgets as released.
The frozen check found no change to the tree but the 18 new sinks, and
the flat window check on the ECO's layout measured the lane inputs
within 0.3 ps of release 1.0. The worst setup path of the ECO top is a
released path of the update engine's adder (``value_i_q[0]`` to
``word_q[0]``), 1.5 ps slower than in release 1.0, since the carry that
the flag taps carries one more gate input.

Not checked
===========

The lock check was not applicable in the clean checkout, since no locked
folder stands beside it; it passes in the working checkout. The kit has
no antenna rules. The default mutant draw of the ECO's sign-off bench
placed no mutant on the new logic. A second draw (``--seed 2``, not part
of any numbered run) caught its two mutants on the new logic but left six
mutants of release 1.0 logic alive, which the README lists. Mutants of
the counter's all-ones compare survive every bench run, since no run
reaches 0xFFFF, and are answered by the proof ``saturated_count``.
