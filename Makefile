# Ongole-CLE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 4
EARLY_OUT ?= build/signoff

# Sources, as the design files list them
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call json_files,designs/cle_slice.json)
TOP_RTL := $(call json_files,design.json)

.PHONY: all synth synth-slice synth-top early early-slice early-top validate signoff-bench check-derate

all: synth

include tools/tools.mk
include flow/flow.mk

# Include B0, the ECO stepping, where eco/eco.mk is present
# Its stages (b0-slice, b0-top) and sign-off configurations
# (signoff/LEVEL_b0.toml) take part in make signoff only while the file is
# there. It reads flow/flow.mk's settings, so it is included after it.
ECO_MK := $(wildcard eco/eco.mk)
ifneq ($(ECO_MK),)
include $(ECO_MK)
endif

# The 1.2 GHz speed grade (grade/grade.mk), after flow/flow.mk whose
# stages it runs on its own variant
include grade/grade.mk

# The derivative in two rows of four slices (derivative/derivative.mk), on
# the top's variant 2x4 with B0's routed slice
include derivative/derivative.mk

# Synthesis
synth: synth-slice synth-top
synth-slice: build/synth/cle_slice/synth.v
synth-top: build/synth/ongole_cle/synth.v
.PHONY: grade-synth-slice grade-synth-top
grade-synth-slice: build/synth/cle_slice_1200/synth.v
grade-synth-top: build/synth/ongole_cle_1200/synth.v

# Constraints on the synthesized netlists
early: early-slice early-top

early-slice: build/synth/cle_slice/synth.v
	signoff run signoff/cle_slice.toml -j $(SIGNOFF_CORES) --out $(EARLY_OUT)/cle_slice.early --early $<

early-top: build/synth/ongole_cle/synth.v
	signoff run signoff/ongole_cle.toml -j $(SIGNOFF_CORES) --out $(EARLY_OUT)/ongole_cle.early --early $<

# Configurations and testbench
validate:
	signoff validate signoff/cle_slice.toml
	signoff validate signoff/ongole_cle.toml

signoff-bench:
	signoff run signoff/ongole_cle.toml -j $(SIGNOFF_CORES) --only lock,design,bench

# Memory derates in the constraints against the kit's corners
check-derate:
	tclsh scripts/macro_derate.tcl -check constraints/cle_slice.sdc constraints/ongole_cle.sdc

# Hand-off views
# Each level of each stepping goes to HANDOFF_DIR/STEPPING/LEVEL with a
# manifest of checksums, sources and the commit, A0 from the flow's variant
# base, B0 from eco/eco.mk's variant b0 and the 1.2 GHz grade (G1200) from
# grade/grade.mk's variant g1200. make handoff first runs the view
# stages on the routed levels as they stand, with the layout targets marked
# done (make -o) so that no level is laid out again, then copies every level
# and stepping. A missing file is named and fails the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS = cle_slice ongole_cle
HANDOFF_B0_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/b0
HANDOFF_B0_SDC = $(if $(filter cle_slice,$(1)),$(or $(B0_SLICE_SDC),eco/cle_slice_b0.sdc),$(or $(B0_TOP_SDC),eco/ongole_cle_b0.sdc))
HANDOFF_LAYOUT = final-slice final-top $(if $(ECO_MK),b0-slice b0-top)
HANDOFF_VIEWS = abstract-slice sdc-slice abstract-top sdc-top \
	$(if $(ECO_MK),b0-views-slice b0-sdc-slice b0-views-top b0-sdc-top) \
	grade-eco-slice grade-eco-sdc-slice grade-abstract-top grade-sdc-top
HANDOFF_LAYOUT += grade-eco-slice grade-gds-top

# NAME=SOURCE pairs of a level: $(call handoff_files,LEVEL,RESULTS)
# ASAP7 has one set of extraction rules, so the slow, typical and fast SPEF
# are copies of the flow's one extraction (6_final.spef) under each corner's
# name.
handoff_files = $(1).gds=$(2)/6_final.gds $(1).v=$(2)/6_final.v $(1).lef=$(2)/$(1).lef \
	$(foreach corner,slow typical fast,$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
	$(foreach corner,slow typical fast,$(1)_$(corner).spef=$(2)/6_final.spef) \
	$(foreach mode,func shift,$(1)_$(mode).sdc=$(2)/$(1)_$(mode).sdc) $(1).final.sdc=$(2)/6_final.sdc

# The B0 constraints read A0's from constraints/, so both go with B0, and
# with them the ECO's note of the instances it added and resized
handoff_a0 = scripts/handoff.sh $(HANDOFF_DIR)/A0/$(1) A0 $(1) $(call FLOW_STAMPS,$(1)) \
	$(call handoff_files,$(1),$(call FLOW_RESULTS,$(1))) $(1).sdc=constraints/$(1).sdc
handoff_b0 = scripts/handoff.sh $(HANDOFF_DIR)/B0/$(1) B0 $(1) $(call FLOW_STAMPS,$(1)) \
	$(call handoff_files,$(1),$(call HANDOFF_B0_RESULTS,$(1))) $(1).sdc=constraints/$(1).sdc \
	$(1)_b0.sdc=$(call HANDOFF_B0_SDC,$(1)) $(1)_b0_changes.txt=$(call HANDOFF_B0_RESULTS,$(1))/b0_eco.txt
# The 1.2 GHz grade, from grade/grade.mk's variant, with its own constraints
handoff_grade = scripts/handoff.sh $(HANDOFF_DIR)/G1200/$(1) G1200 $(1) $(call FLOW_STAMPS,$(1)) \
	$(call handoff_files,$(1),$(call GRADE_FINAL_RESULTS,$(1))) $(1)_1200.sdc=$(GRADE_DIR)/$(1)_1200.sdc

.PHONY: handoff handoff-views handoff-a0 handoff-b0 handoff-grade
handoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-views || failed="$$failed views"; \
	$(MAKE) --no-print-directory handoff-a0 || failed="$$failed A0"; \
	$(MAKE) --no-print-directory handoff-b0 || failed="$$failed B0"; \
	$(MAKE) --no-print-directory handoff-grade || failed="$$failed G1200"; \
	if [ -n "$$failed" ]; then echo "handoff FAILED:$$failed"; exit 1; fi; \
	echo "handoff: A0, B0 and the 1.2 GHz grade of $(HANDOFF_LEVELS) in $(HANDOFF_DIR)"

# One make call a target, in order, so that the top's views follow the
# slice's and a failed stage does not stop the others
handoff-views:
	@failed=""; \
	for target in $(HANDOFF_VIEWS); do \
	  echo "handoff: views, make $$target"; \
	  $(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_LAYOUT)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: view stages failed:$$failed"; exit 1; fi

# Every level runs, so that the report names all that is missing
handoff-a0:
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_a0,$(level)) || failed=$$((failed + 1));) \
	test $$failed -eq 0 || { echo "handoff: A0 incomplete, $$failed of $(words $(HANDOFF_LEVELS)) levels not written"; exit 1; }

