=============================================================
Run r26: the timing ECO rerouting changed nets and clock nets
=============================================================

Trial. The released ECO (r19, ``PIMC_ECO_REROUTE=all``) takes every wire
off and routes the whole block again: 1 h 14 min of detailed route in
r25. Run r21 rerouted only the changed nets and their row neighbours and
stood at 523 violations after three passes; every one of its 521 metal
spacing violations involved a clock net with the tree's non-default rule
(double spacing), whose wires it had kept. This run frees, besides those
nets, the wires of every clock net (signal type ``CLOCK`` or a
non-default rule) and keeps every other signal net's wires. It asks
whether that route converges, in how long, and what it does to timing.

1. Run
======

At commit 3d64aec with the change below applied in a separate work tree
(not committed to the flow), on r25's build (variant ``base``, r18's
database to the byte), at 8 threads, with nothing else running beside its
detailed route:

.. code-block:: text

   make eco VARIANT=ecoclk ECO_FROM=base ECO_REROUTE=clocks BUILD_ROOT=<checkout>/build/pimc

then the views of the variant (``make <checkout>/build/pimc/ecoclk/views/pimc.sdc
VARIANT=ecoclk``), the clock report on the routed database with its SPEF,
and ``signoff run signoff/pimc.toml -j 8 -D variant=ecoclk`` with an
output folder of its own.

.. code-block:: diff

   diff --git a/Makefile b/Makefile
   index 8901bc5..90b4f5e 100644
   --- a/Makefile
   +++ b/Makefile
   @@ -218,6 +218,7 @@ abstract-check:
    # Timing ECO on the routed database of variant ECO_FROM, in this variant:
    # repair, reroute of the changed nets, then the flow's final report and GDS
    ECO_FROM ?= base
   +ECO_REROUTE ?= all
    eco:
    	test -f $(BUILD_ROOT)/$(ECO_FROM)/results/asap7/pimc/$(ECO_FROM)/6_final.odb
    	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects $(VIEWS)
   @@ -226,7 +227,7 @@ eco:
    	cp -a $(BUILD_ROOT)/$(ECO_FROM)/objects/asap7/pimc/$(ECO_FROM) $(WORK)/objects/asap7/pimc/$(VARIANT)
    	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
    	  PIMC_ECO_FROM=6_final.odb PIMC_ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L PIMC_ECO_PORT_REACH=20 \
   -	  PIMC_ECO_REROUTE=all
   +	  PIMC_ECO_REROUTE=$(ECO_REROUTE)
    	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
    	$(ORFS) do-6_report do-gds
    
   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index 9a980a3..2fb6098 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -219,6 +219,20 @@ if { [info exists ::env(PIMC_ECO_REROUTE)] && $::env(PIMC_ECO_REROUTE) eq "all"
        }
      }
      puts "eco: wires of all $freed routed nets taken off; the whole block is routed again"
   +} elseif { [info exists ::env(PIMC_ECO_REROUTE)] && $::env(PIMC_ECO_REROUTE) eq "clocks" } {
   +  # Trial: the changed nets and every clock net (signal type CLOCK or a
   +  # non-default rule) lose their wires; other signal nets keep theirs
   +  set freed 0
   +  foreach net [$block getNets] {
   +    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
   +      continue
   +    }
   +    if { [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" } {
   +      eco_free_net $net
   +      incr freed
   +    }
   +  }
   +  puts "eco: wires of $freed clock nets taken off as well"
    }
    global_connect
    write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

2. Result
=========

The repair before the route gave r19's log lines (7 port buffers, 30 new
or resized cells, 59 changed nets and 63 neighbour nets); 1,083 clock nets
lost their wires as well.

================================  ======================  ======================
Figure                            ``all`` (r25, as r19)   ``clocks`` (r26)
================================  ======================  ======================
violations after each pass        17,554, 1,931, 1,096,   3,520, 68, 25, 1, 1, 0
                                  15, 2, 2, 0
detailed route, peak              1 h 14 min, 32.9 GB     40 min, 33.4 GB
ECO to GDS                        1 h 24 min              49 min
wire length (sign-off)            654,120 um              654,260 um
setup slack at SS (sign-off)      +37.7 ps                +36.7 ps
hold slack at FF (sign-off)       +14.8 ps                +15.0 ps
``clk`` skew, SS and FF           93.8 and 52.4 ps        94.0 and 52.4 ps
``clk_ring`` skew, SS and FF      27.3 and 12.3 ps        26.0 and 12.7 ps
power                             52.7 mW                 52.7 mW
sign-off                          OPEN, 28 passed,        FAIL, 28 passed,
                                  open rtl                failed rebuilt,
                                                          open rtl
================================  ======================  ======================

The route converges, clean, in about half the time of the full reroute,
with setup 1.0 ps lower and hold 0.2 ps higher. With the clock nets free,
the spacing violations that stopped r21 did not remain: 25 after the
second pass against r21's 523 (the kinds of the last markers were not
read). The sign-off failed only
``rebuilt``, as it must for a variant whose views are not the committed
ones (its Liberty files differ in 188 entries at SS and 126 at FF, for
example ``in_slot`` setup at SS 205.2 ps committed against 209.0 ps, since
the clock routes to the port registers changed), and gave every other
group r19's verdict.

3. Decision
===========

Not adopted now. The gain is run time only, 35 minutes of a closing run of
about 3 h 30 min on this machine, against 1.0 ps of setup; adopting it
changes the released database and its views, which then need a closing
run, the abstract check and a release run of their own. It is the choice
for a later ECO that has to be repeated often. The change is given above
so that the run rebuilds from committed files.

4. Not run or not checked
=========================

The project's own checks other than the clock report were not run on this
variant, nor the abstract check. The trial ran once, at one thread count.
