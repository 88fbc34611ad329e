L2_CI_PERIOD ?= 9500

# the IHP CI block is the reduced L2 through a floorplan of its own, whose scripts the stamp hashes too
$(eval $(call l2_block,l2-ci,l2_ci,config_ci.mk,$(L2_CI_PERIOD)))
l2-ci_inputs += $(addprefix $(L2_FLOW_DIR)/,macros_ci.tcl io_ci.tcl)

.PHONY: l2-ci-flow l2-ci-grt l2-ci-start l2-ci-start-spef
