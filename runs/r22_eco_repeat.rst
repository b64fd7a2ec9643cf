=================================================
Run r22: the timing ECO repeated from r18's route
=================================================

The released database (run r19) is r18's routed database after the timing
ECO. The flow, the ECO script and the Makefile are unchanged since the ECO
ran (commit 73ffb08). This run repeats the ECO from the same input in a
variant of its own, to show that the committed files give the released
database again, and that the ECO repeats exactly at a fixed thread count.

1. Run
======

``make eco VARIANT=eco_repro ECO_FROM=base`` at commit 6cc7fdd, at 8
threads (the Makefile's ``NUM_CORES``), on r18's build (variant
``base``), with nothing else running beside its detailed route. It took
1 h 52 min from start to GDS (03:51 to 05:43 on this machine's clock);
the detailed route took 1 h 42 min at a peak of 33.2 GB (r19: 1 h 58 min,
33.1 GB, beside other work).

2. Result
=========

The repair gave the same log lines as r19's (one threshold-voltage swap,
22 hold buffers, 7 port buffers, the same slack estimates), and the
detailed route the same violation counts after each pass: 17,554, 1,931,
1,096, 15, 2, 2 and 0.

==========================  =============================================
Output                      Against r19 (variant ``eco``)
==========================  =============================================
``6_final.odb``             the same bytes (SHA-256 037e312e...)
``6_final.def``             the same bytes
``6_final.v``               the same bytes
``6_final.spef``            the same bytes but the ``*DATE`` line
``6_final.gds``             the same records but the dates of the
                            library and of its 228 structures
``6_report.json``           the same figures but run times and memory
==========================  =============================================

So the released database rebuilds from committed files, and the sign-off
figures of r19 hold for it. The views were not written again from this
variant, and no sign-off ran on it: its database is r19's.

3. Not run or not checked
=========================

The flow's stages before the ECO (variant ``base``, run r18) were not
built again in this run; r18 built them from an empty folder at commit
f18d484, and since then only ``flow/views.tcl`` (the views, not the
database) and the Makefile's ECO and sign-off targets have changed among
the files that they read. A different thread count was not tried.
