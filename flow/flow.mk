# Physical flow

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_VIEWER ?= openroad

SLICE_NETLIST ?= $(FLOW_ROOT)/build/synth/cle_slice/synth.v
SLICE_SDC ?= $(FLOW_ROOT)/constraints/cle_slice.sdc
TOP_NETLIST ?= $(FLOW_ROOT)/build/synth/ongole_cle/synth.v
TOP_SDC ?= $(FLOW_ROOT)/constraints/ongole_cle.sdc

# $(1) level, $(2) the flow variant, base where empty
FLOW_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(if $(2),$(2),base)
FLOW_STAMPS = $(FLOW_BUILD)/$(1)/stamps
FLOW_CONSTRAINTS = $(sort $(wildcard $(FLOW_ROOT)/constraints/*))

# One call of the stock flow on a level: $(1) level, $(2) steps and settings,
# $(3) the flow variant, base where empty
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_DIR)/orfs.mk \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	$(if $(3),FLOW_VARIANT=$(3)) \
	NUM_CORES=$(FLOW_CORES) \
	$(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
	$(2)

# A stage runs again only when the content of its inputs or its settings
# change, never for a newer date. Its stamp holds the checksum of both and
# is an input of the next stage.
# Under make -n a stage's line still runs, because it calls make, so it
# stops at once and leaves its stamp alone.
FLOW_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
# $(1) level, $(2) stage, $(3) input files, $(4) steps and settings, $(5) result
# file, $(6) the flow variant, base where empty, whose stamps take its name
define flow_stage
	@mkdir -p $(call FLOW_STAMPS,$(1))
	@for input in $(3); do \
	  test -f $$input || { echo "flow: $(1)$(if $(6), $(6)) $(2) misses its input $$input"; exit 1; }; \
	done
	@sum=$$( { echo '$(4)'; cat $(3); } | sha256sum | cut -c1-64 ); \
	stamp=$(call FLOW_STAMPS,$(1))/$(if $(6),$(6)_)$(2); \
	if [ -n "$(FLOW_DRY_RUN)" ]; then echo "flow: $(1)$(if $(6), $(6)) $(2), dry run"; exit 0; fi; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && [ -f $(call FLOW_RESULTS,$(1),$(6))/$(5) ]; then \
	  echo "flow: $(1)$(if $(6), $(6)) $(2) is up to date"; \
	else \
	  echo "flow: $(1)$(if $(6), $(6)) $(2) starts"; \
	  rm -f $$stamp; \
	  $(call flow_make,$(1),$(4),$(6)) && echo $$sum > $$stamp; \
	fi
endef

# Picture of a level from one stage's DEF: $(1) level, $(2) stage, $(3) width
# in pixels, $(4) 1 to draw the signal wires. The viewer leaves out cells
# narrower than a pixel, so the long top needs a wide one.
define flow_image
	@echo "flow: picture of $(1) at $(2)"
	IMAGE_DEF=$(call FLOW_RESULTS,$(1))/$(2).def \
	IMAGE_LEFS=$(call FLOW_RESULTS,$(1))/3_place.lefs \
	IMAGE_FILE=$(FLOW_BUILD)/$(1)_$(2).png IMAGE_WIDTH=$(3) IMAGE_NETS=$(if $(4),$(4),0) \
	QT_QPA_PLATFORM=offscreen \
	$(FLOW_VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/scripts/save_image.tcl
endef

FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,tapcell.tcl scan_swap.tcl set_rc.tcl)
PLACE_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,scan_stitch.tcl lift_fences.tcl place_repair.tcl set_rc.tcl write_def.tcl)
CTS_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,pre_cts.tcl post_cts.tcl set_rc.tcl)
GRT_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,set_rc.tcl)

# Slice
SLICE_CONFIG = $(FLOW_DIR)/cle_slice/config.mk
SLICE_STAMPS = $(call FLOW_STAMPS,cle_slice)
SLICE_SETTINGS = SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
SLICE_FLOORPLAN = $(SLICE_CONFIG) $(FLOORPLAN_SCRIPTS) \
	$(addprefix $(FLOW_DIR)/scripts/,slice_macros.tcl slice_pins.tcl slice_pdn.tcl)

.PHONY: import-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice \
	gds-slice abstract-slice sdc-slice image-slice
import-slice:
	$(call flow_stage,cle_slice,import,$(SLICE_NETLIST) $(SLICE_SDC) $(FLOW_CONSTRAINTS) $(SLICE_CONFIG),do-yosys do-1_synth $(SLICE_SETTINGS),1_synth.odb)

floorplan-slice: import-slice
	$(call flow_stage,cle_slice,floorplan,$(SLICE_STAMPS)/import $(SLICE_FLOORPLAN),do-floorplan $(SLICE_SETTINGS),2_floorplan.odb)

place-slice: floorplan-slice
	$(call flow_stage,cle_slice,place,$(SLICE_STAMPS)/floorplan $(SLICE_CONFIG) $(PLACE_SCRIPTS),do-place $(SLICE_SETTINGS),3_place.odb)

cts-slice: place-slice
	$(call flow_stage,cle_slice,cts,$(SLICE_STAMPS)/place $(SLICE_CONFIG) $(CTS_SCRIPTS),do-cts $(SLICE_SETTINGS),4_cts.odb)

# Global route stands alone, so that congestion and slack can be judged
# before the detailed route starts
grt-slice: cts-slice
	$(call flow_stage,cle_slice,grt,$(SLICE_STAMPS)/cts $(SLICE_CONFIG) $(GRT_SCRIPTS),do-5_1_grt $(SLICE_SETTINGS),5_1_grt.odb)

route-slice: grt-slice
	$(call flow_stage,cle_slice,route,$(SLICE_STAMPS)/grt $(SLICE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(SLICE_SETTINGS),5_route.odb)

final-slice: route-slice
	$(call flow_stage,cle_slice,final,$(SLICE_STAMPS)/route $(SLICE_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(SLICE_SETTINGS),6_final.def)

gds-slice: final-slice
	$(call flow_stage,cle_slice,gds,$(SLICE_STAMPS)/final $(SLICE_CONFIG),do-gds $(SLICE_SETTINGS),6_final.gds)

# Views of the routed slice for the top, one corner a session so that each
# view keeps its own corner's delays
SLICE_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl VIEWS_SOURCE=6_final $(SLICE_SETTINGS)
abstract-slice: final-slice
	$(call flow_stage,cle_slice,views_slow,$(SLICE_STAMPS)/final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=slow $(SLICE_VIEWS_SETTINGS),cle_slice_slow.lib)
	$(call flow_stage,cle_slice,views_typical,$(SLICE_STAMPS)/final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=typical $(SLICE_VIEWS_SETTINGS),cle_slice_typical.lib)
	$(call flow_stage,cle_slice,views_fast,$(SLICE_STAMPS)/final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=fast $(SLICE_VIEWS_SETTINGS),cle_slice_fast.lib)

# Constraints of each mode for the hand-off, as a session on the routed level
# reads them (LEVEL_func.sdc, LEVEL_shift.sdc)
MODES_SCRIPT = $(FLOW_DIR)/scripts/write_modes.tcl
modes_settings = run RUN_SCRIPT=$(MODES_SCRIPT) RUN_LOG_NAME_STEM=sdc_$(1) SDC_MODE=$(1)
sdc-slice: final-slice
	$(call flow_stage,cle_slice,sdc_func,$(SLICE_STAMPS)/final $(SLICE_SDC) $(MODES_SCRIPT),$(call modes_settings,func) $(SLICE_SETTINGS),cle_slice_func.sdc)
	$(call flow_stage,cle_slice,sdc_shift,$(SLICE_STAMPS)/final $(SLICE_SDC) $(MODES_SCRIPT),$(call modes_settings,shift) $(SLICE_SETTINGS),cle_slice_shift.sdc)

image-slice: final-slice
	$(call flow_image,cle_slice,6_final,1600,1)

# Top
# The top reads the routed slice's views and GDS as they stand, and its
# stamps hold their content, so that a new slice starts the top again from
# its import. It never rebuilds the slice.
TOP_CONFIG = $(FLOW_DIR)/ongole_cle/config.mk
TOP_STAMPS = $(call FLOW_STAMPS,ongole_cle)
SLICE_RESULTS = $(call FLOW_RESULTS,cle_slice)
SLICE_VIEW_FILES = $(addprefix $(SLICE_RESULTS)/,cle_slice.lef cle_slice_slow.lib cle_slice_typical.lib cle_slice_fast.lib)
TOP_SETTINGS = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_RESULTS) \
	$(TOP_LAYOUT_SETTINGS)
TOP_FLOORPLAN = $(TOP_CONFIG) $(FLOORPLAN_SCRIPTS) \
	$(addprefix $(FLOW_DIR)/scripts/,top_floorplan.tcl top_pins.tcl top_pdn.tcl)
TOP_CTS_SCRIPTS = $(CTS_SCRIPTS)
TOP_GRT_SCRIPTS = $(GRT_SCRIPTS) $(addprefix $(FLOW_DIR)/scripts/,top_pre_grt.tcl top_grt.tcl strip_balance.tcl)
TOP_ROUTE_SCRIPTS = $(patsubst POST_DETAIL_ROUTE_TCL=%,%,$(filter POST_DETAIL_ROUTE_TCL=%,$(TOP_LAYOUT_SETTINGS)))
TOP_FINAL_SCRIPTS =

.PHONY: import-top floorplan-top place-top cts-top grt-top route-top final-top gds-top abstract-top sdc-top \
	image-top image-top-final
import-top:
	$(call flow_stage,ongole_cle,import,$(TOP_NETLIST) $(TOP_SDC) $(FLOW_CONSTRAINTS) $(TOP_CONFIG) $(SLICE_VIEW_FILES),do-yosys do-1_synth $(TOP_SETTINGS),1_synth.odb)

floorplan-top: import-top
	$(call flow_stage,ongole_cle,floorplan,$(TOP_STAMPS)/import $(TOP_FLOORPLAN),do-floorplan $(TOP_SETTINGS),2_floorplan.odb)

place-top: floorplan-top
	$(call flow_stage,ongole_cle,place,$(TOP_STAMPS)/floorplan $(TOP_CONFIG) $(PLACE_SCRIPTS),do-place $(TOP_SETTINGS),3_place.odb)

cts-top: place-top
	$(call flow_stage,ongole_cle,cts,$(TOP_STAMPS)/place $(TOP_CONFIG) $(TOP_CTS_SCRIPTS),do-cts $(TOP_SETTINGS),4_cts.odb)

# Global route stands alone, so that overflow and slack are judged before
# the detailed route starts
grt-top: cts-top
	$(call flow_stage,ongole_cle,grt,$(TOP_STAMPS)/cts $(TOP_CONFIG) $(TOP_GRT_SCRIPTS),do-5_1_grt $(TOP_SETTINGS),5_1_grt.odb)

route-top: grt-top
	$(call flow_stage,ongole_cle,route,$(TOP_STAMPS)/grt $(TOP_CONFIG) $(TOP_ROUTE_SCRIPTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_SETTINGS),5_route.odb)

final-top: route-top
	$(call flow_stage,ongole_cle,final,$(TOP_STAMPS)/route $(TOP_CONFIG) $(TOP_FINAL_SCRIPTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(TOP_SETTINGS),6_final.def)

# The merge takes the slice's GDS for its eight instances
gds-top: final-top
	$(call flow_stage,ongole_cle,gds,$(TOP_STAMPS)/final $(TOP_CONFIG) $(SLICE_RESULTS)/6_final.gds,do-gds $(TOP_SETTINGS),6_final.gds)

# Views of the routed top for the SoC, one corner a session as for the slice,
# from the top's extracted wires and the slice's view at the same corner. The
# top's settings have no typical libraries, so write_top_views.tcl gives that
# corner the kit's typical cells and the slice's typical view.
TOP_VIEWS_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,write_top_views.tcl write_views.tcl)
TOP_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final $(TOP_SETTINGS)
abstract-top: final-top
	$(call flow_stage,ongole_cle,views_slow,$(TOP_STAMPS)/final $(TOP_VIEWS_SCRIPTS) $(SLICE_VIEW_FILES),do-views CORNERS=slow $(TOP_VIEWS_SETTINGS),ongole_cle_slow.lib)
	$(call flow_stage,ongole_cle,views_typical,$(TOP_STAMPS)/final $(TOP_VIEWS_SCRIPTS) $(SLICE_VIEW_FILES),do-views CORNERS=typical $(TOP_VIEWS_SETTINGS),ongole_cle_typical.lib)
	$(call flow_stage,ongole_cle,views_fast,$(TOP_STAMPS)/final $(TOP_VIEWS_SCRIPTS) $(SLICE_VIEW_FILES),do-views CORNERS=fast $(TOP_VIEWS_SETTINGS),ongole_cle_fast.lib)

sdc-top: final-top
	$(call flow_stage,ongole_cle,sdc_func,$(TOP_STAMPS)/final $(TOP_SDC) $(MODES_SCRIPT) $(SLICE_VIEW_FILES),$(call modes_settings,func) $(TOP_SETTINGS),ongole_cle_func.sdc)
	$(call flow_stage,ongole_cle,sdc_shift,$(TOP_STAMPS)/final $(TOP_SDC) $(MODES_SCRIPT) $(SLICE_VIEW_FILES),$(call modes_settings,shift) $(TOP_SETTINGS),ongole_cle_shift.sdc)

image-top: place-top
	$(call flow_image,ongole_cle,3_place,7200)

# The routed top, wide enough to show the strips' cells, and a small one
image-top-final: final-top
	$(call flow_image,ongole_cle,6_final,7200,1)
	IMAGE_DEF=$(call FLOW_RESULTS,ongole_cle)/6_final.def IMAGE_LEFS=$(call FLOW_RESULTS,ongole_cle)/3_place.lefs \
	IMAGE_FILE=$(FLOW_BUILD)/ongole_cle_final_small.png IMAGE_WIDTH=1600 IMAGE_NETS=1 QT_QPA_PLATFORM=offscreen \
	$(FLOW_VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/scripts/save_image.tcl

# Paths of one stage of a level, for reading between runs:
# make report-stage LEVEL=ongole_cle STAGE=3_place
STAGE ?= 3_place
.PHONY: report-stage
report-stage:
	$(call flow_make,$(LEVEL),do-report-stage REPORT_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl \
	REPORT_SOURCE=$(STAGE) $(if $(filter ongole_cle,$(LEVEL)),$(TOP_SETTINGS),$(SLICE_SETTINGS)))
