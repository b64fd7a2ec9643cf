# ==============================================================
# Makefile  pimc hard macro build
# ==============================================================

VARIANT    ?= base
BUILD_ROOT ?= $(CURDIR)/build/pimc
WORK       := $(BUILD_ROOT)/$(VARIANT)
RESULTS    := $(WORK)/results/asap7/pimc/$(VARIANT)
LOGS       := $(WORK)/logs/asap7/pimc/$(VARIANT)
REPORTS    := $(WORK)/reports/asap7/pimc/$(VARIANT)

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  := 8

# The platform list is replaced on the command line, so it is repeated here
# with DFFHQx4 added: it has no scan twin
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

.PHONY: synth floorplan place place-timing cts grt route finish views signoff eco rc-check clock-report \
        check-floorplan check-placed stage-report stage-report-routed check-fanout check-slvt abstract-check \
        scan xprop picture picture-routed view-compare ci clean eco-build eco-views

# ==============================================================
# Implementation
# ==============================================================

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement, as CI runs it, with the placed timing
place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_3_place_gp_timing \
	  PIMC_PLACED_DB=3_3_place_gp.odb PIMC_PLACED_REPORT=3_3_place_gp_timing.rpt

# On from global placement through resizing, detailed placement and the
# flow's timing repair at both corners, with the placed timing
place-timing:
	$(ORFS) place_repair_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_6_place_timing \
	  PIMC_PLACED_DB=3_6_place_repair_timing.odb PIMC_PLACED_REPORT=3_6_place_timing.rpt

# ==============================================================
# Checks
# ==============================================================

# Floorplan and scan targets on the placed design
check-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py \
	  --results $(RESULTS) --config flow/config.mk

# Constraints, supplies and macros on the globally placed design
check-placed:
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed || status=1; \
	openroad -python -no_init -exit scripts/check_floorplan.py --macros-only \
	  --results $(RESULTS) --config flow/config.mk || status=1; \
	if [ $$status -ne 0 ]; then echo "check-placed: FAIL"; exit 1; fi; \
	echo "check-placed: PASS"

# Furthest placed database of the variant, looked up when a recipe runs
PLACED_DB = $$(for f in $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_3_place_gp.odb; do \
  if [ -f $$f ]; then echo $$f; break; fi; done)

# Worst path of every apply and solve stage at SS, half-period rule
stage-report:
	python3 scripts/stage_report.py $(PLACED_DB) --report $(REPORTS)/stage_report.rpt

# The same on the routed database with its extracted parasitics
stage-report-routed:
	python3 scripts/stage_report.py $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --require-spef --propagated --report $(REPORTS)/stage_report_routed.rpt

# Datapath registers drive at most 32 loads
check-fanout:
	python3 scripts/check_fanout.py $(PLACED_DB) --report $(REPORTS)/fanout_report.rpt

# SLVT share of the standard cells
check-slvt:
	python3 scripts/check_slvt.py $(PLACED_DB)

# Shift through every scan chain of the placed netlist
scan:
	python3 tests/scan/run.py --database $(PLACED_DB)

# Four-state run of the synthesized netlist, no unknown control output
xprop:
	bash tests/xprop/run.sh $(RESULTS)/1_2_yosys.v

# ==============================================================
# Documents
# ==============================================================

PICTURE        := doc/images/pimc_placed.png
PICTURE_ROUTED := doc/images/pimc_routed.png

# Layout picture of the furthest placed database; the database is looked
# up when the recipe runs, because make caches folder listings
picture:
	@database=""; \
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
	  if [ -f $(RESULTS)/$$stage.odb ]; then database=$(RESULTS)/$$stage.odb; fi; \
	done; \
	test -n "$$database" || { echo "picture: no placed database in $(RESULTS)"; exit 1; }; \
	mkdir -p $(dir $(PICTURE)); \
	rm -f $(PICTURE); \
	QT_QPA_PLATFORM=offscreen PIMC_FLOW_DIR=$(CURDIR)/flow PIMC_PICTURE_DB=$$database \
	  PIMC_PICTURE=$(abspath $(PICTURE)) openroad -no_init -exit flow/picture.tcl; \
	test -s $(PICTURE) || { echo "picture: $(PICTURE) was not written"; exit 1; }; \
	echo "picture: $(PICTURE) from $$database"

