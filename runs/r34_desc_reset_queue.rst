=================================================================
Run r34: descriptor words written through a core reset, new build
=================================================================

A descriptor word that the port had taken but not yet written when
``rst_n`` fell was dropped, and nothing marked the loss. The core reset
cleared the two-entry queue of ``pimc_desc`` at its first edge, so a word
that waited behind an element stream read of its macro, and any word
behind it, never reached the macro. A source that does not see the reset
went on with its load, its ``COMMIT`` set the loaded mark, and the slot
was solved with an earlier slot's mask word. Commit dfe70d8 is the new RTL
freeze, and this run lays it out from an empty build folder.

1. Change and test
==================

In ``pimc_desc`` the queue and the command state are now cleared at the
third edge of the reset, counted by two flops that follow
``rst_sync_n``. At the first two edges the element stream's stage 1 is
already clear, so no read holds a write back, and every word already
taken is decoded and written. The port takes no word once the reset is
asserted (``take`` is gated by ``rst_sync_n``). Loaded and lost marks and
the flags stay cleared by the reset as before, so a ``COMMIT`` among the
written words sets no loaded mark. At power-up the queue's unknown words
can only be written to the macros, whose contents are unknown anyway, and
the state is known from the third edge on.

The bench run reset_in_mask has a second phase. Parity 1 holds the masks
of slot A (seed 1103, PRBs 96 to 105 unallocated) while slot N (seed 1102,
allocated from PRB 88 to 105) is loaded, one ``MASK`` command of seven
words a symbol, with slot B of parity 0 in use. rst_n falls 200 ps after
the edge that takes the last word of symbol 2 together with an element
whose mask word is new, and 50 ns later it is released. A second reset
falls after the edge that takes the last word of symbol 11 behind the
word before it, which waits for such a read. The source goes on, slot N
(symbols 0, 2, 11 and 12) is solved, and the next slot is checked against
the weights of ``tests/cases/reset_in_mask_n.hex``.

==============================  =============================================
RTL                             reset_in_mask, second phase
==============================  =============================================
89971a9 (freeze bfeb7d5)        BENCH FAIL, 960 output checks (``output
                                value slot 0 symbol 0 chain 0 PRB 96 tone
                                0: expected (-340, 8713), got (-69, 8738)``)
89971a9, first reset only       BENCH FAIL, 960 output checks
89971a9, second reset only      BENCH FAIL, 960 output checks
dfe70d8                         BENCH PASS
==============================  =============================================

The single-reset cases were run once from a copy of the bench with a
plusarg that skips the other reset; that copy is not committed. On
dfe70d8 the 12 bench runs pass in 14.6 s, ``signoff run --only
lock,design,bench,coverage,mutants`` passes (lines 99.72%, branches
98.67%, mutants 29 of 30 and 19 of 20, the survivors of the test plan),
and the RTL smoke test and the four-state run on the synthesized netlist
pass.

2. Build
========

In the project checkout, from an empty build folder, at 8 threads:

.. code-block:: text

   make eco-views VARIANT=eco ECO_FROM=base

The base flow ran from 01:20 to 02:47. Its global route had no overflow,
and its detailed route stood at 15,951, 1,682, 896, 12 and 0 violations
after its passes (45 min, peak 30.9 GB). The ECO then stopped:

.. code-block:: text

   eco: gate clone clone18214 merged into clone18198, ...u_cmac.s1_b_im\[15\]$_DFF_P_ down to 34 loads
   eco: gate clone clone18198 merged into _105450_, ...u_cmac.s1_b_im\[15\]$_DFF_P_ down to 33 loads
   Error: eco.tcl, 187 eco: ...u_cmac.s1_b_im\[15\]$_DFF_P_ drives 33 loads and has no gate clone to merge

The fanout check on the base stages read 32 loads or fewer after
placement, 34 for ``s1_b_im[15]`` after the tree (two clones of an OA21
made by the repair after the tree) and 35 after the global route (a clone
of an XNOR2). That clone, ``clone26826``, takes ``net15941`` on A and
``net13858`` on B, and its twin ``_105443_`` now takes them the other way
round: the repair had swapped the twin's commutative pins after cloning,
so the ECO's pin-by-pin signature did not match. Commit cc9ec90 compares
the sources of commutative inputs as sets (all inputs of AND, OR, NAND,
NOR, XOR, XNOR and MAJ, and the pins of AO and OA gates that differ only
in their digit). The ECO then ran again on the same base database, from
03:02 to 03:45:

