# Tool commands for the Makefile. Everything that names our synthesis, layout, simulation and
# equivalence tools stays in this file.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# Functional-mode SDC that synthesis, timing reports, views and port reports read; release 1.3 names
# its own
FUNC_SDC ?= constraints/txbf_func.sdc

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# Synthesis at the slow corner: LVT first, then SLVT, the RVT clock gate and port driver, the SRAM
SYNTH_LIBS = $(foreach vt,LVT SLVT,\
               $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/fakeram_256x128.lib
SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_LEF)/fakeram_256x128.lef
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                 *_ASAP7_75t_R
SYNTH_EFFORT ?= medium

# Clock gates inferred on register enables (empty turns them off); the cell named here is taken off
# the dont-use list for synthesis only. Synthesis ties the SE pin of the gates that it infers low,
# which would stop the gated flops in scan shift, so clock_gate_scan.py moves them to scan_en.
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L

# $(call synthesize,OUTPUT_DIR,SOURCES,PARAMETERS)
define synthesize
mkdir -p $(1)
SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
  SYNTH_SOURCES="$(abspath $(2))" SYNTH_PARAMS="$(3)" \
  SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_LEFS="$(strip $(SYNTH_LEFS))" \
  SYNTH_DONT_USE="$(strip $(SYNTH_DONT_USE))" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
$(if $(SYNTH_CLOCK_GATE),python3 tools/clock_gate_scan.py $(1)/$(TOP).v scan_en)
grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# Layout in OpenROAD-flow-scripts, with laypnr in place of openroad. CONFIG defaults to the
# settings of release 1.0.1 (flow/config.mk).
# $(call layout,NETLIST,VARIANT,TARGETS[,CONFIG])
define layout
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(or $(4),flow/config.mk)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) WORK_HOME=$(abspath $(FLOW_BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(1)) FLOW_VARIANT=$(2) $(3)
endef

# $(call write_def,ODB,DEF)
define write_def
LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYPNR) -exit flow/write_def.tcl > $(2).log 2>&1 || (tail $(2).log; exit 1)
endef

# $(call report_timing,ODB,REPORT)
define report_timing
TIMING_LIBS="$(strip $(SYNTH_LIBS))" LAYOUT_ODB=$(1) TIMING_SDC=$(abspath $(FUNC_SDC)) \
  TIMING_REPORT=$(2) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit flow/report_timing.tcl > $(2).log 2>&1 || (tail $(2).log; exit 1)
grep -E "^(worst slack|tns)" $(2).log
endef

# Typical corner, for the clock-pin slew limit and the clock tree report
TYPICAL_LIBS = $(foreach vt,LVT SLVT,\
                 $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                 $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
               $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
               $(ASAP7_LIB)/fakeram_256x128.lib

# $(call clock_report,ODB,SDC,REPORT,SLEW_LIMIT_PS,SPEF)
define clock_report
CLOCK_LIBS="$(strip $(TYPICAL_LIBS))" LAYOUT_ODB=$(1) CLOCK_SDC=$(2) CLOCK_REPORT=$(3) \
  CLOCK_SLEW_LIMIT=$(4) CLOCK_SPEF=$(5) CLOCK_RC=$(ASAP7)/setRC.tcl $(LAYPNR) -exit scripts/clock_report.tcl > $(3).log 2>&1; \
  status=$$?; cat $(3); [ $$status -eq 0 ] || (tail -5 $(3).log; exit 1)
endef

empty :=
space := $(empty) $(empty)
comma := ,

# Equivalence of a layout's netlist with the RTL, scan held off and the scan outputs left out.
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
# The reference holds x where an array is read past its end (txbf_recon's angle buffers) or below
# the triangle, as the findings list. Under golden_x: free the netlist would have to match every
# value of those x, which no register pairing survives, so the job takes them as don't-care.
# The synthesis hints only guide the search. Their first lines ask for clock_gates: as_enables,
# which the proof has not needed, so the clock gates are compared as cells.
# RESETS (such as "core_rst_n: 0, cfg_rst_n: 0") makes the claim start after the resets.
# $(call equivalence,FOLDER,SOURCES,PARAMETERS,NETLIST_COMMAND,SYNTHESIS_HINTS,RESETS[,CANDIDATE_OPTIONS])
# leaves the exit code in FOLDER/status
EQ_BUDGET ?= 1200

define equivalence
rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
$(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach p,$(3),-G $(p)) \
  --remove-port scan_out --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(2) > $(1)/ref.log 2>&1 || (tail $(1)/ref.log; exit 1)
$(4)
python3 tools/eq_candidate.py $(1)/net/layout.v $(1)/net/candidate.v scan_out $(7)
rm $(1)/net/layout.v
cp -r $(5) $(1)/hints
printf '%s\n' \
  "input_paths:" "  - ['ref/ref.v', 'ref/ref.v.boxes']" "  - ['net/candidate.v', 'ref/ref.v.boxes']" \
  "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
  "liberty_files: ['$(subst $(space),'$(comma)$(space)',$(strip $(SYNTH_LIBS)))']" \
  "mode: replace" "golden_x: dont_care" "coarse_cells: true" \
  "clock: ['core_clk', 'cfg_clk']" "control_rule: off" "constants: {scan_en: 0}" \
  $(if $(6),"reset: {$(6)}" "reset_cycles: 8") \
  "hints: ['hints']" "threads: $(THREADS)" "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" "log_file: eqcheck.log" > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status; \
  tail -5 run.log | cut -c 1-400; exit $$status
endef

# The netlist of a layout database, and the synthesized netlist as it stands, for $(call equivalence)
# $(call layout_netlist,ODB,FOLDER) and $(call synthesis_netlist,NETLIST,FOLDER)
define layout_netlist
LAYOUT_ODB=$(1) LAYOUT_NETLIST=$(abspath $(2))/net/layout.v $(LAYPNR) -exit flow/write_netlist.tcl > $(2)/netlist.log 2>&1 || (tail $(2)/netlist.log; exit 1)
endef

define synthesis_netlist
cp $(1) $(2)/net/layout.v
endef

# Hand-off views, see the Makefile
# $(call write_views,ODB,LIBS,SPEF) and $(call write_corner_views,ODB,CORNER,LIBS)
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_TOP=$(TOP) VIEWS_CLOCKS=$(VIEWS_CLOCKS) FLOW_HOME=$(FLOW_HOME)

define write_views
$(VIEWS_ENV) VIEWS_ODB=$(1) VIEWS_LIBS="$(strip $(2))" VIEWS_SPEF=$(abspath $(3)) \
  VIEWS_FUNC_SDC=$(abspath $(FUNC_SDC)) $(LAYPNR) -threads $(THREADS) -exit flow/write_views.tcl \
  > $(VIEWS_DIR)/$(TOP)_views.log 2>&1 || (tail $(VIEWS_DIR)/$(TOP)_views.log; exit 1)
endef

define write_corner_views
$(VIEWS_ENV) VIEWS_ODB=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(strip $(3))" VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS) $(LAYPNR) -threads $(THREADS) -exit flow/write_corner_views.tcl \
  > $(VIEWS_DIR)/$(TOP)_$(2).log 2>&1 || (tail $(VIEWS_DIR)/$(TOP)_$(2).log; exit 1)
grep -E '^views:' $(VIEWS_DIR)/$(TOP)_$(2).log || true
endef

# Scan shift of a layout netlist in zero delay with the kit's cell models; scan_shift_sim.py fills
# in {files}, {top} and {seed}
SCAN_THREADS ?= 2
SCAN_SIMULATOR = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) \
                 --build-threads $(SCAN_THREADS) -f {files} --top {top} --seed {seed}

