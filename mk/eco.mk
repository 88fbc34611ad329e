ECO_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# start parasitics for the tool, extracted as sign-off extracts them
%/start.spef: %/6_final.gds
	ODB=$*/6_final.odb RULES=$(ECO_RULES) SPEF=$@.new openroad -no_splash -exit \
		tests/cases/core/extract.tcl > $@.log 2>&1
	mv $@.new $@

