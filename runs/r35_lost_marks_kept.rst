===================================================================
Run r35: descriptor lost marks kept through a core reset, new build
===================================================================

Payload words that the descriptor port drops after a core reset set the
lost marks of both parities, so that the next ``COMMIT`` of a parity is
rejected. A second core reset cleared those marks, and a word decoded
during that reset set none, because the reset branch of the mark came
first. A source that does not see the resets went on with its load, its
``COMMIT`` set the loaded mark, and the slot was solved with an earlier
slot's classes for the dropped word's PRBs, with no flag. Commit 42fb46b
is the new RTL freeze, and this run lays it out from an empty build folder.

1. Change and test
==================

The lost marks of ``pimc_desc`` are now cleared only at an edge at which
the core is in reset and the ring's reset, synchronized to ``clk``
(``ring_running``, which ``pimc_ring_port`` already made for the
handshake), is asserted too, as at power-up. A core reset alone keeps
them, a word decoded during a core reset still sets them, and a
``COMMIT`` decoded during a reset leaves them unchanged, since its
rejection would not be flagged. The interface now asks for both resets to
be low together for at least 32 ns at power-up. No new crossing is made.

Run reset_in_mask has a third phase (``run_lost_across_resets``). Parity 1
holds the masks of slot A (seed 1103), which is solved, while slot C (seed
1102) is loaded one ``MASK`` command a symbol. A core reset of 50 ns cuts
the command of symbol 2 before its last word, which the source then
offers. ``rst_n`` falls again 200 ps after the edge that takes it (the
word is decoded in the second reset), and for slot E two cycles and
200 ps after it (decoded before). Each ``COMMIT`` must be rejected with
``DESC_ERROR``, the slot must raise ``MASK_NOT_LOADED`` and not be
solved, and the next slot's outputs must equal its inputs. A whole load
then solves slot G, and slot H is checked against the weights of
``tests/cases/reset_in_mask_n.hex``.

==============================  =============================================
RTL                             reset_in_mask, third phase
==============================  =============================================
dfe70d8 (freeze of r34)         BENCH FAIL (``STATUS after the COMMIT of
                                slot C: expected 0x080, got 0x00000000``,
                                then ``MASK_NOT_LOADED`` missing, slot C
                                solved, ``SOLVE_CYCLES`` 0x5f59 in slot D,
                                output values of slot D)
dfe70d8, word in the reset      BENCH FAIL, the same checks for slot C
dfe70d8, word before the reset  BENCH FAIL, the same checks for slot E
42fb46b                         BENCH PASS
==============================  =============================================

The single-variant cases were run once from a copy of the bench with a
plusarg that skips the other variant; that copy is not committed. On
42fb46b the 12 bench runs pass in 33.8 s (28.5 s before the new phase),
and ``signoff run --only lock,design,bench,coverage,mutants`` passes
(lines 99.72%, branches 98.67%, mutants 29 of 30 and 19 of 20, the same
two survivors as before).

2. Build
========

In the project checkout, from an empty build folder, at 8 threads:

.. code-block:: text

   make eco-views VARIANT=eco ECO_FROM=base

The base flow ran from 06:13 to 07:45. Synthesis gave 69,932 cells
(70,645 for r34). Its global route had no overflow, and its detailed
route stood at 15,767, 1,742, 965, 10, 2, 2 and 0 violations after its
passes (50 min, peak 31.0 GB). The ECO merged two gate clones behind the
lane multiplier's ``s1_b_im[15]`` and ``s1_b_im[17]`` (each back to 32
loads), gated the eight ``scan_out`` ports, buffered 13 outputs whose
drivers stood over 20 um from their pins (``out_prb[0]`` 149.8 um), made
or resized 37 cells, and freed the wires of 83 changed nets, 56 nets of
abutting cells and the 1,209 clock nets. Its detailed route stood at
3,589 and 72 violations after two passes and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solve_ctrl.u_ldl.s4_entry_re\[0\]\[19\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 480 eco: detailed route stopped (attempt 1): DRT-1231

The ECO's retry for this case (free the pin's net, route again) had never
run, because the caught error holds only the code, and the pin was looked
for in it. Commit 998779f reads the pin from the router's messages. The
ECO then ran again from the base database: the same stop came at the same
pass, the net ``net14690`` (scan enable) was freed, and the second route
in the same session stood at 3,683 and then 72 violations through all 64
passes (20 metal spacing, 17 cut spacing, 15 end-of-line keep-out, 14
shorts, 5 end-of-line spacing, 1 cut short, scattered over the block and
mostly against clock nets). The make ended without an error, since the
ECO took the route's end as done. The flagged flop and its neighbours are
flow cells that the ECO did not move, and the cause of the missing access
point was not found.

Commit 28cb176 adds a stage, ``flow/eco_reroute.tcl``, that reads the
ECO's result in a new session, frees the wires of the 65 nets that the
router's report names, and routes again.

3. Decision
===========

The reroute stage ran on the ECO's result from 10:27 (8 threads, run by
hand with the ORFS command of ``make eco``). It freed 65 nets, its route
stood at 836 and 498 violations after two passes, and in the third pass
it stopped on DRT-1231 again, at the same scan enable pin and at the scan
input of ``u_desc.read_pointer`` clone 1:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solve_ctrl.u_ldl.s4_entry_re\[0\]\[19\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_desc.read_pointer$_SDFF_PP0__clone1/SI does not have access point
   Error: eco_reroute.tcl, 85 DRT-1231

Not adopted: r35 has no sign-off, so the released candidate stays r34
(RTL dfe70d8), whose views remain in ``views/``. The RTL freeze is
42fb46b, and its layout is open. The stop is the router's pin access in
its later passes on this placement, not the ECO's retry logic, so a next
attempt must change what the router sees around these flops (placement
or freed wires) rather than route the same state again. The reroute
stage was taken out of ``make eco`` again (the script stays in the tree
and is run by hand at commit 28cb176), so that the ECO recipe is the one
that built r34.

4. Not run
==========

No sign-off, views check, abstract check, IR map or picture ran on r35.
The DRT-1231 stop was not traced to its cause, and the ECO was not tried
with every wire freed (``PIMC_ECO_REROUTE=all``, 1 h 14 min in r25). The
ECO's 72 violations were counted from its router report only.
``make ci`` ran in a fresh clone at commit 28cb176 beside the reroute and
failed in one step of eleven, the lockstep run on the synthesized netlist
(``error flags: SOLVE_MISSED never rose``, no differing output in
638,831 core cycles). Its error-flag phase began with a core reset alone
as its clean start, which under the new rule keeps the lost marks that
the random traffic's 23 core resets had set, so the phase's loads were
refused. The phase now resets both domains together at its clean start, and the
lockstep run then passed on r35's synthesized netlist (seed 1, 638,831
core cycles, flags read 0x3ff, no differing output). ``make ci`` was not
run again after that change.