handoff-b0:
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_b0,$(level)) || failed=$$((failed + 1));) \
	test $$failed -eq 0 || { echo "handoff: B0 incomplete, $$failed of $(words $(HANDOFF_LEVELS)) levels not written"; exit 1; }

handoff-grade:
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_grade,$(level)) || failed=$$((failed + 1));) \
	test $$failed -eq 0 || { echo "handoff: G1200 incomplete, $$failed of $(words $(HANDOFF_LEVELS)) levels not written"; exit 1; }

# Project checks
# Each check reads one level's results from the flow's build folder, which
# FLOW_BUILD moves, and writes its own under CHECK_DIR.
LEVEL ?= cle_slice
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
LAYOUT_SESSION = $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS)
PLACE_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: checks check-flow-logs check-floorplan check-targets check-reset check-scan equiv-slice \
	early-slice-placed check-cases case-flow-logs case-floorplan case-scan case-reset case-targets case-equiv ci \
	prove-fill-pair case-fill-pair case-fill-pair-level2 \
	check-flat-timing case-flat-timing

checks: check-reset check-flow-logs check-floorplan check-scan equiv-slice

# Placement logs: unconstrained endpoints, constraints that match nothing,
# placement and supply faults
check-flow-logs:
	tclsh scripts/check_flow_logs.tcl $(FLOW_BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/base $(PLACE_STAGES)

# Floorplan and scan targets of a placed level
FLOORPLAN_DESIGN ?= $(call FLOW_RESULTS,$(LEVEL))/3_place.odb
FLOORPLAN_CONFIG ?= flow/$(LEVEL)/config.mk
FLOORPLAN_LOG ?= $(CHECK_DIR)/floorplan/$(LEVEL).log
check-floorplan:
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	CHECK_LEVEL=$(LEVEL) CHECK_DESIGN=$(FLOORPLAN_DESIGN) CHECK_CONFIG=$(FLOORPLAN_CONFIG) \
	$(LAYOUT_SESSION) scripts/check_floorplan.tcl 2>&1 | tee $(FLOORPLAN_LOG)
	@grep -q '^FLOORPLAN CHECK PASS' $(FLOORPLAN_LOG)

# Targets of a finished level that sign-off does not measure
TARGETS_DESIGN ?= $(call FLOW_RESULTS,$(LEVEL))/6_final.odb
TARGETS_LOG ?= $(CHECK_DIR)/targets/$(LEVEL).log
check-targets:
	@mkdir -p $(dir $(TARGETS_LOG))
	CHECK_LEVEL=$(LEVEL) CHECK_DESIGN=$(TARGETS_DESIGN) $(LAYOUT_SESSION) scripts/check_targets.tcl 2>&1 | tee $(TARGETS_LOG)
	@grep -q '^TARGETS CHECK PASS' $(TARGETS_LOG)

# Flat timing of the routed top
# The eight slices are linked as the routed slice's netlist, each with its own
# copy of the slice's SPEF, beside the top's SPEF and constraints, in one
# session for each mode and corner. Every session runs, so that one failure
# does not hide the others.
FLAT_SLICE_RESULTS ?= $(call FLOW_RESULTS,cle_slice)
FLAT_TOP_RESULTS ?= $(call FLOW_RESULTS,ongole_cle)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/ongole_cle.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_DIR ?= $(CHECK_DIR)/flat_timing
FLAT_SETTINGS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	FLAT_LIB_DIR=$(ASAP7_DIR)/lib/NLDM FLAT_MACRO_LIB=$(FAKERAM_LIB)
check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$$mode.$$corner.log; \
	    echo "flat timing: $$mode $$corner, log $$log"; \
	    if SDC_MODE=$$mode FLAT_CORNER=$$corner FLAT_PATHS=$(FLAT_DIR)/$$mode.$$corner.paths.txt $(FLAT_SETTINGS) \
	      $(LAYOUT_SESSION) scripts/flat_timing.tcl 2>&1 | tee $$log && grep -q '^FLAT TIMING PASS' $$log; then :; \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	grep -h '^FLAT TIMING' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).log)) \
	  || true; \
	if [ $$failed -gt 0 ]; then echo "FLAT TIMING CHECK FAIL: $$failed of the sessions failed"; exit 1; fi; \
	echo "FLAT TIMING CHECK PASS"

# Four-state reset of the RTL top
RESET_RTL ?= $(TOP_RTL)
RESET_DIR ?= $(CHECK_DIR)/reset
check-reset:
	@mkdir -p $(RESET_DIR)
	printf '%s\n' $(RESET_RTL) model/fakeram_256x128.sv $(filter %SEQ_RVT_TT_220101.v,$(ASAP7_MODELS)) \
		scripts/reset_tb.sv > $(RESET_DIR)/files.f
	$(call simulate,cle_reset_tb,$(RESET_DIR)/files.f,$(RESET_DIR)/sim.log,,RESET CHECK PASS)

# Scan shift through every chain of a placed or routed level
CELL_MODELS = $(CHECK_DIR)/models/asap7_cells.v
SCAN_DESIGN ?= $(call FLOW_RESULTS,$(LEVEL))/3_place.odb
SCAN_DIR ?= $(CHECK_DIR)/scan/$(LEVEL)
SLICE_SCAN_DESIGN ?= $(call FLOW_RESULTS,cle_slice)/3_place.odb
SCAN_TOP_OPTIONS = $(if $(filter ongole_cle,$(LEVEL)),$(call sim_define,DUT=ongole_cle) $(call sim_define,FABRIC_CLOCK))

$(CELL_MODELS): scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $@ $(ASAP7_MODELS)

check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
ifeq ($(LEVEL),ongole_cle)
	NETLIST_DESIGN=$(SLICE_SCAN_DESIGN) NETLIST_OUTPUT=$(SCAN_DIR)/slice/netlist.v \
	NETLIST_CHAINS=$(SCAN_DIR)/slice/chains.txt $(LAYOUT_SESSION) scripts/write_netlist.tcl
	NETLIST_DESIGN=$(SCAN_DESIGN) NETLIST_OUTPUT=$(SCAN_DIR)/netlist.v NETLIST_CHAINS=$(SCAN_DIR)/chains.txt \
	NETLIST_BLOCK_CHAINS=$(SCAN_DIR)/slice/chains.txt $(LAYOUT_SESSION) scripts/write_netlist.tcl
	printf '%s\n' $(CELL_MODELS) model/fakeram_256x128.sv $(SCAN_DIR)/slice/netlist.v $(SCAN_DIR)/netlist.v \
		scripts/scan_tb.sv > $(SCAN_DIR)/files.f
