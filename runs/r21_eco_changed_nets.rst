===================================================================
Run r21: the timing ECO with only the changed nets rerouted (trial)
===================================================================

Run r19's first ECO attempt rerouted only the nets of the new and resized
cells and of the cells beside them, and its detailed route stood at 569,
523 and 523 violations (195 M1 and 326 M2 spacing) until it was stopped.
No marker file was written, so where they lay was not known. This trial
repeats that attempt with r19's released repair, so that the router's
markers can be read. It changed no design file, and its database is not
used.

1. Run
======

``flow/eco.tcl`` of commit 73ffb08 (unchanged since) ran on r18's routed
database (variant ``base``) in a variant of its own (``ecoloc``), with the
settings of ``make eco`` except ``PIMC_ECO_REROUTE``, which was left unset
so that only the changed nets lose their wires, at 8 threads. The repair
was r19's: one threshold-voltage swap, 22 hold buffers and 7 port buffers,
30 new or resized cells, with the wires of their 59 nets and of 63 signal
nets of abutting cells taken off.

The detailed route wrote a marker file after each pass from the second:

======  ==========  ========  ==============================================
Pass    Violations  Time      By type and layer
======  ==========  ========  ==============================================
0       689         29 min    M1 195 and M2 332 metal spacing, 79 shorts
                              (M2 to M6), 31 end-of-line keep-outs, the rest
                              end-of-line, cut spacing and rechecks
1       525         30 min    (markers ``6_0_eco_drc.rpt-1.rpt``)
2       523         8 min     M1 195 and M2 326 metal spacing, 1 M3 short,
                              1 V5 cut spacing
======  ==========  ========  ==============================================

The counts of passes 0 to 2 repeat the first attempt's (569, 523, 523)
in kind: the same 195 M1 and 326 M2 spacing violations stand from the
second pass on. The run was stopped in the fourth pass (peak 33.2 GB).

2. Where the violations lie
===========================

The markers of pass 2 were read against the database. All 521 metal
spacing violations involve a net with the clock tree's non-default rule,
which doubles the spacing on M1 to M7 (36 nm on M1 and M2); 468 of them
lie between such a net and a supply rail, the rest between such a net and
another net or cell. The 190 nets that carry the rule are the clock tree's
nets (``clknet_*``) and the clock gates' outputs, none of which the ECO
rerouted. The markers are tiny (the rule's extra 18 nm), spread over the
die from x 40.9 to 164.1 um and y 46.7 to 262.7 um, a median of 21.8 um
(at most 52.1 um) from the nearest new or resized cell, inside the regions that the router
worked on around the changed nets.

So the router checks the untouched clock nets' existing wires against
their double spacing wherever it works near them, finds them too close to
the rails and neighbours, and cannot move them, since they keep their
wires. The flow's detailed route of the same database ended with none, and
r19's second attempt, which takes every wire off and routes the clock nets
again, ended with none as well. Whether the flow's route met the rule
there or did not check it against the rails was not examined. The
sign-off's DRC deck, which knows no non-default rule, passed on r18 and
r19.

3. Consequence
==============

An ECO on this block that reroutes only the changed nets does not converge
while the clock nets keep their wires; the released ECO
(``PIMC_ECO_REROUTE = all``) stays as it is. A shorter ECO route could
take the wires off the changed nets and the clock nets together; that was
not tried.

4. Not run or not checked
=========================

The trial was not routed to the end, so no database, timing or GDS came
of it. The flow's own route log was not searched for these rule checks.
