======================================
Muskrat-TF port and register interface
======================================

Muskrat-TF receives 8-layer tracks and clustered hits of one detector tower,
and sends refitted 12-layer tracks with duplicates removed. This document
gives every port, word layout, register and ordering rule that is visible
outside the block. It is the reference for the testbench and the reference
model. Arithmetic is exact integer arithmetic, and ``>>>`` is an arithmetic
(floor) right shift.

1. Ports
========

1.1 Port list
-------------

All ports are listed below by interface. Every data port is sampled and
driven on the rising edge of its clock.

==================== ====== ======== ===== ====================================
Port                 Dir    Width    Clock Use
==================== ====== ======== ===== ====================================
``clk``              in     1        --    core clock, 962 MHz
``rst_n``            in     1        clk   core reset, active low
``trk_in_tdata``     in     256      clk   input track word
``trk_in_tuser``     in     1        clk   empty event beat
``trk_in_tlast``     in     1        clk   last beat of an event
``trk_in_tvalid``    in     1        clk   AXI4-Stream valid
``trk_in_tready``    out    1        clk   AXI4-Stream ready
``hit_tdata``        in     64       clk   four 16-bit hits
``hit_tkeep``        in     8        clk   byte keep
``hit_tdest``        in     2        clk   layer (0 pixel, 1 to 3 strip)
``hit_tuser``        in     11       clk   slot, empty event, event tag
``hit_tlast``        in     1        clk   last beat of an event
``hit_tvalid``       in     1        clk   AXI4-Stream valid
``hit_tready``       out    1        clk   AXI4-Stream ready
``trk_out_tdata``    out    192      clk   output track word
``trk_out_tuser``    out    1        clk   empty event beat
``trk_out_tlast``    out    1        clk   last beat of an event
``trk_out_tvalid``   out    1        clk   AXI4-Stream valid
``trk_out_tready``   in     1        clk   AXI4-Stream ready
``pclk``             in     1        --    APB clock, 100 MHz
``presetn``          in     1        pclk  APB reset, active low
``apb_psel``         in     1        pclk  APB3 select
``apb_penable``      in     1        pclk  APB3 enable
``apb_pwrite``       in     1        pclk  APB3 write
``apb_paddr``        in     12       pclk  byte address
``apb_pwdata``       in     32       pclk  write data
``apb_prdata``       out    32       pclk  read data
``apb_pready``       out    1        pclk  APB3 ready
``apb_pslverr``      out    1        pclk  APB3 error
``scan_en``          in     1        --    scan shift enable
``scan_in``          in     17       --    chain inputs (16 on clk, bit 16 on pclk)
``scan_out``         out    17       --    chain outputs
==================== ====== ======== ===== ====================================

The streams follow AXI4-Stream. A beat is transferred on a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. The block never
makes ``trk_out_tvalid`` depend on ``trk_out_tready``, and holds the output
beat stable while it waits.

1.2 Input track word
--------------------

One beat of ``trk_in_tdata`` carries one track. Its fields are given below.

====== =============== ====================================
Field  Bits            Meaning
====== =============== ====================================
sector 6:0             sector, 0 to 119
x[i]   18+12i:7+12i    for i = 0 to 10, unsigned coordinate
id[j]  152+14j:139+14j for j = 0 to 7, first-stage hit ID
tag    255:251         event tag
====== =============== ====================================

So ``x[0]`` is bits 18:7, ``x[10]`` is bits 138:127, ``id[0]`` is bits
152:139 and ``id[7]`` is bits 250:237. ``trk_in_tlast`` marks the last track
of an event. An event with no tracks is one beat with ``trk_in_tuser[0]`` and
``trk_in_tlast`` set, whose tag field is used and whose other bits are
ignored. A beat with ``trk_in_tuser[0]`` set is always taken as the end of
its event.

1.3 Hit beat
------------

A hit beat carries up to four hits of one layer and one module slot.
``hit_tdata[16k+15:16k]`` is hit ``k``, and hit ``k`` is present when
``hit_tkeep[2k]`` is set. The present hits must be hits 0 to n-1, so the
only legal ``hit_tkeep`` values are 0x03, 0x0F, 0x3F and 0xFF. A hit word has
the layout below.

====== ======================================================================
Bits   Meaning
====== ======================================================================
11:0   coordinate within the module, the sort key (phi on the pixel layer)
14:12  eta row within the module (pixel layer), cluster width (strip layers)
15     split-cluster marker, ignored by the base revision (section 6)
====== ======================================================================

