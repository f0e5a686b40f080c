# Top flow settings

export PLATFORM = asap7
export DESIGN_NAME = ongole_cle
export DESIGN_NICKNAME = ongole_cle

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(TOP_FLOW_DIR)/../scripts)
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/ongole_cle/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ongole_cle.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SDC_MODE = merged

# Libraries: slow and fast corners, with the slice's view of each
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/cle_slice/results/asap7/cle_slice/base
export ASAP7_USE_VT ?= RVT LVT
# Steps that read a single corner take the slow one
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/cle_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/cle_slice_slow.lib
# The routed slice's layout, merged into the top's GDS for its eight instances
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cle_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cle_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# Floorplan
# Eight slices of 167.616 x 200.34 um in one row with channels of 10.368 um,
# a pitch of 177.984 um. The west end, which holds the AHB-Lite interface and
# the scan ports, takes 20.736 um from the die edge to the first slice, and a
# channel's width is left east of the last one, so the core runs from 1.08 to
# 20.736 + 7 x 177.984 + 167.616 + 10.368 = 1,444.608 um. The south strip
# spans 1.08 to 8.64 um under the slices, and the north strip the rows above
# them up to the 937th, 208.98 to 254.07 um (45.09 um). The synthesized netlist
# has 21,967 cells of 3,600 um2 and 6,888 flops, which the tree and repair take
# to about 6,300 um2. A north strip of 30 um spread the centre's logic over
# 560 um of its length and pushed part of the output FIFO through a channel into
# the south strip; at 45 um the centre's units fit beside each other within
# about 200 um of the centre.
export DIE_AREA = 0 0 1445.688 255.15
export CORE_AREA = 1.08 1.08 1444.608 254.07
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# The two-cycle paths from settled name the flop, which the scan swap
# replaces: the swap reads the constraints again (flow/scripts/scan_swap.tcl)
export SCAN_SWAP_SDC = $(FLOW_SDC_FILE)

# Placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = clk {0 1 2 3} hclk {4}
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/lift_fences.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/write_def.tcl
# Repair data nets to 120 ps, 25% inside the 160 ps limit, so that the long
# broadcast and return nets already meet the later 120 ps limit
export SLEW_MARGIN = 25

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Bound the skew by TOP_CTS_ARGS (tools/tools.mk). The tree builder would
# otherwise spend up to a tenth of the period as skew, which the clock gates'
# early branches turn against the paths between the top's registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(TOP_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Keep 4 ps of hold in hand for the 10 ps hold uncertainty of the next revision
export HOLD_SLACK_MARGIN = 4
# Repair hold only after the detailed route, on extracted wires
export CTS_REPAIR_HOLD = 0
# The layout's own extraction puts the slices' clock pins up to 20 ps earlier
# at FF than sign-off's does: a route that met hold into the slices' query
# vector pins by 9 ps in the flow missed it by 7.5 ps at sign-off. The routed
# repair (tools/hooks/route_repair.tcl) therefore times hold into the slices
# with 26 ps of uncertainty at their clock pins, the constraints' 6 and 20.
export FLOW_SLICE_HOLD_UNCERTAINTY_PS ?= 26
# The port budgets count from one reference register in the flow's single
# session, and from the register nearest the mean arrival at each corner in
# sign-off: at FF the two lay 9.5 ps apart, and an input that the routed
# repair held 8 ps over hold (its default) missed it by 6.6 ps at sign-off.
# The repair keeps 16 ps in hand.
export ROUTE_HOLD_MARGIN ?= 16
# Setup likewise: flat timing counts the port budgets from the register
# nearest the mean of the top's registers, and an output that the routed
# repair held 15 ps over setup (its default) missed it there by 0.9 ps. The
# repair keeps 25 ps in hand.
export ROUTE_SETUP_MARGIN ?= 25
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt.tcl
# The south strip's clock, balanced to the north strip's mean at SS within
# 10 ps, one BUFx4 at a time (flow/scripts/strip_balance.tcl)
export CLOCK_BALANCE_BUFFER ?= BUFx4_ASAP7_75t_R
export CLOCK_BALANCE_PS ?= 10
export CLOCK_BALANCE_SOUTH_PS ?= 0
