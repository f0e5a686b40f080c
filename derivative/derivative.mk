# Derivative in two rows of four slices
#
# The same top netlist and constraints as B0 (derivative/ongole_cle_2x4.sdc
# reads eco/ongole_cle_b0.sdc: 10 ps
# of hold uncertainty and 120 ps of transition), laid out anew in an outline
# of 733.752 x 462.51 um with B0's routed slice as its only slice master: the
# flow's stages on the top's variant 2x4. The one-row levels' stages,
# settings and scripts are not touched. Its stamps are
# build/flow/ongole_cle/stamps/2x4_STAGE, and its results
# build/flow/ongole_cle/results/asap7/ongole_cle/2x4.

D2X4_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
D2X4 ?= 2x4
D2X4_TOP = $(call FLOW_RESULTS,ongole_cle,$(D2X4))
D2X4_STAMPS = $(TOP_STAMPS)/$(D2X4)
D2X4_SDC ?= $(D2X4_DIR)/ongole_cle_2x4.sdc
# B0's routed slice, as signoff/cle_slice_b0.toml judges it
D2X4_SLICE = $(call FLOW_RESULTS,cle_slice,b0)
D2X4_SLICE_VIEW_FILES = $(addprefix $(D2X4_SLICE)/,cle_slice.lef cle_slice_slow.lib cle_slice_typical.lib cle_slice_fast.lib)

# Outline: four columns at the one-row top's pitch of 177.984 um from a west
# end of 20.736 um, with a channel's width east of the last, give a core from
# 1.08 to 732.672 um. The south strip keeps 1.08 to 8.64 um, the rows stand
# at 8.64 and 216.0 um (a pitch of 207.36 um), and the north strip keeps the
# one-row top's 45.09 um above the north row, to 461.43 um: 1,713 rows of
# 0.27 um with the die's edge. 733.752 x 462.51 um is 339,367 um2.
D2X4_DIE = 0 0 733.752 462.51
D2X4_CORE = 1.08 1.08 732.672 461.43
D2X4_FLOORPLAN_SCRIPTS = $(D2X4_DIR)/floorplan.tcl $(D2X4_DIR)/pins.tcl
D2X4_PLACE_SCRIPTS = $(PLACE_SCRIPTS) $(D2X4_DIR)/place_skip_io.tcl $(D2X4_DIR)/cross_row.tcl
# Rows end 5.184 um from a slice's side, half a channel, so that the
# channels between the columns and the east end have none
D2X4_CHANNEL_HALO ?= 5.184
D2X4_GRT_SCRIPTS = $(TOP_GRT_SCRIPTS) $(D2X4_DIR)/pre_grt.tcl $(D2X4_DIR)/clock_balance.tcl
# Delay added where the south side's clock branches enter it, one buffer at
# a time, until they are within this many ps of the north side's
D2X4_CLOCK_BALANCE_BUFFER ?= BUFx4_ASAP7_75t_R
D2X4_CLOCK_BALANCE_PS ?= 10
# and the south strip this much later than the north strip's mean at SS
D2X4_CLOCK_BALANCE_SOUTH_PS ?= 0
# The repeater at the near end of each route over a row
D2X4_CROSS_ROW_BUFFER ?= BUFx12f_ASAP7_75t_L
# and the receiver beside an input pin at the far end
D2X4_CROSS_ROW_RECEIVER ?= BUFx4f_ASAP7_75t_L
D2X4_VT ?= RVT LVT
D2X4_ROUTE_MARGINS ?= ROUTE_SETUP_MARGIN=15 ROUTE_HOLD_MARGIN=4 FLOW_SLICE_HOLD_UNCERTAINTY_PS=
# The north strip is half as long as the one-row top's and holds the same
# logic, so the global placement packs it closer than PLACE_DENSITY 0.55
D2X4_DENSITY ?= 0.65
D2X4_LAYOUT_SETTINGS ?=
D2X4_SETTINGS = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(D2X4_SDC) D2X4_PROJECT=$(FLOW_ROOT) SLICE_VIEWS=$(D2X4_SLICE) \
	"DIE_AREA=$(D2X4_DIE)" "CORE_AREA=$(D2X4_CORE)" \
	MACRO_PLACEMENT_TCL=$(D2X4_DIR)/floorplan.tcl POST_MACRO_PLACE_TCL=$(D2X4_DIR)/pins.tcl \
	POST_GLOBAL_PLACE_SKIP_IO_TCL=$(D2X4_DIR)/place_skip_io.tcl CROSS_ROW_BUFFER=$(D2X4_CROSS_ROW_BUFFER) \
	CROSS_ROW_RECEIVER=$(D2X4_CROSS_ROW_RECEIVER) \
	MACRO_ROWS_HALO_X=$(D2X4_CHANNEL_HALO) PRE_GLOBAL_ROUTE_TCL=$(D2X4_DIR)/pre_grt.tcl \
	CLOCK_BALANCE_BUFFER=$(D2X4_CLOCK_BALANCE_BUFFER) CLOCK_BALANCE_PS=$(D2X4_CLOCK_BALANCE_PS) \
	CLOCK_BALANCE_SOUTH_PS=$(D2X4_CLOCK_BALANCE_SOUTH_PS) \
	"ASAP7_USE_VT=$(D2X4_VT)" PLACE_DENSITY=$(D2X4_DENSITY) SCAN_BALANCE=1 $(D2X4_ROUTE_MARGINS) $(TOP_LAYOUT_SETTINGS) $(D2X4_LAYOUT_SETTINGS)
