==================================================
Run r10: top-level acceptance of the abstract
==================================================

``make abstract-check`` (``scripts/abstract_check.tcl``) reads the
technology LEF and the macro's abstract into a top-level outline that holds
the two instances the SoC carries, routes a net on every reserved M7 track
across both, and times the ports of each instance with the SS and FF views.
It was first run on development views written from run ``c1``'s clock tree
database (``4_cts.odb``), since no routed database existed yet, and then on
the released views of ``c1`` once its finish step had run. A copy of the
development abstract with one M7 obstruction inside a channel was the bad
input.

1. Check
========

The instances are stacked, both R0, with 10.368 um to the die edge in x and
8.640 um between them and to the die edges in y. The x offset is a multiple
of the M7 pitch, so the macro's M7 tracks are the top's (the platform grid,
64 nm pitch, offset 16 nm). The table gives the top-level outline.

==========================  ========================================
Item                        Value
==========================  ========================================
die                         228.150 x 565.920 um
``u_pimc_0``                (10.368, 8.640) um, R0
``u_pimc_1``                (10.368, 287.280) um, R0
channel nets                1,059, one per track of the three channels
net pins                    M7, 0.032 x 0.128 um, south and north die edges
==========================  ========================================

The channel positions come from the floorplan plan (``pimc_macros.json`` of
the variant). Every track of a channel is first held against the M7 shapes
of the abstract (obstructions and pins), with the spacing rule for each
shape's width, over the full height of the macro. One net per track then
runs from the south to the north die edge and is routed by the detailed
router on M6 and M7 with a guide on the net's own column of M7 only. The
check passes only when the router leaves no violation and every net is one
straight M7 wire on its own track, without a via, from pin to pin. A
blocked track therefore fails three times: in the geometry, as router
violations and as nets that leave their tracks.

The global router was tried first and dropped. With M7 alone it stops on an
assertion in ``routeMonotonic``, and with M6 added its capacity model does
not hold a channel packed with one net per track:

.. code-block:: text

   M7             1597572        640258           40.08%            65 / 10 / 105216
   [WARNING GRT-0115] Global routing finished with congestion.

Its guides moved nets off their tracks onto horizontal M7 jogs below
the lower macro, so the script writes the guides itself on a grid of 15 M7
pitches (0.96 um). The detailed router needs M6 in its range for the
wrong-way tracks of M7 (``DRT-0064`` otherwise). Only its first pass is run,
because later passes search for detours that no channel net may take, and
each takes as long as the first.

For the timing, every signal pin of each instance gets a top port of its
own, the clocks are shared, and each corner is timed in an OpenSTA session
of its own that reads only its view. With both views read into one session
the timer took the SS insertion delay off the FF paths and reported a hold
slack of -20.7 ps at ``out_prb[0]`` of the released views, where the FF view
alone gives +100.0 ps. The clocks are ideal, so the timer takes each view's
insertion delay off the clock pin, as at a top whose tree is balanced to it,
and the external delays are the specification's port budgets (376 ps on the
element input, 423 ps on the element output, 518 ps on the descriptor
stream, 4 ns on the ring, 28 ps and 8 ps uncertainty, 4 fF on the outputs).
Setup and hold are checked at both corners, and every port group must have
a constrained path with no negative slack. The port nets are removed before
the channel nets are made, so the top wires to the macro pins are neither
routed nor timed.

2. Development views
====================

``flow/views.tcl`` needs the final database and its SPEF, so its commands
were repeated from a script in the build folder on ``4_cts.odb``, one
session per corner, with ``estimate_parasitics -placement`` in place of the
SPEF. The M7 content of this abstract is the supply grid alone (39 shapes),
because no signal wire existed yet.

3. Results
==========

The channels were free in both abstracts, and every net routed straight.

================================  ==================  ==================
Figure                            development views   released views
================================  ==================  ==================
M7 shapes in the abstract         39                  181
channel tracks free, geometry     1,059 of 1,059      1,059 of 1,059
router violations                 0                   0
nets straight on their track      1,059 of 1,059      1,059 of 1,059
total M7 wire length              599,194 um          599,194 um
port paths timed, none negative   48 of 48            48 of 48
verdict                           PASS                PASS
================================  ==================  ==================

.. code-block:: text

   PASS abstract channels: 1059 of 1059 channel tracks free of M7 shapes, spacing included
   [INFO DRT-0199]   Number of violations = 0.
   PASS violations: the router left no violation
   PASS channel routes: 1059 of 1059 nets run straight on M7 across both instances
   abstract-check: PASS

The released abstract leaves these M7 columns free over the full height of
the macro (um): 5.168 to 33.600 (channel 1 is 7.472 to 30.064), 80.768 to
105.152 (channel 2 is 81.136 to 103.728) and 167.168 to 198.288 (channel 3
is 167.728 to 190.320). The insertion delays that the released views state
are 337.4 to 454.2 ps for ``clk`` and 142.3 to 181.3 ps for ``clk_ring`` at
SS, and 216.7 to 305.9 ps and 89.2 to 115.3 ps at FF.

