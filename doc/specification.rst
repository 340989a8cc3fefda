.. ===========================================================================
.. specification.rst : function, clocking and floorplan of Dombra-DPD
.. ===========================================================================

==============================
Dombra-DPD specification
==============================

1 Design
========

Dombra-DPD is the eight-lane beam-hopping predistorter of a satellite
gateway modulator, in ASAP7 at 1.41 GHz. Each lane applies a lookup-table
memory polynomial to one complex 16+16-bit sample per clk_dsp cycle and
hands two results per clk_link cycle to the JESD204C transmit link. The
top level holds the kernel store, which loads every lane with the gain set
of its next beam, the dwell-schedule sequencers, the update engine that
folds telemetry reports into the store, and the ring node that gives
register access. Ports, registers and ordering rules are given in the
interface document (Dombra-DPD interface).

The design has two levels. The lane ``dpd_lane`` is hardened and placed
eight times as ``u_lane0`` to ``u_lane7``. The top ``dpd_top`` holds the
rest. The sizing parameter ``TAPS`` (2 to 4) lies in ``dpd_pkg``, which
both levels read.

This is revision 1.1 of the design. It adds the register TLM_SATURATED
and the ID 0x44500002 to release 1.0 as functional ECO 1, which is built
on the released layout of the top (sections 8 and 9). The lane is
unchanged.

2 Lane datapath
===============

2.1 Function
------------

For input slot n with sample x(n) = xi + j xq, the lane computes

  y(n) = sum over t < TAPS of v(n-t) x(n-t) G_t[i(n-t)]

where v is 1 for a valid slot and 0 for an empty one, and G_t is the gain
of tap t (section 4.2 of the interface document). The envelope index is
taken from p = xi^2 + xq^2 (32 bits, unsigned):

  i = 63 when bit 30 or bit 31 of p is set, else bits 29:24 of p.

A full-scale circle (magnitude 32767, p = 1,073,676,289) reaches entry 63, and
the index grows with p over the whole table. Worked values are listed in
the following table.

=================  ================  =====
x (I, Q)           p                 Index
=================  ================  =====
(0, 0)             0                 0
(4096, 0)          16,777,216        1
(16384, 0)         268,435,456       16
(23170, 23170)     1,073,697,800     63
(32767, 0)         1,073,676,289     63
(23169, 0)         536,802,561       31
(-32768, -32768)   2,147,483,648     63
=================  ================  =====

Each product is a complex multiply of the 16-bit sample by the 14-bit gain
parts. The I and Q sums are rounded and saturated separately:

  y = sat16((sum + 2048) >>> 12)

The result of an empty slot is zero, and while the live half is not valid
every result is zero.

2.2 Pipeline
------------

The lane pipeline is listed in the following table. Each stage carries the
valid bit of its slot, and each valid bit has a synchronous reset, so no
result after a reset uses a sample from before it.

===============================================  ======  ==========
Stage                                            Cycles  Edges
===============================================  ======  ==========
Input register, tag decode                       1       c
Envelope: squares, sum and index                 2       c+1, c+2
Gain RAM: address and registered read data       2       c+3, c+4
Blend                                            2       c+5, c+6
Complex multiply                                 3       c+7 to c+9
Tap sum                                          2       c+10, c+11
Round and saturate                               1       c+12
Pair register                                    1       c+13
clk_link output register                         1       c+15
===============================================  ======  ==========

A slot accepted at edge c therefore leaves on the link at edge c+15 when it
is the first of its pair and c+14 when it is the second. Both are well
within the limit of 22 cycles.

2.3 Gain memories
-----------------

Each tap has one ``fakeregfile_64x64`` behind ``dpd_gain_ram``, with both
clocks on clk_dsp. Word e holds half A in bits 27:0 and half B in bits
55:28; bits 63:56 are not written. One read returns both halves, so a blend
needs no second read. A fetch beat writes the idle half of all taps at
entry ``fch_entry`` under ``wmask``, and never the live half. A read and a
write of one word in the same cycle return the old word; the written half
is then not in use.

2.4 Kernel switching
--------------------

Tags, halves, the blend weight and the sequencer are specified in section
4 of the interface document. The blend adds one multiply of a 15-bit
difference by the 6-bit weight per gain part, and a shift by 5. Blend (at
most 32 slots) plus a fetch (64 beats and at most 32 cycles of request and
pipeline latency) fit the guard of 128 cycles.

2.5 Link clock and pairing
--------------------------

``dpd_clock_divider`` divides clk_dsp by 2 beside the lane's clock pin and
drives the clk_link tree and ``sout_clk``. It is held low in reset and
runs from release. The clk_dsp domain keeps a twin of its phase, so no
logic uses a clock as data. A SYSREF phase is taken by holding the
divider for one extra clk_dsp cycle when the phase differs. The first
result of a pair is held for one cycle and the whole 64-bit pair register
is written on the next clk_dsp edge, and the clk_link output register takes
it flop to flop in one clk_dsp cycle. The lane registers ``rst_dsp_n``
once at its boundary, so its reset and release, and the stop of
``sout_clk``, lag the port by one clk_dsp edge. The clk_link tree is
built to the insertion of the clk_dsp leaves that launch this transfer.

3 Top level
===========

3.1 Kernel store
----------------

The store holds 64 sets of 64 entries of 112 bits in sixteen
``fakeram_256x128`` behind ``dpd_kernel_ram``. Entry e of set s lies in
bank e mod 16 at row 4s + (e div 16). Bits 127:112 are written as zero.
Every set keeps its four gain fields whatever ``TAPS`` is.

3.2 Bank slots and fetch streamers
----------------------------------

A free-running 4-bit slot counter t gives streamer L the bank
(t + 2L) mod 16 in every cycle, so the eight streamers never meet and
eight banks are free for the update engine and the ring in every cycle.
An active streamer reads its bank's next row of the requested set, so a
set takes exactly 64 beats, in bank order rather than entry order. The
bank outputs are registered, rotated by the slot and registered, and
registered once more at the lane's end of the spine. ``fch_data`` is 28
``TAPS`` bits wide.

3.3 Sequencers
--------------

Each lane's ``dpd_dwell_seq`` reads its ``fakeram7_256x32`` schedule behind
``dpd_schedule_ram``. A search after a refusal reads one entry a cycle, at
most 32. The sequencer's read has priority over a ring write.

3.4 Update engine
-----------------

Reports cross from clk_tlm to clk_dsp through a 16-entry asynchronous FIFO
with Gray pointers. The engine handles one report at a time: it reads the
entry in a free slot of its bank, changes one tap field and writes the word
back in the next free slot. So no report is in flight beside another, and
no forwarding is needed.

The read is granted in a cycle in which the bank number and the slot
counter differ in bit 0, and its data returns four cycles later, when
they differ in bit 0 again, so the write-back is granted in the cycle in
which the data returns. The slot counter, the read pipeline and the engine
leave the same synchronized clk_dsp reset together, and ring reads of the
store never take a slot from the engine. The engine's WRITE state, which
would hold a write that was not granted, is therefore never entered. It
stays in the frozen RTL as a guard, and no test reaches it. From a random
start state it can be occupied only before the reset reaches the engine.

From revision 1.1 the engine also flags an add report (op 0) whose I or Q
sum is clamped. The flag is the overflow of either field add, taken from
the adder's carry into bit 13 of each part, and is registered in
``saturated_q`` beside ``word_q`` in the data cycle (state MERGE with
``store_data_valid``). A write report never sets it. The flag flop has no
reset, because the register block counts it only together with
``applied``, which loads at the same edge and is reset.

The flag must be taken from the adder in the data cycle. The store's field
register (``side_field_q``) also takes the field of every ring read of the
store, so a flag computed from it later could judge the report against
the field of a ring read. The merged word cannot serve either, because a
clamped sum and a sum that lands exactly on -8192 or +8191 leave the same
field.

3.5 Ring node and crossings
---------------------------

The ring node forwards bytes through an 8-stage delay. A register access
crosses to clk_dsp by a four-phase request and acknowledge handshake with
two-stage synchronizers. The telemetry FIFO and this handshake are each
reset as one unit: a side leaves reset only after the other side has
confirmed a clock edge in reset through a synchronizer. The ready output
is gated by the raw reset, without a clock edge. When the clk_dsp side
asks for a new reset in the clk_tlm cycle in which it withdraws its
acknowledge, the clk_tlm side goes from closing straight to a new request,
and the port stays closed throughout, because the clk_dsp side holds it.

3.6 SYSREF and resets
---------------------

SYSREF is captured at the north edge and passed to all lanes through the
same number of registers (capture and two more), so every lane samples it
at edge S+3. Each reset is synchronized, for assertion and release alike,
in its own domain by a two-stage synchronizer, and drives synchronous
resets timed as ordinary data. Only the ready outputs of the ports use the
raw reset. The lane's clk_link domain has only its output register, which
loads from reset clk_dsp registers.

