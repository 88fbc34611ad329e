.PHONY: input-checks held-checks hold-resorts

# each needs the CI block's start and its start SPEF, and they share nothing, so CI runs them side by side
input-checks:
	$(PYTEST) -q tests/inputs/test_input_checks.py

held-checks:
	$(PYTEST) -q tests/inputs/test_held_wires.py tests/inputs/test_held_all.py

# the hold repair's last resorts on cases cut from the CI block's start
hold-resorts:
	$(PYTEST) -q tests/inputs/test_hold_resorts.py
