export DESIGN_NAME = hfc_slice
export DESIGN_NICKNAME = hfc_slice
export PLATFORM = asap7

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_FLOW_DIR = $(SLICE_ROOT)/flow/hfc_slice
export HFC_SCRIPTS = $(SLICE_ROOT)/flow/scripts
export HFC_CONSTRAINTS = $(SLICE_ROOT)/constraints
export HFC_FLOW_SDC = $(HFC_CONSTRAINTS)/hfc_slice.flow.sdc

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.v)) $(sort $(wildcard $(SLICE_ROOT)/rtl/lib/*.v))
export VERILOG_INCLUDE_DIRS = $(SLICE_ROOT)/rtl/slice
export SDC_FILE = $(HFC_FLOW_SDC)
# The targets are at SS, so synthesis maps against the slow libraries.
export CORNER = WC
# Repair and the threshold-voltage ECO swap cells between R, L and SL (runs/vt_eco.rst).
# SLVT is held to 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
# The stock adder map gives ripple chains of FAx1 that miss 840 ps at SS.
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib
# The head builds the RTL default of CM_ROWS (rtl/slice/hfc_cm_rows.vh). CM_ROWS=n on
# make's command line overrides it for a trial build of another row count.
ifneq ($(CM_ROWS),)
export VERILOG_TOP_PARAMS = CM_ROWS $(CM_ROWS)
endif

# corners
# setup at SS, hold at FF too
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib
# the typical view is written for the top's sign-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib

# floorplan
# The height is a whole number of the top's 8.064 um M7/M8 strap pitches, so that every
# slice instance, R0 or MX, sits on the same grid, and the width in 0.432 um steps brings
# the placed cells nearest 56%. Of the heights, 18 pitches give the top's smallest die
# near 1.2:1 (outline.tcl).
export DIE_AREA = 0 0 151.200 145.152
export CORE_AREA = 0.432 0.540 150.768 144.612
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(HFC_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export SLICE_COUNT_MIN_BANKS ?= cm*
export SLICE_REVERSIBLE_BANKS ?= rs*
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(HFC_SCRIPTS)/taps.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
# Signals stay on M2 to M6, under the top's M7 straps.
export MAX_ROUTING_LAYER = M6
# Detailed routing of run slice-r7 reached its last 4 violations at iteration 7 and ran
# to the default 64 without removing them (1 h 39 min); later iterations are cut off.
export DETAILED_ROUTE_END_ITERATION = 24

# placement
export HFC_DERATE_SDC = $(HFC_CONSTRAINTS)/hfc_slice.derate.sdc
export PRE_GLOBAL_PLACE_TCL = $(HFC_SCRIPTS)/derate.tcl
export PRE_RESIZE_TCL = $(HFC_SCRIPTS)/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(HFC_SCRIPTS)/derate.tcl
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(HFC_SCRIPTS)/scan_stitch.tcl
# Neighbouring flops on different clock-gate branches cost hold buffers on the shift
# path (9,190 in run slice-r7), so each chain takes one clock net's flops in a row.
export SCAN_ORDER_BY_CLOCK = 1
# No chain ends on a synchronizer's first stage, which may capture an unsettled value
# that the tester would read directly.
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export POST_DETAIL_PLACE_TCL = $(HFC_SCRIPTS)/post_place.tcl
# The SRAMs' inputs get 15 ps more in constraints/hfc_slice.flow.sdc.
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(HFC_SCRIPTS)/pre_cts.tcl
# post_cts.tcl repairs instead, after the level's own clock finish and with the port
# budgets counted from the registers' mean clock arrival (runs/slice_cts_trial.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HFC_SCRIPTS)/post_cts.tcl
# Leaves whose registers lie far from their buffer, or whose arrival is far from their
# tree's median, are regrouped and fed again (run slice-t13, runs/slice_clock_skew.rst).
export SLICE_CLOCK_FINISH_TCL = $(SLICE_FLOW_DIR)/clock_finish.tcl
# 1 puts a delay buffer ahead of each clock gate or leaf that clocks early port registers
# alone, toward the register mean from which sign-off counts port skew (clock_finish.tcl).
# From the release placement it took port skew after the tree from 41.2 to 27.2 ps at SS
# (run slice-t14, scripts/port_skew.tcl).
export SLICE_PORT_SKEW_BALANCE ?= 1

# routing
# The global route weighs each layer's resistance on nets with little slack. From the
# same tree, setup after the repair at global route read +0.2 ps against -3.5 ps without
# it (runs slice-t15 and slice-t14).
export ENABLE_RESISTANCE_AWARE = 1
# pre_grt.tcl sets the repair's slew and capacitance margins (runs/slice_route.rst).
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/pre_grt.tcl
export PRE_FINAL_REPORT_TCL = $(HFC_SCRIPTS)/derate.tcl
# The flow's own drop analysis in the final report is left out, as in the top. It would
# count the flow's default activity, where make slice-ir counts the workload's.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The platform's SRAMs have an abstract only, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# eco
# After the final report, cells on paths short of these margins (ps) on its extraction
# change threshold flavour in place, which moves no wire (flow/scripts/eco_vt.tcl).
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 2
# Ahead of those swaps, port registers further than this (ps) from the register mean,
# by their late arrival at the slow corner, are brought nearer by the flavour of the clock
# cells that clock them (flow/scripts/eco_port_skew.tcl). On slice-r12 the measure read
# 47.8 ps where sign-off read 44.7 ps; with 36 ps here sign-off read 31.2 ps (run slice-e6).
export ECO_PORT_SKEW_TARGET = 36
