==========================================================================
Run r13: outline from the starting netlist, closing run from a clean build
==========================================================================

Variant ``base`` is a closing run of the RTL frozen at commit 5d80254, with
the outline sized on the netlist that placement starts from. ``make views``
started at commit fbd7725 from an empty build folder at 8 threads. Commit
337bc21 (the lockstep test and its place in CI and in the sign-off script)
landed while it ran, and changes no input of the flow. The rebuilt LEF and
Liberty views were then committed (commit ee565ef), and ``RECORD=1 make
signoff`` ran in the project checkout at that commit on the same build. Its
build step found every stage up to date and only wrote the clock report
again.

1. Change against r12
=====================

=============================  =====================================================
Miss of r12                    Change
=============================  =====================================================
die 56,905 um2 against the     The outline is sized on the netlist that placement
ceiling of 56,500              starts from. ``flow/start_netlist.tcl`` makes the
                               floorplan step's own netlist edits (dead logic, and
                               the synthesis buffers under ``REMOVE_ABC_BUFFERS``)
                               on the synthesized database in a session of its own,
                               and ``flow/floorplan.py`` sizes the core at 53% of
                               that. ``scripts/check_floorplan.py`` holds the
                               starting utilization against the same database.
no own check of the RTL        ``tests/lockstep/run.sh`` drives the RTL and a gate
against a netlist              netlist alike and compares every output in every
                               cycle. It runs in CI on the synthesized netlist and in
                               ``scripts/signoff.sh`` on the routed one.
=============================  =====================================================

In r12 the floorplan step removed 5,430 synthesis buffers and 1,386 dead
cells (511 um2) after the outline had been sized with them, so the real
start was 51.8%, not 53%. The RTL, the synthesis and every other setting are
those of r12, and synthesis gave the same netlist (28,609.1 um2 with
macros).

.. code-block:: text

   Removed 1386 unused instances and 1386 unused nets.
   [INFO RSZ-0026] Removed 5430 buffers.
   outline: core 202.932 x 265.680 um, cells 8662.8 um2, macros 19701.6 um2, utilization 0.5261

2. Placement, clock tree and global route
=========================================

=============================  ==================  ==================
Figure                         r12                 r13
=============================  ==================  ==================
core (um)                      204.768 x 267.840   202.932 x 265.680
die (um2)                      56,905              55,958
cells at the start (um2)       9,173.9 (counted)   8,662.8
placement repair, setup        +3.4 ps             +0.2 ps
tree step repair, setup/hold   +27.4 / -5.4 ps     +45.2 / -17.9 ps
global route repair, setup     +45.1 ps            +45.7 ps
global route repair, hold      +25.0 ps            +25.0 ps
overflow                       0                   0
M2 / M3 usage                  36% / 38%           37.3% / 38.8%
``clk`` skew after the tree    99.4 ps             113.3 ps
=============================  ==================  ==================

The setup and hold figures of the repairs are those that each repair
reports, against its margin (45 ps setup, 25 ps hold). The tree step again
spent its hold repair on scan inputs (``u_solve_ctrl.u_ldl.s3_write[5]``
SI, -17.9 ps) that global routing's repair then met.

3. Routing and finish
=====================

Detailed routing took 2 h 8 min at 8 threads (peak 31.6 GB), with
violations after each pass of 17,651, 1,999, 1,109, 49, 6, 6 and 0 (r12:
15,846, 1,763, 1,056, 47 and 0 in 2 h 4 min). The finish and the views
followed without error. The bump feed points that
``scripts/power_sources.py`` generates from this layout equal the committed
``signoff/pimc.power.toml``, because the smaller die keeps the same 20
bumps of each rail on the same straps.

4. Sign-off
===========

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   OPEN  rtl          3 of 6 items passed, 2295 s
           note: 749 registers of the final netlist have no partner: _123856__invert1_y,
             _123856__clone1, _123856__clone10, _123856__clone11, _123856__clone12 and 744 more
   SIGNOFF OPEN pimc (not signed off): 28 passed; open: rtl; not applicable: frozen,
     antenna, levels, faults, record

=============================  ==================  ==================
Figure                         r12                 r13
=============================  ==================  ==================
die area (um2)                 56,905 (over)       55,958
setup slack, SS                +24.9 ps            +30.3 ps
hold slack, FF                 +8.6 ps             +14.5 ps
worst slew at SS               0.311 ns            0.306 ns
``clk`` skew (sign-off)        75.3 ps             94.9 ps
port register skew, SS         18.3 ps             33.5 ps (limit 47.1)
IR drop VDD / VSS              1.14% / 1.50%       1.94% / 2.43%
routed cells                   81,752              81,790
cell area (um2)                11,612.0            11,607.4
power                          53.0 mW             53.0 mW
mutants, all / control         29 of 30, 19 of 20  29 of 30, 19 of 20
DRC windows drawn              118 of 588          114 of 567
=============================  ==================  ==================

The worst setup path is again the lane multiplier's operand
(``_123856__clone24`` to a clone of ``u_cmac.s1_a_im[11]``). The worst hold
at FF moved from the SRAM address of r12 to ``u_solve_ctrl.u_ldl.shift``
into ``u_solve_ctrl.round_shifts`` (+14.5 ps). The rtl check stays open with
its 'tool:' reason; it found no partner for 749 registers of the final
netlist and 1,200 of the RTL.

