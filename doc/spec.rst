==============================
Muskrat-TF block specification
==============================

Muskrat-TF is the second-stage track fitter of one detector tower. It takes
8-layer tracks from the first stage, predicts where each track crosses four
extra layers (one pixel, three strip), searches each layer's hit bank for the
nearest hit, fits all 12 layers with a linear fit and removes duplicate
tracks before the results leave. The block is hardened as one partition,
``muskrat_tf``, in ASAP7 with routing on M1 to M7. It runs at 962 MHz
(1.0395 ns) and holds about 62,000 logic cells and 14 SRAM macros. With
the 8 fit lanes chosen at the first synthesis it takes one track every 34
cycles, and with 16 lanes it would take one every 17.

The ports, word layouts, registers and the ordering rules that are visible
outside the block are given in *Muskrat-TF port and register interface* and
are not repeated here.

1. Design
=========

1.1 Units
---------

The block is built from the units below. Synthesis keeps this hierarchy, so
every unit and the ``hit_select`` instances can be found by name in every
netlist and database.

==================== ===========================================================
Unit                 Function
==================== ===========================================================
``track_input``      edge register slice, two-track buffer, track index,
                     empty events, truncation marker, discard after reset
``hit_input``        edge register slice, beat decode, truncation marker,
                     discard after reset
``intake_control``   run control of both input streams
``extrapolator``     five prediction lanes and the two extrapolation macros
``hit_search``       loader, four hit banks, four layer scanners with their
                     ``hit_select``, event pairing and half swap
``fit``              ``FIT_LANES`` fit lanes, eight fit macros, coordinate
                     broadcast and result chain
``chi_square``       squares and sums the 11 constraint terms
``duplicate_filter`` 8-entry buffer of accepted tracks, compare and flush
``track_output``     holds one result back to place ``tlast``, edge register
``apb_bridge``       ``pclk`` capture and the four-phase handshake to the core
``register_file``    registers, counters, ``STATUS.IDLE``, constant access
==================== ===========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_2048x39``, ``sram_256x64``, ``clock_gate``, ``reset_sync`` and
``bit_sync``. Units hand over through ``valid`` and ``ready`` pairs whose
``valid`` never depends combinationally on ``ready``, and every hand-off is
registered.

2. Pipeline
===========

2.1 Stages and cycle budget
---------------------------

Each track passes through the stages below. Every stage is budgeted at one
track per 17 cycles, and the stages are decoupled by one-track buffers, so
the fit sets the rate.

===== ==================== ============================================== ==============
Stage Unit                 Work per track                                 Cycles
===== ==================== ============================================== ==============
1     ``track_input``      register slice and two-track buffer            1
2     ``extrapolator``     5 lanes, 11 coordinates and an offset,         12
                           13-bit constants
3     ``hit_search``       4 layer scanners, one bank read a step,        2 to 6
                           at most 4 steps
4     ``fit``              8 lanes, 11 coordinates, 5 residuals and an    34
                           offset, 18-bit constants (17 with 16 lanes)
5     ``chi_square``       square and sum 11 constraint terms, one a      11
                           cycle
6     ``duplicate_filter`` compare 12 hit IDs with 8 entries, flush at    3, and 8 to
                           event end                                      flush
7     ``track_output``     register slice                                 1
===== ==================== ============================================== ==============

The parameter ``FIT_LANES`` takes 16 or 8. With 8 lanes each lane computes
both constants of its macro's word in turn, so the fit takes 34 cycles a
track and every other stage has slack. The value is chosen after the first
synthesis as the one that brings the cell count nearest 52,000. Either rate
is sustained while hits arrive at one word a cycle. The loader spends two
cycles at each event boundary, so the rate holds while an event's hit words
number at most its tracks' cycles less two, and an event without tracks
takes about one track period. Backpressure at the
output stalls the pipeline back to the input ports, and no stage drops a
result while it waits.

2.2 Extrapolation
-----------------

The two extrapolation macros are read at the same address,
``12 * sector + t``, for the 12 terms of a track. Together they give six
13-bit fields a cycle, of which five feed the lanes. Each lane multiplies
and accumulates its 12 terms and forms the module slot and local coordinate
of its layer. A prediction outside the module range marks the layer missing.
The pixel slot is formed from the phi module (0 to 3) and the eta module (0
to 7).

2.3 Hit search
--------------

