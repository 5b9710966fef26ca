Release 1.0
===========

Release 1.0 is the layout of commit 3991ff6. From one clean checkout of that
commit, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
(run signoff-2) and ``make handoff`` were run, and then
``signoff run --release`` at both levels.

========================  ==============================================================  ==============
Run                       Verdict                                                         Time
========================  ==============================================================  ==============
make signoff              SIGNOFF PASS at both levels; scripts pass but the flat skew     54 min 42 s
make handoff              every view built and read back                                  see below
fec_engine --release      SIGNOFF PASS, 28 checks passed                                  about 10 min
canberra_fec --release    not finished when this record was written                       --
========================  ==============================================================  ==============

The engine's release run compared its figures with runs/signoff.csv (record
passed) and found nothing open. The top's release run was still running
when this record was written, so its verdict is not recorded here. The one
open item of the block, the flat skew of 112.7 ps against 100 ps, stands in
signoff/pending, and a release run counts every pending row as open.
