export DESIGN_NAME = hfc_top
export DESIGN_NICKNAME = hfc_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(TOP_ROOT)/flow/hfc_top
export HFC_SCRIPTS = $(TOP_ROOT)/flow/scripts
export HFC_CONSTRAINTS = $(TOP_ROOT)/constraints
export HFC_FLOW_SDC = $(HFC_CONSTRAINTS)/hfc_top.flow.sdc
SLICE_VIEWS ?= $(TOP_ROOT)/build/views

# synthesis
# The slices are hard macros here, so rtl/slice is not read.
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v)) $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.v))
export SDC_FILE = $(HFC_FLOW_SDC)
export TOP_CONSTRAINTS_DIR = $(HFC_CONSTRAINTS)
# The targets are at SS, so synthesis maps against the slow libraries.
export CORNER = WC
# Repair and the threshold-voltage ECO swap cells between R, L and SL (runs/vt_eco.rst).
# SLVT is held to 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
# The stock adder map gives ripple chains of FAx1 that miss 840 ps at SS.
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SLICE_VIEWS)/hfc_slice.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x256.lib \
                         $(LIB_DIR)/fakeram7_256x32.lib \
                         $(SLICE_VIEWS)/hfc_slice_ss.lib

# corners
# setup at SS, hold at FF too
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib \
                        $(SLICE_VIEWS)/hfc_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib \
                        $(SLICE_VIEWS)/hfc_slice_ff.lib

# floorplan
export HFC_DERATE_SDC = $(HFC_CONSTRAINTS)/hfc_top.derate.sdc
export PRE_FLOORPLAN_TCL = $(HFC_SCRIPTS)/derate.tcl
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die $(SLICE_VIEWS)/hfc_slice.lef)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl core $(SLICE_VIEWS)/hfc_slice.lef)
export TOP_STRAP_PITCH := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl pitch $(SLICE_VIEWS)/hfc_slice.lef)
export TOP_SPINE_HEIGHT := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl spine $(SLICE_VIEWS)/hfc_slice.lef)
export TOP_MIDDLE_WIDTH := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl middle $(SLICE_VIEWS)/hfc_slice.lef)
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(HFC_SCRIPTS)/taps.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(HFC_SCRIPTS)/derate.tcl
export PRE_RESIZE_TCL = $(HFC_SCRIPTS)/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(HFC_SCRIPTS)/derate.tcl
export PLACE_DENSITY = 0.55
# Repair buffers on wires that cross a slice are first put over the slice, up to 66 um
# from the nearest row, so the legalizer may move a cell that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1300 350}
# post_gp.tcl moves the descriptor registers to their pins, then stitches the scan chains.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_gp.tcl
# Chains 0 to 31 run through the slices and are wired in the RTL.
export SCAN_CLOCK_CHAINS = clk {32 33 34 35 36 37 38} pclk {39}
# No chain ends on a synchronizer's first stage, which may capture an unsettled value
# that the tester would read directly.
export SCAN_SYNC_FIRST_STAGE = *.stage1*
# Neighbouring flops on different clock-gate branches cost hold buffers on the shift
# path (13,500 at the top's first clock tree), so the flops of one clock net follow
# each other in a chain.
export SCAN_ORDER_BY_CLOCK = 1
export POST_DETAIL_PLACE_TCL = $(HFC_SCRIPTS)/post_place.tcl
# The SRAMs' inputs get 15 ps more in constraints/hfc_top.flow.sdc.
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(HFC_SCRIPTS)/pre_cts.tcl
# The trunk is built of the tree builder's own buffer, which the tree builder leaves in
# place. BUFx16f put the registers 50 ps earlier than the BUFx24 it picks unasked, for
# the same input load (runs top-t1d and top-t1e).
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_TRUNK_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export TOP_TRUNK_SPACING = 70
# ICGx4 in place of the wrapper's ICGx1 took the registers from 709 to 610 ps at SS
# (run top-t1d, flow/hfc_top/clock_tree.tcl).
export TOP_CLOCK_GATE = ICGx4_ASAP7_75t_L
# post_cts.tcl repairs instead, after the level's own clock finish and with the port
# budgets counted from the registers' mean clock arrival (runs/slice_cts_trial.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HFC_SCRIPTS)/post_cts.tcl
export TOP_CLOCK_FINISH_TCL = $(TOP_FLOW_DIR)/clock_finish.tcl
# Clock slew is limited at the slow corner, which reads about 8% over the typical one
# where sign-off allows 60 ps.
export TOP_CLOCK_SLEW_LIMIT = 55
# The slice's pin-edge registers see the clock about 150 ps after its pin at SS, by its
# setup and hold arcs, well short of its own tree (202 to 346 ps). The last full build
# led by 359 ps, with setup into the slices its worst slice-edge path and 73.5 ps or more
# of hold into them at FF, so the slice pins lead the top's registers by less (run
# top-t4).
export TOP_SLICE_CLOCK_LEAD = 300

