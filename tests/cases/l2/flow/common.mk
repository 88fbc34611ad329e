export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(L2_RTL)
export SDC_FILE = $(L2_FLOW_DIR)/func.sdc
export L2_FLOW_SDC = $(SDC_FILE)

# libraries
# the platform's copies of the SRAM Liberty give the read data's capacitance limit in farads where the unit
# is pF, which reads as a violation on every read data net, so the flow takes the PDK's own copies
L2_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(foreach ram,$(L2_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_GDS = $(foreach ram,$(L2_RAMS),$(PLATFORM_DIR)/gds/$(ram).gds)
export ADDITIONAL_LIBS = $(foreach ram,$(L2_RAMS),$(L2_SRAM_LIB)/$(ram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach ram,$(L2_RAMS),$(L2_SRAM_LIB)/$(ram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach ram,$(L2_RAMS),$(L2_SRAM_LIB)/$(ram)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(PERIOD)
# the mapper leaves a buffer on nearly every net here, and repair puts back only those that timing needs
export REMOVE_ABC_BUFFERS = 1

# floorplan
export MAKE_TRACKS = $(L2_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(L2_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(L2_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(L2_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(L2_FLOW_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(L2_FLOW_DIR)/io.tcl

# clock tree
# the library's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(L2_FLOW_DIR)/post_cts.tcl
# in ns, the library's unit
export HOLD_SLACK_MARGIN = 0.05

# finish
# no decap cells, since decaps placed after routing break the kit's rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# reports
# the stage reports took five minutes each at full size, and sign-off judges the result anyway
export SKIP_REPORT_METRICS = 1