The sideband of a hit beat is given below.

=================== ============================================
Signal              Meaning
=================== ============================================
``hit_tdest``       layer: 0 pixel, 1 to 3 strip layers 1 to 3
``hit_tuser[4:0]``  module slot, 0 to 31
``hit_tuser[5]``    empty event: no hits, ``hit_tlast`` also set
``hit_tuser[10:6]`` event tag
``hit_tlast``       last beat of the event's hits
=================== ============================================

A slot holds up to 16 hits in coordinate order and is sent as one to four
consecutive beats of its layer, of which only the last may be partial.
Beats of different layers may be interleaved in any way. A slot that is
not sent is empty.

1.4 Output track word
---------------------

One beat of ``trk_out_tdata`` carries one result. Its fields are given
below, and bits 191:169 are zero.

================ ============= =====================================================
Field            Bits          Meaning
================ ============= =====================================================
p[0] to p[4]     18k+17:18k    helix parameters, signed
chi2             107:90        chi-square, unsigned
sector           114:108       sector of the input track
tag              119:115       event tag
index            127:120       index of the track within its input event, from 0
hit[0] to hit[3] 136+9l:128+9l extra-layer hit ID of layer l, 0 if missing
missing          167:164       missing-layer mask, bit l for layer l
parity           168           a fit constant read for this track had a parity error
================ ============= =====================================================

An extra-layer hit ID is the slot in bits 8:4, the word within the slot in
bits 3:2 and the hit within the word in bits 1:0. ``trk_out_tlast`` marks the
last result of an event. An event with no results leaves as one beat with
``trk_out_tuser[0]`` and ``trk_out_tlast`` set, whose tag field is set and
whose other bits are zero.

2. Processing
=============

2.1 Extrapolation
-----------------

Lane ``l`` (0 to 4) predicts one coordinate from the sector's extrapolation
constants ``e[l][t]`` (13 bits signed, ``t`` = 0 to 11)::

    a[l] = sum(e[l][i] * x[i] for i in 0..10) + e[l][11] * 2048
    g[l] = a[l] >>> 8

Lane 0 gives pixel phi, lane 1 pixel eta and lanes 2 to 4 strip layers 1 to
3. The pixel layer is found when ``0 <= g[0] < 16384`` and ``0 <= g[1] <
32768``. Its slot is ``4 * (g[1] >> 12) + (g[0] >> 12)``, its prediction
``g[0] & 4095`` and its eta prediction ``g[1] & 4095``. A strip layer ``l``
is found when ``0 <= g[l+1] < 131072``, with slot ``g[l+1] >> 12`` and
prediction ``g[l+1] & 4095``. A layer that is not found is missing.

2.2 Hit search
--------------

For a layer that is not already missing, let ``n`` be the number of hits
loaded in its predicted slot of the current event. If ``n`` is zero, the
layer is missing. Otherwise words ``w`` = 0, 1 and so on are read in turn.
Each word read holds ``min(4, n - 4w)`` hits. After each word the search
stops if the word's last hit has a coordinate at or above the prediction,
or if the word is the slot's last word. Hit bit 15 plays no part here, and
in the base revision it plays no part in the choice below either.

The nearest hit is chosen over every hit of every word read, by the
distance ``|c - p|`` of its coordinate ``c`` from the prediction ``p``. Of
two hits equally far, the one with the lower coordinate wins, and of two
hits with the same coordinate the one read first wins. The layer is missing
if the nearest distance exceeds ``WINDOW`` of that layer (``WINDOW0`` for
the pixel phi distance). For a found layer the hit ID is formed from the
slot, the word and the position of the nearest hit.

2.3 Residuals and fit
---------------------

If all four layers are found, the five residuals (13 bits signed) are::

    r[0] = c_pixel - p_pixel
    r[1] = (512 * row + 256) - eta_prediction      (row = pixel hit bits 14:12)
    r[2 + s] = c_strip(s) - p_strip(s)              for strip layers s = 0 to 2

If any layer is missing, all five residuals are zero and the missing mask
is set for each missing layer. The 17 fit terms are ``x[0]`` to ``x[10]``,
``r[0]`` to ``r[4]`` and the constant 2048. Lane ``k`` (0 to 15) sums with
its fit constants ``f[k][t]`` (18 bits signed)::

    s[k] = sum(f[k][t] * term[t] for t in 0..16)
    q[k] = saturate18(s[k] >>> 12)

