# Layout settings for txbf on asap7, by stage of the flow

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TXBF_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = txbf
export DESIGN_NICKNAME = txbf
export PLATFORM = asap7

# Inputs: the netlist comes from our own synthesis step
export VERILOG_FILES =
export SDC_FILE = $(TXBF_ROOT)/constraints/txbf_flow.sdc
export TXBF_SDC_FILE = $(SDC_FILE)
export TXBF_FUNC_SDC = $(TXBF_ROOT)/constraints/txbf_func.sdc

# Libraries: LVT first, SLVT for repair, the slow corner for every stage up to placement.
# The RVT view is loaded for the clock gate that the RTL instantiates and for the port driver.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
export ADDITIONAL_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(ASAP7_LIB)/fakeram_256x128.lib
# Corners from the placement on: setup at the slow corner, hold at all three, since sign-off times
# each and a crossing can miss hold at the typical corner alone. The SRAM has a typical view only,
# which serves all of them.
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(ASAP7_LIB)/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                        $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(ASAP7_LIB)/fakeram_256x128.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                       $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                       $(ASAP7_LIB)/fakeram_256x128.lib
export ADDITIONAL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

# Cells that no step may add. DFFHQx4 and the other flops without a scan twin would escape the
# scan swap, and RVT cells stay limited to what synthesis instantiated. The platform's own list is
# assigned after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                                 DHL* DLL* *_ASAP7_75t_R

# Floorplan: the outline followed from the synthesized area, at 54% with a 4:1 aspect; the core's
# width and height (um) are frozen here since RTL freeze
export TXBF_UTILIZATION = 0.54
export TXBF_ASPECT = 4
export TXBF_CORE_SIZE ?= 465.858 116.640
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros, keep-outs and channel blockages
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TXBF_BANK_HALO = 1.0
export MACRO_ROWS_HALO_X = $(TXBF_BANK_HALO)
export MACRO_ROWS_HALO_Y = $(TXBF_BANK_HALO)

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Repair margins (ps): hold at the fast corner keeps a little over the uncertainty for the
# router's detours
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock trees, then repair with the SDC read again so that port budgets follow the tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Routing, fill and final report. The RTL's clock gates are RVT, so their rows take RVT fill.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                      $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

# Routed ECO (make eco): slack to aim for at every corner on extracted parasitics, in ps. Sign-off
# extracts again with its own via resistances, so the ECO aims a little above zero.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

export SKIP_REPORT_METRICS = 1
