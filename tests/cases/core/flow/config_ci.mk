export DESIGN_NAME = core_ci
export DESIGN_NICKNAME = core_ci
export CORE_RAMS = fakeram7_256x32
include $(CORE_FLOW_DIR)/common.mk

export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1.5
