.PHONY: input-checks

# needs the reduced core's start and its start SPEF
input-checks:
	$(PYTEST) -q tests/inputs

.PHONY: hold-resorts

# the hold repair's last resorts on cases cut from the reduced core's start
hold-resorts:
	$(PYTEST) -q tests/inputs/test_hold_resorts.py
