# B0 stepping

ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
B0_CORES ?= 4
B0_VARIANT = b0

B0_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(B0_VARIANT)

# Margins of the ECO's repairs, in ps (eco/b0_eco.tcl): hold is repaired to
# 4 ps at the slice and 10 at the top (below), and setup to the level's own
# margin. The slice meets setup with 18 ps to spare; the top's A0 database
# missed setup by 9 ps at SS when the trial first ran, so its ECO repairs
# setup as well and aims 3 ps past zero, which the rerouted wires and the
# per-corner timing of sign-off may take back. The margins are part of each
# stage's settings, so a new margin runs the ECO again.
B0_HOLD_MARGIN ?= 4
# The top keeps 10 ps: on the A0 top of the crossing's 16-cycle wait, 4 ps in
# hand at the ECO left two scan shift paths 3.3 ps short of hold at FF in
# sign-off, whose own extraction and per-corner port references the ECO's
# two-corner session does not share
B0_TOP_HOLD_MARGIN ?= 10
# Slew is repaired to 10% inside 120 ps: at 3% two of the top's rerouted
# nets came out over the limit after the detailed route
B0_SLEW_MARGIN ?= 10
B0_SLICE_SETUP_MARGIN ?= 0
B0_TOP_SETUP_MARGIN ?= 3
B0_SLICE_SDC ?= $(ECO_DIR)/cle_slice_b0.sdc
B0_TOP_SDC ?= $(ECO_DIR)/ongole_cle_b0.sdc
B0_SCRIPTS = $(ECO_DIR)/orfs_eco.mk $(FLOW_DIR)/orfs.mk $(FLOW_DIR)/scripts/set_rc.tcl
B0_TRIAL_SECTIONS = setup_wns_ps hold_wns_ps hold_violating_endpoints slew_violating_nets \
	slew_violating_pins eco_instances_estimate budget_instances within_budget
B0_ECO_SECTIONS = added resized moved removed changed_instances changed_pct budget_instances \
	setup_wns_ps hold_wns_ps slew_violations clock_changes

# One call of the stock flow on a level's B0 variant: $(1) level, $(2) steps
# and settings
b0_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_DIR)/orfs.mk -f $(ECO_DIR)/orfs_eco.mk \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=$(B0_VARIANT) \
	NUM_CORES=$(B0_CORES) \
	$(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
	$(2)

# A stage runs again only when the content of its inputs or its settings
# change, never for a newer date, as flow/flow.mk's stages do. Its stamp
# (build/flow/LEVEL/stamps/b0_STAGE) holds the checksum of both and is an
# input of the next stage. A report that misses a section fails the stage.
# $(1) level, $(2) stage, $(3) input files, $(4) steps and settings,
# $(5) result file in the B0 folder, $(6) report whose sections to check,
# $(7) the sections
define b0_stage
	@mkdir -p $(call FLOW_STAMPS,$(1))
	@for input in $(3); do \
	  test -f $$input || { echo "b0: $(1) $(2) misses its input $$input"; exit 1; }; \
	done
	@sum=$$( { echo '$(4)'; cat $(3); } | sha256sum | cut -c1-64 ); \
	stamp=$(call FLOW_STAMPS,$(1))/b0_$(2); \
	if [ -n "$(FLOW_DRY_RUN)" ]; then echo "b0: $(1) $(2), dry run"; exit 0; fi; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && [ -f $(call B0_RESULTS,$(1))/$(5) ]; then \
	  echo "b0: $(1) $(2) is up to date"; \
	else \
	  echo "b0: $(1) $(2) starts"; \
	  rm -f $$stamp; \
	  $(call b0_make,$(1),$(4)) || exit 1; \
	  test -s $(call B0_RESULTS,$(1))/$(5) || { echo "b0: $(1) $(2) wrote no $(5)"; exit 1; }; \
	  $(if $(6),for section in $(7); do \
	    grep -q "^$$section: " $(6) || { echo "b0: $(1) $(2): $(6) misses its section $$section"; exit 1; }; \
	  done;) \
	  echo $$sum > $$stamp; \
	fi
endef

# Slice
B0_SLICE_A0 = $(call FLOW_RESULTS,cle_slice)
B0_SLICE = $(call B0_RESULTS,cle_slice)
B0_SLICE_STAMPS = $(call FLOW_STAMPS,cle_slice)
B0_SLICE_INPUTS = $(B0_SLICE_A0)/6_final.odb $(B0_SLICE_A0)/6_final.spef \
	$(B0_SLICE_SDC) $(FLOW_ROOT)/constraints/cle_slice.sdc $(SLICE_CONFIG) $(B0_SCRIPTS)
B0_SLICE_SETTINGS = SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(B0_SLICE_SDC) \
	B0_A0_RESULTS=$(B0_SLICE_A0) B0_SDC=$(B0_SLICE_SDC) \
	B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) B0_SETUP_MARGIN=$(B0_SLICE_SETUP_MARGIN) \
	B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) "B0_HOLD_ARGS=$(B0_HOLD_ARGS)" "B0_REPAIR_ARGS=$(B0_REPAIR_ARGS)"
