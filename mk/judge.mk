BLOCK ?= core_small
JUDGE_CORES ?= 3
JUDGE_CHECKS ?= timing,placement,macros,grid,routing,antenna,drc,lvs,structure,equiv,frozen
# the L2 slice's clocks are asynchronous, so its crossings are judged too
JUDGE_CHECKS_l2 ?= $(JUDGE_CHECKS),crossings
JUDGE_TNS ?= sta -no_init -exit signoff/tns.tcl
ECO_CONFIG_core ?= tests/cases/core/eco.toml
ECO_CONFIG_core_small ?= tests/cases/core/eco_small.toml
ECO_CONFIG_core_drop ?= tests/cases/core/eco_drop.toml
ECO_CONFIG_l2 ?= tests/cases/l2/eco.toml

judge_flow := $(subst _,-,$(BLOCK))
judge_orfs = $($(judge_flow)_orfs)
judge_period = $($(judge_flow)_period)
judge_defines = -D period=$(judge_period)
judge_dir := build/judge/$(BLOCK)
judge_eco := build/$(BLOCK)-eco
judge_ref := build/$(BLOCK)-ref
judge_replay := build/$(BLOCK)-replay
judge_config := $(ECO_CONFIG_$(BLOCK))
judge_signoff := signoff/$(BLOCK).toml
judge_py := python3 signoff/judge.py
judge_start_odb = $(shell $(judge_py) files $(judge_signoff) odb $(judge_defines))

.PHONY: eco-run eco-reference eco-replay eco-judge eco-judge-start eco-judge-reference eco-judge-result eco-bars eco-all judge-test

judge-test:
	python3 -m unittest discover -s tests/judge

# exit status 1 is a finished run with an open bar-1 violation, which the judge reports
.PHONY: eco-start-spef
eco-start-spef: $(judge_flow)-flow
	$(MAKE) --no-print-directory $(or $($(judge_flow)_spef),$($(judge_flow)_results)/start.spef)

eco-run: eco-start-spef
	test -n "$(judge_config)" -a -f "$(judge_config)"
	bin/delphinium-eco run $(judge_config) --out $(judge_eco) || test $$? -eq 1
	test -s $(judge_eco)/changes.tcl -a -s $(judge_eco)/result.odb -a -s $(judge_eco)/report.json

eco-reference:
	test -s $(judge_eco)/changes.tcl
	bin/delphinium-eco replay $(judge_config) --changes $(judge_eco)/changes.tcl --reroute-only --out $(judge_ref) \
		|| test $$? -eq 1
	test -s $(judge_ref)/result.odb -a -s $(judge_ref)/result.def

# a replay of the whole list must give the run's netlist, masters and placement, and no violation
# that the run's report does not list
eco-replay:
	test -s $(judge_eco)/changes.tcl -a -s $(judge_eco)/result.odb
	bin/delphinium-eco replay $(judge_config) --changes $(judge_eco)/changes.tcl --out $(judge_replay) \
		|| test $$? -eq 1
	grep -q "same netlist, masters and placement" $(judge_replay)/report.json

# the flow's own merge step streams the layout, as it did the start's
define judge_gds
	rm -rf $(judge_dir)/gds-$(1)
	set -- $$($(judge_orfs) WORK_HOME=$(abspath $(judge_dir)/gds-$(1)) FLOW_VARIANT=judge print-RESULTS_DIR print-LOG_DIR \
		| sed -n 's/^[A-Z_]*: //p') && test $$# -eq 2 && mkdir -p $$1 $$2 && cp $(2)/result.def $$1/6_final.def \
		&& $(judge_orfs) WORK_HOME=$(abspath $(judge_dir)/gds-$(1)) FLOW_VARIANT=judge do-gds > $(judge_dir)/gds-$(1).log 2>&1 \
		&& cp $$1/6_final.gds $(judge_dir)/$(1).gds
endef

# signoff and the tns script on one stage
# signoff exits 1 on a failed check and the script on a failed scene, and the bars weigh both from their reports
define judge_stage
	$(judge_py) config $(judge_signoff) $(1) --odb $(2) $(if $(3),--gds $(3)) --start $(judge_start_odb) \
		$(judge_defines) --out $(judge_dir)/$(1).toml
	signoff run $(judge_dir)/$(1).toml --only $(or $(JUDGE_CHECKS_$(BLOCK)),$(JUDGE_CHECKS)) -j $(JUDGE_CORES) --out $(judge_dir)/$(1) \
		> $(judge_dir)/$(1).log || test $$? -eq 1
	test -s $(judge_dir)/$(1)/report.json
	SIGNOFF_OUT=$(judge_dir)/$(1) $(JUDGE_TNS) > $(judge_dir)/$(1).tns || true
endef

# the three stages share nothing, so they may run at once; the start's needs no run of the tool
eco-judge-start:
	test -s "$(judge_start_odb)"
	mkdir -p $(judge_dir)
	$(call judge_stage,start,$(judge_start_odb))

eco-judge-reference:
	test -s $(judge_ref)/result.def
	mkdir -p $(judge_dir)
	$(call judge_gds,reference,$(judge_ref))
	$(call judge_stage,reference,$(judge_ref)/result.odb,$(judge_dir)/reference.gds)

eco-judge-result:
	test -s $(judge_eco)/result.def
	mkdir -p $(judge_dir)
	$(call judge_gds,result,$(judge_eco))
	$(call judge_stage,result,$(judge_eco)/result.odb,$(judge_dir)/result.gds)

eco-bars:
	test -s $(judge_eco)/report.json
	$(judge_py) bars --tool-report $(judge_eco)/report.json --tool-config $(judge_config) \
		--start $(judge_dir)/start --start-tns $(judge_dir)/start.tns \
		--reference $(judge_dir)/reference --reference-tns $(judge_dir)/reference.tns \
		--result $(judge_dir)/result --result-tns $(judge_dir)/result.tns > $(judge_dir)/bars.txt; \
		status=$$?; cat $(judge_dir)/bars.txt; exit $$status

eco-judge:
	test -s $(judge_eco)/report.json -a -s $(judge_ref)/result.def -a -s $(judge_eco)/result.def
	$(MAKE) --no-print-directory eco-judge-start eco-judge-reference eco-judge-result
	$(MAKE) --no-print-directory eco-bars

eco-all:
	$(MAKE) --no-print-directory eco-run BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory eco-reference BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory eco-judge BLOCK=$(BLOCK)