3.7 Register block
------------------

The register block ``dpd_regs`` holds the register map of section 6.2 of
the interface document on clk_dsp. It registers the engine's ``applied``
and, from revision 1.1, ``saturated`` once more, in ``applied_q`` and
``saturated_q``. The counter ``saturated_count_q`` of TLM_SATURATED counts
the cycles in which both are set and holds at 0xFFFF. An access of
0x0006, read or write, clears it by the rule of TLM_COUNT, so the count
restarts with the event of the clearing cycle. A read of 0x0006 returns
the count in bits 15:0.

4 Clocking
==========

The clocks are listed in the following table.

============  ===================================  ===========  ======  ============================
Clock         Source                               Period (ps)  Mode    Relation
============  ===================================  ===========  ======  ============================
clk_dsp       port ``clk_dsp``, inner corner        709.2        func    main
clk_link      divider in each lane (``sout_clk``)   1418.4       func    synchronous, timed both ways
clk_tlm       port ``clk_tlm``                      2560         func    asynchronous
clk_ring      port ``clk_ring``                     10000        func    asynchronous
clk_scan      port ``clk_scan``                     10000        shift   every flop and macro
============  ===================================  ===========  ======  ============================

In shift mode a clock multiplexer ``dpd_clock_mux`` at each domain root
selects clk_scan. The clk_dsp root lies at the inner corner; one trunk runs
up the west spine and one along the south spine, with matched taps to the
lanes' clock pins. The insertion and skew budgets at the slow corner are
listed in the following table.

========================================  ====================================  ========================
Path                                      Budget                                Release 1.0 at SS
========================================  ====================================  ========================
clk_dsp port to top registers             at most 380 ps, floor below           278.4 to 303.1 ps
clk_dsp port to each lane's clock pin     at most 190 ps                        106.6 to 112.0 ps
Lane pin to lane clk_dsp registers        at most 220 ps (410 ps from port)     193.0 ps (305.0 ps)
Lane pin to clk_link registers            within 20 ps of the launching leaves  +2.6 ps
clk_link from the top port                at most 765 ps                        306.1 ps
clk_dsp skew across both levels           at most 120 ps                        36.0 ps
Skew per domain per partition             at most 60 ps                         33.1 ps (lane clk_scan)
========================================  ====================================  ========================

The first plan put a floor of 300 ps under the top's registers, derived
from lane registers at their 410 ps budget less the 120 ps cross-level
limit. The routed lanes clock their registers much earlier (their pins at
about 110 ps and their own insertion under 200 ps at SS), so the floor is
derived from the layout instead: the earliest top register may lie at
most 120 ps before the latest lane register. The lane's input windows,
which the floor protected, are proven by flat timing of both levels in
each mode at SS, TT and FF (section 6.1). In shift mode every register of
a partition is one clk_scan domain, so the lane's link registers, which
take clk_scan through the link clock multiplexer alone, get buffers on
that input that bring them to the mean arrival of the clk_dsp tree.

5 Test
======

5.1 Scan
--------

Every flop is scanned except the reset synchronizers, the synchronizer
stages of the crossings and the clock dividers. There are 8 chains per
lane and 16 in the top, balanced in length (section 9.4 gives the rule
of revision 1.1). Chains cross domains inside a partition, and a lockup
latch (``DLLx1``) separates each change of domain.
Datapath registers have no reset and control registers a synchronous one,
because the kit has no scan flop with an asynchronous reset. Clock gates
(``ICGx1``) and synchronizers are used only through their wrappers.

5.2 Reset runs
--------------

The reset runs that the requirements ask for are named in the following
table (``test=`` of the top testbench and of the lane testbench). The
minimum lengths are those of section 8 of the interface document.

=================================================  ====================================  =======================
Case                                               Top runs                              Lane runs
=================================================  ====================================  =======================
Each reset alone in mid-traffic                    reset_dsp, reset_tlm, reset_ring      resets, start
Access in the first cycle after each reset ends    reset_dsp, reset_tlm, reset_ring,     resets, start
                                                   reset_repeat, random_start
Minimum length, each reset alone                   reset_dsp, reset_tlm, reset_ring,     resets, start
                                                   sweep_tlm, sweep_ring
Minimum length, all resets together                reset_dsp, random_start               (one reset)
From a random start state                          random_start                          start
In each cycle of a transfer between clocks         sweep_tlm, sweep_ring, reset_repeat   start (each clk_link
                                                                                         phase)
=================================================  ====================================  =======================

5.3 Tests of revision 1.1
-------------------------

The tests of TLM_SATURATED and the new ID are added to the existing runs
of the top testbench, which keeps the twelve runs that the sign-off bench
allows. The RTL and model of release 1.0 stay unchanged, and the changes
of revision 1.1 to them and to the testbench are patches (section 9.1).
The cases of the change and the top runs that cover them are named in the
following table.

=================================================  ===================================================
Case                                               Top runs
=================================================  ===================================================
I clamped alone, at +8191 and at -8192             update
Q clamped alone, at +8191 and at -8192             update
Both parts clamped, counted once                   update
Sums that land exactly on a bound, not counted     update
Write reports of extreme values, not counted       update
Ring reads of the store in the data cycle          update, counted by the overlap monitor
Clear by a read and clear by a write               ring
A clear and an event in one cycle                  ring, counted by the overlap monitor
Count over random reports under traffic            workload
ID reads 0x44500002                                ring, reset_dsp, reset_tlm, reset_ring, random_start
rst_dsp_n alone in mid-count, then an access       reset_dsp
rst_tlm_n alone with clamped reports in the FIFO   reset_tlm
Reset value from a random start state              random_start
Hold at 0xFFFF                                     proof ``saturated_count``
=================================================  ===================================================

The testbench keeps a mirror of the count. Every add report that the bench
tracks adds one to it when one of its parts leaves the 14-bit range, and a
clk_dsp reset or a read of the register clears it. The update run also
checks the mirror against a hand count of its seventeen field cases, eight
of which are clamped. In its store case, 96 add reports alternate between
a field that never clamps and one that always does, while eight ring reads
of the store fetch fields that would judge each report the other way. The
reports use even banks and the reads odd ones. A ring read can therefore
be granted in the cycle after the engine's read, and its field then
enters the store's field register at the edge that ends the engine's data
cycle, which is the case that section 3.4 describes.

The bench cannot place a clear in the cycle of an event directly. The ring
run therefore sends 300 clamped reports to one field and reads the
register 18 times back to back beside them. The reads must add up to the
300 reports, so an event that a clear loses or counts twice fails the run.
The reads are 80 ns (112.8 clk_dsp cycles) apart, and the engine applies a
report every 6 cycles while the stream lasts, so the clearing cycle of
every fifth read meets an event.

The workload run reads TLM_SATURATED at its end and compares it with the
mirror. The first of its 200 reports to each field is a write report,
whatever operation was drawn for it, so every later add report is made
onto a known field and the count does not depend on the start state of
the store. With the default seed, 88 reports change from add to write,
and 7 of the 13 add reports that remain are clamped. The run keeps its
200 reports and its rate figure, and the read of the register adds 254
clk_dsp cycles (180 ns) to its end. The activity that the power check
takes from this run changes by these reports and cycles.

The overlaps of the ring and update runs take place in cycles that the
ports do not show, so the monitor ``dpd_top_eco1_overlaps`` counts them.
It is bound into the register block, where it counts the cycles in which
an access of 0x0006 clears TLM_SATURATED while an event is counted, and
into the kernel store, where it counts the cycles in which the field of a
ring read enters the field register at the end of the engine's data
cycle. Every run prints both counts, and a ring run or an update run
whose own count is zero fails. With the default seed the ring run counts
3 clears in the cycle of an event and the update run 2 ring reads in the
engine's data cycle.

The monitor runs in the runs of the patched testbench on the patched RTL
(``make eco-sim``) and is not part of the sign-off bench. The sign-off
bench may not reach inside the design, by hierarchical references or by
a bind, and its gate-level runs do not keep the monitored names. Nor can
the overlaps be counted at the ports, since they depend on the latency of
the ring crossing, which the interface does not fix. The sign-off bench
keeps the checks of the sums and of the mirror.

The bad input of the monitor is a deliberate test change,
``tests/cases/eco1_overlaps_shifted.patch``, which moves the reports of
both cases to banks of the other parity. In the ring run the engine's
read is then granted one cycle earlier, and each clear that met an event
comes one cycle after it. In the update run the reports then share the
parity of the ring reads, which are granted two cycles after the
engine's read, so their fields arrive one cycle after the data cycle.
``make eco-overlap-scripts`` runs both cases on the changed testbench.
It passes only when the testbench itself passes and each run fails
through the monitor's message for its own overlap.

