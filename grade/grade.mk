# 1.2 GHz speed grade
#
# A third build of both levels beside A0 and B0, from the same RTL in the
# same outlines with the same pins: the flow's stages on its variant g1200,
# with the grade's netlists and constraints. Its stamps are
# build/flow/LEVEL/stamps/g1200_STAGE, and its results
# build/flow/LEVEL/results/asap7/LEVEL/g1200.

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
GRADE = g1200
GRADE_RESULTS = $(call FLOW_RESULTS,$(1),$(GRADE))
# The grade's final databases: the slice after its closing ECO (variant
# g1200e, below), the top as the flow leaves it
GRADE_FINAL_RESULTS = $(call FLOW_RESULTS,$(1),$(if $(filter ongole_cle,$(1)),$(GRADE),$(GRADE_ECO)))

GRADE_SLICE_NETLIST ?= $(FLOW_ROOT)/build/synth/cle_slice_1200/synth.v
GRADE_SLICE_SDC ?= $(GRADE_DIR)/cle_slice_1200.sdc
GRADE_TOP_NETLIST ?= $(FLOW_ROOT)/build/synth/ongole_cle_1200/synth.v
GRADE_TOP_SDC ?= $(GRADE_DIR)/ongole_cle_1200.sdc
# Settings of the grade's own beside those of the level's config.mk
GRADE_LAYOUT_SETTINGS ?=

# Slice
GRADE_SLICE = $(call GRADE_RESULTS,cle_slice)
GRADE_SLICE_STAMPS = $(SLICE_STAMPS)/$(GRADE)
GRADE_SLICE_SETTINGS = SYNTH_NETLIST_FILES=$(GRADE_SLICE_NETLIST) SDC_FILE=$(GRADE_SLICE_SDC) $(GRADE_LAYOUT_SETTINGS)
GRADE_SLICE_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl VIEWS_SOURCE=6_final $(GRADE_SLICE_SETTINGS)

.PHONY: grade-import-slice grade-floorplan-slice grade-place-slice grade-cts-slice grade-grt-slice \
	grade-route-slice grade-final-slice grade-gds-slice grade-abstract-slice grade-sdc-slice
grade-import-slice:
	$(call flow_stage,cle_slice,import,$(GRADE_SLICE_NETLIST) $(GRADE_SLICE_SDC) $(SLICE_CONFIG),do-yosys do-1_synth $(GRADE_SLICE_SETTINGS),1_synth.odb,$(GRADE))

grade-floorplan-slice: grade-import-slice
	$(call flow_stage,cle_slice,floorplan,$(GRADE_SLICE_STAMPS)_import $(SLICE_FLOORPLAN),do-floorplan $(GRADE_SLICE_SETTINGS),2_floorplan.odb,$(GRADE))

grade-place-slice: grade-floorplan-slice
	$(call flow_stage,cle_slice,place,$(GRADE_SLICE_STAMPS)_floorplan $(SLICE_CONFIG) $(PLACE_SCRIPTS),do-place $(GRADE_SLICE_SETTINGS),3_place.odb,$(GRADE))

grade-cts-slice: grade-place-slice
	$(call flow_stage,cle_slice,cts,$(GRADE_SLICE_STAMPS)_place $(SLICE_CONFIG) $(CTS_SCRIPTS),do-cts $(GRADE_SLICE_SETTINGS),4_cts.odb,$(GRADE))

grade-grt-slice: grade-cts-slice
	$(call flow_stage,cle_slice,grt,$(GRADE_SLICE_STAMPS)_cts $(SLICE_CONFIG) $(GRT_SCRIPTS),do-5_1_grt $(GRADE_SLICE_SETTINGS),5_1_grt.odb,$(GRADE))

