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
# The grade's final databases: the slice as routed, the top after its
# closing ECO (variant g1200e, below)
GRADE_FINAL_RESULTS = $(call FLOW_RESULTS,$(1),$(if $(filter ongole_cle,$(1)),$(GRADE_ECO),$(GRADE)))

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

# Top
# The grade's top reads the grade's slice views and GDS, whose content is in
# its stamps
GRADE_TOP = $(call GRADE_RESULTS,ongole_cle)
GRADE_TOP_STAMPS = $(TOP_STAMPS)/$(GRADE)
GRADE_SLICE_VIEW_FILES = $(addprefix $(GRADE_SLICE)/,cle_slice.lef cle_slice_slow.lib cle_slice_typical.lib cle_slice_fast.lib)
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
GRADE_TOP_SETTINGS = SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE) \
	"ASAP7_USE_VT=$(GRADE_TOP_VT)" $(GRADE_ROUTE_MARGINS) $(GRADE_TOP_SCAN) $(TOP_LAYOUT_SETTINGS) $(GRADE_LAYOUT_SETTINGS)
GRADE_TOP_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final $(GRADE_TOP_SETTINGS)

.PHONY: grade-import-top grade-floorplan-top grade-place-top grade-cts-top grade-grt-top grade-route-top \
	grade-final-top grade-gds-top grade-abstract-top grade-sdc-top
grade-import-top:
	$(call flow_stage,ongole_cle,import,$(GRADE_TOP_NETLIST) $(GRADE_TOP_SDC) $(TOP_CONFIG) $(GRADE_SLICE_VIEW_FILES),do-yosys do-1_synth $(GRADE_TOP_SETTINGS),1_synth.odb,$(GRADE))

grade-floorplan-top: grade-import-top
	$(call flow_stage,ongole_cle,floorplan,$(GRADE_TOP_STAMPS)_import $(TOP_FLOORPLAN),do-floorplan $(GRADE_TOP_SETTINGS),2_floorplan.odb,$(GRADE))

grade-place-top: grade-floorplan-top
	$(call flow_stage,ongole_cle,place,$(GRADE_TOP_STAMPS)_floorplan $(TOP_CONFIG) $(PLACE_SCRIPTS),do-place $(GRADE_TOP_SETTINGS),3_place.odb,$(GRADE))

grade-cts-top: grade-place-top
	$(call flow_stage,ongole_cle,cts,$(GRADE_TOP_STAMPS)_place $(TOP_CONFIG) $(TOP_CTS_SCRIPTS),do-cts $(GRADE_TOP_SETTINGS),4_cts.odb,$(GRADE))

grade-grt-top: grade-cts-top
	$(call flow_stage,ongole_cle,grt,$(GRADE_TOP_STAMPS)_cts $(TOP_CONFIG) $(TOP_GRT_SCRIPTS),do-5_1_grt $(GRADE_TOP_SETTINGS),5_1_grt.odb,$(GRADE))

