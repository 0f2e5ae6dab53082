# Unit benches of the compute core: make -C tests/unit/compute [lint lane coef core]

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/compute
RTL := $(ROOT)/rtl
HERE := $(abspath .)
SEED ?= 1
COUNT ?= 4000
LANES ?= 4
GROUPS ?= 6
THREADS ?= 4

VERILATOR ?= verilator
VFLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

COMPUTE_RTL := $(RTL)/txbf_tables_pkg.sv $(RTL)/txbf_lane.sv $(RTL)/txbf_coef.sv $(RTL)/txbf_tri.sv \
               $(RTL)/txbf_opnd.sv $(RTL)/txbf_seq.sv $(RTL)/txbf_out.sv

.PHONY: all lint lane coef core clean

all: lint lane coef core

lint:
	$(VERILATOR) --lint-only -Wall $(RTL)/txbf_lane.sv
	$(VERILATOR) --lint-only -Wall $(RTL)/txbf_tables_pkg.sv $(RTL)/txbf_coef.sv
	$(VERILATOR) --lint-only -Wall -GLANES=$(LANES) --top-module compute_core $(COMPUTE_RTL) $(HERE)/compute_core.sv

$(BUILD)/vectors/lane_ops.txt: $(HERE)/unit_vectors.py $(ROOT)/model/arith.py
	python3 $(HERE)/unit_vectors.py $(BUILD)/vectors --seed $(SEED) --count $(COUNT)

lane: $(BUILD)/vectors/lane_ops.txt
	mkdir -p $(BUILD)/lane
	cd $(BUILD)/lane && $(VERILATOR) $(VFLAGS) --top-module tb_lane $(RTL)/txbf_lane.sv $(HERE)/tb_lane.sv -o tb_lane > build.log
	cd $(BUILD)/lane && ./obj_dir/tb_lane +vectors=$(BUILD)/vectors/lane_ops.txt

coef: $(BUILD)/vectors/lane_ops.txt
	mkdir -p $(BUILD)/coef
	cd $(BUILD)/coef && $(VERILATOR) $(VFLAGS) --top-module tb_coef $(RTL)/txbf_tables_pkg.sv $(RTL)/txbf_coef.sv $(HERE)/tb_coef.sv -o tb_coef > build.log
	cd $(BUILD)/coef && ./obj_dir/tb_coef +vectors=$(BUILD)/vectors

clean:
	rm -rf $(BUILD)
