# Tool commands

SYNTH          ?= gatesyn
SYNTH_THREADS  ?= 4
SYNTH_EFFORT   ?= medium
SYNTH_VT       ?= RVT LVT
SYNTH_FIGURES  ?= derate 0.05 latency 0
SYNTH_SDC_DIR  ?= /opt/signoff

# Layout runs the stock flow on this binary
OPENROAD_EXE   ?= /usr/local/bin/laypnr

ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
FAKERAM_LIB    := $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
FAKERAM_LEF    := $(ASAP7_DIR)/lef/fakeram_256x128.lef

# Synthesis of one level: $(call synthesize,TOP,SDC,RTL,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis of $(1) -> $(@D)"
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SDC_MODE=func SYNTH_SDC=$(2) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_RTL="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	@grep -q '^synth: cells' $(@D)/synth.log
endef

build/synth/cle_slice/synth.v: tools/synth.tcl constraints/cle_slice.sdc designs/cle_slice.json $(SLICE_RTL)
	$(call synthesize,cle_slice,constraints/cle_slice.sdc,$(SLICE_RTL),,$(FAKERAM_LIB),$(FAKERAM_LEF))

# The top aims at 88% of the period: its adders and blend logic then leave
# room for the wires across the long die that placement adds
build/synth/ongole_cle/synth.v: SYNTH_FIGURES += aim 0.88
build/synth/ongole_cle/synth.v: tools/synth.tcl constraints/ongole_cle.sdc design.json $(TOP_RTL)
	$(call synthesize,ongole_cle,constraints/ongole_cle.sdc,$(TOP_RTL),cle_slice,,)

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
