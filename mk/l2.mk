L2_FLOW_DIR := $(abspath tests/cases/l2/flow)
L2_RTL ?= $(sort $(wildcard $(abspath tests/cases/l2/rtl)/*.sv $(abspath tests/cases/l2/rtl)/*.v))
L2_PERIOD ?= 11600
L2_SMALL_PERIOD ?= 11600
L2_CORES ?= 4
L2_FLOW_FILES = common.mk func.sdc tracks.tcl fastroute.tcl macros.tcl tapcell.tcl pdn.tcl io.tcl post_cts.tcl
L2_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: l2-flow l2-small-flow l2-grt l2-small-grt l2-start l2-small-start l2-start-spef l2-small-start-spef

# $(1) target name, $(2) design, $(3) ORFS configuration, $(4) default period in ps
define l2_block
$(1)_period := $$(or $$(PERIOD),$(4))
$(1)_work := $$(abspath build/$(2))
$(1)_results := $$($(1)_work)/results/ihp-sg13g2/$(2)/p$$($(1)_period)
$(1)_stamp := $$($(1)_work)/p$$($(1)_period).stamp
$(1)_orfs := $$(MAKE) --no-print-directory -C $$(FLOW_HOME) -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(L2_FLOW_DIR)/$(3) WORK_HOME=$$($(1)_work) FLOW_VARIANT=p$$($(1)_period) \
	PERIOD=$$($(1)_period) L2_FLOW_DIR=$$(L2_FLOW_DIR) L2_RTL="$$(L2_RTL)" NUM_CORES=$$(L2_CORES)

# the stamp holds a hash of every input of the flow, so it reruns when content changes, never on a date alone
$(1)_inputs = $$(L2_RTL) $$(addprefix $$(L2_FLOW_DIR)/,$(3) $$(L2_FLOW_FILES))
$$($(1)_stamp): FORCE
	@mkdir -p $$(@D)
	@test -n "$$(L2_RTL)" || { echo "no RTL in tests/cases/l2/rtl"; exit 1; }
	@scratch=$$@.$$$$$$$$; { cat $$($(1)_inputs); echo "$$($(1)_period)"; } | sha256sum | cut -d' ' -f1 > $$$$scratch; \
		if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; fi

# a changed stamp clears the variant once, so that the stages kept from a partial run go on to the end
$$($(1)_work)/p$$($(1)_period).clean: $$($(1)_stamp)
	rm -rf $$($(1)_work)/*/ihp-sg13g2/$(2)/p$$($(1)_period)
	touch $$@

$$($(1)_results)/5_1_grt.odb: $$($(1)_work)/p$$($(1)_period).clean
	$$($(1)_orfs) $$@
	@test -s $$@

$$($(1)_results)/6_final.gds: $$($(1)_work)/p$$($(1)_period).clean
	$$($(1)_orfs) finish
	@test -s $$@

$(1)-grt: $$($(1)_results)/5_1_grt.odb
$(1)-flow: $$($(1)_results)/6_final.gds

# start parasitics for the tool, extracted as sign-off extracts them, one file a corner
$$($(1)_results)/start_%.spef: $$($(1)_results)/6_final.gds
	ODB=$$($(1)_results)/6_final.odb RULES=$$(L2_RULES) SPEF=$$@.new CORNER=$$* openroad -no_splash -exit \
		$$(L2_FLOW_DIR)/extract.tcl > $$@.log 2>&1
	mv $$@.new $$@

$(1)_spef = $$($(1)_results)/start_slow.spef $$($(1)_results)/start_fast.spef
$(1)-start-spef: $$($(1)_spef)

# judgement of the start
$(1)-start: $(1)-flow
	signoff run signoff/$(2).toml -D period=$$($(1)_period) --only timing,layout,logic,decks -j $$(L2_CORES) \
		--out build/signoff-$(1)-start-p$$($(1)_period)
	SIGNOFF_OUT=build/signoff-$(1)-start-p$$($(1)_period) sta -no_init -exit signoff/tns.tcl
endef

$(eval $(call l2_block,l2,l2,config.mk,$(L2_PERIOD)))
$(eval $(call l2_block,l2-small,l2_small,config_small.mk,$(L2_SMALL_PERIOD)))

# paths from the synchronized core reset through its gate to the FIFO state that a core reset leaves alone,
# on one judged stage of an L2 block (STAGE=start, reference, result or replay)
.PHONY: l2-reset-gate
l2-reset-gate:
	@case "$(BLOCK)" in l2|l2_ci) ;; *) echo "l2-reset-gate: BLOCK=$(BLOCK) is not an L2 block"; exit 1 ;; esac
	test -s $(judge_dir)/$(STAGE)/report.json
	SIGNOFF_OUT=$(judge_dir)/$(STAGE) sta -no_init -exit signoff/reset_gate.tcl > $(judge_dir)/$(STAGE).gate; \
		status=$$?; cat $(judge_dir)/$(STAGE).gate; exit $$status