In the reset_dsp run, ``rst_dsp_n`` is asserted while a burst of clamped
reports is being applied. The burst's field shows that at least one
report was counted before the reset, and a ring read of TLM_SATURATED is
made as soon as the ring takes it after release. That read and a later
one must add up to the single clamped report that waited on the port
through the reset. In the reset_tlm run, ``rst_tlm_n`` is asserted with
10 reports of a clamped burst accepted and fewer applied. The burst's
field tells how many were applied, and the register must hold these on
top of the three counted before the reset.

The count reaches 0xFFFF only after 65,535 clamped reports, about 393,000
clk_dsp cycles, which no bench run can afford. The proof
``saturated_count`` (SymbiYosys with smtbmc and Z3, k-induction of depth
4) covers the hold instead. For the register block from any start state
it shows that in every cycle the count is 0 after a reset, equals the
event of the clearing cycle after a read or write of 0x0006, stays at
0xFFFF once there and otherwise grows by exactly the event, and that a
read of 0x0006 returns the count in bits 15:0 and 0 above. The same proof
must fail on a copy of the block whose counter has no hold and so wraps
to 0 (``make eco-formal-scripts``).

The release 1.0 testbench is also run on the revision 1.1 RTL. It passes
except for nine errors, each from a read of ID, which are listed in the
following table. The list is committed, and the run fails on any other
error and on a listed one that no longer occurs.

==============  ======  ===========================================================
1.0 run         Errors  Message
==============  ======  ===========================================================
ring            3       ring: register 0000 reads 44500002, expected 44500001
ring            1       ring: packet after an abandoned one not answered
reset_dsp       1       ring: register 0000 reads 44500002, expected 44500001
reset_tlm       1       ring: read of ID across rst_tlm_n failed
reset_ring      1       ring: ID read after rst_ring_n gave 44500002
random_start    1       random start: ID reads 44500002
random_start    1       ring: register 0000 reads 44500002, expected 44500001
==============  ======  ===========================================================

The 1.0 ring run also writes and reads 0x0006 as an unmapped address. It
still reads 0 there, because no report has been clamped by then and the
write clears TLM_SATURATED.

The tests of revision 1.1 leave the following gaps:

* The hold at 0xFFFF is proved, not simulated. The proof covers the
  register block alone, with its properties bound to the counter inside
  it. The clamp detection of the update engine is covered by the bench
  runs only.
* The overlaps are counted only in the runs of ``make eco-sim``, not in
  the sign-off bench or its gate-level runs. The ring run's reads meet
  five of the six cycles of the report stream's period, so a change of
  one cycle in the timing of the stream can lose its overlaps. The count
  then fails the run, and the spacing must be chosen again.
* The ring refuses accesses until its reset handshake has ended, so the
  read of TLM_SATURATED after ``rst_dsp_n`` is retried and reaches the
  register block about 200 ns after release. It covers the first access
  that the design accepts, not the first clk_dsp cycle.
* The workload run's count is small and depends on the seed, because
  most of its reports are the first to their field and are therefore
  write reports.
* The default mutant draw of the sign-off bench places no mutant on the
  new logic. Mutants of the new lines made by hand were caught by the
  bench except three changes of the all-ones compare (the hold removed,
  and the compare made against 0xFFFE or 0x7FFF), since no run reaches
  0xFFFF. The proof fails on each of the three, and the first is kept as
  its bad input.

5.4 Top mutant survivors
------------------------

The mutant draws of the top bench with seeds 2 and 3 left twelve mutants of
release 1.0 logic alive, and the bench of revision 1.1 left the same ones.
Each is now answered by a test in one of the twelve runs of the top
testbench, which observes the ports only, or by a proof that the mutant
changes no port. The survivors and their answers are listed in the
following table.

====  ===  ==============================================================  ========================
Seed  No.  Mutant                                                          Answer
====  ===  ==============================================================  ========================
2     10   bit 1 of the beat counter of streamer 7 inverted                proof ``streamer_beat``
2     17   lane 6 keeps its lock through a SYSREF re-arm                   sysref
2     27   row address bit 5 of kernel bank 2 stuck at 1                   switching
2     94   a refusal in lane 5 spoils no running fetch                     switching
2     99   sequencer 5 wraps also at the end of an exhausted search        proof ``dwell_wrap``
2     101  lane 4 reports its idle half free while disabled                reset_repeat
3     4    telemetry FIFO cleared while its request is still open          sweep_tlm
3     18   bit 0 of the lower clamp bound of the lane 7 tap sum inverted   proof ``tap_sum_smallest``
3     23   schedule address bit 6 of sequencer 5 stuck at 0                switching
3     29   first stage of the clk_tlm reset synchronizer not reset         reset_repeat, reset_dsp,
                                                                           reset_tlm, sweep_tlm,
                                                                           random_start
3     91   a write of LANE_COUNT clears the count                          switching
3     102  sequencer 0 never ends a search at the last entry fetched       switching
====  ===  ==============================================================  ========================

Where a table entry names several runs, each of them fails with the mutant
in, and the draw reports whichever failed first. Repeated with the new
tests, the draw of seed 2 catches 29 of 30 mutants and 19 of 20 in control
logic, and the draw of seed 3 catches 29 of 30 and 20 of 20. The mutants
left alive are those of the three proofs. The default draw still catches
30 of 30 and 20 of 20, and the runs still reach 99.24% of the lines and
98.48% of the branches of the RTL.

The tests added to the switching run follow the searches after refusals.
Entries 64 and 128 of every schedule are written after entry 0 and entries
1 to 35, and entry 0 is read back, so that a lost or stuck schedule
address bit lets one of these writes land on entry 0. Set 0 of the kernel
store was written before sets 1, 2, 4 and 8, and sets 16 and 32 follow.
Every lane then fetches set 0 and applies it to samples of the first 16
envelope entries, one in each bank, so that a kernel bank row that loses
or gains an address bit returns the word of another set. Every lane runs a
three-entry schedule of beams A, B and C. A tag of C 48 slots after the
accepted tag of A falls into the fetch of B and must leave it not ready,
so that a later tag of B is refused. A tag of a beam that no entry holds
must end its search when it comes back to the last entry fetched, since a
tag 128 slots later must be accepted. Writes to LANE_COUNT of every lane
must leave the counts as they are.

The sysref run re-arms every lane with one write to SYSREF_REARM before it
enters shift mode. Each lane must lower its ready at once and take the
next pulse as its phase. The sweep_tlm run ends with 21 reports that leave
every FIFO slot holding one of them, and then pulses ``rst_tlm_n`` while
clk_dsp is stopped. No report may be applied again once clk_dsp runs. In
every run the telemetry agent checks that the port takes no report at the
first three clk_tlm edges after the release of ``rst_tlm_n``, because the
release passes both stages of its synchronizer and the FIFO leaves reset
at the edge after them (section 3.6).

The reset_repeat run ends with 41 rounds, each after its own ``rst_dsp_n``.
Every lane has the same one-entry schedule, set and samples, and takes its
first tag in the first slot that its SYSREF phase allows. From round to
round the tag moves one slot later, from 64 to 104 cycles after release,
across the cycle in which the first fetch makes the idle half ready. The
outcome of these tags is not predicted. The eight lanes are one design fed
alike, so their link words must be equal at every edge of the rounds.

The three proofs use SymbiYosys with smtbmc and Z3 in ``formal/top``. Each
is a miter of the released module against a copy that carries the mutant
as a patch in ``tests/cases``, and each must fail on a second patch whose
mutant does change a port. The proofs, their starting states and their bad
inputs are listed in the following table. No input is constrained after
the start.

========================  ================================  ===================================  ===========================================
Proof                     Mutant patch                      Start of both copies                 Bad input, failing assertion
========================  ================================  ===================================  ===========================================
``streamer_beat``         top_mutant_streamer_beat          one state, reset in the first        top_mutant_streamer_beat_low, bit 0
                                                            cycle (interface section 8)          inverted, access row at step 10
``tap_sum_smallest``      top_mutant_tap_sum_smallest       one state, any                       top_mutant_tap_sum_smallest_high, bit 1
                                                                                                 inverted, result at step 1
``dwell_wrap``            top_mutant_dwell_wrap             one state that a reset leaves        top_mutant_dwell_revisit, mutant 102 of
                                                            (interface section 8)                seed 3, ports at step 8
========================  ================================  ===================================  ===========================================

