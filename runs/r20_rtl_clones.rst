=================================================================
Run r20: where the rtl check loses the registers (trial netlists)
=================================================================

The sign-off's ``rtl`` check (signoff 1.6d) has stood open since run r12
with the same counts: 749 registers of the final netlist and 1,200 of the
RTL without a partner, and 5,310 of 9,707 registers' next states differing.
It is listed in ``signoff/pending`` as a tool row. This run finds the step
of the flow after which the check stops matching, and the netlist property
that it cannot handle. No design file was changed; the released database
is still run r19's.

1. Method
=========

Every netlist came from run r18's build (variant ``base``, RTL frozen at
commit 5d80254), which is also the start of r19's ECO. Each was judged
alone with

.. code-block:: text

   signoff run signoff/pimc.toml -D variant=NAME -j 4 --only rtl --out OWN_FOLDER

where the scratch folder of variant ``NAME`` held the database under test
as ``6_final.odb`` and r18's synthesized netlist as ``1_2_yosys.v``. Each
check took 216 to 360 seconds at 4 threads, three side by side.

Two kinds of database were judged:

* the flow's own stage results of r18: ``1_synth.odb`` (synthesized),
  ``2_floorplan.odb`` (after the scan swap of ``flow/scan_swap.tcl``),
  ``3_3_place_gp.odb`` (after ``flow/global_place_post.tcl``, which
  stitches the scan chains and clones registers over 32 loads) and
  ``4_cts.odb``;
* stand-alone OpenROAD sessions on r18's ``3_2_place_iop.odb``, which ran
  ``flow/scan_stitch.tcl`` and then either nothing, the committed
  ``flow/clone_fanout.tcl``, or a scratch copy of it. The copies either
  cloned only the registers whose names matched a pattern (a filter in its
  search for registers over the limit), or kept some of a register's loads
  on the original when the loads were shared out. The copies and the
  session script were not committed: they are trials, not part of the
  flow. These sessions skip global placement, so the clones are grouped by
  the skip-io placement; the full clone run (B below) gave nearly the flow's
  counts.

The check was also run again on r19's final database (variant ``eco``).

2. Results
==========

The flow's stages:

================================  ==========  =================================
Database                          Verdict     Without a partner (RTL, final);
                                              next states differing
================================  ==========  =================================
``1_synth.odb``                   PASS        none
``2_floorplan.odb`` (scan swap)   PASS        none
``3_3_place_gp.odb``              OPEN        1,200, 749; 5,310 of 9,707
``4_cts.odb``                     OPEN        1,200, 749; 5,310 of 9,707
r19 ``6_final.odb`` (again)       OPEN        1,200, 749; 5,310 of 9,707
================================  ==========  =================================

The check stops matching in the global placement step, where the scan
chains are stitched and the registers cloned. The trials on
``3_2_place_iop.odb`` separate the two and narrow the clones down:

=====  ===============================================  =======  ==========  ===================
Trial  Registers cloned                                 Clones   Verdict     Without a partner
                                                                             (RTL, final)
=====  ===============================================  =======  ==========  ===================
A      none (scan stitching alone)                      0        PASS
B      all over 32 loads (the committed script)         762      OPEN        1,223, 777
E1     all but the three unnamed registers              722      OPEN        1,200, 717
E2     only the three unnamed registers                 40       PASS
E7     all outside ``u_solve_ctrl``                     349      PASS
E6     only ``u_solve_ctrl``                            413      OPEN        1,177, 446
E8     only ``u_solve_ctrl.u_ldl`` (28 registers)       68       OPEN        1,175, 224
E9     only the lane (``g_lane``, 110 registers)        244      OPEN        1,179, 350
E10    the rest of ``u_solve_ctrl`` (25 registers)      101      OPEN        1,223, 256
E11    only ``u_ldl.op[13]``                            11       PASS
E12    only ``u_solve_ctrl.group[1]``                   19       PASS
E13    only ``u_cmac.s3_shift[0]``                      6        PASS
E14    ``u_ldl.op`` (10 registers)                      37       PASS
E15    ``u_ldl.pc`` and ``u_ldl.s3_write``              27       OPEN        1,170, 176
E16    ``u_ldl.u_recip`` (3 registers)                  4        PASS
E17    ``u_ldl.pc`` (5 registers)                       5        OPEN        1,220, 216
E18    ``u_ldl.s3_write`` (10 registers)                22       PASS
E19    ``u_ldl.s3_write[1]``                            3        PASS
=====  ===============================================  =======  ==========  ===================

One clone of each bit of the factor unit's 5-bit program counter
``u_ldl.pc`` is enough (E17): 1,220 registers of the RTL then lose their
partners across the whole design, among them registers that synthesis
merged, renamed or removed as constant (``u_apply.s3_products``,
``u_accum.s6_one``, ``u_accum.s8_value``), which the check matches when
there is no clone. The clones are exact copies: each has its original's
``D`` net, clock net and scan enable (held at 0 by ``[[inserted]]``), and
the original's loads are shared between them. What E17, E15 and E8 to E10
have and the passing trials lack is a clone that feeds the next-state cone
of a cloned register (the logic that computes its ``D``, back to
registers, macros and ports): the counter's next state reads its own bits,
so with clones the originals' next states read clones. A single cloned
register (E11 to E13, E19) or a pipeline of them (E18) passes.

Three rules for sharing out the loads were tried on the same trial
netlists, each keeping some loads on the original register:

=====  ===============================================  =======  =======  ====================
Trial  Loads kept on the original                       Clones   Verdict  Registers still over
                                                                          32 loads
=====  ===============================================  =======  =======  ====================
F17    as E17, loads in the next-state cones of the     5        PASS     0
       cloned bits
F      loads in the next-state cone of any cloned       685      PASS     27 (largest 785,
       register                                                           ``_123856_``)
G      loads on a loop through the register (same       581      PASS     97
       strongly connected component of the cell
       graph; largest component 22,475 cells)
H      loads in the cone of a cloned register that      757      OPEN     7
       comes no later in an order of the cloned         (1,204,
       registers (loops between them broken)            744)
=====  ===============================================  =======  =======  ====================

F17, F and G pass, so the check handles clones only while no clone feeds
the next state of a cloned register. H, which allows such a feed wherever
the registers can be taken in order, fails like B. F and G leave 27 and 97
registers above the architecture's fanout limit of 32, against which the
routed fanout check (``scripts/check_fanout.py``) passes today.

3. Decision
===========

The ``rtl`` row stays open as a tool row. The sign-off's help counts
cloned registers as handled, and the clones here are exact copies; the
check fails on five of them and then loses partners for over a thousand
registers that it matches without them. Keeping the loads on the originals
(F, G) would pass the check only by breaking the fanout limit, which
would weaken the design to get round the check, so the committed flow and
the released database (r19) are unchanged. The reason in
``signoff/pending`` now names the cause found here. The lockstep run
(``tests/lockstep/run.sh``), which drives the RTL and the final netlist
alike and compares every output but ``scan_out`` in every cycle, still
stands in, with ``equiv`` (final against synthesized netlist) and
``gatesim`` passing on the same layout.

4. Not run or not checked
=========================

The trials with cloning ran on the skip-io placement, not on the flow's
global placement, so their clone groups differ from the flow's; only the
flow's own stage results (the first table) are those of r18. Rules F and
G were judged by the rtl check and their counts of registers over the
limit only, not placed, timed or routed. Why the check loses partners far
from the clones was not examined; the check is the sign-off's own and is
not audited here. No other version of the sign-off was available.
