RELEASE_JOBS ?= 3

.PHONY: eco-judge-replay eco-replay-bars eco-edit-map release

# the macros' outlines for the picture of the edits
edit_map_lef = $(if $(filter l2%,$(BLOCK)),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_*.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef)

# the replay is judged like the run's result, against the same start and reference
eco-judge-replay:
	test -s $(judge_replay)/result.def
	mkdir -p $(judge_dir)
	$(call judge_gds,replay,$(judge_replay))
	$(judge_py) config $(judge_signoff) result --odb $(judge_replay)/result.odb --gds $(judge_dir)/replay.gds \
		--start $(judge_start_odb) $(judge_defines) --out $(judge_dir)/replay.toml
	signoff run $(judge_dir)/replay.toml --only $(or $(JUDGE_CHECKS_$(BLOCK)),$(JUDGE_CHECKS)) -j $(JUDGE_CORES) --out $(judge_dir)/replay \
		> $(judge_dir)/replay.log || test $$? -eq 1
	test -s $(judge_dir)/replay/report.json
	SIGNOFF_OUT=$(judge_dir)/replay $(JUDGE_TNS) > $(judge_dir)/replay.tns || true

eco-replay-bars:
	test -s $(judge_replay)/report.json
	$(judge_py) bars --tool-report $(judge_replay)/report.json --tool-config $(judge_config) \
		--start $(judge_dir)/start --start-tns $(judge_dir)/start.tns \
		--reference $(judge_dir)/reference --reference-tns $(judge_dir)/reference.tns \
		--result $(judge_dir)/replay --result-tns $(judge_dir)/replay.tns > $(judge_dir)/bars-replay.txt; \
		status=$$?; cat $(judge_dir)/bars-replay.txt; exit $$status

eco-edit-map:
	test -s $(judge_eco)/result.def -a -s $(judge_eco)/changes.tcl
	python3 signoff/edit_map.py --def $(judge_eco)/result.def --changes $(judge_eco)/changes.tcl \
		--lef '$(edit_map_lef)' --out $(judge_dir)/$(BLOCK)_edits.png

# one block end to end from its sources: stock flow, start judgement, tool run, reference, replay,
# judgement of all four and both tables of bars; a missed bar still lets every later stage run
release:
	rm -rf $(judge_dir) $(judge_eco) $(judge_ref) $(judge_replay)
	$(MAKE) --no-print-directory $(judge_flow)-flow BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory eco-start-spef BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory -j 2 --output-sync=target eco-run eco-judge-start BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory -j 2 --output-sync=target eco-reference eco-replay BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory -j $(RELEASE_JOBS) --output-sync=target \
		eco-judge-reference eco-judge-result eco-judge-replay BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory eco-edit-map BLOCK=$(BLOCK)
	status=0; \
	$(MAKE) --no-print-directory eco-bars BLOCK=$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory eco-replay-bars BLOCK=$(BLOCK) || status=1; \
	exit $$status
