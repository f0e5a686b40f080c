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

build/synth/ongole_cle/synth.v: tools/synth.tcl constraints/ongole_cle.sdc design.json $(TOP_RTL)
	$(call synthesize,ongole_cle,constraints/ongole_cle.sdc,$(TOP_RTL),cle_slice,,)
