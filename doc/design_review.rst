.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=========================
Dombra-DPD design review
=========================

1 Findings
==========

The plan was read against the requirements by passes that each looked for
one kind of failure and worked concrete cases through it. A second reading
of the plan gave cases D1 to D6, the plan of functional ECO 1
(revision 1.1) gave cases E1 to E5, and the plan of revision 2.0 (power
recovery by clock gating) gave cases P1 to P5. Each finding that held is listed in
the following table with its fix and the test or run that covers it. The
run names are those of the top testbench (``dpd_top_tb``) and the lane
testbench (``dpd_lane_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bits 31:26 of the squared magnitude give at most 15 on the full-scale
       circle, so entries 33 to 63 are never read.
     - high
     - Index is bits 29:24, forced to 63 when bit 30 or 31 is set.
     - lane ``test=sweep``; model unit test of the worked values
   * - R2
     - After reset no blend ends, so no fetch starts and every tag is
       refused.
     - high
     - Fetch of entry 0 at reset end or enable, after each blend and after
       a refusal; first switch uses step 0.
     - top ``test=switching`` (first tag after reset accepted)
   * - R3
     - Steps that do not divide 32 overshoot to w = 33 and wrap in six bits.
     - medium
     - w = min(32, w + step); done at w = 32.
     - lane ``test=switching`` (step 3, every step 0 to 32 against the model)
   * - R4
     - A reset of one side of the telemetry FIFO replays or drops reports,
       and ``tlm_tready`` stays high into logic in reset.
     - high
     - FIFO and ring handshake reset as one unit; ready gated by the raw
       clk_dsp reset and by a clk_tlm synchronizer that the reset clears
       without a clock edge.
     - top ``test=reset_tlm``, ``test=sweep_tlm`` and
       ``test=reset_repeat``
   * - R5
     - ``rst_dsp_n`` during a fetch leaves a half of two kernels and the
       delay line feeds pre-reset samples.
     - high
     - Valid bit per half and per delay stage; zero output while the live
       half is not valid.
     - lane ``test=resets`` and ``test=start`` (random start state);
       top ``test=reset_dsp`` and ``test=random_start``
   * - R6
     - One missing or extra tag makes every later tag meet the wrong set.
     - medium
     - A refusal reports its beam and the sequencer searches 32 entries
       ahead.
     - top ``test=switching`` (missing, repeated and stray beams)
   * - R7
     - With TAPS below 4, 56 bits of each fetch bus reach no gain RAM.
     - medium
     - ``fch_data`` is 28 TAPS bits from the shared package.
     - structure check of the synthesized lane (no unread input)
   * - R8
     - Lane pins on the long edges need channels that four stacked lanes
       leave no room for.
     - high
     - Sample-in and scan pins west, all others east; port-buffer strip;
       south-east spine of 17 um or more.
     - floorplan check; routing of the top (runs 11 to 13)
   * - R9
     - The lane abstract launches sample outputs from clk_dsp, so the top
       fails by about 100 ps on every link output.
     - high
     - Multicycle path of two clk_dsp cycles (one for hold) to each
       clk_linkL on the sample outputs, with its reason.
     - top sign-off timing (runs 28 and 30); flat timing of both levels
       (``check-flat``)
   * - R10
     - The cell setting was called a ceiling although the size check
       allows 1.5 times it.
     - low
     - Setting and size check stated apart.
     - size check of the first synthesis at each level
   * - D1
     - A refused tag during a blend frees the half that the blend still
       reads, and a fetch overwrites it; a stray tag leaves the half ready
       for a true tag that a fetch then overwrites.
     - high
     - A refusal clears ``kst_ready`` at once, only a later fetch sets it,
       and a fetch starts only when no blend runs.
     - lane ``test=switching``; top ``test=switching``
   * - D2
     - An asynchronously asserted reset reaches the synchronous resets of
       the store's write controls at different times and can write a wrong
       row.
     - high
     - Every synchronous reset comes from a reset synchronized on both
       edges; the raw reset only gates ready outputs.
     - top ``test=reset_dsp`` and ``test=sweep_tlm``; crossing
       check of the netlist
   * - D3
     - ``rst_dsp_n`` with clk_tlm stopped leaves the write pointer at its
       old value, so old reports are applied again.
     - high
     - A side leaves reset only after the other side confirms a clock edge
       in reset.
     - top ``test=reset_tlm`` (also a pulse of ``rst_tlm_n`` while clk_tlm
       is stopped)
   * - D4
     - Samples accepted before the first SYSREF are lost when the phase
       moves.
     - high
     - ``sin_tready`` stays low after reset or re-arm until the phase is
       taken; a re-arm drains the pipeline first.
     - lane ``test=resets``; top ``test=sysref``
   * - D5
     - A one-cycle gap in ``tvalid`` has no defined link word or filter
       history.
     - medium
     - Every clk_dsp cycle is a slot; an empty slot is a zero sample with
       zero output, and ``sout_valid`` is set when either slot is valid.
     - lane ``test=gaps``; top ``test=switching``
   * - D6
     - Overlapping fetches of one set lock out its updates for ever.
     - medium
     - No per-set lock; an update writes in any free slot of its bank.
     - top ``test=update``
   * - E1
     - One counter flop on each of the top's 16 chains keeps them within
       one flop of each other only if the two flag flops go on two of the
       twelve chains that release 1.0 leaves one flop shorter. On one of
       the four longer chains a flag flop makes a chain of 486 beside
       chains of 484.
     - medium
     - One counter flop on each chain, and the two flag flops on two
       different chains of the shorter twelve.
     - floorplan check of the ECO's final DEF (``check-eco``)
   * - E2
     - A flag recomputed later from the store's field register takes the
       field of a ring read, since that register is shared. A flag taken
       from the merged word cannot tell a clamp from a sum that lands
       exactly on -8192 or +8191.
     - high
     - Flag from each field adder's carry into bit 13, registered with the
       merged word in the data cycle (MERGE with the read data valid).
     - top ``test=update`` (each bound, and ring reads of the store while a
       report is in the engine); equivalence of the ECO netlist to the
       patched RTL (sign-off)
   * - E3
     - A new run for the counter exceeds the twelve runs that the sign-off
       bench allows.
     - medium
     - The tests go into the existing runs of the top testbench.
     - sign-off bench of the ECO (``eco-bench``)
   * - E4
     - The hold at 0xFFFF needs about 393,000 clk_dsp cycles of clamped
       reports, which no simulation run can afford.
     - medium
     - The counter's hold, clear, count and read are proved for the
       register block from any start state.
     - proof ``saturated_count`` (``eco-formal``) and its bad input, a
       counter that wraps (``eco-formal-scripts``)
   * - E5
     - The router can stop on a pin-access fault on a net that the change
       did not touch, and the incremental route then fails.
     - medium
     - The route stage removes the wires of each net that the router names,
       routes them again and records them, for at most three rounds.
     - route stage of the ECO; sign-off's ``nets_rerouted`` figure
   * - P1
     - A gated register with a synchronous reset never takes it when its
       gate stays closed through the reset, so a counter keeps its old
       count and a register that feeds its own gate's enable stays unknown.
     - high
     - Every gate whose sinks hold a reset register, or whose enable
       depends on its sinks, also opens while its domain's synchronized
       reset is asserted (the top's two counter gates, the lane's blend
       weight and pair gates).
     - reset runs and random start of both benches on revision 2.0; the
       four-state runs with the gate monitors (``rev2-gates``) and their
       bad input, a gate without its reset term (``rev2-gates-scripts``)
   * - P2
     - Folding ECO 1 into the main sources would leave no way to rebuild
       release 1.0 and revision 1.1.
     - high
     - Revision 2.0 is one RTL patch over the patched copy of revision 1.1
       (``rev2-src``), with its own sign-off configurations, flow settings
       and build folders; the release sources are unchanged.
     - sign-off of ``dpd_lane``, ``dpd_top`` and ``dpd_top_eco1`` on the
       rebuilt release folders, and of ``dpd_lane_rev2`` and
       ``dpd_top_rev2`` (record R11)
   * - P3
     - An enable stuck at 1 changes only power, so the frozen benches
       cannot catch it.
     - medium
     - An enable stuck at 0 must fail a bench run. One stuck at 1 that the
       sign-off command does not replace or set aside is answered by the
       gate monitor's check that no edge passes a gate in a cycle where
       none of its sinks loads.
     - mutant draws of seeds 1 to 3 at both revision 2.0 levels (record
       R11, table of gate-enable mutants); ``rev2-gates-mutants``
   * - P4
     - The lane's standard-cell target of 20.65 mW lay below revision
       1.1's own 20.66 mW.
     - low
     - The target is at most 21.0 mW, which leaves room for the gates.
     - power goal of ``dpd_lane_rev2``
   * - P5
     - A lone clk_dsp reset with clk_tlm stopped could replay old reports.
     - checked
     - No change: the read side stays in reset until the clk_tlm side has
       cleared its pointer.
     - ``reset_tlm`` and ``reset_ring`` runs of the top bench on revision
       2.0
   * - G1
     - The sample-in capture cannot close at 666.6 ps by moving the lane's
       allowance: with release 1.0's window, three hold buffers stand on
       each sample port and leave about -40 ps.
     - high
     - The top's clk_dsp arrivals are designed: a delay chain at the root
       multiplexer sets the top registers' mean 152 ps after the lane
       clock pins. Both edges of each lane window come from the arrivals
       on those trees, 20 ps or more apart from them, and the hold edges
       lie under the earliest arrivals. Every stage of the top's flow
       behind the tree bounds the lane inputs to their windows and stops
       on one outside. The capture is shown on paper in the
       specification, section 12.3.
     - flat timing of both levels in both modes at SS, TT and FF with the
       lane windows (``check-rev3``, margins of 29.9 ps or more); the
       arrivals of two layouts from different syntheses; sign-off runs
       101 and 102 of ``dpd_lane_rev3`` and ``dpd_top_rev3`` (record R13)
   * - G2
     - Port budgets scaled with the period would relax the requirements'
       delays of the partners.
     - high
     - The grade keeps 250, 700 and 390 ps and the other port delays of
       the requirements in its locked limits and its constraints.
     - sdc check of the sign-off runs of ``dpd_lane_rev3`` and
       ``dpd_top_rev3``
   * - G3
     - Editing the released constraint files would change a signed-off
       build, and ECO 1 rests on release 1.0's database.
     - medium
     - The grade has constraint files, a lane timing file and flow folders
       of its own. ``check-frozen`` compares every released file with a
       committed manifest of hashes.
     - ``make signoff`` from a clean checkout with release 1.0, revision
       1.1 and revision 2.0 at their recorded figures (record R12,
       section 2); ``check-frozen`` and its bad inputs