The worst port paths of the released views are in the next table, slack in
ps. Both instances give the same figures, because they share the views and
the top adds no wire.

==================  ============  ============  ============  ============
Ports               SS setup      SS hold       FF setup      FF hold
==================  ============  ============  ============  ============
``in_*``            217.6         139.5         416.8         91.2
``out_*``           210.9         168.5         329.9         100.0
``desc_*`` inputs   120.0         150.4         273.6         102.6
``desc_ready``      187.7         264.0         270.4         183.9
``ring_in_*``       3,367.4       54.3          3,688.6       37.1
``ring_out_*``      3,699.1       122.7         3,836.5       70.7
==================  ============  ============  ============  ============

The development views gave 195.7 ps (``in_*``), 138.8 ps (``out_*``) and
125.6 ps (``desc_*``) of setup slack at SS and at least 34.8 ps of hold
slack at FF. Every figure rests on the typical-only SRAM models, so all are
estimates.


Views of run r12
----------------

``make abstract-check VARIANT=base ABSTRACT_THREADS=4`` ran on the views of
run r12 (commit a4d6525), whose outline is 209.088 x 272.160 um with three
channels of 356 tracks (1,068 of 3,200):

.. code-block:: text

   PASS abstract channels: 1068 of 1068 channel tracks free of M7 shapes, spacing included
   PASS port timing: 24 port paths timed on two instances, none negative   (ss, and again at ff)
   PASS violations: the router left no violation
   PASS channel routes: 1068 of 1068 nets run straight on M7 across both instances
   abstract-check: PASS

The abstract holds 210 M7 shapes, the total M7 wire length is 608,900 um,
and the routing pass took 49 min 14 s at four threads beside the sign-off.


Views of run r13
----------------

``make abstract-check VARIANT=base ABSTRACT_THREADS=4`` ran on the views of
run r13 (commit ee565ef), whose outline is 207.252 x 270.000 um with three
channels of 353 tracks (1,059 of 3,171), beside that run's sign-off:

.. code-block:: text

   PASS abstract channels: 1059 of 1059 channel tracks free of M7 shapes, spacing included
   PASS port timing: 24 port paths timed on two instances, none negative   (ss, and again at ff)
   PASS violations: the router left no violation
   PASS channel routes: 1059 of 1059 nets run straight on M7 across both instances
   abstract-check: PASS

The routing pass took 55 min 29 s at four threads.


Views of run r14
----------------

``make abstract-check VARIANT=base ABSTRACT_THREADS=4`` ran on the views of
commit 213c511 (``runs/r14_derated_views.rst``), the same LEF with Liberty
views that carry the macro's derates in their setup and hold arcs, read
with the early view of each corner by ``read_liberty -min``:

.. code-block:: text

   PASS abstract channels: 1059 of 1059 channel tracks free of M7 shapes, spacing included
   PASS port timing: 24 port paths timed on two instances, none negative   (ss, and again at ff)
   PASS violations: the router left no violation
   PASS channel routes: 1059 of 1059 nets run straight on M7 across both instances
   abstract-check: PASS

The worst port slacks of the instances in ps, with r13's views for
comparison, are given below. The setup and hold of the inputs lose the
macro's derate, and the hold of the outputs the difference of the early
from the late clock-to-output delay. The setup of the outputs is unchanged.

==================  ==========  ==========  ==========  ==========
Ports               SS setup    SS hold     FF setup    FF hold
==================  ==========  ==========  ==========  ==========
``in_*``            243.9       171.9       392.7       111.4
(r13 views)         277.1       199.0       412.4       129.9
``out_*``           234.8       104.9       366.4       56.3
(r13 views)         234.8       126.8       366.4       69.9
``desc_*`` inputs   186.8       150.8       290.8       102.0
(r13 views)         216.3       177.6       308.2       118.8
``desc_ready``      282.9       156.0       362.9       82.4
(r13 views)         282.9       206.7       362.9       112.2
``ring_in_*``       3,377.0     100.1       3,659.5     45.3
(r13 views)         3,410.9     114.3       3,678.2     53.7
``ring_out_*``      3,770.9     103.3       3,863.8     53.8
(r13 views)         3,770.9     118.0       3,863.8     62.0
==================  ==========  ==========  ==========  ==========

The routing pass took 43 min 24 s at four threads beside the sign-off.


Views of run r18
----------------

``make abstract-check VARIANT=base ABSTRACT_THREADS=4`` ran on the views of
run r18 (commit 5ef990d, ``runs/r18_tree_in_flow.rst``) and passed, with
the same lines as above. The worst port slacks of the instances in ps, with
r14's views of r13's layout for comparison, are given below.

