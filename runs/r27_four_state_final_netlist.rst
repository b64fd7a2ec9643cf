====================================================================
Run r27: the own checks with the four-state run on the final netlist
====================================================================

The four-state reset run (``tests/xprop/run.sh``) had run only on the
synthesized netlist, since Icarus cannot compile two constructs of
``rtl/pimc_ldl.sv``. There ``scan_out`` is still tied low, as in the RTL,
so the run's check of ``scan_out`` could not fail. Commit 6296472 adds
the same run on the final netlist to ``scripts/signoff.sh`` (step
``xprop_final``). This run is ``scripts/signoff.sh`` (the body of ``make
signoff``, without its clean build folder and without ``RECORD=1``) on
the build of runs r25 and r19, whose ``eco`` database is r19's to the
byte. No design or flow file was changed; the released database is still
run r19's.

1. Run
======

At commit 6296472, on the machine of run r25 with nothing else running:

.. code-block:: text

   bash scripts/signoff.sh eco

The build step found every stage current and ran nothing. The sign-off
took 1,589 s at 8 threads beside the own checks.

2. Results
==========

The sign-off gave SIGNOFF OPEN, 29 passed, open ``rtl``, not applicable
frozen, antenna, levels and faults. ``record`` passed (without
``--record`` it compares the run's figures with ``runs/signoff.csv``,
which are r19's: setup +37.7 ps, hold +14.8 ps, cell area 11,581 um2,
52.7 mW). The ``rtl`` check, tried again since the tool notes ask for it,
gave the counts of r19 and r23: 20 of 62 outputs, 5,310 of 9,707
registers' next states and 146 of 1,356 macro inputs differing, 1,200
registers of the RTL and 749 of the final netlist without a partner.
``signoff --version`` still reads 1.6d. The check alone
(``signoff run signoff/pimc.toml -j 4 --only rtl``, its own output
folder) gave the same counts in 161 s before this run.

Own checks: 14 of 15 passed. ``xprop_final`` failed:

.. code-block:: text

   netlist build/pimc/eco/results/asap7/pimc/eco/6_final.v
   t=940 ps: out_valid 0 desc_ready 0 ring_out_valid 0 scan_out xxxxxxxx
   t=2820 ps: out_valid 0 desc_ready 0 ring_out_valid 0 scan_out xx11xxxx
   t=4700 ps: out_valid 0 desc_ready 0 ring_out_valid 0 scan_out 1111xxxx
   ...
   637 samples, 637 with an unknown control output
   xprop: FAIL

A probe with a scratch copy of the bench (not committed), which counted
each output apart over the same 637 samples (37 in reset, 600 after),
found ``out_valid``, ``desc_ready`` and ``ring_out_valid`` known in every
sample, ``scan_out[3:0]`` unknown in every sample, and ``scan_out[7:4]``
unknown in the first 2 to 4 samples only.

3. Cause
========

After scan stitching each ``scan_out`` follows the last register of its
chain through a buffer at the pin, also in functional mode, where the RTL
ties it low. Chains 0 to 3 end in accumulation sum registers without
reset (``u_accum.g_entry[0].s7_sum[4]``, ``g_entry[2].s7_sum[11]``,
``g_entry[7].s7_sum[7]`` and ``g_entry[6].s7_sum[7]``), which the idle
bench never writes. The control outputs are known from reset on, so the
requirement's own words (no control output unknown after reset) hold on
the final netlist; the project's check counts ``scan_out`` with them and
fails, and stays as written.

4. Decision
===========

``xprop_final`` stays in ``scripts/signoff.sh`` as a listed miss, and
``make signoff`` reports it as a failed step until ``scan_out`` is known
in functional mode. The fix is in the design's scan insertion: hold each
``scan_out`` low outside test mode (an AND with ``test_mode`` at the pin),
which gives the RTL's functional value and keeps the chains' shift and
capture, where ``test_mode`` is 1. It changes the released database and
views, so it is not made on r19; runs r28 and r29 try it as an ECO on
r18's route (``runs/r28_scan_out_gate.rst``). The integration notes state the functional behaviour of
``scan_out`` in the meantime.

5. Not run
==========

No build from an empty folder, no ``RECORD=1``, no abstract check and no
release run: the database and views are r19's, unchanged.
