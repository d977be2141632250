========================
Muskrat-TF design review
========================

1. Findings
===========

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan, and a second review of the revised plan added
cases S1 to S5. The table gives each failing case they showed, its severity,
the fix or the reason for none, and the testbench run or flow step that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The pixel layer has two predictions and two slots while a hit has one
       coordinate, and strip hits at the same local coordinate in slots 9 and
       10 gave the fit the same input.
     - Serious
     - The fit takes each hit's residual against the prediction in the same
       slot. The pixel slot is formed from the phi and eta modules, and the
       eta residual comes from the centre of the hit's eta row.
     - ``directed``, passes at f4f8fb1
   * - R2
     - With strip layer 2 outside its window and the other layers found, the
       fit mixed measured and predicted layers.
     - Serious
     - Any missing layer sets all five residuals to zero, which gives exactly
       the 8-layer result.
     - ``directed``, passes at f4f8fb1
   * - R3
     - With loader writes ahead of scans, 64 pixel words among 16 per strip
       layer left the fit idle 15 to 20 cycles, and one layer sent as a block
       let about 4 tracks finish in a 512-cycle load instead of 30.
     - Serious
     - Scans win the bank, each bank has a two-word write buffer, and
       ``hit_tready`` falls only when the addressed buffer is full.
     - ``workload``, ``block_order``, passes at f4f8fb1
   * - R4
     - ``rst_n`` fell just before an edge with ``trk_in_tvalid`` and
       ``trk_in_tready`` high, so the source counted a transfer that the reset
       threw away. Gated registers also kept their state through reset.
     - Serious
     - Every handshake output is gated by its domain's synchronized reset,
       the reset enables every clock gate, and a reset lasts at least four
       cycles.
     - ``core_reset``, ``apb_reset`` and the four-state reset simulation,
       all pass at f4f8fb1
   * - R5
     - After a core reset in mid-traffic, the remaining tracks of event 3 were
       paired with the remaining hits of event 4, and every later event stayed
       one off.
     - Serious
     - Both streams carry a 5-bit event tag, and an event whose tag is behind
       the other stream's is discarded.
     - ``core_reset``, passes at f4f8fb1
   * - R6
     - A ``WINDOW0`` write pending across a core reset was performed when the
       core left reset and ended without error.
     - Serious
     - The core's reset state is synchronized into ``pclk``, every access
       during a core reset ends in ``apb_pslverr``, and a request pending at
       reset release ends in an error without effect.
     - ``core_reset``, ``apb_reset``, passes at f4f8fb1
   * - R7
     - A fit constant written some cycles after ``RUN`` was cleared changed the
       constants under tracks still in flight.
     - Serious
     - Clearing ``RUN`` stops intake at an event boundary, ``STATUS.IDLE`` is
       set once the pipeline is empty, and a constant access at any other time
       ends in ``apb_pslverr``.
     - ``constants``, ``run_stop``, passes at f4f8fb1
   * - R8
     - In the ECO, candidates taken only from the stop word and the previous
       word's last hit missed a nearer unmarked hit, and a marked last hit
       ended the scan with a far result.
     - Serious
     - ``hit_select`` keeps a running nearest hit over every word read, and
       the ECO only masks marked hits out of it. The stop rule is unchanged,
       and ``SKIP_MARKED`` is sampled at each event start.
     - ``directed`` for the base result, passes at f4f8fb1. Cases A and B
       with the ECO revision: ``eco_marked``, passes at 57edea9.
   * - R9
     - The kit's SRAM models OR a write into the old word, so a reused bank
       half read an older event's hits merged into the new ones.
     - Serious
     - The project's own models of both macros write plainly and are named in
       the sign-off configuration.
     - ``workload``, ``constants``, passes at f4f8fb1
   * - R10
     - A duplicate decision of 17 cycles and an 8-entry flush at each event end
       let the output fall further behind with every event.
     - Minor
     - The comparison is pipelined over at most 3 cycles.
     - ``workload``, ``duplicates``, passes at f4f8fb1
   * - R11
     - The half swap could happen before the loader's last write and count
       update.
     - Minor
     - The swap waits for both.
     - ``directed``, passes at f4f8fb1
   * - R12
     - Two hits equally far from the prediction had no defined winner.
     - Minor
     - The lower coordinate wins, and of equal coordinates the one read
       first.
     - ``directed``, passes at f4f8fb1
   * - R13
     - A fifth beat for one slot wrapped onto its first word.
     - Minor
     - Counts saturate at 16. Excess hits, a repeated slot and a partial beat
       that is not the slot's last are dropped and counted as loader errors.
     - ``malformed``, passes at f4f8fb1
   * - R14
     - Parity generated in hardware could not be tested with a bad word.
     - Minor
     - Parity bits are written as given and checked on every fit read.
     - ``constants``, passes at f4f8fb1
   * - R15
     - Flat synthesis merged the duplicated broadcast and address registers
       and lost the ``hit_select`` name.
     - Minor
     - Synthesis keeps the hierarchy with ``SYNTH_MINIMUM_KEEP_SIZE`` at 0,
       and the copies carry keep attributes.
     - floorplan check that every copy and ``hit_select`` instance exists,
       passes on run r04
   * - R16
     - The cell table left out reset gating and hold buffers.
     - Minor
     - Only control and valid state is reset. About four hold buffers for
       each of the 816 SRAM input pins are budgeted on top and placed on the
       register-launched branches.
     - first synthesis cell count (run r01). Open: the hold repair after
       the clock tree needed 12,373 to 13,659 buffers (runs r07, r09),
       mostly on scan links between clock branches. Stitching each branch
       on its own brought it to 5,278 (run r11), 1.6 times the budget.
   * - S1
     - A reset in the middle of an event left a partial event that was then
       fitted as a whole one.
     - Serious
     - A tag change ends an event even without ``tlast``. A truncated hit
       event is discarded and counted as a loader error, and after a core
       reset each stream is discarded up to its first event end.
     - ``core_reset``, ``malformed``, passes at f4f8fb1
   * - S2
     - An asynchronously asserted reset could drop a handshake output inside a
       neighbour's setup window.
     - Serious
     - Reset assertion is synchronized as well as release, so internal resets
       and port gates change only on a clock edge and every register is
       scannable.
     - ``core_reset``, ``apb_reset``, passes at f4f8fb1
   * - S3
     - Clearing ``RUN`` while one stream was inside an event and the other
       between events left the block waiting forever for ``IDLE``.
     - Serious
     - The stop event is the newest event begun on either stream, and both
       streams complete it before they stop.
     - ``run_stop``, passes at f4f8fb1
   * - S4
     - With event tags 16 apart neither stream counted as behind, and both
       waited indefinitely.
     - Serious
     - A difference of 16 counts as the hit stream behind, and its event is
       discarded.
     - ``malformed`` (all 32 tag differences), passes at f4f8fb1
   * - S5
     - A track that replaced matching entries had no defined age, so the entry
       to leave on overflow was undefined.
     - Minor
     - The replacing track becomes the newest entry.
     - ``duplicates``, passes at f4f8fb1

The recomputed budgets that held are not listed. They are the outline of 280
to 284 um, the macro row of 203 um with five channels of 14.6 um, the scan loop
budget of 714 ps, the port budgets, the pin pitches, the words per sector and
the bank addressing.
