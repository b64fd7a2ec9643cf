======================================================================
Run r23: the rtl check again, and with the unmatched registers listed
======================================================================

The sign-off's ``rtl`` check is the one open item of run r19 (a tool row in
``signoff/pending``). Run r20 found that it fails once a clone feeds the
next state of a cloned register. This run tried the check again at the
same tool version, and then tried the one setting that the tool documents
for registers whose partners it cannot find. No design or flow file was
changed; the released database is still run r19's.

1. The check again on r19
=========================

``signoff --version`` still reads 1.6d. The check alone on r19's build
(variant ``eco``):

.. code-block:: text

   signoff run signoff/pimc.toml -j 4 --only rtl --out OWN_FOLDER

It took 285 s and gave the same result as r18, r19 and r20: 20 of 62
outputs not matched (``out_valid``, ``out_slot``, ``out_chain``,
``out_prb``, ``out_symbol``, ``out_tone``), 5,310 of 9,707 registers' next
states differing, 146 of 1,356 macro inputs differing, 1,200 registers of
the RTL and 749 of the final netlist without a partner. Clocks and resets
of all 9,148 matched registers are proved equal.

2. The unmatched registers listed under [[retimed]]
===================================================

``signoff help logic`` lets a configuration list registers of the RTL that
synthesis moved (``[[retimed]]``): they need no partner, and what they
feed rests on the check's random runs. The registers here were cloned,
not moved, but cloning also leaves registers that the check cannot pair.
The trial took the 1,200 RTL registers without a partner from the
check's ``points.txt`` of section 1, wrote each name with every index
replaced by ``*``, and listed the 67 patterns in a scratch copy of
``signoff/pimc.toml`` (not committed; the entry is given here so that the
trial can be repeated):

.. code-block:: toml

   [[retimed]]
   registers = ["loaded*", "out_chain*", "out_prb*", "out_slot*", "out_symbol*",
     "out_tone*", "out_valid_q*", "s5_replica_i*", "s5_replica_q*",
     "u_accum.g_entry*.s7_sum*", "u_accum.s6_one*", "u_accum.s6_sign*",
     "u_accum.s6_two*", "u_accum.s8_value*", "u_apply.g_s6_part*.minuend*",
     "u_apply.s2_basis_i*", "u_apply.s2_basis_q*", "u_apply.s2_chain*",
     "u_apply.s2_prb*", "u_apply.s2_slot*", "u_apply.s2_slot_seen*",
     "u_apply.s2_symbol*", "u_apply.s2_tone*", "u_apply.s2_valid*",
     "u_apply.s2_y_i*", "u_apply.s2_y_q*", "u_apply.s3_chain*", "u_apply.s3_prb*",
     "u_apply.s3_products*", "u_apply.s3_slot*", "u_apply.s3_symbol*",
     "u_apply.s3_tone*", "u_apply.s3_valid*", "u_apply.s3_y_i*", "u_apply.s3_y_q*",
     "u_apply.s4_chain*", "u_apply.s4_prb*", "u_apply.s4_rows*", "u_apply.s4_slot*",
     "u_apply.s4_symbol*", "u_apply.s4_tone*", "u_apply.s4_valid*",
     "u_apply.s4_y_i*", "u_apply.s4_y_q*", "u_apply.s5_chain*", "u_apply.s5_prb*",
     "u_apply.s5_slot*", "u_apply.s5_symbol*", "u_apply.s5_tone*",
     "u_apply.s5_valid*", "u_ingress.s2_valid*", "u_ingress.seen*",
     "u_slot_ctrl.slot*", "u_solve_ctrl.g_lane*.u_backsub.share_conj*",
     "u_solve_ctrl.g_lane*.u_backsub.slot*", "u_solve_ctrl.g_lane*.u_backsub.step*",
     "u_solve_ctrl.lane_read_phase*", "u_solve_ctrl.period_cycle*",
     "u_solve_ctrl.u_ldl.op*", "u_solve_ctrl.u_ldl.s1_write*",
     "u_solve_ctrl.u_ldl.s2_write*", "u_solve_ctrl.u_ldl.s3_write*",
     "u_solve_ctrl.u_ldl.u_recip.count*", "u_solve_ctrl.u_pack.s1_base*",
     "u_solve_ctrl.u_pack.s1_distance_low*", "u_solve_ctrl.u_pack.s1_weight_lead*",
     "u_solve_ctrl.u_pack.s2_right*"]
   reason = "(the cloning by location and the unmatched registers, in full)"

A first attempt with a one-word reason stopped with "each [[retimed]] needs
its reason"; the second gave the entry's reason in full.

=================================  ==============  =================
Item                               Section 1       With [[retimed]]
=================================  ==============  =================
ports                              pass            pass
outputs not matched                20 of 62        20 of 62
next states differing              5,310 of 9,707  3,789 of 8,240
clocks and resets proved           9,148           7,722
macro inputs differing             146 of 1,356    146 of 1,356
RTL registers without a partner    1,200           2,912
final registers without a partner  749             2,475
seconds at 4 threads               285             295
=================================  ==============  =================

The check still fails, on every item that failed before. The listed
registers left the comparison (9,707 to 8,240 next states), and the
registers without a partner more than doubled: what the listed registers
feed could no longer be paired either. The check's note names 745 points
(the replica SRAM's enable and write data among them) that no listed
register reaches and that must still be proved, and they are not. The
report carries no note of random runs.

3. Decision
===========

The entry is not adopted: it does not make the check pass, and a wider
list would move most of the design from proof to random runs. The pending
row stays a tool row, with r23 named in its reason; the lockstep run
(``tests/lockstep/run.sh``) still stands in. The scratch configuration and
the check folders were not kept.