Each layer scanner walks the predicted slot of the search half one word a
cycle and stops when the word's last valid hit is at or past the prediction
or the slot has no more words. Its ``hit_select`` keeps a running nearest
hit over every hit of every word read. That choice is registered after the
read and lies outside the scan loop. A layer is missing when its slot is
empty or the nearest hit lies outside the layer's window. The loader and the
loop are described in section 4.

2.4 Fit and chi-square
----------------------

The fit broadcasts one 13-bit term a cycle to every lane, in the order
``x[0]`` to ``x[10]``, ``r[0]`` to ``r[4]`` and the offset 2048. Lane ``k``
multiplies it by its constant from fit macro ``k / 2``, read at
``17 * sector + t``, and accumulates. The multiply-accumulate is split over
two register stages after the constant register. The first reduces the
partial products to carry-save form and the second accumulates. At the end
of a track every lane loads its 36-bit sum into a result chain that shifts
one lane a cycle towards the east, so the 16 results leave in 16 cycles
while the next track accumulates. Lanes 0 to 4 give the helix parameters,
and lanes 5 to 15 give the constraint terms that ``chi_square`` squares and
sums.

The broadcast has one register stage for each macro channel, and the fit
macros' address comes from one register copy for each facing pair. These
copies carry a keep attribute so that synthesis does not merge them. Every
constant read is checked for parity, and an error sets the track's flag.

2.5 Duplicate removal and output
--------------------------------

``duplicate_filter`` holds 8 entries of accepted tracks in clock-gated
registers. A track is compared against all entries over at most 3 pipeline
cycles, so a flush of 8 entries at the event end fits in one track's 17
cycles. A track that takes the place of matching entries becomes the newest
entry. Tracks with a missing layer bypass the buffer. ``track_output`` holds
one result until the next item shows whether it is its event's last, and an
event end with no result held sends the empty event beat.

2.6 Events and run control
--------------------------

The two streams are paired by event tag as section 3.1 of *Muskrat-TF port
and register interface* states. A tag difference of 16 counts as the hit
stream behind, so whenever the tags differ one of the two events is
discarded and the pairing never waits on both. When a beat arrives with a
tag other than that of its event, ``track_input`` and ``hit_input`` insert
an end-of-event marker with the old tag ahead of it. A truncated track
event then ends normally downstream, and ``hit_search`` discards a truncated
hit event and counts one loader error.

``intake_control`` stops intake when ``CTRL.RUN`` is cleared. It takes the
newest event that either stream has begun as the stop event, and both
streams complete that event before they stop. ``STATUS.IDLE`` is set when
both streams have stopped and every unit reports that it holds nothing.

3. Memories
===========

3.1 Macros
----------

The block holds 14 macros of two kinds. The table gives their instances and
use.

==================== ===== ============== ================== ===============================
Kit macro            Count Size (um)      Instances          Use
==================== ===== ============== ================== ===============================
``fakeram7_2048x39`` 8     20.33 x 166.6  ``u_fit_mem0..7``  fit constants of lanes ``2m``
                                                             and ``2m+1``, 2,040 words used
``fakeram7_2048x39`` 2     20.33 x 166.6  ``u_extrap_mem0``, extrapolation constants,
                                          ``u_extrap_mem1``  1,440 words used
``fakeram_256x64``   4     16.72 x 42.0   ``u_bank0..3``     hit banks, one per extra layer
==================== ===== ============== ================== ===============================

Every signal pin of both macros lies on the west edge, on M4. On the large
macro the read data occupies the lower 68 um, the write data the middle and
the address, enables and clock the top 26 um. On the bank the read data
occupies the lower 19 um and the address, enables and clock the top 4 um.

3.2 Word layouts
----------------

The fit and extrapolation constant words are laid out as section 4.3 of
*Muskrat-TF port and register interface* states. A bank word holds the four
hits of one beat as received, in the layout of section 1.3 of that document.
A bank address has the event half in bit 7, the module slot in bits 6 to 2
and the word within the slot in bits 1 to 0. The fit macros are read at
``17 * sector + t`` and the extrapolation macros at ``12 * sector + t``, so
sector 119 ends at word 2,039 and word 1,439 respectively.

3.3 SRAM models
---------------