else
	NETLIST_DESIGN=$(SCAN_DESIGN) NETLIST_OUTPUT=$(SCAN_DIR)/netlist.v NETLIST_CHAINS=$(SCAN_DIR)/chains.txt \
	$(LAYOUT_SESSION) scripts/write_netlist.tcl
	printf '%s\n' $(CELL_MODELS) model/fakeram_256x128.sv $(SCAN_DIR)/netlist.v scripts/scan_tb.sv > $(SCAN_DIR)/files.f
endif
	$(call simulate,cle_scan_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log,$(SIM_NETLIST) \
		$(call sim_include,$(SCAN_DIR)) $(SCAN_TOP_OPTIONS),SCAN CHECK PASS)

# Equivalence of the placed slice, after scan and repair, with its RTL
EQUIV_DESIGN ?= $(call FLOW_RESULTS,cle_slice)/3_place.odb
EQUIV_DIR ?= $(CHECK_DIR)/equiv/cle_slice
equiv-slice:
	rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	NETLIST_DESIGN=$(EQUIV_DESIGN) NETLIST_OUTPUT=$(EQUIV_DIR)/in/netlist.v NETLIST_REMOVE_PORTS='scan_out*' \
	$(LAYOUT_SESSION) scripts/write_netlist.tcl
	$(call equivalence,cle_slice,$(SLICE_RTL),$(EQUIV_DIR),clk,on)

# Constraints and taps of the placed slice
early-slice-placed:
	signoff run signoff/cle_slice.toml -j $(SIGNOFF_CORES) --out $(EARLY_OUT)/cle_slice.early \
		--early $(call FLOW_RESULTS,cle_slice)/3_place.def

# Bad inputs, on which each check must fail for the stated reason
CASE_DIR ?= $(CHECK_DIR)/cases
CASE_SOURCE ?= $(call FLOW_RESULTS,cle_slice)/3_place.odb
CASE_MAKE = $(MAKE) --no-print-directory

# $(call expect_failure,CASE,COMMAND,REASON)
define expect_failure
	@echo "case $(1): expecting a failure"
	@if $(2) > $(CASE_DIR)/$(1).log 2>&1; then tail -20 $(CASE_DIR)/$(1).log; \
	  echo "CASE FAIL: $(1) passed a bad input"; exit 1; fi
	@grep -E '$(3)' $(CASE_DIR)/$(1).log || { tail -20 $(CASE_DIR)/$(1).log; \
	  echo "CASE FAIL: $(1) failed for another reason"; exit 1; }
	@echo "CASE PASS: $(1)"
endef

# $(call case_layout,CASE): the placed slice as the case script leaves it
define case_layout
	@mkdir -p $(CASE_DIR)
	@echo "case $(1): writing the layout from $(CASE_SOURCE)"
	@CASE_INPUT=$(CASE_SOURCE) CASE_OUTPUT=$(CASE_DIR)/$(1).def $(LAYOUT_SESSION) tests/cases/$(1).tcl \
		> $(CASE_DIR)/$(1).make.log 2>&1 || { cat $(CASE_DIR)/$(1).make.log; exit 1; }
endef

check-cases: case-flow-logs case-floorplan case-scan case-reset case-targets case-equiv

case-flow-logs:
	@mkdir -p $(CASE_DIR)
	cat $(SLICE_SDC) tests/cases/unmatched_constraint.sdc > $(CASE_DIR)/unmatched_constraint.sdc
	$(CASE_MAKE) floorplan-slice FLOW_BUILD=$(abspath $(CASE_DIR))/flow FLOW_CORES=$(CHECK_THREADS) \
		SLICE_SDC=$(abspath $(CASE_DIR))/unmatched_constraint.sdc > $(CASE_DIR)/unmatched_constraint.make.log 2>&1
	$(call expect_failure,unmatched_constraint,tclsh scripts/check_flow_logs.tcl \
		$(CASE_DIR)/flow/cle_slice/logs/asap7/cle_slice/base 1_synth 2_1_floorplan,unmatched: .*not found)
	@grep -E 'unconstrained: ' $(CASE_DIR)/unmatched_constraint.log

case-floorplan:
	$(call case_layout,flipped_bank)
	$(call expect_failure,flipped_bank,$(CASE_MAKE) check-floorplan LEVEL=cle_slice \
		FLOORPLAN_DESIGN=$(CASE_DIR)/flipped_bank.def FLOORPLAN_LOG=$(CASE_DIR)/flipped_bank.check.log,bank_columns FAIL)
	$(call expect_failure,slice_top_layer,$(CASE_MAKE) check-floorplan LEVEL=cle_slice FLOORPLAN_DESIGN=$(CASE_SOURCE) \
		FLOORPLAN_CONFIG=tests/cases/slice_top_layer.mk FLOORPLAN_LOG=$(CASE_DIR)/slice_top_layer.check.log,routing_layers FAIL)

case-scan: $(CELL_MODELS)
	$(call case_layout,scan_cut_chain)
	$(call expect_failure,scan_cut_chain,$(CASE_MAKE) check-scan LEVEL=cle_slice \
		SCAN_DESIGN=$(CASE_DIR)/scan_cut_chain.def SCAN_DIR=$(CASE_DIR)/scan_cut_chain,chain [0-9]+ has 0 scan stops)
	$(call case_layout,scan_enable_tied)
	$(call expect_failure,scan_enable_tied,$(CASE_MAKE) check-scan LEVEL=cle_slice \
		SCAN_DESIGN=$(CASE_DIR)/scan_enable_tied.def SCAN_DIR=$(CASE_DIR)/scan_enable_tied,SCAN CHECK FAIL)

# $(call edited_rtl,CASE,FILE): FILE with tests/cases/CASE.sed applied, in CASE_DIR/CASE
define edited_rtl
	@rm -rf $(CASE_DIR)/$(1); mkdir -p $(CASE_DIR)/$(1)
	sed -f tests/cases/$(or $(3),$(1)).sed $(2) > $(CASE_DIR)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(CASE_DIR)/$(1)/$(notdir $(2)); then \
	  echo "CASE FAIL: $(1) no longer changes the RTL"; exit 1; fi
endef

# $(call reset_case,CASE,FILE,REASON): the reset check on the RTL with FILE edited
define reset_case
	$(call edited_rtl,$(1),$(2))
	$(call expect_failure,$(1),$(CASE_MAKE) check-reset RESET_DIR=$(CASE_DIR)/$(1)/check \
		RESET_RTL="$(patsubst $(2),$(CASE_DIR)/$(1)/$(notdir $(2)),$(TOP_RTL))",$(3))
	@grep -q 'RESET CHECK FAIL: ' $(CASE_DIR)/$(1).log || { echo "CASE FAIL: $(1) without the check's verdict"; exit 1; }
