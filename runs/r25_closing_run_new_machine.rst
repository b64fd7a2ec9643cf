======================================================
Run r25: the closing run repeated on a new machine
======================================================

The machine was replaced and its build folder was empty. ``RECORD=1 make
signoff`` ran at commit e7d107a from an empty build folder, at 8 threads
(the Makefile's ``NUM_CORES``; the sign-off's own run at ``-j 8``), with
nothing else running beside it until the sign-off had ended. It built
variant ``base`` from synthesis to GDS and views, the timing ECO on its
routed database and the ECO's views (``make eco-views``), ran the 14 own
checks of ``scripts/signoff.sh``, and the sign-off with every group in both
modes. Among the files that the build reads, none changed since r19 and
r22 (the flow, ``flow/eco.tcl`` and the Makefile's ECO recipe are those of
commit 73ffb08); the signoff version is 1.6d, as in r19 and r23.

1. Build
========

==================================  ========================  ======================
Figure                              Former runs               r25
==================================  ========================  ======================
``4_1_cts.odb`` (base), SHA-1       205126da0cdc50cc1c66      205126da0cdc50cc1c66
                                    (r18, r24)
base detailed route violations      17,546, 1,912, 1,263,     17,546, 1,912, 1,263,
after each pass                     49, 0 (r24)               49, 0
base ``6_final.odb``, SHA-256       dbb5a01c... (r24)         dbb5a01c...
ECO detailed route violations       17,554, 1,931, 1,096,     the same
after each pass                     15, 2, 2, 0 (r22)
ECO ``6_final.odb``, SHA-256        037e312e... (r19, r22)    037e312e...
base detailed route, peak           1 h 17 min, 30.2 GB       51 min, 30.7 GB
                                    (r24)
ECO detailed route, peak            1 h 42 min, 33.2 GB       1 h 14 min, 32.9 GB
                                    (r22)
base flow to views                  2 h 22 min (r24)          1 h 29 min
ECO to GDS                          1 h 52 min (r22)          1 h 24 min
``make signoff``, start to end      not recorded              3 h 26 min
==================================  ========================  ======================

The released database (r19's) was rebuilt on this machine to the byte, and
the base database to the byte of r24's. Run times differ between machines
of the same kind; the database and the route passes do not.

2. Sign-off and own checks
==========================

The sign-off gave SIGNOFF OPEN, 28 passed, open ``rtl``, not applicable
frozen, antenna, levels, faults and record, in 1,556 s, as r19. The 16
figures that ``--record`` wrote to ``runs/signoff.csv`` equal those of r19
to the last digit (``git diff`` of the file printed nothing): setup slack
+37.7 ps at SS, hold slack +14.8 ps at FF, 70,695 synthesized cells,
standard-cell area 11,581 um2, power 52.7 mW. The ``rtl`` check gave r19's
and r23's counts: 20 of 62 outputs not matched, 5,310 of 9,707 next states
differing, 146 of 1,356 macro inputs differing, 1,200 registers of the RTL
without a partner.

All 14 own checks passed: floorplan, routed layout, fanout, SLVT (11,516 of
81,389 cells, 14.15%), stage report, clock report (``clk`` skew 93.8 ps at
SS and 52.4 ps at FF; ``clk_ring`` 27.3 and 12.3 ps), scan shift, four-state,
lockstep with seed 1 (638,831 core and 75,143 ring cycles) and seed 2
(641,296 and 75,433), view comparison, parasitic comparison and hand-off.

3. Not run or not checked
=========================

The top-level acceptance check of the abstract (``make abstract-check``)
and the release run (``signoff run --release``) were not run on this
build; the committed views equal the rebuilt ones (the sign-off's
``rebuilt`` group passed), so r19's results of both stand for the same
files. The ``rtl`` check was judged once, inside the sign-off, at the same
version as before. A different thread count was not tried.