``saturate18`` limits a value to -131072 to 131071. The helix parameters are
``p[k] = q[k]`` for ``k`` = 0 to 4. The chi-square is::

    chi2 = min(262143, sum(q[k] * q[k] for k in 5..15) >> 16)

A fit constant word with a parity error, in any of the 17 words that the
track reads from any fit macro, sets the track's parity flag. The result
is still computed from the words as read.

2.4 Duplicate removal
---------------------

A track with any missing layer bypasses duplicate removal and always
leaves. Every other track is compared with each entry of an 8-entry buffer
of accepted tracks of the same event. The number of shared hits is the
number of layers, of the 12, whose hit IDs are equal (``id[0]`` to
``id[7]`` and ``hit[0]`` to ``hit[3]``). An entry matches when it shares at
least ``DUP_THRESHOLD`` hits. Then:

1. If no entry matches, the track is stored as the newest entry. If the
   buffer already holds 8 entries, the oldest leaves first.
2. If any matching entry has a chi-square lower than or equal to the
   track's, the track is removed.
3. Otherwise the track takes the place of all matching entries, which are
   removed. It is stored as the newest entry.

At the end of each event the remaining entries leave, oldest first. Every
result of an event leaves before any result of the next event. Within an
event, bypassing tracks and entries leaving the buffer may interleave in
any order, and the testbench must compare an event's results as a set.

3. Events, resets and run control
=================================

3.1 Pairing the two streams
---------------------------

The track event and the hit event with the same tag are processed
together. Let ``T`` be the tag of the track event waiting at the hit search
and ``H`` the tag of the oldest hit event loaded. If ``(H - T) mod 32`` is 1
to 15 the track event is behind, and its tracks are discarded up to its
end. If ``(T - H) mod 32`` is 1 to 16 the hit event is behind, and it is
discarded. A discarded event produces no output.

An event ends at its ``tlast`` beat. It also ends, truncated, when a beat
arrives with another tag. A truncated hit event is discarded and counts
one loader error. A truncated track event ends after its last track
received, so its last result carries ``trk_out_tlast``, or an empty event
beat is sent if it has no result.

3.2 Hit loading
---------------

The hits of one event are loaded into one half of each layer's bank while
the other half is searched. A beat is dropped and counts one loader error
when its ``hit_tkeep`` is not legal, when its slot already holds 16 hits,
when its slot already received hits in this event and another slot of the
same layer has since been started, or when the slot's previous beat was
partial. ``hit_tkeep`` is ignored on an empty event beat. A dropped beat
starts no slot, and a dropped beat that carries ``hit_tlast`` still ends
its event. The halves swap when the searched event's last track has left
the search and the loaded event is complete. The hit stream stalls while
the loader waits for a swap, and tracks wait until their event's hits are
loaded.

A track is processed at one per 17 cycles with 16 fit lanes (34 with 8)
while hits arrive at one word a cycle with the layers interleaved beat by
beat, and at no less than 13 words in 17 cycles on average over an event's
load when one layer is sent as a block. A single 17-cycle window can hold
fewer words, because two four-word scans can fall close together (9 to 11
words were measured with 16-hit slots). The loader spends two cycles at
each event boundary, so the track rate holds while an event's hit words
number at most its tracks' cycles less two. An event without tracks takes
about one track period.

3.3 Resets
----------

``rst_n`` resets the core. It is synchronised into ``clk`` for both its
assertion and its release, and must be held low for at least four ``clk``
cycles. Three cycles after ``rst_n`` falls ``trk_in_tready``,
``hit_tready`` and ``trk_out_tvalid`` are low, and one cycle later the core
is in reset: every result in flight is lost, and every register of section
4 returns to its reset value. The core leaves reset four cycles after
``rst_n`` rises, and the ports open no earlier than one cycle after that.
SRAM contents are kept. After leaving reset each input stream is discarded up to
its first event end (a ``tlast`` beat, or a beat with a tag other than that
of the first beat received), because the core can not tell whether the
source was inside an event. A source should therefore send an empty event
first after a core reset.

``presetn`` resets the APB side. It is synchronised into ``pclk`` in the
same way over two cycles and must be held low for at least four ``pclk``
cycles. While the APB side is in reset ``apb_pready`` is low. The core keeps
running and keeps its configuration.