grade-route-slice: grade-grt-slice
	$(call flow_stage,cle_slice,route,$(GRADE_SLICE_STAMPS)_grt $(SLICE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(GRADE_SLICE_SETTINGS),5_route.odb,$(GRADE))

grade-final-slice: grade-route-slice
	$(call flow_stage,cle_slice,final,$(GRADE_SLICE_STAMPS)_route $(SLICE_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(GRADE_SLICE_SETTINGS),6_final.def,$(GRADE))

grade-gds-slice: grade-final-slice
	$(call flow_stage,cle_slice,gds,$(GRADE_SLICE_STAMPS)_final $(SLICE_CONFIG),do-gds $(GRADE_SLICE_SETTINGS),6_final.gds,$(GRADE))

grade-abstract-slice: grade-final-slice
	$(call flow_stage,cle_slice,views_slow,$(GRADE_SLICE_STAMPS)_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=slow $(GRADE_SLICE_VIEWS_SETTINGS),cle_slice_slow.lib,$(GRADE))
	$(call flow_stage,cle_slice,views_typical,$(GRADE_SLICE_STAMPS)_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=typical $(GRADE_SLICE_VIEWS_SETTINGS),cle_slice_typical.lib,$(GRADE))
	$(call flow_stage,cle_slice,views_fast,$(GRADE_SLICE_STAMPS)_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=fast $(GRADE_SLICE_VIEWS_SETTINGS),cle_slice_fast.lib,$(GRADE))

grade-sdc-slice: grade-final-slice
	$(call flow_stage,cle_slice,sdc_func,$(GRADE_SLICE_STAMPS)_final $(GRADE_SLICE_SDC) $(MODES_SCRIPT),$(call modes_settings,func) $(GRADE_SLICE_SETTINGS),cle_slice_func.sdc,$(GRADE))
	$(call flow_stage,cle_slice,sdc_shift,$(GRADE_SLICE_STAMPS)_final $(GRADE_SLICE_SDC) $(MODES_SCRIPT),$(call modes_settings,shift) $(GRADE_SLICE_SETTINGS),cle_slice_shift.sdc,$(GRADE))

# Closing ECO of the routed slice
# eco/b0_eco.tcl on the routed slice, into the variant g1200e, as on the top:
# cells added and resized in free sites only, the touched nets rerouted. The
# routed slice left one net 0.5 ps over the 120 ps transition limit at
# sign-off (a full adder's SN output into an INVx4, runs/g1200.rst), which
# the ECO's repair_design takes with its slew margin. It keeps the routed
# slice's hold and setup.
GRADE_SLICE_FINAL = $(call FLOW_RESULTS,cle_slice,$(GRADE_ECO))
GRADE_SLICE_ECO_HOLD_MARGIN ?= 2
GRADE_SLICE_ECO_SETUP_MARGIN ?= 0
GRADE_SLICE_ECO_SETTINGS = SYNTH_NETLIST_FILES=$(GRADE_SLICE_NETLIST) SDC_FILE=$(GRADE_SLICE_SDC) \
	B0_A0_RESULTS=$(GRADE_SLICE) B0_SDC=$(GRADE_SLICE_SDC) \
	B0_HOLD_MARGIN=$(GRADE_SLICE_ECO_HOLD_MARGIN) B0_SETUP_MARGIN=$(GRADE_SLICE_ECO_SETUP_MARGIN) \
	B0_BUDGET_PCT=$(GRADE_ECO_BUDGET_PCT) B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) \
	"B0_HOLD_ARGS=$(B0_HOLD_ARGS)" "B0_REPAIR_ARGS=$(B0_REPAIR_ARGS)"
GRADE_SLICE_ECO_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl VIEWS_SOURCE=6_final \
	SYNTH_NETLIST_FILES=$(GRADE_SLICE_NETLIST) SDC_FILE=$(GRADE_SLICE_SDC)
GRADE_SLICE_ECO_INPUTS = $(GRADE_SLICE)/6_final.odb $(GRADE_SLICE)/6_final.spef $(GRADE_SLICE_SDC) $(SLICE_CONFIG) \
	$(B0_SCRIPTS) $(ECO_DIR)/b0_eco.tcl

.PHONY: grade-eco-slice grade-eco-sdc-slice
grade-eco-slice: B0_VARIANT = $(GRADE_ECO)
grade-eco-slice: grade-gds-slice
	$(call b0_stage,cle_slice,$(GRADE)_eco,$(GRADE_SLICE_ECO_INPUTS),do-b0-tcl B0_SCRIPT=$(ECO_DIR)/b0_eco.tcl B0_LOG=eco B0_REPORT=$(GRADE_SLICE_FINAL)/eco.txt $(GRADE_SLICE_ECO_SETTINGS),6_1_fill.odb,$(GRADE_SLICE_FINAL)/eco.txt,$(B0_ECO_SECTIONS))
	$(call b0_stage,cle_slice,$(GRADE)_final,$(SLICE_STAMPS)/b0_$(GRADE)_eco $(SLICE_CONFIG),do-6_report do-gds $(GRADE_SLICE_ECO_SETTINGS),6_final.gds)
	$(call b0_stage,cle_slice,$(GRADE)_views_slow,$(SLICE_STAMPS)/b0_$(GRADE)_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=slow $(GRADE_SLICE_ECO_VIEWS_SETTINGS),cle_slice_slow.lib)
	$(call b0_stage,cle_slice,$(GRADE)_views_typical,$(SLICE_STAMPS)/b0_$(GRADE)_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=typical $(GRADE_SLICE_ECO_VIEWS_SETTINGS),cle_slice_typical.lib)
	$(call b0_stage,cle_slice,$(GRADE)_views_fast,$(SLICE_STAMPS)/b0_$(GRADE)_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=fast $(GRADE_SLICE_ECO_VIEWS_SETTINGS),cle_slice_fast.lib)
	@grep -v '_names:' $(GRADE_SLICE_FINAL)/eco.txt

grade-eco-sdc-slice: B0_VARIANT = $(GRADE_ECO)
grade-eco-sdc-slice: grade-eco-slice
	$(call b0_stage,cle_slice,$(GRADE)_sdc_func,$(SLICE_STAMPS)/b0_$(GRADE)_final $(GRADE_SLICE_SDC) $(MODES_SCRIPT),$(call modes_settings,func) SYNTH_NETLIST_FILES=$(GRADE_SLICE_NETLIST) SDC_FILE=$(GRADE_SLICE_SDC),cle_slice_func.sdc)
	$(call b0_stage,cle_slice,$(GRADE)_sdc_shift,$(SLICE_STAMPS)/b0_$(GRADE)_final $(GRADE_SLICE_SDC) $(MODES_SCRIPT),$(call modes_settings,shift) SYNTH_NETLIST_FILES=$(GRADE_SLICE_NETLIST) SDC_FILE=$(GRADE_SLICE_SDC),cle_slice_shift.sdc)

# Top
# The grade's top reads the closed slice's views and GDS, whose content is in
# its stamps
GRADE_TOP = $(call GRADE_RESULTS,ongole_cle)
GRADE_TOP_STAMPS = $(TOP_STAMPS)/$(GRADE)
GRADE_SLICE_VIEW_FILES = $(addprefix $(GRADE_SLICE_FINAL)/,cle_slice.lef cle_slice_slow.lib cle_slice_typical.lib cle_slice_fast.lib)
# The top's repairs may use SLVT cells, which A0 leaves out: at global route
# they took the worst path from -81 to -2 ps with 23% of the cells
# (runs/g1200.rst)
GRADE_TOP_VT ?= RVT LVT SLVT
# The routed repair keeps 4 ps of hold in hand, not A0's 8: the grade's
# constraints already hold to 10 ps, so the sum of 14 ps is A0's. Setup keeps
# 20 ps, since flat timing of the top counts the port budgets from another
# mean clock arrival than the top alone.
GRADE_ROUTE_MARGINS ?= ROUTE_SETUP_MARGIN=20 ROUTE_HOLD_MARGIN=4
# The top's four clk chains share its registers equally
GRADE_TOP_SCAN ?= SCAN_BALANCE=1
# The capture enables sit in the tile control's fence (grade/top_floorplan.tcl)
GRADE_TOP_FLOORPLAN_SCRIPT = $(GRADE_DIR)/top_floorplan.tcl
# The routed repair closes every end within reach; the repairs' SLVT cells
# then go back to LVT, those with the most setup slack first, until the top
# holds 24% SLVT, one point under the specification's limit, and no swap may
# leave less than 15 ps of setup slack (grade/vt_share.tcl)
GRADE_VT_SHARE ?= VT_SHARE_SCRIPT=$(GRADE_DIR)/vt_share.tcl VT_SHARE_TARGET=0.24 VT_SHARE_KEEP_PS=15
GRADE_TOP_SETTINGS = SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE_FINAL) \
	"ASAP7_USE_VT=$(GRADE_TOP_VT)" $(GRADE_ROUTE_MARGINS) $(GRADE_TOP_SCAN) $(TOP_LAYOUT_SETTINGS) \
	MACRO_PLACEMENT_TCL=$(GRADE_TOP_FLOORPLAN_SCRIPT) POST_DETAIL_ROUTE_TCL=$(GRADE_ROUTE_HOOK) $(GRADE_VT_SHARE) \
	$(GRADE_LAYOUT_SETTINGS)
