=========================================================
Run r33: the timing ECO with gate clones merged, on r32
=========================================================

Run r32 laid out the repaired RTL of bfeb7d5 and failed the project's
fanout check: the base flow's global route cloned one gate behind each of
two lane multiplier registers (``u_cmac.s1_b_im[11]`` and ``[19]``), which
then drove 33 loads. Commit 2fb2a9b makes the timing ECO merge such a
clone back into its twin before its repairs, and this run repeats the ECO
on r32's base database, unchanged.

1. Change
=========

``flow/eco.tcl`` counts the loads of every register through buffers and
inverters, as ``scripts/check_fanout.py`` does. For a register over 32
loads it looks among them for a gate named by the repair as a clone whose
twin has the same function and the same sources through buffers and
inverters, moves the clone's loads to the twin's output, removes the clone
and reroutes every net that the clone touched. A register over the limit
without such a clone stops the ECO. On r32's base database the step,
run alone, merged both clones, and the fanout check then passed:

.. code-block:: text

   eco: gate clone clone26656 merged into _106401_, ...u_cmac.s1_b_im\[11\]$_DFF_P_ down to 32 loads
   eco: gate clone clone26620 merged into _105616_, ...u_cmac.s1_b_im\[19\]$_DFF_P_ down to 32 loads
   eco: 10 nets of merged gate clones to reroute

The fanout check had failed on r32's final database (two registers at
33), which is its bad input for this change.

2. Build
========

In the project checkout at commit 2fb2a9b, on r32's build (variant
``base`` unchanged, as its stamps showed), at 8 threads, started at 21:25
and done at 22:14:

.. code-block:: text

   make eco-views VARIANT=eco ECO_FROM=base

The ECO merged the two clones as above, then made the same changes as in
r32 (eight ``scan_out`` gates, five port buffers, 22 new or resized
cells) and rerouted 54 changed nets, 20 nets of abutting cells and the
1,168 clock nets. Its setup and hold repair read +37.0 ps and +15.2 ps
before the reroute, as in r32. The detailed route stood at 3,320, 62, 20,
2, 2 and 0 violations after its passes and took 34 min at a peak of 33.5
GB. On the final database the fanout check passes (no register over 32
loads). The views were committed at f939bcf and the routed picture at
d30579c. The drop maps of ``scripts/ir_map.tcl`` came out as r32's (VDD
1.34%, VSS 1.37% at the typical corner), so the committed images were
kept.

3. Sign-off and own checks
==========================

``RECORD=1 make signoff`` at commit f939bcf on the same build: the build
step kept ``base`` and the ECO by their stamps. The sign-off (signoff
1.6d) gave SIGNOFF OPEN: 28 passed, open ``rtl`` (20 of 62 outputs,
5,321 of 9,717 next states and 146 of 1,356 macro inputs differing, 1,178
registers of the RTL and 760 of the final netlist without a partner, as
in r32), not applicable frozen, antenna, levels and faults; ``record``
wrote its 16 figures (commit 470938b). ``equiv`` proved all 62 outputs
and 9,239 next states of the final netlist equal to the synthesized
netlist, so the merged clones changed no function. All 15 own checks
passed, the fanout check among them.

==============================  ==============================  ==============================
Figure                          r32                             r33
==============================  ==============================  ==============================
setup slack, SS                 +34.4 ps                        +34.9 ps (``_124461__clone7``
                                                                to ``u_cmac.s1_a_im[8]`` clone)
hold slack, FF                  +5.4 ps                         +5.4 ps (``u_accum.s12_total``
                                                                to ``s11_word`` scan input)
fanout check                    FAIL (two registers at 33)      PASS (largest 32)
standard cells, SLVT            82,136, 10,307 (12.55%)         82,134, 10,306 (12.55%)
wire length                     658,405 um                      658,292 um
power (sign-off)                53.1 mW                         53.1 mW
static drop VDD, VSS            1.60%, 1.73%                    1.60%, 1.73%
worst transition, SS            not read                        0.282 ns
``clk`` skew, SS and FF         68.7, 43.1 ps                   68.7, 43.0 ps
least stages (apply, MAC,       679.3, 737.8, 765.1, 480.4 ps   679.3, 737.9, 765.1, 480.4 ps
conversion, divisor)
views, worst port (derated)     -1.2 ps                         -1.2 ps
lockstep, seeds 1 and 2         PASS                            PASS (638,831 and 641,296 core
                                                                cycles)
==============================  ==============================  ==============================

``make abstract-check VARIANT=eco ABSTRACT_THREADS=4`` passed beside the
sign-off on r33's views: all 1,059 reserved M7 tracks routed straight
across both instances without a violation, 24 port paths per corner, the
least slack 43.0 ps (``ring_in_valid`` hold at FF), the descriptor
inputs' setup 137.6 ps at SS. ``make ci`` passed in a fresh clone with an
empty home at commit 2fb2a9b in 13 minutes beside the ECO's views.

``signoff run signoff/pimc.toml -j 8 --release`` with an output folder
of its own, on the same build at commit 470938b (which holds the recorded
figures): SIGNOFF FAIL, 29 passed, failed ``rtl`` (the open tool row,
which the release bars do not accept), not applicable frozen, antenna,
levels and faults; ``record`` passed, 18 of 18 figures within their
tolerance. It took 26 minutes.

4. Decision
===========

Adopted: r33 is the released candidate. It carries the repaired RTL of
bfeb7d5, passes every own check and gives the same sign-off verdict as
r30. Its hold slack at FF, +5.4 ps, is thinner than r30's +14.8 ps and
lies within the 4 to 6 ps by which hold inside a block has read worse at
the top level, so the integration notes ask the top to time it. The ECO
read +15.2 ps before it rerouted the clock nets, so the loss comes from
the reroute; a hold repair after the reroute was not tried.

5. Not run
==========

The ECO ran once, at 8 threads, and r33 was not rebuilt from an empty
folder. The hold endpoint was not examined beyond the sign-off's path.
The drop maps were not committed again, since they equal r32's.