endef

# A bus interface without the reset of ahb_hreadyout, and three survivors of
# the mutant check whose clock gate stays shut in reset (design review DR-27)
case-reset:
	$(call reset_case,reset_hreadyout,rtl/cle_ahb_if.sv,RESET: ahb_hreadyout is unknown)
	$(call reset_case,mutant_gate_fetch,rtl/cle_bank_sched.sv,u_slice_4\.u_bank_sched\.g_origin\[1\]\.u_gate_fetch\..* passed no edge)
	$(call reset_case,mutant_gate_broadcast,rtl/cle_broadcast.sv,u_broadcast\.g_slice\[1\]\.u_gate\..* passed no edge)
	$(call reset_case,mutant_gate_slot,rtl/cle_interp.sv,u_interp\.g_slot\[20\]\.u_gate\..* passed no edge)

# Proof of the fill unit's pair timing (design review DR-27)
FORMAL_DIR ?= $(CHECK_DIR)/formal
FILL_PAIR_RTL ?= rtl/cle_fill.sv
FILL_PAIR_DIR ?= $(FORMAL_DIR)/fill_pair
prove-fill-pair:
	@rm -rf $(FILL_PAIR_DIR); mkdir -p $(FILL_PAIR_DIR)
	sed -e 's|@MODEL@|$(abspath tests/formal/clock_gate_model.sv)|' -e 's|@GATE@|$(abspath rtl/cle_clock_gate.sv)|' \
		-e 's|@FILL@|$(abspath $(FILL_PAIR_RTL))|' \
		-e 's|@REMOVE@|$(if $(FILL_PAIR_REMOVE),chformal -assert -remove a:src=*cle_fill.sv:$(FILL_PAIR_REMOVE).*)|' \
		tests/formal/fill_pair.sby.in > $(FILL_PAIR_DIR)/fill_pair.sby
	sby -f -d $(FILL_PAIR_DIR)/run $(FILL_PAIR_DIR)/fill_pair.sby 2>&1 | tee $(FILL_PAIR_DIR)/proof.log
	@grep -q 'DONE (PASS, rc=0)' $(FILL_PAIR_DIR)/proof.log && echo "FILL PAIR PROOF PASS"

# The proof on a fill unit whose level 2 pairs also wait for a cycle without a
# beat must fail. The edit breaks both the level 2 assertion and the pair
# assertion of the generate loop. The proof engine works on the properties in
# turns of a fixed wall-clock time, so which of the two it reports depends on
# the machine's load, and either one passes the case. A failure at any other
# assertion, or none, fails it. The counterexample is over 200 cycles long and
# takes minutes to find, so check-cases leaves it out. FILL_PAIR_EDIT names
# another edit in tests/cases.
FILL_PAIR_LINE = $(shell grep -n 'assert (!(g_level\[2\]\.produced_even && pair_valid\[2\]))' rtl/cle_fill.sv | cut -d: -f1)
FILL_PAIR_LOOP_LINE = $(shell grep -nF 'assert property (@(posedge clk) !(checks_on && produced_odd && pair_valid[level]) || grant[level])' rtl/cle_fill.sv | cut -d: -f1)
FILL_PAIR_EDIT ?= fill_pair_beat_wait
FILL_PAIR_CASE = $(CASE_DIR)/fill_pair_beat_wait
FILL_PAIR_EXPECTED = cle_fill\.sv:($(FILL_PAIR_LINE)|$(FILL_PAIR_LOOP_LINE))\.
case-fill-pair:
	@test -n "$(FILL_PAIR_LINE)" -a -n "$(FILL_PAIR_LOOP_LINE)" || { echo "CASE FAIL: fill_pair_beat_wait finds no pair assertion"; exit 1; }
	$(call edited_rtl,fill_pair_beat_wait,rtl/cle_fill.sv,$(FILL_PAIR_EDIT))
	@echo "case fill_pair_beat_wait: expecting the proof of $(FILL_PAIR_EDIT) to fail at line $(FILL_PAIR_LINE) or $(FILL_PAIR_LOOP_LINE)"
	@if $(CASE_MAKE) prove-fill-pair FILL_PAIR_DIR=$(FILL_PAIR_CASE)/proof FILL_PAIR_RTL=$(FILL_PAIR_CASE)/cle_fill.sv \
	  > $(FILL_PAIR_CASE).log 2>&1; then tail -20 $(FILL_PAIR_CASE).log; \
	  echo "CASE FAIL: fill_pair_beat_wait passed a bad input"; exit 1; fi
	@grep -q 'DONE (FAIL, rc=2)' $(FILL_PAIR_CASE).log || { tail -20 $(FILL_PAIR_CASE).log; \
	  echo "CASE FAIL: fill_pair_beat_wait did not end in a failed assertion"; exit 1; }
	@if grep 'Assert failed in ' $(FILL_PAIR_CASE).log | grep -vE 'Assert failed in cle_fill: $(FILL_PAIR_EXPECTED)'; then \
	  echo "CASE FAIL: fill_pair_beat_wait failed at another assertion"; exit 1; fi
	@grep -E 'Assert failed in cle_fill: $(FILL_PAIR_EXPECTED)' $(FILL_PAIR_CASE).log \
	  || { echo "CASE FAIL: fill_pair_beat_wait names no failed assertion"; exit 1; }
	@echo "CASE PASS: fill_pair_beat_wait failed at $$(grep -m1 -oE 'Assert failed in cle_fill: cle_fill\.sv:[0-9]+' $(FILL_PAIR_CASE).log | cut -d' ' -f5)"

# The same edit must also fail the level 2 assertion where the proof holds no
# other. This case takes the loop's assertion out of the proof.
case-fill-pair-level2:
	@test -n "$(FILL_PAIR_LOOP_LINE)" || { echo "CASE FAIL: fill_pair_level2 finds no pair assertion in the generate loop"; exit 1; }
	$(call edited_rtl,fill_pair_level2,rtl/cle_fill.sv,fill_pair_beat_wait)
	$(call expect_failure,fill_pair_level2,$(CASE_MAKE) prove-fill-pair FILL_PAIR_DIR=$(CASE_DIR)/fill_pair_level2/proof \
		FILL_PAIR_RTL=$(CASE_DIR)/fill_pair_level2/cle_fill.sv FILL_PAIR_REMOVE=$(FILL_PAIR_LOOP_LINE),Assert failed in cle_fill: cle_fill.sv:$(FILL_PAIR_LINE)\.)

# Both fill pair cases side by side
.PHONY: case-fill-pairs
case-fill-pairs:
	$(MAKE) --no-print-directory -j2 case-fill-pair case-fill-pair-level2

