=====================================================================
Runs r28 and r29: scan_out held low outside test mode (trial ECOs)
=====================================================================

Trials. Run r27 found that each ``scan_out`` follows the last flop of its
chain in functional mode, where the RTL ties it low, so that
``scan_out[3:0]`` stay unknown after reset on the final netlist and the
four-state run there fails. These runs ask whether an AND with
``test_mode`` on each ``scan_out`` fixes it without breaking scan shift
or any check of the sign-off, and where the gate must stand. No committed
file was changed; the released database is still run r19's.

1. Runs
=======

Both ran at commit 7037d7d in a separate work tree, on r25's build of
r18's route (variant ``base``), at 8 threads, with nothing else running
beside their detailed route. Each is run r26's ECO (the changed nets and
every clock net lose their wires, ``ECO_REROUTE=clocks``, whose change is
given in r26's record) with one step more, before the output port
buffers:

.. code-block:: text

   make eco VARIANT=NAME ECO_FROM=base ECO_REROUTE=clocks \
     ECO_SCAN_GATE=AND2x2_ASAP7_75t_R BUILD_ROOT=<checkout>/build/pimc

then the views of the variant, the own checks named below, and
``signoff run signoff/pimc.toml -j 8 -D variant=NAME`` with an output
folder of its own. r26, the same ECO without the gate, is the reference.

* r28 (variant ``ecoscan``): the AND stands between the chain's output
  buffer (``scan_out_buffer_N`` of ``flow/scan_stitch.tcl``) and the pin,
  and its second input takes the ``test_mode`` port net.
* r29 (variant ``ecoscan2``): the AND stands between the chain's last flop
  and that buffer, and its second input takes ``test_mode`` behind the
  port's input buffer.

The step added to ``flow/eco.tcl`` for r29 (r28's differed as said
above), and the ``Makefile`` line that passes ``ECO_SCAN_GATE``:

.. code-block:: tcl

   if { [info exists ::env(PIMC_ECO_SCAN_GATE)] && $::env(PIMC_ECO_SCAN_GATE) ne "" } {
     set gate_master [[ord::get_db] findMaster $::env(PIMC_ECO_SCAN_GATE)]
     set test_mode [[$block findBTerm test_mode] getNet]
     set mode_loads [$test_mode getITerms]
     set mode_buffer [[lindex $mode_loads 0] getInst]
     if { [llength $mode_loads] != 1 || ![string match BUF* [[$mode_buffer getMaster] getName]] } {
       error "eco: test_mode does not feed one input buffer"
     }
     set mode_net [[$mode_buffer findITerm Y] getNet]
     foreach bterm [$block getBTerms] {
       if { ![string match {scan_out*} [$bterm getName]] } { continue }
       set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]   ;# checked: one BUF driver, no load
       set input [$buffer findITerm A]
       set chain_end [$input getNet]
       set index [regsub -all {[^0-9]} [$bterm getName] {}]
       set inst [odb::dbInst_create $block $gate_master scan_out_gate_$index]
       set inner [odb::dbNet_create $block scan_out_gate_${index}_out]
       $input disconnect
       $input connect $inner
       [$inst findITerm A] connect $chain_end
       [$inst findITerm B] connect $mode_net
       [$inst findITerm Y] connect $inner
       set box [$buffer getBBox]
       $inst setLocation [$box xMin] [$box yMin]     ;# legalized with the ECO's new cells
       $inst setPlacementStatus PLACED
     }
   }

.. code-block:: make

   ECO_SCAN_GATE ?=
   	  PIMC_ECO_REROUTE=$(ECO_REROUTE) PIMC_ECO_SCAN_GATE=$(ECO_SCAN_GATE)

The scan shift check (``tests/scan/run.py``) traces each chain back from
``scan_out`` through flops, buffers and inverters only, so it stops at the
AND. A scratch copy lets it pass an AND2 whose second input reaches the
``test_mode`` port through buffers alone (the check's bench holds
``test_mode`` at 1):

