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