# $(call bench_case,CASE,FILE,REASON): the whole bench, as the sign-off runs it,
# on a copy of the project with FILE edited
define bench_case
	$(call edited_rtl,$(1),$(2))
	@mkdir -p $(CASE_DIR)/$(1)/tree
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(CASE_DIR)/$(1)/tree
	cp $(CASE_DIR)/$(1)/$(notdir $(2)) $(CASE_DIR)/$(1)/tree/$(2)
	$(call expect_failure,$(1),(cd $(CASE_DIR)/$(1)/tree && signoff run signoff/ongole_cle.toml \
		-j $(SIGNOFF_CORES) --only bench --out $(abspath $(CASE_DIR))/$(1)/out),$(3))
endef

# Three survivors of the mutant check against the bench's runs and the RTL's
# assertions (design review DR-27). Each runs the whole bench, so check-cases
# leaves them out; make -j3 case-mutants runs them side by side.
.PHONY: case-mutants case-ps-valid-reset case-write-valid-reset case-pending-wait
case-mutants: case-ps-valid-reset case-write-valid-reset case-pending-wait
case-ps-valid-reset:
	$(call bench_case,mutant_ps_valid_reset,rtl/cle_slice.sv,fail run/test=core_reset.*ps_valid 1 fill_busy . two to four edges after its reset)
case-write-valid-reset:
	$(call bench_case,mutant_write_valid_reset,rtl/cle_lane_align.sv,fail run/test=core_reset.*window write valid in the cycle after a reset edge)
case-pending-wait:
	$(call bench_case,mutant_pending_wait,rtl/cle_query_intake.sv,fail run/test=gaps.*slice returns differ from the copy of the lane schedule)

case-equiv:
	$(call case_layout,equiv_inverted_output)
	$(call expect_failure,equiv_inverted_output,$(CASE_MAKE) equiv-slice \
		EQUIV_DESIGN=$(CASE_DIR)/equiv_inverted_output.def EQUIV_DIR=$(CASE_DIR)/equiv_inverted_output,$(EQUIV_FAIL_PATTERN))

case-targets:
	$(call case_layout,slvt_swap)
	$(call expect_failure,slvt_swap,$(CASE_MAKE) check-targets LEVEL=cle_slice TARGETS_DESIGN=$(CASE_DIR)/slvt_swap.def \
		TARGETS_LOG=$(CASE_DIR)/slvt_swap.check.log,slvt_share FAIL)

# Flat timing on a slice SPEF without one net, and on a top netlist whose
# u_slice_3 names a cell that no file holds. It needs both routed levels, so
# check-cases, which CI runs on the placed slice alone, leaves it out.
case-flat-timing:
	@mkdir -p $(CASE_DIR)
	awk -f tests/cases/spef_dropped_net.awk $(FLAT_SLICE_SPEF) > $(CASE_DIR)/spef_dropped_net.spef
	$(call expect_failure,spef_dropped_net,$(CASE_MAKE) check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_SLICE_SPEF=$(CASE_DIR)/spef_dropped_net.spef FLAT_DIR=$(CASE_DIR)/spef_dropped_net,unannotated FAIL: .*u_slice_0/[^ ]+ \(unannotated\))
	sed -f tests/cases/slice_cell_missing.sed $(FLAT_TOP_NETLIST) > $(CASE_DIR)/slice_cell_missing.v
	@if cmp -s $(FLAT_TOP_NETLIST) $(CASE_DIR)/slice_cell_missing.v; then \
	  echo "CASE FAIL: slice_cell_missing no longer changes the netlist"; exit 1; fi
	$(call expect_failure,slice_cell_missing,$(CASE_MAKE) check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_TOP_NETLIST=$(CASE_DIR)/slice_cell_missing.v FLAT_DIR=$(CASE_DIR)/slice_cell_missing,link FAIL: .*u_slice_3 \(cle_slice_missing\))

# Figures for chip-level layout
# The tables that doc/integration.rst includes give the routed top's outline,
# pins, supply straps and layers, the IR drop of both sign-off runs, and the
# clock pins and insertion delay, timed flat from the runs' netlists and
# parasitics with one session for each corner. The target builds nothing,
# and fails on any report or figure it cannot read.
PHYSICAL_SLICE_RUN ?= build/signoff-runs/cle_slice.12
PHYSICAL_TOP_RUN ?= build/signoff-runs/ongole_cle.9
PHYSICAL_TOP_DB ?= $(call FLOW_RESULTS,ongole_cle)/6_final.odb
PHYSICAL_SLICE_LEF ?= $(call FLOW_RESULTS,cle_slice)/cle_slice.lef
PHYSICAL_SDC ?= constraints/ongole_cle.sdc
PHYSICAL_CORNERS ?= SS TT FF
PHYSICAL_THREADS ?= 3
PHYSICAL_DIR ?= $(CHECK_DIR)/physical
PHYSICAL_TABLES ?= doc/physical_figures.rst
PHYSICAL_SESSION = $(OPENROAD_EXE) -exit -no_init -threads $(PHYSICAL_THREADS)

