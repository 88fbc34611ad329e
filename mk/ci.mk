CI_BLOCK ?= core_ci
CI_CORES ?= 5
CI_JUDGE_CORES ?= 3
CI_TIMES ?= build/ci-times.txt

# each step is a serial make that stops at its first error, since the flow's own makefile is not safe under -j or -k
ci_make = $(MAKE) --no-print-directory -j1 -S
ci_block = BLOCK=$(CI_BLOCK)

# each step prints and keeps its wall time, and passes on its exit status
define ci_step
	@begin=$$(date +%s); $(1); status=$$?; seconds=$$(( $$(date +%s) - begin )); \
		echo "ci: $@ $$seconds s, exit $$status"; echo "$@ $$seconds $$status" >> $(CI_TIMES); exit $$status
endef

.PHONY: ci ci-unit ci-smoke ci-smoke-drop ci-l2-smoke ci-flow ci-run ci-judge-start ci-input-checks \
	ci-held-checks ci-hold-resorts ci-faults ci-reference ci-replay ci-judge-reference ci-judge-result

# the tests that need no start run beside the flow, and everything that reads the start runs beside the tool
ci: ci-unit ci-smoke ci-smoke-drop ci-l2-smoke ci-judge-start ci-input-checks ci-held-checks ci-hold-resorts \
	ci-faults ci-replay ci-judge-reference ci-judge-result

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