# routing
export MAX_ROUTING_LAYER = M7
# The global route weighs each layer's resistance on nets with little slack: from the
# release placement, setup ahead of the repair at global route read -42.4 ps (TNS -0.5 ns)
# against -69.6 ps (-10.7 ns) without it, with no overflow either way (runs top-t23, top-r9).
export ENABLE_RESISTANCE_AWARE = 1
# As in the slice, where the last violations stood from iteration 7 to 64, later
# iterations are cut off.
export DETAILED_ROUTE_END_ITERATION = 24
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
# In the flow's own repair after global routing, the incremental router clears each
# overflow that a repair move makes in the spine at once, by routing the nets around it
# again and legalizing the whole core, which stopped the repair for up to 75 s at a
# time (run top-g7a).
# grt_repair.tcl repairs slew and hold in its place and clears congestion once after
# each repair.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl
# Repair at global route works 45% inside the slew limit, since global-route parasitics
# read 204 ps on net17344 where the extraction read 345.9 ps (run top-r10). The registers
# behind the scan_in ports take 50 ps more hold margin there, since scan_in[35] lost
# 51.6 ps of hold from global route to extraction (flow/hfc_top/grt_repair.tcl).
export HFC_GRT_SLEW_MARGIN = 45
export HFC_SCAN_IN_HOLD_MARGIN = 50
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
# The flow's own drop analysis in the final report would feed the grid from the
# platform's bump pattern (140 um pitch, 70 um bumps), which the design does not have, so
# it is left out. make top-ir analyses the drop on the design's bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS = $(SLICE_VIEWS)/hfc_slice.gds
# The platform's SRAMs have an abstract only, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# eco
# After the final report, cells on paths short of these margins (ps) on its extraction
# change threshold flavour in place, which moves no wire (flow/scripts/eco_vt.tcl).
# The top's setup margin is larger because the ECO loads both corners in one session, and
# there an input delay's reference clock pin arrives earlier than with the slow corner
# alone, as sign-off times it. On desc0_data[114] to u_port0.out_data[114] that gave
# +8.5 ps in the ECO's session and -2.7 ps with the slow corner alone (run top-r16).
export ECO_SETUP_MARGIN = 14
export ECO_HOLD_MARGIN = 2
# Drivers of cell pins within ECO_SLEW_MARGIN of the data slew limit (the platform
# Liberty's max_transition, 320 ps) go one flavour faster (run top-r10: 345.9 ps on
# place17343/A at the end of a long wire).
# Pins still within the margin after that get a routed buffer (flow/scripts/eco_slew.tcl,
# a step of the top's final stage in mk/top.mk).
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 10
# Hold paths whose data cells are R already are helped from the clock side (run top-r10:
# scan_in[35] into u_queue.entry[1].value[32]/SI through two R wire buffers).
export ECO_CLOCK_HOLD = 1
