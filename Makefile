# txbf build: synthesis, layout and the project's own checks

TOP := txbf
LANES ?= 3
FLOW_BUILD := build/flow

include tools/tools.mk

RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARAMETERS ?= LANES=$(LANES)
VARIANT ?= base

SYNTH_DIR := $(FLOW_BUILD)/synth_$(VARIANT)
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(VARIANT)

.PHONY: synth floorplan place

synth: $(NETLIST)

# Synthesis reads a copy of the RTL, which the equivalence check then proves against, so that
# edits made after synthesis cannot fail or pass the check by accident.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES)))

$(NETLIST): $(RTL_SOURCES) constraints/txbf_func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_SOURCES) $(SYNTH_DIR)/rtl/
	git rev-parse HEAD > $(SYNTH_DIR)/rtl/commit.txt
	git status --short -- $(RTL_SOURCES) >> $(SYNTH_DIR)/rtl/commit.txt
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL),$(TOP_PARAMETERS))

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

# Every layout script but the ECO, the reports and the views' writers feeds the floorplan
LAYOUT_SCRIPTS = $(filter-out flow/eco.tcl flow/eco_idle.tcl flow/eco_metal.tcl flow/report_timing.tcl flow/write_%.tcl,$(wildcard flow/*.tcl))

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(LAYOUT_SCRIPTS) flow/config.mk constraints/txbf_func.sdc constraints/txbf_flow.sdc
	$(call layout,$(NETLIST),$(VARIANT),floorplan)

# The flow copies the netlist again on every call; -o keeps it from redoing the floorplan.
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/pre_place.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/slices.tcl flow/bank_registers.tcl flow/scan_stitch.tcl $(wildcard flow/slice_sites.tcl)
	rm -f $(RESULTS)/3_*
	$(call layout,$(NETLIST),$(VARIANT),-o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc place)

# Clock trees, routing and the final database with its GDS. Each call names the synthesized
# netlist and SDC as old, so that the flow starts from the stage before.
KEEP_SYNTH = -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc
.PHONY: cts route final

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/post_cts.tcl
	rm -f $(RESULTS)/4_*
	$(call layout,$(NETLIST),$(VARIANT),$(KEEP_SYNTH) cts)

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_*
	$(call layout,$(NETLIST),$(VARIANT),$(KEEP_SYNTH) route)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final_rc.tcl
	rm -f $(RESULTS)/6_*
	$(call layout,$(NETLIST),$(VARIANT),$(KEEP_SYNTH) finish)

# Timing ECO on the routed database at SS, TT and FF, then the final report and GDS of its result.
# Sign-off, the routed checks and the views read the ECO's results.
ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)
KEEP_SYNTH_ECO = -o $(abspath $(ECO_RESULTS))/1_2_yosys.v -o $(abspath $(ECO_RESULTS))/1_2_yosys.sdc
.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb flow/eco.tcl $(ECO_HOOK)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(call eco,$(VARIANT),$@,$(ECO_RESULTS)/6_1_fill.sdc)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/final_rc.tcl
	$(call layout,$(NETLIST),$(ECO_VARIANT),$(KEEP_SYNTH_ECO) do-6_report do-gds)

# Release 1.2 (see its block below), named here since the views and sign-off rules read its results
RECOVERY := 1.2
RECOVERY_CONFIG := flow/$(RECOVERY)/config.mk
RECOVERY_VARIANT := release_$(RECOVERY)
RECOVERY_COPY := build/eco/$(RECOVERY)
RECOVERY_PATCHES ?= eco/txbf_$(RELEASE_ECO)_rtl.patch eco/txbf_$(RELEASE_ECO)_bench.patch eco/txbf_$(RECOVERY)_rtl.patch
RECOVERY_COPY_RTL = $(addprefix $(RECOVERY_COPY)/,$(RTL_SOURCES))
RECOVERY_SYNTH_DIR := $(FLOW_BUILD)/synth_eco_$(RECOVERY)
RECOVERY_NETLIST := $(RECOVERY_SYNTH_DIR)/$(TOP).v
RECOVERY_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(RECOVERY_VARIANT)
RECOVERY_ECO_VARIANT := $(RECOVERY_VARIANT)_eco
RECOVERY_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(RECOVERY_ECO_VARIANT)

# Release 1.3, the 1.2 GHz grade (see its block below)
GRADE := 1.3
GRADE_CONFIG := flow/$(GRADE)/config.mk
GRADE_SDC := constraints/txbf_func_$(GRADE).sdc
GRADE_VARIANT := release_$(GRADE)
GRADE_COPY := build/eco/$(GRADE)
GRADE_PATCHES ?= $(RECOVERY_PATCHES)
GRADE_COPY_RTL = $(addprefix $(GRADE_COPY)/,$(RTL_SOURCES))
GRADE_SYNTH_DIR := $(FLOW_BUILD)/synth_eco_$(GRADE)
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(GRADE_VARIANT)
GRADE_ECO_VARIANT := $(GRADE_VARIANT)_eco
GRADE_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(GRADE_ECO_VARIANT)

# Release 1.4, the 1.2 GHz grade with spare cells and a metal-programmable revision (see its block below)
SPARE := 1.4
SPARE_CONFIG := flow/$(SPARE)/config.mk
SPARE_SDC := $(GRADE_SDC)
SPARE_VARIANT := release_$(SPARE)
SPARE_COPY := build/eco/$(SPARE)
SPARE_PATCHES ?= $(GRADE_PATCHES) eco/txbf_$(SPARE)_rtl.patch
SPARE_RTL_SOURCES = $(patsubst rtl/txbf_clock_gate.sv,rtl/txbf_clock_gate.sv rtl/txbf_revision.sv,$(RTL_SOURCES))
SPARE_COPY_RTL = $(addprefix $(SPARE_COPY)/,$(SPARE_RTL_SOURCES))
SPARE_SYNTH_DIR := $(FLOW_BUILD)/synth_eco_$(SPARE)
SPARE_NETLIST := $(SPARE_SYNTH_DIR)/$(TOP).v
SPARE_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_ECO_VARIANT := $(SPARE_VARIANT)_eco
SPARE_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(SPARE_ECO_VARIANT)
SPARE_SIGNOFF ?= signoff/$(TOP)_$(SPARE).toml
SPARE_TIE_MODELS := $(SPARE_COPY)/tie_cells_slvt.v

# Release 1.4.1, release 1.4 with the ingest's repair, laid out again by the rules and flow of 1.4
# under names of its own (see its block below)
REPAIR := 1.4.1
REPAIR_VARIANT := release_$(REPAIR)
REPAIR_COPY := build/eco/$(REPAIR)
REPAIR_PATCHES = $(SPARE_PATCHES) eco/txbf_$(REPAIR)_rtl.patch eco/txbf_$(REPAIR)_bench.patch
REPAIR_SYNTH_DIR := $(FLOW_BUILD)/synth_eco_$(REPAIR)
REPAIR_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(REPAIR_VARIANT)
REPAIR_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(REPAIR_VARIANT)_eco
SIGNOFF_OUT_REPAIR ?= build/signoff/$(TOP)_$(REPAIR)
REPAIR_VARS = SPARE_COPY=$(REPAIR_COPY) SPARE_PATCHES="$(REPAIR_PATCHES)" \
  SPARE_VARIANT=$(REPAIR_VARIANT) SPARE_SYNTH_DIR=$(REPAIR_SYNTH_DIR) SIGNOFF_OUT_SPARE=$(SIGNOFF_OUT_REPAIR) \
  SPARE_SIGNOFF=signoff/$(TOP)_$(REPAIR).toml

# Release 1.1: pc_tlast and pc_tuser are gated with pc_tvalid, as an ECO on the routed database of
# 1.0.1, which the rules above still rebuild unchanged. The RTL and bench changes are patches in eco/
# that apply to a copy; the copy's synthesis is what sign-off compares the ECO's netlist with. The
# ECO reads sign-off's parasitics of the start database from a run of that check alone.
RELEASE_ECO := 1.1
ECO_COPY := build/eco/$(RELEASE_ECO)
ECO_PATCHES ?= eco/txbf_$(RELEASE_ECO)_rtl.patch eco/txbf_$(RELEASE_ECO)_bench.patch
ECO_COPY_RTL = $(addprefix $(ECO_COPY)/,$(RTL_SOURCES))
ECO_SYNTH_DIR := $(FLOW_BUILD)/synth_eco_$(RELEASE_ECO)
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
IDLE_VARIANT := $(VARIANT)_$(RELEASE_ECO)
IDLE_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(IDLE_VARIANT)
KEEP_SYNTH_IDLE = -o $(abspath $(IDLE_RESULTS))/1_2_yosys.v -o $(abspath $(IDLE_RESULTS))/1_2_yosys.sdc
START_PARASITICS := build/signoff/$(TOP)_start
# The gate in front of each gated port buffer; it is set here, since the settings of 1.0.1 are frozen
ECO_GATE_CELL := AND2x2_ASAP7_75t_L
.PHONY: eco-copy eco-synth eco-idle

eco-copy: $(ECO_COPY)/design.json

eco-synth: $(ECO_NETLIST)

eco-idle: $(IDLE_RESULTS)/6_final.gds

$(ECO_COPY)/design.json: design.json $(RTL_SOURCES) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_copy.py
	python3 scripts/eco_copy.py --out $(ECO_COPY) $(addprefix --patch ,$(ECO_PATCHES))

$(ECO_NETLIST): $(ECO_COPY)/design.json constraints/txbf_func.sdc tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)/rtl && mkdir -p $(ECO_SYNTH_DIR)/rtl && cp $(ECO_COPY_RTL) $(ECO_SYNTH_DIR)/rtl/
	$(call synthesize,$(ECO_SYNTH_DIR),$(addprefix $(ECO_SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES))),$(TOP_PARAMETERS))

$(START_PARASITICS)/parasitics/SS.spef: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/$(TOP).toml --only parasitics --out $(START_PARASITICS) -j $(SIGNOFF_JOBS)
	ls $(START_PARASITICS)/parasitics/SS.spef $(START_PARASITICS)/parasitics/TT.spef $(START_PARASITICS)/parasitics/FF.spef

$(IDLE_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(START_PARASITICS)/parasitics/SS.spef flow/eco_idle.tcl
	rm -rf $(IDLE_RESULTS) && mkdir -p $(IDLE_RESULTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(IDLE_RESULTS)/
	cp $(ECO_RESULTS)/6_final.odb $(IDLE_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(IDLE_RESULTS)/6_0_start.sdc
	$(call eco,$(IDLE_VARIANT),$@,$(IDLE_RESULTS)/6_1_fill.sdc,flow/eco_idle.tcl,6_0_eco,ECO_SPEF_DIR=$(abspath $(START_PARASITICS))/parasitics ECO_GATE_CELL=$(ECO_GATE_CELL))

$(IDLE_RESULTS)/6_final.gds: $(IDLE_RESULTS)/6_1_fill.odb flow/final_rc.tcl
	$(call layout,$(NETLIST),$(IDLE_VARIANT),$(KEEP_SYNTH_IDLE) do-6_report do-gds)

# Release 1.1 bench patch on the frozen RTL: the bench must fail on its idle monitor and on nothing else.
# Every run must end with a verdict and print a nonzero count of checked idle cycles.
ECO_BENCH_PATCH := eco/txbf_$(RELEASE_ECO)_bench.patch
ECO_BENCH_ONLY := build/eco/$(RELEASE_ECO)-bench-only
ECO_SELFTEST_OUT := build/eco/selftest
ECO_CONFIG ?= signoff/$(TOP)_$(RELEASE_ECO).toml
ECO_IDLE_MESSAGE := while pc_tvalid is low
.PHONY: eco-bench-selftest

eco-bench-selftest:
	python3 scripts/eco_copy.py --out $(ECO_BENCH_ONLY) --patch $(ECO_BENCH_PATCH)
	status=0; signoff run $(ECO_CONFIG) -D copy=$(ECO_BENCH_ONLY) --only design,bench \
	  --out $(ECO_SELFTEST_OUT) -j $(THREADS) || status=$$?; test $$status -eq 1
	python3 -c 'import json, sys; checks = json.load(open("$(ECO_SELFTEST_OUT)/report.json"))["checks"]; \
	  failed = [item["text"] for check in checks.values() for item in check["items"] if item["status"] != "pass"]; \
	  print(*failed, sep="\n"); sys.exit(not failed or any("$(ECO_IDLE_MESSAGE)" not in text for text in failed))'
	for log in $(ECO_SELFTEST_OUT)/bench/run.*.log; do \
	  grep -q -E '^idle monitor: [1-9]' $$log && grep -q -E '^BENCH (PASS|FAIL .*: [0-9]+ errors)$$' $$log \
	    || { echo "$$log: no idle count or no verdict"; exit 1; }; \
	  ! grep -h -E 'BENCH FAIL|%Error' $$log | grep -v -E '$(ECO_IDLE_MESSAGE)$$|: [0-9]+ errors$$' || exit 1; \
	done
	@echo "eco-bench-selftest: the bench fails on the frozen RTL through its idle monitor alone"

# Floorplan and scan targets, checked on the floorplan and on the placed design
CELL_LEFS = $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_LEF)/fakeram_256x128.lef
FLOORPLAN_DEF := $(FLOW_BUILD)/$(TOP)_$(VARIANT)_floorplan.def
PLACED_DEF := $(FLOW_BUILD)/$(TOP)_$(VARIANT)_placed.def
SLICE_SITES ?= $(wildcard flow/slice_sites.tsv)
# Farthest that a port's buffer may stand from its pin (um), after placement and after routing
PORT_BUFFER_REACH ?= 10
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) --config flow/config.mk
PLACED_CHECKS = --utilization 0.45 0.70 --chains 8 --port-buffers $(PORT_BUFFER_REACH) --port-buffers-exempt core_clk,cfg_clk,scan_en $(if $(SLICE_SITES),--sites $(SLICE_SITES))

.PHONY: check-floorplan check-floorplan-selftest

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb
	$(call write_def,$<,$@)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(call write_def,$<,$@)

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(CHECK_FLOORPLAN) $(FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) $(PLACED_CHECKS) $(PLACED_DEF)

# The same targets on the routed design: slice sites, chains through hold buffers, layers.
# ROUTED_RESULTS names the routed database that this and the other routed checks read.
ROUTED_RESULTS ?= $(ECO_RESULTS)
.PHONY: check-routed

check-routed: $(ROUTED_RESULTS)/6_final.gds
	$(CHECK_FLOORPLAN) $(PLACED_CHECKS) $(ROUTED_RESULTS)/6_final.def

check-floorplan-selftest: $(PLACED_DEF)
	python3 scripts/check_floorplan_selftest.py scripts/check_floorplan.py $(PLACED_DEF) \
	  --lef $(CELL_LEFS) --config flow/config.mk $(PLACED_CHECKS)

# Placed timing at the slow corner, worst paths and unit cell counts
PLACED_TIMING := $(FLOW_BUILD)/$(TOP)_$(VARIANT)_placed_timing.txt

.PHONY: place-report

place-report: $(PLACED_DEF)
	$(call report_timing,$(abspath $(RESULTS)/3_place.odb),$(abspath $(PLACED_TIMING)))
	python3 scripts/report_units.py $(NETLIST) --lef $(CELL_LEFS) > $(FLOW_BUILD)/$(TOP)_$(VARIANT)_synth_units.txt
	python3 scripts/report_units.py $(PLACED_DEF) --lef $(CELL_LEFS) | tee $(FLOW_BUILD)/$(TOP)_$(VARIANT)_placed_units.txt

# Timing of the ECO's routed database on extracted parasitics, with the worst path of each class
ROUTED_TIMING ?= $(FLOW_BUILD)/$(TOP)_$(VARIANT)_routed_timing.txt
.PHONY: route-report

route-report: $(ROUTED_RESULTS)/6_final.gds
	TIMING_EXTRACT=1 $(call report_timing,$(abspath $(ROUTED_RESULTS)/6_final.odb),$(abspath $(ROUTED_TIMING)))
	grep -A3 "^class" $(ROUTED_TIMING).log

# Sign-off's early run on the placed design: constraints, exceptions and taps
.PHONY: early

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(FLOW_BUILD)/early -j $(THREADS)

# Bit-slice sites from the synthesized register names; the results are committed
.PHONY: slice-sites

slice-sites: $(NETLIST) $(FLOORPLAN_DEF)
	python3 scripts/gen_slice_sites.py --netlist $(NETLIST) --floorplan $(FLOORPLAN_DEF) \
	  --lef $(CELL_LEFS) --tcl flow/slice_sites.tcl --table flow/slice_sites.tsv

# Equivalence of the placed netlist with the RTL from any power-up; EQ_RESETS (such as
# "core_rst_n: 0, cfg_rst_n: 0") makes it a claim from the end of the resets on
EQ_RESETS ?=
EQ_DIR ?= $(FLOW_BUILD)/eq_$(VARIANT)
EQ_HINTS = $(SYNTH_DIR)/hints
EQ_CANDIDATE ?=
EQ_CHECK = $(call equivalence,$(1),$(abspath $(SYNTH_RTL)),$(TOP_PARAMETERS),$(2),$(EQ_HINTS),$(EQ_RESETS),$(EQ_CANDIDATE))
.PHONY: equiv equiv-synth equiv-selftest

equiv: $(RESULTS)/3_place.odb
	$(call EQ_CHECK,$(EQ_DIR),$(call layout_netlist,$(abspath $<),$(EQ_DIR)))

equiv-synth: $(NETLIST)
	$(call EQ_CHECK,$(EQ_DIR)_synth,$(call synthesis_netlist,$<,$(EQ_DIR)_synth))

# The placed netlist with the gate in front of csr_awready changed between AND and OR; this passes
# only if the check finds the difference (exit 1).
equiv-selftest: $(RESULTS)/3_place.odb
	-$(MAKE) --no-print-directory equiv -o $< EQ_DIR=$(EQ_DIR)_changed EQ_CANDIDATE="--change-gate csr_awready"
	test "$$(cat $(EQ_DIR)_changed/status)" = 1

# Scan chains of a layout netlist, traced from scan_in to scan_out and shifted in the simulator.
# SCAN_NETLIST takes any netlist that the layout flow writes; the routed one is the default.
SCAN_NETLIST ?= $(ROUTED_RESULTS)/6_final.v
SCAN_DIR ?= $(FLOW_BUILD)/scan_$(VARIANT)
SCAN_EXTRA_CYCLES ?= 512
SCAN_SEED ?= 1
# Sequential cells that stand off the chains on purpose, as PATTERN COUNT (release 1.4's spare flops)
SCAN_UNSCANNED ?=
SCAN_MODELS = $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7)/verilog/stdcell/empty.v
.PHONY: scan-sim

scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) --out $(SCAN_DIR) --chains 8 \
	  --models $(SCAN_MODELS) --macro-model $(ASAP7)/verilog/fakeram_256x128.v \
	  --testbench tb/txbf_scan_tb.sv --extra-cycles $(SCAN_EXTRA_CYCLES) --seed $(SCAN_SEED) \
	  $(if $(SCAN_UNSCANNED),--unscanned $(SCAN_UNSCANNED)) \
	  --simulator "$(SCAN_SIMULATOR)"

# Equivalence of a surviving mutant with the original RTL: the mutant's unit is cut out of txbf in
# both and compared by a miter from a start of zeros (scripts/mutant_equiv.py)
MUTANT ?= 15
MUTANT_SECONDS ?= 1800
.PHONY: mutant-equiv

mutant-equiv:
	python3 scripts/mutant_equiv.py $(MUTANT) --out build/mutants --seconds $(MUTANT_SECONDS)

# The same two copies proved by k-induction, with every register compared and those of the mutant's
# guarded table compared only under their condition (scripts/mutant_induct.py). MUTANT_DESIGN names
# the design whose RTL is copied, such as the patched copy build/eco/1.1/design.json, which make writes.
MUTANT_DESIGN ?= design.json
MUTANT_INDUCT_OUT ?= build/mutant-induct
.PHONY: mutant-induct

mutant-induct: $(MUTANT_DESIGN)
	python3 scripts/mutant_induct.py $(MUTANT) --design $(MUTANT_DESIGN) --out $(MUTANT_INDUCT_OUT) \
	  --seconds $(MUTANT_SECONDS)

# Continuous integration: the model's tests, the bench with its coverage and mutants, the flow
# through global placement with the project's checks, the early sign-off run and the equivalence
# check of the placed netlist. Each step starts once the steps that it reads from have passed, in a
# make of its own with a pinned thread count, and writes CI_OUT/STEP.log, whose end is printed if the
# step fails. The thread counts fit 15 cores: function (8) runs beside model-tests (1) and synth and
# place (6), then beside early (4), equiv (1) and the two floorplan checks (1 each). With fewer than
# 4 jobs early runs its two timing audits one after the other, which cost it over two minutes. The
# release 1.1 steps (lock, design and bench on the patched copy, and the bench's own test on the
# unpatched RTL), the release 1.2, 1.3 and 1.4 steps (lock, design and bench on their patched
# copies) and the test of 1.4.1's bench on the RTL of 1.4 wait for function, so that they take its
# cores. The synthesis and placement of 1.4.1 (6) follow those of 1.0.1, and the floorplan and spare
# checks of its placed design and the lock, design and bench of its copy follow them.
CI_OUT := build/ci
CI_STEPS := model-tests function synth place check-floorplan check-floorplan-selftest early equiv \
            eco-function eco-bench-selftest recovery-function grade-function spare-function \
            report-tail-selftest spare-place check-spares repair-function
CI_THREADS_function ?= 8
CI_THREADS_synth ?= 6
CI_THREADS_place ?= 6
CI_THREADS_early ?= 4
CI_THREADS_equiv ?= 1
CI_THREADS_eco-function ?= 4
CI_THREADS_eco-bench-selftest ?= 4
CI_THREADS_recovery-function ?= 4
CI_THREADS_grade-function ?= 4
CI_THREADS_spare-function ?= 4
CI_THREADS_spare-place ?= 6
CI_THREADS_check-spares ?= 1
.PHONY: ci model-tests function $(addprefix ci-,$(CI_STEPS))

# Installed commands that the build calls, with the asap7 platform
.PHONY: check-tools

check-tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool $$tool"; exit 1; }; \
	done
	@test -d $(ASAP7) || { echo "missing the asap7 platform in $(ASAP7)"; exit 1; }

model-tests:
	python3 -m pytest -q tests/test_model.py

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(THREADS)

# Release 1.1: lock, design and bench of its configuration on the patched copy
.PHONY: eco-function

eco-function: eco-copy
	signoff run signoff/$(TOP)_$(RELEASE_ECO).toml --only lock,design,bench --out $(CI_OUT)/eco-function -j $(THREADS)

# Release 1.2: lock, design and bench of its configuration on its patched copy
.PHONY: recovery-function

recovery-function: copy-$(RECOVERY)
	signoff run signoff/$(TOP)_$(RECOVERY).toml --only lock,design,bench --out $(CI_OUT)/recovery-function -j $(THREADS)

# Release 1.3: lock, design and bench of its configuration on its patched copy
.PHONY: grade-function

grade-function: copy-$(GRADE)
	signoff run signoff/$(TOP)_$(GRADE).toml --only lock,design,bench --out $(CI_OUT)/grade-function -j $(THREADS)

# Release 1.4: lock, design and bench of its configuration on its patched copy
.PHONY: spare-function

spare-function: copy-$(SPARE)
	signoff run $(SPARE_SIGNOFF) --only lock,design,bench --out $(CI_OUT)/function-$(SPARE_VARIANT) -j $(THREADS)

ci-place: ci-synth
ci-spare-place: ci-place
ci-check-spares ci-repair-function: ci-spare-place
ci-check-floorplan ci-check-floorplan-selftest ci-early ci-equiv: ci-place
ci-eco-function ci-eco-bench-selftest ci-recovery-function ci-grade-function ci-spare-function \
  ci-report-tail-selftest ci-repair-function: ci-function

# The place step also writes the floorplan and placed DEF files, so that the three steps that read
# them do not each write them at the same time.
CI_GOALS_place = place $(FLOORPLAN_DEF) $(PLACED_DEF)
CI_GOALS_spare-place = place-defs-$(REPAIR)
CI_GOALS_check-spares = check-floorplan-$(REPAIR) check-floorplan-selftest-$(REPAIR) check-spares-$(REPAIR) \
                        check-spares-selftest-$(REPAIR)

$(addprefix ci-,$(CI_STEPS)): ci-%:
	@echo "ci: start $*"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $(or $(CI_GOALS_$*),$*) $(if $(CI_THREADS_$*),THREADS=$(CI_THREADS_$*)) \
	  > $(CI_OUT)/$*.log 2>&1; then \
	  echo "ci: passed $* in $$(( $$(date +%s) - start )) s"; touch $(CI_OUT)/steps/$*.passed; \
	else \
	  echo "ci: FAILED $* after $$(( $$(date +%s) - start )) s, end of $(CI_OUT)/$*.log:"; \
	  tail -25 $(CI_OUT)/$*.log | sed 's/^/  /'; touch $(CI_OUT)/steps/$*.failed; exit 1; \
	fi

# A step after a failed one is not run, and is counted apart.
ci:
	@rm -rf $(CI_OUT)/steps && mkdir -p $(CI_OUT)/steps
	@$(MAKE) --no-print-directory -k -Oline -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)); \
	passed=""; failed=""; skipped=""; \
	for step in $(CI_STEPS); do \
	  if test -e $(CI_OUT)/steps/$$step.passed; then passed="$$passed $$step"; \
	  elif test -e $(CI_OUT)/steps/$$step.failed; then failed="$$failed $$step"; \
	  else skipped="$$skipped $$step"; fi; \
	done; \
	count() { echo $$#; }; \
	echo "ci: $$(count $$passed) passed, $$(count $$failed) failed$${failed:+:$$failed}$${skipped:+, $$(count $$skipped) not run:$$skipped}"; \
	test -z "$$failed$$skipped"

# Layout picture of the placed design (cells and macros, supplies hidden)
.PHONY: picture

picture: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PNG=$(abspath $(FLOW_BUILD))/$(TOP)_$(VARIANT)_placed.png LAYOUT_WIDTH=2000 \
	  LAYOUT_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# The same picture of a routed block, wires included, and a copy 1000 pixels wide for the README:
# release 1.0.1 after its ECO (runs/txbf_routed.png), or with PICTURE_VARIANT=release_1.2_eco that of
# release 1.2 (runs/txbf_routed_1.2.png)
PICTURE_VARIANT ?= $(ECO_VARIANT)
PICTURE_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(PICTURE_VARIANT)
.PHONY: picture-routed

picture-routed: $(PICTURE_RESULTS)/6_final.gds
	LAYOUT_DEF=$(PICTURE_RESULTS)/6_final.def LAYOUT_PNG=$(abspath $(FLOW_BUILD))/$(TOP)_$(PICTURE_VARIANT)_routed.png \
	  LAYOUT_WIDTH=2000 LAYOUT_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture_routed.log 2>&1
	convert $(FLOW_BUILD)/$(TOP)_$(PICTURE_VARIANT)_routed.png -resize 1000x $(FLOW_BUILD)/$(TOP)_$(PICTURE_VARIANT)_routed_small.png

# Hand-off views of a routed block (views-release; make views for release 1.3, views-1.2, views-1.1
# and views-1.0.1 for the older ones, below): GDS, LEF abstract,
# netlist, an SDC for each mode, and SPEF and Liberty at SS, TT and FF. Each corner is written in a
# session of its own, because with several corners loaded the fast model takes the slow
# clock-to-output. The models come from the func SDC without its set_driving_cell lines, since the
# timing model would otherwise count the clock port's driver into every arc. The mode SDCs are written
# out in full from constraints/, with the reference registers of the routed layout. The check holds the
# models to sign-off's timing of the same layout (VIEWS_SIGNOFF). With VIEWS_REFERENCE_SIGNOFF the
# reference registers are taken from that sign-off run's timing instead, nearest the mean at all three
# corners: in 1.4 the one nearest the slow corner's mean was 5.2 ps from the mean at FF, over the
# check's bound of 5 ps.
VIEWS_ODB ?= $(RECOVERY_ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DEF ?= $(VIEWS_ODB:.odb=.def)
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT_RECOVERY)
VIEWS_DIR ?= build/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_PARASITICS ?= extract
VIEWS_CLOCKS ?= propagated
VIEWS_SDC := $(VIEWS_DIR)/$(TOP)_views.sdc
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_MODE_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_REFERENCES := $(VIEWS_DIR)/$(TOP).references.tsv

# Cell libraries of one corner (SS, TT or FF); the SRAM has a typical model only
corner_libs = $(foreach vt,LVT SLVT,\
                $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
              $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
              $(ASAP7_LIB)/fakeram_256x128.lib
VIEWS_LIBS_ss = $(call corner_libs,SS)
VIEWS_LIBS_tt = $(call corner_libs,TT)
VIEWS_LIBS_ff = $(call corner_libs,FF)

.PHONY: views-release

views-release: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LIBERTY) $(VIEWS_MODE_SDC)
	python3 scripts/check_views.py --slow $(VIEWS_DIR)/$(TOP)_ss.lib \
	  --typical $(VIEWS_DIR)/$(TOP)_tt.lib --fast $(VIEWS_DIR)/$(TOP)_ff.lib \
	  --sdc $(VIEWS_DIR)/$(TOP)_func.sdc --other-sdc $(filter-out %_func.sdc,$(VIEWS_MODE_SDC)) \
	  --signoff $(VIEWS_SIGNOFF) --layout $(VIEWS_DEF)
	ls -l $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_MODE_SDC) \
	  $(VIEWS_LIBERTY) $(VIEWS_LIBERTY:.lib=.spef)

# Slack at the precoder's control outputs on sign-off's parasitics, one corner a session: release 1.1
# by default, 1.0.1 with PORT_REPORT_ODB and PORT_REPORT_SIGNOFF naming its database and run
PORT_REPORT_NAMES ?= pc_tvalid pc_tlast pc_tuser[*]
PORT_REPORT_ODB ?= $(IDLE_RESULTS)/6_final.odb
PORT_REPORT_SIGNOFF ?= $(SIGNOFF_OUT_ECO)
PORT_REPORT_DIR ?= build/ports_$(RELEASE_ECO)
PORT_SPEF_ss := SS
PORT_SPEF_tt := TT
PORT_SPEF_ff := FF
.PHONY: port-report

port-report:
	mkdir -p $(PORT_REPORT_DIR)
	$(foreach corner,ss tt ff,$(call port_timing,$(abspath $(PORT_REPORT_ODB)),$(VIEWS_LIBS_$(corner)),$(abspath $(PORT_REPORT_SIGNOFF))/parasitics/$(PORT_SPEF_$(corner)).spef,$(PORT_REPORT_NAMES),$(abspath $(PORT_REPORT_DIR))/$(corner).txt) && ) true
	for corner in ss tt ff; do echo "corner $$corner"; cat $(PORT_REPORT_DIR)/$$corner.txt; done

# Setup and hold from scan_en in the shift mode, where it switches, at SS and FF on sign-off's
# parasitics, by kind of endpoint: every scan flop's SE pin, every clock gate's test pin and the banks'
# ce and we pins must be reached, with no negative slack. The self-test reads the func SDC, which holds
# scan_en low, and must fail.
SCAN_EN_ODB ?= $(REPAIR_ECO_RESULTS)/6_final.odb
SCAN_EN_SIGNOFF ?= $(SIGNOFF_OUT_REPAIR)
SCAN_EN_SDC ?= constraints/txbf_shift.sdc
SCAN_EN_DIR ?= build/scan_en_$(REPAIR)
.PHONY: scan-en-report scan-en-selftest

scan-en-report:
	mkdir -p $(SCAN_EN_DIR)
	$(foreach corner,ss ff,$(call scan_en_timing,$(abspath $(SCAN_EN_ODB)),$(VIEWS_LIBS_$(corner)),$(abspath $(SCAN_EN_SIGNOFF))/parasitics/$(PORT_SPEF_$(corner)).spef,$(SCAN_EN_SDC),$(abspath $(SCAN_EN_DIR))/$(corner).txt) && ) true
	for corner in ss ff; do echo "corner $$corner"; cat $(SCAN_EN_DIR)/$$corner.txt; done

scan-en-selftest:
	! $(MAKE) --no-print-directory scan-en-report SCAN_EN_SDC=$(SPARE_SDC) SCAN_EN_DIR=build/scan_en_selftest
	grep -q "not reached from scan_en" build/scan_en_selftest/ss.txt.log
	@echo "scan-en-selftest: the report fails where the SDC holds scan_en low"

# The views of release 1.4.1 and of 1.4, each with its spare map, and those of 1.3, 1.2, 1.1 and
# 1.0.1, each from its routed database and checked against its sign-off run
.PHONY: views views-1.4 views-1.3 views-1.2 views-1.1 views-1.0.1

views: layout-$(REPAIR)
	$(MAKE) --no-print-directory views-release VIEWS_ODB=$(REPAIR_ECO_RESULTS)/6_final.odb \
	  VIEWS_SIGNOFF=$(SIGNOFF_OUT_REPAIR) FUNC_SDC=$(SPARE_SDC) VIEWS_REFERENCE_SIGNOFF=$(SIGNOFF_OUT_REPAIR)
	$(MAKE) --no-print-directory spare-map SPARE_MAP=build/views/$(TOP)_spares.tsv $(REPAIR_VARS)

views-1.4: layout-$(SPARE)
	$(MAKE) --no-print-directory views-release VIEWS_ODB=$(SPARE_ECO_RESULTS)/6_final.odb VIEWS_DIR=build/views_1.4 \
	  VIEWS_SIGNOFF=$(SIGNOFF_OUT_SPARE) FUNC_SDC=$(SPARE_SDC) VIEWS_REFERENCE_SIGNOFF=$(SIGNOFF_OUT_SPARE)
	$(MAKE) --no-print-directory spare-map SPARE_MAP=build/views_1.4/$(TOP)_spares.tsv

views-1.3: layout-$(GRADE)
	$(MAKE) --no-print-directory views-release VIEWS_ODB=$(GRADE_ECO_RESULTS)/6_final.odb VIEWS_DIR=build/views_1.3 \
	  VIEWS_SIGNOFF=$(SIGNOFF_OUT_GRADE) FUNC_SDC=$(GRADE_SDC)

views-1.2: layout-$(RECOVERY)
	$(MAKE) --no-print-directory views-release VIEWS_DIR=build/views_1.2

views-1.1: eco-idle
	$(MAKE) --no-print-directory views-release VIEWS_ODB=$(IDLE_RESULTS)/6_final.odb VIEWS_DIR=build/views_1.1 \
	  VIEWS_SIGNOFF=$(SIGNOFF_OUT_ECO)

views-1.0.1: eco
	$(MAKE) --no-print-directory views-release VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=build/views_1.0.1 \
	  VIEWS_SIGNOFF=$(SIGNOFF_OUT)

# The flow's GDS, with filler and decap cells in every free site
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_REFERENCES) &: $(VIEWS_ODB) $(VIEWS_DIR)/$(TOP)_ss.lib $(FUNC_SDC) flow/write_views.tcl
	$(call write_views,$(abspath $(VIEWS_ODB)),$(VIEWS_LIBS_ss),$(VIEWS_DIR)/$(TOP)_ss.spef)
	$(if $(VIEWS_REFERENCE_SIGNOFF),python3 scripts/view_reference.py $(VIEWS_REFERENCE_SIGNOFF) $(VIEWS_REFERENCES))
	grep -E '^views:' $(VIEWS_DIR)/$(TOP)_views.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_SDC) flow/write_corner_views.tcl
	$(call write_corner_views,$(abspath $(VIEWS_ODB)),$*,$(VIEWS_LIBS_$*))

# The func view SDC comes from the release's own functional SDC (FUNC_SDC)
define view_sdc
tclsh scripts/gen_view_sdc.tcl $< $(VIEWS_REFERENCES) \
  "$< of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $< || echo ', changed since')" > $@.part
mv $@.part $@
endef

$(VIEWS_DIR)/$(TOP)_func.sdc: $(FUNC_SDC) $(VIEWS_REFERENCES) scripts/gen_view_sdc.tcl
	$(view_sdc)

$(VIEWS_DIR)/$(TOP)_shift.sdc: constraints/$(TOP)_shift.sdc $(VIEWS_REFERENCES) scripts/gen_view_sdc.tcl
	$(view_sdc)

# Four-state reset simulation: from a start with every register unknown, each reset alone and both
# together, after which every control output must be known and idle. reset-x runs the RTL and
# reset-x-netlist the synthesized netlist, with the kit's cell models copied for each Vt.
RESET_X_DIR ?= build/reset_x
RESET_X_SOURCES ?= $(RTL_SOURCES)
RESET_X_NETLIST ?= $(NETLIST)
RESET_X_TB ?= tb/txbf_reset_x_tb.sv
ASAP7_MODELS := $(ASAP7)/verilog
STDCELL_MODELS = $(wildcard $(ASAP7_MODELS)/stdcell/asap7sc7p5t_*_RVT_*.v)
.PHONY: reset-x reset-x-netlist

reset-x:
	rm -rf $(RESET_X_DIR)/rtl && mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(RESET_X_SOURCES) $(ASAP7_MODELS)/fakeram_256x128.v \
	  "-v $(ASAP7_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" $(RESET_X_TB) > $(RESET_X_DIR)/rtl/files.f
	$(call simulate_x,$(RESET_X_DIR)/rtl,txbf_reset_x_tb,)

reset-x-netlist:
	@test -s $(RESET_X_NETLIST) || { echo "reset-x-netlist: no netlist at $(RESET_X_NETLIST)"; exit 1; }
	rm -rf $(RESET_X_DIR)/netlist && mkdir -p $(RESET_X_DIR)/netlist/cells
	printf '%s\n' $(RESET_X_NETLIST) $(ASAP7_MODELS)/fakeram_256x128.v > $(RESET_X_DIR)/netlist/files.f
	for model in $(STDCELL_MODELS); do \
	  echo "-v $$model" >> $(RESET_X_DIR)/netlist/files.f; \
	  for vt in L SL; do \
	    copy=$(RESET_X_DIR)/netlist/cells/$${vt}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo "-v $$copy" >> $(RESET_X_DIR)/netlist/files.f; \
	  done; \
	done
	echo $(RESET_X_TB) >> $(RESET_X_DIR)/netlist/files.f
	$(call simulate_x,$(RESET_X_DIR)/netlist,txbf_reset_x_tb,netlist)

# Clock trees at the typical corner: insertion delay and skew, the skew between the trees at the
# registers that cross, and clock-pin slew against its limit of 60 ps
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_SLEW_LIMIT_PS ?= 60
CLOCK_REPORT ?= $(FLOW_BUILD)/$(TOP)_$(VARIANT)_clocks.txt
.PHONY: clock-report

clock-report: $(CLOCK_ODB)
	$(call clock_report,$(abspath $(CLOCK_ODB)),$(abspath $(FUNC_SDC)),$(abspath $(CLOCK_REPORT)),$(CLOCK_SLEW_LIMIT_PS),$(CLOCK_SPEF))

# Supply feed points for the drop analysis, from the routed DEF's M9 straps; the result is committed
.PHONY: supply-points

supply-points: $(ECO_RESULTS)/6_final.gds
	python3 scripts/gen_supply_points.py --def $(ECO_RESULTS)/6_final.def --column-pitch 21.6 \
	  --rows 20 60 100 --out signoff/txbf_supply.toml

# Drop with a sparser feed (every second column of each rail, middle row only), by sign-off's own
# drop check on a copy of the configuration that includes those points
SPARSE_DIR := build/signoff/ir_sparse_feed
.PHONY: ir-sparse

ir-sparse: $(ECO_RESULTS)/6_final.gds
	mkdir -p build/signoff
	python3 scripts/gen_supply_points.py --def $(ECO_RESULTS)/6_final.def --column-pitch 21.6 \
	  --rows 60 --every 2 --out build/signoff/txbf_supply_sparse.toml
	sed 's#signoff/txbf_supply.toml#build/signoff/txbf_supply_sparse.toml#' signoff/$(TOP).toml \
	  > build/signoff/$(TOP)_sparse_feed.toml
	-signoff run build/signoff/$(TOP)_sparse_feed.toml --only ir --out $(SPARSE_DIR) -j 3
	grep -h "Percentage drop" $(SPARSE_DIR)/ir/*.log

# Where the worst drop of each rail of a release lies and what sits there, against an earlier
# release, from the reports of their sign-off runs (ir/ and power/) and their routed DEFs. A run
# made elsewhere is read with IR_BUILD, e.g. the build folder of a release checkout. A new release
# names its routed variant in IR_VARIANT_<release>.
IR_RELEASE ?= $(RECOVERY)
IR_AGAINST ?= $(RELEASE_ECO)
IR_BUILD ?= build
IR_VARIANT_1.1 := $(IDLE_VARIANT)
IR_VARIANT_1.2 := $(RECOVERY_ECO_VARIANT)
IR_VARIANT_1.3 := $(GRADE_ECO_VARIANT)
IR_VARIANT_1.4 := $(SPARE_ECO_VARIANT)
IR_TRACE_DIR ?= build/ir_trace
.PHONY: ir-trace

ir-trace:
	python3 scripts/ir_trace.py \
	  --run $(IR_BUILD)/signoff/$(TOP)_$(IR_RELEASE) --label $(IR_RELEASE) \
	  --def $(IR_BUILD)/flow/results/asap7/$(TOP)/$(IR_VARIANT_$(IR_RELEASE))/6_final.def \
	  --against $(IR_BUILD)/signoff/$(TOP)_$(IR_AGAINST) --against-label $(IR_AGAINST) \
	  --against-def $(IR_BUILD)/flow/results/asap7/$(TOP)/$(IR_VARIANT_$(IR_AGAINST))/6_final.def \
	  --lef $(ASAP7_LEF)/fakeram_256x128.lef --out $(IR_TRACE_DIR)/ir_$(IR_RELEASE).txt

# Density map of the placed design and congestion map of the final global route (SVG, and PNG where
# ImageMagick is installed)
GRT_CONGESTION := build/flow/reports/asap7/$(TOP)/$(VARIANT)/congestion_post_recover_power.rpt
.PHONY: maps

maps: $(PLACED_DEF) $(RESULTS)/5_route.odb
	python3 scripts/layout_maps.py $(PLACED_DEF) --lef $(CELL_LEFS) \
	  --density $(FLOW_BUILD)/$(TOP)_$(VARIANT)_density.svg \
	  --congestion $(FLOW_BUILD)/$(TOP)_$(VARIANT)_congestion.svg --congestion-report $(GRT_CONGESTION)
	for map in density congestion; do \
	  magick $(FLOW_BUILD)/$(TOP)_$(VARIANT)_$$map.svg $(FLOW_BUILD)/$(TOP)_$(VARIANT)_$$map.png; done

# The whole sign-off from a clean checkout: every result rebuilt to GDS through the routed ECO of
# 1.0.1 and the ECO of release 1.1, the project's own checks on each, then the sign-off command on
# each configuration, which writes its figures to runs/signoff.csv
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_OUT_ECO ?= build/signoff/$(TOP)_$(RELEASE_ECO)
SIGNOFF_OUT_RECOVERY ?= build/signoff/$(TOP)_$(RECOVERY)
SIGNOFF_OUT_GRADE ?= build/signoff/$(TOP)_$(GRADE)
SIGNOFF_OUT_SPARE ?= build/signoff/$(TOP)_$(SPARE)
.PHONY: signoff signoff-current signoff-spare signoff-1.4 signoff-older signoff-all own-checks own-checks-eco drc-seeds

OWN_CHECKS := check-floorplan check-routed scan-sim reset-x reset-x-netlist clock-report route-report

# On the release 1.1 database the routed checks read the ECO's results, the reset simulations the
# patched copy and its synthesis, and the clock report the ECO's final database.
OWN_CHECKS_ECO := check-routed scan-sim reset-x reset-x-netlist clock-report route-report
ECO_CHECK_VARS = ROUTED_RESULTS=$(IDLE_RESULTS) \
  ROUTED_TIMING=$(FLOW_BUILD)/$(TOP)_$(IDLE_VARIANT)_routed_timing.txt \
  SCAN_DIR=$(FLOW_BUILD)/scan_$(IDLE_VARIANT) RESET_X_DIR=build/reset_x_$(RELEASE_ECO) \
  RESET_X_SOURCES="$(ECO_COPY_RTL)" RESET_X_NETLIST=$(ECO_NETLIST) \
  RESET_X_TB=$(ECO_COPY)/tb/txbf_reset_x_tb.sv CLOCK_ODB=$(IDLE_RESULTS)/6_final.odb \
  CLOCK_REPORT=$(FLOW_BUILD)/$(TOP)_$(IDLE_VARIANT)_clocks.txt

own-checks: eco
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-checks-eco: eco-idle eco-synth
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO) $(ECO_CHECK_VARS)

# A failing own check does not hold back the sign-off runs; any failure fails the target. make signoff
# gives the current release, 1.4.1, with its own checks and port report, and the abstract check of
# 1.4.1 against 1.4, whose routed layout is also the frozen start of 1.4.1. make signoff-1.4 gives 1.4
# and 1.3 as they were released (the frozen checks of 1.4 and 1.3 read the routed layouts of 1.3 and
# 1.2), make signoff-older 1.2, 1.1 and 1.0.1, and signoff-all all of them, in about eight hours on 8
# threads.
signoff signoff-current: layout-$(SPARE) layout-$(REPAIR) synth-$(REPAIR)
	status=0; $(MAKE) --no-print-directory signoff-spare $(REPAIR_VARS) || status=1; \
	$(MAKE) --no-print-directory abstract-lefs-$(REPAIR) || status=1; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_REFERENCE=build/views_1.4/$(TOP).lef \
	  ABSTRACT_CANDIDATE=build/views/$(TOP).lef || status=1; \
	exit $$status

# One release laid out by the flow of 1.4: own checks, sign-off with --record and the port report
signoff-spare: layout-$(SPARE) synth-$(SPARE) $(SPARE_TIE_MODELS)
	status=0; $(MAKE) --no-print-directory -k $(OWN_CHECKS_SPARE) $(SPARE_CHECK_VARS) || status=1; \
	signoff run $(SPARE_SIGNOFF) --record --out $(SIGNOFF_OUT_SPARE) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k port-report $(SPARE_PORT_VARS) || status=1; \
	exit $$status

signoff-1.4: layout-$(SPARE) synth-$(SPARE) layout-$(GRADE) synth-$(GRADE) layout-$(RECOVERY)
	status=0; $(MAKE) --no-print-directory signoff-spare || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_GRADE) $(GRADE_CHECK_VARS) || status=1; \
	signoff run signoff/$(TOP)_$(GRADE).toml --record --out $(SIGNOFF_OUT_GRADE) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k port-report $(GRADE_PORT_VARS) || status=1; \
	$(MAKE) --no-print-directory abstract-lefs || status=1; \
	$(MAKE) --no-print-directory abstract-check || status=1; \
	exit $$status

signoff-all:
	status=0; $(MAKE) --no-print-directory signoff-current || status=1; \
	$(MAKE) --no-print-directory signoff-1.4 || status=1; \
	$(MAKE) --no-print-directory signoff-older || status=1; \
	exit $$status

signoff-older: eco eco-idle eco-synth layout-$(RECOVERY) synth-$(RECOVERY)
	status=0; $(MAKE) --no-print-directory -k $(OWN_CHECKS_RECOVERY) $(RECOVERY_CHECK_VARS) || status=1; \
	signoff run signoff/$(TOP)_$(RECOVERY).toml --record --out $(SIGNOFF_OUT_RECOVERY) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k port-report $(RECOVERY_PORT_VARS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	signoff run signoff/$(TOP).toml --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO) $(ECO_CHECK_VARS) || status=1; \
	signoff run signoff/$(TOP)_$(RELEASE_ECO).toml --record --out $(SIGNOFF_OUT_ECO) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory abstract-lefs-1.2 || status=1; \
	$(MAKE) --no-print-directory abstract-lefs-1.1 || status=1; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_REFERENCE=build/views_1.1/$(TOP).lef \
	  ABSTRACT_CANDIDATE=build/views_1.2/$(TOP).lef || status=1; \
	exit $$status

# The rule check again with two further draws of the sampled windows, each in a folder of its own
DRC_SEEDS ?= 2 3

drc-seeds: eco
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(TOP).toml --only drc --seed $$seed --out build/signoff/drc_seed_$$seed \
	    -j $(SIGNOFF_JOBS) || exit 1; \
	done

# Draws of the rule check on a release's routed layout, seed after seed, until every window of the
# die has been checked or DRC_COVER_DRAWS draws are made (those of runs/drc_cover_RELEASE.txt); each
# draw has a folder of its own and the record lists the windows of each. A folder that already holds
# a report is read again, not run again. The draws favour windows with standard cells and seldom
# reach those over the banks, so the target fails with windows missing; make drc-whole-RELEASE then checks the missing windows with the kit's deck
# (scripts/drc_whole_die.py; signoff/pending says why), and make drc-die-RELEASE runs both.
DRC_COVER_JOBS ?= 4
DRC_COVER_PARALLEL ?= 2
DRC_COVER_DRAWS_1.2 = 8
DRC_COVER_DRAWS_1.3 = 3
DRC_COVER_DRAWS_1.4 = 3
DRC_COVER_DRAWS_1.4.1 = 3
DRC_WHOLE_JOBS ?= 6
DRC_DECK = $(ASAP7)/drc/asap7.lydrc
DRC_WHOLE_ARGS = --deck $(DRC_DECK) --macro-lef $(ASAP7_LEF)/fakeram_256x128.lef \
  $(foreach vt,L SL R,--cell-lef $(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --jobs $(DRC_WHOLE_JOBS)
.PHONY: drc-cover-1.2 drc-cover-1.3 drc-cover-1.4 drc-cover-1.4.1 drc-whole-1.2 drc-whole-1.3 drc-whole-1.4 \
  drc-whole-1.4.1 drc-die-1.2 drc-die-1.3 drc-die-1.4 drc-die-1.4.1 drc-whole-selftest drc-whole-compare-1.2 drc-whole-compare-1.3 drc-whole-compare-1.4

# Static pattern rules, since make finds no implicit rule for a phony target
DRC_RELEASES := 1.2 1.3 1.4 1.4.1

$(addprefix drc-cover-,$(DRC_RELEASES)): drc-cover-%: layout-%
	python3 scripts/drc_cover.py --config signoff/$(TOP)_$*.toml --out build/signoff/drc_cover_$* \
	  --record runs/drc_cover_$*.txt --jobs $(DRC_COVER_JOBS) --parallel $(DRC_COVER_PARALLEL) \
	  --max-draws $(DRC_COVER_DRAWS_$*)

$(addprefix drc-whole-,$(DRC_RELEASES)): drc-whole-%: layout-%
	python3 scripts/drc_whole_die.py --config signoff/$(TOP)_$*.toml --draws build/signoff/drc_cover_$* \
	  --cover runs/drc_cover_$*.txt --out build/drc_whole_$* --record runs/drc_whole_$*.txt $(DRC_WHOLE_ARGS)

# The stand-in on the windows of one sign-off draw, which passed there: the two must agree
DRC_COMPARE_SEED ?= 8
$(addprefix drc-whole-compare-,$(DRC_RELEASES)): drc-whole-compare-%: layout-%
	python3 scripts/drc_whole_die.py --config signoff/$(TOP)_$*.toml --draws build/signoff/drc_cover_$* \
	  --cover runs/drc_cover_$*.txt --drawn $(DRC_COMPARE_SEED) --out build/drc_whole_$* \
	  --record runs/drc_whole_$*_seed$(DRC_COMPARE_SEED).txt $(DRC_WHOLE_ARGS)

$(addprefix drc-die-,$(DRC_RELEASES)): drc-die-%:
	$(MAKE) --no-print-directory drc-cover-$* || true; \
	$(MAKE) --no-print-directory drc-whole-$* || exit 1; \
	echo "drc-die-$*: the draws' windows and the kit's deck on the rest; see runs/drc_cover_$*.txt and runs/drc_whole_$*.txt"

# Self-test: the check must fail on two M3 wires 10 nm apart put into one window of 1.2, on an M4 wire
# 10 nm from a bank's signal pin in another (judged, not taken as the bank's own), and its tap reach
# on the routed DEF of 1.2 with every tap cell made a filler
drc-whole-selftest: layout-1.2
	rm -rf build/drc_whole_selftest && mkdir -p build/drc_whole_selftest
	! python3 scripts/drc_whole_die.py --config signoff/$(TOP)_1.2.toml --draws build/signoff/drc_cover_1.2 \
	  --window 20,6 --inject pair --out build/drc_whole_selftest --record build/drc_whole_selftest/pair.txt \
	  $(DRC_WHOLE_ARGS)
	grep -E '^injected pair flagged: .*M3\.S' build/drc_whole_selftest/pair.txt
	! python3 scripts/drc_whole_die.py --config signoff/$(TOP)_1.2.toml --draws build/signoff/drc_cover_1.2 \
	  --window 3,1 --inject pin --out build/drc_whole_selftest --record build/drc_whole_selftest/pin.txt \
	  $(DRC_WHOLE_ARGS)
	grep -E '^injected pin flagged: .*M4\.S' build/drc_whole_selftest/pin.txt
	sed -E 's/ TAPCELL_ASAP7_75t_(L|SL|R) / FILLERxp5_ASAP7_75t_\1 /' $(RECOVERY_ECO_RESULTS)/6_final.def \
	  > build/drc_whole_selftest/no_taps.def
	! python3 scripts/drc_whole_die.py --tap-only build/drc_whole_selftest/no_taps.def $(DRC_WHOLE_ARGS) \
	  --config x --draws x --out x --record x

# The LEF abstract of a new release against that of the release before it (by default 1.4 against
# 1.3). The new release must be a drop-in replacement: the same outline, pins, layers and pin shapes.
# abstract-lefs writes the abstracts of 1.3 and 1.4 as make views-1.3 and views-1.4 do,
# abstract-lefs-1.4.1 those of 1.4 and 1.4.1 as make views-1.4 and views do, abstract-lefs-1.2 and
# abstract-lefs-1.1 those of 1.2 and 1.1 as make views-1.2 and views-1.1 do.
ABSTRACT_REFERENCE ?= build/views_1.3/$(TOP).lef
ABSTRACT_CANDIDATE ?= build/views_1.4/$(TOP).lef
.PHONY: abstract-check abstract-selftest abstract-lefs abstract-lefs-1.4.1 abstract-lefs-1.2 abstract-lefs-1.1

abstract-lefs: layout-$(GRADE) layout-$(SPARE)
	$(MAKE) --no-print-directory build/views_1.3/$(TOP).lef VIEWS_ODB=$(GRADE_ECO_RESULTS)/6_final.odb \
	  VIEWS_DIR=build/views_1.3 FUNC_SDC=$(GRADE_SDC)
	$(MAKE) --no-print-directory build/views_1.4/$(TOP).lef VIEWS_ODB=$(SPARE_ECO_RESULTS)/6_final.odb \
	  VIEWS_DIR=build/views_1.4 FUNC_SDC=$(SPARE_SDC)

abstract-lefs-1.4.1: layout-$(SPARE) layout-$(REPAIR)
	$(MAKE) --no-print-directory build/views_1.4/$(TOP).lef VIEWS_ODB=$(SPARE_ECO_RESULTS)/6_final.odb \
	  VIEWS_DIR=build/views_1.4 FUNC_SDC=$(SPARE_SDC)
	$(MAKE) --no-print-directory build/views/$(TOP).lef VIEWS_ODB=$(REPAIR_ECO_RESULTS)/6_final.odb FUNC_SDC=$(SPARE_SDC)

abstract-lefs-1.2: layout-$(RECOVERY)
	$(MAKE) --no-print-directory build/views_1.2/$(TOP).lef VIEWS_DIR=build/views_1.2

abstract-lefs-1.1: eco-idle
	$(MAKE) --no-print-directory build/views_1.1/$(TOP).lef VIEWS_ODB=$(IDLE_RESULTS)/6_final.odb VIEWS_DIR=build/views_1.1

abstract-check:
	@test -s $(ABSTRACT_REFERENCE) || { echo "abstract-check: no reference LEF at $(ABSTRACT_REFERENCE)"; exit 1; }
	@test -n "$(ABSTRACT_CANDIDATE)" || { echo "abstract-check: ABSTRACT_CANDIDATE names no LEF"; exit 1; }
	python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE)

abstract-selftest:
	@test -s $(ABSTRACT_REFERENCE) || { echo "abstract-selftest: no reference LEF at $(ABSTRACT_REFERENCE)"; exit 1; }
	python3 scripts/compare_abstracts_selftest.py scripts/compare_abstracts.py $(ABSTRACT_REFERENCE)

# Hold buffers of the release 1.1 database by class, stage and corner (runs/hold_1.1.rst), and the
# flow's endpoint slack beside sign-off's (runs/correlation_1.1.rst). ANALYSIS_BUILD names the build
# folder of the release run that is read; nothing in it is written.
ANALYSIS_BUILD ?= build
ANALYSIS_RESULTS = $(ANALYSIS_BUILD)/flow/results/asap7/$(TOP)
ANALYSIS_SIGNOFF = $(ANALYSIS_BUILD)/signoff/$(TOP)_$(RELEASE_ECO)
ANALYSIS_ODB = $(ANALYSIS_RESULTS)/$(IDLE_VARIANT)/6_final.odb
ANALYSIS_DIR ?= build/analysis
HOLD_STAGES := placement:$(VARIANT)/3_place CTS:$(VARIANT)/4_cts GRT:$(VARIANT)/5_1_grt \
               ECO:$(ECO_VARIANT)/6_final $(RELEASE_ECO):$(IDLE_VARIANT)/6_final
ANALYSIS_ENV = TXBF_FUNC_SDC=$(abspath constraints/txbf_func.sdc) \
  HOLD_LIBS_slow="$(strip $(VIEWS_LIBS_ss))" HOLD_LIBS_typ="$(strip $(VIEWS_LIBS_tt))" \
  HOLD_LIBS_fast="$(strip $(VIEWS_LIBS_ff))" HOLD_RC=$(ASAP7)/setRC.tcl HOLD_RULES=$(ASAP7)/rcx_patterns.rules
# $(call compare_run,NAME,SDC,SS_SPEF,FF_SPEF)
compare_run = $(call layout_script,scripts/timing_compare.tcl,$(ANALYSIS_DIR)/compare_$(1).log,\
  $(ANALYSIS_ENV) COMPARE_LIBS_slow="$(strip $(VIEWS_LIBS_ss))" COMPARE_LIBS_fast="$(strip $(VIEWS_LIBS_ff))" \
  COMPARE_ODB=$(ANALYSIS_ODB) COMPARE_SDC=$(abspath $(2)) COMPARE_SPEF_slow=$(3) COMPARE_SPEF_fast=$(4) \
  COMPARE_RC=$(ASAP7)/setRC.tcl COMPARE_RULES=$(ASAP7)/rcx_patterns.rules \
  COMPARE_REPORT=$(ANALYSIS_DIR)/compare_$(1).tsv)
.PHONY: hold-report timing-compare

hold-report:
	mkdir -p $(ANALYSIS_DIR)
	$(foreach stage,$(HOLD_STAGES),$(call layout_script,scripts/hold_names.tcl,$(ANALYSIS_DIR)/names_$(firstword $(subst :, ,$(stage))).log,\
	  HOLD_ODB=$(ANALYSIS_RESULTS)/$(lastword $(subst :, ,$(stage))).odb \
	  HOLD_NAMES=$(ANALYSIS_DIR)/names_$(firstword $(subst :, ,$(stage))).txt) && ) true
	$(call layout_script,scripts/hold_classes.tcl,$(ANALYSIS_DIR)/hold.log,$(ANALYSIS_ENV) \
	  HOLD_ODB=$(ANALYSIS_ODB) HOLD_SDC=$(abspath constraints/txbf_flow.sdc) HOLD_REPORT=$(ANALYSIS_DIR)/hold.tsv)
	python3 scripts/hold_classes.py $(ANALYSIS_DIR)/hold.tsv --margin 10 \
	  $(foreach stage,$(HOLD_STAGES),--stage $(firstword $(subst :, ,$(stage))) $(ANALYSIS_DIR)/names_$(firstword $(subst :, ,$(stage))).txt) \
	  | tee $(ANALYSIS_DIR)/hold_classes.txt

timing-compare:
	mkdir -p $(ANALYSIS_DIR)
	$(call compare_run,flow,constraints/txbf_flow.sdc,,)
	$(call compare_run,flow_spef,constraints/txbf_flow.sdc,$(ANALYSIS_SIGNOFF)/parasitics/SS.spef,$(ANALYSIS_SIGNOFF)/parasitics/FF.spef)
	$(call compare_run,func_spef,constraints/txbf_func.sdc,$(ANALYSIS_SIGNOFF)/parasitics/SS.spef,$(ANALYSIS_SIGNOFF)/parasitics/FF.spef)
	python3 scripts/timing_compare.py $(ANALYSIS_DIR)/compare_flow.tsv \
	  --setup $(ANALYSIS_SIGNOFF)/timing/func/SS/sta.tsv --hold $(ANALYSIS_SIGNOFF)/timing/func/FF/sta.tsv \
	  --also $(ANALYSIS_DIR)/compare_flow_spef.tsv --also $(ANALYSIS_DIR)/compare_func_spef.tsv \
	  | tee $(ANALYSIS_DIR)/timing_compare.txt
# Release 1.2: the function of 1.1, from the same patched copy, laid out again in the outline of 1.1
# with its own settings (flow/1.2/config.mk) and its own build folder, then the timing ECO
RECOVERY_CTS_SCRIPTS = flow/$(RECOVERY)/post_cts.tcl flow/$(RECOVERY)/bank_clocks.tcl \
                       flow/$(RECOVERY)/scan_reorder.tcl scripts/scan_order.py $(RECOVERY_REPAIR_HOOK)
KEEP_SYNTH_RECOVERY = -o $(abspath $(RECOVERY_RESULTS))/1_2_yosys.v -o $(abspath $(RECOVERY_RESULTS))/1_2_yosys.sdc
KEEP_SYNTH_RECOVERY_ECO = -o $(abspath $(RECOVERY_ECO_RESULTS))/1_2_yosys.v \
                          -o $(abspath $(RECOVERY_ECO_RESULTS))/1_2_yosys.sdc
recovery_layout = TXBF_REPAIR_HOOK=$(abspath $(RECOVERY_REPAIR_HOOK)) \
  $(call layout,$(RECOVERY_NETLIST),$(1),$(2),$(RECOVERY_CONFIG))
.PHONY: copy-$(RECOVERY) synth-$(RECOVERY) place-$(RECOVERY) cts-$(RECOVERY) grt-$(RECOVERY) route-$(RECOVERY) layout-$(RECOVERY)

copy-$(RECOVERY): $(RECOVERY_COPY)/design.json

synth-$(RECOVERY): $(RECOVERY_NETLIST)

place-$(RECOVERY): $(RECOVERY_RESULTS)/3_place.odb

cts-$(RECOVERY): $(RECOVERY_RESULTS)/4_cts.odb

grt-$(RECOVERY): $(RECOVERY_RESULTS)/5_1_grt.odb

route-$(RECOVERY): $(RECOVERY_RESULTS)/5_route.odb

layout-$(RECOVERY): $(RECOVERY_ECO_RESULTS)/6_final.gds

$(RECOVERY_COPY)/design.json: design.json $(RTL_SOURCES) $(wildcard tb/*) $(RECOVERY_PATCHES) scripts/eco_copy.py
	python3 scripts/eco_copy.py --out $(RECOVERY_COPY) $(addprefix --patch ,$(RECOVERY_PATCHES))

$(RECOVERY_NETLIST): $(RECOVERY_COPY)/design.json constraints/txbf_func.sdc tools/synth.tcl
	rm -rf $(RECOVERY_SYNTH_DIR)/rtl && mkdir -p $(RECOVERY_SYNTH_DIR)/rtl && cp $(RECOVERY_COPY_RTL) $(RECOVERY_SYNTH_DIR)/rtl/
	$(call synthesize,$(RECOVERY_SYNTH_DIR),$(addprefix $(RECOVERY_SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES))),$(TOP_PARAMETERS))

$(RECOVERY_RESULTS)/2_floorplan.odb: $(RECOVERY_NETLIST) $(LAYOUT_SCRIPTS) flow/config.mk $(RECOVERY_CONFIG) \
                                      constraints/txbf_func.sdc constraints/txbf_flow.sdc
	$(call recovery_layout,$(RECOVERY_VARIANT),floorplan)

$(RECOVERY_RESULTS)/3_place.odb: $(RECOVERY_RESULTS)/2_floorplan.odb flow/$(RECOVERY)/pin_padding.tcl \
                                  flow/$(RECOVERY)/place_repair.tcl
	rm -f $(RECOVERY_RESULTS)/3_*
	$(call recovery_layout,$(RECOVERY_VARIANT),$(KEEP_SYNTH_RECOVERY) place)

$(RECOVERY_RESULTS)/4_cts.odb: $(RECOVERY_RESULTS)/3_place.odb $(RECOVERY_CTS_SCRIPTS)
	rm -f $(RECOVERY_RESULTS)/4_*
	$(call recovery_layout,$(RECOVERY_VARIANT),$(KEEP_SYNTH_RECOVERY) cts)

$(RECOVERY_RESULTS)/5_1_grt.odb: $(RECOVERY_RESULTS)/4_cts.odb flow/$(RECOVERY)/global_route.tcl
	rm -f $(RECOVERY_RESULTS)/5_*
	$(call recovery_layout,$(RECOVERY_VARIANT),$(KEEP_SYNTH_RECOVERY) grt)

$(RECOVERY_RESULTS)/5_route.odb: $(RECOVERY_RESULTS)/5_1_grt.odb
	$(call recovery_layout,$(RECOVERY_VARIANT),$(KEEP_SYNTH_RECOVERY) -o $(abspath $(@D))/5_1_grt.odb route)

$(RECOVERY_RESULTS)/6_final.gds: $(RECOVERY_RESULTS)/5_route.odb
	rm -f $(RECOVERY_RESULTS)/6_*
	$(call recovery_layout,$(RECOVERY_VARIANT),$(KEEP_SYNTH_RECOVERY) finish)

RECOVERY_FLOORPLAN_DEF := $(FLOW_BUILD)/$(TOP)_$(RECOVERY_VARIANT)_floorplan.def
RECOVERY_SLICE_SITES := flow/slice_sites.tsv

$(RECOVERY_FLOORPLAN_DEF): $(RECOVERY_RESULTS)/2_floorplan.odb
	$(call write_def,$<,$@)

$(RECOVERY_ECO_RESULTS)/6_1_fill.odb: ECO_HOOK = $(RECOVERY_ECO_HOOK)
$(RECOVERY_ECO_RESULTS)/6_1_fill.odb: $(RECOVERY_RESULTS)/5_route.odb flow/eco.tcl $(RECOVERY_ECO_HOOK)
	rm -rf $(RECOVERY_ECO_RESULTS) && mkdir -p $(RECOVERY_ECO_RESULTS)
	cp $(RECOVERY_RESULTS)/1_2_yosys.v $(RECOVERY_RESULTS)/1_2_yosys.sdc $(RECOVERY_ECO_RESULTS)/
	$(call eco,$(RECOVERY_VARIANT),$@,$(RECOVERY_ECO_RESULTS)/6_1_fill.sdc,,,,$(RECOVERY_CONFIG),$(RECOVERY_NETLIST))

$(RECOVERY_ECO_RESULTS)/6_final.gds: $(RECOVERY_ECO_RESULTS)/6_1_fill.odb flow/final_rc.tcl
	$(call recovery_layout,$(RECOVERY_ECO_VARIANT),$(KEEP_SYNTH_RECOVERY_ECO) do-6_report do-gds)

# Own checks of release 1.2: floorplan and scan targets with its own slice sites, the routed checks,
# shift and reset simulations on its netlists and patched copy, clock and route reports, and the
# figures that its goals name beside sign-off's (hold buffers, overflow, skew, slew)
RECOVERY_PLACED_DEF := $(FLOW_BUILD)/$(TOP)_$(RECOVERY_VARIANT)_placed.def
RECOVERY_CLOCKS := $(FLOW_BUILD)/$(TOP)_$(RECOVERY_ECO_VARIANT)_clocks.txt
RECOVERY_CONGESTION := build/flow/reports/asap7/$(TOP)/$(RECOVERY_VARIANT)/congestion_post_recover_power.rpt
OWN_CHECKS_RECOVERY := check-floorplan-$(RECOVERY) check-routed scan-sim reset-x reset-x-netlist clock-report \
                       route-report figures-$(RECOVERY)
RECOVERY_CHECK_VARS = ROUTED_RESULTS=$(RECOVERY_ECO_RESULTS) SLICE_SITES=$(RECOVERY_SLICE_SITES) \
  ROUTED_TIMING=$(FLOW_BUILD)/$(TOP)_$(RECOVERY_ECO_VARIANT)_routed_timing.txt \
  SCAN_DIR=$(FLOW_BUILD)/scan_$(RECOVERY_ECO_VARIANT) RESET_X_DIR=build/reset_x_$(RECOVERY) \
  RESET_X_SOURCES="$(RECOVERY_COPY_RTL)" RESET_X_NETLIST=$(RECOVERY_NETLIST) \
  RESET_X_TB=$(RECOVERY_COPY)/tb/txbf_reset_x_tb.sv CLOCK_ODB=$(RECOVERY_ECO_RESULTS)/6_final.odb \
  CLOCK_REPORT=$(RECOVERY_CLOCKS)
RECOVERY_PORT_VARS = PORT_REPORT_ODB=$(RECOVERY_ECO_RESULTS)/6_final.odb PORT_REPORT_SIGNOFF=$(SIGNOFF_OUT_RECOVERY) \
  PORT_REPORT_DIR=build/ports_$(RECOVERY)
CHECK_FLOORPLAN_RECOVERY = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) --config $(RECOVERY_CONFIG)
.PHONY: own-checks-$(RECOVERY) check-floorplan-$(RECOVERY) figures-$(RECOVERY)

own-checks-$(RECOVERY): layout-$(RECOVERY) synth-$(RECOVERY)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_RECOVERY) $(RECOVERY_CHECK_VARS)

$(RECOVERY_PLACED_DEF): $(RECOVERY_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

check-floorplan-$(RECOVERY): $(RECOVERY_FLOORPLAN_DEF) $(RECOVERY_PLACED_DEF)
	$(CHECK_FLOORPLAN_RECOVERY) $(RECOVERY_FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN_RECOVERY) $(PLACED_CHECKS) $(RECOVERY_PLACED_DEF)

# Targets of release 1.2 that sign-off does not measure; reads the clock report of make clock-report
figures-$(RECOVERY): $(RECOVERY_ECO_RESULTS)/6_final.gds
	python3 scripts/release_figures.py --def $(RECOVERY_ECO_RESULTS)/6_final.def \
	  --congestion $(RECOVERY_CONGESTION) --clock-report $(RECOVERY_CLOCKS) \
	  --max-hold-buffers 3400 --max-overflow 0 --max-skew 46.1 --max-slew 60

# Release 1.3, the 1.2 GHz grade: the function of 1.2 from its own patched copy, synthesized and laid
# out again at 833/1,666 ps in the outline of 1.2, with its own settings (flow/1.3/config.mk) and
# build folder, then the timing ECO
GRADE_SCRIPTS = $(wildcard flow/$(GRADE)/*.tcl)
KEEP_SYNTH_GRADE = -o $(abspath $(GRADE_RESULTS))/1_2_yosys.v -o $(abspath $(GRADE_RESULTS))/1_2_yosys.sdc
KEEP_SYNTH_GRADE_ECO = -o $(abspath $(GRADE_ECO_RESULTS))/1_2_yosys.v -o $(abspath $(GRADE_ECO_RESULTS))/1_2_yosys.sdc
grade_layout = TXBF_REPAIR_HOOK=$(abspath $(GRADE_REPAIR_HOOK)) \
  $(call layout,$(GRADE_NETLIST),$(1),$(2),$(GRADE_CONFIG))
.PHONY: copy-$(GRADE) synth-$(GRADE) place-$(GRADE) cts-$(GRADE) grt-$(GRADE) route-$(GRADE) layout-$(GRADE)

copy-$(GRADE): $(GRADE_COPY)/design.json

synth-$(GRADE): $(GRADE_NETLIST)

place-$(GRADE): $(GRADE_RESULTS)/3_place.odb

cts-$(GRADE): $(GRADE_RESULTS)/4_cts.odb

grt-$(GRADE): $(GRADE_RESULTS)/5_1_grt.odb

route-$(GRADE): $(GRADE_RESULTS)/5_route.odb

layout-$(GRADE): $(GRADE_ECO_RESULTS)/6_final.gds

# The copy of 1.3 states the grade's clocks, and its bench runs at 833 ps
$(GRADE_COPY)/design.json: design.json $(RTL_SOURCES) $(wildcard tb/*) $(GRADE_PATCHES) scripts/eco_copy.py
	python3 scripts/eco_copy.py --out $(GRADE_COPY) $(addprefix --patch ,$(GRADE_PATCHES)) \
	  --clock core_clk=0.833 --clock cfg_clk=1.666 --plusarg +period_ns=0.833 \
	  --flow-config $(GRADE_CONFIG) --flow-sdc $(GRADE_SDC)

$(GRADE_NETLIST): FUNC_SDC = $(GRADE_SDC)
$(GRADE_NETLIST): $(GRADE_COPY)/design.json $(GRADE_SDC) tools/synth.tcl
	rm -rf $(GRADE_SYNTH_DIR)/rtl && mkdir -p $(GRADE_SYNTH_DIR)/rtl && cp $(GRADE_COPY_RTL) $(GRADE_SYNTH_DIR)/rtl/
	$(call synthesize,$(GRADE_SYNTH_DIR),$(addprefix $(GRADE_SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES))),$(TOP_PARAMETERS))

$(GRADE_RESULTS)/2_floorplan.odb: $(GRADE_NETLIST) $(LAYOUT_SCRIPTS) flow/config.mk $(RECOVERY_CONFIG) \
                                  $(GRADE_CONFIG) $(GRADE_SCRIPTS) $(GRADE_SDC) constraints/txbf_flow.sdc
	$(call grade_layout,$(GRADE_VARIANT),floorplan)

$(GRADE_RESULTS)/3_place.odb: $(GRADE_RESULTS)/2_floorplan.odb $(wildcard flow/$(RECOVERY)/*.tcl) $(GRADE_SCRIPTS)
	rm -f $(GRADE_RESULTS)/3_*
	$(call grade_layout,$(GRADE_VARIANT),$(KEEP_SYNTH_GRADE) place)

$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/3_place.odb $(RECOVERY_CTS_SCRIPTS) $(GRADE_REPAIR_HOOK)
	rm -f $(GRADE_RESULTS)/4_*
	$(call grade_layout,$(GRADE_VARIANT),$(KEEP_SYNTH_GRADE) cts)

$(GRADE_RESULTS)/5_1_grt.odb: $(GRADE_RESULTS)/4_cts.odb
	rm -f $(GRADE_RESULTS)/5_*
	$(call grade_layout,$(GRADE_VARIANT),$(KEEP_SYNTH_GRADE) grt)

$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_1_grt.odb
	$(call grade_layout,$(GRADE_VARIANT),$(KEEP_SYNTH_GRADE) -o $(abspath $(@D))/5_1_grt.odb route)

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/5_route.odb
	rm -f $(GRADE_RESULTS)/6_*
	$(call grade_layout,$(GRADE_VARIANT),$(KEEP_SYNTH_GRADE) finish)

$(GRADE_ECO_RESULTS)/6_1_fill.odb: ECO_HOOK = $(GRADE_ECO_HOOK)
$(GRADE_ECO_RESULTS)/6_1_fill.odb: $(GRADE_RESULTS)/5_route.odb flow/eco.tcl $(GRADE_ECO_HOOK)
	rm -rf $(GRADE_ECO_RESULTS) && mkdir -p $(GRADE_ECO_RESULTS)
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_2_yosys.sdc $(GRADE_ECO_RESULTS)/
	$(call eco,$(GRADE_VARIANT),$@,$(GRADE_ECO_RESULTS)/6_1_fill.sdc,,,,$(GRADE_CONFIG),$(GRADE_NETLIST))

$(GRADE_ECO_RESULTS)/6_final.gds: $(GRADE_ECO_RESULTS)/6_1_fill.odb flow/final_rc.tcl
	$(call grade_layout,$(GRADE_ECO_VARIANT),$(KEEP_SYNTH_GRADE_ECO) do-6_report do-gds)

# Setup and hold of a routed database by path class at the 1.2 GHz grade (runs/speed_1.2.rst), one
# corner per run of the timer on sign-off's SPEF files and with sign-off's cell libraries, whose
# sequential ones it keeps under its own liberty folder. SPEED_ODB and SPEED_SIGNOFF name the database
# and the sign-off run that extracted it; nothing there is written.
SPEED_BUILD ?= build
SPEED_ODB ?= $(SPEED_BUILD)/flow/results/asap7/$(TOP)/release_1.2_eco/6_final.odb
SPEED_SIGNOFF ?= $(SPEED_BUILD)/signoff/$(TOP)_1.2
SPEED_FUNC_SDC ?= constraints/txbf_func_1.3.sdc
SPEED_SHIFT_SDC ?= constraints/txbf_shift.sdc
SPEED_DIR ?= build/speed
SPEED_RECORD ?= $(SPEED_DIR)/speed.txt
SPEED_CUTS ?= 175 212
SPEED_NEAR ?= 108
# --all-paths lists the worst paths of each class where none fails, as on a closed layout
SPEED_OPTIONS ?=
speed_libs = $(foreach vt,RVT LVT SLVT,\
               $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(abspath $(SPEED_SIGNOFF))/liberty$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(ASAP7_LIB)/fakeram_256x128.lib
# $(call speed_run,MODE,CORNER,SDC)
speed_run = $(call layout_script,scripts/speed_classes.tcl,$(SPEED_DIR)/$(1)_$(2).log,\
  SPEED_LIBS="$(strip $(call speed_libs,$(2)))" SPEED_ODB=$(abspath $(SPEED_ODB)) \
  SPEED_SPEF=$(abspath $(SPEED_SIGNOFF))/parasitics/$(2).spef SPEED_SDC=$(abspath $(3)) \
  SPEED_MODE=$(1) SPEED_CORNER=$(2) SPEED_DIR=$(SPEED_DIR) SPEED_CUTS="$(SPEED_CUTS)" SPEED_NEAR=$(SPEED_NEAR))

.PHONY: speed-analysis

speed-analysis:
	@for file in $(SPEED_ODB) $(foreach corner,SS TT FF,$(SPEED_SIGNOFF)/parasitics/$(corner).spef $(call speed_libs,$(corner))); do \
	  test -s $$file || { echo "speed-analysis: missing $$file"; exit 1; }; done
	mkdir -p $(SPEED_DIR)
	$(foreach corner,SS TT FF,$(call speed_run,func,$(corner),$(SPEED_FUNC_SDC)) && $(call speed_run,shift,$(corner),$(SPEED_SHIFT_SDC)) && ) true
	python3 scripts/speed_classes.py $(SPEED_DIR) --near $(SPEED_NEAR) --swap-list $(SPEED_DIR)/swap_list.tsv > /dev/null
	$(call layout_script,scripts/speed_swap.tcl,$(SPEED_DIR)/swap.log,\
	  SPEED_LIBS="$(strip $(call speed_libs,SS))" SPEED_ODB=$(abspath $(SPEED_ODB)) \
	  SPEED_SPEF=$(abspath $(SPEED_SIGNOFF))/parasitics/SS.spef SPEED_SDC=$(abspath $(SPEED_FUNC_SDC)) \
	  SPEED_DIR=$(SPEED_DIR) SPEED_SWAP_LIST=$(SPEED_DIR)/swap_list.tsv)
	python3 scripts/speed_classes.py $(SPEED_DIR) --near $(SPEED_NEAR) --swap $(SPEED_DIR)/swap.tsv \
	  --leakage-libs $(filter %.lib %.lib.gz,$(call speed_libs,TT)) --paths-out $(SPEED_DIR)/worst_paths.tsv \
	  $(SPEED_OPTIONS) | tee $(SPEED_RECORD)

# Own checks of release 1.3: those of 1.2 on the 1.3 database, its patched copy and its synthesis, with
# its own SDC, and the figures that its goals name beside sign-off's against the targets of 1.3
GRADE_PLACED_DEF := $(FLOW_BUILD)/$(TOP)_$(GRADE_VARIANT)_placed.def
GRADE_FLOORPLAN_DEF := $(FLOW_BUILD)/$(TOP)_$(GRADE_VARIANT)_floorplan.def
GRADE_CLOCKS := $(FLOW_BUILD)/$(TOP)_$(GRADE_ECO_VARIANT)_clocks.txt
GRADE_CONGESTION := build/flow/reports/asap7/$(TOP)/$(GRADE_VARIANT)/congestion_post_recover_power.rpt
OWN_CHECKS_GRADE := check-floorplan-$(GRADE) check-routed scan-sim reset-x reset-x-netlist clock-report \
                    route-report figures-$(GRADE)
GRADE_CHECK_VARS = FUNC_SDC=$(GRADE_SDC) ROUTED_RESULTS=$(GRADE_ECO_RESULTS) SLICE_SITES=$(RECOVERY_SLICE_SITES) \
  ROUTED_TIMING=$(FLOW_BUILD)/$(TOP)_$(GRADE_ECO_VARIANT)_routed_timing.txt \
  SCAN_DIR=$(FLOW_BUILD)/scan_$(GRADE_ECO_VARIANT) RESET_X_DIR=build/reset_x_$(GRADE) \
  RESET_X_SOURCES="$(GRADE_COPY_RTL)" RESET_X_NETLIST=$(GRADE_NETLIST) \
  RESET_X_TB=$(GRADE_COPY)/tb/txbf_reset_x_tb.sv CLOCK_ODB=$(GRADE_ECO_RESULTS)/6_final.odb \
  CLOCK_REPORT=$(GRADE_CLOCKS)
GRADE_PORT_VARS = FUNC_SDC=$(GRADE_SDC) PORT_REPORT_ODB=$(GRADE_ECO_RESULTS)/6_final.odb \
  PORT_REPORT_SIGNOFF=$(SIGNOFF_OUT_GRADE) PORT_REPORT_DIR=build/ports_$(GRADE)
CHECK_FLOORPLAN_GRADE = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) --config $(GRADE_CONFIG)
.PHONY: own-checks-$(GRADE) check-floorplan-$(GRADE) figures-$(GRADE)

own-checks-$(GRADE): layout-$(GRADE) synth-$(GRADE)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_GRADE) $(GRADE_CHECK_VARS)

$(GRADE_FLOORPLAN_DEF): $(GRADE_RESULTS)/2_floorplan.odb
	$(call write_def,$<,$@)

$(GRADE_PLACED_DEF): $(GRADE_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

check-floorplan-$(GRADE): $(GRADE_FLOORPLAN_DEF) $(GRADE_PLACED_DEF)
	$(CHECK_FLOORPLAN_GRADE) $(GRADE_FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN_GRADE) $(PLACED_CHECKS) $(GRADE_PLACED_DEF)

# Targets of release 1.3 that sign-off does not measure; reads the clock report of make clock-report.
# The overflow may not exceed that of 1.2, whose slice order and register places 1.3 keeps.
figures-$(GRADE): $(GRADE_ECO_RESULTS)/6_final.gds
	python3 scripts/release_figures.py --def $(GRADE_ECO_RESULTS)/6_final.def \
	  --congestion $(GRADE_CONGESTION) --clock-report $(GRADE_CLOCKS) \
	  --max-hold-buffers 3000 --max-overflow 104 --max-skew 40 --max-slew 60

# Release 1.4: the function and clocks of 1.3, with the revision field of the ID register in tie
# cells behind a wrapper (eco/txbf_1.4_rtl.patch), synthesized and laid out again in the footprint of
# 1.3 with spare cell groups (flow/1.4), then the timing ECO
SPARE_SCRIPTS = $(filter-out flow/$(SPARE)/eco_repair.tcl flow/$(SPARE)/channel_taps.tcl,$(wildcard flow/$(SPARE)/*.tcl)) \
                scripts/spare_places.py
KEEP_SYNTH_SPARE = -o $(abspath $(SPARE_RESULTS))/1_2_yosys.v -o $(abspath $(SPARE_RESULTS))/1_2_yosys.sdc
KEEP_SYNTH_SPARE_ECO = -o $(abspath $(SPARE_ECO_RESULTS))/1_2_yosys.v -o $(abspath $(SPARE_ECO_RESULTS))/1_2_yosys.sdc
spare_layout = TXBF_REPAIR_HOOK=$(abspath $(GRADE_REPAIR_HOOK)) \
  $(call layout,$(SPARE_NETLIST),$(1),$(2),$(SPARE_CONFIG))
.PHONY: copy-$(SPARE) synth-$(SPARE) place-$(SPARE) cts-$(SPARE) grt-$(SPARE) route-$(SPARE) layout-$(SPARE) \
        place-defs-$(SPARE)

copy-$(SPARE): $(SPARE_COPY)/design.json

synth-$(SPARE): $(SPARE_NETLIST)

place-$(SPARE): $(SPARE_RESULTS)/3_place.odb

cts-$(SPARE): $(SPARE_RESULTS)/4_cts.odb

grt-$(SPARE): $(SPARE_RESULTS)/5_1_grt.odb

route-$(SPARE): $(SPARE_RESULTS)/5_route.odb

layout-$(SPARE): $(SPARE_ECO_RESULTS)/6_final.gds

$(SPARE_COPY)/design.json: design.json $(RTL_SOURCES) $(wildcard tb/*) $(SPARE_PATCHES) scripts/eco_copy.py
	python3 scripts/eco_copy.py --out $(SPARE_COPY) $(addprefix --patch ,$(SPARE_PATCHES)) \
	  --add-file rtl/txbf_revision.sv=rtl/txbf_clock_gate.sv \
	  --clock core_clk=0.833 --clock cfg_clk=1.666 --plusarg +period_ns=0.833 \
	  --flow-config $(SPARE_CONFIG) --flow-sdc $(SPARE_SDC)

$(SPARE_NETLIST): FUNC_SDC = $(SPARE_SDC)
$(SPARE_NETLIST): $(SPARE_COPY)/design.json $(SPARE_SDC) tools/synth.tcl
	rm -rf $(SPARE_SYNTH_DIR)/rtl && mkdir -p $(SPARE_SYNTH_DIR)/rtl && cp $(SPARE_COPY_RTL) $(SPARE_SYNTH_DIR)/rtl/
	$(call synthesize,$(SPARE_SYNTH_DIR),$(addprefix $(SPARE_SYNTH_DIR)/rtl/,$(notdir $(SPARE_RTL_SOURCES))),$(TOP_PARAMETERS))

$(SPARE_RESULTS)/2_floorplan.odb: $(SPARE_NETLIST) $(LAYOUT_SCRIPTS) flow/config.mk $(RECOVERY_CONFIG) $(GRADE_CONFIG) \
                                  $(SPARE_CONFIG) $(GRADE_SCRIPTS) $(SPARE_SDC) constraints/txbf_flow.sdc
	$(call spare_layout,$(SPARE_VARIANT),floorplan)

$(SPARE_RESULTS)/3_place.odb: $(SPARE_RESULTS)/2_floorplan.odb $(wildcard flow/$(RECOVERY)/*.tcl) $(SPARE_SCRIPTS)
	rm -f $(SPARE_RESULTS)/3_*
	$(call spare_layout,$(SPARE_VARIANT),$(KEEP_SYNTH_SPARE) place)

$(SPARE_RESULTS)/4_cts.odb: $(SPARE_RESULTS)/3_place.odb $(RECOVERY_CTS_SCRIPTS) $(SPARE_SCRIPTS) $(GRADE_REPAIR_HOOK)
	rm -f $(SPARE_RESULTS)/4_*
	$(call spare_layout,$(SPARE_VARIANT),$(KEEP_SYNTH_SPARE) cts)

$(SPARE_RESULTS)/5_1_grt.odb: $(SPARE_RESULTS)/4_cts.odb
	rm -f $(SPARE_RESULTS)/5_*
	$(call spare_layout,$(SPARE_VARIANT),$(KEEP_SYNTH_SPARE) grt)

$(SPARE_RESULTS)/5_route.odb: $(SPARE_RESULTS)/5_1_grt.odb
	$(call spare_layout,$(SPARE_VARIANT),$(KEEP_SYNTH_SPARE) -o $(abspath $(@D))/5_1_grt.odb route)

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/5_route.odb
	rm -f $(SPARE_RESULTS)/6_*
	$(call spare_layout,$(SPARE_VARIANT),$(KEEP_SYNTH_SPARE) finish)

# The routed ECO's hook is that of 1.3 followed by the taps beside the channel groups
$(SPARE_ECO_RESULTS)/6_1_fill.odb: ECO_HOOK = flow/$(SPARE)/eco_repair.tcl
$(SPARE_ECO_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/5_route.odb flow/eco.tcl $(GRADE_ECO_HOOK) \
                                   flow/$(SPARE)/eco_repair.tcl flow/$(SPARE)/channel_taps.tcl
	rm -rf $(SPARE_ECO_RESULTS) && mkdir -p $(SPARE_ECO_RESULTS)
	cp $(SPARE_RESULTS)/1_2_yosys.v $(SPARE_RESULTS)/1_2_yosys.sdc $(SPARE_ECO_RESULTS)/
	$(call eco,$(SPARE_VARIANT),$@,$(SPARE_ECO_RESULTS)/6_1_fill.sdc,,,TXBF_ECO_REPAIR_TCL=$(abspath $(GRADE_ECO_HOOK)),$(SPARE_CONFIG),$(SPARE_NETLIST))

$(SPARE_ECO_RESULTS)/6_final.gds: $(SPARE_ECO_RESULTS)/6_1_fill.odb flow/final_rc.tcl
	$(call spare_layout,$(SPARE_ECO_VARIANT),$(KEEP_SYNTH_SPARE_ECO) do-6_report do-gds)

# Own checks of release 1.4: those of 1.3 on the 1.4 database, its patched copy and its synthesis,
# the figures that its goals name, and the spare check on the placed and the routed design. The
# four-state simulations read the kit's tie cell models renamed for the SLVT cells of the revision
# field, as the netlist simulation does for every cell.
SPARE_FLOORPLAN_DEF := $(FLOW_BUILD)/$(TOP)_$(SPARE_VARIANT)_floorplan.def
SPARE_PLACED_DEF := $(FLOW_BUILD)/$(TOP)_$(SPARE_VARIANT)_placed.def
SPARE_CLOCKS := $(FLOW_BUILD)/$(TOP)_$(SPARE_ECO_VARIANT)_clocks.txt
SPARE_CONGESTION := build/flow/reports/asap7/$(TOP)/$(SPARE_VARIANT)/congestion_post_recover_power.rpt
OWN_CHECKS_SPARE := check-floorplan-$(SPARE) check-spares-$(SPARE) check-routed check-spares-routed-$(SPARE) \
                    scan-sim reset-x reset-x-netlist clock-report route-report figures-$(SPARE)
SPARE_CHECK_VARS = FUNC_SDC=$(SPARE_SDC) ROUTED_RESULTS=$(SPARE_ECO_RESULTS) SLICE_SITES=$(RECOVERY_SLICE_SITES) \
  ROUTED_TIMING=$(FLOW_BUILD)/$(TOP)_$(SPARE_ECO_VARIANT)_routed_timing.txt \
  SCAN_DIR=$(FLOW_BUILD)/scan_$(SPARE_ECO_VARIANT) SCAN_UNSCANNED="spare_*_DFFHQNx1_* $$(grep -c -v '^\#' $(SPARE_RESULTS)/spare_groups.tsv | awk '{print 2 * $$1}')" \
  RESET_X_DIR=build/reset_x_$(SPARE_VARIANT) \
  RESET_X_SOURCES="$(SPARE_COPY_RTL) $(SPARE_TIE_MODELS)" RESET_X_NETLIST=$(SPARE_NETLIST) \
  RESET_X_TB=$(SPARE_COPY)/tb/txbf_reset_x_tb.sv CLOCK_ODB=$(SPARE_ECO_RESULTS)/6_final.odb \
  CLOCK_REPORT=$(SPARE_CLOCKS)
SPARE_PORT_VARS = FUNC_SDC=$(SPARE_SDC) PORT_REPORT_ODB=$(SPARE_ECO_RESULTS)/6_final.odb \
  PORT_REPORT_SIGNOFF=$(SIGNOFF_OUT_SPARE) PORT_REPORT_DIR=build/ports_$(SPARE_VARIANT)
CHECK_FLOORPLAN_SPARE = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) --config $(SPARE_CONFIG)
.PHONY: own-checks-$(SPARE) check-floorplan-$(SPARE) check-floorplan-selftest-$(SPARE) figures-$(SPARE)

own-checks-$(SPARE): layout-$(SPARE) synth-$(SPARE) $(SPARE_TIE_MODELS)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_SPARE) $(SPARE_CHECK_VARS)

$(SPARE_TIE_MODELS): $(SPARE_COPY)/design.json
	awk '/^module TIE(HI|LO)x1_ASAP7_75t_R/,/^endmodule/' $(ASAP7_MODELS)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' > $@
	test $$(grep -c '^module TIE' $@) -eq 2

$(SPARE_FLOORPLAN_DEF): $(SPARE_RESULTS)/2_floorplan.odb
	$(call write_def,$<,$@)

$(SPARE_PLACED_DEF): $(SPARE_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

place-defs-$(SPARE): $(SPARE_FLOORPLAN_DEF) $(SPARE_PLACED_DEF)

check-floorplan-$(SPARE): $(SPARE_FLOORPLAN_DEF) $(SPARE_PLACED_DEF)
	$(CHECK_FLOORPLAN_SPARE) $(SPARE_FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN_SPARE) $(PLACED_CHECKS) $(SPARE_PLACED_DEF)

# The floorplan check's self-test on the placed design of 1.4, whose channels are held by pieces
check-floorplan-selftest-$(SPARE): $(SPARE_PLACED_DEF)
	python3 scripts/check_floorplan_selftest.py scripts/check_floorplan.py $(SPARE_PLACED_DEF) \
	  --lef $(CELL_LEFS) --config $(SPARE_CONFIG) $(PLACED_CHECKS) --sites $(RECOVERY_SLICE_SITES)

# Targets of release 1.4 that sign-off does not measure, as for 1.3
figures-$(SPARE): $(SPARE_ECO_RESULTS)/6_final.gds
	python3 scripts/release_figures.py --def $(SPARE_ECO_RESULTS)/6_final.def \
	  --congestion $(SPARE_CONGESTION) --clock-report $(SPARE_CLOCKS) \
	  --max-hold-buffers 3000 --max-overflow 104 --max-skew 40 --max-slew 60

# Spares on the placed and on the routed design: every group whole by kind against the stage's own
# list, every logic cell within reach of a group, inputs tied or on the tree, outputs open, none on a
# slice site or in a keep-out, and the revision cells paired. The self-test must see a group removed,
# a floating input and a loaded output.
SPARE_REACH ?= 30
CHECK_SPARES = python3 scripts/check_spares.py --lef $(CELL_LEFS) --config $(SPARE_CONFIG) \
  --groups-file $(SPARE_RESULTS)/spare_groups.tsv --sites $(RECOVERY_SLICE_SITES) --reach $(SPARE_REACH)
SPARE_MAP ?= build/views/$(TOP)_spares.tsv
.PHONY: check-spares-$(SPARE) check-spares-routed-$(SPARE) check-spares-selftest check-spares-selftest-$(SPARE) spare-map

check-spares-$(SPARE): $(SPARE_PLACED_DEF)
	$(CHECK_SPARES) $(SPARE_PLACED_DEF)

check-spares-routed-$(SPARE): $(SPARE_ECO_RESULTS)/6_final.gds
	$(CHECK_SPARES) $(SPARE_ECO_RESULTS)/6_final.def

check-spares-selftest check-spares-selftest-$(SPARE): $(SPARE_PLACED_DEF)
	python3 scripts/check_spares_selftest.py scripts/check_spares.py $(SPARE_PLACED_DEF) \
	  --lef $(CELL_LEFS) --config $(SPARE_CONFIG) --groups-file $(SPARE_RESULTS)/spare_groups.tsv \
	  --sites $(RECOVERY_SLICE_SITES) --reach $(SPARE_REACH)

spare-map: $(SPARE_ECO_RESULTS)/6_final.gds
	mkdir -p $(dir $(SPARE_MAP))
	python3 scripts/spare_map.py $(SPARE_ECO_RESULTS)/6_final.def --lef $(CELL_LEFS) --out $(SPARE_MAP)

# Qualification trial of release 1.4, not a release: a metal-only change on a copy of its routed
# database sets the revision to 2 and wires spare cells into u_csr (flow/1.4/eco_trial.tsv). Its
# sign-off compares the result with the routed DEF of 1.4, base layers kept, and leaves out the
# function checks, because the ID register reads another revision.
TRIAL_VARIANT := $(SPARE_VARIANT)_trial
TRIAL_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(TRIAL_VARIANT)
TRIAL_CHANGES := flow/$(SPARE)/eco_trial.tsv
TRIAL_ECO_ENV = ECO_CHANGES=$(abspath $(TRIAL_CHANGES))
KEEP_SYNTH_TRIAL = -o $(abspath $(TRIAL_RESULTS))/1_2_yosys.v -o $(abspath $(TRIAL_RESULTS))/1_2_yosys.sdc
SIGNOFF_OUT_TRIAL ?= build/signoff/$(TOP)_$(SPARE)_trial
.PHONY: eco-trial-$(SPARE) signoff-eco-trial-$(SPARE)

eco-trial-$(SPARE): $(TRIAL_RESULTS)/6_final.gds

$(TRIAL_RESULTS)/6_1_fill.odb: $(SPARE_ECO_RESULTS)/6_final.gds flow/eco_metal.tcl $(TRIAL_CHANGES)
	rm -rf $(TRIAL_RESULTS) && mkdir -p $(TRIAL_RESULTS)
	cp $(SPARE_ECO_RESULTS)/1_2_yosys.v $(SPARE_ECO_RESULTS)/1_2_yosys.sdc $(TRIAL_RESULTS)/
	cp $(SPARE_ECO_RESULTS)/6_final.odb $(TRIAL_RESULTS)/6_0_start.odb
	cp $(SPARE_ECO_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_0_start.sdc
	$(call eco,$(TRIAL_VARIANT),$@,$(TRIAL_RESULTS)/6_1_fill.sdc,flow/eco_metal.tcl,6_0_eco_metal,$(TRIAL_ECO_ENV),$(SPARE_CONFIG),$(SPARE_NETLIST))

$(TRIAL_RESULTS)/6_final.gds: $(TRIAL_RESULTS)/6_1_fill.odb flow/final_rc.tcl
	$(call spare_layout,$(TRIAL_VARIANT),$(KEEP_SYNTH_TRIAL) do-6_report do-gds)

signoff-eco-trial-$(SPARE): eco-trial-$(SPARE) synth-$(SPARE)
	signoff run signoff/$(TOP)_$(SPARE)_trial.toml --only frozen,routing,parasitics,corners,slack \
	  --out $(SIGNOFF_OUT_TRIAL) -j 4

# Release 1.4.1: the rules of 1.4 on its own copy, synthesis, layout folders and sign-off run
REPAIR_GOALS := copy synth place cts grt route layout place-defs own-checks figures check-floorplan \
                check-floorplan-selftest check-spares check-spares-routed check-spares-selftest
.PHONY: $(addsuffix -$(REPAIR),$(REPAIR_GOALS)) repair-function

$(addsuffix -$(REPAIR),$(REPAIR_GOALS)):
	$(MAKE) --no-print-directory $(patsubst %-$(REPAIR),%-$(SPARE),$@) $(REPAIR_VARS)

repair-function:
	$(MAKE) --no-print-directory spare-function $(REPAIR_VARS)

# The bench of 1.4.1 on the RTL of 1.4: the run of the aborts, which carries the report-tail test, must
# fail on that test, and every other run pass.
TAIL_BENCH_ONLY := build/eco/$(SPARE)-report-tail
TAIL_SELFTEST_OUT := build/eco/selftest-report-tail
TAIL_MESSAGE := report tail after
.PHONY: report-tail-selftest

report-tail-selftest:
	python3 scripts/eco_copy.py --out $(TAIL_BENCH_ONLY) $(addprefix --patch ,$(SPARE_PATCHES) eco/txbf_$(REPAIR)_bench.patch) \
	  --add-file rtl/txbf_revision.sv=rtl/txbf_clock_gate.sv \
	  --clock core_clk=0.833 --clock cfg_clk=1.666 --plusarg +period_ns=0.833
	status=0; signoff run signoff/$(TOP)_$(REPAIR).toml -D copy=$(TAIL_BENCH_ONLY) --only design,bench \
	  --out $(TAIL_SELFTEST_OUT) -j $(THREADS) || status=$$?; test $$status -eq 1
	python3 -c 'import json, sys; checks = json.load(open("$(TAIL_SELFTEST_OUT)/report.json"))["checks"]; \
	  failed = [item["text"] for check in checks.values() for item in check["items"] if item["status"] != "pass"]; \
	  print(*failed, sep="\n"); sys.exit(not failed or any("test=abort" not in text for text in failed))'
	grep -q -E '^BENCH FAIL .*$(TAIL_MESSAGE) (abort|error 1|error 4) ' $(TAIL_SELFTEST_OUT)/bench/run.test=abort*.log \
	  || { echo "report-tail-selftest: the run of the aborts did not fail on the report tail"; exit 1; }
	@echo "report-tail-selftest: the bench fails on the RTL of $(SPARE) through its report-tail test alone"