GRADE_TOP_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final $(GRADE_TOP_SETTINGS)

.PHONY: grade-import-top grade-floorplan-top grade-place-top grade-cts-top grade-grt-top grade-route-top \
	grade-final-top grade-gds-top grade-abstract-top grade-sdc-top
grade-import-top:
	$(call flow_stage,ongole_cle,import,$(GRADE_TOP_NETLIST) $(GRADE_TOP_SDC) $(TOP_CONFIG) $(GRADE_SLICE_VIEW_FILES),do-yosys do-1_synth $(GRADE_TOP_SETTINGS),1_synth.odb,$(GRADE))

grade-floorplan-top: grade-import-top
	$(call flow_stage,ongole_cle,floorplan,$(GRADE_TOP_STAMPS)_import $(TOP_FLOORPLAN) $(GRADE_TOP_FLOORPLAN_SCRIPT),do-floorplan $(GRADE_TOP_SETTINGS),2_floorplan.odb,$(GRADE))

grade-place-top: grade-floorplan-top
	$(call flow_stage,ongole_cle,place,$(GRADE_TOP_STAMPS)_floorplan $(TOP_CONFIG) $(PLACE_SCRIPTS),do-place $(GRADE_TOP_SETTINGS),3_place.odb,$(GRADE))

grade-cts-top: grade-place-top
	$(call flow_stage,ongole_cle,cts,$(GRADE_TOP_STAMPS)_place $(TOP_CONFIG) $(TOP_CTS_SCRIPTS),do-cts $(GRADE_TOP_SETTINGS),4_cts.odb,$(GRADE))

