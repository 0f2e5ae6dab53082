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
VFLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

COMPUTE_RTL := $(RTL)/txbf_tables_pkg.sv $(RTL)/txbf_lane.sv $(RTL)/txbf_coef.sv $(RTL)/txbf_tri.sv \
               $(RTL)/txbf_opnd.sv $(RTL)/txbf_seq.sv $(RTL)/txbf_out.sv

CORE_BUILD := $(BUILD)/core$(LANES)

.PHONY: all lint lane coef core workload clean

all: lint lane coef core workload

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

$(BUILD)/core_vectors/cases.txt: $(HERE)/core_vectors.py $(ROOT)/model/arith.py $(ROOT)/model/txbf_model.py
	python3 $(HERE)/core_vectors.py $(BUILD)/core_vectors --seed $(SEED) --groups $(GROUPS)

$(BUILD)/core_workload/cases.txt: $(HERE)/core_vectors.py $(ROOT)/model/arith.py $(ROOT)/model/txbf_model.py
	python3 $(HERE)/core_vectors.py $(BUILD)/core_workload --seed $(SEED) --workload

$(CORE_BUILD)/obj_dir/tb_core: $(COMPUTE_RTL) $(HERE)/compute_core.sv $(HERE)/tb_core.sv
	mkdir -p $(CORE_BUILD)
	cd $(CORE_BUILD) && $(VERILATOR) $(VFLAGS) -GLANES=$(LANES) --top-module tb_core $(COMPUTE_RTL) \
	  $(HERE)/compute_core.sv $(HERE)/tb_core.sv -o tb_core > build.log

# every K, back-pressure, an abort in every case, and a core reset in every case
core: $(CORE_BUILD)/obj_dir/tb_core $(BUILD)/core_vectors/cases.txt
	$(CORE_BUILD)/obj_dir/tb_core +dir=$(BUILD)/core_vectors +cases=18
	$(CORE_BUILD)/obj_dir/tb_core +dir=$(BUILD)/core_vectors +cases=18 +ready=30 +seed=$(SEED)
	$(CORE_BUILD)/obj_dir/tb_core +dir=$(BUILD)/core_vectors +cases=18 +ready=70 +abort=0 +seed=$(SEED)
	$(CORE_BUILD)/obj_dir/tb_core +dir=$(BUILD)/core_vectors +cases=18 +ready=80 +reset=50 +seed=$(SEED)

# two 8x4 stations over 128 groups with pc_tready high
workload: $(CORE_BUILD)/obj_dir/tb_core $(BUILD)/core_workload/cases.txt
	$(CORE_BUILD)/obj_dir/tb_core +dir=$(BUILD)/core_workload +cases=1

clean:
	rm -rf $(BUILD)
