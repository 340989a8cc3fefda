.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

=========================
Dombra-DPD interface
=========================

1 Conventions
=============

Every synchronous port is sampled on the rising edge of its clock. A
transfer on an AXI4-Stream port takes place at an edge where both
``tvalid`` and ``tready`` are high. Edges of clk_dsp are counted from an
arbitrary origin, and "edge c" below always means a clk_dsp rising edge.
Signed values are two's complement. All register data words are 32 bits.

2 Top-level ports
=================

The ports of ``dpd_top`` are listed in the following table. L is the lane
number, 0 to 7.

==========================  =====  ======  =========  =============================================
Port                        Dir    Width   Clock      Function
==========================  =====  ======  =========  =============================================
``clk_dsp``                 in     1       .          main clock, 1.41 GHz
``rst_dsp_n``               in     1       async      reset of the clk_dsp domain, active low
``sinL_tvalid``             in     1       clk_dsp    sample valid
``sinL_tready``             out    1       clk_dsp    lane accepts a sample
``sinL_tdata``              in     32      clk_dsp    bits 15:0 I, bits 31:16 Q, signed
``sinL_tuser``              in     4       clk_dsp    bit 3 dwell start, bits 2:0 beam
``soutL_data``              out    64      clk_linkL  bits 31:0 sample n, bits 63:32 sample n+1
``soutL_valid``             out    1       clk_linkL  at least one sample of the pair is valid
``soutL_clk``               out    1       .          forwarded clk_linkL, 705 MHz
``sysref``                  in     1       clk_dsp    SYSREF pulse
``clk_tlm``                 in     1       .          telemetry clock, 390.625 MHz
``rst_tlm_n``               in     1       async      reset of the clk_tlm domain, active low
``tlm_tvalid``              in     1       clk_tlm    report valid
``tlm_tready``              out    1       clk_tlm    report accepted
``tlm_tdata``               in     64      clk_tlm    one report, section 5
``clk_ring``                in     1       .          ring clock, 100 MHz
``rst_ring_n``              in     1       async      reset of the clk_ring domain, active low
``ring_in_data``            in     8       clk_ring   ring byte from the previous node
``ring_in_frame``           in     1       clk_ring   first byte of a packet
``ring_out_data``           out    8       clk_ring   ring byte to the next node
``ring_out_frame``          out    1       clk_ring   first byte of a packet
``clk_scan``                in     1       .          scan shift clock, 100 MHz
``scan_mode``               in     1       static     1 selects clk_scan for every domain
``scan_en``                 in     1       clk_scan   1 shifts the chains
``scan_in``                 in     80      clk_scan   chain inputs
``scan_out``                out    80      clk_scan   chain outputs
==========================  =====  ======  =========  =============================================

Chains 0 to 15 of ``scan_in`` and ``scan_out`` belong to the top's own
logic, and chains 16+8L to 23+8L to lane L. In the functional mode
``scan_mode`` and ``scan_en`` are held low.

The clock rates above are those of release 1.0 to revision 2.0, for
1.41 GS/s per lane. Revision 3.0 is a faster grade with the same ports
and registers. Its clocks are listed in the following table. The other
clocks and every port delay are unchanged.

=============  ===========================  =========================
Clock          Release 1.0 to revision 2.0  Revision 3.0
=============  ===========================  =========================
``clk_dsp``    1.41 GHz (709.2 ps)          1.50 GHz (666.6 ps)
``soutL_clk``  705 MHz                      750 MHz
Sample rate    1.41 GS/s per lane           1.50 GS/s per lane
=============  ===========================  =========================

3 Sample path
=============

3.1 Sample input
----------------

Each clk_dsp cycle is one sample slot. A slot with a transfer carries the
sample in ``sinL_tdata``; a slot without one is empty. An empty slot enters
the filter as a zero sample whose delay stage is not valid, so its terms
are zero, and its own output is zero and not valid.

A transfer whose ``sinL_tuser`` bit 3 is set is a tag for beam
``sinL_tuser[2:0]``, and its sample is the first sample of the new dwell.

``sinL_tready`` is low in the following cases, and high otherwise:

