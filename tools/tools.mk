# Tool commands

SYNTH          ?= gatesyn
SYNTH_THREADS  ?= 4
SYNTH_EFFORT   ?= medium
SYNTH_VT       ?= RVT LVT
SYNTH_FIGURES  ?= derate 0.05 latency 0
SYNTH_SDC_DIR  ?= /opt/signoff

# Layout runs the stock flow on this binary
OPENROAD_EXE   ?= /usr/local/bin/laypnr

# Options of this binary's repair for the B0 ECO (eco/b0_eco.tcl): pad only
# the hold ends under the margin and only up to it, and move no cell nor
# rebuild logic, so that only added and resized cells differ from A0
export B0_HOLD_ARGS ?= -hold_missed_only -hold_beyond 0
export B0_REPAIR_ARGS ?= -skip_cell_moves -skip_placing_again -skip_remap

# The top's routed repair, a step of this binary's own, and its tree
# builder's own skew bound of 30 ps
TOP_LAYOUT_SETTINGS ?= POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/route_repair.tcl) TOP_CTS_ARGS="-max_skew 30"
# The 1.2 GHz grade's top has a routed repair of its own, which closes every
# end within reach and then brings the SLVT share back under its limit
GRADE_ROUTE_HOOK ?= $(abspath tools/hooks/grade_route_repair.tcl)

ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
FAKERAM_LIB    := $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
FAKERAM_LEF    := $(ASAP7_DIR)/lef/fakeram_256x128.lef

# Synthesis of one level runs again only when the content of its inputs or
# its settings change, never for a newer date, as flow/flow.mk's stages do.
# The stamp (build/synth/LEVEL/stamp) holds the sha256 of the settings and of
# each input's sha256, which stand in build/synth/LEVEL/inputs.sha256 so that
# a rebuild can say what changed. It is written only after a synthesis that
# ended in its summary line; a missing netlist rebuilds. The rule runs every
# time (FORCE) and decides by itself. The settings hold all that the tool is
# given but the thread count, and the tool's version; the kit's Liberty and
# LEF are read from FLOW_HOME, whose path counts.
# $(call synthesize,TOP,SDC,RTL,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
synth_settings = $(SYNTH) top=$(1) sdc=$(2) blackbox=$(4) macro_libs=$(5) macro_lefs=$(6) \
	vt=$(SYNTH_VT) figures=$(SYNTH_FIGURES) effort=$(SYNTH_EFFORT) sdc_dir=$(SYNTH_SDC_DIR) flow_home=$(FLOW_HOME)
synth_inputs = tools/synth.tcl $(2) $(3) $(5) $(6) $(wildcard $(SYNTH_SDC_DIR)/sdc.tcl)

define synthesize
	@mkdir -p $(@D)
	@for input in $(call synth_inputs,$(1),$(2),$(3),$(4),$(5),$(6)); do \
	  test -f $$input || { echo "synthesis of $(1) misses its input $$input"; exit 1; }; \
	done
	@listing=$$( echo "settings $(strip $(call synth_settings,$(1),$(2),$(3),$(4),$(5),$(6))) $$($(SYNTH) --version 2>&1 | head -1)"; \
	  sha256sum $(call synth_inputs,$(1),$(2),$(3),$(4),$(5),$(6)) ); \
	sum=$$(echo "$$listing" | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ -f $(@D)/stamp ] && [ "$$(cat $(@D)/stamp)" = "$$sum" ]; then \
	  echo "synthesis of $(1) is up to date"; \
	else \
	  if [ ! -f $@ ]; then \
	    echo "synthesis of $(1) -> $(@D): no netlist yet"; \
	  elif [ -f $(@D)/inputs.sha256 ]; then \
	    echo "synthesis of $(1) -> $(@D): changed since the last one:"; \
	    diff $(@D)/inputs.sha256 <(echo "$$listing") | sed -n 's/^> /  /p' || true; \
	  else \
	    echo "synthesis of $(1) -> $(@D): no stamp"; \
	  fi; \
	  rm -f $(@D)/stamp $(@D)/inputs.sha256; \
	  SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SDC_MODE=func SYNTH_SDC=$(2) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  SYNTH_RTL="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log; \
	  grep -q '^synth: cells' $(@D)/synth.log || { echo "synthesis of $(1) ended without its summary"; exit 1; }; \
	  echo "$$listing" > $(@D)/inputs.sha256; \
	  echo $$sum > $(@D)/stamp; \
	fi
