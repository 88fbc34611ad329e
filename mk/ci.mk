CI_BLOCK ?= core_ci
CI_CORES ?= 5
CI_JUDGE_CORES ?= 3
CI_TIMES ?= build/ci-times.txt
CI_L2_BLOCK ?= l2_ci
CI_L2_CORES ?= 4

# judge.mk takes a block's run configuration as it is read, and mk/l2_ci.mk comes after it
ECO_CONFIG_l2_ci ?= tests/cases/l2/eco_ci.toml

# each step is a serial make that stops at its first error, since the flow's own makefile is not safe under -j or -k
ci_make = $(MAKE) --no-print-directory -j1 -S
ci_block = BLOCK=$(CI_BLOCK)
ci_l2_block = BLOCK=$(CI_L2_BLOCK)

# each step prints and keeps its wall time, and passes on its exit status
define ci_step
	@begin=$$(date +%s); $(1); status=$$?; seconds=$$(( $$(date +%s) - begin )); \
		echo "ci: $@ $$seconds s, exit $$status"; echo "$@ $$seconds $$status" >> $(CI_TIMES); exit $$status
endef

.PHONY: ci ci-unit ci-smoke ci-smoke-drop ci-l2-smoke ci-flow ci-run ci-judge-start ci-input-checks \
	ci-held-checks ci-hold-resorts ci-faults ci-reference ci-replay ci-judge-reference ci-judge-result \
	ci-l2-flow ci-l2-run ci-l2-judge-start ci-l2-reference ci-l2-replay ci-l2-judge-reference ci-l2-judge-result \
	ci-l2-reset-gate

# the tests that need no start run beside the flow, and everything that reads the start runs beside the tool
ci: ci-unit ci-smoke ci-smoke-drop ci-l2-smoke ci-judge-start ci-input-checks ci-held-checks ci-hold-resorts \
	ci-faults ci-replay ci-judge-reference ci-judge-result \
	ci-l2-judge-start ci-l2-replay ci-l2-judge-reference ci-l2-judge-result ci-l2-reset-gate

ci-unit:
	$(call ci_step,$(ci_make) unit)

ci-smoke:
	$(call ci_step,$(ci_make) smoke)

ci-smoke-drop:
	$(call ci_step,$(ci_make) smoke-drop)

ci-l2-smoke:
	$(call ci_step,$(ci_make) l2-smoke)

ci-flow:
	$(call ci_step,$(ci_make) eco-start-spef $(ci_block) FLOW_CORES=$(CI_CORES))

ci-run: ci-flow
	$(call ci_step,$(ci_make) eco-run $(ci_block))

ci-judge-start: ci-flow
	$(call ci_step,$(ci_make) eco-judge-start $(ci_block) JUDGE_CORES=$(CI_JUDGE_CORES))

ci-input-checks: ci-flow
	$(call ci_step,$(ci_make) input-checks)

ci-held-checks: ci-flow
	$(call ci_step,$(ci_make) held-checks)

ci-hold-resorts: ci-flow
	$(call ci_step,$(ci_make) hold-resorts)

ci-faults: ci-flow
	$(call ci_step,$(ci_make) faults)

ci-reference: ci-run
	$(call ci_step,$(ci_make) eco-reference $(ci_block))

ci-replay: ci-run
	$(call ci_step,$(ci_make) eco-replay $(ci_block))

ci-judge-reference: ci-reference
	$(call ci_step,$(ci_make) eco-judge-reference $(ci_block) JUDGE_CORES=$(CI_JUDGE_CORES))

ci-judge-result: ci-run
	$(call ci_step,$(ci_make) eco-judge-result $(ci_block) JUDGE_CORES=$(CI_JUDGE_CORES))

# the IHP CI block runs the same steps beside the core's, on its own share of the cores
ci-l2-flow:
	$(call ci_step,$(ci_make) eco-start-spef $(ci_l2_block) L2_CORES=$(CI_L2_CORES))

ci-l2-run: ci-l2-flow
	$(call ci_step,$(ci_make) eco-run $(ci_l2_block))

ci-l2-judge-start: ci-l2-flow
	$(call ci_step,$(ci_make) eco-judge-start $(ci_l2_block) JUDGE_CORES=$(CI_JUDGE_CORES))

ci-l2-reference: ci-l2-run
	$(call ci_step,$(ci_make) eco-reference $(ci_l2_block))

ci-l2-replay: ci-l2-run
	$(call ci_step,$(ci_make) eco-replay $(ci_l2_block))

ci-l2-judge-reference: ci-l2-reference
	$(call ci_step,$(ci_make) eco-judge-reference $(ci_l2_block) JUDGE_CORES=$(CI_JUDGE_CORES))

ci-l2-judge-result: ci-l2-run
	$(call ci_step,$(ci_make) eco-judge-result $(ci_l2_block) JUDGE_CORES=$(CI_JUDGE_CORES))

ci-l2-reset-gate: ci-l2-judge-start ci-l2-judge-result
	$(call ci_step,$(ci_make) l2-reset-gate $(ci_l2_block) STAGE=start && $(ci_make) l2-reset-gate $(ci_l2_block) STAGE=result)