* while ``rst_dsp_n`` is low, from the assertion on without a clock edge;
* after reset until the lane has taken its SYSREF phase (section 3.3);
* from a SYSREF re-arm of the lane until its new phase is taken;
* while the lane is disabled in LANE_ENABLE.

3.2 Sample output
-----------------

The output words are launched by the rising edges of ``soutL_clk``. The
word launched at a rising edge of clk_linkL at clk_dsp edge e holds the
results of the slots accepted at edges e-15 (bits 31:0) and e-14 (bits
63:32). So the lane input to link port latency is 15 clk_dsp cycles for the
first sample of a pair and 14 for the second, equal in every lane.
``soutL_valid`` is high when either slot was valid; the half of an empty
slot is zero. Each half holds I in its low 16 bits and Q in its high 16
bits.

3.3 SYSREF and the link clock
-----------------------------

``sysref`` is a pulse. Its rising edge is the first edge c at which it is
sampled high after having been sampled low. After each reset of clk_dsp,
and after each re-arm of a lane, the first such edge S sets that lane's
phase: clk_linkL then rises at edges S + 8 + 2k. S counts from the first
edge that samples ``rst_dsp_n`` high (the edge before it may count too)
or, after a re-arm of a lane whose ``sinL_tready`` is high, from the 17th
edge after the last one at which it was high; PHASE_LOCKED reads 0 from
the re-arm until then. After a re-arm of a lane whose ``sinL_tready`` is
already low, which edge counts first is free.
The lane's phase is taken when its clk_link has risen once in that phase,
and ``sinL_tready`` rises at the edge after.

Later SYSREF rising edges S' are only compared. If S' - S is odd, the bit
of that lane in PHASE_ERROR is set and stays set until written with 1; the
clock is never moved.