grade-route-top: grade-grt-top
	$(call flow_stage,ongole_cle,route,$(GRADE_TOP_STAMPS)_grt $(TOP_CONFIG) $(TOP_ROUTE_SCRIPTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(GRADE_TOP_SETTINGS),5_route.odb,$(GRADE))

grade-final-top: grade-route-top
	$(call flow_stage,ongole_cle,final,$(GRADE_TOP_STAMPS)_route $(TOP_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(GRADE_TOP_SETTINGS),6_final.def,$(GRADE))

grade-gds-top: grade-final-top
	$(call flow_stage,ongole_cle,gds,$(GRADE_TOP_STAMPS)_final $(TOP_CONFIG) $(GRADE_SLICE)/6_final.gds,do-gds ADDITIONAL_GDS=$(GRADE_SLICE)/6_final.gds $(GRADE_TOP_SETTINGS),6_final.gds,$(GRADE))

grade-abstract-top: grade-final-top
	$(call flow_stage,ongole_cle,views_slow,$(GRADE_TOP_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=slow $(GRADE_TOP_VIEWS_SETTINGS),ongole_cle_slow.lib,$(GRADE))
	$(call flow_stage,ongole_cle,views_typical,$(GRADE_TOP_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=typical $(GRADE_TOP_VIEWS_SETTINGS),ongole_cle_typical.lib,$(GRADE))
	$(call flow_stage,ongole_cle,views_fast,$(GRADE_TOP_STAMPS)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=fast $(GRADE_TOP_VIEWS_SETTINGS),ongole_cle_fast.lib,$(GRADE))

grade-sdc-top: grade-final-top
	$(call flow_stage,ongole_cle,sdc_func,$(GRADE_TOP_STAMPS)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,func) $(GRADE_TOP_SETTINGS),ongole_cle_func.sdc,$(GRADE))
	$(call flow_stage,ongole_cle,sdc_shift,$(GRADE_TOP_STAMPS)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,shift) $(GRADE_TOP_SETTINGS),ongole_cle_shift.sdc,$(GRADE))

# Closing ECO of the routed top
# eco/b0_eco.tcl on the grade's routed top, into the variant g1200e: it adds
# and resizes cells in free sites only, reroutes the nets it touched and
# leaves the tree as it is. The routed repair's quick extraction and its one
# session of both corners saw ends as met that sign-off's own extraction,
# corner by corner, finds short: hold by up to 11 ps at the ports, and, once
# those are padded, setup by up to 16 ps on the same port paths at SS
# (runs/g1200.rst, g1200-eco-1 to -3). So the ECO pads hold to 8 ps and
# repairs setup to 30 ps in its own view.
GRADE_ECO = g1200e
GRADE_ECO_HOLD_MARGIN ?= 8
GRADE_ECO_SETUP_MARGIN ?= 30
GRADE_ECO_BUDGET_PCT ?= 3
GRADE_ECO_TOP = $(call FLOW_RESULTS,ongole_cle,$(GRADE_ECO))
GRADE_ECO_TOP_INPUTS = $(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.spef $(GRADE_TOP_SDC) $(TOP_CONFIG) \
	$(B0_SCRIPTS) $(GRADE_SLICE_VIEW_FILES) $(ECO_DIR)/b0_eco.tcl
GRADE_ECO_TOP_SETTINGS = SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE) \
	"ASAP7_USE_VT=$(GRADE_TOP_VT)" B0_A0_RESULTS=$(GRADE_TOP) B0_SDC=$(GRADE_TOP_SDC) \
	B0_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) B0_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) B0_BUDGET_PCT=$(GRADE_ECO_BUDGET_PCT) \
	B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) "B0_HOLD_ARGS=$(B0_HOLD_ARGS)" "B0_REPAIR_ARGS=$(B0_REPAIR_ARGS)"
GRADE_ECO_TOP_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final \
	SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE) "ASAP7_USE_VT=$(GRADE_TOP_VT)"

.PHONY: grade-eco-top grade-eco-views-top grade-eco-sdc-top
grade-eco-top: B0_VARIANT = $(GRADE_ECO)
grade-eco-top: grade-gds-top
	$(call b0_stage,ongole_cle,$(GRADE)_eco,$(GRADE_ECO_TOP_INPUTS),do-b0-tcl B0_SCRIPT=$(ECO_DIR)/b0_eco.tcl B0_LOG=eco B0_REPORT=$(GRADE_ECO_TOP)/eco.txt $(GRADE_ECO_TOP_SETTINGS),6_1_fill.odb,$(GRADE_ECO_TOP)/eco.txt,$(B0_ECO_SECTIONS))
	$(call b0_stage,ongole_cle,$(GRADE)_final,$(TOP_STAMPS)/b0_$(GRADE)_eco $(TOP_CONFIG) $(GRADE_SLICE)/6_final.gds,do-6_report do-gds ADDITIONAL_GDS=$(GRADE_SLICE)/6_final.gds $(GRADE_ECO_TOP_SETTINGS),6_final.gds)
	@grep -v '_names:' $(GRADE_ECO_TOP)/eco.txt

