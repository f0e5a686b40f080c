# Slice flow settings

export PLATFORM = asap7
export DESIGN_NAME = cle_slice
export DESIGN_NICKNAME = cle_slice

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(SLICE_FLOW_DIR)/../scripts)
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/cle_slice/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cle_slice.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SDC_MODE = merged

# Libraries: slow and fast corners, the banks' typical view in both, and the
# typical corner for the typical timing view
export ASAP7_USE_VT ?= RVT LVT
# Steps that read a single corner take the slow one
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# Floorplan
# Outline from the synthesized netlist: 21,357 cells of 3,032 um2 beside
# 11,236 um2 of banks. The scan flops add 4,399 x 0.073 = 321 um2, 3,352 um2
# in all. The first routed slice grew that by 30% (port buffers, the scan_en
# tree, slew and timing repair, 280 clock buffers and 1,728 hold buffers) to
# 4,344 um2, beside 107 um2 of tap and end cells. At 48% utilization the core
# is (4,344 + 107 + 11,236) / 0.48 = 32,681 um2. Its height is the two banks
# of a column with a row between them (168.29 um), the south band (4.32 um)
# and the north band (25.57 um), 198.18 um or 734 rows, so its width is
# 32,681 / 198.18 = 164.91 um. With a margin of 1.08 um around the core,
# which keeps the pins clear of the supply straps, the slice is rounded to
# the nearest multiple of 1.728 um, the step on which the sites and the M5
# and M7 tracks of the top coincide: 167.616 um. The core is then 3,064 sites
# (165.456 um) wide, and each channel (165.456 - 4 x 16.72) / 2 = 49.29 um.
export DIE_AREA = 0 0 167.616 200.34
export CORE_AREA = 1.08 1.08 166.536 199.26
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/write_def.tcl
# Repair data nets to 120 ps, 25% inside the 160 ps limit, here and at the
# global route, so that the later 120 ps limit leaves few nets to mend
export SLEW_MARGIN = 25

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export BANK_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Keep 4 ps of hold in hand for the 10 ps hold uncertainty of the next revision
export HOLD_SLACK_MARGIN = 4
