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

Every flop is scanned except the reset synchronizers, the synchronizer
stages of the crossings and the clock dividers. There are 8 chains per
lane and 16 in the top, balanced in length. Chains cross domains inside a
partition, and a lockup latch (``DLLx1``) separates each change of domain.
Datapath registers have no reset and control registers a synchronous one,
because the kit has no scan flop with an asynchronous reset. Clock gates
(``ICGx1``) and synchronizers are used only through their wrappers.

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
