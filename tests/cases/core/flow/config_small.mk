export DESIGN_NAME = core_small
export DESIGN_NICKNAME = core_small
export CORE_RAMS = fakeram7_256x32
include $(CORE_FLOW_DIR)/common.mk

export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1.5
