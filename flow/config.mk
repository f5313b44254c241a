FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = torun_ntt
export DESIGN_NICKNAME = torun_ntt
export VERILOG_FILES = $(PROJECT_DIR)/rtl/torun_pkg.sv $(filter-out %/torun_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# LIBRARIES
# Timing is repaired at the slow corner and checked for hold at the fast one. The clock tree
# takes its cells from the library that CTS_LIB_NAME names (section Clock tree).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Plain flops with Q, falling-edge flops, latches and flops with asynchronous pins have no
# scan twin. The scan flops stay free, so that repair can size them and change their
# threshold. The platform sets this list after the design, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# The outline was fixed at RTL freeze from the frozen netlist at 62% starting utilization:
# a core of 6,779 sites by 1,016 rows. The die is exactly 4:3 around it, so its margins
# differ by side (2.052 west, 3.338 east, 2.160 south, 2.112 north).
export CORE_AREA = 2.052 2.160 368.118 276.480
export DIE_AREA = 0 0 371.456 278.592
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl

# Rows are cut 1 um beside a macro and 2 um above and below it.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# The placer weights nets by slack but keeps none of its own buffering, which strung the
# 256 loads of each bank's read select into a chain of 35 to 70 buffers. The repair steps after
# placement build those trees on the final places.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# Setup is repaired once the scan chains are in and the cells are placed.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair_pre.tcl

# CLOCK TREE
# The tree is built with the macros off the clock net. The post hook hangs them on an early
# branch, reads the constraints again so that the port budgets count from the built tree,
# and repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# A leaf spans at most 20 um and 24 sinks. With the through-bus regions removed ahead of the
# tree, leaves of 12 um and 16 sinks were no longer needed for the bus. The larger leaves took
# the core tree from 1,239 to 811 buffers and the clock power at SS from 6.3 to 5.6 mW, and left
# every register clock pin within 60 ps at SS (the bus flops within 40 ps).
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20

# The tree's buffers are SLVT. Left to pick a library itself, the tree builder took SLVT on the
# sixth layout (224 to 237 ps of latency on clk at the tree step) and RVT on a layout that
# differed only in where the input buffers stand (329 to 345 ps, one level deeper), so the
# choice is made here, for the shorter tree and its smaller share of on-chip variation.
export CTS_LIB_NAME = asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
# The arguments replace the stock list, so the cluster and library settings are repeated. The
# layout tool's own limits on the tree's slew and skew are added from the tools' make include
# (CTS_TOOL_ARGS).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -library $(CTS_LIB_NAME) $(CTS_TOOL_ARGS)

export HOLD_SLACK_MARGIN = 10

# The flow's extraction read the third 667 ps layout 4 to 5 ps better than sign-off on the
# stream inputs (-1.6 against -5.4 ps), so setup repair aims 10 ps past the limit.
export SETUP_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
