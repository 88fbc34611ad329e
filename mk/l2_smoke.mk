.PHONY: l2-smoke

l2-smoke:
	tests/cases/l2/tb/run_smoke.sh build/l2-smoke

# faults planted in copies of the rtl, each of which the bench must catch
.PHONY: l2-faults

l2-faults:
	tests/cases/l2/tb/plant_faults.py build/l2-faults
