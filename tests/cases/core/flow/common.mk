export PLATFORM = asap7
export VERILOG_FILES = $(CORE_RTL)
export SDC_FILE = $(CORE_FLOW_DIR)/flow.sdc
export CORE_FLOW_SDC = $(SDC_FILE)

# libraries
# rvt comes first, so synthesis maps to it, flops and clock buffers use it, and repair may swap to lvt and slvt
export ASAP7_USE_VT ?= RVT LVT SLVT
export ADDITIONAL_LEFS = $(foreach ram,$(CORE_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(CORE_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(CORE_FLOW_DIR)/rc.tcl

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = $(PERIOD)
# the platform's full adder map gives ripple chains that set the clock at this size, so adders are left to the
# generic prefix map and the mapper
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 2 2

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL = $(CORE_FLOW_DIR)/macro_room.tcl
export POST_GLOBAL_PLACE_TCL = $(CORE_FLOW_DIR)/macro_room_end.tcl

# clock tree
# timing repair after the tree runs in the hook, once the port budgets follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CORE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(CORE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# reports
# clk_sel is free in the flow's constraints and selects the clock ahead of the reference pins, where report_checks -from never ends
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(CORE_FLOW_DIR)/pre_final_report.tcl
