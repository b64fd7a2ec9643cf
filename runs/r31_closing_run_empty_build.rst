====================================================
Run r31: the closing run of r30 from an empty folder
====================================================

Run r30 made the released database on r25's build, whose base stages its
stamps kept. This run is ``RECORD=1 make signoff`` in the project
checkout from an empty build folder (``build/`` linked to a new, empty
folder), started at commit e296536, at 8 threads (the Makefile's
``NUM_CORES``; the sign-off at ``-j 8``), with nothing else running. The
files that the build reads are those of commits 505b8eb (flow, ECO,
checks) and ee222f2 (views) and did not change during the run; only
documents were committed beside it.

1. Build
========

==================================  ========================  ======================
Figure                              Former runs               r31
==================================  ========================  ======================
base detailed route violations      17,546, 1,912, 1,263,     the same
after each pass                     49, 0 (r24, r25)
base ``6_final.odb``, SHA-256       dbb5a01c... (r24, r25)    dbb5a01c...
base detailed route, peak           51 min, 30.7 GB (r25)     46 min, 30.3 GB
base flow to views                  1 h 29 min (r25)          1 h 21 min
ECO detailed route violations       3,526, 68, 25, 1, 1, 0    the same
after each pass                     (r29, r30)
ECO ``6_final.odb``, SHA-256        5c72f713... (r29, r30)    5c72f713...
ECO detailed route, peak            38 min, 33.4 GB (r30)     37 min, 33.5 GB
ECO to GDS                          45 min (r30)              45 min
LEF and four Liberty views          committed at ee222f2      equal
==================================  ========================  ======================

The released database of r30 was rebuilt from an empty folder to the
byte, and the base database to the byte of r18's, r24's and r25's.

2. Sign-off and own checks
==========================

The build step built every stage. The sign-off (signoff 1.6d, 1,565 s)
gave SIGNOFF OPEN: 28 passed, open ``rtl`` with the counts of r19 and r30
(20 of 62 outputs differing, 1,200 registers of the RTL and 749 of the
final netlist without a partner), not applicable frozen, antenna, levels
and faults. ``record`` wrote its 16 figures to ``runs/signoff.csv``, which
came out equal to r30's committed file (no change). All 15 own checks of
``scripts/signoff.sh`` passed. ``make signoff`` took 2 h 37 min from start
to end (started 02:06, ended 04:43 on this machine's clock).

3. Decision
===========

The released database, its views and its figures rebuild from the
committed files in an empty folder, so r30's results stand as the closing
run's. Nothing was changed.

4. Not run
==========

The abstract check and the release run were not repeated on this build,
since its database and views equal r30's, on which they ran. The run ran
once, at 8 threads.
