.PHONY: input-checks

# needs the reduced core's start and its start SPEF
input-checks:
	$(PYTEST) -q tests/inputs