grade-grt-top: grade-cts-top
	$(call flow_stage,ongole_cle,grt,$(GRADE_TOP_STAMPS)_cts $(TOP_CONFIG) $(TOP_GRT_SCRIPTS),do-5_1_grt $(GRADE_TOP_SETTINGS),5_1_grt.odb,$(GRADE))

grade-route-top: grade-grt-top
	$(call flow_stage,ongole_cle,route,$(GRADE_TOP_STAMPS)_grt $(TOP_CONFIG) $(GRADE_ROUTE_HOOK) $(GRADE_DIR)/vt_share.tcl,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(GRADE_TOP_SETTINGS),5_route.odb,$(GRADE))

grade-final-top: grade-route-top
	$(call flow_stage,ongole_cle,final,$(GRADE_TOP_STAMPS)_route $(TOP_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(GRADE_TOP_SETTINGS),6_final.def,$(GRADE))

grade-gds-top: grade-final-top
	$(call flow_stage,ongole_cle,gds,$(GRADE_TOP_STAMPS)_final $(TOP_CONFIG) $(GRADE_SLICE_FINAL)/6_final.gds,do-gds ADDITIONAL_GDS=$(GRADE_SLICE_FINAL)/6_final.gds $(GRADE_TOP_SETTINGS),6_final.gds,$(GRADE))

grade-abstract-top: grade-final-top
	$(call flow_stage,ongole_cle,views_slow,$(GRADE_TOP_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=slow $(GRADE_TOP_VIEWS_SETTINGS),ongole_cle_slow.lib,$(GRADE))
	$(call flow_stage,ongole_cle,views_typical,$(GRADE_TOP_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=typical $(GRADE_TOP_VIEWS_SETTINGS),ongole_cle_typical.lib,$(GRADE))
	$(call flow_stage,ongole_cle,views_fast,$(GRADE_TOP_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=fast $(GRADE_TOP_VIEWS_SETTINGS),ongole_cle_fast.lib,$(GRADE))

grade-sdc-top: grade-final-top
	$(call flow_stage,ongole_cle,sdc_func,$(GRADE_TOP_STAMPS)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,func) $(GRADE_TOP_SETTINGS),ongole_cle_func.sdc,$(GRADE))
	$(call flow_stage,ongole_cle,sdc_shift,$(GRADE_TOP_STAMPS)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,shift) $(GRADE_TOP_SETTINGS),ongole_cle_shift.sdc,$(GRADE))

# Closing ECO of the routed top
# Outside the build: the top's flow now closes on its own (runs/crossing.rst),
# and these targets stay for the layout of release 1.1.1, whose top they
# closed. eco/b0_eco.tcl on the grade's routed top, into the variant g1200e: it adds
# and resizes cells in free sites only, reroutes the nets it touched and
# leaves the tree as it is. The routed repair's quick extraction and its one
# session of both corners saw ends as met that sign-off's own extraction,
# corner by corner, finds short: hold by up to 11 ps at the ports, and, once
# those are padded, setup by up to 16 ps on the same port paths at SS
# (runs/g1200.rst, g1200-eco-1 to -3). One session of both corners also
# counts the port budgets from a register that suits both, not from the slow
# corner's own, which put its setup at the ports 7 to 12 ps above sign-off's.
# The swap below gives those ports their setup at the slow corner alone, so
# the ECO keeps 20 ps of setup in its own view, which leaves its hold repair
# room on the ports that the swap made faster. Its view of hold lay within
# 2 ps of sign-off's, so it pads hold to 2 ps: every picosecond of padding on
# a port path costs about three of setup at SS.
GRADE_ECO = g1200e
GRADE_ECO_HOLD_MARGIN ?= 2
GRADE_ECO_SETUP_MARGIN ?= 20
GRADE_ECO_BUDGET_PCT ?= 3
# The ECO's buffers are SLVT. The port paths' window between setup at SS and
# hold at FF is narrow, since no common clock path offsets their derate, and
# an SLVT buffer's delay falls less from SS to FF than an RVT one's (1.6 to
# 1.7 times, against 1.9), so the hold delay that FF needs costs less setup.
# The platform's own list (no xp and x1p cells, SDF, ICG) stays.
GRADE_ECO_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L
GRADE_ECO_TOP = $(call FLOW_RESULTS,ongole_cle,$(GRADE_ECO))
GRADE_ECO_TOP_INPUTS = $(GRADE_PORT_VT_TOP)/6_final.odb $(GRADE_PORT_VT_TOP)/6_final.spef $(GRADE_TOP_SDC) $(TOP_CONFIG) \
	$(B0_SCRIPTS) $(GRADE_SLICE_VIEW_FILES) $(ECO_DIR)/b0_eco.tcl
GRADE_ECO_TOP_SETTINGS = SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE_FINAL) \
	"ASAP7_USE_VT=$(GRADE_TOP_VT)" B0_A0_RESULTS=$(GRADE_PORT_VT_TOP) B0_SDC=$(GRADE_TOP_SDC) \
	B0_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) B0_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) B0_BUDGET_PCT=$(GRADE_ECO_BUDGET_PCT) \
	B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) "B0_HOLD_ARGS=$(B0_HOLD_ARGS)" "B0_REPAIR_ARGS=$(B0_REPAIR_ARGS)" \
	"DONT_USE_CELLS=$(GRADE_ECO_DONT_USE)"
