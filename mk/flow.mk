CORE_FLOW_DIR := $(abspath tests/cases/core/flow)
CORE_RTL ?= $(sort $(wildcard $(abspath tests/cases/core/rtl)/*.sv $(abspath tests/cases/core/rtl)/*.v))
CORE_PERIOD ?= 1100
CORE_SMALL_PERIOD ?= 670
FLOW_CORES ?= 5
CORE_FLOW_FILES = common.mk flow.sdc rc.tcl macro_room.tcl macro_room_end.tcl pre_cts.tcl post_cts.tcl pre_final_report.tcl

.PHONY: FORCE core-flow core-small-flow core-start core-small-start

# $(1) target name, $(2) design, $(3) ORFS configuration, $(4) default period in ps,
# $(5) variable of the RTL list (CORE_RTL if empty), $(6) work folder (the design if empty)
define orfs_block
$(1)_period := $$(or $$(PERIOD),$(4))
$(1)_rtl = $$($(or $(5),CORE_RTL))
$(1)_work := $$(abspath build/$(or $(6),$(2)))
$(1)_results := $$($(1)_work)/results/asap7/$(2)/p$$($(1)_period)
$(1)_stamp := $$($(1)_work)/p$$($(1)_period).stamp
$(1)_orfs := $$(MAKE) --no-print-directory -C $$(FLOW_HOME) -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(CORE_FLOW_DIR)/$(3) WORK_HOME=$$($(1)_work) FLOW_VARIANT=p$$($(1)_period) \
	PERIOD=$$($(1)_period) CORE_FLOW_DIR=$$(CORE_FLOW_DIR) CORE_RTL="$$($(1)_rtl)" NUM_CORES=$$(FLOW_CORES)

# the stamp holds a hash of every input of the flow, so it reruns when content changes, never on a date alone
$(1)_inputs = $$($(1)_rtl) $$(addprefix $$(CORE_FLOW_DIR)/,$(3) $$(CORE_FLOW_FILES))
$$($(1)_stamp): FORCE
	@mkdir -p $$(@D)
	@test -n "$$($(1)_rtl)" || { echo "no RTL in tests/cases/core/rtl"; exit 1; }
	@# each make writes its own scratch copy, since two makes that share a stamp must not clobber each other's
	@scratch=$$@.$$$$$$$$; { cat $$($(1)_inputs); echo "$$($(1)_period)"; } | sha256sum | cut -d' ' -f1 > $$$$scratch; \
		if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; fi

$$($(1)_results)/6_final.gds: $$($(1)_stamp)
	rm -rf $$($(1)_work)/*/asap7/$(2)/p$$($(1)_period)
	@# the mapper sees only rvt, so the netlist starts on the platform's default cells, while the database
	@# takes every flavor's LEF from synthesis on, so that repair can swap
	$$($(1)_orfs) ASAP7_USE_VT=RVT $$($(1)_results)/1_2_yosys.v
	$$($(1)_orfs) finish
	@test -s $$@

$(1)-flow: $$($(1)_results)/6_final.gds
endef

$(eval $(call orfs_block,core,core,config.mk,$(CORE_PERIOD)))
$(eval $(call orfs_block,core-small,core_small,config_small.mk,$(CORE_SMALL_PERIOD)))

# the netlist drop: the core's RTL with the reworked cache in place of its own, same settings and period
CORE_DROP_CACHE := $(abspath tests/cases/core/drop/core_cache.sv)
CORE_DROP_RTL = $(patsubst %/rtl/core_cache.sv,$(CORE_DROP_CACHE),$(CORE_RTL))
$(eval $(call orfs_block,core-drop,core,config.mk,$(CORE_PERIOD),CORE_DROP_RTL,core_drop))

# a renamed cache file would leave the drop building the core's own cache
.PHONY: core-drop-rtl-check
core-drop-rtl-check:
	@test "$(filter $(CORE_DROP_CACHE),$(CORE_DROP_RTL))" = "$(CORE_DROP_CACHE)" \
		|| { echo "the drop's RTL list lacks $(CORE_DROP_CACHE) in place of rtl/core_cache.sv"; exit 1; }

$(core-drop_stamp): core-drop-rtl-check

# judgement of the start
core-small-start: core-small-flow
	signoff run signoff/core_small.toml -D period=$(core-small_period) --only timing,layout,logic,decks \
		--out build/signoff-core-small-start-p$(core-small_period)
	SIGNOFF_OUT=build/signoff-core-small-start-p$(core-small_period) sta -no_init -exit signoff/tns.tcl

core-start: core-flow
	signoff run signoff/core.toml -D period=$(core_period) --only timing,layout,logic,decks \
		--out build/signoff-core-start-p$(core_period)
	SIGNOFF_OUT=build/signoff-core-start-p$(core_period) sta -no_init -exit signoff/tns.tcl

.PHONY: core-drop-flow core-drop-start
core-drop-start: core-drop-flow
	signoff run signoff/core_drop.toml -D period=$(core-drop_period) --only timing,layout,logic,decks -j $(FLOW_CORES) \
		--out build/signoff-core-drop-start-p$(core-drop_period)
	SIGNOFF_OUT=build/signoff-core-drop-start-p$(core-drop_period) sta -no_init -exit signoff/tns.tcl
