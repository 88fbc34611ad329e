DRIFT_WINDOW_PS ?= 20
DRIFT_CORES ?= 2
DRIFT_SLACKS ?= sta -no_init -exit signoff/endpoint_slacks.tcl

# judge.mk is read after this file, so its variables are used in recipes only
drift_dir = build/$(BLOCK)-drift
drift_judged = $(judge_dir)/start/report.json

.PHONY: drift drift-start

# sign-off of one stage, timing only
# signoff exits 1 on a failed check, and the start fails on slack by design
define drift_signoff
	$(judge_py) config $(judge_signoff) $(1) --odb $(2) --start $(judge_start_odb) $(judge_defines) \
		--out $(drift_dir)/$(1).toml
	signoff run $(drift_dir)/$(1).toml --only timing -j $(DRIFT_CORES) --out $(drift_dir)/$(1) \
		> $(drift_dir)/$(1).log || test $$? -eq 1
	test -s $(drift_dir)/$(1)/report.json
endef

# endpoint slacks of one stage, with the log shown either way
define drift_slacks
	SIGNOFF_OUT=$(drift_dir)/$(1) SLACKS_OUT=$(drift_dir)/$(1)-slacks $(2) $(DRIFT_SLACKS) \
		> $(drift_dir)/$(1)-slacks.log; status=$$?; cat $(drift_dir)/$(1)-slacks.log; exit $$status
endef

# the start's sign-off is the judge's where the judge has timed this start, else the measurement's own
drift: eco-start-spef
	test -n "$(judge_config)" -a -f "$(judge_config)"
	test -s "$(judge_start_odb)"
	mkdir -p $(drift_dir)
	rm -rf $(drift_dir)/ref $(drift_dir)/reference $(drift_dir)/*-slacks $(drift_dir)/drift.*
	if test -s $(drift_judged) -a $(drift_judged) -nt $(judge_start_odb); then \
		rm -rf $(drift_dir)/start && ln -s $(abspath $(judge_dir)/start) $(drift_dir)/start; \
	elif ! test $(drift_dir)/start/report.json -nt $(judge_start_odb); then \
		rm -rf $(drift_dir)/start && $(MAKE) --no-print-directory drift-start BLOCK=$(BLOCK); \
	fi
	$(call drift_slacks,start,PATH_SLACK_PS=$(DRIFT_WINDOW_PS))
	python3 signoff/drift_set.py --slacks $(drift_dir)/start-slacks --odb $(judge_start_odb) \
		--window-ps $(DRIFT_WINDOW_PS) --out $(drift_dir)/changes.tcl
	bin/delphinium-eco replay $(judge_config) --changes $(drift_dir)/changes.tcl --reroute-only \
		--out $(drift_dir)/ref || test $$? -eq 1
	test -s $(drift_dir)/ref/result.odb
	$(call drift_signoff,reference,$(drift_dir)/ref/result.odb)
	$(call drift_slacks,reference)
	python3 signoff/drift.py --start $(drift_dir)/start-slacks --reference $(drift_dir)/reference-slacks \
		--near-ps $(DRIFT_WINDOW_PS) --json $(drift_dir)/drift.json > $(drift_dir)/drift.txt; \
		status=$$?; cat $(drift_dir)/drift.txt; exit $$status

drift-start:
	mkdir -p $(drift_dir)
	$(call drift_signoff,start,$(judge_start_odb))