==================  ==========  ==========  ==========  ==========
Ports               SS setup    SS hold     FF setup    FF hold
==================  ==========  ==========  ==========  ==========
``in_*``            245.2       166.6       406.9       91.1
(r14 views)         243.9       171.9       392.7       111.4
``out_*``           247.3       104.7       361.2       56.0
(r14 views)         234.8       104.9       366.4       56.3
``desc_*`` inputs   135.0       171.8       276.3       91.5
(r14 views)         186.8       150.8       290.8       102.0
``desc_ready``      272.8       158.0       342.5       82.9
(r14 views)         282.9       156.0       362.9       82.4
``ring_in_*``       3,375.3     99.3        3,661.0     43.2
(r14 views)         3,377.0     100.1       3,659.5     45.3
``ring_out_*``      3,765.6     105.6       3,860.2     58.6
(r14 views)         3,770.9     103.3       3,863.8     53.8
==================  ==========  ==========  ==========  ==========

The descriptor inputs lost 51.8 ps of setup at SS (``desc_data[60]``).
The paths inside r18's routed database were read later (OpenSTA on
``6_final.odb`` with ``6_final.spef`` at SS, functional constraints). Every
``desc_data`` input reaches its register through two ``HB4xp67`` hold cells
of about 110 ps each at SS (``desc_data[63]``: ``hold17096``, 117.1 ps, and
``hold17097``, 111.4 ps), and ``desc_valid`` through one. The descriptor
registers hang behind a clock gate on the macro branch of ``clk``, which
r18's tree step delays with the builder's buffers ``delaybuf_25``,
``delaybuf_26`` and ``delaybuf_10`` to ``delaybuf_12`` (389.7 ps of
insertion at ``u_desc.entry[1][63]`` at SS), while the inputs' delays count
from a register on the ``clk_regs`` branch (392.5 ps). The hold repair
of the tree step then added the cells that raise the setup requirement at
the port. r13's database was not kept, so the comparison rests on counts:
r13's tree step inserted 66 hold buffers in all, fewer than one for each of
the 64 ``desc_data`` inputs, and r18's 436. The routing pass took 47 min 8 s at four threads
beside the sign-off.

4. Bad abstract
===============

A script in the build folder added one obstruction to the development
abstract, ``RECT 92.0 100.0 92.2 120.0`` on M7, inside channel 2. The check
failed on all three counts:

.. code-block:: text

   FAIL abstract channels: channel 2: 6 of 353 tracks blocked on M7 in the abstract, tracks 1436 1437 1438 1439 1440 1441
   [INFO DRT-0199]   Number of violations = 719.
   FAIL violations: 719 router violations (see .../run_bad/abstract_check_drc.rpt)
   FAIL channel routes: channel2_track1413 leaves track x 100.816 um: layers M6 M7, 24 vias, x 100.816 101.008 101.648 104.976 105.168 105.232, y 0.064 to 565.876 um
   abstract-check: FAIL

The 719 violations were 344 shorts, 168 end-of-line keep-outs, 106 cut
spacings, 57 metal spacings, 28 end-of-line spacings and 16 cut shorts, all
in channel 2, and 57 nets left their tracks. The table compares the two
abstracts.

==============================  ==================  ==================
Figure                          development views   bad abstract
==============================  ==================  ==================
channel tracks free, geometry   1,059 of 1,059      1,053 of 1,059
router violations               0                   719
nets straight on their track    1,059 of 1,059      1,002 of 1,059
verdict                         PASS                FAIL
==============================  ==================  ==================

The check failed as well on a variant without views (every missing file
named, exit 1) and with an SRAM Liberty file in place of the FF view (no
port for the pins and no constrained path in any port group, exit 1).

5. Run time
===========

All runs used two threads beside the flow's own runs at eight. Reading the
views, the geometry and the two timing sessions take a few seconds, and the
detailed router takes the rest.

==========================  ==============  ==============  ==========
Input                       Track assign.   Routing pass    Whole check
==========================  ==============  ==============  ==========
development views           0:12            14:07           about 15 min
released views              2:20            1:44:57         1:47:34
==========================  ==============  ==============  ==========

The released abstract holds about ten times the routing-layer shapes of the
development one (13,389 against 1,218 rectangles from M1 to M7), and the
routing pass took seven times as long. Neither a blockage over the whole of
M6 nor a routing range of M7 and M8 shortened a 40-net trial (3 min 31 s,
3 min 36 s and 3 min 11 s), so the cause is not found. The target's time
limit is four hours (``ABSTRACT_TIMEOUT``), and ``ABSTRACT_THREADS`` shortens
the run where more threads are free.

6. Not checked
==============

- The top wires to the macro pins are not routed, and the port timing has
  no top wire, driver or clock tree of its own.
- Only the stacked arrangement with both instances in R0 is routed; a
  mirrored instance or a top that offsets the instances off the M7 pitch is
  not.
- The track geometry uses the spacing table of M7; end-of-line and corner
  rules are left to the router.
- The channel positions come from the build's floorplan plan, which is not
  among the hand-off views; the abstract alone shows them only as gaps in
  the M7 obstruction, which the check prints.
- The global router is not part of the check, so a top that leaves the
  guides to it will not reproduce these routes without its own capacity
  settings.