The kit's simulation models OR a write into the old word and drive unknown
read data whenever the macro is not enabled. A bank half reused for a later
event would then read older hits merged into the new ones. The project
therefore uses its own models of both macros, with the kit's module names
and pins, and names them in the sign-off configuration. The table gives
their behaviour at each rising edge of ``clk``.

========= ========= ===================================================
``ce_in`` ``we_in`` Behaviour
========= ========= ===================================================
0         any       no access, ``rd_out`` holds its value
1         0         ``rd_out`` takes the word at ``addr_in``
1         1         the word at ``addr_in`` takes ``wd_in``, ``rd_out``
                    holds its value, and the design never uses it
========= ========= ===================================================

The contents have no initial value and survive either reset. Macro timing
comes from a typical-only view (0.7 V, 25 C), so every figure derived from it
is an estimate. It is used with a 10% derate.

3.4 Constant access
-------------------

``register_file`` reaches the ten constant macros over an internal bus with
a one-cycle request, a write flag, a 4-bit macro select, an 11-bit address
and 39 bits of write data. Read data is valid in the second cycle after the
request and held until the next request. The bus is used only while
``STATUS.IDLE`` is set, so it needs no arbitration against the units' own
reads beyond a select at each macro's inputs.

4. Hit banks and the scan loop
==============================

4.1 Loading
-----------

The loader writes the load half of each bank from the hit stream at one word
a cycle. It keeps a 5-bit hit count for every slot of both halves of every
layer (1,280 clock-gated registers), and clears the load half's counts at
the start of each event. A count saturates at 16. Hits beyond that, a slot
sent twice and a partial beat that is not its slot's last are dropped and
counted as loader errors. The halves swap when the search half's last track
has left ``hit_search`` and the load half's last write and count update have
completed. The hit stream stalls while the loader waits for a swap, and the
tracks of an event wait until its hits are loaded.

Each bank is single-port. A scan always wins the bank, and the loader
writes through a two-word buffer for each bank, so ``hit_tready`` falls only
when the buffer of the addressed bank is full. A scan takes at most 4 of a
bank's 17 cycles a track. The loader therefore keeps one word a cycle with
the layers interleaved beat by beat, and at least 13 words in 17 cycles with
one layer sent as a block. The 13 words are an average over the event's
load, and a single 17-cycle window can hold fewer (9 to 11 words were
measured with 16-hit slots, where two four-word scans can fall close
together). An event has at most 512 hit words against 962
cycles an event at the 1 MHz trigger rate.

4.2 Scan loop
-------------

The scan step is one cycle. The loop runs from the bank's read data through
the 12-bit compare against the word's last valid hit, the stop decision and
the bank grant, to the next-address multiplexer and the same bank's
``addr_in``. The scan's claim on the bank comes from the scanner's busy
register and its continue decision, so the loop holds no arbitration beyond
the next-address select. The loop starts and ends at one macro clock pin,
so clock OCV cancels on it. The table gives its budget at SS.

================================================ ==========
Item                                             ps
================================================ ==========
clock period                                     1,039.5
setup uncertainty                                -30
SRAM clock to output, 218 ps with 10% derate     -240
SRAM setup, 50 ps with 10% derate                -55
left for logic and wire                          714
================================================ ==========

The loop logic is estimated at about 350 ps. The budget rests on the
typical-only macro view and is an estimate.

4.3 Restructuring the loop
--------------------------

The first RTL writes the loop plainly, and its output trace on the sustained
workload is recorded from that revision. Any restructuring, such as
precomputed word and slot-end flags, the next address computed a cycle
ahead or a one-hot grant, must reproduce that trace cycle for cycle. An RTL
assertion checks that each scan step makes exactly one bank access.

The plain loop met its budget with room to spare. At placement (run r09)
the worst loop path, from ``u_bank0``'s clock through the read data, the
compare, the stop decision and the address select back to its
``addr_in``, arrives at 695 ps against 954.5 ps required, a slack of
259.5 ps, with about 455 ps of logic and wire after the macro's 240 ps
clock-to-output. The other three banks have 271 to 323 ps. No
restructuring was therefore made, and every revision since reproduces the
recorded trace.

5. Clocks, modes and scan
=========================

5.1 Clocks and modes
--------------------

The block has two clocks and two modes. The table gives their periods.