.. code-block:: text

   eco: gate clone clone26826 merged into _105443_, ...s1_b_im\[15\]$_DFF_P_ down to 34 loads
   eco: gate clone clone18214 merged into clone18198, ...s1_b_im\[15\]$_DFF_P_ down to 33 loads
   eco: gate clone clone18198 merged into _105450_, ...s1_b_im\[15\]$_DFF_P_ down to 32 loads

It gated the eight ``scan_out`` ports, buffered 21 outputs whose drivers
stood over 20 um from their pins (``out_prb[0]`` 128.4 um), made or
resized 39 cells, and rerouted 90 changed nets, 39 nets of abutting cells
and the 1,202 clock nets. Its repair read +33.3 ps of setup and +15.25 ps
of hold before the reroute. The detailed route stood at 3,641, 55, 29 and
0 violations (34 min, peak 33.9 GB). The views were committed at 0e8d47d.

3. Sign-off and own checks
==========================

``RECORD=1 make signoff`` at 0e8d47d on the same build (1,970 s): SIGNOFF
OPEN, 28 passed, open ``rtl`` (20 of 62 outputs, 5,324 of 9,712 next
states and 136 of 1,356 macro inputs differing; 1,180 registers of the RTL
and 763 of the final netlist without a partner), not applicable frozen,
antenna, levels, faults and record; ``record`` wrote its 16 figures
(commit 9020191). All 15 own checks passed.

==============================  ==============================  ==============================
Figure                          r33                             r34
==============================  ==============================  ==============================
synthesized cells               71,009                          70,637
setup slack, SS                 +34.9 ps                        +17.4 ps (``u_pack.s2_right[0]
                                                                [3]`` clone 1 to ``u_pack.s3_
                                                                word[14]``)
hold slack, FF                  +5.4 ps                         +16.7 ps (``u_apply.s1_basis_
                                                                q[2]`` to ``u_ingress.s2_
                                                                basis_q[2]``)
cell area                       11,669.0 um2                    11,664.4 um2
die                             55,987 um2                      55,943 um2
power (sign-off)                53.1 mW                         53.3 mW
static drop VDD, VSS            1.60%, 1.73%                    1.90%, 1.83%
typical drop maps VDD, VSS      1.34%, 1.37%                    1.57%, 1.56%
SLVT share                      12.55%                          13.04% (10,724 of 82,208)
``clk`` skew, SS and FF         68.7, 43.0 ps                   60.8, 41.3 ps
``clk_ring`` skew, SS and FF    16.1, 12.7 ps                   47.2, 21.4 ps
least stages (apply, MAC,       679.3, 737.9, 765.1, 480.4 ps   595.8 (s1, to an SRAM input),
conversion, reciprocal)                                         749.9, 736.4, 484.0 ps
worst slew, SS                  0.282 ns                        0.284 ns
views, worst port (derated)     -1.2 ps                         -1.2 ps
abstract check, least slack     43.0 ps                         55.0 ps (``out_y_q[3]`` hold, FF)
descriptor setup at the top     137.6 ps                        105.1 ps
==============================  ==============================  ==============================

``make abstract-check VARIANT=eco ABSTRACT_THREADS=4`` passed beside the
sign-off: all 1,059 reserved M7 tracks routed straight across both
instances without a violation, and 24 port paths per corner, none
negative. The lockstep run passed with seeds 1 and 2 (638,831 and
641,296 core cycles), with no differing output. The drop maps of
``scripts/ir_map.tcl`` (typical corner) and the routed picture were made
again and committed with the figures.

``signoff run signoff/pimc.toml -j 8 -D variant=eco --release`` with an
output folder of its own, on the same build at commit b9e883f: SIGNOFF
FAIL, 29 passed, failed ``rtl`` (the open tool row, which the release bars
do not accept), not applicable frozen, antenna, levels and faults;
``record`` passed, 18 of 18 figures within their tolerance. It took 31
minutes. ``make ci`` passed in a fresh clone with an empty home at commit
9020191 in 15 minutes beside it.

4. Decision
===========

Adopted: r34 is the released candidate. It carries the repaired RTL of
dfe70d8, passes every own check and gives the same sign-off verdict as
r33. Setup at SS is half of r33's margin, at the conversion's packing
stage, and the static drop rose by 0.3 points on VDD; both stay within
their limits, and neither path nor drop point was examined beyond the
reports.

5. Not run
==========

The base flow and the ECO ran once each, at 8 threads, and r34 was not
rebuilt from an empty folder after cc9ec90; the base database of the
first attempt was kept, since the change touches only the ECO, whose stamp
covers its script. The clock tree's larger ``clk_ring`` skew (47.2 ps
against 16.1 ps) was not traced, and the sign-off's clock check passes on
it.
