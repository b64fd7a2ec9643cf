======================================================
Run r32: the repaired RTL laid out from an empty build
======================================================

Four faults were found in the RTL frozen at 5d80254: torn ring reads, a
solve ending in the cycle of the toggling element in s1 getting neither
the bank switch nor ``OVERRUN``, ``SOLVE_CYCLES`` restarted by a
misordered symbol-12 element during the solve, and a ``COMMIT`` loading a
parity whose commands a core reset or a header had cut. Commit bfeb7d5
repairs all four and is the new RTL freeze. This run lays it out with the
flow and ECO of 505b8eb, unchanged, from an empty build folder.

1. Changes and tests
====================

Commit bfeb7d5 changes ``pimc_ring_node``, ``pimc_apply``,
``pimc_slot_ctrl``, ``pimc_accum``, ``pimc_desc`` and ``pimc``. Each
fault has a bench test that fails on the frozen RTL and passes on the
repaired one:

==========================================  ======================================================
Test                                        Frozen RTL
==========================================  ======================================================
reset_ring, ``SLOT_COUNT`` read across the  ``SLOT_COUNT read 0x000001ff`` in attempts 4, 11, 17
toggle to 256, 28 attempts                  and 24
solve_end, last weight write at 29,999,     ``SOLVE_CYCLES`` 29,999 and no ``OVERRUN``, but the
next slot at 30,000                         next slot on the old weights (``output value slot 1
                                            ... expected (-1937, 5741), got (-3586, 1219)``)
solve_end, symbol-12 element 7,716 cycles   ``SOLVE_CYCLES`` 16,693 (0x4135), expected 24,409
into the solve
reset_in_mask, load cut by a 40 ns core     no ``DESC_ERROR`` (``expected 0x080, got 0x0``), no
reset after 40 mask words                   ``MASK_NOT_LOADED``, the slot solved with stale masks
==========================================  ======================================================

Three existing runs follow the new descriptor rules (descriptors and the
lockstep run's error-flag phase send a second ``COMMIT`` after one that a
cut command or a refused header makes refused; reset_core expects
``DESC_ERROR`` for the words dropped after its reset and loads its slot B
again in full). On the repaired RTL the 12 bench runs passed in 19.5 s,
and ``signoff run --only lock,design,bench,coverage,mutants`` passed
(lines 99.72%, branches 98.67%, mutants 29 of 30 and 19 of 20, the two
survivors of the test plan). The apply and ring unit benches, the RTL
smoke test, and the four-state and lockstep runs on the synthesized
netlist passed.

2. Build
========

In the project checkout from an empty build folder, with the RTL of
bfeb7d5, at 8 threads, started at 18:08 and done at 20:38:

.. code-block:: text

   make eco-views VARIANT=eco ECO_FROM=base

==================================  ==========================  ==========================
Figure                              r25 and r30 (RTL 5d80254)   r32 (RTL bfeb7d5)
==================================  ==========================  ==========================
synthesized cells                   70,695                      71,009
base detailed route violations      17,546, 1,912, 1,263, 49,   16,755, 1,829, 1,148, 41,
after each pass                     0                           8, 8, 0
base detailed route, peak           51 min, 30.7 GB (r25)       48 min, 31.0 GB
ECO detailed route violations       3,526, 68, 25, 1, 1, 0      3,210, 54, 19, 4, 2, 2, 0
after each pass
ECO detailed route, peak            38 min, 33.4 GB             38 min, 33.1 GB
==================================  ==========================  ==========================

The global route had no overflow. The ECO gated the eight ``scan_out``
ports, buffered five outputs whose drivers stood 42 to 50 um from their
pins, and changed 22 cells. The views were committed at d056fba, the
routed picture and the drop maps at 1b44bef.

3. Sign-off and own checks
==========================

``RECORD=1 make signoff`` at commit d056fba on the same build: SIGNOFF
OPEN, 28 passed, open ``rtl`` (20 of 62 outputs, 5,321 of 9,717 next
states and 146 of 1,356 macro inputs differing, against 20, 5,310 of
9,707 and 146 in r30), not
applicable frozen, antenna, levels and faults; ``record`` wrote its 16
figures (commit 370d1d2). The sign-off took 1,488 s. Of the 15 own
checks 14 passed and the fanout check failed:

.. code-block:: text

   registers 9213, outputs 9213, over 32 loads: 2
      33     2  u_solve_ctrl.g_lane\[0\].u_backsub.u_cmac.s1_b_im\[19\]$_DFF_P_/QN
      33     1  u_solve_ctrl.g_lane\[0\].u_backsub.u_cmac.s1_b_im\[11\]$_DFF_P_/QN

The check passed on the repaired placement (3_6) and after the tree
(4_1_cts) and failed from the global route (5_1_grt) on. Each of the two
registers feeds a gate that the global route's timing repair cloned
(``clone26656`` of ``_106401_``, ``clone26620`` of ``_105616_``), one
load more than the register cloning of the placement leaves.

==============================  ==============================  ==============================
Figure                          r30                             r32
==============================  ==============================  ==============================
setup slack, SS                 +36.7 ps                        +34.4 ps
hold slack, FF                  +14.8 ps                        +5.4 ps (``u_accum.s12_total``
                                                                to ``s11_word`` scan input)
timed endpoints                 39,578                          39,692
cell area                       11,581.6 um2                    11,669.2 um2
die                             55,958 um2                      55,987 um2
power (sign-off)                52.7 mW                         53.1 mW
static drop VDD, VSS            1.94%, 1.95%                    1.60%, 1.73%
SLVT share                      14.15%                          12.55% (10,307 of 82,136)
``clk`` skew, SS and FF         93.9, 52.3 ps                   68.7, 43.1 ps
``clk_ring`` skew, SS and FF    26.5, 12.8 ps                   16.1, 12.7 ps
least stage, apply              684.0 ps (s5)                   679.3 ps (s2)
least stage, multiply-acc.      767.8 ps (s4)                   737.8 ps (s3)
least stage, conversion         767.6 ps (s1)                   765.1 ps (s2)
reciprocal divisor              501.7 ps                        480.4 ps
views, worst port (derated)     -1.0 ps                         -1.2 ps
fanout check                    PASS                            FAIL (two registers at 33)
==============================  ==============================  ==============================

``make abstract-check VARIANT=eco ABSTRACT_THREADS=4`` passed beside the
sign-off on r32's views: all 1,059 reserved M7 tracks routed straight
across both instances without a violation, 24 port paths per corner, the
least slack 43.0 ps (``ring_in_valid`` hold at FF), the descriptor
inputs' setup 137.5 ps at SS.

4. Decision
===========

Not adopted: the fanout check fails. The cause is in the global route's
repair, which the base flow runs with gate cloning. The timing ECO now
merges such a clone back into its twin (commit 2fb2a9b), which on this
base database brought both registers to 32 loads, and run r33 repeats
the ECO with it. The hold slack of 5.4 ps at FF is positive but thinner
than r30's and than the ECO's own 15 ps margin, which it read before the
clock nets were rerouted.

5. Not run
==========

No release run and no second seed beyond the sign-off's two lockstep
seeds. The base flow ran once at 8 threads.