GRADE_ECO_TOP_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final \
	SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE_FINAL) "ASAP7_USE_VT=$(GRADE_TOP_VT)"

# SLVT delay cells on the input ports' paths
# The routed repair pads the input ports' hold with RVT delay cells. Along
# the chain from a port to its first other cell, each is swapped for the SLVT
# cell of the same footprint, so that the wires stay, until the port has its
# setup at the slow corner alone. Ahead of the ECO this leaves its hold
# repair room: it pads what FF hold lost with SLVT buffers, and setup at SS
# keeps the difference. After the ECO, whose one session of both corners
# sees the ports' setup above sign-off's, the ports short of setup at SS are
# swapped again, and a swap is taken back where hold at FF alone falls under
# its limit.
GRADE_PORT_VT = g1200v
GRADE_PORT_VT_TOP = $(call FLOW_RESULTS,ongole_cle,$(GRADE_PORT_VT))
GRADE_PORT_VT_PORTS ?= qry_valid qry_data* corr_ready feat_valid feat_data*
GRADE_PORT_VT_SLACK_PS ?= 15
# Hold at FF alone, in the flow's extraction, lay up to 4 ps above sign-off's
# on the swapped ports
GRADE_PORT_VT_FINAL_SLACK_PS ?= 8
GRADE_PORT_VT_HOLD_PS ?= 6
GRADE_PORT_VT_SECTIONS = ports tight_ports changed still_short
# The mix passes after them give each port still short of its setup aim the
# mix of RVT, LVT and SLVT over its chain's cells with the largest margin
# over both aims, setup at SS and hold at FF, each timed at its corner alone;
# no mix may leave hold at either corner under GRADE_PORT_VT_HOLD_PS. The
# swaps alone move a cell's whole delay between corners: on the column 7
# feature inputs they left 2.8 to 5 ps of setup at SS and 13 to 14 of hold at
# FF, and flat timing, which counts the budgets from a register 4 ps later,
# missed setup by 1.2 ps. The mixes, which change up to six cells of a chain,
# left 11 to 12 ps of each (runs/g1200.rst).
GRADE_PORT_VT_MIX_SETUP_PS ?= 8
GRADE_PORT_VT_MIX_HOLD_PS ?= 8
GRADE_PORT_VT_MIX_CELLS ?= 6
grade_port_vt = do-b0-tcl B0_SCRIPT=$(GRADE_DIR)/port_vt.tcl B0_LOG=port_vt_$(1) PORT_VT_PASS=$(1) \
	CORNERS=$(if $(filter setup mix_setup,$(1)),slow,fast) PORT_VT_SDC=$(GRADE_TOP_SDC) "PORT_VT_PORTS=$(GRADE_PORT_VT_PORTS)" \
	PORT_VT_SLACK_PS=$(2) PORT_VT_HOLD_PS=$(GRADE_PORT_VT_HOLD_PS) PORT_VT_MIX_SETUP_PS=$(GRADE_PORT_VT_MIX_SETUP_PS) \
	PORT_VT_MIX_HOLD_PS=$(GRADE_PORT_VT_MIX_HOLD_PS) PORT_VT_MIX_CELLS=$(GRADE_PORT_VT_MIX_CELLS) $(GRADE_TOP_SETTINGS)

