export DESIGN_NAME = l2
export DESIGN_NICKNAME = l2
export L2_RAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_4096x16_c3_bm_bist
include $(L2_FLOW_DIR)/common.mk

export CORE_UTILIZATION = 63.5
export CORE_ASPECT_RATIO = 0.62
export MACRO_PLACE_HALO = 10 10