The worst static drop of both rails lies at (109.1, 96.4) um, on
``delaybuf_35_clk``, ``delaybuf_27_clk`` and ``clkbuf_0__062563_``, in the
7 um gap between ``u_acc_ram3`` and ``u_wgt_ram0``, where the tree builder
placed two delay buffers and the root buffer of one gated branch. In
r12 the worst point lay at (85.3, 21.6) um. The drop is within the limit,
but it leaves the SoC 0.5% of VSS at this macro. The port register skew
rose with the tree's skew and stays within its limit.

5. Cause of the larger ``clk`` skew since r12
=============================================

The tree of r12 (99.4 ps after the tree step, 75.3 ps at sign-off, against
r11's 58.1 and 55.3) was read on copies of the r11 and r12 databases, with
the tree builder run again from each ``3_place.odb`` with its balancing
trace (it reproduced 45 and 32 delay buffers). The 989 new
``u_apply.s3_products`` registers are on the ungated register tree, so no
clock gate enable is involved. Three effects add up, all above the clock
gates.

* The builder balances every branch to the latest by its own estimate. In
  r12 that was the 566-flop ``u_pack`` gate at 502.9 ps, 121 ps after its
  register tree (r11: 442.8 against 356.5), which the flow's timer has 70 ps
  early. The builder therefore inserted 42 delay buffers for ``clk`` (r11:
  31). Eight of them in a row above the weight macros' clock gates and one
  accumulator gate make those 42 to 68 ps late (567.8 ps for
  ``u_wgt_ram0``). Ten gated groups of 48 flip-flops hang on
  ``delaybuf_31``, which legalization in ``flow/cts_setup.tcl`` moved from
  x = 110.0 to 137.7 um, across ``u_wgt_ram0``, 28 to 34 ps late.
  ``flow/cts_balance.tcl`` only adds delay, so it leaves late branches as
  they are (r11 had none before the balance, r12 had 19).
* The repair after the balance (``flow/cts_repair.tcl``) swapped nine clock
  cells to SLVT in r12 (none in r11), which moved their branches 23 to 41 ps
  early and set the early end (468.4 ps).
* The register tree has seven levels against six. ``clkbuf_5_16`` sits
  87 um from its eight leaf buffers west of ``u_acc_ram3`` (net HPWL
  114.7 um, leaf input transition 163 ps), and those leaves reach 552.7 ps.
  The leaf nets themselves are short (mean HPWL 15.7 um).

A replay of candidate changes on each run's tree before the balance, with
nothing written, gave these skews after the tree step:

==============================================  ===========  ===========
Change                                          r12          r11
==============================================  ===========  ===========
as run                                          99.4 ps      58.1 ps
clock cells held during the repair after the    96.5 ps      58.1 ps
balance
held cells, far register-tree buffers moved to  64.9 ps      51.6 ps
their loads' centre, and the delay buffer just
above a branch more than 24 ps late taken out
where it has one load
==============================================  ===========  ===========

The changes were not applied in r13, which was already running. They were
then tried on r13's repaired placement, in the tree step alone (variant
``skew`` in a scratch folder, 4 threads, the two changed scripts kept
outside the repository). They moved seven register-tree buffers and took
out ``delaybuf_25_clk`` and ``delaybuf_19_clk``, but the skew after the
tree step stayed at 113.4 ps (r13: 113.3 ps). The late end of r13's tree is
not the weight macros' gates but ten gated groups of 48 flip-flops at 577
to 585 ps, 70 ps after the mean, behind delay buffers that they share with
other branches, which the rule leaves in place. The replay on r12 therefore
does not carry over, and the changes are not taken into the flow. The next
attempt must start from the builder's target (the ``u_pack`` gate that it
reads 121 ps late) rather than from its delay buffers.

6. Own checks
=============

``scripts/signoff.sh`` passed floorplan, routed (logic cells use 33.9% of
the free core), fanout (largest 32), SLVT (14.14%), stages, clocks, scan
(eight chains shifted on the final netlist), xprop, lockstep, parasitics and
hand-off, and counted the sign-off as passed (SIGNOFF OPEN). views failed
as listed in ``signoff/pending`` (no derates, late clock-to-output only;
``ring_out_valid`` early clock-to-output 90.0 ps optimistic at SS).

The lockstep run on r13's final netlist took 583 s:

.. code-block:: text

   lockstep: PASS   (569,390 core and 66,975 ring cycles compared, 0 differing)

On r12's netlists it passed as well, and a copy of the synthesized netlist
with ``u_apply.corrected[3]`` driven by OA21 in place of AO21 failed at core
cycle 1,254 (``out_y_i rtl 0x6ef gates 0x6e7``). The two case phases also
hold the RTL's output to the case files, which shows that the solves ran.

The stage report passed:

.. code-block:: text

   Shallowest register-to-register stage of each pipeline (at least 470.5 ps):
     apply                s6           658.6 ps  ok
     multiply-accumulate  s3           770.7 ps  ok
     conversion           s1           708.6 ps  ok
     reciprocal           divisor      506.1 ps  ok
   stage_report: PASS

``make abstract-check`` passed on r13's views: 1,059 of 1,059 channel
tracks free in the abstract and routed straight across two instances
without a violation, and 24 port paths per corner, none negative (55 min
29 s at four threads, ``runs/r10_abstract_check.rst``).

The release run (``signoff run --release`` on this build at commit
ee565ef) gave SIGNOFF FAIL, 29 passed, failed rtl, the one open item,
which the release bars do not accept (``doc/release_notes.rst``).

7. Not checked
==============

The DRC deck ran on 114 of 567 windows. The timing ECO has no completed
run, and none was needed for r13. The clock tree changes found on r12's
tree were tried only in the tree step, where they did not help. The lockstep run uses one seed and
holds the scan pins at 0.