.. code-block:: python

   elif cell.startswith("AND2") and from_port(pins.get("B", ""), "test_mode", drivers, pins_of, aliases):
       net = pins.get("A", "")

2. Results
==========

Detailed route, violations after each pass, and the ECO from start to
GDS:

=====  =========================================  ============  ===========
Run    Passes                                     Route, peak   ECO to GDS
=====  =========================================  ============  ===========
r26    3,520, 68, 25, 1, 1, 0                     40 min        49 min
r28    3,492, 69, 24, 1, 1, 0                     31 min, 33.1  37 min
                                                  GB
r29    3,526, 68, 25, 1, 1, 0                     33 min, 32.9  40 min
                                                  GB
=====  =========================================  ============  ===========

The sign-off of each, with every group in both modes (signoff 1.6d):

=============================  ============  ============  ============
Figure                         r26           r28           r29
=============================  ============  ============  ============
Verdict                        FAIL          FAIL          FAIL
Failed                         rebuilt       electrical,   rebuilt
                                             rebuilt
Passed                         28            27            28
Setup at SS (ps)               +36.7         +36.7         +36.7
Hold at FF (ps)                +15.0         +14.8         +14.8
Cell area (um2)                11,581        11,582        11,582
Wire length (um)               654,260       654,360       654,360
Power (mW)                     52.7          52.7          52.7
Timed endpoints                39,586        39,578        39,578
=============================  ============  ============  ============

``rtl`` stayed open in each with r19's counts. ``rebuilt`` fails in each
because the committed views are r19's. r28's ``electrical`` failed on one
item: "8 ports meet logic with no buffer or pad between: scan_out[0],
scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more". r29
passed it (19 of 19), and ``crossings``, ``constrained``, ``equiv`` and
``gatesim`` among the rest. The 8 endpoints fewer than r19's and r26's 39,586 are
the ``scan_out`` ports, which are constant in functional mode with
``test_mode`` at 0.

The own checks on r29's final database:

* four-state run (``tests/xprop/run.sh``) on the final netlist: PASS, 637
  samples, none with an unknown output (r19: 637 of 637); r28 passed it
  too;
* scan shift (``tests/scan/run.py``) as committed: FAIL, every chain
  "BROKEN" at ``scan_out_gate_N``, 768 mismatches, since the tracer stops
  at the AND; with the scratch copy of section 1: PASS, chain lengths
  1,203 to 1,431 and 193 as in r19, 1,527 cycles shifted, no mismatch;
* lockstep, seed 1, on the final netlist: PASS, 638,831 core and 75,143
  ring cycles, none with a differing output (``scan_out`` not compared);
* fanout, SLVT, routed layout and abstract, view comparison at both
  corners (within 5.0 ps): PASS.

3. Findings
===========

* The AND with ``test_mode`` makes ``scan_out`` known after reset and
  equal to the RTL's value in functional mode, and keeps shift: the
  four-state run on the final netlist passes, and the shift of every
  chain passes once the scan tracer steps through the gate.
* The gate belongs before the buffer at the pin. At the pin (r28) the
  sign-off's ``electrical`` check fails, since a port then meets logic
  with no buffer between.
* Timing does not move beyond the route's own scatter: r29's setup and
  hold equal r26's, the same ECO without the gate, within 0.2 ps.
* Adopting it changes the released database and views, so it is a
  release decision, not made in these runs. Its place in a new build is
  scan stitching (``flow/scan_stitch.tcl``, where the ``scan_out``
  buffers are made), with the tracer change of section 1 in
  ``tests/scan/run.py``, which must be seen to fail on an AND whose
  second input is not ``test_mode``; the lockstep run could then compare
  ``scan_out`` too.

4. Not run
==========

No build from an empty folder, no abstract check, no release run, no
clock report and no second lockstep seed on r28 or r29. r28's own checks
were the four-state run, scan shift (both forms), fanout, SLVT and the
routed check; its lockstep and view comparison were not run. The scratch
copies were not committed; their changes are given in section 1.
