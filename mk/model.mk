MODEL_DIR ?= tests/cases/l2/model
MODEL_BUILD ?= build/l2-model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_SOURCES = $(sort $(wildcard $(MODEL_DIR)/*.m))
model_targets = $(addprefix model-,$(basename $(notdir $(MODEL_SOURCES))))

.PHONY: model $(model_targets)

model: $(model_targets)
	@test -n "$(MODEL_SOURCES)" || { echo "model: no Murphi model in $(MODEL_DIR)"; exit 1; }

# the verifier exits 1 on a violated property and timeout gives 124, and a log that lacks
# the verdict or the state count (a crash, a killed run) fails too
$(model_targets): model-%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --pack-state off --output $(MODEL_BUILD)/$*.c $<
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s.%N); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
		echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log || [ -z "$$states" ]; then \
		sed -n '/error trace for the error/,/^End of the error trace/p;/^Status:/,$$p' $(MODEL_BUILD)/$*.log; \
		echo "model $*: FAIL (exit $$status), log in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	printf 'model %s: pass, %s in %.1f s\n' $* "$$states" $$seconds