grade-eco-views-top: B0_VARIANT = $(GRADE_ECO)
grade-eco-views-top: grade-eco-top
	$(call b0_stage,ongole_cle,$(GRADE)_views_slow,$(TOP_STAMPS)/b0_$(GRADE)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=slow $(GRADE_ECO_TOP_VIEWS_SETTINGS),ongole_cle_slow.lib)
	$(call b0_stage,ongole_cle,$(GRADE)_views_typical,$(TOP_STAMPS)/b0_$(GRADE)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=typical $(GRADE_ECO_TOP_VIEWS_SETTINGS),ongole_cle_typical.lib)
	$(call b0_stage,ongole_cle,$(GRADE)_views_fast,$(TOP_STAMPS)/b0_$(GRADE)_final $(TOP_VIEWS_SCRIPTS) $(GRADE_SLICE_VIEW_FILES),do-views CORNERS=fast $(GRADE_ECO_TOP_VIEWS_SETTINGS),ongole_cle_fast.lib)

grade-eco-sdc-top: B0_VARIANT = $(GRADE_ECO)
grade-eco-sdc-top: grade-eco-top
	$(call b0_stage,ongole_cle,$(GRADE)_sdc_func,$(TOP_STAMPS)/b0_$(GRADE)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,func) SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE) "ASAP7_USE_VT=$(GRADE_TOP_VT)",ongole_cle_func.sdc)
	$(call b0_stage,ongole_cle,$(GRADE)_sdc_shift,$(TOP_STAMPS)/b0_$(GRADE)_final $(GRADE_TOP_SDC) $(MODES_SCRIPT) $(GRADE_SLICE_VIEW_FILES),$(call modes_settings,shift) SYNTH_NETLIST_FILES=$(GRADE_TOP_NETLIST) SDC_FILE=$(GRADE_TOP_SDC) SLICE_VIEWS=$(GRADE_SLICE) "ASAP7_USE_VT=$(GRADE_TOP_VT)",ongole_cle_shift.sdc)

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
GRADE_PHYSICAL_SLICE_RUN ?= build/signoff-runs/cle_slice_1200.1
GRADE_PHYSICAL_TOP_RUN ?= build/signoff-runs/ongole_cle_1200.1
.PHONY: grade-physical-figures
grade-physical-figures:
	$(MAKE) --no-print-directory physical-figures PHYSICAL_SLICE_RUN=$(GRADE_PHYSICAL_SLICE_RUN) \
	  PHYSICAL_TOP_RUN=$(GRADE_PHYSICAL_TOP_RUN) PHYSICAL_TOP_DB=$(GRADE_ECO_TOP)/6_final.odb \
	  PHYSICAL_SLICE_LEF=$(GRADE_SLICE)/cle_slice.lef PHYSICAL_SDC=$(GRADE_TOP_SDC) \
	  PHYSICAL_DIR=$(CHECK_DIR)/physical_1200 PHYSICAL_TABLES=doc/physical_figures_1200.rst

# Note of the grade against A0, from named sign-off runs of both
GRADE_NOTE_RUNS ?= build/signoff-runs
GRADE_NOTE_SLICE_A0_RUN ?= $(GRADE_NOTE_RUNS)/cle_slice.8
GRADE_NOTE_TOP_A0_RUN ?= $(GRADE_NOTE_RUNS)/ongole_cle.5
GRADE_NOTE_SLICE_RUN ?= $(GRADE_NOTE_RUNS)/cle_slice_1200.1
GRADE_NOTE_TOP_RUN ?= $(GRADE_NOTE_RUNS)/ongole_cle_1200.1
.PHONY: grade-note
grade-note:
	python3 $(GRADE_DIR)/g1200_note.py --target grade-note --out $(FLOW_ROOT)/doc/g1200_changes_list.rst \
	  --level cle_slice $(call FLOW_RESULTS,cle_slice) $(GRADE_SLICE) $(GRADE_NOTE_SLICE_A0_RUN) $(GRADE_NOTE_SLICE_RUN) \
	  --level ongole_cle $(call FLOW_RESULTS,ongole_cle) $(GRADE_ECO_TOP) $(GRADE_NOTE_TOP_A0_RUN) $(GRADE_NOTE_TOP_RUN)

# Picture of the grade's final top
.PHONY: grade-image-top
grade-image-top:
	IMAGE_DEF=$(GRADE_ECO_TOP)/6_final.def IMAGE_LEFS=$(GRADE_TOP)/3_place.lefs \
	IMAGE_FILE=$(FLOW_BUILD)/ongole_cle_1200_final.png IMAGE_WIDTH=1600 IMAGE_NETS=1 QT_QPA_PLATFORM=offscreen \
	$(FLOW_VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/scripts/save_image.tcl
