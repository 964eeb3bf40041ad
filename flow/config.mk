PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = basecaller
export PLATFORM = ihp-sg13g2

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners, with synthesis mapped at the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth.tcl

# floorplan
export BLOCK_UTILIZATION = 53
export DIE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 17.5
# outline fixed at RTL freeze: 2060.80 x 1288.00 um (the specification, Outline)
export FIXED_DIE_HEIGHT = 1288
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export SCAN_FLOP = sg13g2_sdfrbpq_1

# macros
export CHANNEL_WIDTH = 80
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
# stages A0 and A3 are repaired to 0.3 and 0.2 ns inside the clock, so that they end
# within the architecture's 6.55 ns window once routed (flow/stages.tcl). run
# route-a0 repaired A3 and E3 to 0.4 and 0.3 ns and routed them at 5.88 and 5.90 ns,
# and A0 at the general 0.1 ns at 6.650 ns
export STAGE_SETUP_MARGIN = A0 0.3 A3 0.2
# repair_design works to 80% of the slew and capacitance limits, since the routed
# wires load the memory pins more than the estimate (run route-1: 0.07 pF on
# A_DOUT against 0.064 pF, and 0.61 ns at A_DIN against 0.6 ns)
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# wire parasitics at sign-off's max RC (slow) and min RC (fast), flow/rc.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
# setup is repaired to 0.1 ns after the tree and at global route, where route-1
# lost 0.18 ns between the two
export FLOW_SETUP_MARGIN = 0.1

# scan chains and clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
# the branches below the gates are built by flow/clock_branches.tcl. the tree builder
# then joins the gates with a sg13g2_buf_16 root, sg13g2_buf_8 every 300 um and a
# sg13g2_buf_2 over each cluster of eight gates. with the stock settings, every tree
# buffer was a sg13g2_buf_16 and the clock network drew 20.1 of 39.2 mW (run power-1.0)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_TREE_BUF = sg13g2_buf_8
export CTS_SINK_BUF = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
# each memory is clocked ahead of the registers' mean by a lead of its own, which
# splits the setup slack of its read data evenly with that of its inputs, within
# the hold margin on both sides (flow/cts_post.tcl). this is the largest lead. at
# 7.5 ns the even split asks 2.5 to 3.1 ns, which took the register mean from 2.6
# to 5.0 ns and cost the input ports 0.23 ns through the derates on that latency
export MEMORY_CLOCK_LEAD = 1.2
# run route-2 repaired hold to 0.1 ns at the tree and at global route and read
# 0.021 ns at sign-off's fast corner, on a scan path between two gated clock
# branches of the metric store
export HOLD_SLACK_MARGIN = 0.15
# the routed database is repaired again when its hold slack falls under this floor.
# the trial of the release 1.1 tree kept +0.10 ns at global route and +0.01 ns once
# routed, at a macro data input whose register is clocked early
export ECO_HOLD_FLOOR = 0.03

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