The beat counter of a streamer uses only its bits 5 and 4 and its final
value, and with bit 1 inverted it still passes the same values in each
group of four beats, in another order, so the rows and the 64 beats stay
as they were. A shifted sum equal to the lower bound gives 0x8000 whether
the compare includes the bound or not. The wrap at an exhausted search
moves only the epoch of the stream, and only in a cycle in which the lane
has just been disabled. The epoch serves only to drop the reads of an
abandoned stream, and the proof shows that both copies drop the same
reads. The schedule RAM of the sequencer proof is replaced by free read
data that both copies share, and the proof also shows that both copies
drive the pins of the RAM alike. Each proof ends in under 20 seconds.

The tests of this section leave the following gaps:

* The proofs cover one module each, from a start after reset, and take the
  mutant at the one instance that the draw chose. The same change in the
  other streamers, tap sums and sequencers is covered by the same proof,
  because their RTL is the same.
* The test of mutant 101 judges the lanes against each other, not against
  the specification, because the specification bounds the time of the
  first fetch but does not fix it. A change that moved every lane alike
  would pass it.
* The sweep of that test covers 41 slots between the bounds of the first
  fetch after reset. It does not repeat the sweep after a lane is enabled
  again.

5.5 Lane mutant survivors
-------------------------

The default mutant draw of the lane bench and the draws with seeds 2 and 3
left eight mutants alive. One is now caught by a test of the lane
testbench, which observes the ports only. The other seven change no port
of the lane under the documented use, which a proof shows for each. The
survivors and their answers are listed in the following table.

==========================================================  ===============  ===================================
Mutant                                                      Draw             Answer
==========================================================  ===============  ===================================
A start does not restart the beat count of the fetch        seed 2           resets run
Half B select of the blend stuck at 1                       default          proof ``blend_select``
Bit 7 set in the half B operand that the select drops       default          proof ``blend_select``
Write clock gate enable stuck at 1                          default          proof ``lane_write_gate``
Write clock gate test enable stuck at 0                     seed 2           proof ``lane_write_gate``
Write clock gate test enable inverted                       seed 3           proof ``lane_write_gate``
Tap sum flags without their reset                           seed 3           proof ``lane_flag_reset``
Phase twin of the link clock divider without its reset      seed 3           proof ``lane_phase_reset``
==========================================================  ===============  ===================================

The resets run disables the lane in the middle of a fetch, enables it
again and then switches to a new set. The lane took only part of the
interrupted fetch, so a beat count that a start does not clear ends the new
fetch early, and ``kst_ready`` rises before the 64th beat. Repeated with
this test, the seed 2 draw reports the mutant caught by the resets run.

Each proof compares the released RTL with a copy that carries the mutation
as a patch in ``tests/cases`` (SymbiYosys with smtbmc and Z3). The script
``formal/lane/prove.sh`` applies the patch and runs the proof, and a
time-out or an undecided proof counts as a failure. Each proof must also
fail on a second patch whose mutant changes a port, and each ends within
25 seconds. The proofs, their assumptions and their failing inputs are
listed in the following table.

======================  ==============================================  ==========================================
Proof                   Assumptions                                     Must fail on
======================  ==============================================  ==========================================
``blend_select``        none                                            half B select stuck at 0
``lane_write_gate``     ``scan_mode`` static, either value              write clock gate enable stuck at 0
                        (interface, section 2)
``lane_flag_reset``     functional mode (interface, section 2);         tap sum flags held in reset
                        ``rst_dsp_n`` low for at least 8 clk_dsp
                        cycles (interface, section 8)
``lane_phase_reset``    as ``lane_flag_reset``                          phase twin held in reset
======================  ==============================================  ==========================================

The blend proof shows for ``dpd_blend`` alone that the gain two edges after
any state is the same in both copies. The select of half B is low exactly
when the weight of half B is zero, so the operand that the mutants change
is always multiplied by zero. The proof is split into two tasks by the
value of the select.

The lane proofs compare two copies of ``dpd_lane`` that start in the same
state. They show by induction that every port agrees in every cycle. Each
proof step is one clk_dsp cycle, and the gated write clock is modelled as a
load enable of its registers. The gain RAMs are cut out. Both copies read
the same free words, and the proof requires the same read address and, at
every write, the same write address, data and mask. The link register is
modelled at the rising edges of the divided clock, and the pair it takes is
also compared after each of those clk_dsp edges, as the simulator gives it.

The write clock gate mutants change only when the write stage loads. The
RAM writes only after an edge at which the gate was open in both copies, so
the extra or missing loads are never written. The reset mutants leave stale
values in the first edges of a reset, which the pipeline and the pair
register clear before the reset ends. The phase twin may also stay out of
step with the divider after the reset, but only until the next SYSREF phase
is taken, and until then the lane takes no sample and every result is zero.
With a shorter reset the proofs fail with a counterexample on the link
word: the tap sum flags need at least 6 clk_dsp cycles and the phase twin
at least 5, against the minimum of 8.

The proofs leave the following gaps:

* The reset proofs cover the functional mode only. In shift mode the link
  register loads at every clk_scan edge, also in reset, and the
  specification defines no link output there.
* The lane proofs stand on the cut of the gain RAMs, and the blend proof on
  the fact that each gain depends only on the inputs of the two edges
  before it.
* The failing input of the write clock gate proof fails on the write check
  of the RAMs, which stands for the ports behind them. The failing inputs
  of the reset proofs fail first on a register inside the lane. A bounded
  run of the same proof that continues past the first failure also fails
  on the ports.

6 Budgets
=========

6.1 Timing
----------

Setup is closed at SS, 0.63 V, 100 C, with 5% OCV and 20 ps of
uncertainty, and hold at SS, TT and FF with 8 ps, in both modes. Every
SRAM input needs 50 ps of hold. SYSREF has 319 ps after its input delay,
so it is captured beside its pin.

The lane's port budgets count from the mean clock arrival at the lane's
registers. They are derived from the routed top by flat timing of both
levels, each with its own parasitics: at every lane input, the earliest
data arrival is read at the top's driver and the latest at the lane's
loads, each counted from the mean arrival at that lane's registers. The
budgets and the windows that they must contain are listed in the
following table.

===============================  ======  ================  ======================
Lane inputs                      Mode    Budget (ps)       Window measured (ps)
===============================  ======  ================  ======================
``sin_*``, ``scan_in*``          func    -70 to 400        21 to 386
``fch_*``, ``kctl_*``            func    -50 to 380        55 to 358
``sysref``                       func    -50 to 380        54 to 229
``rst_dsp_n``                    func    -50 to 420        76 to 346
``fch_*``, ``kctl_*``, others    shift   0 to 3200         33 to 351
``sin_t*``, ``scan_in*``         shift   -100 to 3200      9 to 3145 (falling)
===============================  ======  ================  ======================

The windows are those of the release 1.0 build, each at the worst corner
of its side. The synchronized reset gets a wider late
budget than the other spine inputs, because it fans out from one top
register to all eight lanes and the lane registers it once at its pin.

The flat timing check compares each window with its budget at every
corner, so a change of either level that moves a window outside its budget
fails there. The top's own port budgets count from the mean arrival at the
top's registers alone, as in the top's own timing, where each lane is a
view.

6.2 Hold buffers, Vt and drop
-----------------------------

