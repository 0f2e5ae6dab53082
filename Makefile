# txbf build: synthesis, layout and the project's own checks

TOP := txbf
LANES ?= 4
FLOW_BUILD := build/flow

include tools/tools.mk

RTL_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES ?= $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
TOP_PARAMETERS ?= LANES=$(LANES)
VARIANT ?= base

SYNTH_DIR := $(FLOW_BUILD)/synth_$(VARIANT)
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(VARIANT)

.PHONY: synth floorplan place

synth: $(NETLIST)

$(NETLIST): $(RTL_SOURCES) constraints/txbf_func.sdc tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR),$(RTL_SOURCES),$(TOP_PARAMETERS))

floorplan: $(NETLIST)
	$(call layout,$(NETLIST),$(VARIANT),floorplan)

place: $(NETLIST)
	$(call layout,$(NETLIST),$(VARIANT),place)