B0_SLICE_CHECK_SETTINGS = SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(B0_SLICE_SDC) \
	B0_A0_RESULTS=$(B0_SLICE) B0_SDC=$(B0_SLICE_SDC)
B0_SLICE_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl VIEWS_SOURCE=6_final \
	SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(B0_SLICE_SDC)

.PHONY: b0-trial-slice b0-slice b0-views-slice b0-sdc-slice b0-trial-top b0-top b0-views-top b0-sdc-top
b0-trial-slice:
	$(call b0_stage,cle_slice,trial_slow,$(B0_SLICE_INPUTS) $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=slow B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_trial_slow B0_REPORT=$(B0_SLICE)/b0_trial_slow.txt $(B0_SLICE_SETTINGS),b0_trial_slow.txt,$(B0_SLICE)/b0_trial_slow.txt,$(B0_TRIAL_SECTIONS))
	$(call b0_stage,cle_slice,trial_fast,$(B0_SLICE_INPUTS) $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=fast B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_trial_fast B0_REPORT=$(B0_SLICE)/b0_trial_fast.txt $(B0_SLICE_SETTINGS),b0_trial_fast.txt,$(B0_SLICE)/b0_trial_fast.txt,$(B0_TRIAL_SECTIONS))
	@cat $(B0_SLICE)/b0_trial_slow.txt $(B0_SLICE)/b0_trial_fast.txt

# The ECO writes 6_1_fill.odb and its constraints; the stock flow's final
# report then writes 6_final.odb, .def, .v and .spef, and the GDS follows
b0-slice:
	$(call b0_stage,cle_slice,eco,$(B0_SLICE_INPUTS) $(ECO_DIR)/b0_eco.tcl,do-b0-tcl B0_SCRIPT=$(ECO_DIR)/b0_eco.tcl B0_LOG=b0_eco B0_REPORT=$(B0_SLICE)/b0_eco.txt $(B0_SLICE_SETTINGS),6_1_fill.odb,$(B0_SLICE)/b0_eco.txt,$(B0_ECO_SECTIONS))
	$(call b0_stage,cle_slice,final,$(B0_SLICE_STAMPS)/b0_eco $(SLICE_CONFIG),do-6_report do-gds $(B0_SLICE_SETTINGS),6_final.gds)
	$(call b0_stage,cle_slice,check_slow,$(B0_SLICE_STAMPS)/b0_final $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=slow B0_STRICT=1 B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_check_slow B0_REPORT=$(B0_SLICE)/b0_check_slow.txt $(B0_SLICE_CHECK_SETTINGS),b0_check_slow.txt,$(B0_SLICE)/b0_check_slow.txt,$(B0_TRIAL_SECTIONS))
	$(call b0_stage,cle_slice,check_fast,$(B0_SLICE_STAMPS)/b0_final $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=fast B0_STRICT=1 B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_check_fast B0_REPORT=$(B0_SLICE)/b0_check_fast.txt $(B0_SLICE_CHECK_SETTINGS),b0_check_fast.txt,$(B0_SLICE)/b0_check_fast.txt,$(B0_TRIAL_SECTIONS))
	@cat $(B0_SLICE)/b0_eco.txt | grep -v '_names:'

# Views of the B0 slice for the B0 top, one corner a session
b0-views-slice: b0-slice
	$(call b0_stage,cle_slice,views_slow,$(B0_SLICE_STAMPS)/b0_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=slow $(B0_SLICE_VIEWS_SETTINGS),cle_slice_slow.lib)
	$(call b0_stage,cle_slice,views_typical,$(B0_SLICE_STAMPS)/b0_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=typical $(B0_SLICE_VIEWS_SETTINGS),cle_slice_typical.lib)
	$(call b0_stage,cle_slice,views_fast,$(B0_SLICE_STAMPS)/b0_final $(FLOW_DIR)/scripts/write_views.tcl,do-views CORNERS=fast $(B0_SLICE_VIEWS_SETTINGS),cle_slice_fast.lib)