While the core is in reset, the APB side answers every access with
``apb_pslverr`` and passes none on. An access whose request reached the core
before it entered reset may already have taken effect. A request that the
core finds pending when it leaves reset is answered with ``apb_pslverr`` and
has no effect. The APB side sees the core reset through a two-stage
synchronizer, so an access that starts within about three ``pclk`` cycles
after ``rst_n`` falls is still passed on. It waits until the core leaves
reset and is then answered with ``apb_pslverr`` without effect.

3.4 Run control
---------------

Intake runs while ``CTRL.RUN`` is set. When it is cleared, the newest event
that either stream has begun becomes the stop event. Each stream then keeps
accepting beats until it has received the end of the stop event, or until
it is between events and its next beat carries a tag after the stop event
(``(tag - stop) mod 32`` of 1 to 16). A stop event that its source ends by
truncation ends when a beat of another tag waits at the port, and that beat
is not taken. Once the hit stream has stopped, a track event that has no
hit event loaded or on its way is discarded, as it would be when the next
hit event arrives. This covers a stop event whose hit event the source
skipped or cut. ``STATUS.IDLE`` is set when intake has stopped on both
streams and no track or hit word is in flight. A hit event that is
completely loaded is not in flight, so ``IDLE`` can be set while it is
held. It is discarded as behind when the next track event arrives. If neither
stream has begun an event since reset, intake stops at once. After reset
``RUN`` is clear, intake is stopped and ``IDLE`` is set.

4. Registers
============

4.1 Access
----------

Every register is 32 bits wide and word aligned, and an address with
``apb_paddr[1:0]`` not zero is unmapped. An access completes after
the request has crossed into the core and back, within about 8 ``pclk``
cycles. Writes to read-only registers are ignored without error. An access
to an unmapped address, or to ``CONST_DATA_LO`` or ``CONST_DATA_HI`` while
``STATUS.IDLE`` is clear or with ``CONST_ADDR.MACRO`` above 9, ends with
``apb_pslverr`` and has no effect. Unused bits read as zero.

4.2 Register map
----------------

The register map is given below. Reset values apply after ``rst_n``.

======= ================== ==== ============= =====================================
Offset  Name               Type Reset         Fields
======= ================== ==== ============= =====================================
0x000   CTRL               RW   0x0           0 RUN, 1 SKIP_MARKED (section 6)
0x004   STATUS             RO   0x1           0 IDLE
0x008   WINDOW0            RW   0xFFF         11:0 pixel phi window
0x00C   WINDOW1            RW   0xFFF         11:0 strip layer 1 window
0x010   WINDOW2            RW   0xFFF         11:0 strip layer 2 window
0x014   WINDOW3            RW   0xFFF         11:0 strip layer 3 window
0x018   DUP_THRESHOLD      RW   0x6           3:0 shared hits for a match
0x01C   CONST_ADDR         RW   0x0           10:0 WORD, 14:11 MACRO
0x020   CONST_DATA_LO      RW   0x0           31:0 constant word bits 31:0
0x024   CONST_DATA_HI      RW   0x0           6:0 constant word bits 38:32
0x040   EVENT_COUNT        RO   0x0           events sent
0x044   TRACK_COUNT        RO   0x0           results sent
0x048   DUPLICATE_COUNT    RO   0x0           tracks removed as duplicates
0x04C   MISSING_COUNT      RO   0x0           results with a missing layer
0x050   PARITY_COUNT       RO   0x0           results with the parity flag
0x054   LOADER_ERROR_COUNT RO   0x0           hit beats and events dropped
======= ================== ==== ============= =====================================

The counters are 32 bits and wrap. EVENT_COUNT counts output beats with
``trk_out_tlast``, and TRACK_COUNT counts output beats without
``trk_out_tuser[0]``. DUPLICATE_COUNT counts every track removed, whether
it was the new track or a buffer entry. LOADER_ERROR_COUNT counts dropped
hit beats and truncated hit events. Events discarded by the pairing or after
a core reset are not counted.

4.3 Constant memories
---------------------

``CONST_ADDR.MACRO`` selects fit macros 0 to 7 or extrapolation macros 8 and
9. Writing ``CONST_DATA_LO`` holds the low 32 bits, and reading it leaves
the held value unchanged. Writing
``CONST_DATA_HI`` writes the 39-bit word made of both halves to
``CONST_ADDR``, then adds one to ``CONST_ADDR.WORD``. Reading
``CONST_DATA_LO`` reads the word at ``CONST_ADDR`` and returns its bits 31:0.
Reading ``CONST_DATA_HI`` returns bits 38:32 of that word when it is the
next ``CONST_DATA_LO`` or ``CONST_DATA_HI`` access after that read, and an
undefined value at other times. It adds one to ``CONST_ADDR.WORD`` in
either case. ``WORD`` wraps from 2047 to 0.