Hold-fix buffers stay under 7% of the standard-cell area of each level,
and are reported by cause: crossing, macro pins and scan shift. Each
buffer is counted once, under the cause in its name. A repair pass
repairs the hold ends of one cause while the ends of every other cause
are left out of hold timing, and names each buffer that it adds after
that cause. Routed repair names each of its buffers after the cause of
the worst hold path through it, over both modes and all three corners. A
buffer that also serves paths of another cause therefore stays with the
cause that it was inserted for. Crossing covers paths between clocks (the
lane's clk_dsp to clk_link transfer and the asynchronous crossings), paths
from or to a port of the level, and, at the top, the lane boundary. Macro
pins covers paths that end at a gain RAM, kernel bank or schedule RAM pin.
Scan shift covers paths that only shift mode times. A path between two
registers of one clock inside one partition fits none of the three, so
its buffers are listed as within a domain and count in the total. SLVT cells
stay at or below 25% of the cells of each level. Static IR drop is at most
3% per rail, shared as 1% inside a lane and 2% in the top, with 1.5 mW per
gain RAM, 3.0 mW per kernel bank and 1.0 mW per schedule RAM. The SRAM
views are typical only, so every figure that rests on them is an
estimate.

7 Floorplan
===========

The outline is an L around the JESD204C link, which holds the northeast
quarter of the bounding box. Lanes 0 to 3 are stacked in the northwest
quadrant in orientation N (lane 0 north), and lanes 4 to 7 in the
southeast quadrant in orientation FN (lane 7 north). The sample-in and
scan pins of a lane are on its west edge and all others on its east edge,
which faces the spine. The corner quadrant holds the kernel store in two
rows of eight banks, the streamers and the update engine; each sequencer
sits in the spine beside its lane; the telemetry FIFO, ring node and
SYSREF capture sit at the north end of the west spine. Lanes route on M1
to M6 and the top on M1 to M7; M8 and M9 carry the top's grid. Channels
between lanes are at most 10 um. The lane is 64% utilized and the top's
own area 56%. The outline is derived from the first synthesis in the
floorplan section of the run records. In release 1.0 the lane holds 21,853
cells of 3,406 um2 at 64.5% (65.5% placed), and the top 29,808 cells of
its own at 53.7% of its own area (57.0% placed). The top's grid runs M7
straps at 2.7 um pitch over the lanes and 10.8 um elsewhere, and M8 and M9
straps of 1.6 um at 10.8 and 21.6 um. The lane's grid runs M5 straps at
2.16 um and M6 straps at 4.32 um.

8 Revisions
===========

The revisions of the design are listed in the following table.

========  ==========  ==============================================  ==================================
Revision  ID          Change                                          Layout
========  ==========  ==============================================  ==================================
1.0       0x44500001  first release                                   built by the flow from the RTL
1.1       0x44500002  TLM_SATURATED at 0x0006 (functional ECO 1)      routed top of 1.0 with the change
                                                                      added by script (section 9)
2.0       0x44500002  clock gates of RAMs and register groups         both levels built again by the flow
                      (section 11)                                    on the floorplans of 1.0
3.0       0x44500002  clk_dsp of 666.6 ps, 1.5 GS/s per lane, a       both levels built again by the flow,
                      refusal that crosses a launch and the sample    the top's sample inputs of lanes 4
                      ready after a disable (section 12)              to 7 on the south edge
========  ==========  ==============================================  ==================================

9 Functional ECO 1
==================

9.1 Method
----------

Revision 1.1 is built on the routed top of release 1.0, as make builds it
from the frozen RTL and scripts (``build/dpd_top/final.odb``). The RTL,
testbench, model, constraints and layout scripts of release 1.0 stay as
released. The changes to the RTL, the top testbench and the model are
kept as patches in ``eco/``, which ``make eco-src`` applies to a copy in
``build/eco1/src``. The copy stops at a hunk that does not apply exactly.

The patched RTL is synthesized as the release top is (``make
synth-eco1``), and that netlist serves only as the reference of the
ECO's equivalence. The layout takes no gate from it. A script adds the
gates of the change to the routed database, finds the released nets that
they join by query from the register names, and leaves every released
cell where it is. The stages of the script are listed in the following
table (``flow/dpd_top_eco1``).

=======  ========================================================================
Stage    Work
=======  ========================================================================
patch    checks the release's read-data slack, removes fill, adds the 130 cells
         of the function, legalizes them with every released cell locked,
         connects their clock and scan enable, and links the new flops into
         the scan chains
route    routes the nets of the change again, incrementally, with the nets that
         the router names on a pin-access stop
repair   repairs setup and hold on the nets of the change alone
final    fills the rows, traces the scan chains, and writes the final database,
         DEF, netlist and parasitics
=======  ========================================================================

``make layout-eco1`` builds the layout and its GDS, and ``make
handoff-eco1`` its views (section 9 of the integration notes).

9.2 Planned size
----------------

The planned cell count was derived from the gate list of the patch stage.
It was written into record R08 after the first trials and before the
release run, and is given in the following table.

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
Planned, total                         up to 230  against the goal of 400
=====================================  =========  ==========================================

The repair estimate allows a buffer for each new net of more than eight
loads, and a hold buffer for each of the 18 new links of the scan chains.
Each hold term of the counter is one OR gate over groups of four bits. A
ripple of 15 OR gates missed setup by 265.3 ps at SS in the first trial
(record R08).

9.3 Flag, read data and ID
--------------------------

The flag needs the carry into bit 13 of each field add. The patch stage
follows the complements of bit 12 of the field register and of the
report's value (``u_store.side_field_q[12]`` and
``u_update.value_i_q[12]`` for I, bit 26 and ``value_q_q[12]`` for Q)
through buffers and inverters to the one full adder that both reach, the
adder of bit 12. Its carry output gives the carry into bit 13, inverted
or not by the inversions on the way. A part overflows when its two
operands share a sign and that carry differs from it. The flag gates are
SLVT, because the flag follows the adder's carry late in the cycle, and
the other new gates are LVT. The flag flop stands at the centre of the
merged word's sign bits (bits 13 and 27 of each tap of ``word_q``), so
that it takes a clock leaf of the adder's other results.

In release 1.0 an access of 0x0006 loads zero into the read-data register
``rdata_q``. The count is therefore added at the D pins of
``rdata_q[15:0]``, through one gate at each, and the same gates change the
two low bits of the ID from 01 to 10. A gate there lengthens released
paths, so the patch stage first reads the release's setup slack at these
pins with the release's parasitics and stops below 40 ps. On the release
build of commit 174c4b9 it read 56.3 ps at SS (record R08).

9.4 Clock, scan enable and chains
---------------------------------

Each new flop takes its CLK and SE nets from the released flop of
``u_regs`` or ``u_update`` nearest to it, so the 18 new flops are loads on
existing leaves of the clk_dsp and scan enable trees. These nets are kept
from repair, and the trees keep their released cells.

The top's 16 chains must stay within one flop of each other. Release 1.0
has four chains of 484 flops and twelve of 483. Each of the 16 counter
flops goes on a chain of its own, at the link where it adds the least
wire between two clk_dsp flops, never beside a lockup latch. The two flag
flops then go on two of the twelve shorter chains, again where they add
the least wire. The chains then hold 485 flops on six chains and 484 on
ten. A flag flop on one of the four longer chains would make a chain of
486 beside chains of 484. The final stage traces the chains again in the
release's report format, and the floorplan check of the ECO's final DEF
(``make check-eco``) judges their lengths.

9.5 Placement, routing and repair
---------------------------------

Each new cell starts at the mean of the pins that it connects to, and is
legalized into free sites at most 20 um away while every released cell is
locked. Fill is removed in the patch stage and placed again in the final
stage.

The nets of the change are every net on a new cell and every released
net that lost a pin. Only these are routed again, by incremental global
and detailed routing. The router can stop on a pin that it finds no
access to, on a net that the change did not touch. The route stage then
removes the wires of each net that the router names and repeats the
round, at most three times, and records every net that it routed again
(``reports/route.nets``). Any other stop, and any violation left after a
complete run, fails the stage.

Repair works on the extracted wires of the routed change. It may change
only the new cells and the nets that the route stage routed. Every other
net and every released cell is kept from repair and locked in place, so
no released cell is resized or moved. Hold is mended with the release's
delay cells, and each hold buffer is named after the cause of the worst
hold path through it (section 6.2), with the prefix ``eco1_``. The nets
that repair changed are then routed again in the same way.

9.6 Sign-off
------------

Revision 1.1 is judged by the sign-off configuration ``dpd_top_eco1``,
which includes the top's locked limits and timing settings. Its design
description points at the patched copy, so the bench, model and
specification are those of revision 1.1, while the constraints and flow
settings stay those of release 1.0. The reference of its equivalence is
the resynthesized patched RTL. ``make signoff`` rebuilds release 1.0
and then the ECO, runs the sign-off command on ``dpd_lane``, ``dpd_top``
and ``dpd_top_eco1``, and ends with the project's own checks of both
(``make check`` and ``make check-eco``).

The [frozen] table compares the ECO's final layout with the release's
final DEF, as the same run builds it. What it keeps is listed in the
following table.

===============  ==========================================================
Kept             Meaning
===============  ==========================================================
``outline``      die and core
``pins``         pin shapes
``pin_order``    edge and order of the pins
``ports``        the ports of the top
``clock_tree``   cells, places and sinks of the clock trees
``placement``    no released cell moved or removed
===============  ==========================================================

The clock-tree rule counts an added flop as a change, and the 18 new
flops are therefore listed as exceptions. The patterns and their reasons
are listed in the following table.

================================  =====  ============================================================
Except                            Flops  Reason
================================  =====  ============================================================
``u_update.saturated_q*``         1      flag flop of the update engine, on a clk_dsp leaf of the
                                         merged word
``u_regs.saturated_q*``           1      carried flag of the register block, on a clk_dsp leaf of
                                         the register block
``u_regs.saturated_count_q*``     16     counter of TLM_SATURATED, on clk_dsp leaves of the register
                                         block
================================  =====  ============================================================

The goals of the ECO are listed in the following table. The frozen
check also reports the cells removed and resized and the nets rerouted.

===============  ========  ==================================================
Goal             Bound     Reason
===============  ========  ==================================================
``cells_added``  400       the function and its repair, with room beyond the
                           planned 230
