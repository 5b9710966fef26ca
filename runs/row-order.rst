Order of the rows in a check position
=====================================

The first check of the plan's schedule by the code script (commit
eb367ee) failed::

    FAIL  no shared block column within a shift, shifts 0 to 8 (21 pairs share)

With the rows of a check position taken as 0, 1, 2, row 2 of position c
(B0 columns j = 2 mod 3 of position c, B1 columns j = 1 mod 3 of c - 1) and
row 0 of position c + 1 (B1 columns j = 2 mod 3 of c, B2 columns
j = 1 mod 3 of c - 1) share 16 block columns. The later layer reads some of
those words up to 25 cycles before the earlier layer's write-back, for
every odd lag from 25 to 47. The engine's own bench showed 9 of 10 shifts'
counts wrong in that order.

Rows of one position touch disjoint block columns, so their order does not
change the decoding. Taking them as 2, 1, 0 removes every shared column
between adjacent layers, across the shift boundary too. One pair remains
(the last layer of shift 1 and the first of shift 2, both on position 0),
so the engine starts the shift after a shortened shift 0 to 2 only once its
write-back has ended. The specification, the code script and the engine
took this order, and the check then passed::

    PASS  no shared block column within a shift, shifts 0 to 8 (0 pairs share)
    PASS  no such hazard when a shortened shift is followed early, next start below 576 (0 offsets with a hazard)
    57 passed, 0 failed

The model's vectors were unchanged, as expected.
