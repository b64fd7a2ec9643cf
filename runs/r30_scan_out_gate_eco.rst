=======================================================================
Run r30: the released ECO with each scan_out held low outside test mode
=======================================================================

Run r27 found that each ``scan_out`` follows the last flop of its chain in
functional mode, where the RTL ties it low, so that ``scan_out[3:0]`` stay
unknown after reset on r19's final netlist and the four-state run there
fails. Trial run r29 (``runs/r28_scan_out_gate.rst``) fixed it by an AND
with ``test_mode`` ahead of each ``scan_out`` pin buffer, on run r26's ECO
(changed nets and clock nets rerouted). This run takes that ECO into the
committed flow and makes it the released database: it replaces r19.

1. Changes
==========

Commit 505b8eb:

* ``flow/eco.tcl``: r29's gate step, with its checks (``test_mode`` feeds
  one input buffer, each ``scan_out`` net has one buffer driver and no
  other load); r26's reroute of the changed nets and every clock net
  (``PIMC_ECO_REROUTE=clocks``); an unknown ``PIMC_ECO_REROUTE`` value now
  stops the ECO.
* ``Makefile``: the ``eco`` recipe passes ``PIMC_ECO_REROUTE=clocks`` and
  ``PIMC_ECO_SCAN_GATE=AND2x2_ASAP7_75t_R``. The settings stand in the
  recipe, since the ECO's stamp holds the recipe's text.
* ``tests/scan/run.py``: the tracer steps through one AND2 behind a chain's
  last flop whose B input reaches the ``test_mode`` port through buffers
  alone. The bench holds ``test_mode`` and ``scan_en`` both at 1, so only
  this structural test tells a gate on ``test_mode`` from one on
  ``scan_en``.
* ``tests/lockstep/pimc_lockstep_tb.sv``: ``scan_out`` is compared in every
  core cycle, since ``test_mode`` stays 0 and the RTL ties ``scan_out``
  low.

The changed checks were each seen to fail on a bad input before the run:

=======================  ======================================  =========================================
Check                    Bad input                               Result
=======================  ======================================  =========================================
scan shift               r29's final netlist with the B input    FAIL: chain 0 broken at
                         of ``scan_out_gate_0`` moved to the     ``scan_out_gate_0/Y``, 1,377 mismatches
                         output of ``scan_en``'s hold buffer
scan shift               r29's final netlist as built            PASS: chains of 1,203 to 1,431 and 193
                                                                 flops, 1,527 cycles, no mismatch
lockstep, seed 1         r26's final netlist (no gate)           FAIL: core cycle 16, ``scan_out`` 0xf1
                                                                 against 0x0 in the RTL
lockstep, seed 1         r29's final netlist                     PASS: 638,831 core and 75,143 ring
                                                                 cycles, no difference
=======================  ======================================  =========================================

The duplicate finder reports one pair of seven lines of the same shape in
``flow/eco.tcl`` (the new gate's creation and the output port buffer's);
it was left, since any edit of the script runs the ECO again.

2. Build
========

In the project checkout at commit 505b8eb, on r25's build (variant
``base`` is r18's database to the byte, SHA-256 dbb5a01c...), at 8 threads:

.. code-block:: text

   make eco-views VARIANT=eco ECO_FROM=base

The build found ``base`` current and ran the ECO, since its stamp
changed. The ECO's log:

.. code-block:: text

   eco: 8 scan outputs gated by test_mode (net385)
   eco: 7 port buffers
   eco: 38 new or resized cells
   eco: 76 nets of new or resized cells to reroute
   eco: 68 signal nets of abutting cells to reroute as well
   eco: wires of 1083 clock nets taken off as well