# Hand-off views of B0 that the ECO itself does not need: the constraints of
# each mode at both levels, and the top's LEF and Liberty, one corner a
# session. The top's stages are below.
B0_SLICE_SDC_INPUTS = $(B0_SLICE_STAMPS)/b0_final $(B0_SLICE_SDC) $(FLOW_ROOT)/constraints/cle_slice.sdc $(MODES_SCRIPT)
B0_SLICE_SDC_SETTINGS = SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(B0_SLICE_SDC)
b0-sdc-slice: b0-slice
	$(call b0_stage,cle_slice,sdc_func,$(B0_SLICE_SDC_INPUTS),$(call modes_settings,func) $(B0_SLICE_SDC_SETTINGS),cle_slice_func.sdc)
	$(call b0_stage,cle_slice,sdc_shift,$(B0_SLICE_SDC_INPUTS),$(call modes_settings,shift) $(B0_SLICE_SDC_SETTINGS),cle_slice_shift.sdc)

B0_TOP_VIEW_INPUTS = $(B0_TOP_STAMPS)/b0_final $(TOP_VIEWS_SCRIPTS) $(B0_SLICE_VIEW_FILES)
B0_TOP_VIEWS_SETTINGS = VIEWS_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl VIEWS_SOURCE=6_final \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(B0_TOP_SDC) SLICE_VIEWS=$(B0_SLICE)
b0-views-top: b0-top
	$(call b0_stage,ongole_cle,views_slow,$(B0_TOP_VIEW_INPUTS),do-views CORNERS=slow $(B0_TOP_VIEWS_SETTINGS),ongole_cle_slow.lib)
	$(call b0_stage,ongole_cle,views_typical,$(B0_TOP_VIEW_INPUTS),do-views CORNERS=typical $(B0_TOP_VIEWS_SETTINGS),ongole_cle_typical.lib)
	$(call b0_stage,ongole_cle,views_fast,$(B0_TOP_VIEW_INPUTS),do-views CORNERS=fast $(B0_TOP_VIEWS_SETTINGS),ongole_cle_fast.lib)

B0_TOP_SDC_INPUTS = $(B0_TOP_STAMPS)/b0_final $(B0_TOP_SDC) $(FLOW_ROOT)/constraints/ongole_cle.sdc $(MODES_SCRIPT) \
	$(B0_SLICE_VIEW_FILES)
B0_TOP_SDC_SETTINGS = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(B0_TOP_SDC) SLICE_VIEWS=$(B0_SLICE)
b0-sdc-top: b0-top
	$(call b0_stage,ongole_cle,sdc_func,$(B0_TOP_SDC_INPUTS),$(call modes_settings,func) $(B0_TOP_SDC_SETTINGS),ongole_cle_func.sdc)
	$(call b0_stage,ongole_cle,sdc_shift,$(B0_TOP_SDC_INPUTS),$(call modes_settings,shift) $(B0_TOP_SDC_SETTINGS),ongole_cle_shift.sdc)

# Top
# The B0 top reads the B0 slice's views and GDS, whose content is in its
# stamps, so that a new B0 slice starts the top's B0 stages again. The top's
# A0 database carries the slice's A0 abstract, which B0 leaves as it was:
# pins, outline and obstructions are frozen.
B0_TOP_A0 = $(call FLOW_RESULTS,ongole_cle)
B0_TOP = $(call B0_RESULTS,ongole_cle)
B0_TOP_STAMPS = $(call FLOW_STAMPS,ongole_cle)
B0_SLICE_VIEW_FILES = $(addprefix $(B0_SLICE)/,cle_slice.lef cle_slice_slow.lib cle_slice_typical.lib cle_slice_fast.lib)
B0_TOP_INPUTS = $(B0_TOP_A0)/6_final.odb $(B0_TOP_A0)/6_final.spef \
	$(B0_TOP_SDC) $(FLOW_ROOT)/constraints/ongole_cle.sdc $(TOP_CONFIG) $(B0_SCRIPTS) $(B0_SLICE_VIEW_FILES)
B0_TOP_SETTINGS = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(B0_TOP_SDC) SLICE_VIEWS=$(B0_SLICE) \
	B0_A0_RESULTS=$(B0_TOP_A0) B0_SDC=$(B0_TOP_SDC) \
	B0_HOLD_MARGIN=$(B0_TOP_HOLD_MARGIN) B0_SETUP_MARGIN=$(B0_TOP_SETUP_MARGIN) \
	B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) "B0_HOLD_ARGS=$(B0_HOLD_ARGS)" "B0_REPAIR_ARGS=$(B0_REPAIR_ARGS)"

B0_TOP_CHECK_SETTINGS = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(B0_TOP_SDC) SLICE_VIEWS=$(B0_SLICE) \
	B0_A0_RESULTS=$(B0_TOP) B0_SDC=$(B0_TOP_SDC)