.PHONY: grade-port-vt-top
grade-port-vt-top: B0_VARIANT = $(GRADE_PORT_VT)
grade-port-vt-top: grade-gds-top
	$(call b0_stage,ongole_cle,$(GRADE)_port_vt,$(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.spef $(GRADE_TOP_SDC) $(GRADE_DIR)/port_vt.tcl,$(call grade_port_vt,setup,$(GRADE_PORT_VT_SLACK_PS)) PORT_VT_ODB=$(GRADE_TOP)/6_final.odb PORT_VT_SPEF=$(GRADE_TOP)/6_final.spef PORT_VT_OUT=$(GRADE_PORT_VT_TOP)/6_final.odb PORT_VT_LIST=$(GRADE_PORT_VT_TOP)/port_vt_swaps.txt PORT_VT_REPORT=$(GRADE_PORT_VT_TOP)/port_vt.txt "PORT_VT_COPY=$(GRADE_TOP)/6_final.spef $(GRADE_PORT_VT_TOP)/6_final.spef",6_final.odb,$(GRADE_PORT_VT_TOP)/port_vt.txt,$(GRADE_PORT_VT_SECTIONS))
	@cat $(GRADE_PORT_VT_TOP)/port_vt.txt

# Closing ECO, into the variant g1200r, then the second swap into g1200e
GRADE_ECO_REPAIR = g1200r
GRADE_ECO_REPAIR_TOP = $(call FLOW_RESULTS,ongole_cle,$(GRADE_ECO_REPAIR))
GRADE_ECO_REPAIR_SPEF = $(FLOW_BUILD)/ongole_cle/reports/asap7/ongole_cle/$(GRADE_ECO_REPAIR)/b0_eco.spef

.PHONY: grade-eco-repair-top grade-eco-top grade-eco-views-top grade-eco-sdc-top
grade-eco-repair-top: B0_VARIANT = $(GRADE_ECO_REPAIR)
grade-eco-repair-top: grade-port-vt-top
	$(call b0_stage,ongole_cle,$(GRADE)_eco,$(GRADE_ECO_TOP_INPUTS),do-b0-tcl B0_SCRIPT=$(ECO_DIR)/b0_eco.tcl B0_LOG=eco B0_REPORT=$(GRADE_ECO_REPAIR_TOP)/eco.txt $(GRADE_ECO_TOP_SETTINGS),6_1_fill.odb,$(GRADE_ECO_REPAIR_TOP)/eco.txt,$(B0_ECO_SECTIONS))
	@grep -v '_names:' $(GRADE_ECO_REPAIR_TOP)/eco.txt

grade-eco-top: B0_VARIANT = $(GRADE_ECO)
grade-eco-top: grade-eco-repair-top
	$(call b0_stage,ongole_cle,$(GRADE)_vt_setup,$(TOP_STAMPS)/b0_$(GRADE)_eco $(GRADE_TOP_SDC) $(GRADE_DIR)/port_vt.tcl,$(call grade_port_vt,setup,$(GRADE_PORT_VT_FINAL_SLACK_PS)) PORT_VT_ODB=$(GRADE_ECO_REPAIR_TOP)/6_1_fill.odb PORT_VT_SPEF=$(GRADE_ECO_REPAIR_SPEF) PORT_VT_OUT=$(GRADE_ECO_TOP)/port_vt_setup.odb PORT_VT_LIST=$(GRADE_ECO_TOP)/port_vt_swaps.txt PORT_VT_REPORT=$(GRADE_ECO_TOP)/port_vt_setup.txt,port_vt_setup.odb,$(GRADE_ECO_TOP)/port_vt_setup.txt,$(GRADE_PORT_VT_SECTIONS))
	$(call b0_stage,ongole_cle,$(GRADE)_vt_hold,$(TOP_STAMPS)/b0_$(GRADE)_vt_setup,$(call grade_port_vt,hold) PORT_VT_ODB=$(GRADE_ECO_TOP)/port_vt_setup.odb PORT_VT_SPEF=$(GRADE_ECO_REPAIR_SPEF) PORT_VT_OUT=$(GRADE_ECO_TOP)/port_vt_hold.odb PORT_VT_LIST=$(GRADE_ECO_TOP)/port_vt_swaps.txt PORT_VT_REPORT=$(GRADE_ECO_TOP)/port_vt_hold.txt "PORT_VT_COPY=$(GRADE_ECO_REPAIR_TOP)/6_1_fill.sdc $(GRADE_ECO_TOP)/6_1_fill.sdc $(GRADE_ECO_REPAIR_TOP)/6_final.sdc $(GRADE_ECO_TOP)/6_final.sdc $(GRADE_ECO_REPAIR_TOP)/eco.txt $(GRADE_ECO_TOP)/eco.txt",port_vt_hold.odb,$(GRADE_ECO_TOP)/port_vt_hold.txt,$(GRADE_PORT_VT_SECTIONS))
	$(call b0_stage,ongole_cle,$(GRADE)_vt_mix_setup,$(TOP_STAMPS)/b0_$(GRADE)_vt_hold $(GRADE_DIR)/port_vt.tcl,$(call grade_port_vt,mix_setup) PORT_VT_ODB=$(GRADE_ECO_TOP)/port_vt_hold.odb PORT_VT_SPEF=$(GRADE_ECO_REPAIR_SPEF) PORT_VT_OUT=$(GRADE_ECO_TOP)/port_vt_mix_setup.odb PORT_VT_LIST=$(GRADE_ECO_TOP)/port_vt_mixes.txt PORT_VT_REPORT=$(GRADE_ECO_TOP)/port_vt_mix_setup.txt,port_vt_mixes.txt,$(GRADE_ECO_TOP)/port_vt_mix_setup.txt,$(GRADE_PORT_VT_SECTIONS))
	$(call b0_stage,ongole_cle,$(GRADE)_vt_mix_hold,$(TOP_STAMPS)/b0_$(GRADE)_vt_mix_setup $(GRADE_DIR)/port_vt.tcl,$(call grade_port_vt,mix_hold) PORT_VT_ODB=$(GRADE_ECO_TOP)/port_vt_hold.odb PORT_VT_SPEF=$(GRADE_ECO_REPAIR_SPEF) PORT_VT_OUT=$(GRADE_ECO_TOP)/6_1_fill.odb PORT_VT_LIST=$(GRADE_ECO_TOP)/port_vt_mixes.txt PORT_VT_REPORT=$(GRADE_ECO_TOP)/port_vt_mix_hold.txt PORT_VT_MIX_CHOICES=$(GRADE_ECO_TOP)/port_vt_mix_choices.txt,6_1_fill.odb,$(GRADE_ECO_TOP)/port_vt_mix_hold.txt,$(GRADE_PORT_VT_SECTIONS))
	$(call b0_stage,ongole_cle,$(GRADE)_final,$(TOP_STAMPS)/b0_$(GRADE)_vt_mix_hold $(TOP_CONFIG) $(GRADE_SLICE_FINAL)/6_final.gds,do-6_report do-gds ADDITIONAL_GDS=$(GRADE_SLICE_FINAL)/6_final.gds $(GRADE_ECO_TOP_SETTINGS),6_final.gds)
	@cat $(GRADE_ECO_TOP)/port_vt_setup.txt $(GRADE_ECO_TOP)/port_vt_hold.txt $(GRADE_ECO_TOP)/port_vt_mix_setup.txt \
	  $(GRADE_ECO_TOP)/port_vt_mix_hold.txt $(GRADE_ECO_TOP)/port_vt_mix_choices.txt

grade-eco-views-top: B0_VARIANT = $(GRADE_ECO)
grade-eco-views-top: grade-eco-top
	$(call b0_stage,ongole_cle,$(GRADE)_views_slow,$(TOP_STAMPS)/b0_$(GRADE)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=slow $(GRADE_ECO_TOP_VIEWS_SETTINGS),ongole_cle_slow.lib)
	$(call b0_stage,ongole_cle,$(GRADE)_views_typical,$(TOP_STAMPS)/b0_$(GRADE)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=typical $(GRADE_ECO_TOP_VIEWS_SETTINGS),ongole_cle_typical.lib)
	$(call b0_stage,ongole_cle,$(GRADE)_views_fast,$(TOP_STAMPS)/b0_$(GRADE)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=fast $(GRADE_ECO_TOP_VIEWS_SETTINGS),ongole_cle_fast.lib)

grade-eco-sdc-top: B0_VARIANT = $(GRADE_ECO)
grade-eco-sdc-top: grade-eco-top
	$(call b0_stage,ongole_cle,$(GRADE)_sdc_func,$(TOP_STAMPS)/b0_$(GRADE)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,func) SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE_FINAL) "ASAP7_USE_VT=$(GRADE_TOP_VT)",ongole_cle_func.sdc)
	$(call b0_stage,ongole_cle,$(GRADE)_sdc_shift,$(TOP_STAMPS)/b0_$(GRADE)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,shift) SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE_FINAL) "ASAP7_USE_VT=$(GRADE_TOP_VT)",ongole_cle_shift.sdc)

