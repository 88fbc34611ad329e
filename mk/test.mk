PYTEST ?= python3 -m pytest

.PHONY: test smoke unit faults

test: smoke unit

smoke:
	tests/cases/core/tb/run_smoke.sh build/smoke

unit:
	$(PYTEST) -q tests/unit tests/judge

faults:
	python3 tests/faults/run.py --jobs 4