b0-trial-top: b0-views-slice
	$(call b0_stage,ongole_cle,trial_slow,$(B0_TOP_INPUTS) $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=slow B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_trial_slow B0_REPORT=$(B0_TOP)/b0_trial_slow.txt $(B0_TOP_SETTINGS),b0_trial_slow.txt,$(B0_TOP)/b0_trial_slow.txt,$(B0_TRIAL_SECTIONS))
	$(call b0_stage,ongole_cle,trial_fast,$(B0_TOP_INPUTS) $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=fast B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_trial_fast B0_REPORT=$(B0_TOP)/b0_trial_fast.txt $(B0_TOP_SETTINGS),b0_trial_fast.txt,$(B0_TOP)/b0_trial_fast.txt,$(B0_TRIAL_SECTIONS))
	@cat $(B0_TOP)/b0_trial_slow.txt $(B0_TOP)/b0_trial_fast.txt

# The GDS merge takes the B0 slice's GDS for the eight instances
b0-top: b0-views-slice
	$(call b0_stage,ongole_cle,eco,$(B0_TOP_INPUTS) $(ECO_DIR)/b0_eco.tcl,do-b0-tcl B0_SCRIPT=$(ECO_DIR)/b0_eco.tcl B0_LOG=b0_eco B0_REPORT=$(B0_TOP)/b0_eco.txt $(B0_TOP_SETTINGS),6_1_fill.odb,$(B0_TOP)/b0_eco.txt,$(B0_ECO_SECTIONS))
	$(call b0_stage,ongole_cle,final,$(B0_TOP_STAMPS)/b0_eco $(TOP_CONFIG) $(wildcard $(TOP_FINAL_SCRIPTS)) $(B0_SLICE)/6_final.gds,do-6_report do-gds ADDITIONAL_GDS=$(B0_SLICE)/6_final.gds $(B0_TOP_SETTINGS),6_final.gds)
	$(call b0_stage,ongole_cle,check_slow,$(B0_TOP_STAMPS)/b0_final $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=slow B0_STRICT=1 B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_check_slow B0_REPORT=$(B0_TOP)/b0_check_slow.txt $(B0_TOP_CHECK_SETTINGS),b0_check_slow.txt,$(B0_TOP)/b0_check_slow.txt,$(B0_TRIAL_SECTIONS))
	$(call b0_stage,ongole_cle,check_fast,$(B0_TOP_STAMPS)/b0_final $(ECO_DIR)/b0_trial.tcl,do-b0-tcl CORNERS=fast B0_STRICT=1 B0_SCRIPT=$(ECO_DIR)/b0_trial.tcl B0_LOG=b0_check_fast B0_REPORT=$(B0_TOP)/b0_check_fast.txt $(B0_TOP_CHECK_SETTINGS),b0_check_fast.txt,$(B0_TOP)/b0_check_fast.txt,$(B0_TRIAL_SECTIONS))
	@cat $(B0_TOP)/b0_eco.txt | grep -v '_names:'

# Note of B0's changes
# The runs default to the signed-off ones. make signoff writes new runs under
# build/signoff, so set the B0_NOTE_*_RUN settings to report those.
B0_NOTE_RUNS ?= $(FLOW_ROOT)/build/signoff-runs
B0_NOTE_SLICE_A0_RESULTS ?= $(B0_SLICE_A0)
B0_NOTE_SLICE_B0_RESULTS ?= $(B0_SLICE)
B0_NOTE_TOP_A0_RESULTS ?= $(B0_TOP_A0)
B0_NOTE_TOP_B0_RESULTS ?= $(B0_TOP)
B0_NOTE_SLICE_A0_RUN ?= $(B0_NOTE_RUNS)/cle_slice.13
B0_NOTE_SLICE_B0_RUN ?= $(B0_NOTE_RUNS)/cle_slice_b0.8
B0_NOTE_TOP_A0_RUN ?= $(B0_NOTE_RUNS)/ongole_cle.10
B0_NOTE_TOP_B0_RUN ?= $(B0_NOTE_RUNS)/ongole_cle_b0.8
B0_NOTE ?= $(FLOW_ROOT)/doc/b0_changes_list.rst

.PHONY: b0-note
b0-note:
	python3 $(ECO_DIR)/b0_note.py --target b0-note --out $(B0_NOTE) \
	  --level cle_slice $(B0_NOTE_SLICE_A0_RESULTS) $(B0_NOTE_SLICE_B0_RESULTS) \
	    $(B0_NOTE_SLICE_A0_RUN) $(B0_NOTE_SLICE_B0_RUN) $(FLOW_ROOT)/signoff/cle_slice_b0.toml \
	  --level ongole_cle $(B0_NOTE_TOP_A0_RESULTS) $(B0_NOTE_TOP_B0_RESULTS) \
	    $(B0_NOTE_TOP_A0_RUN) $(B0_NOTE_TOP_B0_RUN) $(FLOW_ROOT)/signoff/ongole_cle_b0.toml