# Timing of a placed or routed stage of the grade, for reading between runs:
# make grade-report-stage LEVEL=ongole_cle STAGE=3_place
# With GRADE_VIOLATORS=FILE every violating endpoint goes to FILE as well,
# and with GRADE_TCL='COMMANDS' those commands run after the report
.PHONY: grade-report-stage
grade-report-stage:
	$(if $(GRADE_VIOLATORS),GRADE_VIOLATORS=$(abspath $(GRADE_VIOLATORS))) \
	$(call flow_make,$(LEVEL),do-report-stage \
	REPORT_SCRIPT=$(if $(GRADE_VIOLATORS)$(GRADE_TCL),$(GRADE_DIR)/stage_violators.tcl,$(FLOW_DIR)/scripts/report_stage.tcl) \
	REPORT_SOURCE=$(STAGE) $(if $(filter ongole_cle,$(LEVEL)),$(GRADE_TOP_SETTINGS),$(GRADE_SLICE_SETTINGS)),$(GRADE))

# Figures for chip-level layout of the grade, as make physical-figures writes
# A0's, from the grade's sign-off runs and its final top
GRADE_PHYSICAL_SLICE_RUN ?= build/signoff-runs/cle_slice_1200.7
GRADE_PHYSICAL_TOP_RUN ?= build/signoff-runs/ongole_cle_1200.6
.PHONY: grade-physical-figures
grade-physical-figures:
	$(MAKE) --no-print-directory physical-figures PHYSICAL_SLICE_RUN=$(GRADE_PHYSICAL_SLICE_RUN) \
	  PHYSICAL_TOP_RUN=$(GRADE_PHYSICAL_TOP_RUN) PHYSICAL_TOP_DB=$(GRADE_TOP)/6_final.odb \
	  PHYSICAL_SLICE_LEF=$(GRADE_SLICE_FINAL)/cle_slice.lef PHYSICAL_SDC=$(GRADE_TOP_SDC) \
	  PHYSICAL_DIR=$(CHECK_DIR)/physical_1200 PHYSICAL_TABLES=doc/physical_figures_1200.rst

