PYTEST ?= python3 -m pytest

.PHONY: test smoke unit faults

test: smoke unit

smoke:
	tests/cases/core/tb/run_smoke.sh build/smoke

.PHONY: smoke-drop
smoke-drop:
	tests/cases/core/tb/run_smoke.sh --drop build/core_drop/smoke

unit:
	$(PYTEST) -q tests/unit tests/judge

faults:
	python3 tests/faults/run.py --jobs 4