``cells_moved``  0         release 1.0 stays in place
===============  ========  ==================================================

9.7 Figures
-----------

The figures of revision 1.1 come from run 39, the sign-off of
``dpd_top_eco1`` in ``make signoff`` from a clean checkout of commit
de0fcad, and from the project's own checks of the same build
(marked own). They are listed in the following table beside those of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Figure
     - Bound
     - Release 1.0
     - Revision 1.1
   * - Cells added
     - at most 400
     - .
     - 182 (130 function, 51 setup and 1 hold buffers)
   * - Cells moved, removed
     - 0, reported
     - .
     - 0, 0
   * - Nets rerouted
     - reported
     - .
     - 789
   * - Top setup at SS
     - at least 0
     - +21.9 ps
     - +20.4 ps
   * - Top hold, SS/TT/FF
     - at least 0
     - +4.0 ps
     - +8.8 / +7.1 / +4.0 ps
   * - Top scan chains (own)
     - within 1 flop
     - 483 to 484
     - 484 to 485 flops

10 Power
========

10.1 Workloads
--------------

Power is given at TT from the workload run of each level, without cell
delays, so glitch power is not included (record R09). Both runs clock
clk_dsp at 1.41 GHz. The lane run carries a sample in 98.7% of its
slots, writes the gain RAMs in 38% of its cycles and blends 32 times in
5,390 slots. The top run adds clk_tlm at 390.625 MHz and clk_ring and
clk_scan at 100 MHz, drives the lanes' sample ports in 14% of its
cycles and accesses each kernel bank in 3.3% of them. The top counts each
lane at the power of the lane run. The RAM views are typical only and
charge a fixed energy on every clock edge, whether the RAM is accessed or
not, so every figure that contains RAM power is an estimate (marked E).

10.2 Figures
------------

The power of revision 1.1 is listed in the following table, in mW.

===============================  ==========  ========================
Part                             dpd_lane    dpd_top without lanes
===============================  ==========  ========================
Total                            57.56 E     183.39 E
RAM models                       36.91 E     150.35 E
RAM clock pins, in the above     30.34 E     91.03 E
Tap multipliers                  11.46       .
Fetch streamers                  .           12.99
Clock tree                       2.39        8.33
Register clock pins              4.79        12.43
Leakage of the standard cells    0.055       0.267
===============================  ==========  ========================

With its eight lanes the top draws 643.87 mW (E), of which 445.6 mW are
RAM models. The workload of revision 1.1 was later changed to write each
field before it adds to it, and gives 643.85 mW (record R10). More than half of the lane's 20.65 mW in standard cells goes
to the tap multipliers, whose operands change in every occupied slot. In
the top's workload 95% of its registers change in under a tenth of the
cycles and none is gated, so clock takes 20.76 mW of the top's 33.04 mW
in standard cells.

10.3 Revision 2.0
-----------------

The power of revision 2.0 (section 11) is listed in the following table
beside that of revision 1.1, in mW, from the sign-off runs of both
levels (runs 63 and 75 of record R11; release 1.0's lane and top from
runs 59 and 60). The goals of revision 2.0 are at most 49.0 mW for the
lane, 21.0 mW for its standard cells, 500 mW for the top with its lanes
and 26.0 mW for the top's own standard cells.

===================================  ==========  ==========  =============  =============
Part                                 Lane 1.1    Lane 2.0    Top 1.1        Top 2.0
===================================  ==========  ==========  =============  =============
Total, lanes included at the top     57.56 E     47.85 E     643.85 E       465.02 E
Lanes                                .           .           460.48 E       382.83 E
RAM models                           36.91 E     27.50 E     150.35 E       61.36 E
Standard cells                       20.66       20.36       33.04          20.83
Clock tree cells                     2.39        2.25        8.32           3.90
Clock gates                          0.003       0.052       .              0.435
Register clock pins                  4.79        4.55        12.40          3.78
RAM clock pins, in the RAM models    30.34 E     20.94 E     91.03 E        2.05 E
===================================  ==========  ==========  =============  =============

The lane saves the write clock of its gain RAMs, which now runs in the
38% of cycles that write, and its standard cells change little, since the
tap multipliers stay busy in every occupied slot. The top saves the clock
of RAMs that its workload accesses in 0.3% to 3.2% of the cycles, and of
register groups whose gates open in 0.4% to 8.6% of them, and its own
tree shrinks because copies of the gates stand in for leaf buffers.
Leakage is unchanged. The top's column of revision 1.1 lists release
1.0's clock parts, which revision 1.1 changes by under 0.02 mW.

11 Revision 2.0
===============

11.1 Clock gates
----------------

Revision 2.0 lowers power by clock gating and changes no function: every
port behaves cycle for cycle as in revision 1.1, and the register map and
the ID 0x44500002 stay. Its sources are revision 1.1's patched copy with
one further RTL patch (``rev2/rtl.patch``), from which ``make rev2-src``
builds them. Every gate is an instance of ``dpd_clock_gate``, the kit's
integrated clock gate, whose test enable is ``scan_mode``, so every gated
clock runs in scan shift as in release 1.0. Each enable is a register
output or a few gates after one. A gate whose sinks hold a register with a
reset value, or whose enable depends on its sinks, also opens while the
synchronized reset of its domain is asserted, because those registers
reset synchronously. Each gated register keeps its own load condition, so
an enable that is high in more cycles changes only power.

The gates of each lane are listed in the following table. All are clocked
by clk_dsp, and the test enable of each is ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 34 30 28 8

   * - Gate
     - Enable
     - Sinks
     - Count
   * - ``g_tap[t].u_gain_ram.u_write_clock_gate``
     - ``write_enable_q`` of the kernel switch, which also drives ``wen_in``
     - write clock ``wclk`` of the tap's gain RAM
     - 4
   * - ``g_tap[t].u_blend.u_weight_clock_gate``
     - ``weight_change_q``, or ``reset_n_q`` low
     - blend weights ``weight_a_q``, ``weight_b_q``, ``use_a_q``, ``use_b_q`` (14 registers)
     - 4
   * - ``u_link_output.u_first_clock_gate``
     - ``phase`` low
     - first sample ``first_q`` (32)
     - 1
   * - ``u_link_output.u_pair_clock_gate``
     - ``phase``, or ``reset_n`` low
     - sample pair ``pair_q`` (64)
     - 1
   * - ``u_write_clock_gate`` (release 1.0)
     - ``fch_valid_q``
     - fetch write stage ``write_address_q``, ``write_gain_q`` (118)
     - 1

``weight_change_q`` is set when the last stage of the weight delay line
takes a new weight or live half, so the blend weights load one cycle after
that, as they did in every cycle before. The read clock ``rclk`` of each
gain RAM stays free running, since the lane reads in every occupied slot.

The gates of the top are listed in the following table. All are clocked by
clk_dsp except the telemetry FIFO's, and the test enable of each is
``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 34 30 28 8

   * - Gate
     - Enable
     - Sinks
     - Count
   * - ``u_store.u_bank<b>.u_bank_clock_gate``
     - ``bank_enable_q[b]``, which drives ``ce_in``
     - ``clk`` of kernel bank b
     - 16
   * - ``u_seq<n>.u_schedule.u_schedule_clock_gate``
     - ``ram_enable_q``, which drives ``ce_in``
     - ``clk`` of the sequencer's schedule RAM
     - 8
   * - ``u_store.g_bank_output[b].u_bank_output_clock_gate``
     - ``bank_read_q[b]``
     - bank output register ``bank_data_q`` (112)
     - 16
   * - ``u_streamer<n>.u_fetch_clock_gate``
     - ``tag_valid_d3``
     - ``fetch_entry_q``, ``fetch_data_q`` (118)
     - 8
   * - ``u_fetch_reg<n>.u_fetch_clock_gate``
     - ``in_valid``
     - fetch register at the lane's end (118)
     - 8
   * - ``u_seq<n>.u_data_clock_gate``
     - ``schedule_request``, ``read_stream_q`` or ``read_ring_q``
     - ring, entry and schedule read data (99)
     - 8
   * - ``u_tlm_fifo.g_storage[i].u_storage_clock_gate`` (clk_tlm)
     - write of slot i: ``tlm_tvalid``, FIFO not full and write address i
     - report storage ``report_q`` (43)
     - 16
   * - ``u_regs.u_report_count_clock_gate``
     - synchronized clk_dsp reset, ``access_q`` or ``applied_q``
     - ``tlm_count_q``, ``saturated_count_q`` (48)
     - 1
   * - ``u_regs.u_lane_count_clock_gate``
     - synchronized clk_dsp reset, ``access_q``, or an accepted or refused tag of any lane
     - accepted, refused and last-refused counters (280)
     - 1
   * - ``u_update.u_word_clock_gate``
     - MERGE with the store's data valid
     - ``word_q``, ``saturated_q`` (113)
     - 1