# Note of the grade against A0, from named sign-off runs of both
GRADE_NOTE_RUNS ?= build/signoff-runs
GRADE_NOTE_SLICE_A0_RUN ?= $(GRADE_NOTE_RUNS)/cle_slice.13
GRADE_NOTE_TOP_A0_RUN ?= $(GRADE_NOTE_RUNS)/ongole_cle.10
GRADE_NOTE_SLICE_RUN ?= $(GRADE_NOTE_RUNS)/cle_slice_1200.7
GRADE_NOTE_TOP_RUN ?= $(GRADE_NOTE_RUNS)/ongole_cle_1200.6
.PHONY: grade-note
grade-note:
	python3 $(GRADE_DIR)/g1200_note.py --target grade-note --out $(FLOW_ROOT)/doc/g1200_changes_list.rst \
	  --level cle_slice $(call FLOW_RESULTS,cle_slice) $(GRADE_SLICE_FINAL) $(GRADE_NOTE_SLICE_A0_RUN) $(GRADE_NOTE_SLICE_RUN) \
	  --level ongole_cle $(call FLOW_RESULTS,ongole_cle) $(GRADE_TOP) $(GRADE_NOTE_TOP_A0_RUN) $(GRADE_NOTE_TOP_RUN)

# Picture of the grade's final top
.PHONY: grade-image-top
grade-image-top:
	IMAGE_DEF=$(GRADE_TOP)/6_final.def IMAGE_LEFS=$(GRADE_TOP)/3_place.lefs \
	IMAGE_FILE=$(FLOW_BUILD)/ongole_cle_1200_final.png IMAGE_WIDTH=1600 IMAGE_NETS=1 QT_QPA_PLATFORM=offscreen \
	$(FLOW_VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/scripts/save_image.tcl