D2X4_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final $(D2X4_SETTINGS)
D2X4_FLOORPLAN = $(TOP_CONFIG) $(FLOORPLAN_SCRIPTS) $(FLOW_DIR)/scripts/top_pdn.tcl $(D2X4_FLOORPLAN_SCRIPTS)

.PHONY: d2x4-import d2x4-floorplan d2x4-place d2x4-cts d2x4-grt d2x4-route d2x4-final d2x4-gds \
	d2x4-abstract d2x4-sdc d2x4-image
d2x4-import:
	$(call flow_stage,ongole_cle,import,$(TOP_NETLIST) $(D2X4_SDC) $(FLOW_CONSTRAINTS) $(TOP_CONFIG) $(D2X4_SLICE_VIEW_FILES),do-yosys do-1_synth $(D2X4_SETTINGS),1_synth.odb,$(D2X4))

d2x4-floorplan: d2x4-import
	$(call flow_stage,ongole_cle,floorplan,$(D2X4_STAMPS)_import $(D2X4_FLOORPLAN),do-floorplan $(D2X4_SETTINGS),2_floorplan.odb,$(D2X4))

d2x4-place: d2x4-floorplan
	$(call flow_stage,ongole_cle,place,$(D2X4_STAMPS)_floorplan $(TOP_CONFIG) $(D2X4_PLACE_SCRIPTS),do-place $(D2X4_SETTINGS),3_place.odb,$(D2X4))

d2x4-cts: d2x4-place
	$(call flow_stage,ongole_cle,cts,$(D2X4_STAMPS)_place $(TOP_CONFIG) $(TOP_CTS_SCRIPTS),do-cts $(D2X4_SETTINGS),4_cts.odb,$(D2X4))

d2x4-grt: d2x4-cts
	$(call flow_stage,ongole_cle,grt,$(D2X4_STAMPS)_cts $(TOP_CONFIG) $(D2X4_GRT_SCRIPTS),do-5_1_grt $(D2X4_SETTINGS),5_1_grt.odb,$(D2X4))

