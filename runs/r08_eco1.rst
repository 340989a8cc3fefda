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
planned cell count was derived from the gate list of that script before
the first run, as given in the following table.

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
net had one name; new nets now take the suffix ``_net``. In trial 4
repair moved three released cells by one site, which the frozen
placement check caught; every released cell is now locked while repair
and legalization run. The last trial's figures were 182 cells added,
none moved or removed, and SS setup +17.7 ps with hold unchanged from
release 1.0 (+10.9, +8.7 and +5.3 ps at SS, TT and FF).