The kernel banks and the schedule RAMs hold their outputs while ``ce_in``
is low, so a missing edge equals an idle cycle. The sequencers'
``fetch_set_q`` and kernel control registers, the bank address registers
and the streamers' tag delay line stay free running: their load
conditions are deep decode logic, or they load in every cycle.

11.2 Layout
-----------

Both levels are laid out again from synthesis on the floorplans of release
1.0. The lane keeps its outline of 134.784 by 49.950 um, although the
cells would size it 1.7 um wider at 64% utilization, and takes the shape
of every pin from release 1.0's abstract, so the top places and routes to
it as before (``make rev2-pins`` compares the two abstracts). The top
keeps its L-shaped outline.

The tree is built through the gates. In the lane, the tree builder takes
each register gate as a sink and balances the time behind it, and each
gain RAM's write gate stands at the RAM's ``wclk`` pin as an ICGx5 and
hangs on a copy of the nearest leaf buffer, as the RAM's ``rclk`` does. At
the top, groups of over 100 registers lie up to 260 um apart, so that one
gate with a tree behind it was 60 to 140 ps later than the free leaves.
The flow therefore copies each register gate once for every cluster of at
most 40 of its registers within 40 um, each copy with the gate's enable
and test enable and standing at its cluster, so that each copy takes the
place of a leaf buffer. Each RAM's gate is an ICGx5 beside the RAM's clock
pin, and hangs on the tree buffer within 150 um whose arrival, with the
gate's delay of about 42 ps at SS, comes closest to the mean arrival of
the registers. Every gated net and every copy's net is fixed before
repair, since shift mode sees no edge through a gate whose test pin is
held high.

11.3 Tests and proofs
---------------------

The benches of revision 1.1 are unchanged and pass on revision 2.0, at RTL
and on the netlists of both levels. The four-state runs of ``make
rev2-gates`` bind monitors into both levels, outside the sign-off bench.
After each domain's reset they fail a run on an unknown enable or gated
clock, on a reset register behind a gate that misses its reset, on a
register behind a gate that differs from an ungated copy, and on an edge
through a gate in a cycle where none of its sinks loads. The last check
answers an enable stuck at 1, which changes no port. ``make
rev2-gates-scripts`` sees the runs fail on a gate without its reset term,
on an enable stuck at 1 and on one stuck at 0, and ``make
rev2-gates-mutants`` on each gate-enable mutant of the sign-off draws that
the command replaced, set aside or left alive. ECO 1's overlap monitor
runs unchanged on revision 2.0 (``make rev2-overlaps``).

The mutant draws of revision 2.0 left survivors that change no port in
functional mode, and each is answered by a proof (``make
formal-lane-rev2`` and ``formal-top-rev2``), as in section 5.5. One is new:
the hold path of the lane's pair register, which its gate never uses while
``scan_mode`` is low. The sign-off command proves from a start of zeros,
so it takes a blend weight gate that loses its reset term as equivalent,
and only the four-state run catches that fault. Every gate-enable mutant
of the draws of seeds 1 to 3 is listed with its verdict in record R11,
section 5.

12 Revision 3.0
===============

12.1 Clocks and rate
--------------------

Revision 3.0 is the 1.5 GHz grade of revision 2.0. Its ports, register
map, ID 0x44500002, memories, outlines and lane pins are those of revision
2.0, its function and port timing in cycles differ only by the two mends
of section 12.2, and the link latency stays 15 clk_dsp cycles in every
lane. Its clocks are listed in the following table.

==============================  ==================  ==================
Clock                           Revision 2.0        Revision 3.0
==============================  ==================  ==================
clk_dsp                         709.2 ps            666.6 ps
clk_link and ``soutL_clk``      1418.4 ps           1333.2 ps
clk_tlm, clk_ring, clk_scan     2560 ps, 10 ns,     unchanged
                                10 ns
==============================  ==================  ==================

The port delays of the requirements (sample in 250 ps, sample out 700 ps,
SYSREF 390 ps, telemetry 1.28 ns, ring 4 ns, scan 3 ns) are the partners'
own delays and stay as they are, so SYSREF keeps 276.6 ps and sample out
633.2 ps of their periods. The grade's constraints are files of their own
(``constraints/dpd_lane_rev3.*.sdc``, ``constraints/dpd_top_rev3.*.sdc``),
and those of the earlier revisions are unchanged.

12.2 Timing plan and RTL
------------------------

Revision 2.0's netlists were first laid out at 666.6 ps through the clock
tree, with scan, gates, derates and uncertainty in (``make rev3-probe``).
On the lane the worst paths after repair were the complex multipliers'
partial products and the blend (+24.9 ps and up). On the top they were
the sample outputs of the lanes in the east, at -37.7 ps, which the lane's
sample output hold buffers caused, and the store's read crossbar followed
at +34.5 ps. No path needed logic moved between register stages. The
patch of revision 3.0 (``rev3/rtl.patch``) sets the clock period and the
constraints in the design descriptions, and changes the lane's kernel
control in two places.

A refusal reaches the sequencer two cycles after the lane refuses, and a
launch reaches the kernel switch two cycles after the sequencer makes it.
A refusal that the sequencer sees one to three cycles after a launch was
therefore made before that launch reached the lane. The kernel switch
keeps the spoil of a refusal through any load in the three cycles after
it (``refused_age_q``), so that fetch fills the idle half but leaves
``kst_ready`` clear. The sequencer sets its last entry fetched back to the
one before the launch (``launch_age_q``, ``fetched_before_q``), and its
search starts from there once the fetch has ended and the lane reports its
idle half free.

The lane's ``sin_tready`` register takes ``kctl_enable`` from the port as
well as from the boundary register, so it falls at the edge after the one
that first samples ``kctl_enable`` low, and at most one slot is accepted
after the fall. The port's path to that register lies inside the
``kctl_*`` window.

12.3 Clock arrivals and lane windows
------------------------------------

The lane's input windows count from the mean clk_dsp edge of each lane's
registers, and the top's data reach the lane pins a fixed time after its
own registers' edge, so the windows hold only while the top's registers
keep their place against the lanes. The top's clk_dsp arrivals are
therefore designed rather than left to the tree builder. The port's tree
serves only the eight lane clock pins, whose arrivals the floorplan fixes.
The root multiplexer of the top's registers hangs on a twin of the tree
buffer two levels above the lane tap nearest to it, and a chain of delay
buffers (BUFx12f) between the twin and the multiplexer puts the top
registers' mean arrival a set offset after the mean arrival at the lane
clock pins. The RAM gates and the bank output gates then take tree
buffers whose arrival plus their own delay comes nearest that mean, as
section 12.4 describes. The targets are given in the following table, at
SS and midway between early and late.

=========================================  =================  ==================
Arrival                                    Target             Tolerance
=========================================  =================  ==================
top registers after the lane clock pins,   152.0 ps           4 ps for each
placement estimate (clock stage)                              delay buffer step,
                                                              8 ps in all
top registers after the lane clock pins,   160 ps             6 ps
routed
top registers' mean, routed                .                  5 ps between
                                                              layouts
each lane clock pin, routed                .                  4 ps between
                                                              layouts
=========================================  =================  ==================

Routing reads the clock nets later than the placement estimate, so the
routed offset lies above the target. On two layouts whose netlists came
from different syntheses (record R13, section 3.3) the routed offsets
were 162.4 and 156.9 ps, the top registers' mean moved by 3.7 ps and no
lane clock pin by more than 3.5 ps. Before the delay chain, the mean moved
by 20 to 40 ps from one layout to the next. The layout with the south
sample inputs (record R14) reads 155.3 ps.

Each window is derived from these arrivals on the final layouts by flat
timing of both levels (``make check-rev3``), with 20 ps or more between
each edge and the arrivals. A window was widened only where the lane's
own input paths keep 20 ps or more of slack with it (``kctl_*`` kept
85.9 ps at 360 ps), and the hold edges lie under the earliest arrivals.
The windows and the arrivals of the final layouts are listed in the
following table.

=====================  ==================  ==================  ==============  ==============
Lane inputs            Earliest (FF)       Latest (SS)         Window          Margins
=====================  ==================  ==================  ==============  ==============
``sin_*``              6.7 ps              379.1 ps            -15 to 430 ps   21.7, 50.9 ps
``scan_in*``           9.1 ps              380.4 ps            -15 to 430 ps   24.1, 49.6 ps
``fch_*``              39.7 ps             299.1 ps            10 to 360 ps    29.7, 60.9 ps
``kctl_*``             39.7 ps             334.6 ps            10 to 420 ps    29.7, 85.4 ps
``sysref``             46.1 ps             214.5 ps            10 to 360 ps    36.1, 145.5 ps
``rst_dsp_n``          101.0 ps            405.0 ps            50 to 480 ps    51.0, 75.0 ps
=====================  ==================  ==================  ==============  ==============

