# ==============================================================
# config.mk  Flow settings for the pimc hard macro
# ==============================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PIMC_FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME      = pimc
export DESIGN_NICKNAME  = pimc
export PLATFORM         = asap7

# ==============================================================
# Sources and constraints
# ==============================================================

# File list from design.json, else every file in rtl/
RTL_FILES ?= $(shell python3 -c "import json,sys; print(' '.join('$(PROJECT_ROOT)/'+f for f in json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" 2>/dev/null || ls $(PROJECT_ROOT)/rtl/*.sv)
export VERILOG_FILES       = $(RTL_FILES)
export SYNTH_HDL_FRONTEND  = slang

export SDC_FILE            = $(PROJECT_ROOT)/constraints/pimc_flow.sdc
export PIMC_FLOW_SDC       = $(PROJECT_ROOT)/constraints/pimc_flow.sdc
export PIMC_FUNC_SDC       = $(PROJECT_ROOT)/constraints/pimc_func.sdc

# ==============================================================
# Macros and corners
# ==============================================================

SRAM_MASTERS = fakeram7_256x256 fakeram7_2048x39 fakeram7_256x32 fakeram_256x128

export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flops and the clock tree; SLVT is capped by the specification
export ASAP7_USE_VT     = LVT RVT SLVT

export LAYER_PARASITICS_FILE = $(PIMC_FLOW_DIR)/set_rc.tcl

# ==============================================================
# Synthesis
# ==============================================================

export SYNTH_SCRIPT          = $(PIMC_FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export CLOCK_GATE_CELL       = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS  = 4

# ==============================================================
# Floorplan
# ==============================================================

export PIMC_UTILIZATION   = 0.53
export PIMC_ASPECT        = 1.3
export MACRO_ROWS_HALO_X  = 3
export MACRO_ROWS_HALO_Y  = 3

# Edge of each port group, from the data flow
export PIN_SIDES = in_*:west out_*:east desc_*:north ring_*:north clk_ring:north \
                   rst_ring_n:north clk:south rst_n:south test_mode:south scan_*:south

# The floorplan's timing repair cannot buffer, and the unbuffered scan
# enable and reset nets leave it thousands of misses to loop over; synthesis
# buffers go, and repair waits for placement
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL    = $(PIMC_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(PIMC_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(PIMC_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PIMC_FLOW_DIR)/macro_place.tcl
export PDN_TCL              = $(PIMC_FLOW_DIR)/pdn.tcl

# ==============================================================
# Placement
# ==============================================================

# Run r09 packed the logic into the south-west at 0.62, and its detailed
# route met 20,216 violations after the first pass there, mostly M2
# end-of-line and spacing at cell pins. A lower density and one free site
# on each side of every cell leave the router room to reach the pins.
export PLACE_DENSITY                      = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL             = $(PIMC_FLOW_DIR)/global_place_post.tcl

# Registers above 32 loads are cloned by location (runs r08)
export PIMC_CLONE_FANOUT                ?= 1

# Repair after detailed placement (3_6), at both corners
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(PIMC_FLOW_DIR)/place_repair.tcl

# Cells added by resizing (3_4) and by the repair (3_6) join the supplies
export POST_RESIZE_TCL                   = $(PIMC_FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PIMC_FLOW_DIR)/supplies.tcl

# ==============================================================
# Clock tree
# ==============================================================

export PRE_CTS_TCL            = $(PIMC_FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PIMC_FLOW_DIR)/cts_repair.tcl
# Margins of every repair step, in ps. Run r09 lost 43.6 ps of setup from
# global routing (+0.2) to the routed sign-off (-43.4) and missed hold by
# 1.2 ps at an SRAM data pin with a 15 ps margin; the flat top level reads
# hold inside a block some 5 ps worse than the block alone.
export HOLD_SLACK_MARGIN      = 25
export SETUP_SLACK_MARGIN     = 45
# Margins of every repair_design, in percent of the libraries' limits. Run
# r11 left 74 data pins over the 320 ps transition limit at SS once routed
# (worst 404 ps, 26% over), on nets that the global route's estimate held
# inside the limit; the timing ECO mends the few that remain.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ==============================================================
# Routing
# ==============================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Layer capacities for global routing, set just before it so that the
# placer does not read them (flow/grt_setup.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(PIMC_FLOW_DIR)/grt_setup.tcl

# ==============================================================
# Finish
# ==============================================================

# M8 and M9 straps at half the pitch on the routed block (flow/grid_eco.tcl)
export PRE_FINAL_REPORT_TCL = $(PIMC_FLOW_DIR)/grid_eco.tcl

# ==============================================================
# Reports
# ==============================================================

export SKIP_REPORT_METRICS = 1
