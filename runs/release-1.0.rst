Release 1.0
===========

Release 1.0 is the layout of commit 3991ff6. From one clean checkout of that
commit, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
(run signoff-2) and ``make handoff`` were run, and then
``signoff run --release`` at both levels. The hand-off scripts were mended
after that commit (commit 1def3b8: the scan table followed only the top's own
four pairs, and the read-back took scan bit 5 for the APB chain), so
``make handoff`` was also run from a clean checkout of commit 9fde12b, which
rebuilt both levels from synthesis. Its GDS and DEF of both levels are
byte-identical to those of the release checkout (SHA-256 16c99be590d7bd1b of
the top's GDS, 34476a53b802e339 of the engine's).

========================  ==============================================================  ==============
Run                       Verdict                                                         Time
========================  ==============================================================  ==============
make signoff              SIGNOFF PASS at both levels; scripts pass but the flat skew     54 min 42 s
make handoff at 3991ff6   every view built and read back; scan table of 4 pairs only      2 min 37 s
make handoff at 9fde12b   every view built and read back; 36 pairs, 30,756 flops          5 min 15 s
fec_engine --release      SIGNOFF PASS, 28 checks passed                                  about 10 min
canberra_fec --release    SIGNOFF PASS, 29 checks passed (record and levels included)     about 65 min
========================  ==============================================================  ==============

Both release runs compared their figures with runs/signoff.csv (record
passed) and found nothing open among the sign-off command's checks; the top's
levels check read the engine's PASS on the same GDS and RTL. Lock was not
applicable in the checkout, which holds no copy of the locked limits beside
it, and passes in CI.

The release does not cover the project's own flat skew script: 112.7 ps at
SS against 100 ps (74.3 ps at FF), which stands in signoff/pending with its
cause and attempts. The sign-off command does not judge that figure, so the
block as a whole is not signed off while it stays open.
