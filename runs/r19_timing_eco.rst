===================================================
Run r19: timing ECO and port buffers on r18's route
===================================================

Variant ``eco`` is the routed database of run r18 (variant ``base``, RTL
frozen at commit 5d80254) after the timing ECO of ``flow/eco.tcl``, run by
``make eco VARIANT=eco ECO_FROM=base`` at 8 threads on r18's build. It
answers three open items of r18: the hold slack of +4.1 ps at FF, below the
4 to 6 ps by which hold inside a block has read worse in flat top-level
timing on this library; the setup slack of +6.6 ps; and the view
comparison's miss at ``out_tone[3]``.

1. Causes read on r18
=====================

OpenSTA on r18's ``6_final.odb`` with its ``6_final.spef`` read per corner
(flow constraints) gave the sign-off's worst slacks exactly, +6.64 ps setup
and +4.15 ps hold, and the same with the sign-off's own SS and FF
parasitics. Four hold ends stood below 10 ps, all ``u_accum.s9_run_sum``
bits fed by the clone ``u_accum.s8_restart_inverted$_DFF_P__clone1``
(4.1, 6.3, 6.6 and 7.9 ps), and one setup end below 25 ps
(``u_cmac.s1_x_re[18]`` from ``u_ldl.op[25]``, 6.6 ps).

The output ports' last buffers were read for their distance from the
pins. Placement had pulled seven of them more than 20 um inward, toward the
registers that feed them:

==================  ==============  =================
Port                Buffer          Distance from pin
==================  ==============  =================
``out_tone[3]``     ``output406``   120.9 um
``out_tone[2]``     ``output405``   81.3 um
``out_tone[0]``     ``output403``   75.2 um
``out_tone[1]``     ``output404``   70.0 um
``out_slot``        ``output398``   55.8 um
``out_chain[2]``    ``output390``   48.0 um
``out_prb[0]``      ``output391``   23.1 um
==================  ==============  =================

Every other output's buffer stands within 16.5 um of its pin. The port
net of ``out_tone[3]`` carries 18.2 fF of wire, which ``write_timing_model``
lumps into the pin; that is the cause of the view comparison's miss named
in r18's record.

2. The ECO
==========

``flow/eco.tcl`` reads the routed database and its parasitics, repairs
transitions and loads (nothing to repair on r18), puts a ``BUFx2`` at the
pin of every output whose driver stands more than 20 um away (the port net
keeps its name, and the long wire moves inside), repairs setup with a
margin of 25 ps and hold with a margin of 15 ps, legalizes only the new and
resized cells, and routes again.

First attempt: only the changed nets rerouted
---------------------------------------------

With margins of 20 ps setup and 10 ps hold, the repair swapped one cell's
threshold voltage on the setup path and inserted 2 hold buffers (repair's
estimate: setup +37.6 ps, hold +10.7 ps). Ten cells were new or resized,
and the wires of 19 of their nets and 10 nets of abutting cells were
taken off. The detailed route did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 569.   (pass 0, 38 min)
   [INFO DRT-0199]   Number of violations = 523.   (pass 1, 37 min)
   Metal Spacing      M1 195   M2 326
   [INFO DRT-0199]   Number of violations = 523.   (pass 2, 10 min)

The same 195 M1 and 326 M2 spacing violations stood after passes 1 and 2,
where the flow's own route of the same placement had ended with none. The
run was stopped in the fourth pass (peak 33.7 GB). It wrote no marker
file, so where the violations lay was not read.

Second attempt: the whole block routed again
--------------------------------------------

