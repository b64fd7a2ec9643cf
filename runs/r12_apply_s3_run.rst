=====================================================================
Run r12: partial products into apply s3, closing run from a clean build
=====================================================================

Variant ``base`` is the closing run of the new RTL freeze: ``RECORD=1 make
signoff`` in the project checkout from an empty build folder, at commit
5d80254 and 8 threads. It is the first run of the RTL with the apply's
partial product selection moved from s4 into s3, and of the flow with 20%
transition and load margins in every ``repair_design``.

1. Changes against r11
======================

=============================  =====================================================
Miss of r11                    Change
=============================  =====================================================
apply s3 416.5 ps against      Booth recoding and partial product selection in s3
470.5 ps (stage report)        (``rtl/pimc_apply.sv``); s4 keeps the five carry-save
                               levels. The weight is taken from the macro's output
                               in the cycle after a read and from the held weight
                               register otherwise, as before. Latency stays six
                               cycles, the arithmetic and the model are unchanged.
74 data pins over 0.32 ns at   ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% in
SS once routed (worst 26%      ``flow/config.mk``, for every ``repair_design`` of the
over)                          flow
ECO stopped on DRT-1231        ``flow/eco.tcl`` also reroutes the signal nets of
                               cells that abut a new or resized cell in its row,
                               and routes again, at most three times, when the
                               router names a pin without an access point
=============================  =====================================================

The first synthesis of the change (commit abe6378, stopped after the
floorplan) named 981 of the new stage-3 registers after an alias wire of
stage 4 (``u_apply.g_s4_part[..].g_level[0].rows``), and 6 after a row that
the first carry-save level passed through. The stage report finds stages by
register name, so it would not have counted them as s3. Commit 5d80254
makes the first level of s4 read the s3 registers directly, with the rows
padded to whole groups of three; all 987 then keep the name
``u_apply.s3_products``. The bench (10 runs) and the apply unit bench pass
on the RTL of both commits, and the sign-off groups design, bench, coverage
and mutants pass on 5d80254 (mutants: the same two survivors as in r11).

2. Synthesis and placement
==========================

=============================  ==================  ==================
Figure                         r11 (``c1``)        r12 (``base``)
=============================  ==================  ==================
synthesized cells              66,970              70,703
synthesized area (um2)         28,139.2            28,609.1
flip-flops                     7,662               8,427
starting utilization           0.526               0.5265
=============================  ==================  ==================

The 765 added flip-flops are the stage-3 partial product rows (987 bits less
the 222 Booth controls and top inversion counts that they replace). Placement
repair ended at +3.4 ps setup with the flow constraints (no margin in that
step), the tree step's repair at +27.4 ps, and global routing's repair at
+45.1 ps setup and +25.0 ps hold with the 45 and 25 ps margins, without
overflow (M2 36%, M3 38% of their adjusted capacity).

The tree step again spent its hold repair on one scan input
(``u_solve_ctrl.u_ldl.running`` SI, -52.8 ps with the 25 ps margin, ended
at -5.4 ps) that global routing's repair then met.

``clk`` skew after the tree step is 99.4 ps at SS and 63.0 ps at FF (r11:
58.1 and 57.6), with insertion from 468.4 to 567.8 ps at SS. The latest
sinks are the weight macros' clock gates (545.9 and 567.8 ps) and ten
gated groups of 48 flip-flops at 529 to 536 ps.

3. Routing and finish
=====================

Detailed routing took 2 h 4 min at 8 threads (peak 32.3 GB), with
violations after each pass of 15,846, 1,763, 1,056, 47 and 0 (r11: 14,975,
1,632, 850, 30 and 0 in 1 h 53 min). The finish, the grid ECO and the
extraction followed without error, and the views were written one corner per
session.

A look at the routed transitions with the flow's own timer (OpenROAD
``report_check_types -max_slew`` on the final database and SPEF at SS, a
script outside the repository, calibrated on r11 where it listed the same
74 pins as the sign-off) found no pin over 0.32 ns, so the slew row was
taken off the pending list before the sign-off ran.

4. Sign-off
===========

``scripts/signoff.sh`` started the sign-off in the background once the
views were built. That run was stopped within a minute, the rebuilt LEF and
Liberty views were committed (commit a4d6525, with the slew row taken off
the pending list), and ``signoff run signoff/pimc.toml -j 8 -D
variant=base --record`` was started again by hand on the same build, so
that ``rebuilt`` compares the committed views with this run's. The own
checks of ``scripts/signoff.sh`` ran on beside it; the script counts its
stopped sign-off as a failed step.

While it ran, the goals check was found to miss: ``flow/floorplan.py``
sizes the core from the synthesized cell area at 53% and 1.3:1, and snaps
its height up to the 8.64 um grid. With 495 um2 more cells the core became
204.768 x 267.840 um and the die 209.088 x 272.160 um (56,905 um2) against
the ceiling of 56,500. A row for it was added to ``signoff/pending``.