.PHONY: physical-figures
physical-figures:
	@mkdir -p $(PHYSICAL_DIR)
	rm -f $(PHYSICAL_DIR)/*.tsv
	PHYSICAL_STEP=layout PHYSICAL_TOP_DB=$(PHYSICAL_TOP_DB) PHYSICAL_ABSTRACT=$(PHYSICAL_DIR)/ongole_cle.lef \
	PHYSICAL_OUTPUT=$(PHYSICAL_DIR)/layout.tsv $(PHYSICAL_SESSION) scripts/physical_figures.tcl 2>&1 \
		| tee $(PHYSICAL_DIR)/layout.log
	@for corner in $(PHYSICAL_CORNERS); do \
	  echo "physical figures: corner $$corner, log $(PHYSICAL_DIR)/latency.$$corner.log"; \
	  PHYSICAL_STEP=latency PHYSICAL_CORNER=$$corner SDC_MODE=func PHYSICAL_OUTPUT=$(PHYSICAL_DIR)/latency.$$corner.tsv \
	  PHYSICAL_TOP_RUN=$(PHYSICAL_TOP_RUN) PHYSICAL_SLICE_RUN=$(PHYSICAL_SLICE_RUN) PHYSICAL_SDC=$(PHYSICAL_SDC) \
	  $(PHYSICAL_SESSION) scripts/physical_figures.tcl 2>&1 | tee $(PHYSICAL_DIR)/latency.$$corner.log; \
	done
	python3 scripts/physical_figures.py --slice-run $(PHYSICAL_SLICE_RUN) --top-run $(PHYSICAL_TOP_RUN) \
		--top-db $(PHYSICAL_TOP_DB) --slice-lef $(PHYSICAL_SLICE_LEF) --sdc $(PHYSICAL_SDC) \
		--layout $(PHYSICAL_DIR)/layout.tsv \
		--latency $(foreach corner,$(PHYSICAL_CORNERS),$(corner)=$(PHYSICAL_DIR)/latency.$(corner).tsv) \
		--output $(PHYSICAL_TABLES)

# Continuous integration
# CI runs the testbench with its mutants and coverage (from RTL freeze on),
# the synthesis of both levels, the slice placed in a build folder of its
# own, the checks on it, and the fill pair proof with both of its cases.
CI_BUILD ?= build/ci
CI_LOGS = $(CI_BUILD)/logs
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage
CI_SETTINGS = LEVEL=cle_slice CI_BUILD=$(CI_BUILD) FLOW_BUILD=$(abspath $(CI_BUILD))/flow \
	CHECK_DIR=$(CI_BUILD)/checks EARLY_OUT=$(CI_BUILD)/signoff
CI_STEPS = ci-bench ci-bench-1200 check-reset prove-fill-pair synth-slice synth-top place-slice check-flow-logs check-floorplan \
	check-scan check-cases early-slice-placed early-top equiv-slice case-fill-pairs

.PHONY: ci-bench ci-bench-1200
ci-bench:
	signoff run signoff/ongole_cle.toml -j $(SIGNOFF_CORES) --out $(CI_BUILD)/signoff/bench --only $(CI_SIGNOFF_ONLY)

# The 1.2 GHz grade's bench, the same RTL with the clock at 0.833 ns
CI_GRADE_SIGNOFF_ONLY ?= lock,design,bench
ci-bench-1200:
	signoff run signoff/ongole_cle_1200.toml -j $(SIGNOFF_CORES) --out $(CI_BUILD)/signoff/bench_1200 --only $(CI_GRADE_SIGNOFF_ONLY)

# Lanes
# The lanes run side by side, and the steps of a lane one after another on
# the lane's threads, which add up to at most CI_CORES. The mutants of
# ci-bench take longest, so its lane gets most cores, and the grade's bench
# follows them there. check-scan and check-cases share a lane because both
# write CHECK_DIR's cell models.
CI_CORES ?= 15
CI_LANES = bench slice checks
CI_LANE_bench = ci-bench ci-bench-1200
CI_LANE_slice = synth-slice place-slice equiv-slice
CI_LANE_checks = check-reset prove-fill-pair synth-top early-top check-flow-logs check-floorplan check-scan \
	check-cases early-slice-placed case-fill-pairs
CI_THREADS_bench ?= 11
CI_THREADS_slice ?= 2
CI_THREADS_checks ?= 2
ci_threads = SIGNOFF_CORES=$(1) FLOW_CORES=$(1) CHECK_THREADS=$(1) SYNTH_THREADS=$(1) SIM_THREADS=$(1) EQUIV_THREADS=$(1)

# Results that a step reads
CI_NEEDS_place-slice = synth-slice
CI_NEEDS_early-top = synth-top
CI_NEEDS_check-flow-logs = place-slice
CI_NEEDS_check-floorplan = place-slice
CI_NEEDS_check-scan = place-slice
CI_NEEDS_check-cases = place-slice
CI_NEEDS_early-slice-placed = place-slice
CI_NEEDS_equiv-slice = place-slice

ci_lane = $(firstword $(foreach lane,$(CI_LANES),$(if $(filter $(1),$(CI_LANE_$(lane))),$(lane))))
ci_lane_steps = $(filter $(CI_STEPS),$(CI_LANE_$(1)))
ci_settings = $(CI_SETTINGS) $(call ci_threads,$(CI_THREADS_$(call ci_lane,$(1))))

# Order each lane, then add the steps it waits for
ci_chain = $(if $(word 2,$(1)),$(eval ci-step-$(word 2,$(1)): ci-step-$(firstword $(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_chain,$(call ci_lane_steps,$(lane))))
$(foreach step,$(CI_STEPS),$(eval ci-step-$(step): $(addprefix ci-step-,$(filter $(CI_STEPS),$(CI_NEEDS_$(step))))))

# Run one step into CI_LOGS/STEP.log, and its lane, outcome, seconds, start
# and end into STEP.result. A step whose input did not pass is skipped. The
# step's own make gets none of the lanes' job slots, so that it keeps to its
# lane's threads. Under make -n or with CI_PLAN=SECONDS, the step's command
# goes to its log instead.
ci-step-%:
	@mkdir -p $(CI_LOGS); \
	log=$(CI_LOGS)/$*.log; \
	for need in $(filter $(CI_STEPS),$(CI_NEEDS_$*)); do \
	  if [ "$$(cut -d' ' -f2 $(CI_LOGS)/$$need.result 2>/dev/null)" != passed ]; then \
	    echo "ci: $$(date +%T) $* not run: $$need did not pass"; \
	    echo "$(call ci_lane,$*) skipped - - -" > $(CI_LOGS)/$*.result; \
	    exit 0; \
	  fi; \
	done; \
	export MAKEFLAGS="$$(echo "$$MAKEFLAGS" | sed -E 's/ -j[0-9]* --jobserver-auth=[^ ]*//')"; \
	start=$$(date +%s); \
	echo "ci: $$(date -d @$$start +%T) $* starts on lane $(call ci_lane,$*) ($(CI_THREADS_$(call ci_lane,$*)) threads), log $$log"; \
	if $(if $(CI_PLAN)$(FLOW_DRY_RUN),echo '$(MAKE) -j1 $* $(call ci_settings,$*)' > $$log && sleep $(or $(CI_PLAN),0), \
	  $(MAKE) --no-print-directory -j1 $* $(call ci_settings,$*) > $$log 2>&1); then result=passed; else result=FAILED; fi; \
	end=$$(date +%s); \
	echo "$(call ci_lane,$*) $$result $$((end - start)) $$(date -d @$$start +%T) $$(date -d @$$end +%T)" \
	  > $(CI_LOGS)/$*.result; \
	echo "ci: $$(date -d @$$end +%T) $* $$result in $$((end - start)) s"

