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

The die is 291.33 um square with a core of 289.17 um square. Tracks enter
on the west edge and leave on the east edge, both on M4 over the band above
the macro row, hits enter on the north edge on M5, and APB, scan, resets and
clocks are on the south edge on M5 with ``clk`` at the centre. Neighbouring
instances should abut west to east in the direction of the track flow.

3. Power
========

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, and the
chip's M8 and M9 grid must connect to them from above. The block routes
signals on M2 to M7 and leaves M8 and M9 free. The static IR drop within
the block is held to 3% of each rail with 3 mW for each 2048x39 macro and
1.5 mW for each 256x64 macro on top of the workload's power. The chip grid's
own drop adds to the block's, so the chip must budget its share so that the
sum stays within the chip's limit.

4. Clocks and resets
====================

``clk`` runs at 962 MHz and ``pclk`` at 100 MHz, asynchronous to each other.
Both run at 100 MHz in scan shift with ``scan_en`` high. The block's clock
tree starts at the ``clk`` pin, so the chip's tree must deliver a balanced
edge to that pin and account for the block's insertion delay from the timing
view. ``rst_n`` and ``presetn`` are synchronized inside the block for both
edges and must be held low for at least four cycles of their clock.

5. Port timing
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

6. Scan
=======

Sixteen chains run on ``clk`` from ``scan_in[15:0]`` to ``scan_out[15:0]``
and one on ``pclk`` from ``scan_in[16]`` to ``scan_out[16]``. Every stage
inverts, so a chain of odd length inverts the pattern. The chain lengths of
each build are printed by the floorplan check and by the scan shift
simulation.

Shifting needs only ``scan_en`` held high. Every other input, ``rst_n`` and
``presetn`` included, may take any value during the shift, because no flop
captures, resets or loses its clock while ``scan_en`` is high.