The detailed route stood at 3,526, 68, 25, 1, 1 and 0 violations after
its passes and took 38 min at a peak of 33.4 GB; the ECO from start to
GDS took 45 min and the views 3 min more (the lockstep runs of r26's and
r29's netlists ran beside it). The final database equals r29's to the byte
(SHA-256 5c72f713...), as do the LEF and the four Liberty views; the
GDS files differ only in their time stamps (same size). The views were
committed at ee222f2, the routed picture and the drop maps at fa47315.

Against r19's views, each ``scan_out`` pin has lost its arc: the views
are written with the functional constraints, where ``scan_out`` is now
constant. The other arcs moved by the reroute of the clock nets.

3. Sign-off and own checks
==========================

``RECORD=1 make signoff`` at commit ee222f2 on the same build
(``scripts/signoff.sh eco``): the build step kept ``base`` and the ECO by
their stamps. The sign-off (signoff 1.6d, 1,484 s at ``-j 8``) gave
SIGNOFF OPEN: 28 passed, open ``rtl`` with r19's counts, not applicable
frozen, antenna, levels and faults; ``record`` wrote 16 figures to
``runs/signoff.csv`` (commit e296536). ``rebuilt`` passed on the committed
views. All 15 own checks passed, ``xprop_final`` among them (637 samples,
none with an unknown control output).

==============================  ==============================  ==================================
Figure                          r19                             r30
==============================  ==============================  ==================================
setup slack, SS                 +37.7 ps                        +36.7 ps
worst setup path                ``u_ldl.op[24]`` to a lane      ``u_repl_ram`` read ``rd_out[39]``
                                multiplier operand              to ``u_ingress.s5_replica_q[1]``
hold slack, FF                  +14.8 ps                        +14.8 ps
worst hold path                 ``u_accum.s8_value`` to         ``u_slot_ctrl.sym0_done`` to
                                ``s9_run_sum``                  ``u_ring_port.xfer_flags[1]``
timed endpoints                 39,586                          39,578
standard cells                  81,389                          81,397
SLVT share                      14.15%                          14.15% (11,516)
cell area                       11,580.9 um2                    11,581.6 um2
wire length                     654,119 um                      654,356 um
power (sign-off)                52.7 mW                         52.7 mW
static drop VDD, VSS            1.93%, 1.95%                    1.94%, 1.95%
worst transition, SS            0.294 ns                        0.273 ns
``clk`` skew, SS and FF         93.8, 52.4 ps                   93.9, 52.3 ps
``clk_ring`` skew, SS and FF    27.3, 12.3 ps                   26.5, 12.8 ps
least stage, apply              678.1 ps (s5)                   684.0 ps (s5)
least stage, multiply-acc.      768.4 ps (s4)                   767.8 ps (s4)
least stage, conversion         753.1 ps (s2)                   767.6 ps (s1)
reciprocal divisor              504.3 ps                        501.7 ps
views, worst port (derated)     -1.0 ps (``ring_out_data[2]``)  -1.0 ps (``ring_out_data[2]``)
four-state, final netlist       FAIL (r27)                      PASS
lockstep, seeds 1 and 2         PASS, ``scan_out`` not          PASS, ``scan_out`` compared
                                compared
==============================  ==============================  ==================================

The eight timed endpoints fewer are the ``scan_out`` ports, constant in
``func`` with ``test_mode`` at 0. The lockstep runs compared 638,831 core
and 75,143 ring cycles (seed 1) and 641,296 and 75,433 (seed 2), the same
counts as in r19, with no difference. The mutant group caught 29 of 30
and 19 of 20; the two survivors are those of the test plan. Coverage
read 99.7% of lines and 98.7% of branches.

4. Abstract check
=================

``make abstract-check VARIANT=eco ABSTRACT_THREADS=4`` ran beside the
sign-off and passed in 17 minutes: all 1,059 reserved M7 tracks free in
the abstract and routed straight across both instances without a
violation, and 24 port paths per corner timed with the late and early
views, none negative. The least port slack is 43.2 ps (``ring_in_valid``
hold at FF; r19 42.8 ps), and the descriptor inputs' setup at SS is
136.0 ps (r19 136.2 ps).

5. Release run
==============

``signoff run signoff/pimc.toml -j 8 --release`` with an output folder of
its own, on the same build at commit e296536 (which holds the recorded
figures), beside ``make ci`` in a fresh clone: SIGNOFF FAIL, 29 passed,
failed ``rtl`` (the open tool row, which the release bars do not accept),
not applicable frozen, antenna, levels and faults; ``record`` passed, 18
of 18 figures within their tolerance. It took 20 minutes. ``make ci`` in
the clone, with an empty home, passed its 11 steps in 12 minutes.

6. Decision
===========

Adopted: r30 is the released database. It closes the four-state miss of
r27 and keeps every sign-off verdict of r19, at 1.0 ps less setup slack,
and its ECO's detailed route takes 38 minutes against r25's 1 h 14 min.
The gate stands in the ECO, not in scan stitching, so that the base build
and its database stay those of r18; in a new base build its place is
``flow/scan_stitch.tcl``.

7. Not run
==========

The ECO ran once here, at 8 threads; the build from an empty folder of
this commit is run r31, which gave the same database to the byte. The ``scan_out`` arcs that the views no longer
carry were not replaced by a shift-mode view.