# Every step whose inputs passed runs, so that one failure does not hide the
# others. The end of each failed step's log follows, then the table.
CI_TAIL ?= 80
.PHONY: ci ci-plan
ci:
	$(foreach step,$(CI_STEPS),$(if $(call ci_lane,$(step)),,$(error ci: $(step) is in none of the lanes $(CI_LANES))))
	@rm -rf $(CI_LOGS)
	@threads=$$(( $(foreach lane,$(CI_LANES),$(if $(call ci_lane_steps,$(lane)),$(CI_THREADS_$(lane)) +)) 0 )); \
	$(foreach lane,$(CI_LANES),$(if $(call ci_lane_steps,$(lane)), \
	  echo "ci: lane $(lane) on $(CI_THREADS_$(lane)) threads: $(call ci_lane_steps,$(lane))";)) \
	echo "ci: the lanes take $$threads of $(CI_CORES) cores"; \
	if [ $$threads -gt $(CI_CORES) ]; then echo "ci: FAILED, too many threads"; exit 1; fi
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_LANES)) ci-steps || true; \
	wall=$$(( $$(date +%s) - start )); \
	for step in $(CI_STEPS); do \
	  case "$$(cut -d' ' -f2 $(CI_LOGS)/$$step.result 2>/dev/null)" in passed|skipped) continue;; esac; \
	  echo "ci: $$step failed; the last $(CI_TAIL) lines of $(CI_LOGS)/$$step.log:"; \
	  tail -n $(CI_TAIL) $(CI_LOGS)/$$step.log 2>&1 | sed 's/^/  | /'; \
	done; \
	passed=0; failed=0; skipped=0; \
	printf '%-20s %-7s %-8s %9s %9s %8s\n' step lane result start end seconds; \
	for step in $(CI_STEPS); do \
	  lane=- result=FAILED seconds=- started=- ended=-; \
	  [ ! -f $(CI_LOGS)/$$step.result ] || read -r lane result seconds started ended < $(CI_LOGS)/$$step.result; \
	  case $$result in \
	    passed) passed=$$((passed + 1));; \
	    skipped) skipped=$$((skipped + 1));; \
	    *) failed=$$((failed + 1));; \
	  esac; \
	  printf '%-20s %-7s %-8s %9s %9s %8s\n' $$step $$lane $$result $$started $$ended $$seconds; \
	done; \
	echo "ci: the lanes took $$wall s"; \
	echo "ci: $$passed passed, $$failed failed$$([ $$skipped -eq 0 ] || echo ", $$skipped skipped")"; \
	test $$((failed + skipped)) -eq 0

.PHONY: ci-steps
ci-steps: $(addprefix ci-step-,$(CI_STEPS))
	@:

# Order of the steps, each one a pause of a second
ci-plan:
	@$(MAKE) --no-print-directory ci CI_PLAN=1

# Sign-off of the whole design, outside CI
# Both levels of A0 and of the 1.2 GHz grade are synthesized and laid out to
# GDS, the slices with their views. Two lanes then run side by side: A0's
# sign-off runs, slice and then top, and the project's own checks, followed,
# with eco/eco.mk present, by the ECO of both levels, B0's runs and checks
# (without it B0 is left out and said so); and the grade's runs and checks.
# The builds stop the target at their first failure, since nothing after them
# has a layout to judge. The runs and checks all run, so that one failure
# does not hide the others, and the target fails if any did. Every step is a
# make target of its own.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_CHECK_DIR ?= $(SIGNOFF_DIR)/checks
# Scan shift on the routed levels of a stepping: $(call signoff_scan,RESULTS_FUNCTION,STEPPING)
signoff_scan = check-scan,LEVEL=cle_slice,SCAN_DESIGN=$(call $(1),cle_slice)/6_final.odb,SCAN_DIR=$(SIGNOFF_CHECK_DIR)/scan/$(2)/cle_slice \
	check-scan,LEVEL=ongole_cle,SCAN_DESIGN=$(call $(1),ongole_cle)/6_final.odb,SLICE_SCAN_DESIGN=$(call $(1),cle_slice)/6_final.odb,SCAN_DIR=$(SIGNOFF_CHECK_DIR)/scan/$(2)/ongole_cle
SIGNOFF_A0_CHECKS = $(call signoff_scan,FLOW_RESULTS,A0) check-flat-timing
SIGNOFF_A0_CASES = check-reset case-reset prove-fill-pair case-fill-pair case-fill-pair-level2 case-mutants,-j3,SIGNOFF_CORES=4 \
	check-targets,LEVEL=cle_slice check-targets,LEVEL=ongole_cle
SIGNOFF_B0_FLAT_SETTINGS = FLAT_SLICE_RESULTS=$(call HANDOFF_B0_RESULTS,cle_slice) \
	FLAT_TOP_RESULTS=$(call HANDOFF_B0_RESULTS,ongole_cle) FLAT_SDC=$(call HANDOFF_B0_SDC,ongole_cle) \
	FLAT_DIR=$(SIGNOFF_CHECK_DIR)/flat_timing_b0
SIGNOFF_B0_FLAT = check-flat-timing,$(subst $(space),$(comma),$(strip $(SIGNOFF_B0_FLAT_SETTINGS)))
signoff_b0_targets = check-targets,LEVEL=$(1),TARGETS_DESIGN=$(call HANDOFF_B0_RESULTS,$(1))/6_final.odb,TARGETS_LOG=$(SIGNOFF_CHECK_DIR)/targets_b0/$(1).log
SIGNOFF_B0_CHECKS = $(if $(ECO_MK),$(SIGNOFF_B0_FLAT) $(call signoff_scan,HANDOFF_B0_RESULTS,B0) \
	$(call signoff_b0_targets,cle_slice) $(call signoff_b0_targets,ongole_cle))

# The 1.2 GHz grade: flat timing at 0.833 ns, scan shift and the targets of
# its routed levels
SIGNOFF_GRADE_FLAT_SETTINGS = FLAT_SLICE_RESULTS=$(call GRADE_FINAL_RESULTS,cle_slice) \
	FLAT_TOP_RESULTS=$(call GRADE_FINAL_RESULTS,ongole_cle) FLAT_SDC=$(GRADE_TOP_SDC) \
	FLAT_DIR=$(SIGNOFF_CHECK_DIR)/flat_timing_1200
signoff_grade_targets = check-targets,LEVEL=$(1),TARGETS_DESIGN=$(call GRADE_FINAL_RESULTS,$(1))/6_final.odb,TARGETS_LOG=$(SIGNOFF_CHECK_DIR)/targets_1200/$(1).log
# SIGNOFF_GRADE_TOP= (empty) leaves the grade's top out of the build, the runs
# and the checks, and make signoff says so; its slice stays in
SIGNOFF_GRADE_TOP ?= 1
SIGNOFF_GRADE_FLAT = check-flat-timing$(comma)$(subst $(space),$(comma),$(strip $(SIGNOFF_GRADE_FLAT_SETTINGS)))
SIGNOFF_GRADE_SCAN = $(call signoff_scan,GRADE_FINAL_RESULTS,1200)
SIGNOFF_GRADE_CHECKS = $(if $(SIGNOFF_GRADE_TOP),$(SIGNOFF_GRADE_FLAT) $(SIGNOFF_GRADE_SCAN),$(firstword $(SIGNOFF_GRADE_SCAN))) \
	$(call signoff_grade_targets,cle_slice) $(if $(SIGNOFF_GRADE_TOP),$(call signoff_grade_targets,ongole_cle))