A re-arm (a write of 1 to the lane's bit of SYSREF_REARM) first lowers
``sinL_tready``, then waits 20 cycles with no transfer so that the
pipeline drains, and only then takes the next SYSREF rising edge as its S.
Every sample accepted before the re-arm reaches the link.

Between a reset and the first phase, clk_linkL runs in a free phase with
``soutL_valid`` low. ``soutL_clk`` stops low within five clk_dsp edges
after ``rst_dsp_n`` falls and rises again at the fourth or fifth edge after
it rises.

4 Kernel switching
==================

4.1 Halves and tags
-------------------

Each lane keeps two gain sets, A and B, with a valid bit each. One is live
and the other idle. A fetch of a schedule entry loads the idle half; it
clears that half's valid bit when it starts and sets the valid bit and
``kst_ready`` when its 64th beat is written.

A tag for beam b at slot n is accepted when ``kst_ready`` is set and the
idle half holds beam b. The live half then flips at slot n, and the blend
weight for slot n+k (k from 0) is w = min(32, (k+1) step), where step is
the blend step of the new set, except that step 0 and a flip from a half
that is not valid give w = 32 from slot n on. The blend is done at the
first slot with w = 32. An accepted tag also clears ``kst_ready`` in its
cycle.

A tag is refused when ``kst_ready`` is clear or the idle half holds another
beam, and also during a blend. A refused tag clears ``kst_ready`` in the
same cycle, keeps the live half, counts one refusal and reports its beam
to the sequencer. A fetch that was running when the refusal came, or whose
``kctl_load`` arrives in the three cycles after it, still completes, but
leaves ``kst_ready`` clear, so that only a fetch that the sequencer starts
after it has seen the refusal makes the idle half ready again.

4.2 Gains of a slot
-------------------

Every tap of one output slot uses the same kernel. For slot n with weight
w, old half O and live half N, the gain of tap t at envelope entry e is,
for the I and Q parts separately,

  g = O[t][e] + (((N[t][e] - O[t][e]) * w) >>> 5)

with w = 32 giving N exactly. Outside a blend, w is 32. While the live half
is not valid, every output is zero.

4.3 Sequencer
-------------

Each lane's sequencer walks its schedule. An entry holds a set index, a
beam, a blend step and a last-entry flag; the entry after one with the
last-entry flag is entry 0. The sequencer starts a fetch when the lane is
enabled, its streamer is idle and the lane reports its idle half free. The
idle half is free when no fetch is running or ready, and no blend runs.

The entry fetched is:

* entry 0 after reset ends or the lane is enabled;
* the entry after the last one fetched, once the set that it loaded was
  accepted;
* after a refusal of beam b, the entry after the first entry with beam b
  among the 32 that follow the last one fetched, or the last one fetched
  again if none has beam b. Before the first fetch after a reset or an
  enable, entry 0 counts as the last one fetched.

The sequencer reads an entry's set, beam and step once, for its fetch, and
the last-entry flag of the accepted entry again when it chooses the next
entry; a ring write acts on the next read.

When several events meet, the latest wins: a refusal during a search
restarts it with the new beam, and a refusal in the cycle of a fetch start
holds the start back. A search ends early when it comes back to the last
entry fetched, with the same result as the full 32. Disabling a lane stops
its search and restarts it from entry 0; a fetch already started
completes. Disabling a lane also clears both halves. Slots accepted before
``kctl_enable`` falls leave unchanged. The slot that may still be accepted
in the cycle after it falls, and every slot until the first accepted tag
after the lane is enabled again, leave valid with zero data, and a tag in
the slot after the fall is refused and counted. A fetch that runs across
the disable completes but leaves ``kst_ready`` clear, and the lane no
longer counts it as running once it is enabled again; the sequencer's own
wait for an idle streamer covers it.

A missing tag therefore costs one dwell, and a repeated tag of the current
beam costs none. A stray tag of another beam costs its own dwell and the
next one.

The shortest legal dwell is 128 samples: after an accepted tag the idle
half is ready again within 128 clk_dsp cycles, and after a refused one
within 128 cycles of the refusal or, when a fill was running or starting
then, of the end of that fill's own 128 cycles.

5 Telemetry reports
===================

Each transfer on the telemetry port is one report. Its fields are listed in
the following table.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
13:0       value_i     signed I part
27:14      value_q     signed Q part
33:28      entry       envelope entry
35:34      tap         tap (a tap at or above TAPS is stored, not used)
41:36      set         kernel set
42         op          0 adds with saturation to 14 bits, 1 writes
63:43      .           ignored
=========  ==========  ==================================================

Reports are applied to the kernel store in the order accepted, one at a
time: each is read, changed in one tap field and written back before the
next is read. A report is applied within 24 clk_dsp cycles of its
acceptance, plus 10 for each report accepted before it and not yet
applied. A report that is accepted is applied exactly once, unless a
reset of either domain comes before it is applied (section 8).

The FIFO between the port and the store holds 16 reports. While clk_dsp
is stopped, the port accepts 16 reports and then holds ``tlm_tready``
low; every accepted report is applied once clk_dsp runs again.

6 Ring and registers
====================

6.1 Packets
-----------

A packet is eight bytes, with ``ring_in_frame`` high on the first. The
bytes are listed in the following table.

====  ======================================================================
Byte  Content
====  ======================================================================
0     node address; this node answers to 0x5D
1     command: bit 0 is 1 for a write; bit 7 done and bit 6 refused are set
      by the addressed node
2     register address bits 15:8
3     register address bits 7:0
4-7   data bits 7:0, 15:8, 23:16 and 31:24
====  ======================================================================

Every byte and frame bit leaves on ``ring_out_data`` and
``ring_out_frame`` exactly 8 clk_ring cycles after it arrived. A byte
sampled at clk_ring edge k is sampled by the next node at edge k+8. Packets
for other addresses and bytes outside packets pass unchanged. A packet sent
to the node has bits 7 and 6 of its command byte clear. For its own
address the node forwards the packet with bit 7 set after doing the access;
a read replaces bytes 4 to 7 with the register's value. When the access
cannot be done (the previous one has not ended, or the clk_dsp side is in
reset), the node sets bit 6 instead and leaves the other bytes unchanged.
A packet sent to the node whose first byte arrives 20 or more clk_ring
cycles after the previous access was launched (byte 3 of a read, byte 7 of
a write) is not refused for that access while clk_dsp runs at its rated
frequency. A frame bit inside a packet abandons it and starts a new one.

6.2 Registers
-------------

Register addresses are word addresses. The registers are listed in the
following table; other addresses read 0 and ignore writes.

=======================  ==============  ======  ==========  ==========================================
Address                  Name            Access  Reset       Content
=======================  ==============  ======  ==========  ==========================================
0x0000                   ID              RO      0x44500002  design identifier, revision 1.1
0x0001                   LANE_ENABLE     RW      0x000000FF  bit L enables lane L
0x0002                   SYSREF_REARM    WO      .           1 in bit L re-arms lane L; reads 0
0x0003                   PHASE_ERROR     RW1C    0           bit L: a later SYSREF missed the phase
0x0004                   PHASE_LOCKED    RO      0           bit L: lane L has taken its phase
0x0005                   TLM_COUNT       RC      0           reports applied; a read or write clears
0x0006                   TLM_SATURATED   RC      0           clamped add reports (revision 1.1)
0x0010 + L               LANE_COUNT      RC      0           bits 15:0 accepted, 31:16 refused tags
0x0018 + L               LANE_STATUS     RO      0           bits 2:0 last refused beam, bit 8 ready
0x1000 + 0x100 L + e     SCHEDULE        RW      .           entry e (0 to 255) of lane L's schedule
0x4000 + 0x100 s + 4e+t  STORE           RO      .           bits 27:0 hold tap t of entry e of set s
=======================  ==============  ======  ==========  ==========================================

In LANE_ENABLE, PHASE_ERROR, PHASE_LOCKED and LANE_STATUS, bits that the
table does not list read 0 and ignore writes.

ID read 0x44500001 in revision 1.0, in which address 0x0006 was unmapped.
TLM_SATURATED is new in revision 1.1.

TLM_SATURATED counts in bits 15:0 the applied add reports (op 0) in which
the I part, the Q part or both were clamped to the 14-bit signed range. A
report in which both parts clamp counts once. A sum that lands exactly on
-8192 or +8191 is not clamped and does not count, and write reports (op 1)
never count. Bits 31:16 read 0.

The other counters wrap, but TLM_SATURATED holds at 0xFFFF. A read of
LANE_COUNT, TLM_COUNT or TLM_SATURATED returns the count and clears it. A
write to TLM_COUNT or TLM_SATURATED clears that register alone; a write to
LANE_COUNT is ignored. An event in the clearing cycle is kept, so the count
restarts at 1. A write to PHASE_ERROR in the cycle of a new phase error
leaves that bit set. STORE reads return zero in bits 31:28, and writes to
STORE are answered and ignored. A schedule entry holds the set in bits 5:0,
the beam in bits 10:8, the blend step in bits 21:16 (values above 32 act
as 32) and the last-entry flag in bit 31. A read of an entry returns all
32 bits as last written, the bits outside these fields too. The schedule
and the store are not cleared by any reset.

7 Shared resources and ordering
===============================

The outcome where two requests meet on one address or resource is listed
in the following table.

============================================  ======================================================
Case                                          Outcome
============================================  ======================================================
Fetch and report update on one bank           The fetch has the slot; the update waits for a free one
Fetch and update on one set                   No lock; each word is read wholly old or wholly new
Two reports on one entry                      Applied in order; the second reads the first's result
Ring write and sequencer read of a schedule   The read has the cycle; the write waits, then is done
Ring read of the store and fetches            Fetches and updates first; the read waits for a slot
Tag while the idle half is filling            Refused; the fill completes but leaves it not ready
Tag during a blend                            Refused; the blend continues
Ring access while the previous one runs       Refused (command bit 6)
Counter clear and a count in one cycle        The event is kept, and the counter restarts from one
PHASE_ERROR clear and a new phase error       The new error stays set
Two streamers on one bank                     Never; each slot of a bank has one owning streamer
============================================  ======================================================

Within one clk_dsp cycle, each bank slot goes first to the streamer that
owns it, then to the update engine, then to a ring read of the store.

8 Resets
========

Each reset is asserted asynchronously at its port and is released and
applied through a synchronizer in its own domain. The minimum length of
each, with its clock running, is listed in the following table.

==============  ===============================  ===========================================================
Reset           Minimum length                   Clears
==============  ===============================  ===========================================================
``rst_dsp_n``   8 clk_dsp cycles                 lanes (both halves invalid, pipeline valid bits, phase),
                                                 sequencers, streamers, update engine, registers,
                                                 the clk_dsp side of both crossings
``rst_tlm_n``   8 clk_tlm cycles                 the telemetry FIFO, on both sides
``rst_ring_n``  8 clk_ring cycles                the ring node and the clk_ring side of its handshake
==============  ===============================  ===========================================================

A reset of one domain alone has these effects in the others:

* ``rst_dsp_n``: the telemetry FIFO is emptied as a unit, and reports not
  yet applied are lost; ``tlm_tready`` is low from the assertion until the
  FIFO has left reset on both sides. A ring access in flight is refused or
  answered, never half done; the ring keeps forwarding. ``soutL_clk``
  stops low and restarts at release.
* ``rst_tlm_n``: the FIFO is emptied as a unit; no report is applied twice.
  Lanes and the ring are not affected. The reports that it drops are never
  applied, so neither TLM_COUNT nor TLM_SATURATED counts them, and neither
  register is cleared.
* ``rst_ring_n``: the ring output, as the next node samples it, is idle
  (frame low, data zero) from the fourth clk_ring edge after the assertion
  through the tenth after the release, and bytes that arrive at the first
  two edges after the release are dropped. An access that had reached the
  clk_dsp side completes there, and its answer is dropped.

The clk_tlm synchronizer is cleared by ``rst_tlm_n`` without a clock edge.
A pulse of ``rst_tlm_n`` of any length, even while clk_tlm is stopped,
therefore empties the FIFO once clk_tlm runs, and ``tlm_tready`` stays low
from the assertion until the FIFO has left reset on both sides. A pulse of
``rst_ring_n`` while clk_ring is stopped is shorter than its minimum length
and is not seen. A ring write
is posted: command bit 7 means that it was launched, and a write launched
in the first 35 ns of ``rst_dsp_n`` is reported done but lost. The read
answer must be back before byte 1 leaves the node, which leaves the
register block 37 clk_dsp cycles.

A side of a crossing leaves reset only after the other side has confirmed,
through a synchronizer, that a clock edge of its own cleared it. So a reset
while the other clock is stopped holds the crossing empty until that clock
runs again. The kernel store and schedules are not written while the
clk_dsp logic is in reset, and a write in progress at the assertion is done
whole or not at all.

9 Lane partition ports
======================

The lane ``dpd_lane`` has the sample ports of one lane without the number
(``sin_*``, ``sout_*``), ``clk_dsp``, ``rst_dsp_n`` (already synchronized
by the top), ``sysref`` (pipelined by the top), ``clk_scan``,
``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` and the
ports in the following table, all on clk_dsp.

======================  =====  ============  ==============================================
Port                    Dir    Width         Function
======================  =====  ============  ==============================================
``fch_valid``           in     1             fetch beat
``fch_entry``           in     6             envelope entry of the beat
``fch_data``            in     28 TAPS       tap t in bits 28t+27:28t
``kctl_load``           in     1             a fetch into the idle half starts
``kctl_beam``           in     3             beam of that fetch, valid with kctl_load
``kctl_step``           in     6             blend step of that fetch, valid with kctl_load
``kctl_enable``         in     1             lane enabled
``kctl_rearm``          in     1             SYSREF re-arm pulse
``kst_ready``           out    1             idle half ready
``kst_free``            out    1             idle half may be loaded
``kst_accepted``        out    1             pulse: tag accepted
``kst_refused``         out    1             pulse: tag refused
``kst_refused_beam``    out    3             beam of the refused tag
``kst_blend_done``      out    1             pulse: blend done
``kst_locked``          out    1             SYSREF phase taken
``kst_phase_error``     out    1             pulse: a later SYSREF missed the phase
======================  =====  ============  ==============================================

A gain word holds I in bits 13:0 and Q in bits 27:14, each signed with
4096 as unity.
