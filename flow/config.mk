# DESIGN
export DESIGN_NAME = upe
export DESIGN_NICKNAME = upe
export PLATFORM = sky130hd
export SYNTH_NETLIST_FILES = $(UPE_NETLIST)
export VERILOG_FILES = $(UPE_NETLIST)
export SDC_FILE = $(UPE_SDC)
export UPE_HOOKS = $(UPE_ROOT)/flow/hooks

# LIBRARIES AND CORNERS
KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(SRAMS:%=$(UPE_PLATFORM_COPY)/%.lef)
export ADDITIONAL_GDS = $(SRAMS:%=$(UPE_PLATFORM_COPY)/%.gds)
export ADDITIONAL_LIBS = $(SRAMS:%=$(UPE_PLATFORM_COPY)/%.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# FLOORPLAN
include $(UPE_FLOW_DIR)/floorplan/floorplan.mk
export UPE_MACRO_PLACES = $(UPE_FLOW_DIR)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(UPE_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(UPE_ROOT)/flow/pdn.tcl
export IO_CONSTRAINTS = $(UPE_ROOT)/flow/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export POST_SYNTH_TCL = $(UPE_HOOKS)/post_synth.tcl
export POST_FLOORPLAN_TCL = $(UPE_ROOT)/flow/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(UPE_HOOKS)/post_macro_place.tcl
export POST_PDN_TCL = $(UPE_HOOKS)/post_pdn.tcl
export UPE_MOUTH_WIDTH = 40
export UPE_UNIT_REGIONS = 1
export UPE_REGION_EDGE = 12
export UPE_REGION_GAP = 30
export UPE_REGION_MAX_FANOUT = 40
export UPE_STREAM_CORE_WIDTH = 1100
export UPE_PACKET_CAPTURE ?= buffer

# PLACEMENT
# At 0.55 the stream core packed into the lookup channel's east end and overflowed on its own wiring.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(UPE_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UPE_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(UPE_HOOKS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(UPE_HOOKS)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(UPE_HOOKS)/pad_tie_cells.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(UPE_HOOKS)/post_place_repair.tcl

# CLOCK TREE
# The trunk and taps are built by script ahead of the tree builder, which then builds the trees under the taps
# and the clock gates. Only clock cells are used, so that every stage has a balanced rise and fall.
export PRE_CTS_TCL = $(UPE_HOOKS)/pre_cts.tcl
export UPE_CLOCK_REGIONS = 8
export UPE_CLOCK_TRUNK_SPAN = 2
export UPE_CLOCK_TRUNK_OFFSET = 6
export UPE_CLOCK_ROOT_CELLS = 2
export UPE_CLOCK_STAGE_CELLS = 2
export UPE_CLOCK_GATE_CLUSTER = 32
export UPE_CLOCK_TAP_FANOUT = 16
export UPE_CLOCK_LEAF_SIZE = 28
export UPE_CLOCK_BRANCH_SIZE = 6
export UPE_CLOCK_BALANCE_STEP = 0.12
export UPE_CLOCK_BALANCE_RESERVE = 0.3
export UPE_CLOCK_DELAY_SLEW = 0.3
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 200
# Inverters are left out below the taps, because the tree builder uses them in pairs, which makes a level
# two cells deep.
export CTS_BUF_LIST = $(foreach cell,clkbuf_16 clkbuf_8 clkbuf_4,sky130_fd_sc_hd__$(cell))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UPE_HOOKS)/post_cts.tcl
# On the same layout, sign-off read hold up to 0.11 ns below the flow's final figure, and 15% more wire
# capacitance moved each end's hold by -0.012 to +0.034 ns (runs/repair_01.rst), so the margin stays at 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
# Trunk, tap and branch nets stay on met3 and met4, the layers of the trunk rule. Leaf nets, which reach
# register and macro clock pins, may use every signal layer.
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(UPE_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(UPE_HOOKS)/post_global_route.tcl
# The router still lowered the overflow at the stock limit of 30 congestion iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 25 -verbose
export SKIP_ANTENNA_REPAIR = 1
export USE_FILL = 1

# ECO AFTER ROUTING
export UPE_ECO_SLEW_MARGIN = 25
export UPE_ECO_CAP_MARGIN = 20
export UPE_ECO_CLOCK_SLEW = 0.25
export UPE_ECO_MAX_SLEW = 0.75
export UPE_ECO_ROUNDS = 3
export UPE_ECO_SLEW_ROUNDS = 5
# Sign-off read setup at ss 0.09 ns below the flow's final figure at 4 slots (+0.258 against +0.35 ns), and the
# last routing takes about 0.05 ns, so the repair aims at 0.5 ns to keep the 0.3 ns for the kit update.
export UPE_ECO_SETUP_MARGIN = 0.5
