==========================================
Run r04: placement with unit reset copies
==========================================

Commit f4f8fb1 (a registered copy of the core reset in every unit) was
taken through ``make place`` at 4 threads on the outline of run r03.

The reports read:

.. code-block:: text

   3_global_place.rpt    worst slack max 42.83
   3_resizer.rpt         worst slack max 40.11   tns max 0.00
   3_detailed_place.rpt  worst slack max 40.56   tns max 0.00
                         clk period_min = 998.94 fmax = 1001.06
   Design area 46935 um^2 56% utilization.

The figures before and after the fix are compared below.

======================== ============ ============
Figure                   r03          r04
======================== ============ ============
worst setup slack (ps)   -51.22       +40.56
total negative slack     -3,307.78    0
failing endpoints        121          0
======================== ============ ============

Placed timing at the slow corner, with scan flip-flops, clock gates, 5%
derates and 30 ps of uncertainty, is within the plan's gate of -52 ps.

The floorplan check passed (starting utilization 55.64%, 12,221 scan
flip-flops in 16 chains of 758 or 759 and a pclk chain of 91), and the SLVT
share of the placed cells is 24.06% (15,310 of 63,623). The picture
``runs/placed.png`` was drawn from this database by
``scripts/layout_picture.py``. The logic fills the band above the macro
row, and the placer left the macro channels nearly empty.

Not run on this database: the clock tree, routing and every layout and
timing check of the sign-off command beyond its early checks.

Sign-off checks that need no routing were run on this database with
``signoff run signoff/muskrat_tf.toml --only CHECKS -D stage=placed``, each
in its own output folder. The results are listed below.

============== ======== ================================================
Check          Verdict  Note
============== ======== ================================================
size           pass     66,141 synthesized cells
structure      pass     after the 23 reserved output bits were allowed
crossings      pass     five schemes, shift mode not searched
equiv          pass     63 s, compared with scan_en at 0
rtl            pass     1,020 s
gatesim        pass     20 of 20 runs on both netlists, 350 s
placement      pass
macros         pass
grid           fail     126 supply pins of placement buffers on no net
============== ======== ================================================

The grid failure led to the ``global_connect`` after detailed placement and
to the supply-pin test of the floorplan check (commit d07047d).
