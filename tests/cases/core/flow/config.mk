export DESIGN_NAME = core
export DESIGN_NICKNAME = core
export CORE_RAMS = fakeram7_256x32 fakeram7_64x21
include $(CORE_FLOW_DIR)/common.mk

export CORE_UTILIZATION = 63
