===================================
Muskrat-TF chip integration notes
===================================

Muskrat-TF is delivered as a hardened block, ``muskrat_tf``, for eight
instances on the track-trigger processor, one per detector tower. These
notes give what the chip needs to place, power, clock and time it. Ports,
registers and behaviour are given in *Muskrat-TF port and register
interface*, and the design in *Muskrat-TF block specification*.

1. Hand-off views
=================

The views below are built by ``make views`` from the final database and
checked by ``make check-views``. They are written one corner to a session,
so that each timing view carries only its own corner's delays.

================================== ============================================
View                               File under ``build/muskrat_tf/views/``
================================== ============================================
layout                             ``muskrat_tf.gds``
abstract                           ``muskrat_tf.lef``
timing, slow, typical and fast     ``muskrat_tf_<corner>.lib``
netlist                            ``muskrat_tf.v``
parasitics, for each corner        ``muskrat_tf_<corner>.spef``
constraints, functional mode       ``muskrat_tf_func.sdc``
constraints, scan shift mode       ``muskrat_tf_shift.sdc``
================================== ============================================

The ECO revision's views carry the same names under
``build/muskrat_tf_eco/views/``.

The timing views model the functional mode, with ``scan_en`` held low. They
are written without the SDC's driving cells, because the timing model would
otherwise count the driving cell of the clock port into every arc. The chip's
own drivers are timed at the top. The supply ports ``VDD`` and ``VSS``
appear in the timing views as input pins without timing. The kit has one
extraction rule set, so the three SPEF files hold the same extraction.

The constraint files are the mode's SDC as read against the built tree.
Port delays refer to the clock pin of the register nearest the clock's mean
arrival (``-reference_pin``), and the files name the block's own instances,
so they apply to the block alone and not at the chip.

Some ports have no arc to a clock in the timing views, and are listed below.

=============================== ===============================================
Ports                           Arcs absent and reason
=============================== ===============================================
``rst_n``, ``presetn``          hold, asynchronous resets with a maximum delay
``scan_en``                     all, held low in the functional mode
``trk_out_tdata[191:169]``      clock-to-output, tied to zero
=============================== ===============================================

2. Outline and pins
===================

The die is 291.33 um square with a core of 289.17 um square inside a
1.08 um margin. Every signal pin is on the die edge, spread evenly over the
span given in the table. The track pins face each other across the block,
so neighbouring instances should abut west to east in the direction of the
track flow.

============================================ ====== ===== ==================================
Ports                                        Edge   Layer Span
============================================ ====== ===== ==================================
``trk_in_*``                                 west   M4    band above the macro row
``trk_out_*``                                east   M4    band above the macro row
``hit_*``                                    north  M5    20% to 80% of the core width
``clk``, ``rst_n``                           south  M5    centre, ``rst_n`` 2 um east
``pclk``, ``presetn``, ``apb_*``             south  M5    10% of the width to 4 um west of centre
``scan_en``, ``scan_in[16:0]``,              south  M5    6 um east of centre to 80%
``scan_out[16:0]``
============================================ ====== ===== ==================================

Every signal port meets one buffer inside the block (a tie cell on the
constant outputs ``trk_out_tdata[191:169]``), so the chip sees one buffer
input or output on each pin.

3. Power
========

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. Its pins are the
M7 straps, 0.544 um wide at a pitch of 10.8 um, running north to south over
the whole core, with M6 (0.288 um, 5.4 um pitch) and M5 (0.12 um) below and
the M1 and M2 rails along the rows. The SRAMs are joined by their own M5
straps at 2.7 um. The block routes signals on M2 to M7 and leaves M8 and M9
to the chip, whose grid must drop vias onto the M7 straps along their
length.

The block was analysed with its M7 straps held at the supply, so its own
static drop is what the chip must add to the drop of its grid down to M7.
The figures of the last run are in section 8.

4. Clocks and resets
====================

``clk`` runs at 962 MHz and ``pclk`` at 100 MHz, asynchronous to each other.
Both run at 100 MHz in scan shift with ``scan_en`` high. The block's clock
tree starts at the ``clk`` pin, so the chip's tree must deliver a balanced
edge to that pin and allow for the block's insertion delay, which the timing
views give as the arcs' clock latency (section 8).

Each reset is synchronized inside the block for its assertion and release
and must be held low for at least four cycles of its clock. The reset
sequence after power-up is:

1. Both clocks running, ``rst_n`` and ``presetn`` low for at least four
   cycles of their clocks.
2. ``presetn`` and ``rst_n`` released in either order. The core leaves
   reset four ``clk`` cycles after ``rst_n`` rises and opens its ports one
   cycle later, and the APB side answers two ``pclk`` cycles after
   ``presetn`` rises.
3. The configuration is written over APB, then ``CTRL.RUN`` is set.
4. Each source sends an empty event first, because each input stream is
   discarded up to its first event end after a core reset.