endef

.PHONY: FORCE
FORCE:

build/synth/cle_slice/synth.v: tools/synth.tcl constraints/cle_slice.sdc designs/cle_slice.json $(SLICE_RTL) FORCE
	$(call synthesize,cle_slice,constraints/cle_slice.sdc,$(SLICE_RTL),,$(FAKERAM_LIB),$(FAKERAM_LEF))

# The top aims at 88% of the period: its adders and blend logic then leave
# room for the wires across the long die that placement adds
build/synth/ongole_cle/synth.v: SYNTH_FIGURES += aim 0.88
build/synth/ongole_cle/synth.v: tools/synth.tcl constraints/ongole_cle.sdc design.json $(TOP_RTL) FORCE
	$(call synthesize,ongole_cle,constraints/ongole_cle.sdc,$(TOP_RTL),cle_slice,,)

# The 1.2 GHz grade: the same RTL against the grade's constraints
build/synth/cle_slice_1200/synth.v: tools/synth.tcl grade/cle_slice_1200.sdc designs/cle_slice.json $(SLICE_RTL) FORCE
	$(call synthesize,cle_slice,grade/cle_slice_1200.sdc,$(SLICE_RTL),,$(FAKERAM_LIB),$(FAKERAM_LEF))

build/synth/ongole_cle_1200/synth.v: SYNTH_FIGURES += aim 0.88
build/synth/ongole_cle_1200/synth.v: tools/synth.tcl grade/ongole_cle_1200.sdc design.json $(TOP_RTL) FORCE
	$(call synthesize,ongole_cle,grade/ongole_cle_1200.sdc,$(TOP_RTL),cle_slice,,)

# Simulation, in four states
SIM            ?= poppy
SIM_THREADS    ?= 4
SIM_OPTIONS    ?= --seed 1 --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_NETLIST    ?= -nospecify
ASAP7_MODELS   := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
sim_define      = +define+$(1)
sim_include     = +incdir+$(1)

# Testbench run, passed on its own closing line: $(call simulate,TOP,FILE_LIST,LOG,OPTIONS,PASS_LINE)
define simulate
	$(SIM) sim -f $(2) --top $(1) $(SIM_OPTIONS) --cache $(dir $(3))cache $(4) 2>&1 | tee $(3)
	@grep -q '^$(5)' $(3)
endef

# Equivalence of a placed netlist with the RTL
EQUIV          ?= eqcheck
EQUIV_REF      ?= gatesyn ref
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1500
EQUIV_LIBS     := $(foreach vt,RVT LVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) $(FAKERAM_LIB)
EQUIV_FINDINGS := x|undriven|full_case|parallel_case
EQUIV_FAIL_PATTERN := Verdict: NOT-EQUIVALENT

# Messages of the layout tool's parasitics reader: a SPEF that does not
# describe the netlist, and loads left without resistors (a note only)
export FLAT_SPEF_FAULTS := STA-1647 {names a pin that the netlist lacks} \
	STA-1654 {names a node that the netlist lacks} STA-3280 {holds a net twice, whose entries are summed}
export FLAT_SPEF_NOTES := STA-3192
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# Proof of one level: $(call equivalence,TOP,RTL,DIR,CLOCKS,CONTROL_RULE). DIR/in/netlist.v
# holds the netlist with its scan outputs taken off. The tool refuses a path through a
# symbolic link, so it runs in the real folder.
define equivalence
	@echo "equivalence of $(1): reference from the RTL"
	cd $$(realpath $(3)) && $(EQUIV_REF) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings in/findings.txt -o in/ref.v $(abspath $(2)) > ref.log 2>&1 || { cat ref.log; exit 1; }
	@if grep -E '^($(EQUIV_FINDINGS)) ' $(3)/in/findings.txt; then \
	  echo "equivalence of $(1): the reference holds unknown values, which the job does not allow for"; exit 1; fi
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quoted_list,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(call quoted_list,$(4))|" -e "s|@CONTROL_RULE@|$(5)|" \
		-e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml.in > $(3)/job.yaml
	@echo "equivalence of $(1): proof, at most $(EQUIV_WALL_S) s"
	cd $$(realpath $(3)) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	@grep -h 'Verdict' $(3)/run.log | tail -1
endef
