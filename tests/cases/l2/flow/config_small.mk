export DESIGN_NAME = l2_small
export DESIGN_NICKNAME = l2_small
export L2_RAMS = RM_IHPSG13_1P_1024x8_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
include $(L2_FLOW_DIR)/common.mk

export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1.0
export MACRO_PLACE_HALO = 10 10