# Routing picture of the final database, supply nets hidden
picture-routed:
	test -f $(RESULTS)/6_final.odb
	rm -f $(PICTURE_ROUTED)
	QT_QPA_PLATFORM=offscreen PIMC_FLOW_DIR=$(CURDIR)/flow PIMC_PICTURE_DB=$(RESULTS)/6_final.odb \
	  PIMC_PICTURE_ROUTED=1 PIMC_PICTURE=$(abspath $(PICTURE_ROUTED)) openroad -no_init -exit flow/picture.tcl
	test -s $(PICTURE_ROUTED)
	@echo "picture: $(PICTURE_ROUTED) from $(RESULTS)/6_final.odb"

# ==============================================================
# Continuous integration
# ==============================================================

ci:
	bash scripts/ci.sh

# ==============================================================
# Clock tree, routing, finish and views
# ==============================================================

# The flow's clock tree step reads 3_place.odb, which is the unrepaired
# detailed placement; the repaired one (3_6) is put in its place first
cts:
	$(ORFS) place_repair_timing
	cmp -s $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb || \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) cts
	$(MAKE) --no-print-directory clock-report VARIANT=$(VARIANT) CLOCK_DB=4_cts.odb

# Global routing and its repair alone, to judge a placement before the
# detailed route
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Hand-off views: GDS, LEF abstract, Liberty at SS and at FF (each in a
# session of its own, so that one corner's delays never reach the other's
# view), netlist, SPEF and SDC
VIEWS := $(WORK)/views
views: finish
	$(MAKE) --no-print-directory $(VIEWS)/pimc.sdc VARIANT=$(VARIANT)

# The views are written again only when the final database or their
# script is newer
$(VIEWS)/pimc.sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/views.tcl \
            constraints/pimc_func.sdc constraints/pimc_shift.sdc
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
	  CORNERS=slow PIMC_VIEW_CORNER=slow PIMC_VIEWS=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
	  CORNERS=fast PIMC_VIEW_CORNER=fast PIMC_VIEWS=$(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/pimc.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pimc.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/pimc.spef
	cp constraints/pimc_shift.sdc $(VIEWS)/pimc_shift.sdc
	cp constraints/pimc_func.sdc $(VIEWS)/pimc.sdc
	ls -l $(VIEWS)

# Liberty views of VIEWS against the macro's own timing on the routed
# database in RESULTS, one session per corner; both corners always run
view-compare:
	@status=0; \
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/view_compare.tcl RUN_LOG_NAME_STEM=7_view_compare_$$corner \
	    CORNERS=$$corner PIMC_VIEW_CORNER=$$corner PIMC_VIEWS=$(VIEWS) PIMC_COMPARE_RESULTS=$(RESULTS) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "view-compare: FAIL"; exit 1; fi; \
	echo "view-compare: PASS"

# Top-level acceptance of the views: two instances stacked, a net on every
# M7 channel track across both, routed, and the port timing of each
# instance at SS and FF
ABSTRACT_LEF          ?= $(VIEWS)/pimc.lef
ABSTRACT_LIB_SS       ?= $(VIEWS)/pimc_ss.lib
ABSTRACT_LIB_FF       ?= $(VIEWS)/pimc_ff.lib
ABSTRACT_EARLY_LIB_SS ?= $(VIEWS)/pimc_ss_early.lib
ABSTRACT_EARLY_LIB_FF ?= $(VIEWS)/pimc_ff_early.lib
ABSTRACT_PLAN         ?= $(WORK)/objects/asap7/pimc/$(VARIANT)/pimc_macros.json
ABSTRACT_WORK         ?= $(WORK)/abstract_check
ABSTRACT_THREADS      ?= 2
ABSTRACT_TIMEOUT      ?= 14400
abstract-check:
	mkdir -p $(ABSTRACT_WORK)
	PIMC_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	PIMC_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
	PIMC_ABSTRACT_LEF=$(ABSTRACT_LEF) PIMC_ABSTRACT_LIB_SS=$(ABSTRACT_LIB_SS) \
	PIMC_ABSTRACT_LIB_FF=$(ABSTRACT_LIB_FF) PIMC_ABSTRACT_EARLY_LIB_SS=$(ABSTRACT_EARLY_LIB_SS) \
	PIMC_ABSTRACT_EARLY_LIB_FF=$(ABSTRACT_EARLY_LIB_FF) PIMC_ABSTRACT_PLAN=$(ABSTRACT_PLAN) \
	PIMC_ABSTRACT_WORK=$(ABSTRACT_WORK) PIMC_ABSTRACT_THREADS=$(ABSTRACT_THREADS) \
	  timeout $(ABSTRACT_TIMEOUT) openroad -no_init -no_splash -log $(ABSTRACT_WORK)/abstract_check.log \
	  -exit scripts/abstract_check.tcl || { echo "abstract-check: FAIL (openroad exit $$?)"; exit 1; }

# Timing ECO on the routed database of variant ECO_FROM, in this variant:
# repair, an AND with test_mode ahead of each scan_out buffer, reroute of
# the changed nets and every clock net, then the flow's final report and
# GDS. The settings stand here, not in variables, since the ECO's stamp
# holds this recipe's text (runs r26, r29 and r30)
ECO_FROM ?= base
eco:
	test -f $(BUILD_ROOT)/$(ECO_FROM)/results/asap7/pimc/$(ECO_FROM)/6_final.odb
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects $(VIEWS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects/asap7/pimc
	cp -a $(BUILD_ROOT)/$(ECO_FROM)/results/asap7/pimc/$(ECO_FROM)/. $(RESULTS)/
	cp -a $(BUILD_ROOT)/$(ECO_FROM)/objects/asap7/pimc/$(ECO_FROM) $(WORK)/objects/asap7/pimc/$(VARIANT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  PIMC_ECO_FROM=6_final.odb PIMC_ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L PIMC_ECO_PORT_REACH=20 \
	  PIMC_ECO_REROUTE=clocks PIMC_ECO_SCAN_GATE=AND2x2_ASAP7_75t_R
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds

# The ECO again only when the content of its inputs changed: the routed
# database of ECO_FROM, the script and this recipe's settings
ECO_STAMP = $(RESULTS)/6_0_eco.inputs
eco-build:
	test -f $(BUILD_ROOT)/$(ECO_FROM)/results/asap7/pimc/$(ECO_FROM)/6_final.odb
	@sum=$$( { sha256sum $(BUILD_ROOT)/$(ECO_FROM)/results/asap7/pimc/$(ECO_FROM)/6_final.odb flow/eco.tcl \
	          | cut -d' ' -f1; sed -n '/^eco:/,/^$$/p' Makefile; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RESULTS)/6_final.odb ] && [ -f $(ECO_STAMP) ] && [ "$$(cat $(ECO_STAMP))" = "$$sum" ]; then \
	  echo "eco-build: inputs unchanged, $(RESULTS)/6_final.odb kept"; \
	else \
	  $(MAKE) --no-print-directory eco VARIANT=$(VARIANT) ECO_FROM=$(ECO_FROM) && echo "$$sum" > $(ECO_STAMP); \
	fi

# The released database: the base flow to GDS and views, the timing ECO
# on its routed database, and the views of the result
eco-views:
	$(MAKE) --no-print-directory views VARIANT=$(ECO_FROM)
	$(MAKE) --no-print-directory eco-build VARIANT=$(VARIANT) ECO_FROM=$(ECO_FROM)
	$(MAKE) --no-print-directory $(VIEWS)/pimc.sdc VARIANT=$(VARIANT)

# Global-route parasitic estimate against the extraction, on the routed
# database: wire capacitance of the longest nets, slack of the worst ends
rc-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/rc_check.tcl RUN_LOG_NAME_STEM=rc_check

# Insertion delay and skew of each clock, from a database with its tree
CLOCK_DB ?= 4_cts.odb
clock-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  PIMC_CLOCK_DB=$(CLOCK_DB) PIMC_CLOCK_REPORT=clock_$(basename $(CLOCK_DB)).rpt

# From a clean checkout to GDS and views, the project's own checks on the
# result, then the sign-off in both modes; see scripts/signoff.sh
# The sign-off judges the released variant, the ECO's
SIGNOFF_VARIANT ?= eco
signoff:
	bash scripts/signoff.sh $(SIGNOFF_VARIANT)

clean:
	rm -rf $(WORK)