A core reset alone (``rst_n``) keeps the SRAM contents and leaves the APB
side answering with ``apb_pslverr`` while the core is in reset. An APB reset
alone (``presetn``) keeps the core running with its configuration.

5. Registers and the hit marker
===============================

The register map is given in *Muskrat-TF port and register interface*,
section 4.2. ``CTRL`` holds ``RUN`` in bit 0 and, in the ECO revision,
``SKIP_MARKED`` in bit 1, which the base revision reads as 0. Bit 15 of
each 16-bit hit is the split-cluster marker. The base revision ignores it.
The ECO revision, with ``SKIP_MARKED`` set, leaves marked hits out of the
nearest-hit choice and samples the bit at the start of each event, as the
interface document's section 6 describes. The two revisions have the same
pins, outline and port timing.

6. Port timing
==============

The port budgets below count from the mean clock arrival at the block's
port registers. The chip must meet the outside part.

=============================================== ========== ==========
Ports                                           Outside    Inside
=============================================== ========== ==========
``trk_in_*`` inputs, ``trk_out_tready``         420 ps     590 ps
``hit_*`` inputs, ``hit_tready``                520 ps     490 ps
``trk_out_*`` outputs, ``trk_in_tready``        470 ps     540 ps
``apb_*``, each way                             4.0 ns     5.97 ns
=============================================== ========== ==========

7. Scan
=======

Sixteen chains run on ``clk`` from ``scan_in[15:0]`` to ``scan_out[15:0]``
and one on ``pclk`` from ``scan_in[16]`` to ``scan_out[16]``. Every stage
inverts, so a chain of odd length inverts the pattern. The chain lengths of
each build are printed by the floorplan check and by the scan shift
simulation.

Shifting needs only ``scan_en`` held high. Every other input, ``rst_n`` and
``presetn`` included, may take any value during the shift, because no flop
captures, resets or loses its clock while ``scan_en`` is high.

8. Figures of the last run
==========================

The figures below are those of the final databases of run r25, read from
the clock report (``make clocks``) and the hand-off views (``make
view-figures``, which reads the first entry of each Liberty table: the
smallest load or input slew). The SRAM macros have a typical timing view
only, which the constraints derate by 10% at the slow and fast corners,
and their power is the stated 3 mW and 1.5 mW a macro, so every figure
that passes through an SRAM (its setup and hold, the power and the IR
drop) is an estimate.

============================================ ========== ========== ==========
Figure, base revision                        Slow       Typical    Fast
============================================ ========== ========== ==========
``clk`` insertion delay, mean of registers   439 ps     --         273 ps
``clk`` skew at the registers                119 ps     --         88 ps
clock-to-output, ``trk_out_tvalid``          819 ps     617 ps     501 ps
hold requirement, ``trk_in_tvalid``          329 ps     246 ps     200 ps
setup requirement, ``trk_in_tvalid``         -119 ps    -101 ps    -91 ps
============================================ ========== ========== ==========

The clock-to-output stays inside the block's output budget of section 6
(819 ps less 439 ps of insertion). A chip built against the views of an
earlier release must be timed again with these.

The ECO revision's views give the base's figures to 0.3 ps, as the next
table shows: its stage routes only the nets that the change touches and a
few that the route's checker names, so the output and input paths keep the
base's cells and wires. Its clock tree is the base's, with two flops added
on existing leaves, and the sign-off run gives the same insertion delay
(439 ps at the slow corner) and a skew of 119 ps.

============================================ ========== ========== ==========
Figure, ECO revision                         Slow       Typical    Fast
============================================ ========== ========== ==========
clock-to-output, ``trk_out_tvalid``          819 ps     617 ps     501 ps
hold requirement, ``trk_in_tvalid``          329 ps     246 ps     200 ps
setup requirement, ``trk_in_tvalid``         -120 ps    -102 ps    -92 ps
============================================ ========== ========== ==========

Supply, from the sign-off runs of both revisions: a static drop of 0.64%
(4.49 mV) of the 0.7 V supply at the worst cell, with the M7 straps held
at the supply, for 90.6 mW on the workload (74.0 mW of it in the SRAMs,
from their stated figures). Against the specification's 3% a rail, the
block takes 22% of the budget, and the chip's grid down to M7 may take
the remaining 2.36% (16.5 mV).

The timing-view figures include the block's clock insertion delay, since
the views are referred to the ``clk`` pin. A negative setup requirement
means that the data may arrive after the edge at the pin.

The block's own hold margin at the fast corner is +7.5 ps in the base
and +7.0 ps in the ECO revision (sign-off, run r25). Flat timing of a chip with the block's netlist and
SPEF can read hold inside a block a few picoseconds worse than the block
alone, so the chip's flat hold analysis must include the block's
internal paths and not rely on the timing views alone.