# The steps run in two lanes side by side, each with its own sign-off
# threads, once all three builds stand. The tops of A0 and B0 take most time
# (1.0.1's runs took 1.5 and 1.9 hours), so they share a lane with their flat
# timing and scan checks, and the other lane takes the three slices, the
# grade's top and the rest of the checks. Each lane runs every step, so that
# one failure does not hide the others, and writes its tally to
# SIGNOFF_DIR/lanes; the target fails if any step did.
SIGNOFF_STEPS_tops = $(SIGNOFF_A0_CHECKS) signoff-run-ongole_cle $(if $(ECO_MK),signoff-run-ongole_cle_b0) \
	$(SIGNOFF_B0_CHECKS)
SIGNOFF_STEPS_others = signoff-run-cle_slice $(if $(ECO_MK),signoff-run-cle_slice_b0) signoff-run-cle_slice_1200 \
	$(if $(SIGNOFF_GRADE_TOP),signoff-run-ongole_cle_1200) $(SIGNOFF_A0_CASES) $(SIGNOFF_GRADE_CHECKS)
SIGNOFF_CORES_tops ?= 7
SIGNOFF_CORES_others ?= 8
SIGNOFF_LANES = tops others

# A top's levels check reads its slice's finished run, so a top's run waits
# for that run in the other lane, STEP:PRIOR. A pair whose prior step is in
# no lane is dropped, and a wait longer than SIGNOFF_WAIT_S fails the step.
SIGNOFF_AFTER = signoff-run-ongole_cle:signoff-run-cle_slice signoff-run-ongole_cle_b0:signoff-run-cle_slice_b0 \
	signoff-run-ongole_cle_1200:signoff-run-cle_slice_1200
SIGNOFF_ALL_STEPS = $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_STEPS_$(lane)))
SIGNOFF_WAITS = $(foreach pair,$(SIGNOFF_AFTER),$(if $(filter $(word 2,$(subst :, ,$(pair))),$(SIGNOFF_ALL_STEPS)),$(pair)))
SIGNOFF_WAIT_S ?= 14400

.PHONY: signoff signoff-build signoff-lanes
signoff: signoff-build
	@$(if $(ECO_MK),echo "signoff: B0 from $(ECO_MK)",echo "signoff: no eco/eco.mk, B0 left out")
	@$(if $(SIGNOFF_GRADE_TOP),:,echo "signoff: SIGNOFF_GRADE_TOP is empty, the grade's top left out")
	@rm -rf $(SIGNOFF_DIR)/lanes; mkdir -p $(SIGNOFF_DIR)/lanes; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(SIGNOFF_LANES)) signoff-lanes || true; \
	passed=0; failed=0; failures=""; \
	for lane in $(SIGNOFF_LANES); do \
	  if [ ! -f $(SIGNOFF_DIR)/lanes/$$lane.result ]; then \
	    echo "signoff: lane $$lane left no tally"; failed=$$((failed + 1)); failures="$$failures lane-$$lane"; continue; \
	  fi; \
	  read -r lane_passed lane_failed lane_failures < $(SIGNOFF_DIR)/lanes/$$lane.result; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); failures="$$failures $$lane_failures"; \
	done; \
	echo "signoff: the lanes took $$(( $$(date +%s) - start )) s"; \
	echo "signoff: $$passed passed, $$failed failed:$$failures"; \
	test $$failed -eq 0

signoff-lanes: $(addprefix signoff-lane-,$(SIGNOFF_LANES))
	@:

# One lane's steps, one after another. The step's own make gets none of the
# lanes' job slots, so that it keeps to its lane's threads.
signoff-lane-%:
	@export MAKEFLAGS="$$(echo "$$MAKEFLAGS" | sed -E 's/ -j[0-9]* --jobserver-auth=[^ ]*//')"; \
	passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS_$*); do \
	  waited=ok; \
	  for pair in $(SIGNOFF_WAITS); do \
	    [ "$${pair%%:*}" = "$$step" ] || continue; \
	    echo "signoff: $(*): $$step waits for $${pair#*:}"; \
	    waited=$$(date +%s); \
	    while [ ! -f $(SIGNOFF_DIR)/lanes/$${pair#*:}.done ]; do \
	      if [ $$(( $$(date +%s) - waited )) -gt $(SIGNOFF_WAIT_S) ]; then waited=timeout; break; fi; \
	      sleep 30; \
	    done; \
	    [ "$$waited" = timeout ] || waited=ok; \
	  done; \
	  echo "signoff: $(*): $${step//,/ }"; \
	  start=$$(date +%s); \
	  if [ "$$waited" = timeout ]; then \
	    echo "signoff: $(*): $$step FAILED, its prior run did not end within $(SIGNOFF_WAIT_S) s"; \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  elif $(MAKE) --no-print-directory $${step//,/ } CHECK_DIR=$(SIGNOFF_CHECK_DIR) SIGNOFF_CORES=$(SIGNOFF_CORES_$*) \
	    > $(SIGNOFF_DIR)/lanes/$*.$$((passed + failed + 1)).log 2>&1; then \
	    echo "signoff: $(*): $${step//,/ } passed in $$(( $$(date +%s) - start )) s"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "signoff: $(*): $${step//,/ } FAILED after $$(( $$(date +%s) - start )) s"; \
	    tail -n 40 $(SIGNOFF_DIR)/lanes/$*.$$((passed + failed + 1)).log | sed 's/^/  | /'; \
	    failed=$$((failed + 1)); failures="$$failures $${step%%,*}"; \
	  fi; \
	  touch $(SIGNOFF_DIR)/lanes/$${step%%,*}.done; \
	done; \
	echo "$$passed $$failed$$failures" > $(SIGNOFF_DIR)/lanes/$*.result

# Build A0, B0 and the grade from their RTL to GDS, in order, one make
# target a line, and the cell models that both lanes' scan checks read
signoff-build:
	$(MAKE) --no-print-directory synth-slice
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory gds-slice
	$(MAKE) --no-print-directory abstract-slice
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory grade-synth-slice
	$(MAKE) --no-print-directory grade-synth-top
	$(MAKE) --no-print-directory grade-gds-slice
	$(MAKE) --no-print-directory grade-eco-slice
	$(if $(SIGNOFF_GRADE_TOP),$(MAKE) --no-print-directory grade-gds-top)
	$(if $(ECO_MK),$(MAKE) --no-print-directory b0-slice)
	$(if $(ECO_MK),$(MAKE) --no-print-directory b0-top)
	$(MAKE) --no-print-directory CHECK_DIR=$(SIGNOFF_CHECK_DIR) $(SIGNOFF_CHECK_DIR)/models/asap7_cells.v

# One whole sign-off run of a configuration, signoff/NAME.toml. Give
# SIGNOFF_RUN_ARGS=--record to write the runs' figures to runs/signoff.csv.
SIGNOFF_RUN_ARGS ?=
signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$* $(SIGNOFF_RUN_ARGS)