``PIMC_ECO_REROUTE = all`` takes every wire off after the incremental global
route, so that the router routes the whole block along the kept global
routes, as the flow's detailed route does. With the margins of 25 ps setup
and 15 ps hold, the repair swapped the same cell and inserted 22 hold
buffers (repair's estimate: setup +37.6 ps, hold +15.6 ps); 30 cells were
new or resized.

The route converged as the flow's own route of r18 had:

============================  ==============  ==============
Figure                        r18 (flow)      r19 (ECO)
============================  ==============  ==============
detailed route violations     17,546, 1,912,  17,554, 1,931,
after each pass               1,263, 49, 0    1,096, 15, 2,
                                              2, 0
detailed route time, peak     2 h 0 min,      1 h 58 min,
                              31.2 GB         33.1 GB
wire length                   654,061 um      654,119 um
============================  ==============  ==============

The whole ECO, from reading the database to the GDS, took 2 h 10 min
(started 20:48, GDS written at 22:58 on this machine's clock). The output
buffers of the seven ports now stand within 12.3 um of their pins, like
every other output's. ``make eco-views`` then found variant ``base`` up to
date, kept the ECO by its input stamp, and wrote the views of ``eco``
(commit dcba579).

3. Sign-off
===========

``RECORD=1 make signoff`` ran in the project checkout at commit dcba579,
which holds r19's views, on the same build (``scripts/signoff.sh eco``).
Its build step found variant ``base`` up to date and kept the ECO by its
input stamp. The sign-off gave SIGNOFF OPEN: 28 checks passed and ``rtl``
open, the tool row of ``signoff/pending`` with the same counts as in r18
(749 registers of the final netlist and 1,200 of the RTL without a
partner). Every own check of ``scripts/signoff.sh`` passed, 14 of 14, the
view comparison among them, so the ``views`` row left the pending list.

==============================  ==============  ==============
Figure                          r18             r19
==============================  ==============  ==============
setup slack, SS                 +6.6 ps         +37.7 ps
hold slack, FF                  +4.1 ps         +14.8 ps
standard cells                  81,360          81,389
SLVT share                      14.15%          14.15%
cell area                       11,578.2 um2    11,580.9 um2
wire length                     654,061 um      654,119 um
power (sign-off)                52.7 mW         52.7 mW
static drop VDD, VSS            1.94%, 1.95%    1.93%, 1.95%
worst transition, SS            0.272 ns        0.294 ns
``clk`` skew, SS and FF         93.7, 52.4 ps   93.8, 52.4 ps
shallowest stage, apply         683.4 ps (s5)   678.1 ps (s5)
shallowest stage, multiply-     767.5 ps (s4)   768.4 ps (s4)
accumulate
shallowest stage, conversion    767.6 ps (s1)   753.1 ps (s2)
reciprocal divisor              501.6 ps        504.3 ps
view comparison, largest port   -6.3 ps         -1.0 ps
difference (derated)            (out_tone[3])   (ring_out_data[2])
==============================  ==============  ==============

The worst setup path is now ``u_ldl.op[24]`` to a clone of
``u_cmac.s1_a_im[1]`` (+37.7 ps), and the worst hold path at FF runs from
``u_accum.s8_value[7][9]`` to ``u_accum.s9_run_sum[7][11]`` (+14.8 ps). The
lockstep run compared the RTL and r19's final netlist in 638,831 core and
75,143 ring cycles (seed 1) and 641,296 and 75,433 (seed 2) without a
difference. The static drop maps of ``scripts/ir_map.tcl`` (typical
corner, one toggle in ten cycles) read 1.29% on VDD and 1.49% on VSS, as
in r18.

``make abstract-check VARIANT=eco ABSTRACT_THREADS=4`` ran beside the
sign-off and passed in 48 minutes: all 1,059 reserved M7 tracks free in
the abstract and routed straight across both instances without a
violation, and 24 port paths per corner timed with the late and early
views, none negative. The least port slack is 42.8 ps (``ring_in_valid``
hold at FF), and the descriptor inputs' setup at SS is 136.2 ps (r18's
views: 135.0 ps), since the ECO changed no input path.

``signoff run signoff/pimc.toml -j 8 --release`` then ran on the same
build at commit 2efcb9d, with its own output folder, and gave SIGNOFF FAIL:
29 passed, failed ``rtl`` (the open tool row, which the release bars do not
accept), ``record`` passed (18 of 18 figures within their tolerance of
``runs/signoff.csv``). It took 35 minutes.

4. Not run or not checked
=========================

The first attempt's violations were not located, so whether they lay in
r18's routed layout or arose in the router's reading of it is not known.
(Run r21 later repeated that attempt and located them: the clock nets'
non-default rule against rails and neighbours.)
The sign-off's DRC deck ran on 114 of the 567 windows, as in r18, and the
detailed router's own check found no violation. The ECO leaves the flow
unchanged, so a new build of variant ``base`` would place the port buffers
as r18 did; the flow's placement does not hold them at the pins. The ECO's
hold margin of 15 ps came out at +14.8 ps after the new route. ``clk``
skew was not addressed.
