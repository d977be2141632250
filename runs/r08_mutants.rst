=====================================
Run r08: mutants and coverage
=====================================

``make mutants`` (``signoff run --only mutants,coverage``) has been run at
three points. Each draw depends on the RTL's text, so an RTL change brings
new mutants. The results are listed below.

=========== ================================= ============ ======================
Commit      Draw                              Verdict      Survivors
=========== ================================= ============ ======================
bc2ee3d     first RTL                         pass         2, tests added (e0486d0)
9c12611     after the reset copies            pass         7, tests added (4ccd6be)
d07047d     CI at the head                    pass         2, listed below
=========== ================================= ============ ======================

Coverage passed each time (90% of lines and branches).

The two survivors of the last draw change no port behaviour for inputs that
the interface allows, so no test can catch them:

- ``hit_select.sv:74``, bit 5 of the difference stuck at 0 in the test for a
  non-zero distance, in the pixel layer. It only changes which of two hits
  32 apart on either side of the prediction wins a tie when the higher one
  is read first. Hits of a slot arrive in coordinate order, so the lower one
  is always read first and wins with or without the mutant. A test with the
  hits out of order would catch it, but such a slot breaks the interface's
  rule for the hit source.
- ``duplicate_filter.sv:135``, the loop that resets the age matrix starting
  at entry 1. A row of the matrix is read only for a valid entry, the valid
  bits reset, and storing an entry clears its whole row in the same cycle,
  so a row that missed its reset is cleared before it is ever read.
