BREAKDOWN_MODE ?= alt
BREAKDOWN_CORES ?= 2

# judge.mk is read after this file, so its variables are used in recipes only
breakdown_out = $(judge_dir)/breakdown-$(BREAKDOWN_MODE)

.PHONY: eco-breakdown

# failing setup endpoints of one mode at the slow corner, stage by stage, held against sign-off's slacks
eco-breakdown:
	test -n "$(judge_config)" -a -f "$(judge_config)"
	test -s $(judge_eco)/result.odb -a -s $(judge_dir)/result/report.json -a -s $(judge_dir)/result.tns
	python3 signoff/path_breakdown.py $(judge_config) $(judge_eco) $(judge_dir) --mode $(BREAKDOWN_MODE) \
		--threads $(BREAKDOWN_CORES) --keep $(breakdown_out).tsv > $(breakdown_out).txt; \
		status=$$?; cat $(breakdown_out).txt; exit $$status
