==================================================
Run r24: the base flow rebuilt on a new machine
==================================================

The machine was replaced and its build folder was empty. ``make views
VARIANT=base`` ran at commit a833705 from an empty build folder, at 8
threads (the Makefile's ``NUM_CORES``), to show that r18's database
rebuilds from committed files on another machine of the same kind. Among
the files that the base flow reads, only the Makefile's ECO and sign-off
targets and ``flow/eco.tcl`` changed since r18 (commit f18d484). ``make ci``
ran at low priority beside the first 19 minutes (synthesis and placement).

1. Result
=========

============================  ====================  ====================
Figure                        r18                   r24
============================  ====================  ====================
``4_1_cts.odb``, SHA-1        205126da0cdc50cc1c66  205126da0cdc50cc1c66
global route wire length      798,637 um            798,637 um
detailed route violations     17,546, 1,912,        17,546, 1,912,
after each pass               1,263, 49, 0          1,263, 49, 0
detailed route time, peak     2 h 0 min, 31.2 GB    1 h 17 min, 30.2 GB
build to views                3 h 11 min            2 h 22 min
============================  ====================  ====================

The LEF abstract and the four Liberty files that ``flow/views.tcl`` wrote
from this build equal, line for line, those committed with r18's views at
commit 5ef990d (``diff`` of each file printed nothing; ``flow/views.tcl``
is unchanged since then). So r18's routed database rebuilds on this
machine, and the released ECO starts from the same input.

2. Not run or not checked
=========================

The timing ECO (``make eco-build VARIANT=eco ECO_FROM=base``) was started
on this build and stopped at the start of its detailed route, for lack of
time in the session; it did not reach a database, so r19's database was
not rebuilt on this machine (run r22 rebuilt it to the byte on the former
machine). No sign-off ran on this build, and the rtl check was not tried
again, since the signoff version (1.6d) is the one of run r23. The SHA-256
of r18's ``6_final.odb`` was never recorded, so the final database was
compared through its views, not its bytes.
