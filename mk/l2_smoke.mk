.PHONY: l2-smoke

l2-smoke:
	tests/cases/l2/tb/run_smoke.sh build/l2-smoke