========= ========= =============================== ==========
Clock     Port      ``func``                        ``shift``
========= ========= =============================== ==========
``clk``   ``clk``   1.0395 ns                       10 ns
``pclk``  ``pclk``  10 ns, asynchronous to ``clk``  10 ns
========= ========= =============================== ==========

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes, with 5% OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at
every corner, FF included. Mode ``func`` holds ``scan_en`` at 0, and mode
``shift`` holds it at 1 and runs both clocks at 100 MHz.

5.2 Scan
--------

Every register is a scan flop, the reset synchronizers included. Full scan
uses 16 chains on ``clk`` (``scan_in[15:0]``) and one on ``pclk``
(``scan_in[16]``). Each ``clk`` chain is within 10% of the mean length. The
chains are stitched after global placement by walking columns of the core,
so neighbours in a chain stand close together. The flops on each clock net
(a clock gate's output or the free tree) are walked on their own, and the
nets follow in the order in which the walk first reaches them. A link
between two branches sees their skew with only a few picoseconds of data
delay, and such links took 8,169 of the 12,373 hold buffers of run r09. The kit's scan flop has only
an inverted output, so each stage inverts. In run r04 the 12,221 scan flops
form 14 ``clk`` chains of 758 flops, 2 of 759 and a ``pclk`` chain of 91.
Resets act only through the data inputs of the registers, so the values
that shift through the synchronizers do not disturb the chains.

5.3 Clock gating
----------------

Clock gating is written explicitly in the RTL through the ``clock_gate``
wrapper around the kit's integrated clock gate cell. Its test enable is
driven by ``scan_en``, and its enable includes the synchronized reset so
that gated registers reset. Gating is applied to the following registers:

- the two-track buffer of ``track_input``
- the entries of ``duplicate_filter``
- the loader's slot count registers
- the configuration registers of ``register_file``

6. Resets
=========

Each clock domain has its own reset, and a reset of one domain alone leaves
the other running. Each reset is synchronized into its clock for both
assertion and release by a ``reset_sync`` wrapper of plain flip-flops, three
stages into ``clk`` and two into ``pclk``. Internal resets and the port gates
below therefore change only on a clock edge, and every register can be
scanned. A reset must be held for at least four cycles of its clock. Only
control and valid state is reset, and datapath registers have no reset. The
table gives the effect of each reset.

============= ========== ====== ============================================
Reset         Clock      Stages Effect
============= ========== ====== ============================================
``rst_n``     ``clk``    3      ``trk_in_tready``, ``hit_tready`` and
                                ``trk_out_tvalid`` low, results in flight
                                lost, registers to their reset values, SRAM
                                contents kept, each input stream discarded
                                after release up to its first event end
``presetn``   ``pclk``   2      ``apb_pready`` low, handshake to idle, core
                                keeps running with its configuration
============= ========== ====== ============================================

The synchronized reset is ANDed into ``trk_in_tready``, ``hit_tready`` and
``trk_out_tvalid`` in the core and into ``apb_pready`` on the APB side, so no
port accepts a transfer while the logic behind it is in reset. Each core
unit takes its reset from its own register (``reset_stage``), one cycle
behind the synchronizer, so that the reset tree of some 12,000 registers
starts inside each unit and stays off the handshake paths. A port therefore
closes one cycle before its logic enters reset and opens no earlier than one
cycle after its logic leaves it. The core's
synchronized reset is also synchronized into ``pclk``. While it is set the
bridge answers every access with ``apb_pslverr`` and passes none on. A
request that the core finds pending when it leaves reset is answered with an
error and has no effect. An access whose request reached the core before its
reset may already have taken effect.

7. Clock-domain crossings
=========================

All configuration registers are in the ``clk`` domain. The bridge captures
each APB access in ``pclk`` registers and hands it to the core with a
four-phase request and acknowledge, each through a ``bit_sync`` of two
stages. The core performs the access and returns read data and the error
flag in a register that stays stable while the acknowledge is high. Either
reset returns the handshake to idle. An access completes within about 8
``pclk`` cycles. The table lists every crossing.

=========================== ===================== ====================================
Signal                      Direction             Synchronization
=========================== ===================== ====================================
``rst_n``                   input to ``clk``      ``reset_sync``, 3 stages
``presetn``                 input to ``pclk``     ``reset_sync``, 2 stages
request                     ``pclk`` to ``clk``   ``bit_sync``, 2 stages
acknowledge                 ``clk`` to ``pclk``   ``bit_sync``, 2 stages
core reset state            ``clk`` to ``pclk``   ``bit_sync``, 2 stages
address, write flag, data   ``pclk`` to ``clk``   none, stable while request high
read data, error flag       ``clk`` to ``pclk``   none, stable while acknowledge high
=========================== ===================== ====================================

Every crossing path and every asynchronous input path is bounded by a
``set_max_delay`` of at most 1.0 ns. The bound keeps the held buses settled
well before the synchronized request or acknowledge samples them, which a
false path would not guarantee.

8. Floorplan
============

8.1 Outline
-----------

The outline is near square. Its core area is the standard-cell area of the
netlist at floorplan, after scan replacement, plus the macro area, divided by
the starting utilization of 0.56. The outline is fixed at RTL freeze from the
measured cell area. The table gives the derivation with the planned cell
area and with the cell area measured on the floorplan of run r03, whose
starting utilization is 55.6%. The core was sized from an estimate of
10,156 um2, taken from the LEF sizes of the synthesized 8-lane netlist with
every ``DFFHQN`` counted as its ``SDFH`` scan twin. The placed database at
RTL freeze holds 9,863 um2 of cells, which the floorplan check reads as a
starting utilization of 55.66%.

============================================================== =============
Item                                                           Value
============================================================== =============
large macros, 10 x 20.33 um x 166.6 um                         33,869.78 um2
hit banks, 4 x 16.72 um x 42.0 um                              2,808.96 um2
macro area                                                     36,678.74 um2
standard-cell area, plan estimate                              7,300 um2
core area at 0.56, plan estimate                               78,533 um2
core side, plan estimate                                       280.2 um
standard-cell area after scan replacement, measured at 8 lanes 9,846 um2
core side (5,355 sites by 1,071 rows)                          289.17 um
============================================================== =============

8.2 Macro row
-------------

The ten large macros stand in one row along the south of the core, 203.3 um
long. Each macro is turned so that its read data faces the band above the
row, which puts its address and clock pins at the south end of its channel.
The two extrapolation macros face each other across the extrapolator
channel, and the eight fit macros follow as four facing pairs, each around
the channel that carries its fit lanes. Neighbouring pairs stand back to
back with 0.946 um between them, and the outer macros sit at the core edge.
Each of the five channels is therefore ``(W - 203.3 - 4 x 0.946) / 5`` wide
for a core width ``W``, which is 16.39 um at the 289.17 um core. The table
gives the row from west to east as placed by the floorplan script, with x
measured from the core's west edge. The row's lower edge is 10.8 um above
the core's.

================== =========== ============== ===========================
Instance           Orientation x (um)         Channel to the east
================== =========== ============== ===========================
``u_extrap_mem0``  S           0.000          extrapolator
``u_extrap_mem1``  FS          36.720         back to back
``u_fit_mem0``     S           57.996         lanes 0 and 1
``u_fit_mem1``     FS          94.716         back to back
``u_fit_mem2``     S           116.046        lanes 2 and 3
``u_fit_mem3``     FS          152.766        back to back
``u_fit_mem4``     S           174.042        lanes 4 and 5
``u_fit_mem5``     FS          210.762        back to back
``u_fit_mem6``     S           232.092        lanes 6 and 7
``u_fit_mem7``     FS          268.812        core edge
================== =========== ============== ===========================

Orientation S (rotated 180 degrees) puts the pins on the east side and FS
(mirrored in y) keeps them on the west, both with the read data at the top.
The row stands on a channel about 10 um tall along the south edge, which
holds the APB bridge and the scan ports. APB and control wires cross the
macros on M5 to M7.

8.3 Logic band and hit banks
----------------------------

The band above the row is about 100 um tall and carries the data flow from
west to east. ``track_input`` sits at the west edge, followed by
``extrapolator`` and ``hit_search``, and ``chi_square``,
``duplicate_filter`` and ``track_output`` end at the east edge. The
coordinate broadcast runs along the top of the row with its register stage
above each channel. The four hit
banks stand along the north edge in orientation N, with their read data
towards the band. Each layer scanner and its ``hit_select`` sit beside the
bank's pins, and the loader sits between the banks and the hit ports. Room
is left beside each scanner for the ECO of section 11.

8.4 Pins
--------

The pins are placed by edge as the table gives. The west and east pins are
spread over the band above the macro row, so they never lie beside a macro.

====== ================================================ ===== =====
Edge   Ports                                            Pins  Layer
====== ================================================ ===== =====
west   ``trk_in_*``                                     260   M4
east   ``trk_out_*``                                    196   M4
north  ``hit_*``                                        88    M5
south  ``clk`` and ``rst_n`` at the centre, APB group,  120   M5
       scan ports
====== ================================================ ===== =====

8.5 Power grid
--------------

The grid has followpin rails on M1 and M2, straps on M5 and M6, and straps
on M7 that are the block's supply pins, so that the chip's M8 and M9 can
connect above. The M5 straps cross the macros and connect to their M4 supply
pins. Static IR drop must stay within 3% of each rail with the workload's
power from the sustained-workload activity, plus 3 mW for each 2048x39 macro
and 1.5 mW for each 256x64 macro (36 mW in all). The drops of the levels in a
hierarchy add, so a hierarchy shares the limit out between its levels. The
block is one level, and its drop is measured from its M7 pins. At chip
integration the drop of the chip's grid adds to it, so the chip's budget
must leave the block its 3%.

8.6 Clock tree
--------------

The clock enters at the south centre, which lies in the channel of
``u_fit_mem2`` and ``u_fit_mem3``. The SRAM clock pins are taken off the
clock net before clock tree synthesis, so that the tree builder builds one
tree of BUFx12 buffers for the registers and clock gates, with the wire RC
of M5. After the tree each SRAM clock pin is fed by a pair of buffers from
the tree net whose arrival, plus the pair's delay, comes nearest to 50 ps
ahead of the registers that launch into the macro. A lead of 20 ps left the
fit SRAM write enables short of their 50 ps hold at the fast corner once
extracted. A port register more
than 30 ps from its clock's mean arrival is fed the same way from a net of
its own branch, because the port registers must lie within 5% of the
period (52 ps) of the mean. In run r10 the reset synchronizer in the macro
channels at the south edge was 90.8 ps late without this. The constraints
are then read again against the built tree, so that the port budgets count
from the registers' mean arrival, and setup and hold are repaired with
``scan_en`` left free so that the shift paths get hold repair too.

9. Timing budgets
=================

9.1 Ports
---------

Input ports are registered at the edge and outputs leave from registers,
through the reset gates of section 6 on the handshake outputs. The table
gives the external delays and the internal budgets that remain at SS after
the 30 ps of uncertainty, counted from the mean clock arrival at the port
registers.

=============================================== ========== ==========
Ports                                           Outside    Inside
=============================================== ========== ==========
``trk_in_*`` inputs, ``trk_out_tready``         420 ps     590 ps
``hit_*`` inputs, ``hit_tready``                520 ps     490 ps
``trk_out_*`` outputs, ``trk_in_tready``        470 ps     540 ps
``apb_*``, each way                             4.0 ns     5.97 ns
=============================================== ========== ==========

9.2 Hold at the SRAM inputs
---------------------------

The macros need 50 ps of hold in their typical-only view, which is applied
at every corner. Hold is fixed on the register-launched branches ahead of
the address multiplexer, never at the macro pin, because the loop path from
the read data is long enough at every corner. About four hold buffers are
expected for each of the 816 SRAM input pins.

9.3 Placed timing
-----------------

Before the netlist goes on to clock tree synthesis and routing, placed
timing at SS with scan flops, clock gates, OCV and uncertainty must be
within 5% of the period, a worst setup slack no worse than -52 ps.

9.4 Threshold voltage
---------------------

SLVT cells are at most 35% of all cells. LVT and RVT cells are used freely.

10. Size
========

The plan sized each unit at 16 fit lanes, as logic cells of the synthesized
netlist without buffers and ties. The first synthesis (ORFS, ASAP7 slow
corner, hierarchy kept) gave 76,434 logic cells with 16 lanes and 61,601
with 8. Eight lanes are the nearer to the planned 52,000, so ``FIT_LANES``
is 8 and the block takes one track every 34 cycles. Neither count is near
the plan, so the planned size is corrected to the measured 61,600 logic
cells. Hold buffers come on top. The table gives the measured count of each
unit at 8 lanes beside the plan.

=================================================== ========= ===========
Unit                                                Planned   Synthesized
=================================================== ========= ===========
``fit``, 16 lanes in the plan, 8 built              24,000    17,938
``duplicate_filter``                                8,000     7,413
``hit_search`` with ``hit_input``                   6,000     13,906
``extrapolator``                                    4,000     10,155
``apb_bridge``, ``register_file``, constant access  3,000     2,734
``track_input``, ``intake_control``,                4,500     9,441
``chi_square``, ``track_output``
clock gates, synchronizers, scan                    2,500     12
total, with 2 cells at the top                      52,000    61,601
=================================================== ========= ===========

Clock gates are counted in their units, and scan flip-flops replace plain
ones after synthesis, so the last row holds only the reset synchronizers.

The plan budgeted about 3,300 hold buffers. The first clock trees needed
12,373 to 13,659 (runs r07 and r09), most of them on scan links between
clock branches, which the budget did not foresee. With each branch stitched
on its own (section 5.2) and the SRAM clocks led 50 ps ahead of their
launching registers, the tree of run r13 needed 4,468. The budget is
therefore derived again from the classes that remain, as measured on that
tree at the fast corner.

========================================= ======== ==========================
Class                                     Buffers  Cause
========================================= ======== ==========================
functional paths between clock branches   2,055    62 ps spread of branch means
                                                   at SS, 30 ps at FF
inputs with a minimum delay of 0          1,776    registers clocked after the
                                                   mean arrival that the port
                                                   budgets count from
SRAM inputs                               339      50 ps hold at every corner
scan links                                297      one link in 40 crosses a
                                                   branch or sees the spread
other                                     1
========================================= ======== ==========================

The budget is 4,500 buffers after the tree and 1,000 more for the repairs
after global and detailed routing, 5,500 in all (about 7% of the cells).
The input class falls only if the chip guarantees a minimum input delay,
and the branch class only with a tree that balances gated branches against
the free tree more closely than the stock builder does.

Up to run r22 every hold repair chained BUFx2 cells (about 11 ps each at
FF), since the platform's list of cells not to use bars the kit's delay
cells HB1xp67 to HB4xp67 together with the weak logic cells. From run r23
each hold repair may use the LVT delay cells, and takes HB4xp67 (about
29 ps at FF for 1.4 times a BUFx2's area). The same tree then needs 2,221
buffers where it needed 4,468, at the same worst slack, and the block
3,398 in all (run r23: 328 at global route, 846 and 3 in the two rounds
on the routed database), within the budget, which stands.
At 16 lanes the fit comes to about 32,800 cells. The 12,292 flip-flops are
the largest single share, led by the loader's 1,280 slot counts, the
duplicate entries and the record registers between units.

The sign-off size check holds the cell count to a ceiling of 104,000, twice
the planned 52,000, read with the check's own ratio. The project sets that
ratio to 0.75 (``size_ratio`` in the sign-off configuration), so the count
must stay under 78,000 cells, 1.5 times the plan.

11. ECO
=======

The ECO revision skips hits with bit 15 set when the nearest hit is chosen.
It adds ``SKIP_MARKED`` in bit 1 of ``CTRL``, which the base revision
reserves and reads as 0, and masks marked hits out of the running choice in
each ``hit_select``. The stop decision keeps using the last hit's
coordinate whatever its marker, so the ECO never enters the scan loop. Its
result is the nearest unmarked hit among the words that the base scan
reads. ``SKIP_MARKED`` is sampled at the start of each event, and
*Muskrat-TF port and register interface*, section 6, gives the outcome and
the reason.

The mask clears the hit-valid bit of each marked hit as a word enters the
read register of ``hit_select``, one cycle after the bank. The compare, the
stop decision and the next-address select of the loop are unchanged. The
marker bits (bits 15, 31, 47 and 63 of each bank's read data) are left
unconnected by the base netlist, so the ECO connects those 16 macro pins to
new cells. A mapped estimate of the patched ``hit_select`` gives 4 AOI21
cells and 4 inverters for the mask of each instance, 32 in all, and the
``CTRL`` read-back and the event sample add a few more.

The change is about 40 gates in the four ``hit_select`` instances and two
flops, the ``CTRL`` bit and its copy sampled at each event start. The flops
join an existing clock leaf and an existing scan chain. After netlist
freeze the base placement and clock tree are frozen. The ECO is applied as a
script to the frozen database and may add cells and move or resize up to
200 existing cells. Its RTL change is a patch applied to a copy of the
frozen RTL, and it is signed off with the same limits as the base.