Fit macro ``m`` holds the constants of lanes ``2m`` and ``2m+1``. The word
at ``17 * sector + t`` (taken modulo 2048) holds ``f[2m][t]`` in bits 17:0,
``f[2m+1][t]`` in bits 35:18, and three even parity bits. Bit 36 covers
bits 11:0, bit 37 bits 23:12 and bit 38 bits 35:24, and a group is in error
when the exclusive OR of its 12 data bits and its parity bit is 1. Parity is
written as given and checked only on the fit's reads. Extrapolation macro 8
holds ``e[0]``, ``e[1]`` and ``e[2]`` of term ``t`` in bits 12:0, 25:13 and
38:26 of word ``12 * sector + t``, and macro 9 holds ``e[3]`` and ``e[4]`` in
bits 12:0 and 25:13.

5. Ordering where requests meet
===============================

The outcome of each case where two requests meet on one resource is given
below.

============================================= =================================================
Case                                          Outcome
============================================= =================================================
Scan read and loader write on one bank        the scan wins, the write waits in the bank's
                                              two-word buffer, ``hit_tready`` falls only when
                                              the addressed bank's buffer is full
Half swap and the loader's last write         the swap waits until the last write and its
                                              count update are complete
APB access and a core reset                   as section 3.3
Constant access and ``RUN`` or ``IDLE``       only while ``IDLE`` is set, otherwise an error
                                              with no effect
Several buffer entries match one track        section 2.4, the track becomes the newest entry
Bypassing and buffered results of one event   order free within the event, events in order
``SKIP_MARKED`` written during an event       no effect in the base revision, section 6.2
                                              in the ECO revision
``WINDOWn`` or ``DUP_THRESHOLD`` in traffic   applies from one track on, in track order, so
                                              an event may be processed partly under each
                                              value. Written while ``IDLE`` is set, one value
                                              holds for every event
Two hits at the same distance                 the lower coordinate wins
Output backpressure                           results wait, no result is lost
============================================= =================================================

6. ECO revision
===============

The ECO revision adds one register bit that keeps marked hits out of the
nearest-hit choice. This section holds every difference from the base
revision. In the base revision ``CTRL.SKIP_MARKED`` is reserved, reads as 0
and has no effect. With ``SKIP_MARKED`` clear, the ECO revision behaves as
the base revision, with the same output on the same cycles.

6.1 Marked hits
---------------

``CTRL.SKIP_MARKED`` (bit 1) is read and written with ``RUN`` and is 0
after reset. For an event searched with it set, a hit with bit 15 set is
never chosen. The words read and the stop rule of section 2.2 are
unchanged, so a marked hit that is the last hit of a word still stops the
search. The nearest hit is chosen among the unmarked hits of the words
read, with the same rules for equal distances. A layer is missing when
those words hold no unmarked hit, or when the nearest unmarked hit is
further than the layer's ``WINDOW``, and the track then leaves as in
sections 2.3 and 2.4. Word and position in the hit ID count marked hits as
well.

The table below works two slots through with the bit set (m: marked).

========== =================== ========== ========== ==================
Prediction Word 0              Word 1     Words read Chosen
========== =================== ========== ========== ==================
35         10, 20, 30m, 34m    60, 70     0 and 1    20 (word 0, hit 1)
450        300, 310, 320, 460m 470, 480   0          320 (word 0, hit 2)
========== =================== ========== ========== ==================

6.2 Changing SKIP_MARKED
------------------------

The hit search samples ``SKIP_MARKED`` when it takes the first track of an
event (index 0), and searches every track of that event with the sampled
value. A write to ``CTRL`` therefore applies to every event whose first
track is sent after the write has completed. An event whose first track
was taken by the hit search before the write reached the core keeps the old
value for all of its tracks, including tracks sent after the write. For any other event in
flight during the write, the value taken is either one, and the same for
all of its tracks. In an event of more than 256 tracks the index returns to
0, and the value is sampled again there.

The value is sampled for each event, at the cost of a second flip-flop,
for two reasons. A change while a layer is being scanned would mix the two
rules in one choice, which could keep a marked hit chosen from an earlier
word. Duplicate removal compares the hit IDs of the tracks of one event,
so the tracks of each block of 256 must all have had their hits chosen by
one rule.