In scan shift the tester drives the sample and chain inputs from the
falling clk_scan edge, and the lane's 3.2 ns shift window gives the top
0.2 ns beyond the tester's 3 ns for its wires, its buffers and the
difference between its reference edge and the lane's mean edge. Near
lane 0 that difference is about 90 ps at SS, and on a short port path
there the hold buffers that functional mode asks for take most of the
rest. The top's routed stage therefore gives each tester input that ends
within 60 ps of the late edge at SS, as its session reads it through the
lane's view, the low-threshold flavor of the buffers before it, unless
that brings its earliest functional arrival at FF within 20 ps of its
window. The flavors share one outline and pin shapes, so no route
changes. On the final layout flat timing at SS puts the chain and sample
inputs 21.9 and 23.0 ps inside the late edge, and the lane's own shift
paths from them keep 1.55 ns.

The capture of the samples closes at SS as follows. The setup edge of
the window is 430 ps after the mean edge. The longest lane path is
``sin_tvalid``, which clears every sample flop of an empty slot: the
input buffer, the valid gate and its buffer, two gates and two small
delay cells that the hold edge of the window asks for in functional mode,
161.4 ps in all.
The capture flop's setup takes 22.4 ps and the uncertainty 20 ps, and the
flop is clocked 25.4 ps before the lane's mean edge, within the sign-off
command's 30 ps of port-register spread. Together that is 659.2 ps of the
666.6 ps period, so the capture keeps 7.4 ps on paper, and the routed
lane of sign-off run 116 keeps 5.4 ps.

The top's flow holds the windows. The lane's timing view holds the lane
only to its real input paths, which are shorter than its windows, so the
top's repair and power recovery could let a lane input settle past its
window (on the layout of sign-off run 99 the power recovery had put the
``kctl_rearm`` inputs at up to 380.3 ps, past the 360 ps window of the
time). Once the tree stands, every stage therefore bounds each windowed
lane input by a path delay of its own in the flow's session: the
required time at SS is the window's late edge less 45 ps, and at FF the
early edge plus 20 ps, from each lane's clock pin arrival plus the lane's
mean insertion (``insertion.txt`` of the lane's layout). The late margin
is the wider, because the view leaves out the lane's own wire from the
pin to its loads: on run 99's layout flat timing read the latest inputs
17 to 23 ps later than the top's session, and the earliest 4 to 7 ps
later. Sign-off reads the committed constraints without these bounds.
After the tree the clock stage reports every windowed lane input against
its window and stops on a late edge crossed, and after the routed repair
the eco stage stops on either edge (``reports/clock.windows``,
``reports/eco.windows``).

The sample outputs count from the forwarded clock at ``sout_clk``. The
lane delivers them 50 ps earlier than in release 1.0 (800 ps of the
1333.2 ps link period less the requirements' 700 ps leaves the top 100 ps
for its wires), and their hold edge is the forwarded edge itself, because
the top repairs hold on its own routes. The 50 ps of hold that release 1.0
kept there cost each output three hold buffers, about 140 ps at SS, and
put the top's sample outputs of lanes 4 and 5 37.7 ps late. The lane's
other outputs keep their windows of 410 ps (``sin_tready``) and 350 ps
(``kst_*``) at SS, with hold at the edge.

12.4 Layout
-----------

Both levels are laid out again from synthesis at 666.6 ps on the
floorplans of release 1.0, and the lane keeps every pin of release 1.0's
abstract (``make rev3-pins``). The flows of the grade differ from revision
2.0's as follows.

* The sample inputs of lanes 4 to 7 enter on the south edge of the
  south-east arm, on M5, in one slice of 12.96 um per lane that ends 1 um
  from the east corner, lane 7's nearest the corner. Their wires climb to
  M7 over lane 4, since the lanes block M1 to M6, and each input passes
  one BUFx12f repeater that the floorplan fixes in the channel above lane
  4 and keeps from repair. The lanes' pins are then reached along the east
  strip. Left to repair, the inputs of lanes 6 and 7 took two to five
  buffers each in both channels and reached their lanes up to 34 ps past
  the window. The chain pins of these lanes stay on the east edge.

* The top's registers take their clock two tree levels above the lane
  tap nearest the root multiplexer, through the delay chain of section
  12.3. On the tap itself, as in revision 2.0, the gated branches put
  them about 50 ps after the lanes' registers, and one level above it
  their arrival moved by 20 to 40 ps from one tree build to the next.
* The test enables of every clock gate and gate copy come from
  ``scan_mode`` through a tree of their own, built once the copies stand:
  a BUFx4 leaf drives at most 8 test enables within 60 um (x and y
  summed), the root stands at the port, and a repeater breaks every tree
  wire longer than 80 um. The copies had joined their gate's test enable
  net after placement, and one BUFx2 drove ten pins across the store
  (0.55 ns at SS, limit 0.32 ns). On the final layout the worst gate
  test enable reads 134.8 ps at SS with both test inputs free, 185 ps
  inside the limit, and the worst input inside the tree 289.8 ps.
* The clock stage's electrical repair runs with ``scan_mode`` and
  ``scan_en`` free, so that nets that case analysis holds constant in both
  modes are repaired like any other. After the tree and after the routed
  repair the flow reports the worst slew and capacitance over every net
  with both inputs free (``reports/clock.electrical``,
  ``reports/eco.electrical``), and stops on any pin over its limit. No
  cell view or constraint limits fanout.
* The bank output gates and their copies, whose registers were the top's
  latest, take a tree buffer as the RAM gates do: the buffer within
  150 um whose arrival plus 45 ps comes nearest the registers' mean, each
  um counting as 0.2 ps against it.
* Repair on global routes buys SLVT cells against estimates that read the
  clock nets 40 to 50 ps later than extraction. Once the routed repair is
  done, each SLVT cell whose output has more setup slack than a round's
  threshold goes to LVT, whose cells have the same footprint and pins, and
  the swapped cells of any path left under the margin go back.
* The lane's clock tree takes leaves of up to 64 registers. The default
  took 90 buffers where revision 2.0 had 61.

12.5 Tests
----------

The benches of revision 2.0 are unchanged and run at 666.6 ps, with the
gate monitors, the proofs and ECO 1's overlap monitor (``make rev3-gates``,
``formal-lane-rev3``, ``formal-top-rev3``). At 666.6 ps the top bench's
ring reads fall 120.01 clk_dsp cycles apart, a whole number of the update
engine's six-cycle report loop, so the ring and update runs never reach
the two overlaps that ECO 1's monitor counts (``rev3-overlaps``). The
bench is locked, so this stands as a listed miss, and ``make
rev3-overlaps-miss`` fails if either run changes. The mutant draws of
seeds 1 to 3 catch at least as many mutants as revision 2.0's at both
levels, with the same survivors and the same proofs, as record R12 lists.

A testbench of the project's own (``tests/cases/rev3_overlaps_tb.sv``)
reaches both overlaps at 666.6 ps, with the top bench's agents and ECO
1's monitor. Its ring reads stand 9 clk_ring cycles apart, three cycles
of the update loop, and each of six rounds starts its reports one clk_tlm
cycle later after the same clk_ring edge, so the reads cover the whole
loop. On the RTL and on the synthesized netlists of both levels the
monitor counts 20 clears of TLM_SATURATED in the cycle of an event and 20
ring reads of the store in the engine's data cycle, and 153 checks
against the register mirror and the count of clamped reports pass (``make
rev3-overlaps-own``). The netlist run starts every cell from a fixed
pseudo-random state, because the reset handshakes of the clock crossings
have no reset of their own. With the overlap handling broken in a copy of
the RTL the test fails on the clear sums and the store counts alone
(``make rev3-overlaps-own-scripts``).

A second testbench of the project's own (``tb/dpd_top_events_tb.sv``,
``make rev3-events``) holds the mends of section 12.2 at the top's
ports. Its runs send a stray tag 3 to 8 cycles after an accepted one, a
second refusal 5 to 9 cycles after a first and a stray 4 to 8 cycles after
a blend is done, and disable lanes 4 to 7 with a sample on every edge,
once with a tag in the last slot accepted. Each run checks the counts and
status over the ring and every accepted slot against the reference model.
``make rev3-events-scripts`` runs them on a copy with the mends taken
back, where the ten runs that cross a launch or disable a lane must fail
with their listed errors, and ``make rev3-events-mutant`` on the lane
draw's survivor with the refusal age stuck at 0.