d2x4-route: d2x4-grt
	$(call flow_stage,ongole_cle,route,$(D2X4_STAMPS)_grt $(TOP_CONFIG) $(TOP_ROUTE_SCRIPTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(D2X4_SETTINGS),5_route.odb,$(D2X4))

d2x4-final: d2x4-route
	$(call flow_stage,ongole_cle,final,$(D2X4_STAMPS)_route $(TOP_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(D2X4_SETTINGS),6_final.def,$(D2X4))

# The merge takes B0's slice GDS for the eight instances
d2x4-gds: d2x4-final
	$(call flow_stage,ongole_cle,gds,$(D2X4_STAMPS)_final $(TOP_CONFIG) $(D2X4_SLICE)/6_final.gds,do-gds ADDITIONAL_GDS=$(D2X4_SLICE)/6_final.gds $(D2X4_SETTINGS),6_final.gds,$(D2X4))

d2x4-abstract: d2x4-final
	$(call flow_stage,ongole_cle,views_slow,$(D2X4_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(D2X4_SLICE_VIEW_FILES),do-views CORNERS=slow $(D2X4_VIEWS_SETTINGS),ongole_cle_slow.lib,$(D2X4))
	$(call flow_stage,ongole_cle,views_typical,$(D2X4_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(D2X4_SLICE_VIEW_FILES),do-views CORNERS=typical $(D2X4_VIEWS_SETTINGS),ongole_cle_typical.lib,$(D2X4))
	$(call flow_stage,ongole_cle,views_fast,$(D2X4_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(D2X4_SLICE_VIEW_FILES),do-views CORNERS=fast $(D2X4_VIEWS_SETTINGS),ongole_cle_fast.lib,$(D2X4))

d2x4-sdc: d2x4-final
	$(call flow_stage,ongole_cle,sdc_func,$(D2X4_STAMPS)_final $(D2X4_SDC) $(MODES_SCRIPT) $(D2X4_SLICE_VIEW_FILES),$(call modes_settings,func) $(D2X4_SETTINGS),ongole_cle_func.sdc,$(D2X4))
	$(call flow_stage,ongole_cle,sdc_shift,$(D2X4_STAMPS)_final $(D2X4_SDC) $(MODES_SCRIPT) $(D2X4_SLICE_VIEW_FILES),$(call modes_settings,shift) $(D2X4_SETTINGS),ongole_cle_shift.sdc,$(D2X4))

# Timing of one stage, for reading between runs: make d2x4-report-stage STAGE=3_place
.PHONY: d2x4-report-stage
d2x4-report-stage:
	$(call flow_make,ongole_cle,do-report-stage REPORT_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl \
	REPORT_SOURCE=$(STAGE) $(D2X4_SETTINGS),$(D2X4))

# Closing ECO of the routed derivative
# eco/b0_eco.tcl on the routed top, into the variant 2x4e, as for the grade:
# cells added and resized in free sites only, the touched nets rerouted,
# the tree and the crossing routes left as they are. The routed repair's
# one session of both corners and its quick extraction leave ends that
# sign-off's own extraction, corner by corner, finds short (runs/d2x4.rst).
D2X4_ECO = 2x4e
D2X4_ECO_TOP = $(call FLOW_RESULTS,ongole_cle,$(D2X4_ECO))
D2X4_ECO_HOLD_MARGIN ?= 4
D2X4_ECO_SETUP_MARGIN ?= 10
D2X4_ECO_BUDGET_PCT ?= 3
D2X4_ECO_SETTINGS = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(D2X4_SDC) D2X4_PROJECT=$(FLOW_ROOT) \
	SLICE_VIEWS=$(D2X4_SLICE) "ASAP7_USE_VT=$(D2X4_VT)" B0_A0_RESULTS=$(D2X4_TOP) B0_SDC=$(D2X4_SDC) \
	B0_HOLD_MARGIN=$(D2X4_ECO_HOLD_MARGIN) B0_SETUP_MARGIN=$(D2X4_ECO_SETUP_MARGIN) \
	B0_BUDGET_PCT=$(D2X4_ECO_BUDGET_PCT) B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) \
	"B0_HOLD_ARGS=$(B0_HOLD_ARGS)" "B0_REPAIR_ARGS=$(B0_REPAIR_ARGS)"
D2X4_ECO_INPUTS = $(D2X4_TOP)/6_final.odb $(D2X4_TOP)/6_final.spef $(D2X4_SDC) $(TOP_CONFIG) \
	$(B0_SCRIPTS) $(D2X4_SLICE_VIEW_FILES) $(ECO_DIR)/b0_eco.tcl

.PHONY: d2x4-eco
d2x4-eco: B0_VARIANT = $(D2X4_ECO)
d2x4-eco: d2x4-gds
	$(call b0_stage,ongole_cle,$(D2X4)_eco,$(D2X4_ECO_INPUTS),do-b0-tcl B0_SCRIPT=$(ECO_DIR)/b0_eco.tcl B0_LOG=eco B0_REPORT=$(D2X4_ECO_TOP)/eco.txt $(D2X4_ECO_SETTINGS),6_1_fill.odb,$(D2X4_ECO_TOP)/eco.txt,$(B0_ECO_SECTIONS))
	$(call b0_stage,ongole_cle,$(D2X4)_final,$(TOP_STAMPS)/b0_$(D2X4)_eco $(TOP_CONFIG) $(D2X4_SLICE)/6_final.gds,do-6_report do-gds ADDITIONAL_GDS=$(D2X4_SLICE)/6_final.gds $(D2X4_ECO_SETTINGS),6_final.gds)
	@grep -v '_names:' $(D2X4_ECO_TOP)/eco.txt

# Reports of one stage, written by the flow's report step as
# paths_STAGE.txt and kept under their own names
D2X4_REPORTS = $(FLOW_BUILD)/ongole_cle/reports/asap7/ongole_cle/$(D2X4)

# Setup at SS and hold at FF of the paths through each group of each
# slice's pins, on one stage's parasitics: make d2x4-trips STAGE=3_place
.PHONY: d2x4-trips
d2x4-trips:
	$(call flow_make,ongole_cle,do-report-stage REPORT_SCRIPT=$(D2X4_DIR)/trips.tcl \
	REPORT_SOURCE=$(STAGE) $(D2X4_SETTINGS),$(D2X4))
	@cp $(D2X4_REPORTS)/paths_$(STAGE).txt $(D2X4_REPORTS)/trips_$(STAGE).txt
	@grep -q '^TRIPS DONE' $(D2X4_REPORTS)/trips_$(STAGE).txt

# Load on every slice output pin of a routed stage, against the 10 fF that
# the slice was closed with: make d2x4-slice-loads STAGE=6_final
# [D2X4=2x4e]
.PHONY: d2x4-slice-loads
d2x4-slice-loads:
	$(call flow_make,ongole_cle,do-report-stage REPORT_SCRIPT=$(D2X4_DIR)/slice_loads.tcl \
	REPORT_SOURCE=$(STAGE) $(D2X4_SETTINGS),$(D2X4))
	@cp $(D2X4_REPORTS)/paths_$(STAGE).txt $(D2X4_REPORTS)/slice_loads_$(STAGE).txt
	@grep -q '^SLICE LOADS PASS' $(D2X4_REPORTS)/slice_loads_$(STAGE).txt

# Pictures of the placed and the routed derivative
d2x4-image:
	IMAGE_DEF=$(D2X4_TOP)/$(or $(IMAGE_STAGE),3_place).def IMAGE_LEFS=$(D2X4_TOP)/3_place.lefs \
	IMAGE_FILE=$(FLOW_BUILD)/ongole_cle_2x4_$(or $(IMAGE_STAGE),3_place).png IMAGE_WIDTH=$(or $(IMAGE_WIDTH),3000) IMAGE_NETS=$(or $(IMAGE_NETS),0) \
	QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/scripts/save_image.tcl
