CORE_CI_PERIOD ?= 650

# the CI block is the core's RTL under a top of its own, kept out of rtl/ so that no other block's stamp sees it
CORE_CI_TOP := $(abspath tests/cases/core/ci/core_ci.sv)
CORE_CI_RTL = $(CORE_RTL) $(CORE_CI_TOP)
$(eval $(call orfs_block,core-ci,core_ci,config_ci.mk,$(CORE_CI_PERIOD),CORE_CI_RTL))

.PHONY: core-ci-flow core-ci-start

# judgement of the start
core-ci-start: core-ci-flow
	signoff run signoff/core_ci.toml -D period=$(core-ci_period) --only timing,layout,logic,decks -j $(FLOW_CORES) \
		--out build/signoff-core-ci-start-p$(core-ci_period)
	SIGNOFF_OUT=build/signoff-core-ci-start-p$(core-ci_period) sta -no_init -exit signoff/tns.tcl

ECO_CONFIG_core_ci ?= tests/cases/core/eco_ci.toml
