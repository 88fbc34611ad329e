export DESIGN_NAME = l2_small
export DESIGN_NICKNAME = l2_ci
export L2_RAMS = RM_IHPSG13_1P_1024x8_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
include $(L2_FLOW_DIR)/common.mk

# both SRAMs are taller than half of a core this small, so they stand side by side along the bottom edge
export CORE_UTILIZATION = 57
export CORE_ASPECT_RATIO = 1.35
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(L2_FLOW_DIR)/macros_ci.tcl
export PRE_IO_PLACEMENT_TCL = $(L2_FLOW_DIR)/io_ci.tcl