# Four-state simulation of a testbench from an unknown start, with no randomization. The design's own
# assertions are left out, because before its reset a domain holds unknown data that they would judge.
# A netlist runs in zero delay, with the specify blocks of the cell models off.
# $(call simulate_x,FOLDER,TOP,NETLIST) reads FOLDER/files.f; NETLIST is non-empty for a netlist
SIM_X_THREADS ?= 2

define simulate_x
$(POPPY) sim --no-assert $(if $(3),-nospecify) --threads $(SIM_X_THREADS) --build-threads $(SIM_X_THREADS) \
  -f $(1)/files.f --top $(2) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E "RESET-X|ERROR" $(1)/sim.log | head -20; \
  test $$status -eq 0 && grep -q "^RESET-X PASS" $(1)/sim.log
endef

# Routed ECO through the flow's run target; the timing repair itself is the hook in tools/.
# SCRIPT defaults to the timing ECO (flow/eco.tcl); ENVIRONMENT adds variables for it.
# $(call eco,VARIANT,OUTPUT_ODB,OUTPUT_SDC[,SCRIPT,LOG_STEM,ENVIRONMENT,CONFIG,NETLIST])
ECO_HOOK := tools/eco_repair.tcl
# Release 1.2: repair options for the hooks of flow/1.2, and the routed ECO's hook
RECOVERY_REPAIR_HOOK := tools/repair_1.2.tcl
RECOVERY_ECO_HOOK := tools/eco_repair_1.2.tcl
# Release 1.3: the same repair options, and its routed ECO's hook
GRADE_REPAIR_HOOK := tools/repair_1.2.tcl
GRADE_ECO_HOOK := tools/eco_repair_1.2.tcl
define eco
$(6) ECO_REPAIR_TCL=$(abspath $(ECO_HOOK)) ECO_ODB=$(abspath $(2)) ECO_SDC=$(abspath $(3)) \
  $(call layout,$(or $(8),$(NETLIST)),$(1),run RUN_SCRIPT=$(abspath $(or $(4),flow/eco.tcl)) RUN_LOG_NAME_STEM=$(or $(5),5_4_eco),$(7))
endef

# Slack at output ports on sign-off's parasitics of one corner
# $(call port_timing,ODB,LIBS,SPEF,PORTS,REPORT)
define port_timing
PORT_LIBS="$(strip $(2))" LAYOUT_ODB=$(1) PORT_SDC=$(abspath $(FUNC_SDC)) PORT_SPEF=$(3) \
  PORT_NAMES="$(4)" PORT_REPORT=$(5) $(LAYPNR) -exit scripts/port_timing.tcl > $(5).log 2>&1 || (tail $(5).log; exit 1)
endef

# Slack from scan_en by kind of endpoint in one mode and corner, on given parasitics
# $(call scan_en_timing,ODB,LIBS,SPEF,SDC,REPORT)
define scan_en_timing
SCAN_EN_LIBS="$(strip $(2))" LAYOUT_ODB=$(1) SCAN_EN_SDC=$(abspath $(4)) SCAN_EN_SPEF=$(3) \
  SCAN_EN_REPORT=$(5) $(LAYPNR) -exit scripts/scan_en_timing.tcl > $(5).log 2>&1 || (tail $(5).log; exit 1)
endef

# Analysis script on a layout database, reading its inputs from ENVIRONMENT
# $(call layout_script,SCRIPT,LOG,ENVIRONMENT)
define layout_script
$(3) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail $(2); exit 1)
endef
